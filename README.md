# xs_coder

xs_coder is the JPEG XS rate allocator and entropy coder of one SDI input of a
broadcast IP video gateway, built as a flat hard block in IHP SG13G2. It takes
the wavelet coefficients of 1080p60 4:2:2 10-bit video, finds for every
precinct the finest of 400 quantization settings that fits the precinct's
budget with seven candidate lanes, and emits the precinct's codestream on a
32-bit stream. It runs at 120 MHz (`clk`) with an APB4 register file on a
50 MHz asynchronous `pclk`, and holds eight 512x64 and two 256x64 SRAM macros.

![routed layout of run R29](runs/twelfth_r29_final.png)

The picture is R29's final database (`scripts/layout_boxes.tcl` and
`scripts/layout_picture.py` on `build/xs_coder/final.odb`): the two count
tables side by side under the north edge with the north pins between
them, the count store in a band below them (olive), lanes 0 to 3 west
(orange) and 4 to 6 east (blue), the search controller, input unit and
packer in the middle, the register file in a strip along the west edge
(magenta), and the eight banks upright along the south edge with the
coefficient store in their channels (red). Spare clusters are green.

**Status: release 1.3 (A0 and B0 SIGNOFF PASS, run R29) is the last
signed-off release. Main is not signed off.** Main carries the change
after release 1.3 (closure before the routed ECO, Thirteenth pass record),
which changes the constraints and the flow only. Its first release run,
R31, met global route's targets (setup +0.047 ns at the slow corner on
sign-off's RC scaling, TNS 0; the routed and extracted slack -0.194 ns,
within 0.25 ns of it, against -1.307 ns in R29) but its detailed routing
left a Metal5 short over bank 2, and it was stopped in the ECO without a
sign-off. The fix for that, half the Metal5 capacity over the banks at
global route, and smaller slew margins before routing are on main and
were judged only in trials R32 and R33; no release run of them has been
made. Open: the items at the end of this file.

In release 1.3 every locked limit is met, and the workload draws
**43.33 mW** at the typical corner (B0 43.34 mW), against 58.33 mW in
release 1.2 and the power recovery's target of at most 52.5 mW.

Release 1.3 is run R29 (Twelfth pass record): `make signoff THREADS=8
SIGNOFF_RECORD=--record` on 8dded14 from a clean checkout with `build/`
empty and nothing else running, every stage run; it exited 0 after 2 h
50 min. Release 1.3 adds the power recovery: the spare flops off the clock
tree and clock gates on the search controller, the count store and the
configuration synchronizer, with the function unchanged. Its verdicts:

- A0 (`signoff run signoff/xs_coder.toml`): **SIGNOFF PASS**, 29 checks
  passed; frozen, rebuilt, levels, faults and record not applicable (the
  run wrote A0's rows of `runs/signoff.csv`).
- B0 (`signoff run signoff/xs_coder_b0.toml`): **SIGNOFF PASS**, 30
  checks passed, `frozen` and `equiv` among them; rebuilt, levels, faults
  and record not applicable (B0's rows of `runs/signoff.csv`).
- The project's own checks passed on A0's final database (floorplan and
  pins, spares, scan shift through every chain) and on B0's (base-layer
  XOR, scan shift), and the reset simulation (reset-x) on A0's synthesized
  netlist.
- The release bars, `signoff run --release` on the same databases in
  their own output folders, side by side at seven cores each once `make
  signoff` had ended: **SIGNOFF PASS** for A0 (30 passed, `record` among
  them) and for B0 (31 passed). Their DRC leaves out the kit's extra rules
  (the tool's note: a release of over 10,000 cells); R29's own sign-off
  ran all 862 rules.

Release 1.2 (tag `release-1.2`, run R25, Eleventh pass record) signed off
A0 and B0 at 58.33 mW and added the blank precinct, so that every precinct
is within the turnaround target. Release 1.1 (tag `release-1.1`, run R23,
Tenth pass record) signed off A0 and B0 under the earlier limits, which
read only the workload's turnaround. Release 1.0 (commit c8b5ddd, run R11)
was SIGNOFF OPEN.

| check | A0 (R29) | B0 on R29 |
|---|---|---|
| slack | met: setup +0.135 ns at the slow corner (TNS 0), +1.617 typical, +2.456 fast; hold +0.048 ns fast, +0.114 typical, +0.198 slow | met: setup +0.135 ns slow (TNS 0), +1.617 typical, +2.456 fast; hold +0.048 ns fast, +0.114 typical, +0.198 slow |
| electrical | met at every corner (worst slew 0.5815 ns against 0.5952 at bank 6's `A_ADDR[6]`; capacitance 297.4 fF against 300 at `u_count_store/capture[46]`; fanout 5 against 8, antenna diodes not counted) | met, the same worst pins as A0 |
| antenna | 0 nets | 0 nets (one net of B0's reroute, `u_coef_store/_2113_`, routed again with lifted guides) |
| clocks | clock-pin slew 113.8 ps at the worst of 8,995 pins (at most 150 ps at the typical corner); port skew 0.209 ns clk, 0.154 ns pclk (slow corner) | clock-pin slew 113.8 ps (9,000 pins); port skew 0.209 ns clk, 0.153 ns pclk |
| DRC, LVS | pass (862 rules of the kit's deck); LVS 340,905 instances | pass (862 rules); LVS 340,905 instances |
| power | 43.33 mW on the workload (typical corner) | 43.34 mW |
| goals | worst turnaround 3,424 cycles (at most 3,500), search 793 (1,440), input stall 0; die 3,742,744 um2 (3,705,000 to 3,742,800), aspect 1.294 | as A0 |
| own check of spares | pass: 286 spare flops tied off the tree, the farthest 71.5 um from a leaf of its domain with room; 24 clocked, the farthest 54.4 um from its leaf's driver | as A0 |

Passed in R29 on A0: lock, design, bench, size, coverage, structure,
placement, equiv, crossings, grid, macros, parasitics, electrical, slack,
corners, gatesim, constrained, clocks, exceptions, sdc, power (43.33 mW),
mutants (28 of 30, 17 of 20 in control logic), routing (0 violations, 0
shorts, 0 opens), rtl, ir (VDD 0.083%, VSS 0.086%), antenna, lvs, drc
(862 rules of the kit's deck; density is not checked by sign-off, and the
SRAMs are black boxes) and goals. The project's own checks, on A0's final
database except where named:

- floorplan: utilization 52.2%, cell area 1,186,933 um2
- pins and outline: pass
- spares: pass (284 clk and 26 pclk clusters, 2.84% of the cell area)
- scan shift through every chain: pass (1,201 to 1,202 flops on clk, 561
  on pclk)
- reset simulation: pass, on A0's synthesized netlist (Yosys's
  `1_2_yosys.v`), not on the final database

On B0, the base-layer XOR finds no difference on any of the five base
layers present (Activ, GatPoly, Cont, pSD, NWell: 0 differences each), and
the scan shift passes through every chain: 1,201 to 1,203 flops on clk,
565 on pclk.

B0's ECO on R29 takes these cells:

- Reservation: 25 spare gates (8 inverters, 9 muxes, 4 nand2, 4 nor2).
- No-fit bit: 20 gates (5 inverters, 13 nand2, 2 nor2) and 5 spare flops.
  One inverter of it (`no_fit_g30`, the inverse of the search's `state[4]`)
  also serves the reservation, whose own A0 source of that value already
  drove eight loads.
- Flops: four pclk ones by the register file join pclk leaves that drove
  seven sinks, 11.8 to 48.2 um from their drivers; the clk one,
  `u_search/all_fit`, joins `clknet_leaf_76_search_clk` behind
  `u_search_gate`, the branch of its register, 19.6 um away. Each clock is
  wired in metal only.

No cell is added, removed or moved. 115 nets are routed again, to 0
violations, and no net is over the fanout limit. One of them came out
over the antenna ratio and was routed again with its guides lifted
(`flow/b0_antenna.tcl`), after which no net is over the ratio. A
metal-only respin adds no diode; the repair changes layers only.

## RTL freeze

The RTL changed after freeze again after release 1.2, for power, and only
where the measurements of the Twelfth pass record give the reason: by
sign-off's per-instance power on R25, the clock tree and the flops took 84%
of the 58.33 mW, and the search controller (779 flops, 3.77 mW in its flops),
the count store (833, 3.88 mW) and the configuration synchronizer (300, 1.54
mW) were clocked every cycle while their load terms were high in 0.0 to
20.7% of the workload's cycles. The search controller, the count store's
holding registers, first lane stage and skid ring, and the configuration
synchronizer's pending set and status word are now behind clock gates
(specification, Clock gating). The coefficient store keeps release 1.2's
RTL, because its gated form broke global routing (design review, Review of
the change after release 1.2). The function is unchanged, and the locked
testbench passes on the gated RTL. The RTL is frozen again on commit
4b1d0d5, which synthesizes to 55,814 cells against 56,839 at release 1.2.

The RTL changed after freeze once more, after release 1.1, because the
rates run missed the turnaround target: a precinct that fits no setting was
sent at s = 399 in 16,360 bytes and turned round in 4,459 cycles against
3,500. Such a precinct is now sent blank (52 bytes, header Q = 31, every
band truncated to nothing), and the precinct after it is coded without
prediction (specification, Codestream and Search). The RTL is frozen again
on commit d56da34, which synthesizes to 56,839 cells against 57,271 at
release 1.1 (search controller 6,191 to 5,764 cells, specification,
Sizing). The outline does not change.

The RTL was frozen at seven lanes before. LANES was set from trial synthesis:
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

The die is within the locked range of 3,705,000 to 3,742,800 um2 for the
seven-lane outline, and its aspect is 1.294. The
floorplan takes these from `flow/config.mk` (`CORE_WIDTH`, `CORE_HEIGHT`).
R3 reads 52.7% after the clock tree on it.

The block is flat, so no timing across levels of a hierarchy is needed.

## Targets

The figures are those of release 1.3 (R29, commit 8dded14), the last
signed-off run; release 1.2's (R25) are in the Eleventh pass record, and
the Twelfth pass record sets the two side by side. The change after
release 1.3 has no signed-off figures yet; those of its stages before the
ECO (run R31, trials R32 and R33) are in the Thirteenth pass record.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.333 ns | setup +0.135 ns (TNS 0) after three ECO rounds; -1.307 ns on the routed database before them (the flow's extraction scaled as sign-off's); -0.510 ns at global route, +0.053 ns after the clock tree | R29, commit 8dded14 |
| APB clock | 20 ns | +2.620 ns (func, slow corner), +6.031 ns typical, +7.885 ns fast | R29 |
| clock crossings | max delay 8.0 ns from register clock pins | +6.065 ns (path-delay group, func, slow corner), +3.954 ns in shift; `crossings` passes | R29 |
| hold, fast corner | met | +0.048 ns (func and shift); +0.114 ns typical, +0.198 ns slow | R29 |
| shift mode | met | clk +25.080 ns and pclk +22.620 ns at the slow corner (shift period), path delay +3.954 ns; hold as in func | R29 |
| recovery | met | +3.711 ns (func, slow corner) | R29 |
| clocks | port skew at most 0.5 ns (clk) and 0.6 ns (pclk); clock-pin slew at most 150 ps at typical | port skew 0.209 ns (clk, func, slow corner), 0.154 ns (pclk); clock-pin slew 113.8 ps at the worst pin | R29 |
| precinct turnaround | at most 3,500 cycles for every precinct of every run | 3,424 at worst (rates, the slowest fitting arrangement found); 2,832 in the workload; 918 for a blank precinct | R29 (sign-off `bench` and `goals`), every run below |
| search | at most 1,440 cycles | 793 in every run | R29 |
| input stall | 0 | 0 in every run | R29 |
| planned size | 62,000 cells (locked) | 55,804 cells at synthesis (seven lanes), 51,684 without buffers and ties; 60,140 at eight lanes | R29 (sign-off `size`); eight lanes from `make synth` of d56da34 with LANES at 8 |
| utilization | 53% of core less macros | 52.2% on the final database (`scripts/check_floorplan.tcl`), cell area 1,186,933 um2 | R29 |
| outline | rectangle 1.3 to 1, long edge north, die 3,705,000 to 3,742,800 um2 | die 2,200.32 x 1,701.00 um, 3,742,744 um2, 1.294 | freeze from T4 |
| region densities | logic regions within 10 points of their mean, mean within 10 of 53%; channels at most 63% | 55.2 to 64.7% (mean 62.1%), channels 35.8 to 38.4% on the final database | R29 |
| pins | streams north in spine order, APB and scan west | as specified, the north pins between the count tables (`scripts/check_floorplan.tcl` on the final database) | R29 |
| scan | 8 chains, 0 to 6 on clk within 5%, 7 on pclk | 1,201 to 1,202 flops (clk), 561 (pclk); shift simulation passes through every chain of the final netlist | R29 |
| signal layers | Metal1 to Metal5 | global route 465 overflow; detailed route 0 violations; sign-off: 0 rule violations, 0 shorts, 0 opens; 0 antenna nets | R29 |
| static IR drop | 3% per rail | 0.083% VDD, 0.086% VSS | R29 |
| power | none in the limits; at most 52.5 mW on the workload for the power recovery | 43.33 mW on the workload (clock tree and gates 15.65 mW, flops 19.54, spare cells 0.11); 58.33 mW in release 1.2 | R29, R25 |
| spare cells | about 2%, one cluster in every 100 um square | 284 clk and 26 pclk clusters, 2.84% of the cell area; every square holds one. 286 spare flops tied off the tree, the farthest 71.5 um from a leaf of its domain with room; 24 clocked where no logic flop of their domain stands within 50 um (east of the bank row, the north edge, the packer region, the foot of the register strip) | R29 |

Figures of every run are in [runs/runs.rst](runs/runs.rst).

The testbench's twelve runs at b9a6cb2 (`signoff run --only bench`), each
with the turnaround of its slowest precinct:

| run | precincts timed | worst turnaround (cycles) |
|---|---|---|
| workload | 6 | 2,832 |
| rates | 13 | 3,424 (precinct 12; the blank precincts 5 and 13 take 918) |
| modes | 5 | 2,692 |
| config | 5 | 2,567 |
| ready | 4 | 3,172 (cs_ready low for 400 cycles) |
| order | 5 | 2,214 |
| core_reset | 3 | 2,666 |
| apb_reset | 4 | 2,440 |
| both_reset | 4 | 2,273 |
| reset_sweep | 4 | 2,385 |
| registers | 2 | 2,109 |
| overrun | 4 | 2,838 (from the later of the last group, the predecessor's last word and the end of the 9,000-cycle hold) |

No precinct outside the overrun run waited for its predecessor; the
testbench fails a run in which one does.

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
| a precinct that waited for its predecessor fails the run, unless cs_ready was held beyond the allowance | `tb/xs_coder_tb.sv` | `make bench-wait-fails` (two dense precincts back to back) |
| floorplan, pins, macros, layers, utilization, regions, scan flops | `scripts/check_floorplan.tcl` | `make check-floorplan-fails`, `check-pins-fails`, `check-floorplan-breaks` |
| spare clusters, sliding 100 um squares, domains; every tied spare flop within 100 um of a leaf of its domain with room, every clocked one on a leaf of its domain (clocks traced through buffers, inverters and clock gates) | `scripts/check_spares.tcl` | `make check-spares-fails` (the spares of one window removed; one clk spare flop clocked from the pclk port net; one tied spare flop moved over 100 um from any clocked flop) |
| scan shift through every chain on the placed netlist | `scripts/scan_shift.sh` | `make scan-shift-fails` |
| four-state reset simulation in Icarus, control outputs known | `scripts/reset_x.sh` | `make reset-x-fails` |
| each clock gate's enable low while its unit or register group is idle (RTL assertions run by the bench: input unit, packer, search controller, the count store's three gates and the configuration synchronizer's two) | `rtl/xs_coder.sv` | `make gate-enables-fail` (eight broken copies, each failing on its own assertion) |
| B0: patched RTL, B0 model and programs, B0 bench runs, the no-fit bit's register bench, gate count per change | `make b0-function` | `make b0-fails` |

`make signoff` runs the whole flow to GDS, the own checks on the final
database, the whole sign-off command on A0 (in the background, its log in
`build/xs_coder/logs/signoff_a0.log`), then B0's ECO, base-layer XOR, scan
shift, the electrical margins of A0 and B0 (`scripts/electrical_margins.tcl`
on the flow's own scaled extraction: no data net over 1.0 ns and every pin
10% inside a tighter limit of its own; a miss is printed and logged in
`build/xs_coder/logs/margins_*.log`, a check that cannot run fails the
target) and sign-off, and the views; it prints both sign-off logs at the end
and fails if any step fails. With `SIGNOFF_RECORD=--record` it renews
`runs/signoff.csv`, which the check `record` holds later runs to; run
R25 wrote the present file. Release 1.2 (tag `release-1.2`) is run R25,
the `make signoff THREADS=8 SIGNOFF_RECORD=--record` of 4bdba05 from a
clean checkout with `build/` empty; B0's sign-off in it was run again
after the kernel killed it for lack of memory, and the tag's commit
differs from 4bdba05 only in records and documents. Release 1.1 (tag
`release-1.1`) is run R23 on f57ee31, whose stages through repair were
reused by their content stamps in its work folder. Release 1.0 is the
`make signoff THREADS=12 SIGNOFF_RECORD=--record` of c8b5ddd. A sign-off
needs about 8 GB of memory and its DRC decks about 2 GB each, so two runs'
sign-offs at once do not fit in 48 GB. The ECO's rounds, setup margin and electrical margins are in
`flow/eco.mk`, an input of the ECO stage only. Each stage appends the
worst setup and hold of both modes and corners to
`build/xs_coder/reports/modes.txt`. The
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
| `scripts/` | own checks and their broken-copy scripts, electrical margins, outline, power feed points, layout picture, congestion by area and guides over the banks, cells per unit from the synthesis report, power by class and unit, clock branches, enable duties of the clock gates on the workload |
| `signoff/` | sign-off configuration, the locked limits and the generated power feed points |
| `runs/` | runs table and run records |

## Open items

- The change after release 1.3 is not signed off. Run R31 (1204349) was
  stopped in its ECO: detailed routing took 64 minutes and left one Metal5
  short over bank 2, and the ECO's first routing left eight. No figure of
  sections 5 and 6 of the change (the 10% electrical margins, the 1.0 ns
  transition at sign-off, B0's spare slews, power, clock-pin slew,
  utilization, DRC, LVS, IR) has been measured on it, and B0 has not been
  derived again. The next step is a release run of main.
- Metal5 over the banks: a track crosses a bank only between the supply
  pins (about 45% of the tracks), which global route does not see. With
  half the Metal5 capacity over the banks (trial R32 on R31's tree), the
  router fell to 154 violations after its third pass and 83 after its
  fourth, all Metal5 shorts, against 1,016 and 918 in R31 and 76 and 2 in
  R29. Whether it ends clean, and in what time, is not known yet.
- Utilization: the 1.0 ns design transition costs area before routing. The
  placement repair of R31's database gave a design area of 2,562,384 um2
  at a 40% slew margin, 2,546,890 at 20% and 2,535,639 at 0%, against
  2,510,486 in R29 (trial R33), so the final utilization is expected
  between about 53.3% and 54.7% against the bound of 53.2%. Main uses 20%.
- Global route's 200 overflow in R31 is named in the Thirteenth pass
  record: 168 of it vertical in the top gcell rows of banks 5 and 2, where
  nets from the middle units step onto Metal5 over the banks through
  gcells that the banks' obstruction covers.
- Hold at global route was -0.093 ns at the fast corner in R31, -0.305 ns
  in trial R32 and -0.398 ns in trial R33, on bank registers' data and
  scan-data pins. Repair at global route mends it on the route it reads
  (+0.051 ns in R33), but each fresh route of the whole design moves the
  clock nets' wires and the hold slack with them; the ECO mends hold on the
  routed database. Routing the design again only once after all repairs,
  or keeping the clock nets' routes, is the next thing to try.
- In trial R32 the routed and extracted slack (-0.148 ns) was 0.275 ns under
  global route's estimate (+0.127 ns), against the target of 0.25 ns; R31
  was within it (0.241 ns).
- Timing-driven global placement was not tried again: R31's global route
  met setup (+0.047 ns, TNS 0).
- Power: 43.33 mW on the workload in R29 (release 1.3), against 58.33 mW in
  R25 (clock tree and gates 22.53 to 15.65 mW, flops 26.20 to 19.54 mW,
  spare cells 1.49 to 0.11 mW). Tying the spare flops off the tree saved
  about 2.7 mW directly; the gates did the rest.
- Setup margin at the slow corner is +0.135 ns in R29, against +0.190 ns
  in R25 and +0.170 ns in R27. The worst path, in the packer
  (`u_packer/u_data/u_beats/read_index` to `request_count_second[2]`),
  ends in a NAND4 of drive 1 (`u_packer/u_data/_6329_`) that the ECO left
  driving 97 fF, 1.49 ns of the path; the ECO's repair reads the changed
  nets without wires (see `EST-0027` below) and did not resize it.
- The coefficient store is not gated although its write holding registers
  (73 flops a bank, 6.1 to 6.4% duty) and read-port output registers (64
  each, 25.4% and 23.3%) qualify by the plan's rule: the gated RTL's
  synthesis put its address broadcasts across the bank row and global
  routing over the banks (trial R26a, 5,521 overflow against 444; design
  review, Review of the change after release 1.2).
- The free clk tree now serves fewer, sparser flops: 185 leaf buffers
  beside flops clocked from over 80 um away (91 in R25), and the worst
  clock-pin slew rose from 68.2 ps in R25 to 113.8 ps (limit 150) in R29.
- 24 spare flops stay on the clock tree in R29, as in R27, where no logic flop of
  their domain stands within 50 um (20 clk: 9 in the strip east of the
  bank row, 6 at the north edge beside the count tables, 3 in the packer's
  region, 1 each in the east and table regions; 4 pclk at the foot of the
  register strip).
- Electrical margins are thin in release 1.3: in R25 the worst slew is
  0.5913 ns against 0.5952 (count table 1's `A_DIN[28]`), and the worst
  capacitance 295.8 fF against 300; in R29 0.5815 ns (bank 6's `A_ADDR[6]`)
  and 297.4 fF (`u_count_store/capture[46]`), with 1,189 data nets over
  1.0 ns and 36 pins within 10% of a limit of their own
  (`scripts/electrical_margins.tcl`). The change's 1.0 ns transition and
  10% margins have not been measured at sign-off.
- The ECO's repair times the nets it changes without wires (`EST-0027`). It
  read +0.05 to +0.2 ns after its first rounds, which extraction then read
  0.88 ns worse (0.06 ns in R15's second round). Four rounds closed setup in
  R15, R21, R23 and R25 (R25: -0.739, -1.969, -0.526, then +0.186 ns
  extracted before each round's repair), three in R29 (-1.307, -0.486,
  then +0.135 ns), and the stage allows six. Placement estimates
  under the SPEF stopped the repair (`EST-0104`, trial R16).
- Sign-off's `rtl` rests the next states of 126 registers (9,017 of 9,143
  proved in R29; 9,021 of 9,147 in B0) on 64 random runs of 20,000 cycles (the status snapshot
  `u_config_sync.sts_data`), not on a proof.
- In the overrun run, which holds cs_ready low for 9,000 cycles on purpose,
  turnaround counts from the latest of a precinct's last group, its
  predecessor's last word and the end of the hold. The plan's rule names
  only the first two. The precinct whose own output is held would
  otherwise count the 9,000 cycles of the packetizer's hold (10,960
  cycles), which the block cannot shorten (verification plan, Programs).
- Conformance of the codestream to JPEG XS is not claimed: the subpacket
  arrangement follows JPEG XS with signs in the data subpacket, but no JPEG XS
  decoder was run (design review S1).
- The requirements speak of about 31,000 cells while the locked planned size
  is 62,000. Synthesis gives 55,804 cells at seven lanes (R29); the
  specification's Sizing section gives the breakdown by unit and why the
  estimate was low.
- Mutants pass (28 of 30, 17 of 20 in control logic on the gated RTL).
  Five survivors stand. Three hold a clock gate's enable high: the input
  unit's busy stuck at 1 (2) or with `decided_done` inverted (109), and the
  packer's busy after its last word (108); each keeps a gated clock running
  while its unit is idle. The bench asserts every gate's enable low while
  its unit is idle (assertions in `rtl/xs_coder.sv`, seen to fail by `make
  gate-enables-fail`), but sign-off's mutants are simulated without the
  RTL's assertions, so those survivors stay. The fourth forces on a packer
  request field that is read only when valid (97). The fifth holds lane 0's
  result valid high (20): every lane starts and ends each pass in the same
  cycle and the search waits for all of them, so no port sees it. The five
  change no port behaviour and are taken as equivalent, not proved. Survivor
  109 is new in the draw on the gated RTL; its better test, for a change
  that may touch the locked bench, is a count of each gated clock's edges
  while its unit is idle, compared with zero.
- Yosys's reading of one register assigned as a whole word in one branch and
  by an indexed part in another gave other values than the simulator; that
  register (the count word of the input unit) is now written slot by slot.
- Timing-driven global placement stops OpenROAD in rebuffering (RSZ-2008)
  and is off; placement is routability-driven in two passes.
- The scan-shift simulation checks shift only (no capture cycle), and the
  reset simulation runs on the synthesized netlist from one idle sequence.
