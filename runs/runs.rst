Runs
====

Each row is one run of the flow on the full design (eight lanes, ten
macros). Slack is at the slow corner, hold at the fast corner, with
placement or global-route parasitics. P1 to P5 use ideal clocks, C1 to G3
propagated clocks. Overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - std-cell area (um2)
   * - P1
     - shift skid, gated capture
     - detailed placement, electrical repair only
     - -10.315
     - -2567.7
     - -0.517
     - not run
     - not run
     - 1,087,392
   * - P2
     - as P1
     - setup repair on P1, no legalisation
     - -1.854
     - -24.6
     - not reported
     - not run
     - not run
     - not reported
   * - P3
     - ring skid, ungated capture, one-hot bank select
     - setup repair and one legalisation
     - -3.053
     - -153.4
     - -0.441
     - not run
     - not run
     - not reported
   * - P4
     - as P3
     - two rounds of repair and legalisation
     - -1.453
     - -4.4
     - -0.441
     - not run
     - not run
     - not reported
   * - P5
     - count-store read issue off the packer's ready
     - make repair (two rounds), placed.odb
     - -0.320
     - -1.653
     - -0.503
     - not run
     - not run
     - 1,103,649
   * - C1
     - scan stitched, first clock-tree stage
     - clock tree and repair
     - -1.604
     - -2,845
     - +0.050
     - not run
     - not run
     - not reported
   * - C2
     - as C1
     - clock tree, repeaters every 200 um, roots at the ports
     - -1.517
     - -45.6
     - -0.010
     - not run
     - not run
     - not reported
   * - C3
     - as C1
     - SRAM clock pins balanced, small delay cells for hold
     - -0.203
     - -1.868
     - +0.030
     - not run
     - not run
     - not reported
   * - C4 (R1)
     - as C1
     - port buffers and a tie cell for each load, cts.odb
     - -0.219
     - -1.749
     - +0.049
     - not run
     - not run
     - 1,259,896
   * - G1
     - as C1
     - global route on C3, stopped after 13 extra iterations
     - not reported
     - not reported
     - not reported
     - not converging
     - not run
     - not reported
   * - G2
     - as C1
     - global route on C4, no extra iteration
     - not reported
     - not reported
     - not reported
     - 422,014 (305,845 without macro extension)
     - not run
     - 1,259,896
   * - G3 (R1)
     - as C1
     - global route on C4, 5 extra iterations, no repair
     - -6.259
     - -3,620.3
     - -0.524
     - 262,327
     - not run
     - 1,259,896
   * - R1
     - as C1
     - detailed route, stopped in iteration 1
     - not measured
     - not measured
     - not measured
     - 262,327
     - 846,936 router violations after iteration 0
     - 1,259,896
   * - G5
     - as C1, R2 floorplan with tie cells at the bank pins
     - global route, 5 extra iterations
     - -3.938
     - -411.1
     - -0.355
     - 64,915
     - not run
     - not reported
   * - G8
     - as C1, R2 floorplan with legalizer-safe regions
     - clock tree and repair, cts.odb
     - -1.180
     - -22.3
     - -0.034
     - not run
     - not run
     - 1,252,842
   * - G11 (R2)
     - as G8
     - global route, 5 extra iterations, adjustments 0.1, 0.1, 0.05
     - -5.374
     - -845.9
     - -1.739
     - 57,974
     - not run
     - 1,252,842
   * - R2 final
     - as G8
     - detailed routing capped at two iterations, GDS, whole sign-off (extracted)
     - -10.605
     - -3710
     - -0.870
     - 57,974 at global route
     - 31,518
     - 1,252,841
   * - K
     - selection by channel, band lookups in a module
     - global route (third pass trial), banks c + 4 MXR90, 30 um corridor, channel cells held at their pins
     - -6.065
     - -739.9
     - -2.130
     - 3,668
     - not run
     - not reported
   * - KA
     - as K
     - K's clock-tree database routed again with adjustments 0.65, 0.5, 0.15 (fourth pass)
     - -2.413
     - -40.27
     - -0.044
     - 37,887
     - not run
     - not reported
   * - T0
     - as K, 8 lanes
     - global route, committed placement of the third pass (trial M), new adjustments
     - -4.911
     - -1219
     - -0.173
     - 292,364
     - not run
     - not reported
   * - T1
     - as K, 8 lanes
     - global route, count tables at the head of the middle column
     - -2.132
     - -82.63
     - -0.330
     - 95,011
     - not run
     - not reported
   * - T4
     - 7 lanes (d85c782)
     - global route, register file in a west strip, channels 149 um
     - -4.882
     - -236.8
     - -0.125
     - 32,147
     - not run
     - not reported
   * - R3 CTS
     - 7 lanes (d85c782 and later)
     - clock tree, rebuffer chains taken out (511a0f8)
     - -2.533
     - -55.62
     - +0.010
     - not run
     - not run
     - 1,197,040
   * - R3
     - as R3 CTS
     - global route, no repair, ten extra iterations; detailed route stopped in iteration 3 (43,758 router violations after iteration 2)
     - -3.814
     - -166.3
     - -1.050
     - 24,391
     - not run
     - as R3 CTS
   * - T6
     - as R3
     - R3's clock-tree database with SRAM clock branches, repair after the tree, global route
     - not read
     - not read
     - not read
     - 14,617
     - not run
     - not read
   * - R4
     - shorter packer flag (78e0916)
     - global route
     - -6.381
     - -225.4
     - not read
     - 15,562
     - not run
     - not read
   * - R5
     - side-by-side prediction difference (5ee05d5)
     - global route; detailed route stopped after iteration 8 (4,863 router violations)
     - -2.874
     - -62.9
     - -1.554 (global route, before the ECO)
     - 6,775
     - not run
     - 1,182,298
   * - R6
     - as R5 (flow of d7a829e)
     - detailed route stopped after four iterations (trial setting), no ECO, GDS; sign-off by group
     - -5.658 (sign-off, extracted)
     - -877.9
     - -0.535
     - 6,775
     - 3,805
     - 1,182,298
   * - T10
     - as R6
     - R6's clock-tree database, global route with no Metal4 capacity over the lower table
     - -2.874
     - -62.9
     - not read
     - 6,775
     - not run
     - as R6
   * - T11a
     - as R6
     - count store and synchronizers beside the stack, global route
     - -0.015 after the tree
     - -0.028 after the tree
     - not read
     - 63,403
     - not run
     - not read
   * - T11b
     - as R6
     - count store beside the stack (COUNT_STORE_OUT = 2), global route
     - -0.739 after the tree
     - -1.601 after the tree
     - -0.167 after the tree
     - 5,844
     - not run
     - not read
   * - R7
     - as R6 (flow of c28c211, BANK_GAP, COUNT_STORE_OUT = 2)
     - detailed route stopped after four iterations (trial setting, 8,063 router violations), no ECO, GDS; a base-layer DRC probe on its global-route database with fill reads no violation
     - -3.631 (flow, extracted)
     - -390.2
     - -0.462 (flow)
     - 5,745
     - probe 0 (no signal wires)
     - not read
   * - T12
     - as R6
     - count tables in a row under the north edge, count store in a band below them, legalizer without regions after placement; global route
     - +0.054 after the tree
     - 0.000 after the tree
     - +0.050 after the tree
     - 385
     - not run
     - not read
   * - R8
     - as R6 (flow of 5d256d6 with R8's clock-tree database, tables in a row)
     - whole flow to GDS at 12 threads, uncapped detailed route to 0 violations, antenna repair, hold-only ECO; sign-off by group
     - -2.371 (sign-off)
     - -87.8
     - +0.050 (sign-off)
     - 414
     - 0 (sign-off), LVS clean
     - 1,181,849
   * - T13
     - as R6
     - R8's flow with spare clusters only inside placement regions, to the clock tree
     - +0.046 after the tree
     - 0.000 after the tree
     - +0.039 after the tree
     - not run
     - not run
     - not read
   * - R9
     - as R6
     - R8's clock-tree database, repair at global route; the incremental global route stopped after 27 minutes (DPL-0036)
     - -0.862 before the repair
     - -3.287 before the repair
     - -0.209 before the repair
     - 414
     - not run
     - not read
   * - R10
     - as R6
     - flow of a296307 from synthesis at 12 threads: repair with 40% slew and capacitance margins and 700 um wire-length buffering, SRAM clock repeaters; stopped in detailed route (22 Metal5 shorts after 64 iterations)
     - -0.318 at global route
     - -2.948 at global route
     - -0.693 at global route
     - 2,558
     - 22 shorts (router)
     - not read
   * - R11 first ECO
     - as R6
     - R10's placement; from the repair stage the flow of e1586be (margins only); hold-only ECO with three antenna rounds; sign-off timing group
     - -0.790 (sign-off)
     - -40.07
     - +0.045 (sign-off)
     - 467
     - 0 (router), 0 antenna nets
     - not read
   * - E2
     - as R6
     - R8's routed database: setup, slew and capacitance repair with the global route's guides read from a file; routed again to 0 violations; stopped in its antenna round
     - +0.054 (repair's estimate)
     - 0.000 (repair's estimate)
     - not read
     - not run
     - 0 (router) before the antenna round
     - not read
   * - R11
     - as R6
     - R11's routed database, ECO of e971068 (setup, slew, capacitance and hold repair, three antenna rounds); release run's make signoff on c8b5ddd
     - -0.404 (sign-off)
     - -14.56
     - +0.045 (sign-off)
     - 467
     - 0 (router), 1 antenna net
     - see the Eighth pass record
   * - R12
     - as R6
     - R11's routed database, ECO on parasitics scaled as sign-off's (a560d9d); sign-off timing and antenna groups
     - -0.335 (sign-off)
     - -1.01
     - +0.047 (sign-off)
     - 467
     - 0 (router), 0 antenna nets
     - not read
   * - R13
     - as R6
     - R12's second-round database: one ECO round of 66c8570 (electrical misses buffered from the extracted wires), by hand at 4 threads; again with the touched nets handed to the router; stopped both times by check_wires (net15623 without a wire)
     - not read
     - not read
     - not read
     - 467
     - stopped
     - not read
   * - R14
     - as R6
     - make signoff at 10 threads on a375350 (spare flops clocked from placement, SRAM branches within the fanout limit), its ECO script pulled to 97adf62 during detailed routing; stopped in ECO round 2 (2 nets of round 1 without a wire)
     - -0.833 (flow's extracted timing, scaled as sign-off's, after round 1)
     - -5.61
     - +0.050 (flow)
     - 477
     - 0 (router), 0 antenna nets after round 1
     - not read
   * - R15
     - as R6
     - make signoff at 10 threads on 6ade9f9 in R14's folder: global and detailed route again, four ECO rounds with guides written between rounds and a setup margin of 0.2 ns
     - +0.216 (sign-off)
     - 0.000
     - +0.044 (sign-off)
     - 477
     - 0 (router), 0 antenna nets
     - 1,197,731
   * - R16
     - as R6
     - R14's routed database: one ECO round with placement estimates under the extracted SPEF (trial); stopped at the repair (EST-0104, inconsistent parasitics state)
     - not read
     - not read
     - not read
     - 477
     - stopped
     - not read
   * - R17
     - as R6
     - R15's clock-tree database: a leaf buffer beside each spare flop clocked from over 80 um away (33fc825), legalized; check_spares only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - R19
     - as R6
     - make global_route at 6 threads on cb4884a in a new folder (spare leaf buffers in the clock-tree stage); check_spares on the global-route database
     - -0.294 at global route (+0.058 after the tree)
     - -2.063 at global route
     - -0.031 at global route (+0.051 after the tree)
     - 504
     - not run
     - not read
   * - R20
     - as R6
     - R15's B0 database: antenna nets routed again with their long Metal2 and Metal3 guides lifted two layers (flow/b0_antenna.tcl, trial at 4 threads)
     - not read
     - not read
     - not read
     - not run
     - 0 (router), 0 antenna nets (B0; 2 before)
     - not read
   * - R21
     - as R6
     - make signoff at 10 threads in R19's folder, started on 0712b0e and brought to 77c4b69 (B0's antenna repair) before B0's ECO; stages through global route R19's
     - +0.205 (sign-off)
     - 0.000
     - +0.047 (sign-off)
     - 504
     - 0 (router), 0 antenna nets
     - 1,199,141
   * - R22
     - as R6
     - R21's clock-tree database: a leaf buffer beside every flop clocked from over 80 um away (f57ee31), 37 buffers; no timing read
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - R23
     - as R6
     - make signoff at 8 threads on f57ee31 in R21's folder (sign-off read at ace2edc, pending rows removed); clock tree and all after it run again; A0 SIGNOFF PASS
     - +0.164 (sign-off)
     - 0.000
     - +0.048 (sign-off)
     - 462
     - 0 (router), 0 antenna nets
     - 1,199,364
   * - R24
     - blank precinct for a precinct that fits no setting (d56da34)
     - trial make signoff at 8 threads on d56da34 in its own folder; A0 SIGNOFF PASS; B0's sign-off killed for lack of memory
     - +0.190 (sign-off)
     - 0.000
     - +0.050 (sign-off)
     - 444
     - 0 (router), 0 antenna nets
     - 1,200,728
   * - R25
     - as R24 (4bdba05)
     - make signoff at 8 threads on 4bdba05 from a clean checkout, every stage run; A0 SIGNOFF PASS, B0's sign-off run again after a kill for lack of memory; release 1.2
     - +0.190 (sign-off)
     - 0.000
     - +0.050 (sign-off)
     - 444
     - 0 (router), 0 antenna nets
     - 1,200,728
   * - R26a
     - clock gates on the search controller, coefficient store, count store and configuration synchronizer (976db06); spare flops tied off the tree
     - trial through global route at 8 threads in the working build
     - -0.499 (global route)
     - -6.682
     - -0.420 (global route)
     - 5,521
     - not run
     - 1,190,203 (global route)
   * - R26b
     - as R26a, with buffers at the top of each bank channel on nets with sinks in several channels
     - trial through global route, repair and all after it run again
     - -3.048 (global route)
     - -43.558
     - -0.668 (global route)
     - 7,504
     - not run
     - not read
   * - R26c
     - as R26a without the coefficient store's gates (fa680dd)
     - trial through global route
     - -0.459 (global route)
     - -5.350
     - -0.006 (global route)
     - 555
     - not run
     - not read
   * - R26d
     - as R26c, search controller's state kept one-hot (4b1d0d5)
     - trial through global route; B0's netlist edit on its database
     - -0.254 (global route)
     - -2.048
     - -0.070 (global route)
     - 466
     - not run
     - 1,182,570 (global route)
   * - R27
     - as R26d (4b1d0d5)
     - make signoff at 8 threads on 4b1d0d5 from a clean checkout, every stage run; A0 SIGNOFF FAIL on one clock buffer's fanout (16 against 8); B0's ECO stopped on an antenna of cfg_data[45] on Metal4; 43.35 mW
     - +0.170 (sign-off)
     - 0.000
     - +0.046 (sign-off)
     - 466
     - 0 (router), 0 antenna nets
     - 1,187,029
   * - R27b
     - B0 of 4cef98f (antenna repair by lowered guides) on R27's A0 database
     - B0's ECO and B0's sign-off alone in R27's checkout, stopped before mutants, rtl and DRC ended; electrical (fanout 9 at a B0 net, and A0's 16) and slack fail
     - -0.017 (sign-off)
     - -0.017
     - not read
     - not run
     - 0 (router), 0 antenna nets
     - not read
   * - R28a
     - B0 of 789d617's first form (spare choice by longest path, then wire; a spare inverter copying a full cut's driver) on R27's A0 database
     - B0's ECO and B0's sign-off without mutants, rtl and DRC in R27's checkout, stopped after constrained; slack passes, electrical fails (A0's 16, and 9 on a state[4] buffer that the copy's input filled)
     - +0.170 (sign-off)
     - 0.000
     - not read
     - not run
     - 0 (router), 0 antenna nets
     - not read
   * - R28b
     - B0 of 789d617 (the full cut read from the patch's own inverter of state[4]) on R27's A0 database
     - B0's ECO and B0's sign-off without mutants, rtl and DRC in R27's checkout; slack passes, electrical fails on A0's 16 only
     - +0.170 (sign-off)
     - 0.000
     - +0.046 (sign-off)
     - not run
     - 0 (router), 0 antenna nets
     - not read
   * - R29
     - as R27 with 4cef98f and 789d617 (8dded14)
     - make signoff at 8 threads on 8dded14 from a clean checkout, every stage run, exit 0; A0 and B0 SIGNOFF PASS, and PASS under the release bars; 43.33 mW; release 1.3
     - +0.135 (sign-off)
     - 0.000
     - +0.048 (sign-off)
     - 465
     - 0 (router), 0 antenna nets
     - 1,186,933
   * - R30a
     - release 1.3's (R29's ``cts.odb``)
     - global route alone with TopMetal1 as a zero-capacity ceiling; scan-enable proxy and nominal RC as in R29
     - -0.326
     - -3.236
     - -0.161
     - 34
     - not run
     - as R29
   * - R30b
     - release 1.3's (R29's ``cts_tree.odb``)
     - the change's first forms of the tree and global-route stages, at scaled RC; stopped four times (shift hold cells ahead of func paths, DPL-0036 in the incremental route, SIGFPE in insert_buffer) and mended each time
     - -0.125
     - -0.623
     - -0.148
     - 173
     - not run
     - not read
   * - R30c
     - release 1.3's (R29's ``eco.odb``)
     - the ECO's shift session alone, at a hold margin of 0.06 ns: 4 delay cells in front of scan inputs, 15 nets routed again; stopped in detailed routing
     - not read
     - not read
     - +0.051 (before)
     - not run
     - not read
     - not read
   * - R31
     - as R29, flow and constraints of 1204349 (the change after release 1.3)
     - make signoff at 8 threads on 1204349 from a clean checkout, stopped in the ECO's first round; global route +0.047 ns at sign-off's scaling, routed and extracted -0.194 ns; detailed route left one Metal5 short, the ECO's routing eight
     - -0.194 (extracted)
     - -0.304
     - -0.024 (extracted)
     - 200
     - 1 short after detailed route, 8 after the ECO's first routing
     - 2,623,906 (design area at global route, macros included)
   * - R32
     - as R31, with half the Metal5 capacity over the banks at global route
     - global route, detailed route and the ECO on R31's ``cts.odb`` at 6 threads
     - +0.127 (global route)
     - 0.000
     - -0.305 (global route)
     - 180
     - 0 after 22 passes (29 min)
     - not read
   * - R33
     - as R32, with a 20% slew margin before routing
     - repair at placement at 40, 20 and 0% slew margin on R31's ``place.odb``, then tree and global route at 20%
     - +0.111 (global route)
     - 0.000
     - -0.398 (global route)
     - 185
     - not run
     - 2,609,402 (design area at global route, macros included)

P1 to P4 were run on copies of the placed database while the flow
scripts were written; P5 is the committed flow (``make repair``). The
run record is the Trial placement record in this folder.

C1 to R1 are the first full pass, whose record is the First full pass
record in this folder.

G5 to G11 are the floorplan and routing runs of the second pass, whose
record is the Second pass record in this folder; that record also lists the
runs that stopped before global route.

R2 final is the whole sign-off run on R2's GDS (both modes, every corner);
its TNS is the sum of the func misses at the slow corner, and its hold the
fast corner's. K is the best of the third pass's global-route trials, whose
record is the Third pass trials record in this folder. KA to T4 are
global-route trials of the fourth pass (the Fourth pass trials record),
before any repair at global route; T2, T3 and T5 are in that record only.
R3 is the fourth pass, whose record is the Fourth pass record. T6, R4 and
R5 are in the Fifth pass record; R6, trials T10 to T11c and R7 in the Sixth
pass record; T12, R8, T13 and R9 in the Seventh pass record; R10, R11, trials E2 and R12 in the Eighth pass record, which also holds the release run; trials R13, R16 to R18 and runs R14, R15 and R19 in the Ninth pass record; trials R20 and R22 and runs R21 and R23 in the Tenth pass record. Trial R24 and run R25 are in the Eleventh pass record; trials R26a to R26d, run R27, trials R27b, R28a and R28b and run R29 (release 1.3) in the Twelfth pass record; trials R30a to R30c, run R31 and trials R32 and R33 in the Thirteenth pass record.

``runs/signoff.csv`` is generated by the sign-off command's ``--record``:
run R29 (``make signoff SIGNOFF_RECORD=--record`` on 8dded14, release 1.3)
wrote its rows for A0 and B0, in place of R25's, and later runs' main
figures are held to it by the sign-off check ``record``.
