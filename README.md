# xs_coder

xs_coder is the JPEG XS rate allocator and entropy coder of one SDI input of a
broadcast IP video gateway, built as a flat hard block in IHP SG13G2. It takes
the wavelet coefficients of 1080p60 4:2:2 10-bit video, finds for every
precinct the finest of 400 quantization settings that fits the precinct's
budget with seven candidate lanes, and emits the precinct's codestream on a
32-bit stream. It runs at 120 MHz (`clk`) with an APB4 register file on a
50 MHz asynchronous `pclk`, and holds eight 512x64 and two 256x64 SRAM macros.

![routed layout of run R2](runs/final.png)

The picture is the final database of run R2 at eight lanes (`make gds`,
then `make picture PICTURE_STAGE=final`): lanes 0 to 3 west (orange),
lanes 4 to 7 east (blue), input unit, search controller and packer in the
middle column, the count tables at its foot with the count store around
them (grey), the register file in the west row end (magenta) and the eight
banks upright along the south edge with the coefficient store in their
channels (red). Spare clusters are green.

**Status: routed with violations, not signed off.** The second pass (R2)
went from a new floorplan through routing, GDS and the whole `signoff run`
in both modes, which ends `SIGNOFF OPEN`: every miss stands in
`signoff/pending` with its figure. Global route left an overflow of 57,974
at the bank row, detailed routing was capped at two iterations, and the GDS
reads 31,518 DRC violations and 1,734 LVS shorts. The record is
[runs/second_pass.rst](runs/second_pass.rst).

The committed flow is one step further than R2: trials of a third pass,
judged at global route, brought the overflow to 3,668 (trial K) with the
read-port selection combined by channel, mirrored banks, a corridor under
the count tables and the channel cells held at their bank pins
([runs/third_pass_trials.rst](runs/third_pass_trials.rst)); the committed
placement adds one later step (trial M), judged at placement only. No
routed pass has used it yet.

## RTL freeze

The RTL is frozen. Later RTL changes need a reason from a report, a review
or a failing test. The outline is fixed from the standard-cell area of
R1, measured by `scripts/freeze_outline.tcl` on the clock-tree database
(the routing stages of R1 added no cell): 1,259,896 um2 of standard cells
and 1,387,180 um2 of macros. At 53% of the core less the macros and 1.3 to
1, long edge north:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 2,212.32 | 1,704.78 | 3,771,519 |
| die | 2,232.48 | 1,727.46 | 3,856,520 |

The floorplan takes these from `flow/config.mk` (`CORE_WIDTH`,
`CORE_HEIGHT`). Placed on this outline, the design reads 48.5%
utilization before the clock tree, against 53% over the 9% growth that the
tree and its repairs brought in R1.

The block is flat, so no timing across levels of a hierarchy is needed.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.333 ns | setup -10.605 ns (func, slow, extracted from the unfinished route); -0.018 ns after the clock tree in trial K | R2, K |
| APB clock | 20 ns | worst pclk slack +3.575 ns after the clock tree | R1 (C4) |
| clock crossings | max delay 8.0 ns | +5.221 ns after the clock tree | R1 (C4) |
| hold, fast corner | met | -0.870 ns (func, fast, extracted), no ECO repair | R2 |
| precinct turnaround | at most 3,500 cycles | 2,832 (workload, dense at 8.0 bpp) | bench |
| search | at most 1,440 cycles | 793 | bench |
| input stall | 0 | 0 | bench |
| planned size | 62,000 cells (locked) | 56,686 cells at synthesis, seven lanes (59,227 at eight) | synthesis (R1) |
| utilization | 53% of core less macros | 62.3% after the clock tree on the R1 outline; outline now frozen for 53% | R1 |
| outline | rectangle 1.3 to 1, long edge north | frozen: die 2,232.48 x 1,727.46 um | freeze |
| region densities | within 10 points of 53% | 59.7 to 62.0% at placement on the R1 outline | R1 |
| pins | streams north in spine order, APB and scan west | as specified, `make check-floorplan` | R1 |
| scan | 8 chains, 0 to 6 on clk within 5%, 7 on pclk | 1,265 to 1,266 flops (clk), 561 (pclk); shift simulation passes | R1 |
| signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, 275,326 router violations, 31,518 DRC violations on the GDS | R2 |
| static IR drop | 3% per rail | 0.09% VDD, 0.11% VSS at the workload's power | R2 |
| spare cells | about 2%, one cluster in every 100 um square | 279 clusters, 2.8% of cell area, every square holds one | R1 |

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

`make signoff` runs the whole flow to GDS, the own checks on the final
database and the whole sign-off command; `make views` writes the hand-off
views. The stages of `make signoff` ran to GDS in R2 (detailed routing
capped at two iterations), and the whole sign-off command ran on its GDS;
`make views` has not run, since no pass routes clean. The stages can be run one by one (`make place`, `make cts`,
`make global_route`, `make detail_route`, `make gds`), and each is skipped
when the content of its inputs is unchanged.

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

- No pass routes clean yet. R2's misses are in `signoff/pending`: routing,
  antenna (998 nets), DRC (31,518), LVS (1,734 shorts and a wire touching a
  bank's inner Metal3), slack (setup -10.605 ns func and -10.692 ns shift
  at the slow corner, hold -0.870 ns at the fast corner), electrical,
  clocks and rtl.
- The committed placement differs from trial K in one step (count-store
  cells kept out of the packer's region, trial M, placement only), so its
  overflow is not measured; it raised the legalizer's moves to 22.1 um on
  average and 639 um at most.
- Trial K still leaves an overflow of 3,668 at the
  foot of the middle column, under and beside the count tables, and its
  worst global-route path (-6.065 ns, no repair at global route) runs into
  count table B through slew-bound stages in the corridor. The same code
  with a 60 um corridor (trial L) diverged in global route and was not
  diagnosed.
- The rtl miss of R2 (21 count-store registers after a ROM merge in
  synthesis) is mended in the RTL, but only a new routed pass can show it
  in sign-off.
- In shift, every setup miss starts at `scan_en` (-10.692 ns at the slow
  corner on R2), whose tree reaches all 9,421 scan flops.
- Timing repair at global route and antenna repair are switched off in
  `flow/layout.mk` for R1 (the first because detours made the slack
  meaningless, the second because its diodes found no free sites). Both
  must be on for sign-off.
- The short paths from `cs_ready` to `u_packer/pk_done` and
  `u_packer/u_bits/cs_valid` miss hold by up to 0.015 ns before repair and
  are left to an ECO on the routed database, since a delay cell on the
  port's net breaks the packer's longest setup path.
- In shift mode, `scan_en` carries the specification's 10 ns budget against
  clk into the pclk registers, where the crossing bound of 8.0 ns applies:
  about -8.75 ns on `u_regs/*/SCE` (measured on the clock-tree database of
  C1). Holding each domain's `scan_en` paths to its own clock with a false
  path removed the bound, which the sign-off command's crossing rule
  rejects, so the shift constraints stay as they are until the crossing
  bounds are written for register startpoints only.
- Banks 0 and 4 find no earlier tree net within 400 um, so their read paths
  get no clock lead (read slack -0.248 and -0.094 ns before repair in C3).
- The free branch of the clk tree spreads over 0.7 ns, the bank channels
  latest.
- Spares are 2.8% of the cell area, above the specification's "about 2%",
  because the 73 x 96 um grid that every 100 um square needs is fixed by
  the square rule, not by the area.
- The requirements speak of about 31,000 cells while the locked planned size
  is 62,000. LANES is seven, the fewest that keep three search passes, and
  synthesis gives 56,686 cells (59,227 at eight lanes in R1); the
  specification's Sizing section gives the breakdown by unit. Every layout
  run so far (R1, R2 and the third-pass trials) and the frozen outline are
  from eight lanes.
- Conformance of the codestream to JPEG XS is not claimed: the subpacket
  arrangement follows JPEG XS with signs in the data subpacket, but no JPEG XS
  decoder was run (design review S1).
- Mutant survivors of the current draw at seven lanes change no port
  behaviour in any bench run and are taken as equivalent: lane 0's result
  valid held high (the search reads it only together with the other lanes',
  which rise in the same cycle), a packer request field forced on where it is
  read only when valid, and three that keep a gated clock running while its
  unit is idle, which changes only power (the input unit's busy held high,
  the packer's busy held after its last word, and lane 0's gate test enable
  held high). The sign-off's proof did not settle any of them in its time
  limit. Since the testbench sees only the ports, it cannot check a clock
  gate's enable against its unit's state.
- Yosys's reading of one register assigned as a whole word in one branch and
  by an indexed part in another gave other values than the simulator; that
  register (the count word of the input unit) is now written slot by slot.
- Timing-driven global placement stops OpenROAD in rebuffering (RSZ-2008)
  and is off; placement is routability-driven in two passes.
- The scan-shift simulation checks shift only (no capture cycle), and the
  reset simulation runs on the synthesized netlist from one idle sequence.
