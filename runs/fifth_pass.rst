Fifth pass (R4)
===============

R3's detailed route stalled above 43,000 violations. Before changing the
floorplan again, R3's databases were read for where its global-route
overflow came from. The fifth pass takes out the two causes found there
that need no new floorplan: the SRAM clocks, which left channels 0 and 3
overfilled with delay cells, and the packer's longest path.

Cause: hold delay cells in channels 0 and 3
-------------------------------------------

R3's clock-tree database had 3,100 cells in channel 0 against 2,635 in
channel 1, piled at the channel's two ends (70% and 76% of the sites in
the lowest and highest 100 um, 4% between 200 and 300 um), while placement
had left them evenly in front of the bank pins. The stage between the two,
the repair after the clock tree, had inserted 1,589 ``sg13g2_dlygate4sd1_1``
hold cells, 576 of them in channel 0, 366 in channel 3 and 291 in channel
1, and the legalizer had pushed the channel's cells along it to make room.
Their wires then ran the length of the channel, which is where R3's
overflow was. The hold cells sat on the paths into the SRAM inputs:

.. code-block:: text

   u_coef_store/g_bank[7].hold_data[0] ... u_macro/A_DIN[0]    (hold, slow corner)
      2.718  clock at the register
      3.806  data at A_DIN[0], after three sg13g2_dlygate4sd1_1
      2.773  clock at A_CLK
      1.024  library hold time
      0.010  slack (MET)

The SRAM's Liberty asks for 1.05 ns of hold at the slow corner and 0.41 ns
at the fast one, and its setup time is negative (-0.94 ns), so it samples
its inputs about a nanosecond after its clock edge. R3's SRAM clocks came
from the tree net nearest their capture registers' arrival less 0.5 ns, and
then from the one that balanced read and input setup slack; within the
400 um reach no net arrived early enough, and banks 3, 4 and 7 ended level
with or after their registers (bank 4: 2.979 ns at A_CLK, 2.870 ns at its
capture registers).

Each SRAM clock pin now has a buffer of its own (``sg13g2_buf_8``), set
beside a tree buffer of an early level and driving the long wire to the
pin. The branch starts 1.0 ns ahead of the capture registers and moves
earlier, for up to four rounds, until the inputs meet hold at both corners
with 0.1 ns of margin, or to balance read and input setup slack, never more
than 1.6 ns ahead (``SRAM_CLOCK_LEAD``, ``SRAM_HOLD_MARGIN``,
``SRAM_CLOCK_LEAD_MAX`` in ``flow/layout.mk``). The read takes 6.4 ns at the
slow corner and 2.35 ns at the fast one, so the earlier clock gives the read
path slack and cannot break its hold.

Trial T6 ran the new clock step and global route on R3's clock-tree
database (``cts_tree.odb``, same placement):

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - T6
   * - hold cells inserted after the clock tree
     - 1,589
     - 364
   * - global-route overflow
     - 24,391
     - 14,617
   * - of it where the capacity is zero
     - 9,463
     - 4,883
   * - Metal2 / Metal3 / Metal4 / Metal5 overflow
     - 4,511 / 3,094 / 10,994 / 5,792
     - 2,493 / 2,505 / 5,546 / 4,073

.. image:: fifth_t6.png

.. image:: fifth_t6_congestion.png

The channels now hold their cells along the pin edges, as channels 1 and 2
did in R3. The overflow left is the table stack's (zero capacity over the
lower table, where the count store's wires cross it south) and the packer's
count unit east of the stack's foot, in the packer region at 65% (R3: the
same two places).

Cause: the packer count unit's flag and values
----------------------------------------------

R3's worst path after the clock tree (-2.533 ns) ran from the beat queue's
read index through 30 stages to ``code_flag``. The first change moved the
bound of each slot (the larger of the predecessor's count and both
truncations) before the queue. It was wrong: the queue's input comes
unregistered from the count store's read pointer, and the first attempt of
R4 read -10.191 ns at placement on that side (1,153 failing endpoints after
the clock tree). The change was taken back.

The second change keeps the arithmetic after the queue and shortens it.
A slot's value is zero exactly when its count is at most the truncation
(significance coding) or its level equals its top (prediction), so the flag
compares those instead of testing the value; and the prediction's
difference is selected from differences taken side by side instead of
after the two maxima. Both forms were checked against the old ones for all
2^17 inputs of a slot, and the bench figures are unchanged (2,832, 793 and
0 cycles).

R4 and R5 to global route
-------------------------

R4 is the committed flow from synthesis at 78e0916 (the new SRAM clock
branches and the shorter flag); R5 the same at 5ee05d5, which adds the
side-by-side differences. Both ran in their own work folders at 10 and
3 threads (``make cts``, then ``make global_route``).

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
     - R5
   * - cells after placement
     - 70,498
     - 70,386
     - 70,987
   * - packer region density
     - 65.3%
     - 65.1%
     - 65.4%
   * - hold cells after the clock tree
     - 1,589
     - 655
     - 286 endpoints before repair
   * - setup WNS / TNS after the clock tree (ns)
     - -2.533 / -55.6
     - -1.536 / -24.6
     - -0.664 / -4.6
   * - global-route overflow
     - 24,391
     - 15,562
     - 6,775
   * - of it where the capacity is zero
     - 9,463
     - 6,272
     - 3,230
   * - wire length (m)
     - 8.29
     - 7.57
     - 7.14
   * - setup WNS / TNS at global route (ns)
     - -3.814 / -166.3
     - -6.381 / -225.4
     - -2.874 / -62.9

R5's worst path after the clock tree is again in the packer's count unit,
now 0.66 ns short. The global-route parasitics read 2.2 ns worse than the
placement's on R5, where the congested wires detour.

.. image:: fifth_r5.png

.. image:: fifth_r5_congestion.png

What overflow is left lies in three places. The count buses to the lanes
(``lb_counts``, ``lb_tops``) cross the lower count table from the table
channel on Metal2 and Metal3, where the table leaves no capacity, and
Metal4 over it is full. The packer's count unit fills its corner east of
the stack's foot, and the search controller the area under the stack's
west end. Across the bank pairs, address nets (a fanout buffer in channel 1
driving loads in channels 0 and 1 at the height of the address pins) and a
few read-port results take Metal5 over the banks, where the via stacks from
the TopMetal1 straps to the banks' Metal4 supply pins leave no capacity in
some rows.

Trials T9a and T9b ran R5's global route again with no Metal5 capacity over
the banks (``set_global_routing_region_adjustment``), and T9b also with none
on Metal4 over the lower table. Both read 12,092 (Metal5 6,219, up from
2,540): the wires that left the banks overfilled the channel mouths instead.
The setting was not kept.

R5 detailed route
-----------------

R5's global-route database was routed by the committed flow (no iteration
cap) at 14 threads in its work folder (``make detail_route``).

.. code-block:: text

   iteration      0       1       2      3      4      5      6      7      8
   violations 42,642  14,054  13,872  6,766  6,087  5,455  5,019  4,894  4,863

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5     (after iteration 8)
   Cut Spacing          0      0      0    113      0
   Metal Spacing      262     20    534      0    212
   Short              501    135   2673      0    409

Iteration 0 took 15 minutes and each later one 6 to 9. R3 read 85,198,
43,577 and 43,758 after its first three. From iteration 5 on the count fell
by 3 to 10% an iteration, so the run was stopped after iteration 8, two
hours before the session's landing, without a routed database. Most of the
violations left are Metal4 shorts, the vertical layer that the count buses
take over the lower count table and that the packer's and the search
controller's hot spots below the stack share; global route had left its
overflow in the same places.

To get a routed database for the ECO, sign-off figures and B0, a second
detailed route of R5 was started from its global-route database with the
detailed router stopped after four iterations (``DETAIL_ROUTE_END_ITER=4``,
``ANTENNA_REPAIR=0``), a trial setting, not the flow's. The session's stop
ended it before it wrote a database, and R5's work folder did not survive
the stop, so it has no routed database.
