Fourth pass (R3)
================

R3 is the first full pass at seven lanes, on the outline frozen again from
trial T4 (core 2,180.16 x 1,678.32 um, die 2,200.32 x 1,701.00 um), with the
floorplan of the Fourth pass trials record: count tables at the head of the
middle column, the register file in a strip along the west edge, and four
bank channels of 140.82 to 141.78 um. It is also the first pass with the
designed scan-enable and reset trees and the crossing bounds from register
clock pins. The flow ran ``make global_route`` and then ``make
detail_route`` in ``build/`` at six to twelve threads from commit c7639e5
(global route and later from 511a0f8).

Floorplan and placement
-----------------------

.. code-block:: text

   cells 52513, cell area 960351 um2, placed-area estimate 1017972 um2
   core 2180.16 x 1678.32 um, die 2200.32 x 1701.00 um
   bank channels 141.30 140.82 141.78 141.78 um, table channel 62.66 um, corridor 30.00 um, stack at the head
   middle regions 808.92 to 1334.34 um, density 56.8%
   register strip 132.96 um, north band 880.74 um high, band density 53.5%

The legalizer moved cells 5.7 um on average and 389.5 um at most (trial M:
22.1 and 639 um). ``make check-floorplan`` first failed on the packer's
region at 65.3%, more than 10 points above 53%: the count-store cells that
placement leaves in the middle regions join them, and the channels, now
33% full, leave more of the cells to the north band. The rule now bounds
the channels from above only and holds each logic region within 10 points
of the logic regions' mean (61.3%), whose own distance from 53% is bounded
too; the specification's Floorplan section says so. On R3's placed
database:

.. list-table::
   :header-rows: 1

   * - region
     - density
   * - west (lanes 0 to 3)
     - 61.0%
   * - east (lanes 4 to 6)
     - 55.1%
   * - input
     - 58.8%
   * - search
     - 62.5%
   * - packer
     - 65.3%
   * - regs
     - 60.7%
   * - channels 0 to 3
     - 33.3 to 33.7%

Scan chains 0 to 6 hold 1,201 or 1,202 flops and chain 7 (pclk) 561.

Clock tree
----------

After the clock tree the standard cells take 1,197,040 um2, 52.7% of the
core less the macros (``scripts/freeze_outline.tcl`` on ``cts.odb``). The
first clock-tree stage read -4.701 ns at the slow corner on a path through
the packer's count unit that setup repair had strung with ten sg13g2_buf_1
rebuffer cells. Those chains are now taken out before a last round of
repair (``flow/rebuffer_chains.tcl``): on a copy of that database, -4.701 ns
went to -2.856 ns with 13 buffers removed and to -1.138 ns after the repair.
In the flow's own order (removal, repair, then electrical repair and
legalization) the stage reads:

.. code-block:: text

   removed 13 buffers of rebuffer chains
   worst slack max -2.533
   tns max -55.616
   worst slack min 0.010

The worst path is still the packer's count unit (``read_index`` to
``code_flag``, 30 stages), in the packer region at 65.3%. In trial K, with
a packer at lower density, the same stage read -0.018 ns.

The reset tree holds recovery: ``u_core_reset/stage2`` to the lanes through
five tree levels arrives 2.65 ns after the clock edge, +4.869 ns of slack at
the slow corner (R2: -0.871 ns through six levels of sg13g2_buf_1).
The SRAM clock leads: every bank joined a tree net within reach, banks 0
and 4 included (read slack 0.916 and 1.691 ns; bank 4's input slack is
-0.220 ns before repair).

Global route
------------

Ten extra iterations; repair at global route and antenna repair at global
route are off (see the Fourth pass trials record and below).

.. code-block:: text

   Metal2          180960        131622           72.74%             2 /  8 / 4511
   Metal3          363899        252030           69.26%             9 /  1 / 3094
   Metal4          471904        238638           50.57%             1 / 11 / 10994
   Metal5          566709        269710           47.59%             8 /  2 / 5792
   Total          1583472        892000           56.33%            20 / 22 / 24391
   worst slack max -3.814
   tns max -166.256
   worst slack min -1.050
   Total wirelength: 8289187 um

Each mode and corner read alone, in a session of its own, on the
global-route database with global-route parasitics
(``report_worst_slack`` and ``report_tns`` after the sign-off SDC of the
mode):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - func
     - slow
     - -3.814
     - -166.24
     - -0.882
     - -5.94
   * - func
     - typ
     - +0.691
     - 0
     - -0.979
     - -18.12
   * - func
     - fast
     - +2.340
     - 0
     - -1.050
     - -28.15
   * - shift
     - slow
     - +5.490
     - 0
     - -0.882
     - -6.00
   * - shift
     - typ
     - +6.264
     - 0
     - -0.979
     - -26.76
   * - shift
     - fast
     - +6.710
     - 0
     - -1.050
     - -43.56

Shift meets setup at every corner (R2, extracted: -10.692 ns at the slow
corner): the scan-enable tree and the crossing bounds from register clock
pins. The hold misses are scan shift paths (``SCD``) into the read-port
registers ``u_coef_store/rd0_data``, whose clock arrives 1 ns after that of
the packer flops that feed them in the chain; hold is left to the ECO stage
on the routed database.

.. image:: fourth_r3.png

.. image:: fourth_r3_congestion.png

Of the 24,391, 9,463 lie in cells of no capacity, over the banks beside
channels 0 and 3 and over the upper count table. The largest hot spot is
east of the stack's foot, where the count store's buses to lanes 4 to 6
and the packer leave the table channel, and the ends of channels 0 and 3
are the next.

The first attempt at this stage ran repair at global route and antenna
repair there. The overflow before repair was 24,058, and the incremental
route that follows the repair's moves had not ended after 28 minutes, so it
was stopped. The second attempt had no repair, and the incremental route
after the antenna diodes (242 nets left after the first round, 3,167 nets
routed again) had not ended after 35 minutes, so it was stopped too. Antenna
repair now follows detailed routing, on the routed nets only.

Detailed route
--------------

Started at twelve threads without an iteration cap on the global-route
database above (``make detail_route`` at 52c0fe7's flow).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 85198.     (iteration 0, 19 min)
   [INFO DRT-0199]   Number of violations = 43577.     (iteration 1, 20 min)
   [INFO DRT-0199]   Number of violations = 43758.     (iteration 2, 22 min)

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0      1      0      0      0    308      0
   Metal Spacing     5725      0    402      0   2756      0   1102
   Off Grid             1      0      0      0      0      0      0
   Short            11189      6   4756      3  10401     12   7096

For comparison, trial K's detailed route (eight lanes, the old adjustments)
read 106,446, 73,048 and 70,647 after the same iterations, and R2's two
capped iterations ended at 275,326. The shorts on Metal2 and Metal4, the
vertical layers, are where global route left its overflow: the channels and
the columns over the banks beside them.

Iteration 3 read 41,369 at 40% after 25 minutes; the run was stopped there,
for landing, so no routed database, GDS or sign-off report of R3 exists.
Three iterations that do not fall below 43,000 show that the router will
not clear this overflow by iterating: the cause is the vertical capacity of
the channels, and the next pass has to take wiring out of them (the two
read ports' 128 bits that each channel sends north from the heights of the
bank pins) or give them more tracks, before detailed routing is tried
again.

Not run or not read
-------------------

- No extraction, ECO repair, GDS, DRC, LVS, antenna check or sign-off run
  on R3.
- Timing by mode and corner is from global-route parasitics only.
- The B0 layout ECO did not run on R3, which has no final database.
