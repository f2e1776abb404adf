Integration notes
=================

xs_coder is delivered as a flat hard block with its own clock trees. The
gateway carries two instances, one for each SDI input; they share nothing.

Outline and pins
----------------

The block is a rectangle of about 1.3 to 1 with its long edge north. The
outline is derived by the floorplan script and becomes fixed at RTL freeze;
the figures of the latest placement are in the README. The coefficient input
and the codestream output sit on the north edge in the order given by the
project's pin-order file (``coef_`` pins first from the west, then ``cs_``
pins), so that they meet the video spine without crossings. The APB port,
``clk``, ``rst_n``, ``test_mode`` and the scan ports are on the west edge.
Signal pins are on Metal2 and Metal3.

Layers and power
----------------

The block routes signals on Metal1 to Metal5 and uses Metal5 and TopMetal1
for its grid. Its VDD and VSS pins are the TopMetal1 straps. TopMetal2 is the
chip's: the chip's TopMetal2 straps must cross the block's TopMetal1 pins and
drop to them, and the block's static IR drop of at most 3% on each rail is
reckoned from those crossings. The chip's own allowance must leave room for
the block's 3%, since the two drops add.

The block's figure assumes horizontal TopMetal2 straps of each net every
100 um, VDD at 25 um above the die's lower edge and VSS at 75 um, with a
drop at every crossing with a TopMetal1 pin of the same net. A chip with
wider strap pitches must recompute the drop. The feed points are generated
from the power grid by ``scripts/power_sources.tcl`` into
``signoff/xs_coder.power.toml``.

Timing at the boundary
----------------------

.. list-table:: Port budgets the chip must meet
   :header-rows: 1

   * - interface
     - clock
     - budget outside the block
   * - coefficient input (``coef_``)
     - clk
     - 3.3 ns in and out, from the transform block
   * - codestream output (``cs_``)
     - clk
     - 4.2 ns in and out, 50 fF load, to the packetizer
   * - APB (``apb_``)
     - pclk
     - 9 ns in and out
   * - scan (``scan_``)
     - shift clock, 40 ns
     - 10 ns in and out

Every input is assumed driven by an ``sg13g2_buf_2`` and every output loaded
by 20 fF unless stated. Port delays count from the mean clock arrival at the
block's port registers. ``rst_n`` and ``presetn`` are asynchronous and may
be asserted at any time; each must stay low for at least two cycles of its
own clock.

Test
----

The block has eight scan chains: chains 0 to 6 on clk and chain 7 on pclk.
In scan, ``test_mode`` is 1, which bypasses both reset synchronizers, and
``scan_en`` selects shift. Clock gates take ``scan_en`` as their test enable.
