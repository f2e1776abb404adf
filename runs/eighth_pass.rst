Eighth pass (R10, R11, release run)
===================================

R8 routed clean and missed setup at the slow corner by 2.371 ns, with 327
slew and 147 capacitance misses, all on the coefficient store's read-port
wires from the bank channels to the packer. Read on R8's routed database
(``openroad`` on ``route.odb`` with its extracted SPEF), the worst of them
are single-load nets, 900 to 1,400 um long, each driven by one nand2_1 or
nor2_1 in channel 0 or 1 (x 310 to 850 um) towards a gate of the packer's
read-port selection (x 1,170 to 1,790 um):

.. code-block:: text

   _5413_ sg13g2_nand2_1 at 317,461 (channel0)  net u_coef_store/channel0[27]  sink _9734_ at 1204,827
   _9223_ sg13g2_nor2_1  at 311,797 (channel0)  net u_coef_store/_3931_        sink _9225_ at 1269,941
   _4733_ sg13g2_nand2_1 at 848,472 (channel1)  net u_coef_store/channel1[97]  sink _9284_ at 1575,816

``u_coef_store/channel0[27]`` spans 1,253 um between its pins. The
platform's signal wire model (0.173 fF/um) estimates it at 217 fF, within
the 300 fF limit, and its slew within the 2.507 ns limit, so the repairs
before routing left it alone; extraction gives 366 fF, 1.69 times the
estimate, and the slow edge then costs 2.6 ns in the nand2_1 and 3.4 ns in
the nor3_1 it drives. The fixes, all before routing:

- Electrical repair (``flow/electrical.tcl``, at the repair stage and after
  the clock tree) aims 40% inside the slew and capacitance limits, so a net
  whose estimate is within 60% of a limit stays within it when extracted at
  1.69 times the estimate.
- Each SRAM clock branch gets a repeater beside the clock pin: R8's
  branches of 1,038 and 1,190 um brought 445 and 395 ps to the clock pins of
  banks 5 and 4 at the fast corner, over the SRAM's 380 ps.
- The ECO repairs antennas in up to three rounds after its reroute,
  routing the diodes' nets again each time, until ``check_antennas`` finds
  none (R8: 15 nets after the detailed route's one round, 24 at sign-off
  after the ECO rerouted 777 nets). The repair takes one iteration a round,
  since its routing source is the detailed route (``GRT-0121``).

B0's patch and spare choice changed too (see B0 below).

R10: margins and wire-length buffering
--------------------------------------

R10 ran the flow of a296307 from synthesis at 12 threads, with the margins
and ``repair_design -max_wire_length 700`` as well. The repair found 346
capacitance misses and 1,039 long wires, and inserted 1,772 buffers on
1,236 nets (area after repair 2,543,673 um2, R8 2,513,259). Setup after the
tree read +0.046 ns and hold +0.048 ns, as in R8. Global route read -0.318
ns of setup (R8 -0.862) but 2,558 overflow (R8 414):

.. code-block:: text

   bankrow (y < 700)    horizontal 1554  vertical  72  at zero capacity 1027   (R8: 382 horizontal)
   banktop (700 - 800)  horizontal  110  vertical 805  at zero capacity  518   (R8: 24, 2)
   nets named on congested edges, below y 800: u_coef_store's numbered nets 4,238 times, channel1[] 949, channel0[] 891

The long wires were mostly the coefficient store's broadcast nets along
the bank row, and their buffers stood in the channels and at the channel
mouths. Detailed routing then ended its 64 iterations with 22 shorts, all
on Metal5 at y 708 to 761 um between x 603 and 1,004 um, between repair
buffer nets and read-port nets (for example ``u_coef_store/_1888_`` and
``u_coef_store/net15137``); after the antenna repair it stood at 34 at the
57th iteration, and the run was stopped there. Wire-length buffering is
out of the flow; the margins stay.

.. image:: eighth_r10_global_route.png

.. image:: eighth_r10_congestion.png
