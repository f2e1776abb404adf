# xs_coder

xs_coder is the JPEG XS rate allocator and entropy coder of one SDI input of a
broadcast IP video gateway, built as a flat hard block in IHP SG13G2. It takes
the wavelet coefficients of 1080p60 4:2:2 10-bit video, finds for every
precinct the finest of 400 quantization settings that fits the precinct's
budget with seven candidate lanes, and emits the precinct's codestream on a
32-bit stream. It runs at 120 MHz (`clk`) with an APB4 register file on a
50 MHz asynchronous `pclk`, and holds eight 512x64 and two 256x64 SRAM macros.

![routed layout of run R11](runs/eighth_r11_final.png)

The picture is R11's final database, the database of release 1.0
(`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` on
`build/xs_coder/final.odb`): the two count tables side by side under the
north edge with the north pins between them, the count store in a band
below them (olive), lanes 0 to 3 west (orange) and 4 to 6 east (blue), the
search controller, input unit and packer in the middle, the register file
in a strip along the west edge (magenta), and the eight banks upright along
the south edge with the coefficient store in their channels (red). Spare
clusters are green.

**Status: release 1.0, not signed off.** Release 1.0 is commit c8b5ddd:
`make signoff THREADS=12 SIGNOFF_RECORD=--record` ran on a clean checkout
of it (run R11, see the Eighth pass record). Its verdicts:

- A0 (`signoff run signoff/xs_coder.toml`): **SIGNOFF OPEN**: 26 checks pass; open (each on the pending list): antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, and record (the run wrote its 17 figures to `runs/signoff.csv`)
- B0 (`signoff run signoff/xs_coder_b0.toml`): **SIGNOFF OPEN**: 27 checks pass, `frozen` (A0's placement, base layers, pins, pin order and outline kept) and `equiv` (B0's netlist against the patched RTL) among them; open (each on the pending list): antenna, slack, electrical; not applicable: rebuilt, levels, faults, and record (17 figures written)

Neither is SIGNOFF PASS, so neither is signed off. `make signoff` itself
exited with an error, from the project's own `check_spares` (18 spare
flops without a clock leaf within 100 um); every other own check passed. It
took 84.5 minutes. The checkout's work
folder held R11's stages from `make gds` on the same flow inputs (the
stages of the flow are skipped when the content of their inputs is
unchanged), so `make signoff` built the GDS, ran the own checks, A0's
sign-off, B0's ECO, base-layer XOR, scan shift and sign-off, and the views.
The misses, each in `signoff/pending` with its figure and cause:

| check | A0 (R11) | B0 on R11 |
|---|---|---|
| slack | setup -0.404 ns at the slow corner (83 of 18,707 endpoints, TNS -14.56), the packer's `read_index` paths; met at typical and fast; hold met (+0.045 ns) | -0.404 ns, A0's paths (84 endpoints, TNS -14.78); B0's own paths met |
| electrical | 13 slew pins (bank 1's address inputs, 0.733 ns against 0.595), 5 capacitance pins at the slow corner, and one clock-tree net with 9 loads (at most 8) | A0's |
| antenna | 1 net (ratio 382.3 against 200) after three rounds of repair in the ECO | A0's net and one of B0's reroute (ratio 247.3); a metal-only respin adds no diode |
| own check of spares | 18 spare flops with no clock leaf of their domain within 100 um | as A0 |

Passed in the release run on A0: lock, design, size, bench, coverage, structure, placement, parasitics, equiv, corners, crossings, grid, macros, gatesim, mutants, clocks, constrained, exceptions, sdc, power (53.3 mW), routing (0 violations, 0 shorts, 0 opens), rtl, ir (VDD 0.09%, VSS 0.12%), lvs, drc (every rule of the kit's deck; density is not checked by sign-off, and the SRAMs are black boxes) and goals. On B0: the same checks as A0's, and frozen; setup -0.404 ns (84 endpoints, TNS -14.78) and hold +0.045 ns, power 53.3 mW.
The project's own checks on A0's final database: floorplan (utilization
52.3%, logic regions 55.1 to 65.2%, mean 62.2%, channels 36.2 to 38.6%),
pins and outline, scan shift through every chain, and the reset
simulation pass; `check_spares` fails as listed. On B0: the base-layer XOR
finds no difference on any of the five base layers present (Activ,
GatPoly, Cont, pSD, NWell), and the scan shift passes through every chain
(1,201 to 1,203 flops on clk, 565 on pclk).

B0's ECO on R11: the reservation takes 25 spare gates (8 inverters, 9
muxes, 4 nand2, 4 nor2) at x 741 to 956 um, y 956 to 1,240 um, its borrow
chain one gate a bit; the no-fit bit takes 19 gates (7 inverters, 10 nand2,
2 nor2) and 5 spare flops (four of pclk by the register file, one of clk by
the search controller, each on a clock leaf within 43 um). No cell is
added, removed or moved; 108 nets are routed again to 0 violations, and no
net is over the fanout limit.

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
| core clock, slow corner | 8.333 ns | setup -0.404 ns (TNS -14.56, 83 endpoints, the packer's `read_index` paths) after the ECO's setup repair; -0.325 ns on the routed database before it (flow's nominal extraction); +0.055 ns after the clock tree, -0.314 ns at global route | R11 (release run), commit c8b5ddd |
| APB clock | 20 ns | +3.395 ns (func, slow corner), +6.488 ns typical, +8.175 ns fast | R11 (release run) |
| clock crossings | max delay 8.0 ns from register clock pins | +5.906 ns (path-delay group, func, slow corner), +3.546 ns in shift; `crossings` passes | R11 (release run) |
| hold, fast corner | met | +0.045 ns (func and shift) | R11 (release run) |
| shift mode | met | clk +25.720 ns and pclk +23.395 ns at the slow corner (shift period), path delay +3.546 ns; hold as in func | R11 (release run) |
| recovery | met | +3.239 ns (func, slow corner) | R11 (release run) |
| clocks | port skew at most 0.5 ns | port skew 0.214 ns (clk, func, slow corner; 0.255 ns in shift against 1.2), clock-pin slew 91 ps at typical; `clocks` passes | R11 (release run) |
| precinct turnaround | at most 3,500 cycles | 2,832 (workload); 3,424 in the slowest fitting case found; 4,459 on a full-scale precinct that fits at no setting (listed miss) | bench at e6929c6 |
| search | at most 1,440 cycles | 793 | bench |
| input stall | 0 | 0 | bench |
| planned size | 62,000 cells (locked) | 57,261 cells at synthesis (seven lanes); 60,011 at eight lanes | R11 (sign-off `size`); synthesis at 511a0f8 |
| utilization | 53% of core less macros | 52.3% on the final database (`scripts/check_floorplan.tcl`), cell area 1,189,241 um2 | R11 |
| outline | rectangle 1.3 to 1, long edge north, die at most 3,856,530 um2 | die 2,200.32 x 1,701.00 um, 3,742,744 um2, 1.294 | freeze from T4 |
| region densities | logic regions within 10 points of their mean, mean within 10 of 53%; channels at most 63% | 55.1 to 65.2% (mean 62.2%), channels 36.2 to 38.6% on the final database | R11 |
| pins | streams north in spine order, APB and scan west | as specified, the north pins between the count tables (`scripts/check_floorplan.tcl` on the final database) | R11 |
| scan | 8 chains, 0 to 6 on clk within 5%, 7 on pclk | 1,201 to 1,202 flops (clk), 561 (pclk); shift simulation passes through every chain of the final netlist | R11 |
| signal layers | Metal1 to Metal5 | global route 467 overflow (the bank row); detailed route 0 violations; sign-off: 0 rule violations, 0 shorts, 0 opens | R11 |
| static IR drop | 3% per rail | 0.09% VDD, 0.12% VSS | R11 (release run) |
| power | none given | 53.3 mW on the workload | R11 (release run) |
| spare cells | about 2%, one cluster in every 100 um square | 284 clk and 26 pclk clusters, 2.84% of the cell area; every square holds one; 18 spare flops without a clock leaf within 100 um (listed miss) | R11 |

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
| spare clusters, sliding 100 um squares, domains, clock leaves | `scripts/check_spares.tcl` | `make check-spares-fails` |
| scan shift through every chain on the placed netlist | `scripts/scan_shift.sh` | `make scan-shift-fails` |
| four-state reset simulation in Icarus, control outputs known | `scripts/reset_x.sh` | `make reset-x-fails` |
| clock-gate enables low while their unit is idle (RTL assertions run by the bench) | `rtl/xs_coder.sv` | `make gate-enables-fail` |
| B0: patched RTL, B0 model and programs, B0 bench runs, the no-fit bit's register bench, gate count per change | `make b0-function` | `make b0-fails` |

`make signoff` runs the whole flow to GDS, the own checks on the final
database, the whole sign-off command on A0 (in the background, its log in
`build/xs_coder/logs/signoff_a0.log`), then B0's ECO, base-layer XOR, scan
shift and sign-off, and the views; it prints both sign-off logs at the end
and fails if any step fails. With `SIGNOFF_RECORD=--record` it renews
`runs/signoff.csv`, which the check `record` holds later runs to; the
release run did so. Release 1.0 is the `make signoff THREADS=12
SIGNOFF_RECORD=--record` of c8b5ddd described above; its stages to GDS had
been built in the same work folder by `make gds` from the same inputs (the
clock tree and global route of e1586be, the ECO of e971068, whose flow
files equal c8b5ddd's) and were skipped by their content stamps. The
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

- Setup at the slow corner: -0.404 ns on release 1.0 (R11, 83 endpoints),
  on the packer's `read_index` paths. The ECO repairs setup, slew and
  capacitance on the routed database, but it times the slow corner on the
  flow's nominal extraction, while sign-off takes the capacitance times
  1.12 there; the flow's own timing of B0 on R11 read +0.039 ns. An ECO on
  parasitics scaled as sign-off's (OpenRCX `adjust_rc`, committed after
  the release as a560d9d) read -0.335 ns on R11's routed database (trial
  R12), and a second round, run by hand, -0.094 ns (7 endpoints). A third
  round met setup at sign-off but left one net without a wire (a buffer
  resized in place gets no guide from the incremental global route). The
  flow now runs two ECO rounds and stops when a net is left open; no make
  run of the stage and no whole `make signoff` has run with them (Eighth
  pass record).
- Electrical: 13 slew pins (bank 1's address inputs) and 5 capacitance
  pins at the slow corner, and the register tree's net `clk_regs` drives 9
  (at most 8): five SRAM clock branches joined it in one pass of the
  clock-tree stage, which counts each net's room before any branch joins.
- Antenna: 1 net over the ratio after the ECO's three rounds of repair;
  B0 adds one from its reroute, and a metal-only respin adds no diode.
- 18 spare flops have no clock leaf of their domain within 100 um; trial
  T13 (clusters only inside placement regions) cleared the clk ones but
  left four squares beside the tables without a cluster, and is not in the
  flow.
- The views' Liberty and SPEF are built from the flow's nominal extraction
  at every corner, while sign-off scales the capacitance by 1.12 at the
  slow corner and 0.88 at the fast one; the slow timing model is the more
  optimistic by that much wire load.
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
