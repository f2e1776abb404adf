# xs_coder

xs_coder is the JPEG XS rate allocator and entropy coder of one SDI input of a
broadcast IP video gateway, built as a flat hard block in IHP SG13G2. It takes
the wavelet coefficients of 1080p60 4:2:2 10-bit video, finds for every
precinct the finest of 400 quantization settings that fits the precinct's
budget with seven candidate lanes, and emits the precinct's codestream on a
32-bit stream. It runs at 120 MHz (`clk`) with an APB4 register file on a
50 MHz asynchronous `pclk`, and holds eight 512x64 and two 256x64 SRAM macros.

![routed layout of run R15](runs/ninth_r15_final.png)

The picture is R15's final database (`scripts/layout_boxes.tcl` and
`scripts/layout_picture.py` on `build/xs_coder/final.odb`): the two count
tables side by side under the north edge with the north pins between
them, the count store in a band below them (olive), lanes 0 to 3 west
(orange) and 4 to 6 east (blue), the search controller, input unit and
packer in the middle, the register file in a strip along the west edge
(magenta), and the eight banks upright along the south edge with the
coefficient store in their channels (red). Spare clusters are green.

**Status: not signed off.** Neither A0 nor B0 has SIGNOFF PASS.

The latest whole run is R15: `make signoff THREADS=10
SIGNOFF_RECORD=--record` on 6ade9f9 (Ninth pass record). Its stages before
global routing had been built in the same work folder from the same
inputs by run R14 and were skipped by their content stamps. It took 2
hours 27 minutes. Its verdicts:

- A0 (`signoff run signoff/xs_coder.toml`): **SIGNOFF FAIL**: 25 checks
  pass. `clocks` fails: at the typical corner, 6 of 9,281 clock pins have
  a slew over 150 ps, the worst at a spare flop (199.78 ps). `slack`,
  `electrical` and `antenna` are met, but each failed because its pending
  row had nothing under it; those rows are now removed.
- B0 (`signoff run signoff/xs_coder_b0.toml`): **SIGNOFF FAIL**: 26
  checks pass, `frozen` and `equiv` among them. `clocks` fails as in A0.
  `slack` and `electrical` are met but failed on their stale pending rows.
  `antenna` is open: 2 nets from B0's reroute.
- `make signoff` exited with an error. The project's own `check_spares`
  failed: 43 spare flops are clocked from leaves 106 to 833 um away. Every
  other own check passed.

Since R15, 33fc825 puts a leaf buffer beside each spare flop that the
tree clocked from over 80 um away. Run R19 (`make global_route` on
cb4884a) added 47 such buffers, and `check_spares` passed on its
global-route database (504 overflow, setup -0.294 ns before repair). No
run has routed it or signed it off, so the clock-slew figure above still
stands.

Release 1.0 (commit c8b5ddd, run R11, Eighth pass record) is the declared
release. It was SIGNOFF OPEN for A0 (26 checks passed; antenna, slack and
electrical open) and for B0 (27 checks passed).

| check | A0 (R15) | B0 on R15 |
|---|---|---|
| slack | met: setup +0.215 ns at the slow corner (TNS 0), +1.703 typical, +2.510 fast; hold +0.044 ns fast, +0.114 typical, +0.217 slow | met: setup +0.215 ns, hold +0.044 ns |
| electrical | met at every corner (worst slew 0.5885 ns against 0.5952 at bank 4's `A_ADDR[6]`; capacitance 300 fF against 300; fanout 8 against 8) | met |
| antenna | 0 nets | 2 nets (ratios 246.4 and 299.6) from B0's reroute; a metal-only respin adds no diode (pending) |
| clocks | port skew 0.150 ns; clock-pin slew 199.78 ps against 150 ps at the typical corner, 6 pins, the worst at a spare flop (pending) | as A0 (pending) |
| own check of spares | 43 spare flops clocked from over 100 um away (pending) | as A0 |

Passed in R15 on A0: lock, design, bench, size, coverage, structure,
placement, equiv, crossings, grid, macros, parasitics, corners, gatesim,
exceptions, constrained, sdc, power (57.85 mW), mutants, routing (0
violations, 0 shorts, 0 opens), rtl, ir (VDD 0.079%, VSS 0.084%), lvs, drc
(862 rules of the kit's deck; density is not checked by sign-off, and the
SRAMs are black boxes) and goals. The project's own checks on A0's final
database:

- floorplan: utilization 52.7%; logic regions 55.1 to 65.6%, mean 62.5%;
  channels 36.8 to 39.3%
- pins and outline: pass
- scan shift through every chain: pass
- reset simulation: pass
- `check_spares`: fails, as listed above

On B0, the base-layer XOR finds no difference on any of the five base
layers present (Activ, GatPoly, Cont, pSD, NWell), and the scan shift
passes through every chain: 1,201 to 1,203 flops on clk, 565 on pclk.

B0's ECO on R15 takes these cells:

- Reservation: 25 spare gates (8 inverters, 9 muxes, 4 nand2, 4 nor2) at
  x 742 to 956 um, y 956 to 1,240 um.
- No-fit bit: 19 gates (7 inverters, 10 nand2, 2 nor2) and 5 spare flops.
  Four flops are pclk ones by the register file and one is a clk one by
  the search controller. Each stays on the leaf that has clocked it since
  A0's placement.

No cell is added, removed or moved. 103 nets are routed again, to 0
violations, and no net is over the fanout limit.

## RTL freeze

The RTL is frozen again at seven lanes. LANES was set from trial synthesis:
56,686 cells at seven lanes against 60,011 at eight (same RTL otherwise),
and seven is the fewest lanes that keep three search passes (8^3 = 512 >=
400 settings). Later RTL changes need a reason from a report, a review or a
failing test. The outline is fixed from the standard-cell area of fourth-
pass trial T4 after the clock tree, 1,201,819 um2, with 1,387,180 um2 of
macros, measured by `scripts/freeze_outline.tcl`. At 53% of the core less
the macros and 1.3 to 1, long edge north:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 2,180.16 | 1,678.32 | 3,659,006 |
| die | 2,200.32 | 1,701.00 | 3,742,744 |

The die is within the locked ceiling of 3,856,530 um2 (the first freeze's
die, 2,232.48 x 1,727.46 um at eight lanes) and its aspect is 1.294. The
floorplan takes these from `flow/config.mk` (`CORE_WIDTH`, `CORE_HEIGHT`).
R3 reads 52.7% after the clock tree on it.

The block is flat, so no timing across levels of a hierarchy is needed.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.333 ns | setup +0.215 ns (TNS 0) after four ECO rounds; -1.204 ns on the routed database before them (the flow's extraction scaled as sign-off's); +0.048 ns after the clock tree | R15, commit 6ade9f9 |
| APB clock | 20 ns | +3.515 ns (func, slow corner), +6.548 ns typical, +8.203 ns fast | R15 |
| clock crossings | max delay 8.0 ns from register clock pins | +5.954 ns (path-delay group, func, slow corner), +3.755 ns in shift; `crossings` passes | R15 |
| hold, fast corner | met | +0.044 ns (func and shift); +0.114 ns typical, +0.217 ns slow | R15 |
| shift mode | met | clk +25.744 ns and pclk +23.515 ns at the slow corner (shift period), path delay +3.755 ns; hold as in func | R15 |
| recovery | met | +3.559 ns (func, slow corner) | R15 |
| clocks | port skew at most 0.5 ns; clock-pin slew at most 150 ps at typical | port skew 0.150 ns (clk, func, slow corner), 0.026 ns (pclk); clock-pin slew 199.78 ps at a spare flop, 6 of 9,281 pins over 150 ps (`clocks` fails; R11, with the spare flops off the tree, read 91 ps and passed) | R15 |
| precinct turnaround | at most 3,500 cycles | 2,832 (workload); 3,424 in the slowest fitting case found; 4,459 on a full-scale precinct that fits at no setting (listed miss) | bench at e6929c6 |
| search | at most 1,440 cycles | 793 | bench |
| input stall | 0 | 0 | bench |
| planned size | 62,000 cells (locked) | 57,261 cells at synthesis (seven lanes); 60,011 at eight lanes | R15 (sign-off `size`); synthesis at 511a0f8 |
| utilization | 53% of core less macros | 52.7% on the final database (`scripts/check_floorplan.tcl`), cell area 1,197,731 um2 | R15 |
| outline | rectangle 1.3 to 1, long edge north, die at most 3,856,530 um2 | die 2,200.32 x 1,701.00 um, 3,742,744 um2, 1.294 | freeze from T4 |
| region densities | logic regions within 10 points of their mean, mean within 10 of 53%; channels at most 63% | 55.1 to 65.6% (mean 62.5%), channels 36.8 to 39.3% on the final database | R15 |
| pins | streams north in spine order, APB and scan west | as specified, the north pins between the count tables (`scripts/check_floorplan.tcl` on the final database) | R15 |
| scan | 8 chains, 0 to 6 on clk within 5%, 7 on pclk | 1,201 to 1,202 flops (clk), 561 (pclk); shift simulation passes through every chain of the final netlist | R15 |
| signal layers | Metal1 to Metal5 | global route 477 overflow (the bank row); detailed route 0 violations; sign-off: 0 rule violations, 0 shorts, 0 opens; 0 antenna nets | R15 |
| static IR drop | 3% per rail | 0.079% VDD, 0.084% VSS | R15 |
| power | none given | 57.85 mW on the workload (R11: 53.29 mW, before the spare flops took the clock) | R15 |
| spare cells | about 2%, one cluster in every 100 um square | 284 clk and 26 pclk clusters, 2.82% of the cell area; every square holds one; 43 spare flops clocked from a leaf over 100 um away (listed miss) | R15 |

Figures of every run are in [runs/runs.rst](runs/runs.rst).

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff run signoff/xs_coder.toml --only
lock,design,bench,coverage,mutants`, the reference model's unit tests, the
flow through detailed placement (with scan stitching) with both modes'
constraints read again, `signoff run --early` on the placed database, and
the project's own checks, each beside a twin that must fail on a broken
copy:

| check | script | broken copy |
|---|---|---|
| floorplan, pins, macros, layers, utilization, regions, scan flops | `scripts/check_floorplan.tcl` | `make check-floorplan-fails`, `check-pins-fails`, `check-floorplan-breaks` |
| spare clusters, sliding 100 um squares, domains, spare flops' clock leaves | `scripts/check_spares.tcl` | `make check-spares-fails` (the spares of one window removed; one clk spare flop clocked from the pclk port net) |
| scan shift through every chain on the placed netlist | `scripts/scan_shift.sh` | `make scan-shift-fails` |
| four-state reset simulation in Icarus, control outputs known | `scripts/reset_x.sh` | `make reset-x-fails` |
| clock-gate enables low while their unit is idle (RTL assertions run by the bench) | `rtl/xs_coder.sv` | `make gate-enables-fail` |
| B0: patched RTL, B0 model and programs, B0 bench runs, the no-fit bit's register bench, gate count per change | `make b0-function` | `make b0-fails` |

`make signoff` runs the whole flow to GDS, the own checks on the final
database, the whole sign-off command on A0 (in the background, its log in
`build/xs_coder/logs/signoff_a0.log`), then B0's ECO, base-layer XOR, scan
shift and sign-off, and the views; it prints both sign-off logs at the end
and fails if any step fails. With `SIGNOFF_RECORD=--record` it renews
`runs/signoff.csv`, which the check `record` holds later runs to; run
R15 wrote the present file. Release 1.0 is the `make signoff THREADS=12
SIGNOFF_RECORD=--record` of c8b5ddd; its stages to GDS had been built in
the same work folder by `make gds` from the same inputs and were skipped
by their content stamps. The ECO's rounds and setup margin are in
`flow/eco.mk`, an input of the ECO stage only. The
stages can be run one by one (`make place`, `make cts`, `make
global_route`, `make detail_route`, `make gds`), and each is skipped when
the content of its inputs is unchanged.

## Tools

- `signoff`, the machine's sign-off command: the project's sign-off. Only
  SIGNOFF PASS is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit
  (`$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog (the
  own netlist simulations), KLayout (GDS), Python 3 with pytest (from PyPI,
  installed by `.ci/run`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan-shift and reset benches for netlists |
| `model/` | bit-exact reference model, its tests and the program generator |
| `tests/cases/` | testbench programs generated by `model/xs_cases.py` |
| `constraints/` | SDC for modes func and shift, north-edge pin order |
| `flow/` | synthesis and layout settings, and the floorplan, power-grid, placement, repair, clock-tree, routing, final and view stages |
| `scripts/` | own checks and their broken-copy scripts, outline, power feed points, layout picture |
| `signoff/` | sign-off configuration, the locked limits and the generated power feed points |
| `runs/` | runs table and run records |

## Open items

- Clock-pin slew (`clocks`, A0 and B0): 6 of 9,281 clock pins exceed
  150 ps at the typical corner in R15, the worst a spare flop's (199.78
  ps). Since 6ade9f9 every spare flop is clocked from its domain's port
  net. The tree builder then hung the spare flops that stand where no logic
  stands on tree buffers up to 833 um away, and `check_spares` lists 43 of
  them. 33fc825 adds a leaf buffer beside each spare flop clocked from over
  80 um away. `check_spares` passed on R15's clock-tree database with it
  (trial R17) and on R19's global-route database (`make global_route` on
  cb4884a). No run has routed or signed it off, so its clock slew, timing
  after routing and power are not measured.
- Power rose from 53.29 mW (R11) to 57.85 mW (R15). The spare flops now
  take the clock and the ECO added 87 cells; the share of each was not
  measured.
- B0's antenna: 2 nets from B0's reroute are over the ratio (246.4 and
  299.6). A metal-only respin adds no diode. Jumper insertion
  (`repair_antennas -jumper_only`, trial R18) inserted nothing on the
  routed database, and in B0's own route it stopped the detailed router
  (`DRT-1231`).
- Electrical margins are thin in R15: the worst slew is 0.5885 ns against
  0.5952, and the worst capacitance is 300 fF against 300.
- The ECO's repair times the nets it changes without wires (`EST-0027`). It
  read +0.05 to +0.2 ns after its first rounds, which extraction then read
  0.88 ns worse (0.06 ns in R15's second round). Four rounds closed setup in
  R15. Placement estimates
  under the SPEF stopped the repair (`EST-0104`, trial R16).
- The flow at HEAD differs from R15's in its clock-tree stage (33fc825)
  and in the ECO's report labels (eede0d7); no whole run has used it.
- Sign-off's `rtl` and `equiv` rest 126 of 29,966 compare points on 20,000
  random cycles (the status snapshot `u_config_sync.sts_data`), not on a
  proof.
- The full-scale precinct that fits at no setting (every gain 15, every
  magnitude 0x7FFF) is sent at 16,360 bytes and turns round in 4,459 cycles,
  over the 3,500-cycle limit; it stays in the rates run as a listed miss
  (design review L2). Nothing in the requirements bounds the gains.
- Conformance of the codestream to JPEG XS is not claimed: the subpacket
  arrangement follows JPEG XS with signs in the data subpacket, but no JPEG XS
  decoder was run (design review S1).
- The requirements speak of about 31,000 cells while the locked planned size
  is 62,000. Synthesis gives 57,261 cells at seven lanes; the
  specification's Sizing section gives the breakdown by unit and why the
  estimate was low.
- Mutants pass. Four survivors of the draw stand. Two hold a clock gate's
  enable high: lane 0's gate test enable, and the packer's busy after its
  last word; each keeps a gated clock running while its unit is idle. The
  bench asserts each clock gate's enable low while the input unit or the
  packer is idle (assertions in `rtl/xs_coder.sv`, seen to fail by `make
  gate-enables-fail`), but the sign-off's mutants are simulated without the
  RTL's assertions, so those survivors stay. The third forces on a packer
  request field that is read only when valid. The fourth holds lane 0's
  result valid high: every lane starts and ends each pass in the same cycle
  and the search waits for all of them, so no port sees it. The four change
  no port behaviour and are taken as equivalent, not proved.
- Yosys's reading of one register assigned as a whole word in one branch and
  by an indexed part in another gave other values than the simulator; that
  register (the count word of the input unit) is now written slot by slot.
- Timing-driven global placement stops OpenROAD in rebuffering (RSZ-2008)
  and is off; placement is routability-driven in two passes.
- The scan-shift simulation checks shift only (no capture cycle), and the
  reset simulation runs on the synthesized netlist from one idle sequence.
