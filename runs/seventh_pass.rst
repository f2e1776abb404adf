Seventh pass (T12, R8)
======================

In R5 to R7 the two count tables stood in a stack at the head of the middle
column, with their pin edges facing a 62 um channel between them. Every
wire of the upper table left that channel at its ends, and every wire from
the count store to its readers crossed the lower table, where the table's
obstructions and supply pins leave no track. Moving the count store beside
the stack (T11b, R7) only moved the jam into the 128 um strip west of the
stack. The floorplan now sets the tables side by side under the north edge
(``TABLE_STACK = row``), both unrotated with their pins facing south, onto a
band that holds the count store, the configuration synchronizer and the
reset synchronizers as a region of its own. Nothing lies north of the
tables, so no wire has to pass one. The north pins stand in the gap between
the tables (187.20 um), over the input unit, which now stands between the
search controller and the packer.

Trial T12, first run
--------------------

The first placement of T12 stopped in legalization, because the west and
east regions still reached the core's top edge and overlapped the count
store's band:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_count_store/hold_data\[39\]$_DFFE_PP_.

With the lanes' regions ending at the band, the band's cells grew by 18%
from synthesis to legalization (126,865 um2 in a band sized for 114,080),
against 9 to 12% in the other regions, since the count store's broadcast
nets take the most fanout buffers. The band's height now allows for that.

Global route then read 5,489 overflow, none of it at the tables, the band or
the regions above the bank row, and 4,286 of it in bank channel 0. The
layout picture shows why: channel 0's cells were packed against the
channel's two ends, with its middle empty.

.. code-block:: text

   channel 0 cells by height (um)   0    100  200  300  400  500  600  700  800
   after the tree (cts_tree.odb)    195  223  273  274  341  305  310  325  12
   after repair (cts.odb)           587  363    2   90  140    6  408  746  77

The legalizer after the tree's repair moved 1,971 cells of channel 0 by up
to 381 um. Run alone on the database before legalization it did the same,
and with every old cell locked it still moved 166 hold buffers by up to
274 um, although the rows around them were half empty; one of those buffers
legalized on its own moved 6.6 um. The legalizer's region pass places a
whole group again from the region's edges once one of its cells finds no
site near its place, and 153 hold buffers of the scan paths were stacked
off the rows in the channel's middle. Without regions the same database
legalized with 9 cells moved more than 20 um (the largest 49.8 um), and 17
cells then lay outside their regions.

So every legalization after placement now runs without regions
(``legalize`` in ``flow/common.tcl``), and a cell set down outside its region
joins the region that holds it, or none. Running the region pass after the
plain one was tried too: it then packed the packer's region (21,641 cells
moved), so it was not kept.

.. image:: seventh_t12a.png

.. image:: seventh_t12a_congestion.png

Trial T12, second run
---------------------

With the legalizer fix, from repair on:

.. list-table::
   :header-rows: 1

   * - figure
     - R7 (stack, count store beside it)
     - T12 first run
     - T12 second run
   * - setup WNS / TNS after the tree (ns)
     - -0.143 / -0.148
     - -1.017 / -12.3
     - +0.054 / 0.000
   * - hold after the tree (ns)
     - +0.046
     - +0.051
     - +0.050
   * - global-route overflow
     - 5,745
     - 5,489
     - 385
   * - setup WNS / TNS at global route (ns)
     - -1.590 / -61.7
     - -0.970 / -12.9
     - -0.283 / -2.504

.. code-block:: text

   Metal2          180751        106229           58.77%             0 /  0 /  0
   Metal3          366431        198347           54.13%             0 /  0 /  0
   Metal4          471621        180641           38.30%             0 /  1 /  2
   Metal5          569722        184391           32.37%             3 /  0 / 383

   330 congested edges, overflow 385
   bank_row         horizontal    383 vertical      2 at zero capacity    287
   store_band, table_row, middle, west, east    0

What is left is Metal5 across the banks, where the banks' grid takes the
tracks: coefficient-store nets crossing a bank, as in R7's bank row, which
R7's detailed router cleared to 8 markers.

The register strip, filled to 45%, read 47.2% at T12's placement against
the logic regions' mean of 58.7%, more than the 10 points that
``scripts/check_floorplan.tcl`` allows, so it is now filled to 50%
(``REGS_UTILIZATION``).

R8
--

R8 is the committed flow from synthesis in a clean work folder at 12
threads (``make gds THREADS=12``), with the tables in a row and the register
strip at 50%. Its first run went through global route with -1.843 ns of
setup and -1.390 ns of hold after the tree: bank 7's clock branch was taken
from a tree net 3,061 um from its clock pin, and the slow edge gave the
SRAM 3.5 ns of setup and 2.8 ns of hold at its inputs, which hold repair
then filled with delay cells. R5 to R7 and T12 had taken their branches
from 506 to 1,568 um away, so a branch now comes from a tree net within
1,600 um. From the clock tree on:

.. code-block:: text

   after the tree       setup +0.046 ns (TNS 0)      hold +0.039 ns
   global route         setup -0.862 ns (TNS -3.287) hold -0.209 ns   overflow 414 (Metal5 408, bank row)
   detailed route       14,808  4,425  4,149  56  1  1  0 violations after iterations 0 to 6
   antenna repair       327 nets, 460 diodes, 19 jumpers; routed again to 0 violations
   routed, extracted    setup -1.462 ns (TNS -22.264)  hold -0.067 ns (TNS -0.197)
   ECO                  22 hold buffers, 777 nets routed again, 0 violations

The stage stopped twice after a clean route. First in ``check_placement``,
because the diodes' legalization had pushed 2 cells out of their regions;
they now join the region that holds them. Then in the ECO's setup repair,
with the tool's own line:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_coef_store/_7389_/Y'
   and net 'u_coef_store/_2860_' at grid (1090800, 817200): found route to 1 pins, expected 6

R6 had stopped on the same error on its unfinished route. Three forms were
tried on R8's routed database: setup after hold and setup before hold, each
in the incremental global route loaded from the saved guides (the same
error, the same net); a fresh global route of the whole design before the
incremental session (the same error); and no global route in the session
at all, so that the repair estimates from placement (signal 11 in
``GRouteDbCbk::instItermsDirty`` at the first resize). The ECO now repairs
hold only, and setup stays a miss on the routed database: 65 endpoints,
the worst on the read data of the banks (``u_coef_store/rd0_data[27]``).

R8's work folder was restarted at the stage that changed after each fix:
the stages to the clock tree ran with the files of 169461b, detailed route
with those of 1199b09 and the ECO with those of 5d256d6. The commits between
change nothing before the ECO but the option ``SPARES_IN_REGIONS``, which is
off, so a clean build of 5d256d6 at 12 threads runs the same flow.

Stage times at 12 threads: synthesis 41 s, placement 132 s, repair 94 s,
clock tree 16 s and 521 s, global route 102 s, detailed route with antenna
repair 1,144 s, ECO 378 s.

.. image:: seventh_r8_final.png

.. image:: seventh_r8_congestion.png

R8 sign-off
-----------

``signoff run signoff/xs_coder.toml --only`` by group on R8's final
database (``logic``, ``timing``, ``layout`` and ``decks`` side by side; the
function group runs in CI). The failures marked "remove the row" are
pending rows of R6 under which nothing fails any more; the rows are gone.

.. code-block:: text

   PASS  size, structure, equiv, crossings, rtl
   PASS  placement, grid, macros, power (53.0 mW), ir (VDD 0.077 %, VSS 0.103 %)
   FAIL  routing      nothing fails under the pending row xs_coder:routing: remove the row
         (0 of 72848 signal nets open, 0 violations, 0 shorts)
   FAIL  lvs          nothing fails under the pending row xs_coder:lvs: remove the row
   FAIL  drc          nothing fails under the pending row xs_coder:drc: remove the row
                      note: density was not checked
   FAIL  clocks       nothing fails under the pending row xs_coder:clocks: remove the row
                      (port skew 0.290 ns, clock slew 84 ps)
   OPEN  slack        setup/func/slow_1p08V_125C: -2.3711 ns, u_coef_store/bank0_captured[0]$_DFF_P_/Q
                      to u_coef_store/rd0_data[27]$_DFFE_PP_/D; 165 of 18707 endpoints miss, by 87.8 ns in all
   OPEN  electrical   slew/func/slow_1p08V_125C: 327 pins over; capacitance 147; typ 9 and 75; fast 2 and 27
   OPEN  antenna      24 nets break an antenna rule (worst u_coef_store/_1909_ on Metal3, ratio 456.81)
   PASS  parasitics, corners, constrained, exceptions, sdc

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - slow
     - -2.371 (TNS -87.8)
     - +0.241
   * - func
     - typical
     - +1.496
     - +0.128
   * - func
     - fast
     - +2.393
     - +0.050
   * - shift
     - slow
     - +5.713
     - +0.241
   * - shift
     - typical
     - +6.561
     - +0.128
   * - shift
     - fast
     - +7.039
     - +0.050

The own checks on R8's final database: ``scripts/check_floorplan.tcl``
passes (utilization 52.0%, logic regions 55.0 to 64.4%, mean 61.8%, channels
36.1 to 38.9%, pin gap 207.20 um between the tables' bodies),
``scripts/scan_shift.sh`` passes on all eight chains, ``scripts/reset_x.sh``
passes on the netlist, and ``scripts/check_spares.tcl`` fails on 18 spare
flops without a clock leaf (below).

B0 on R8
--------

``make b0_eco`` on R8's final database (3 threads): the reservation took 25
spare gates (8 inverters, 9 muxes, 4 nand2, 4 nor2) of the clk clusters at
x = 528 to 955 um and y = 956 to 1,240 um, and the no-fit bit 19 gates (7
inverters, 10 nand2, 2 nor2) and 5 spare flops, four of pclk in the register
strip and one of clk at (863, 1,145) um, each on a clock leaf of its domain
within 43 um. 109 nets were routed again, to 0 router violations, and no
cell was added, removed or moved. Afterwards ``make b0-xor`` read 0
differences on Activ, GatPoly, Cont, pSD and NWell, and ``scripts/scan_shift.sh``
passed on all eight chains of B0's netlist (chain 2 with 1,203 flops, chain 7
with 565). ``signoff run signoff/xs_coder_b0.toml`` (whole, 4 threads):

.. code-block:: text

   PASS  design, size, structure, crossings, equiv, bench, coverage, frozen
   PASS  placement, parasitics, grid, corners, constrained, exceptions, power, sdc, macros
   FAIL  routing, lvs, clocks   nothing fails under their pending rows (removed)
   OPEN  slack        setup/func/slow_1p08V_125C: -3.6413 ns, u_search/state[4]$_DFF_PN0_/Q to
                      u_search/credit[12]$_DFFE_PN0P_/D; 169 of 18717 endpoints miss, by 96.51 ns in all
   OPEN  electrical   slew 327 and capacitance 148 pins at the slow corner (A0's), and
                      fanout/func/slow_1p08V_125C: u_search/state[4]$_DFF_PN0_/Q 10 (at most 8)
   OPEN  antenna      26 nets (A0: 24)

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - slow
     - -3.641 (TNS -96.5)
     - +0.240
   * - func
     - typical
     - +1.360
     - +0.128
   * - func
     - fast
     - +2.393
     - +0.050
   * - shift
     - slow
     - +5.008 (recovery included)
     - +0.240
   * - shift
     - typical
     - +6.146
     - +0.128
   * - shift
     - fast
     - +6.787
     - +0.050

B0's worst path is its own: the reservation's enable, u_search/state[4],
now drives ten loads through the spare muxes spread over 430 um, and no
buffer of its tree had room for them. The whole run also passed ``gatesim``,
``rtl``, ``mutants``, ``ir`` and ``goals``, and read no DRC violation
(density not checked) and a clean LVS; ``record`` stopped with an error,
since ``runs/signoff.csv`` has no row for B0:

.. code-block:: text

   ERROR record       runs/signoff.csv has no row for xs_coder_b0: run once with --record, and commit it
   SIGNOFF FAIL xs_coder_b0 (not signed off): 22 passed; failed: routing, drc, lvs, clocks, record;
   open: antenna, slack, electrical; not applicable: lock, rebuilt, levels, faults

Trial T13: spares only in the regions
-------------------------------------

On R8's database after the tree, ``scripts/check_spares.tcl`` finds 18
spare flops without a clock leaf of their domain within 100 um: 9 clusters
of clk in the strip east of the bank row and 5 beside the tables, where no
logic stands, and 4 of pclk at the foot of the register strip. T13 ran
placement and the clock tree with ``SPARES_IN_REGIONS = 1``, which sets
clusters only where placement regions cover them (269 clk clusters against
284). The clk misses went to none, but four 100 um squares beside the
tables then hold no cluster, which the check counts as free core, and the
four pclk misses stay. It is not in the flow.

R9: repair at global route
--------------------------

R9 restarted from R8's clock-tree database with repair at global route on
(``GLOBAL_ROUTE_REPAIR = 1``, global-route parasitics), against R8's setup
and slew misses. The repair itself was quick (30 buffers and 17 resized
cells for 39 slew and 14 capacitance misses, 12 cells resized for setup, 94
hold buffers), but the incremental global route that follows ran for 27
minutes with R8's 414 overflow left and then stopped in the legalizer:

.. code-block:: text

   [INFO DPL-0035]  u_packer/u_data/_3525_        (34 cells listed)
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 53 DPL-0036

It leaves no routed database, and the flow keeps the repair at global
route off. The global route's estimate also saw 39 slew misses where
sign-off read 327 on R8's extracted wires, so even a finished R9 would have
left most of them to a repair on the routed database.

Where R8 stands
---------------

The routing miss of R2 to R7 is closed at its cause: R8 routes to 0
violations and sign-off reads no routing violation, short or open and a
clean LVS. What is left is timing and electrical on the coefficient
store's read ports, where the only repair that sees the real wires is the
ECO's, and that stops in OpenROAD on this database (three forms above), and
24 antenna nets.
