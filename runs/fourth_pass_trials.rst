Fourth pass trials
==================

The fourth pass starts from trial K of the third pass (global-route overflow
3,668 against R2's 57,974) and from the question why K's detailed route could
not follow it. Every trial ran in a build folder of its own at three or four
threads, from a fixed netlist, through the clock tree to global route.
Trials on eight lanes used trial M's netlist, those on seven lanes the netlist
of commit d85c782. Slack and hold are read before any repair at global route,
with global-route parasitics, at the slow and fast corners. Overflow is the
total of ``GRT-0096``. The congestion maps (``scripts/congestion_map.py``)
draw overflow per 20 um square from yellow to red, and in purple where most
of a square's overflow lies in cells of no capacity, over the macros.

Layer adjustments
-----------------

R2 and the third-pass trials held back 0.1 of Metal2 and Metal3 and 0.05 of
Metal4 and Metal5. Global route then booked tracks that the detailed router
cannot use: K's route reached 3,668 overflow, and R2's detailed route met
275,326 violations after two iterations. The capacity that global route does
not model is the pin access on Metal2 (every cell pin lands there), the pins'
landing on Metal3 and the via stacks of the Metal5 straps on every layer
below. The adjustments are now 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5, in global route only (the placer keeps 0.3), and K's own
clock-tree database was routed again with them.

.. list-table::
   :header-rows: 1

   * - trial
     - adjustments (Metal2, Metal3, above)
     - overflow
     - in cells of no capacity
     - wire length (m)
     - WNS (ns)
     - hold (ns)
   * - K, third pass
     - 0.1, 0.1, 0.05
     - 3,668
     - not read
     - 8.47
     - -6.065
     - -2.130
   * - KA
     - 0.65, 0.5, 0.15
     - 37,887
     - 19,651
     - 8.55
     - -2.413
     - -0.044
   * - KB
     - 0.5, 0.5, 0.5
     - 87,609
     - not read
     - 8.38
     - -2.212
     - -0.428

KA's map (``fourth_k_congestion.png``) shows where K's route really stood.
Half the overflow lies over the count tables, in the middle of the north
band, and over the tops of the banks, where no track is free: the wires of
channels 1 and 2 and the count store's buses cross the tables, and the
channels' wiring runs over the banks beside them. The rest is in the packer
region (about 5,000) and along the channels.

.. image:: fourth_k_congestion.png

Trials
------

T0, the committed placement (trial M)
   M adds one step to K: the count-store cells that the first global
   placement left in the middle regions are set down at the regions' foot.
   With the new adjustments it read 292,364 overflow and 13.57 m of wire,
   with the east lane region and the middle band full. M was judged at
   placement only in the third pass, and this was its first route.

T1, count tables at the head of the middle column (eight lanes)
   The stack now stands under the north edge, so that channels 1 and 2 open
   into the middle regions, which end below it; the codestream pins give up
   the part of their span over the stack. M's step then set the count-store
   cells down at the regions' head. Overflow 95,011 and 9.89 m of wire. The
   channels' mouths are clear, but the legalizer moved the set-down cells up
   to 1,235 um (30.0 um on average) and piled them up beside the stack
   (``fourth_t1.png``), and the stack's wiring crossed the tables.

T2, as T1 at seven lanes, count-store cells joining their region
   Seven lanes from here on. The count-store cells that placement leaves in
   a middle region join it (``COUNT_STORE_OUT = 0``), as in K; they stay
   around the stack. Thirty extra iterations and repair at global route.
   Overflow 40,885, 10.41 m. The middle band is clear; the overflow is over
   the banks and at the channels' mouths (``fourth_t2_congestion.png``).

T3, as T2 with the stack at the foot
   The stack at the foot, as in K, at seven lanes: 71,803 and 11.29 m. The
   head is better by 31,000.

T4, register file out of the bank row, wider channels
   R2's and T2's maps both show the channels' wiring running over the banks
   beside them. A count of the capture and selection nets in T2's overflow
   over the banks put them mostly in vertical runs: each channel sends two
   read ports of 64 bits north from the heights of their bank pins, and the
   channel's vertical tracks run out. The register file's 147 um strip at
   the west end of the bank row moved into a strip along the west edge of
   the north band, beside the APB pins, and the width it left is shared by
   the four channels: 149.5 um instead of 105.3 um. Overflow 32,147 with
   five extra iterations, 8.61 m of wire, WNS -4.882 ns, hold -0.125 ns.

.. list-table::
   :header-rows: 1

   * - trial
     - lanes
     - stack
     - channels (um)
     - count-store cells
     - extra iterations
     - overflow
     - wire length (m)
     - WNS (ns)
     - hold (ns)
   * - T0
     - 8
     - foot
     - 105
     - set down
     - 5
     - 292,364
     - 13.57
     - -4.911
     - -0.173
   * - T1
     - 8
     - head
     - 105
     - set down
     - 5
     - 95,011
     - 9.89
     - -2.132
     - -0.330
   * - T2
     - 7
     - head
     - 105
     - joined
     - 30
     - 40,885
     - 10.41
     - -9.796
     - -4.845
   * - T3
     - 7
     - foot
     - 105
     - joined
     - 30
     - 71,803
     - 11.29
     - -8.579
     - -0.409
   * - T4
     - 7
     - head
     - 149
     - joined
     - 5
     - 32,147
     - 8.61
     - -4.882
     - -0.125
   * - T4, again
     - 7
     - head
     - 149
     - joined
     - 30
     - 40,460
     - 10.74
     - -9.539
     - -0.838
   * - T5
     - 7
     - head
     - 149
     - set down
     - 30
     - 118,414
     - 11.37
     - -4.371
     - -0.857

T2's hold of -4.845 ns and both T2's and T3's WNS come from the first form of
the scan-enable and reset trees, whose buffers the legalizer left far from
their loads; T4 ran with their second form.

.. image:: fourth_t4.png

.. image:: fourth_t4_congestion.png

What is left
------------

T4 is the committed floorplan. Its overflow is still far from the zero that
detailed routing needs. Nearly half of it (14,738) lies over the banks, in
vertical runs beside the channels, and most of the rest at the channels' two
ends, where the held cells of the capture and selection logic crowd. The
upper count table still carries the wires that pass between its two halves
of the north band. The count of vertical tracks in a channel (Metal2 at 0.35
of its tracks, Metal4 at 0.85) is about 375 at 149 um, against two read
ports of 64 bits, the write data and the addresses of two banks, plus the
channel's own wiring.

Not run or not read
-------------------

- No trial reached detailed routing.
- T2, T3, T5 and T4's second route ran thirty extra iterations (26 minutes
  a route), T0, T1 and T4's first route five. On T4's placement thirty gave
  40,460 against five's 32,147, with 2.1 m more wire: the extra iterations
  detour wires out of the crowded channels instead of clearing them, so the
  committed flow takes ten.
- T5, T4 with the count-store cells set down beside their regions as in T0
  and T1, read 118,414: the committed flow lets them join their region
  (``COUNT_STORE_OUT = 0``).
- The repair at global route of T2 to T5 was stopped after more than an
  hour of incremental routing; none of their repaired figures exist.
