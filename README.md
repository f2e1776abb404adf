# xs_coder

xs_coder is the JPEG XS rate allocator and entropy coder of one SDI input of a
broadcast IP video gateway, built as a flat hard block in IHP SG13G2. It takes
the wavelet coefficients of 1080p60 4:2:2 10-bit video, finds for every
precinct the finest of 400 quantization settings that fits the precinct's
budget with seven candidate lanes, and emits the precinct's codestream on a
32-bit stream. It runs at 120 MHz (`clk`) with an APB4 register file on a
50 MHz asynchronous `pclk`, and holds eight 512x64 and two 256x64 SRAM macros.

![global-route layout of run R3](runs/fourth_r3.png)

The picture is the global-route database of run R3 at seven lanes (`make
global_route`, then `make picture PICTURE_STAGE=global_route`): the count
tables at the head of the middle column with the count store around them
(grey), lanes 0 to 3 west (orange) and 4 to 6 east (blue), the input unit,
search controller and packer below the tables, the register file in a strip
along the west edge (magenta), and the eight banks upright along the south
edge with the coefficient store in their channels (red). Spare clusters are
green.

**Status: not signed off, no clean route.** The last whole `signoff run`
on a GDS is that of R2 (eight lanes, `SIGNOFF OPEN`, every miss in
`signoff/pending`, record [runs/second_pass.rst](runs/second_pass.rst)).
Since then the lane count went to seven, the outline was frozen again, and
the fourth pass (R3) reached global route with 24,391 overflow against the
global-route adjustments that the detailed router needs (0.65, 0.5 and 0.15;
R2 read 57,974 at 0.1, 0.1 and 0.05). Its detailed route read 85,198,
43,577 and 43,758 router violations after iterations 0 to 2 and was
stopped in iteration 3.
The records are [runs/fourth_pass_trials.rst](runs/fourth_pass_trials.rst)
and [runs/fourth_pass.rst](runs/fourth_pass.rst). B0's RTL, model and bench
pass (`make b0-function`); its layout ECO is scripted but has not run on a
routed seven-lane database.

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
| core clock, slow corner | 8.333 ns | setup -2.533 ns after the clock tree, -3.814 ns at global route (packer count unit), no routed figure; R2: -10.605 ns extracted | R3 at 511a0f8; R2 |
| APB clock | 20 ns | not read apart in R3; +3.575 ns after the clock tree in R1 | R1 (C4) |
| clock crossings | max delay 8.0 ns from register clock pins | +6.7 ns after the clock tree (`u_regs/cfg_data` to `u_config_sync/pend_set`) | R3 |
| hold, fast corner | met | +0.010 ns after the clock tree, -1.050 ns at global route before any repair; R2: -0.870 ns extracted | R3; R2 |
| shift mode | met | scan_en through its tree: +24.16 ns setup, +0.72 ns hold (fast) after the clock tree of a trial run; R2: -10.692 ns | tree trial; R2 |
| recovery | met | +4.869 ns on the core reset tree after the clock tree; R2: -0.871 ns | R3; R2 |
| precinct turnaround | at most 3,500 cycles | 2,832 (workload); 3,424 in the slowest fitting case found; 4,459 on a full-scale precinct that fits at no setting (listed miss) | bench at e6929c6 |
| search | at most 1,440 cycles | 793 | bench |
| input stall | 0 | 0 | bench |
| planned size | 62,000 cells (locked) | 56,676 cells at synthesis (seven lanes); 60,011 at eight | synthesis at 511a0f8 |
| utilization | 53% of core less macros | 52.7% after the clock tree | R3 |
| outline | rectangle 1.3 to 1, long edge north, die at most 3,856,530 um2 | die 2,200.32 x 1,701.00 um, 3,742,744 um2, 1.294 | freeze from T4 |
| region densities | logic regions within 10 points of their mean, mean within 10 of 53%; channels at most 63% | 55.1 to 65.3% (mean 61.3%), channels 33.3 to 33.7% | R3 placement |
| pins | streams north in spine order, APB and scan west | as specified, `make check-floorplan` | R3 |
| scan | 8 chains, 0 to 6 on clk within 5%, 7 on pclk | 1,201 to 1,202 flops (clk), 561 (pclk); shift simulation passes on the placed netlist | R3 |
| signal layers | Metal1 to Metal5 | global route 24,391 overflow; detailed route 43,758 router violations after iteration 2, stopped | R3 |
| static IR drop | 3% per rail | 0.09% VDD, 0.11% VSS (eight lanes) | R2 |
| spare cells | about 2%, one cluster in every 100 um square | every square holds one (`make check-spares` in CI) | R3 placement |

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
database and the whole sign-off command; `make views` writes the hand-off
views. The whole sign-off command last ran on R2's GDS; `make views` has
not run, since no pass routes clean. The B0 layout ECO (`make b0_eco`,
`make b0-xor`, `signoff/xs_coder_b0.toml`) needs A0's final database and
has been tried only on R2's, without routing. The stages can be run one by
one (`make place`, `make cts`, `make global_route`, `make detail_route`,
`make gds`), and each is skipped when the content of its inputs is
unchanged.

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

- No pass routes clean. R3's global route leaves 24,391 overflow, 9,463 of
  it over the banks beside channels 0 and 3 and over the upper count table;
  the rest east of the count tables' foot and at the channels' ends. Each
  channel sends two read ports of 64 bits north along its height, against
  about 355 usable vertical tracks at 141 um. The attempts so far (layer
  adjustments, tables at the head, register file out of the bank row,
  wider channels) are in the Fourth pass trials record.
- R2's sign-off misses stand in `signoff/pending` with R2's figures
  (routing, antenna, DRC, LVS, slack, electrical, clocks, rtl); none of them
  has been read again on a seven-lane GDS.
- Setup: the packer's count unit (`read_index` to `code_flag`, 30 stages)
  misses by 2.533 ns after the clock tree in R3, in the packer region at
  65.3%. Hold reads -1.050 ns at global route before any repair; it is left
  to the ECO stage on the routed database.
- Repair at global route and antenna repair at global route are off: the
  incremental global route after either did not end in 28 and 35 minutes
  with overflow left. Antenna repair runs after detailed routing instead.
- The full-scale precinct that fits at no setting (every gain 15, every
  magnitude 0x7FFF) is sent at 16,360 bytes and turns round in 4,459 cycles,
  over the 3,500-cycle limit; it stays in the rates run as a listed miss
  (design review L2). Nothing in the requirements bounds the gains.
- B0: the layout ECO maps the reservation onto 25 spare gates and the
  no-fit bit onto 19 gates and 5 spare flops, on R2's eight-lane database
  without routing; no B0 database has been routed, so the base-layer XOR of
  A0 against B0, B0's equivalence and B0's sign-off have not run.
- The scan-enable and reset trees leave some buffers far from their loads
  after legalization (worst slew about 1.3 ns against 2.5 ns in the tree
  trial).
- Banks 0 and 4 now join tree nets within reach in R3, but the SRAM clock
  leads still come from the nearest tree net, not a designed branch.
- Conformance of the codestream to JPEG XS is not claimed: the subpacket
  arrangement follows JPEG XS with signs in the data subpacket, but no JPEG XS
  decoder was run (design review S1).
- The requirements speak of about 31,000 cells while the locked planned size
  is 62,000. Synthesis gives 56,676 cells at seven lanes; the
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
