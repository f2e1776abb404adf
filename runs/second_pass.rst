Second pass
===========

Run R2 took the frozen outline from a new floorplan to detailed routing and
sign-off. The floorplan was rebuilt from a wire-length analysis of R1 and
judged at placement and global route before any detailed routing. Stages
ran at eight to ten threads (global-route trials at five to seven), and
detailed routing at fourteen. Slack is at the slow corner, hold at the fast
corner, with the flow's constraints (``scan_en`` free).

Diagnosis of R1
---------------

The half-perimeter wire length of R1's clock-tree database, summed over the
nets by the units they join, was 8.6 m, of which 3.2 m was in the
coefficient store::

   macro_u_coef_store+u_coef_store   2776 nets   1453096 um  avg 523
   u_coef_store                      9650 nets   1779080 um  avg 184
   u_count_store                     5171 nets    956597 um  avg 185
   u_packer                         17680 nets    591461 um  avg  33

The coefficient store had grown to about 12,000 cells and 176,000 um2 (bank
wrappers and a read-port selection over all eight banks), against 188,000
um2 of 60 um channels, so it spilled along the east edge, and the banks'
tie cells drifted into empty core far from their pins. Global placement
also fences a region by its bounding box and counts macros inside it as
free area, which the later runs met in turn.

Floorplan runs
--------------

.. list-table:: Placement and global-route runs of R2
   :header-rows: 1

   * - run
     - change
     - result
   * - S1
     - channels of 136.02 um, one region over all four
     - the region read 1,350,175 um2 at 10.1% (the six inner banks counted free); legalization did not end in 20 minutes, stopped
   * - S2
     - one region for each channel, count store around the tables in a region
     - legalization did not end; at a 200 um limit it stopped on a count-store cell placed on count table B (DPL-0017)
   * - S3
     - count store without region; loose cells inside regions join them
     - placement in 266 s; the legalizer keeps cells of no group out of every region, which the tie cells at the bank pins were
   * - G4
     - S3, routed
     - overflow 123,526, wire length 10.71 m; 1.54 m of macro nets, the bank tie cells in the east row end
   * - G5
     - tie cells of macro pins held in front of their pins
     - overflow 64,915, wire length 9.56 m; after the clock tree WNS -0.438 ns, TNS -9.3 ns, hold +0.048 ns
   * - G6
     - count tables at the north edge
     - overflow 74,581, the north band clear and all of it at the bank row; repair WNS -2.320 ns, -3.219 ns after the clock tree
   * - G7
     - cells fed by several channels to the packer, bank row at 45%, 20 extra iterations
     - stopped: legalization moved cells up to 1,290 um, WNS -5.228 ns after repair and -13.695 ns after the clock tree
   * - G8
     - new cells outside the core or on a macro join the nearest region, port buffers included; count tables back at the foot of the middle column
     - legalization 4.4 um average, 249 um at most; repair WNS -0.088 ns, TNS -0.132 ns; after the clock tree -1.180 ns, TNS -22.3 ns, hold -0.034 ns
   * - G9
     - G8 with 20 extra iterations
     - diverged: overflow 263,477, wire length 15.20 m
   * - G10
     - G8 with 5 extra iterations, adjustments 0.3, 0.25, 0.1
     - overflow 79,621, wire length 10.84 m
   * - G11 (R2)
     - G8 with 5 extra iterations, adjustments 0.1, 0.1, 0.05
     - overflow 57,974, wire length 10.87 m, WNS -5.374 ns, TNS -845.9 ns, hold -1.739 ns with global-route parasitics

The same layout with the count tables at the north edge (run G6 and a
repeat with the fixes of G8) left the north band free of overflow, but the
packer and the input unit then missed by 5.7 ns after repair: legalization
moved cells by 10.3 um on average and up to 802 um, and the wire length
after legalization rose by 17%. The tables were put back, and the
passage under them stays the weak point of this floorplan.

The remaining overflow of G11 lies at the bank row. Of its 48,720 units in
the congestion report of G10, 30,744 are in global-route cells of no
capacity over the banks, where the banks' supply vias fill Metal5. The nets
there are the capture registers of the banks, whose read-port selection
mixes banks of different channels in one gate, so that a capture bit
crosses to another channel::

   73 u_coef_store/g_bank\[5\].capture\[22\]
   66 u_coef_store/g_bank\[6\].capture\[16\]
   65 u_coef_store/g_bank\[5\].capture\[46\]

Detailed routing
----------------

Detailed routing started from G11 with plain fill placed first, at 14
threads, capped at iterations 0 and 1 as in R1. It took 3,981 s and ended
with 275,326 router violations, against 846,936 after R1's iteration 0::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 314896.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 275326.
   [INFO ANT-0002] Found 998 net violations.
   [INFO ANT-0001] Found 1054 pin violations.

The routed database is not clean, so the ECO stage ran without repair
(``ECO_REPAIR`` = 0) and the final, GDS and sign-off stages ran on it to
give the first report of a routed database in both modes.

Sign-off report
---------------

The whole ``signoff run signoff/xs_coder.toml`` on the final database and
GDS of R2 (both modes, every corner; 5,056 s of it in DRC) ended
``SIGNOFF FAIL``: open under ``signoff/pending`` were rtl, structure,
crossings, routing, antenna, drc, lvs, slack, clocks and electrical, and
record failed, since ``runs/signoff.csv`` had no row yet. Its figures::

   cell_area_um2=1.2528e+06 placed_cells=77881 wire_length_um=9.3272e+06
   router_violations=37369 drc_violations=31518 power_mw=61.323
   ir_drop_pct=0.114 clock_latency_ns=2.538 port_skew_ns=1.830

Slack with extracted parasitics, no ECO repair (worst, and the sum of the
misses)::

   setup/func/slow_1p08V_125C:  -10.605 ns; 2330 of 19610 endpoints miss, by 3710 ns in all
   setup/func/typ_1p20V_25C:     -2.370 ns; 43 of 19610 endpoints miss, by 34.42 ns in all
   setup/func/fast_1p32V_m40C:   +1.805 ns
   setup/shift/slow_1p08V_125C: -10.692 ns; 9432 of 29040 endpoints miss, by 6.856e+04 ns in all
   setup/shift/typ_1p20V_25C:    -7.252 ns; 9432 of 29040 endpoints miss, by 4.94e+04 ns in all
   setup/shift/fast_1p32V_m40C:  -5.289 ns; 9432 of 29040 endpoints miss, by 3.835e+04 ns in all
   hold/func/fast_1p32V_m40C:    -0.870 ns; 378 of 19603 endpoints miss, by 98.42 ns in all
   hold/func/slow_1p08V_125C:    -1.304 ns; 221 of 19603 endpoints miss, by 79.43 ns in all
   recovery/func/slow_1p08V_125C: -0.871 ns; 21 of 1486 endpoints miss, by 9.906 ns in all

The worst func path runs from the bank selects to the read-port output
registers over detoured wires; the shift misses all start at ``scan_en``.
LVS found 1,734 shorts and one wire touching a bank's inner Metal3; IR drop
was 0.09% on VDD and 0.11% on VSS. The routed standard-cell area is
1,252,841 um2, 52.5% of the frozen core less the macros.

Three misses outside routing were mended after this run, in the sign-off
configuration: the 21 unread APB write bits (bytes 2 and 3 of the register
map are reserved) are listed as unread inputs, and the configuration and
status crossings are listed as synchronizers and as data held by them;
``signoff run --only structure,crossings`` then passed on the same
database. The rtl miss was traced to synthesis: the count store's band
lookups became ROMs, and a copy of the band register was merged into their
read ports as an address register, which leaves 12 registers under new
names and 21 registers whose next state the comparison cannot prove. A
``[[retimed]]`` entry for the band register was tried and failed, since no
random cycle moved it; the RTL now keeps the lookups in a module of their
own, which synthesis keeps as a level of hierarchy, and the third pass's
synthesis has no such registers. No routed pass has used it yet.

Next run
--------

The bank row keeps most of the overflow. The next floorplan must keep the
read-port selection from crossing channels at the bank row (a selection
strip above the row, or a selection written per channel), open a passage
under the count tables, and run antenna repair, which is off in this pass.
Detailed routing should start only once global route leaves no overflow.
