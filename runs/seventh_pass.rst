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
