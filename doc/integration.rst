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
pins), so that they meet the video spine without crossings. They stand at a
pitch of 1.44 um in the 187.20 um gap between the block's two count tables,
which take the rest of the north edge's middle, so the spine's wires reach
the block there. The APB port,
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
by 20 fF unless stated. Both modes' constraints set a maximum transition of
1.0 ns on the whole design, ports included, so the chip's drivers must keep
the slew at the block's inputs within 1.0 ns. Port delays count from the mean clock arrival at the
block's port registers. ``rst_n`` and ``presetn`` are asynchronous and may
be asserted at any time; each must stay low for at least two cycles of its
own clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - use
   * - ``clk``
     - 120 MHz
     - core, banks and count tables; its own tree inside the block
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``
     - APB register file; its own tree inside the block
   * - ``rst_n``
     - asynchronous
     - core reset, released through a two-stage synchronizer on ``clk``
   * - ``presetn``
     - asynchronous
     - APB reset, released through a two-stage synchronizer on ``pclk``

The clock trees start at the ports, so the chip sees each clock as one
pin load of a root buffer next to the port. The SRAM clock pins are driven
ahead of the registers by 1.0 to 1.6 ns at the slow corner, inside the
block; the chip needs to balance nothing for them. Every crossing between
the two clocks goes through a synchronizer and is bounded to 8 ns from the
launching register's clock pin.

Test
----

The block has eight scan chains: chains 0 to 6 on clk and chain 7 on pclk.
In scan, ``test_mode`` is 1, which bypasses both reset synchronizers, and
``scan_en`` selects shift. Clock gates take ``scan_en`` as their test enable.

Views
-----

``make views`` writes the hand-off views of A0 to ``build/xs_coder/views/a0``
and of B0 to ``build/xs_coder/views/b0``; B0's need ``make b0_eco`` first.
In the release run (R11, release 1.0) it wrote every file below for both
(LEF with 228 pins and obstructions on Metal1 to TopMetal1), each corner's
Liberty and SPEF in a session of its own.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``xs_coder.gds``
     - the layout with the standard cells' and macros' layouts merged
   * - ``xs_coder.lef``
     - abstract: outline, pins on their layers, obstructions on Metal1 to
       TopMetal1
   * - ``xs_coder.v``
     - netlist without fill cells
   * - ``xs_coder_slow.lib``, ``_typ``, ``_fast``
     - timing models at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C) corners, each written in a session of its own
   * - ``xs_coder_slow.spef``, ``_typ``, ``_fast``
     - parasitics of every net from the kit's one set of extraction rules,
       the capacitance scaled as sign-off scales it: 1.12 at the slow corner,
       1.0 at the typical one and 0.88 at the fast one (release 1.0's views
       were built before this scaling, nominal at every corner)
   * - ``xs_coder_func.sdc``, ``xs_coder_shift.sdc``
     - the block's constraints in function and shift mode

Run R23 (Tenth pass record) wrote them again for both, from the A0 that
sign-off passed, and run R25 (release 1.2, Eleventh pass record) for the
A0 and B0 of that release.

The timing models count no driving cell at the inputs, so the chip's own
drivers are timed once. They are built from committed files on each run and
are not kept in the repository.

B0
--

B0 is a metal-only respin of A0 with the two changes of the specification's
Late changes section: a 16-byte reservation taken off the rate credit, and the
sticky NO_FIT bit of CONTROL (see the interface document). Its base layers
are A0's. The change is the patch ``eco/b0_rtl.patch`` on a copy of the RTL,
made on A0's final database by ``flow/b0_eco.tcl`` from spare cells only
(no cell added, removed or moved), with the changed nets routed again on
Metal1 to Metal5. ``scripts/base_xor.py`` compares every layer below Metal1
of the two GDS files, contacts included, and must find no difference. B0's
outline, pins, pin order, power feed and port budgets are A0's, and its
views take the place of A0's one for one.

Nets that B0's reroute leaves over an antenna ratio are routed again with
their long runs lifted two layers (``flow/b0_antenna.tcl``): a metal-only
respin can add no diode, but it can change layers. On run R23's A0, one net
(``net9892``, Metal2) was lifted, and on run R25's A0 (release 1.2) one
net (``b0_eco_no_fit_t3``, Metal3). B0 has no net over the ratio in
either.

On release 1.2's A0, which sends a precinct that fits no setting blank,
B0's patches apply unchanged and its ECO takes the same spare cells by kind
and count as on R23 (table below), routes 103 nets again to no router
violation, and the base-layer XOR finds no difference on the five base
layers.

On run R11's final database (release 1.0, not signed off), the ECO used 44
spare gates and 5 spare flops (table below), routed 108 nets again to no
router violation, and the base-layer XOR found no difference on any of the
five base layers present (Activ, GatPoly, Cont, pSD, NWell). The
reservation's borrow chain takes one gate a bit, nor2 and nand2 in turn,
and each bit's mux selects its input or its inverse by the chain; the
spares are chosen nearest first and then moved and swapped while the
patch's wire length falls (9,218 to 6,710 um). The new flops take their
resets from the reset trees, which test mode bypasses, so that they shift
like every other flop; they join scan chains 2 (clk) and 7 (pclk), which
then hold 1,203 and 565 flops. Each joins a clock leaf of its domain within
43 um, which then drives 8 sinks. No net is over the fanout limit.

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - where
   * - reservation
     - 8 inverters, 9 muxes, 4 nand2, 4 nor2
     - clk clusters at x 741 to 956 um, y 956 to 1,240 um, in and beside the search controller
   * - no-fit bit
     - 7 inverters, 10 nand2, 2 nor2; 4 flops of pclk, 1 of clk
     - the register strip (x 10 to 152 um, y 956 to 1,429 um), clk inverters and nand2 at x 528 to 808 um, and the clk flop at (863, 1,145) um

Since 6ade9f9 the spare flops are clocked from A0's placement on (see the
specification's Spare cells section). On run R15's final database, B0's ECO
took the same kinds and counts of spare cells (reservation at x 742 to 956
um, y 956 to 1,240 um), left each of its five flops on the leaf that has
clocked it since placement, routed 103 nets again to no router violation,
and the base-layer XOR again found no difference on the five base layers.
R15's views scale the capacitance per corner as described above.

After release 1.2 the spare flops are tied off the clock tree again, save
those where no logic of their domain stands, and a flop that B0 uses is
joined in metal to a leaf of its register's branch (specification, Late
changes). In run R27 B0's netlist edit took 25 gates for the reservation
as before and 20 gates (5 inverters, 13 nand2, 2 nor2) and 5 flops for the
no-fit bit, and joined its clk flop ``u_search/all_fit`` to a leaf behind
``u_search_gate`` and its four pclk flops to pclk leaves, each leaf at
seven sinks before and within 48.2 um. Its route then stopped on an
antenna that the repair of that commit could not mend, so R27 has no B0
database. In run R29 (release 1.3) B0's ECO took the same cells and leaves,
read one value of the reservation from the no-fit bit's inverter of the
search's ``state[4]``, routed 115 nets again to no router violation and no
antenna net, and the base-layer XOR found no difference on the five base
layers; see the Twelfth pass record.
