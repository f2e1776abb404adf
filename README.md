# xs_coder

xs_coder is the JPEG XS rate allocator and entropy coder of one SDI input of a
broadcast IP video gateway, built as a flat hard block in IHP SG13G2. It takes
the wavelet coefficients of 1080p60 4:2:2 10-bit video, finds for every
precinct the finest of 400 quantization settings that fits the precinct's
budget with seven candidate lanes, and emits the precinct's codestream on a
32-bit stream. It runs at 120 MHz (`clk`) with an APB4 register file on a
50 MHz asynchronous `pclk`, and holds eight 512x64 and two 256x64 SRAM macros.

![routed layout of run R8](runs/seventh_r8_final.png)

The picture is R8's final database (`scripts/layout_boxes.tcl` and
`scripts/layout_picture.py` on `build/xs_coder/final.odb`): the two count
tables side by side under the north edge with the north pins between them,
the count store in a band below them (olive), lanes 0 to 3 west (orange) and
4 to 6 east (blue), the search controller, input unit and packer in the
middle, the register file in a strip along the west edge (magenta), and the
eight banks upright along the south edge with the coefficient store in
their channels (red). Spare clusters are green.

**Status: not signed off.** A0 now routes clean: run R8 (the flow of
5d256d6 from synthesis, see the Seventh pass record) ended detailed routing
with 0 violations, and sign-off reads no routing violation, short or open
and a clean DRC and LVS. It misses setup at the slow corner by 2.371 ns, with
slew and capacitance misses on the coefficient store's long read-port
wires, because the ECO's setup repair stops on the routed database. R8's
figures were read by `signoff run --only` by group (`logic`, `timing`,
`layout`, `decks`) on its final database, not by a whole `make signoff`.
The misses, each in `signoff/pending` with its figure and cause:

| check | R8 (A0) |
|---|---|
| slack | setup -2.371 ns (func, slow corner, 165 endpoints, TNS -87.8): the read-port selection from channel 0 to the packer; met at typical (+1.496 ns) and fast (+2.393 ns); hold met everywhere (+0.050 ns fast) |
| electrical | 327 slew and 147 capacitance misses at the slow corner, 2 SRAM clock-pin slews at the fast corner |
| antenna | 24 nets over the ratio after antenna repair (worst 456.8 against 200) |
| own check of spares | 18 spare flops with no clock leaf of their domain within 100 um |

Passed on R8: routing (0 violations, 0 shorts, 0 opens), drc (every rule of the kit's deck; density is not checked by sign-off), lvs, clocks (port
skew 0.290 ns, clock slew 84 ps), size, structure, equiv, rtl, crossings,
placement, macros, grid, power (53.0 mW), IR drop (VDD 0.077%, VSS 0.103%),
parasitics, corners, sdc, constrained and exceptions; the project's region
densities (logic regions 61.8% on average), pins and outline, scan shift
through every chain and the reset simulation. Not run on R8: `gatesim`,
`rebuilt`, `levels`, `goals`, `faults` and `record` (`lock`, `design`,
`bench`, `coverage` and `mutants` run in CI on every commit). The record is
[runs/seventh_pass.rst](runs/seventh_pass.rst); the runs before it are in
[runs/runs.rst](runs/runs.rst).

B0's ECO ran on R8's final database (`make b0_eco`): 44 spare gates (the
reservation 8 inverters, 9 muxes, 4 nand and 4 nor; the no-fit bit 7
inverters, 10 nand and 2 nor) and 5 spare flops (four of pclk by the
register file, one of clk by the search controller, each on a clock leaf
within 43 um), no cell added, removed or moved, and the changed nets routed
to 0 violations. `make b0-xor` finds no difference in any base layer
(Activ, GatPoly, Cont, pSD and NWell, 0 each), and the scan-shift
simulation passes through every chain of B0's netlist (1,201 to 1,203 flops
on clk, 565 on pclk). `signoff run signoff/xs_coder_b0.toml` proves B0's
netlist equal to the patched RTL and passes `frozen`, `bench` and
`coverage`; it misses setup by 3.641 ns on the reservation's path through
spare gates up to 430 um apart, with one fanout miss on the reservation's
enable, besides A0's misses. Its DRC (density not checked) and LVS are
clean, `gatesim`, `mutants`, `rtl` and `goals` pass, and `record` cannot run,
since `runs/signoff.csv` has no row for B0 yet.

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
| core clock, slow corner | 8.333 ns | setup -2.371 ns (TNS -87.8, 165 endpoints, coefficient-store read-port selection from channel 0 to the packer) with hold repair only after routing; +1.496 ns typical, +2.393 ns fast; +0.046 ns after the clock tree, -0.862 ns at global route | R8 (sign-off), commit 5d256d6 |
| APB clock | 20 ns | +2.883 ns (func, slow corner) | R8 (sign-off) |
| clock crossings | max delay 8.0 ns from register clock pins | +5.935 ns (path-delay group, func, slow corner); `crossings` passes | R8 (sign-off) |
| hold, fast corner | met | +0.050 ns (func and shift); +0.128 ns typical, +0.241 ns slow | R8 (sign-off) |
| shift mode | met | setup +5.713 ns (slow), +6.561 ns typical, +7.039 ns fast; recovery +5.060 ns (slow); hold as in func | R8 (sign-off) |
| recovery | met | +4.877 ns (func, slow corner) | R8 (sign-off) |
| clocks | port skew at most 0.5 ns | port skew 0.290 ns, clock slew 84 ps; `clocks` passes | R8 (sign-off) |
| precinct turnaround | at most 3,500 cycles | 2,832 (workload); 3,424 in the slowest fitting case found; 4,459 on a full-scale precinct that fits at no setting (listed miss) | bench at e6929c6 |
| search | at most 1,440 cycles | 793 | bench |
| input stall | 0 | 0 | bench |
| planned size | 62,000 cells (locked) | 57,261 cells at synthesis (seven lanes); 60,011 at eight lanes | R8 (sign-off `size`); synthesis at 511a0f8 |
| utilization | 53% of core less macros | 52.0% on the final database (`scripts/check_floorplan.tcl`), cell area 1,181,849 um2 | R8 |
| outline | rectangle 1.3 to 1, long edge north, die at most 3,856,530 um2 | die 2,200.32 x 1,701.00 um, 3,742,744 um2, 1.294 | freeze from T4 |
| region densities | logic regions within 10 points of their mean, mean within 10 of 53%; channels at most 63% | 55.0 to 64.4% (mean 61.8%), channels 36.1 to 38.9% on the final database | R8 |
| pins | streams north in spine order, APB and scan west | as specified, the north pins between the count tables (`scripts/check_floorplan.tcl` on the final database) | R8 |
| scan | 8 chains, 0 to 6 on clk within 5%, 7 on pclk | 1,201 to 1,202 flops (clk), 561 (pclk); shift simulation passes through every chain of the final netlist | R8 |
| signal layers | Metal1 to Metal5 | global route 414 overflow (Metal5 over the banks); detailed route 0 violations after 6 iterations; sign-off: 0 rule violations, 0 shorts, 0 opens | R8 |
| static IR drop | 3% per rail | 0.077% VDD, 0.103% VSS | R8 (sign-off) |
| power | none given | 53.0 mW on the workload | R8 (sign-off) |
| spare cells | about 2%, one cluster in every 100 um square | 284 clk and 26 pclk clusters; every square holds one; 18 spare flops without a clock leaf within 100 um (listed miss) | R8 |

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
database, the whole sign-off command, then B0's ECO, base-layer XOR, scan
shift and sign-off, and the views. No whole `make signoff` has run on the
seven-lane design: R8's figures come from the flow's stages (`make gds
THREADS=12`, restarted at the stage that changed after each fix of the
Seventh pass record), `signoff run --only` by group, and the own checks on
its final database. `make views` ran in R8's work folder after B0's ECO
(3 min 25 s at 8 threads) and wrote A0's and B0's GDS, LEF, netlist, SDC
for both modes, and Liberty and SPEF for each corner. The stages can be run one by one (`make place`, `make cts`, `make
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

- Setup at the slow corner: -2.371 ns on R8 (165 endpoints), on the
  coefficient store's read-port selection from channel 0 to the packer.
  Placement estimates met it after the clock tree, the global route read
  -0.862 ns and the extracted route -1.462 ns. The ECO's setup repair on the
  routed database stops in every form tried (RSZ-0074 with a global route
  loaded from the saved guides or fresh, signal 11 in the global router's
  callback without one), so the ECO repairs hold only. Repair at global
  route (R9, `GLOBAL_ROUTE_REPAIR = 1`) stopped in the legalizer after 27
  minutes of incremental global route and stays off.
- Electrical: 327 slew and 147 capacitance misses at the slow corner on the
  same wires, and two SRAM clock pins over the slew limit at the fast corner.
- Antenna: 24 nets over the ratio after antenna repair and the ECO's
  reroute.
- 18 spare flops have no clock leaf of their domain within 100 um; trial
  T13 (clusters only inside placement regions) cleared the clk ones but
  left four squares beside the tables without a cluster, and is not in the
  flow.
- B0 on R8 misses setup by 3.641 ns on the reservation's path through spare
  gates spread over 430 um, and the reservation's enable drives 10 loads
  (at most 8): no net of its buffer tree had room, and the spare clusters
  hold no buffer.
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
- Mutants pass (lock, design, bench, coverage and mutants ran on the RTL of
  the fifth pass's second packer change). Four survivors of the draw stand.
  Two hold a clock gate's enable high: lane 0's gate test enable, and the
  packer's busy after its last word; each keeps a gated clock running while
  its unit is idle. The bench asserts each clock gate's enable low while the
  input unit or the packer is idle (assertions in `rtl/xs_coder.sv`, seen to
  fail by `make gate-enables-fail`), but the sign-off's mutants are
  simulated without the RTL's assertions, so those survivors stay. The third
  forces on a packer request field that is read only when valid. The fourth
  holds lane 0's result valid high: every lane starts and ends each pass in
  the same cycle and the search waits for all of them, so no port sees it.
  The four change no port behaviour and are taken as equivalent, not proved.
- Yosys's reading of one register assigned as a whole word in one branch and
  by an indexed part in another gave other values than the simulator; that
  register (the count word of the input unit) is now written slot by slot.
- Timing-driven global placement stops OpenROAD in rebuffering (RSZ-2008)
  and is off; placement is routability-driven in two passes.
- The scan-shift simulation checks shift only (no capture cycle), and the
  reset simulation runs on the synthesized netlist from one idle sequence.
- A whole `make signoff` has not run on the seven-lane design, and A0 and
  B0 are not signed off, so release 1.0 is not declared. `make views` ran
  on R8 and B0's database on R8.
