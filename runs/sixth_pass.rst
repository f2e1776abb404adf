Sixth pass (R6)
===============

The machine that held R5's work folders was replaced between sessions, so
no database of R5 survived. R6 is the committed flow from synthesis on a
clean build folder, at 7 threads to global route (``make global_route``),
with the RTL of R5 (no RTL change since 5ee05d5). It reproduces R5's figures
to the last digit: setup -0.664 ns (TNS -4.631) and hold +0.050 ns after
the clock tree, 6,775 global-route overflow (Metal2 1,135, Metal3 975,
Metal4 2,125, Metal5 2,540), 7,143,969 um of wire and -2.874 ns (TNS
-62.872) at global route. Stage times: synthesis 41 s, floorplan 7 s, power
grid 6 s, placement 235 s, repair 220 s, clock tree 59 s, repair after the
tree 424 s, global route 246 s.

Where the overflow is
---------------------

``scripts/congestion_areas.py`` sums the global router's congestion report
(``reports/congestion.rpt``) by area of the floorplan. On R6:

.. code-block:: text

   4142 congested edges, overflow 6775
   bank row         horizontal   1072 vertical    202 at zero capacity    867
   lower table      horizontal    259 vertical   2131 at zero capacity   2363
   table channel    horizontal      8 vertical      0 at zero capacity      0
   upper table      horizontal      1 vertical      0 at zero capacity      0
   beside stack     horizontal    262 vertical     38 at zero capacity      0
   middle           horizontal   1921 vertical    881 at zero capacity      0

(areas in um: bank row y < 797; lower table 698 to 1502 by 1375 to 1495;
table channel up to 1557, upper table above it; beside the stack y >= 1334;
middle 570 to 1850 by 797 to 1334.)

The nets over the lower table are the count store's own: its table
addresses, read words and capture registers (``u_count_store/...``,
``table_rdata``, ``table_address``, ``capture``), with a few of the count
buses (``lb_counts``, ``lb_tops``). The table's LEF obstructs all of
Metal1 to Metal3 and 46% of Metal4, and its supply pins take another 47% of
Metal4, so a net can cross the table south only where no track is left.
The first, unfenced global placement pass leaves most of the count store
south of the lower table, between the table pins (in the channel between
the two tables) and the readers in the middle regions, and the count-store
cells then keep those places.

Trial T10 ran R6's global route again with no Metal4 capacity over the
lower table (``set_global_routing_region_adjustment``, 1.0). It read the
same 6,775 to the last edge, and the same Metal4 resources (471,904): the
capacity there is zero already, so the router's detours cannot be bought
by adjustment. This is why T9b's setting changed nothing either.

R6 detailed route, ECO and GDS
------------------------------

R6's global-route database was routed with the detailed router stopped
after four iterations (``make gds THREADS=12 DETAIL_ROUTE_END_ITER=4
ANTENNA_REPAIR=0``), a trial setting, to have a routed database for the
sign-off figures and for B0's ECO. Its router read 42,642, 14,054, 13,872,
6,766 and 6,087 violations after iterations 0 to 4, as R5's did; the stage
took 2,836 s.

With the routed wires extracted, setup reads -4.590 ns (TNS -425.4) and
hold -0.660 ns (TNS -28.1) in the flow's own timing (both corners loaded,
scan paths timed). The ECO stage then stopped in setup repair, after one
hold buffer:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_coef_store/fanout14508/X' and net 'u_coef_store/net14500' at grid
   (327600, 795600): found route to 1 pins, expected 4

A second try on a copy of the database, with buffering left out of the setup
repair (``repair_timing -skip_buffering``), stopped at the same net: the
repair estimates the wires of the nets it touches from the incremental
global route, which holds no complete route for some nets of an unfinished
detailed route. The ECO was therefore left out for R6 (``ECO_REPAIR=0``):
its final database is the router's, with 6,087 router markers and 305 nets
(340 pins) over the antenna ratio in ``check_antennas``, and no repair after
routing.

Trial T11a: count store beside the stack
----------------------------------------

``COUNT_STORE_OUT = 2`` (``flow/place.tcl``) moves, after the unfenced first
global placement pass, every cell of the count store, the configuration
synchronizer and the two reset synchronizers that lies in the middle column
south of the stack into the free strips west (128 um wide) and east (348 um
wide) of the stack, keeping their order in x and y and sharing them by the
strips' areas; those cells then join no region, and the 40 um corridor
under the stack is closed by a placement blockage, created after the second
pass (created before it, the global placer counted it as fixed area inside
every region and stopped with GPL-0301 on the input region, 149.5%). Spare
clusters skip positions under a blockage, and ``scripts/check_spares.tcl``
counts a blockage as no free core. Trial T11a ran the flow from synthesis
to global route with this setting, at 3 threads. It moved 2,046 cells.

.. code-block:: text

   12083 congested edges, overflow 63403
   bank row         horizontal   1441 vertical    339 at zero capacity   1241
   lower table      horizontal   1087 vertical   9049 at zero capacity   9560
   table channel    horizontal    544 vertical   1188 at zero capacity      0
   upper table      horizontal   5612 vertical   6700 at zero capacity  10404
   west strip       horizontal  10612 vertical  13430 at zero capacity      0
   east strip       horizontal    873 vertical    496 at zero capacity      0
   corridor         horizontal     99 vertical     26 at zero capacity      0
   west lanes       horizontal   5500 vertical   5216 at zero capacity      0
   middle           horizontal   1064 vertical    127 at zero capacity      0

Setup after the clock tree improved (-0.015 ns, TNS -0.028, against
-0.664), but the global route overflowed ten times as much (63,403, wire
8.61 m against 7.14 m). The configuration synchronizer's cells went with the
count store into the narrow west strip, which filled solid (picture), and
its ``cfg_data`` and ``pend_set`` buses, which reach the register file on the
west edge and every unit, then crossed both tables from there. Moving the
synchronizer was a fault of the trial: it serves the register file and the
whole core, not the tables.

.. image:: sixth_t11a.png

.. image:: sixth_t11a_congestion.png

Trial T11b: the count store alone beside the stack
--------------------------------------------------

T11b moves only the count store's cells (``u_count_store/``); the
configuration synchronizer and the reset synchronizers join their regions
as before. From synthesis to global route at 5 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - T11b
   * - setup WNS / TNS after the clock tree (ns)
     - -0.664 / -4.631
     - -0.739 / -1.601
   * - hold after the clock tree (ns)
     - +0.050
     - -0.167
   * - global-route overflow
     - 6,775
     - 5,844
   * - of it where the capacity is zero
     - 3,230
     - 3,271
   * - Metal2 / Metal3 / Metal4 / Metal5
     - 1,135 / 975 / 2,125 / 2,540
     - 1,334 / 846 / 2,053 / 1,611
   * - wire length (m)
     - 7.14
     - 7.15
   * - spare clusters (clk)
     - 291
     - 279

.. code-block:: text

   3631 congested edges, overflow 5844
   bank row         horizontal    631 vertical     91 at zero capacity    543
   lower table      horizontal    240 vertical   1904 at zero capacity   2053
   table channel    horizontal     78 vertical     26 at zero capacity      0
   upper table      horizontal    273 vertical    476 at zero capacity    675
   west strip       horizontal    195 vertical    420 at zero capacity      0
   east strip       horizontal    859 vertical    448 at zero capacity      0
   corridor         horizontal     12 vertical     21 at zero capacity      0
   middle           horizontal    169 vertical      0 at zero capacity      0

The middle regions' overflow fell from 2,802 to 169 and the bank row's from
1,274 to 722: the packer's and the search controller's hot spots under the
stack were the count store's wires. The count store now lies in the channel
(1,366 cells), the east strip (3,202) and the west strip (875), against 1,795
in the middle regions and 402 in the corridor in R6. The lower table still
carries 2,144 of overflow. Its nets (``table_rdata``, the tables' input
words) run from a table pin to a buffer at y = 1,333 um, just south of the
closed corridor: ``repair_design`` in placement put a buffer on each long
net between a table pin and the strips, at the straight line's middle, over
the table, and the legalizer set it down at the nearest free row, south of
the table:

.. code-block:: text

   u_count_store/table_rdata[29]: u_count_store/wire14865/A @ 1060,1333
       u_count_store/g_table[0].u_table/u_macro/A_DOUT[29] @ 1045,1495
   u_count_store/g_table[1].u_table/net14563: A_DIN[53] @ 1377,1557
       u_count_store/g_table[1].u_table/wire14571/X @ 1457,1333

.. image:: sixth_t11b.png

.. image:: sixth_t11b_congestion.png

Where R6's routing violations are
---------------------------------

The sign-off ``routing`` check on R6's final database reads 5,865 rule
violations and 1,180 shorts. By place (``routing/violations.txt``, counted
with the areas above):

.. code-block:: text

   lower table   3,776   (Metal4 shorts with a supply pin 2,371, Metal4 spacing 559,
                          Metal4 shorts between signals 251, Metal5 418)
   middle        1,781   (Metal2 shorts 607, Metal2 spacing 396, Metal3 shorts 287)
   bank row        186
   elsewhere       122

Two thirds of the detailed router's misses are count-store nets over the
lower table, shorted to the table's Metal4 supply pins, and most of the rest
lie under the stack in the middle regions: the same two places as the
global route's overflow, and the two that T11b takes the count store away
from.

Trial T11c: the repair buffers (void)
-------------------------------------

T11c added to T11b a step after placement's electrical repair that set each
new count-store buffer lying over the stack (outside the channel) into the
table channel, and each one in the middle column south of the stack up to
the strips, before legalization. Its first version skipped buffers over the
stack and moved none of the 489 (``0 of them moved``); a corrected version
was then started in the same work folder while the first was still running,
so the two runs overwrote each other's databases and logs, and neither's
figures can be told apart (the folder ended at 5,762 overflow and -0.795 ns
after the tree). T11c is void and its step was not kept; the committed
``COUNT_STORE_OUT = 2`` is T11b's. In T11b's global-route database the
channel's rows hold 21,428 um2 of cells in 33,768 um2 of rows (63%), and
some of the table nets' buffers lie south of the stack
(``g_table[1].u_table/wire14546`` at y = 1,270 um).

What T11 leaves open
--------------------

The flow's default stays ``COUNT_STORE_OUT = 0``, R6's setting, until a
whole pass with the count store beside the stack has been routed: T11b
improves global route by 14% in all and clears the middle regions, but its
lower-table overflow (2,144) is nearly R6's, and its hold after the clock
tree (-0.167 ns) is worse. The next step is to keep the table nets' repair
buffers in the channel or the strips (a wider table channel, or the buffers
placed by hand at the table pins), then route.

Runs of this pass
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - overflow
     - setup after the tree (ns)
   * - R6
     - committed flow from synthesis, routed with four detailed-route iterations
     - 6,775
     - -0.664
   * - T10
     - R6's clock-tree database, no Metal4 capacity over the lower table
     - 6,775
     - as R6
   * - T11a
     - count store, configuration and reset synchronizers beside the stack
     - 63,403
     - -0.015
   * - T11b
     - count store alone beside the stack (``COUNT_STORE_OUT = 2``)
     - 5,844
     - -0.739
   * - T11c
     - T11b and a move of the repair buffers; two runs in one folder, void
     - not read
     - not read

R6 sign-off, group by group
---------------------------

``signoff run signoff/xs_coder.toml --only GROUP`` ran on R6's final
database and GDS for the groups logic, timing, layout and decks, each with
its own ``--out``. The tool's lines, shortened:

.. code-block:: text

   PASS  size         2 of 2 items passed          figures: synth_cells=57261
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row xs_coder:rtl: remove the row
         note: not a full proof: 126 of 29966 compare points rest on 20000 random cycles
   PASS  parasitics, corners, exceptions, constrained, sdc
   OPEN  slack        32 of 39 items passed
         fail setup/func/slow_1p08V_125C: -5.6575 ns, u_coef_store/bank0_captured[4]$_DFF_P_/Q
              to u_coef_store/rd0_data[21]$_DFFE_PP_/D; 943 of 18707 endpoints miss, by 877.9 ns in all
         fail hold/func/fast_1p32V_m40C: -0.53475 ns, u_coef_store/g_bank[3].hold_addr[6]$_DFFE_PP_/Q
              to u_coef_store/g_bank[3].u_sram/u_macro/A_ADDR[6]; 121 of 18700 endpoints miss, by 21.04 ns
         (hold also -0.49915 ns typ and -0.34456 ns slow; the same in shift)
   OPEN  clocks       11 of 16 items passed   (port skew 0.90791 ns slow, clock-pin slew 754.47 ps typ, bank 3)
   OPEN  electrical   7 of 19 items passed    (816 slew, 291 capacitance pins at the slow corner)
   PASS  placement, grid, macros
   PASS  power        55.047 mW (clock 20.93 mW)
   PASS  ir           drop/VSS 0.12542 %, drop/VDD 0.077917 % (at most 3)
   OPEN  routing      4 of 15 items passed   (5,865 rule violations, 1,180 shorts)
   OPEN  antenna      305 nets break an antenna rule (worst ratio 271.69 on Metal3)
   OPEN  lvs          10 of 11 items passed   (81 shorts)
   OPEN  drc          3 of 13 items passed    figures: drc_violations=3805

The ``rtl`` check now passes on the count store's lookup module (its only
failure was the stale pending row, which was removed). The worst setup path
is a coefficient-store read-port gate (``sg13g2_nand2_1``) driving 671 fF
of detoured wire: with no repair after routing, the unfinished route's
detours stand in the timing. Setup meets at the typical (+0.244 ns) and fast
(+2.316 ns) corners; the pclk paths keep +3.405 ns, recovery +4.718 ns, the
crossing bounds +5.081 ns, shift setup +23.80 ns.

DRC, by rule: 2,387 NW.b1, 790 M4.b, 271 M2.b, 150 M5.b, 83 V4.b, 75 M4.e,
35 M3.b, 8 M5.e, 4 M4.a, 2 M2.a. The metal and via classes lie where the
router left its violations. The NW.b1 markers (p-well width between
n-wells of different nets, 1.8 um) stand in six vertical lines the height
of the bank row: x = 534, 1,058 and 1,582 um, where the backs of banks 4
and 1, 5 and 2, 6 and 3 abut 0.18 um apart, and x = 388, 912 and 1,436 um,
45 um inside the mirrored banks 4, 5 and 6. The floorplan now leaves
``BANK_GAP`` = 3.84 um between bank backs (the channels narrow from 141 to
138 um, the row's end stays at x = 2,107 um); no routed run has used it,
and the lines inside the mirrored banks are not explained.

The project's own checks on R6's final database: the scan-shift simulation
passes through all eight chains (1,201 to 1,202 flops on clk, 561 on
pclk), and the reset simulation passes. ``scripts/check_floorplan.tcl``
fails: the logic regions average 65.1% (input 62.5, search 67.4, packer
69.3, regs 63.9, east 57.9, west 64.9%), over 53 + 10; utilization is 52.0%.
``scripts/check_spares.tcl`` fails: all 318 spare tie nets lost dont_touch
at global route, which released every dont_touch net for repair (now kept
for the tie nets), and 17 spare flops have no clock leaf within 100 um (east
of bank 7, the register strip's north-west corner, east of the tables).

B0 on R6
--------

``make b0_eco B0_ROUTE_ITERATIONS=1`` on R6's final database. The first
B0 wired its five new flops' resets to the reset synchronizers' last stage,
which the patch's cone reaches before the test-mode bypass; the proofs hold
with test_mode low, but the scan-shift simulation on B0's netlist failed:

.. code-block:: text

   FAIL chain 2: first mismatch at cycle 1205 (bit 2 in, traced length 1203), measured delay -1
   FAIL chain 7: first mismatch at cycle 566 (bit 1 in, traced length 565), measured delay -1

The last stage is itself a scan flop, so the shifted data reset the new
flops. ``flow/b0_eco.tcl`` now reads such a cut from the reset's buffer
tree (``cut no_fit_c13: u_apb_reset/stage2 read from the reset tree of
apb_rst_n``), and the second B0 passes the simulation on all eight chains
(chain 2: 1,203 flops, chain 7: 565). Its figures:

.. code-block:: text

   patch reserve: 25 gates (8 inv, 9 mux, 4 nand, 4 nor), 8 pins moved
   patch no_fit: 19 gates (7 inv, 10 nand, 2 nor), 5 flops
   proved: 46 of 46 register inputs reached by the edit equal B0's
   nets rerouted 111; router violations 6,638 and 6,145 after iterations 0 and 1
   PASS base layers: no difference on 5 layers (Activ, GatPoly, Cont, pSD, NWell)
   PASS  size, structure, equiv, crossings (10 of 10), frozen (5 of 5), rtl
   FAIL  slack   setup/func/slow -5.6595 ns (949 endpoints, 886.7 ns), hold/func/fast -0.53476 ns
   FAIL  electrical  as A0, and fanout/func/slow: u_search/fanout13836/X 13 (at most 8)
   PASS  placement (73,676 cells, as A0), grid, power (55.089 mW), macros, ir (as A0)
   FAIL  routing  5,925 rule violations, 1,215 shorts (one of them B0's own net
                  b0_eco_u_regs_u_all_fit_sync_q__DFF_PN0_, on Metal2 at 26.4, 1146.6 um)
   FAIL  antenna  307 nets
   FAIL  drc      3,814 violations (NW.b1 2,387 as A0; M2.b 278, M3.b 36, M5.b 151, M4.b 790,
                  M4.e 75, V4.b 83, M5.e 8, M4.a 4, M2.a 2)
   FAIL  lvs      10 of 11 items passed (105 shorts; A0: 81)

``make b0-xor-fails`` on R6's GDS moved one cell (an ``sg13g2_inv_2``) by
four sites in a copy and the XOR failed as it must (``FAIL base layers: 42
differences below Metal1``: Activ 4, GatPoly 4, Cont 32, pSD 1, NWell 1).

The ``crossings`` entry of the no-fit level now names the spare flop's
output net, which the ECO names after the RTL register
(``b0_eco_u_search_all_fit__DFFE_PN1P_``), and ``[frozen]`` lists no
``except``: a run with ``except = ["spare_*"]`` failed because the spares
keep their places and masters, so the name matched no change.

R7: bank gap and the count store beside the stack
-------------------------------------------------

R7 is the flow of c28c211 (``BANK_GAP`` = 3.84 um, the spare tie nets kept
dont_touch) with ``COUNT_STORE_OUT = 2`` on the command line, from
synthesis in a clean clone at 6 threads to global route, then ``make gds
THREADS=11 COUNT_STORE_OUT=2 DETAIL_ROUTE_END_ITER=4 ANTENNA_REPAIR=0
ECO_REPAIR=0``, the trial settings of R6.

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R7
   * - setup WNS / TNS after the clock tree (ns)
     - -0.664 / -4.631
     - -0.143 / -0.148
   * - hold after the clock tree (ns)
     - +0.050
     - +0.046
   * - global-route overflow
     - 6,775
     - 5,745
   * - Metal2 / Metal3 / Metal4 / Metal5
     - 1,135 / 975 / 2,125 / 2,540
     - 1,520 / 803 / 1,922 / 1,500
   * - setup WNS / TNS at global route (ns)
     - -2.874 / -62.9
     - -1.590 / -61.7
   * - hold at global route (ns)
     - -1.554
     - -1.270

.. code-block:: text

   3609 congested edges, overflow 5745
   bank row         horizontal    628 vertical     77 at zero capacity    548
   lower table      horizontal    269 vertical   1936 at zero capacity   2100
   table channel    horizontal    146 vertical     20 at zero capacity      0
   upper table      horizontal    303 vertical    443 at zero capacity    679
   west strip       horizontal    241 vertical    489 at zero capacity      0
   east strip       horizontal    529 vertical    454 at zero capacity      0
   corridor         horizontal     13 vertical     29 at zero capacity      0
   middle           horizontal    167 vertical      0 at zero capacity      0

R7's detailed route (four iterations, the trial cap) read 43,785, 14,568,
14,571, 8,676 and 8,063 violations (R6: 42,642, 14,054, 13,872, 6,766 and
6,087), and extracted, before any repair, setup -3.631 ns (TNS -390.2) and
hold -0.462 ns (TNS -15.1) in the flow's timing (R6: -4.590 and -0.660).
By place (``reports/route_drc.rpt``, the areas above):

.. code-block:: text

                 R7      R6 (the router's report, same areas)
   lower table   3,100   3,892   (R7: Metal4 shorts 2,178, Metal4 spacing 366)
   west strip    2,790       0   (R7: Metal2 shorts 946, Metal4 shorts 533, Metal3 shorts 489)
   east strip    1,288      20   (R7: Metal2 shorts 506)
   upper table     681       0   (R7: Metal4 shorts 352)
   table channel   114       1
   corridor         60     107
   middle           22   1,881
   bank row          8     186

The count store's move cleared the middle regions and the bank row, as
global route showed, but the 128 um west strip is filled solid (picture)
and became the new hot spot, and the table nets still cross the lower
table. ``check_antennas`` reads 338 nets. Sign-off was not run on R7's
routed database in this session.

.. image:: sixth_r7_final.png

.. image:: sixth_r7_congestion.png

A base-layer DRC probe: R7's global-route database with fill and without
signal wires (``filler_placement``, then the platform's KLayout stream) was
given to ``signoff run signoff/xs_coder.toml --only drc`` in a clone of the
repository. It found no violation of any rule (its only failure was the
pending row ``xs_coder:drc``, under which nothing failed):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3602 s
         fail pending/*: nothing fails under the pending row xs_coder:drc: remove the row

So with ``BANK_GAP`` the 2,387 NW.b1 markers of R6 are gone, those inside
the mirrored banks too, and cells, fill, macros and the power grid are clean
by the kit's deck; what R6's GDS showed besides NW.b1 came from its
unfinished wiring. The probe has no signal wires, so it says nothing of
them.
