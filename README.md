# xs_coder

xs_coder is the JPEG XS rate allocator and entropy coder of one SDI input of a
broadcast IP video gateway, built as a flat hard block in IHP SG13G2. It takes
the wavelet coefficients of 1080p60 4:2:2 10-bit video, finds for every
precinct the finest of 400 quantization settings that fits the precinct's
budget with seven candidate lanes, and emits the precinct's codestream on a
32-bit stream. It runs at 120 MHz (`clk`) with an APB4 register file on a
50 MHz asynchronous `pclk`, and holds eight 512x64 and two 256x64 SRAM macros.

![routed layout of run R6](runs/sixth_r6_final.png)

The picture is R6's final database (`make gds`, then `scripts/layout_boxes.tcl`
and `scripts/layout_picture.py` on `build/xs_coder/final.odb`): the count
tables at the head of the middle column with the count store around them
(grey), lanes 0 to 3 west (orange) and 4 to 6 east (blue), the input unit,
search controller and packer below the tables, the register file in a strip
along the west edge (magenta), and the eight banks upright along the south
edge with the coefficient store in their channels (red). Spare clusters are
green.

**Status: not signed off. A0 has no clean route; B0's ECO runs on A0's
unfinished route.** The last sign-off figures are those of run R6 (commit
d7a829e's flow, the RTL of 5ee05d5), read by `signoff run` group by group
(`--only logic`, `timing`, `layout`, `decks`) on a database whose detailed
route was stopped after four iterations (a trial setting) with 6,087 router
violations and no repair after routing. Its misses, each in
`signoff/pending` with its figure and cause:

| check | R6 (A0) |
|---|---|
| routing | 5,865 rule violations (3,776 over the lower count table) and 1,180 shorts |
| antenna | 305 nets over the ratio (worst 271.7 against 200) |
| drc | 3,805 violations: 2,387 NW.b1 at the abutting backs of the bank pairs and inside the mirrored banks (none on R7's base layers with `BANK_GAP`), 1,418 metal and via spacing and width from the unfinished route |
| lvs | 81 shorts from the unfinished route; every other item passes |
| slack | setup -5.658 ns (func, slow; met at typical and fast), hold -0.535 ns (fast); shift setup and recovery met |
| electrical | 816 slew and 291 capacitance misses at the slow corner |
| clocks | port skew 0.908 ns (at most 0.5) and six clock pins at 754 ps slew (typ) at bank 3 |
| own check of region densities | 65.1% mean over the logic regions on the final database (at most 63%) |
| own check of spares | 17 spare flops with no clock leaf within 100 um; the 318 spare tie nets released from dont_touch at global route (now kept) |

Passed on R6: size, structure, equiv, rtl (the count-store lookup module
now passes), crossings, placement, macros, grid, power (55.0 mW), IR drop
(VDD 0.078%, VSS 0.125%), parasitics, corners, sdc, constrained and
exceptions; the project's scan shift through every chain and the reset
simulation. Not run on R6: `gatesim`, `rebuilt`, `levels`, `goals`,
`faults` and `record` (`lock`, `design`, `bench`, `coverage` and `mutants`
run in CI on every commit). The record
is [runs/sixth_pass.rst](runs/sixth_pass.rst); the runs before it are in
[runs/runs.rst](runs/runs.rst).

B0's ECO ran on R6's final database (`make b0_eco B0_ROUTE_ITERATIONS=1`):
44 spare gates (the reservation 8 inverters, 9 muxes, 4 nand and 4 nor;
the no-fit bit 7 inverters, 10 nand and 2 nor) and 5 spare flops (four of
pclk by the register file, one of clk by the search controller), 111 nets
routed again, and no difference in any base layer (`make b0-xor`: Activ,
GatPoly, Cont, pSD and NWell, 0 each). Its netlist is proved equal to the
patched RTL (`equiv`, `rtl`), its `size`, `structure`, `crossings` and
`frozen` checks pass, and the scan-shift simulation passes through every
chain of its netlist (chains of 1,201 to 1,203 flops on clk, 565 on pclk).
It carries A0's routing, DRC (3,814 against A0's 3,805), LVS (105 shorts
against 81), timing and electrical misses, and adds
one fanout miss (13 loads on a buffer of the reservation's enable, at most
8). A first B0 on R6 wired its new flops' resets to the reset
synchronizers' last stage, before the test-mode bypass, and the scan-shift
simulation failed on chains 2 and 7; the ECO now takes them from the reset
trees.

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
| core clock, slow corner | 8.333 ns | setup -5.658 ns (TNS -877.9, 943 endpoints) extracted from the unfinished route with no repair after routing (coefficient-store read-port selection on detoured wires); met at the typical (+0.244 ns) and fast (+2.316 ns) corners; -0.664 ns after the clock tree (packer count unit) | R6 (sign-off); R6 clock-tree stage |
| APB clock | 20 ns | +3.405 ns (func, slow corner) | R6 (sign-off) |
| clock crossings | max delay 8.0 ns from register clock pins | +5.081 ns worst over both modes and corners (max-delay path group); `crossings` passes | R6 (sign-off) |
| hold, fast corner | met | -0.535 ns (TNS -21.0, 121 endpoints: bank 3's address into its SRAM); -0.499 ns typ, -0.345 ns slow; no repair after routing | R6 (sign-off) |
| shift mode | met | setup +23.80 ns (slow); hold as in func | R6 (sign-off) |
| recovery | met | +4.718 ns (func, slow corner) | R6 (sign-off) |
| precinct turnaround | at most 3,500 cycles | 2,832 (workload); 3,424 in the slowest fitting case found; 4,459 on a full-scale precinct that fits at no setting (listed miss) | bench at e6929c6 |
| search | at most 1,440 cycles | 793 | bench |
| input stall | 0 | 0 | bench |
| planned size | 62,000 cells (locked) | 57,261 cells at synthesis (seven lanes, R6's RTL); 56,676 at 511a0f8; 60,011 at eight lanes | R6 (sign-off `size`); synthesis at 511a0f8 |
| utilization | 53% of core less macros | 52.0% on the final database (`scripts/check_floorplan.tcl`) | R6 |
| outline | rectangle 1.3 to 1, long edge north, die at most 3,856,530 um2 | die 2,200.32 x 1,701.00 um, 3,742,744 um2, 1.294 | freeze from T4 |
| region densities | logic regions within 10 points of their mean, mean within 10 of 53%; channels at most 63% | 57.9 to 69.3% (mean 65.1%, over the limit), channels 35.1 to 36.2% on the final database; at placement 55.4 to 65.4% | R6 (listed miss) |
| pins | streams north in spine order, APB and scan west | as specified (`scripts/check_floorplan.tcl` on the final database) | R6 |
| scan | 8 chains, 0 to 6 on clk within 5%, 7 on pclk | 1,201 to 1,202 flops (clk), 561 (pclk); shift simulation passes through every chain of the final netlist | R6 |
| signal layers | Metal1 to Metal5 | global route 6,775 overflow; detailed route stopped after four iterations at 6,087 router violations (trial setting); R5's uncapped route read 4,863 after nine iterations | R6; R5 |
| static IR drop | 3% per rail | 0.078% VDD, 0.125% VSS | R6 (sign-off) |
| spare cells | about 2%, one cluster in every 100 um square | 291 clk and 27 pclk clusters; every square holds one on the final database (`scripts/check_spares.tcl`) | R6 |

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
seven-lane design: R6's figures come from the flow's stages run one by one
(`make global_route`, then `make gds THREADS=12 DETAIL_ROUTE_END_ITER=4
ANTENNA_REPAIR=0 ECO_REPAIR=0`, trial settings), `signoff run --only` by
group, and the own checks on its final database. `make views` has not run.
The stages can be run one by one (`make place`, `make cts`, `make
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

- A0 is not signed off and has no clean route. R6's detailed route was
  stopped after four iterations (6,087 router violations); R5's uncapped
  route fell to 4,863 after nine iterations and was stopped. Two thirds of
  the routing violations are count-store nets crossing the lower count
  table, whose Metal1 to Metal4 are obstructed or taken by its supply pins,
  shorted to those pins; most of the rest lie under the table stack in the
  middle regions. Trial T11b (the count store moved beside the stack,
  `COUNT_STORE_OUT = 2`, not the default) cuts global-route overflow from
  6,775 to 5,844 and the middle regions' share from 2,802 to 169, but the
  buffers that repair puts on the table nets still land south of the table.
  R7 routed that setting (with four iterations, as R6): the middle regions
  and the bank row fell from 2,067 router violations to 30, but the narrow
  west strip beside the stack filled and took 2,790, and R7 ended at 8,063
  against R6's 6,087. The attempts (layer adjustments, SRAM clock branches,
  packer logic, capacity over the macros, count store beside the stack) are
  in the Fourth pass trials, Fifth pass and Sixth pass records.
- The ECO stage's setup repair stops with RSZ-0074 on an unfinished route
  (an incremental global route without complete routes for some nets), so
  R6 has no repair after routing; its setup (-5.658 ns), hold (-0.535 ns),
  slew, capacitance and clock misses are those of the unrepaired, detoured
  wiring.
- DRC: R6's GDS has 2,387 NW.b1 markers along the three pairs of abutting
  bank backs and 45 um inside the mirrored banks 4 to 6. The floorplan now
  leaves 3.84 um between bank backs (`BANK_GAP`); sign-off's DRC on R7's
  global-route database with fill and no signal wires finds no violation,
  so the base layers, fill, macros and power grid are clean by the kit's
  deck. The wiring's DRC waits for a clean route.
- The logic regions average 65.1% on R6's final database, over the limit of
  63% that `scripts/check_floorplan.tcl` holds; 17 spare flops have no clock
  leaf within 100 um, and the spare tie nets lost dont_touch at global route
  (now kept, not yet run).
- Antenna repair was off in R6 (its route is not clean): 305 nets break the
  rule.
- B0's ECO could not keep the reservation's enable within the fanout limit
  (13 loads on one buffer): no net of its tree had room, and the spare
  clusters hold no buffer.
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
  is 62,000. Synthesis gives 57,261 cells at seven lanes (R6); the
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
- `make views` and a whole `make signoff` have not run on the seven-lane
  design, so release 1.0 is not declared.
