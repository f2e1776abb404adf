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

R11: margins only, and the release run's flow
---------------------------------------------

R11 is the work folder of the release run: a clone of main at
``/var/cache/xs_coder/rel/src`` whose ``build`` links to a folder beside it,
built with ``make gds THREADS=12``. Its synthesis, floorplan, power grid
and placement are R10's (a296307, the same inputs); from the repair stage
on it ran the flow of e1586be, which drops the wire-length buffering and
keeps the margins. The repair found 555 slew and 346 capacitance misses
and inserted 836 buffers on 567 nets (area 2,522,274 um2 after repair,
2,573,304 after the tree; R8 2,513,259 and 2,565,278).

.. code-block:: text

   after the tree       setup +0.055 ns (TNS 0)       hold +0.046 ns
   global route         setup -0.314 ns (TNS -2.760)  hold -0.082 ns   overflow 467 (R8 414; bank row 431)
   detailed route       25,072 violations at iteration 0, 0 after the route and again after the antenna round
                        (15 antenna nets left by that round); 1,106 s
   routed, extracted    setup -0.325 ns (TNS -5.168)  hold +0.010 ns   (R8: -1.462, -0.067)

Its first ECO (the flow of 13dd506, hold only) added hold buffers,
routed their nets again, and took the antennas from 17 nets to 1 and then
0 in three rounds; the final database had 0 router markers and 0 antenna
nets (882 s). Sign-off's timing group (``signoff run --only timing`` on a
copy of that database) read:

.. code-block:: text

   setup func slow -0.790 ns, 127 of 18,707 endpoints, TNS -40.07
         (u_packer/u_data/u_beats/read_index to u_packer/u_data/request_count_second[1])
   hold +0.045 ns; clocks pass (the SRAM clock pins within their slew limit at every corner)
   slew 28 and capacitance 9 pins at the slow corner (R8: 327 and 147), worst u_coef_store/_9750_/A 4.147 ns
   fanout: clkbuf_regs_0_clk drives 9 (at most 8)

The fanout miss is the clock tree's: five SRAM branches took their input
from the same register-tree net (``clk_regs``), since the branch step
lists the nets with room for one more load before any branch joins and
does not count again. It stays until the clock-tree stage is run again.

Trial E2: setup repair on the routed database
---------------------------------------------

On R8's routed database, with the global route's own guides written from
``global_route.odb`` and read with ``read_guides`` in place of the guides
that the detailed router had saved, ``global_route -start_incremental``,
``repair_design`` and ``repair_timing -setup`` ran without RSZ-0074: the
router gives no parasitics from a guides file (``GRT-0008``), so the
resizer estimated the nets it changed without wires (``EST-0027``) and kept
the extracted ones elsewhere.

.. code-block:: text

   routed, extracted    setup -1.462 ns (TNS -22.264)
   repair_design        166 slew, 12 fanout, 84 capacitance misses; 110 resized, 102 buffers on 228 nets
   repair_timing        40 endpoints; setup +0.054 ns in the repair's reckoning
   ECO route            187 cells added, 2,280 nets routed again; detailed route 10,371 violations at
                        iteration 0, 0 at the end
   antenna round 1      60 nets over the rule

The trial was stopped in its antenna round's route (3 violations left at
3 threads) once the same ECO ran on R11; the ECO of e971068 is the flow.

R11: the ECO with setup repair
------------------------------

The ECO stage then ran again on R11's routed database with the flow of
e971068 (1,317 s at 12 threads):

.. code-block:: text

   routed, extracted     setup -0.325 ns (TNS -5.168)   hold +0.010 ns
   repair_design         22 slew, 15 fanout, 7 capacitance misses; 8 resized, 18 buffers on 40 nets
   repair_timing         50 endpoints; hold repair 32 buffers
   after the repair      setup +0.057 ns, hold +0.052 ns (its new nets without wires)
   ECO route             50 cells added, 646 nets routed again; 2,643 violations at iteration 0, 0 at the end
   antenna rounds        20, 2 and 1 nets at the start of the three rounds; 0 router violations after each
   final                 0 router markers, 1 antenna net (u_coef_store/net14790, ratio 382.3 on Metal2)

Sign-off's timing group on its final database:

.. code-block:: text

   setup func slow -0.404 ns, 83 of 18,707 endpoints, TNS -14.56
         (u_packer/u_data/u_beats/read_index to u_packer/u_data/position[3])
   hold +0.045 ns; clocks, constrained, exceptions, sdc, corners and parasitics pass
   slew: 13 pins at the slow corner, the address inputs of bank 1 (A_ADDR[5] 0.733 ns, at most 0.595)
   capacitance: 5 pins at the slow corner, 4 at the typical one (g_lane[5].u_lane/count_bytes[11] Q, 369.6 fF)
   fanout: clkbuf_regs_0_clk drives 9 at every corner

The ECO's repair reckons the nets it changes without wires, and it times
the rest with the flow's extraction at its nominal values, while sign-off's
slow corner takes the extracted capacitance times 1.12 (its note: the kit's
extraction rules are nominal only, and max RC is their capacitance times
1.12). The flow's own timing of B0 on R11, which holds A0's paths, reads
+0.039 ns where sign-off reads A0 at -0.404 ns. The next step is an ECO
that times the slow corner on parasitics scaled as sign-off's are (OpenRCX's
``adjust_rc`` before extraction) or repairs with a margin of that size; it
has not been run.

.. image:: eighth_r11_final.png

.. image:: eighth_r11_congestion.png

Trial R12: the ECO on scaled parasitics
---------------------------------------

R12 ran the ECO stage again on R11's routed database, with extraction
writing a slow SPEF at 1.12 times the extracted capacitance and a fast one
at 0.88 times it (OpenRCX ``adjust_rc``), and the ECO reading those (4
threads, scripts run by hand on copies of ``route.odb`` and
``global_route.odb``; committed as a560d9d after it):

.. code-block:: text

   routed, extracted     setup -0.787 ns (TNS -40.08)   (sign-off read R11's hold-only ECO at -0.790 ns, TNS -40.07)
   repair_design         48 slew, 15 fanout, 24 capacitance misses; 15 resized, 21 buffers on 80 nets
   repair_timing         141 endpoints; hold repair 40 buffers
   after the repair      setup +0.034 ns (its new nets without wires)
   ECO route             61 cells added, 1,136 nets routed again, 0 violations
   antenna rounds        24, 1 and 0 nets; 0 antenna nets after the ECO

Sign-off's timing and antenna groups on its database:

.. code-block:: text

   setup func slow -0.335 ns, 13 of 18,707 endpoints, TNS -1.01 (release 1.0: -0.404 ns, 83, -14.56)
         (u_packer/u_data/u_beats/read_index to u_packer/u_data/position[3], as before)
   hold +0.047 ns; clocks, constrained, exceptions, sdc pass
   antenna: no net over the rule
   slew 10 pins at the slow corner (bank 1's address inputs), capacitance 4 (worst u_coef_store/_6167_/Y, 381 fF)
   fanout: clkbuf_regs_0_clk drives 9

The flow now reads the slow corner as sign-off does. What is left of the
setup miss lies on the nets that the repair changed, which it estimated
without wires. The flow's own timing of R12's database, at the start of a
second round, reads -0.335 ns and TNS -1.012, as sign-off does.

Release run (release 1.0)
-------------------------

``make signoff THREADS=12 SIGNOFF_RECORD=--record`` ran on a clean checkout
of c8b5ddd in R11's work folder, whose stages to the ECO had been built by
``make gds`` from the same flow files, so the flow's stages were skipped by
their content stamps and the GDS streamed again. It took 84.5 minutes and
exited with an error, from the project's own ``check_spares``. Its steps:

.. code-block:: text

   reset-x                 PASS (coef_ready, cs_valid, cs_last, apb_ready, apb_slverr known; 3 reads known)
   check_floorplan         passed: utilization 52.3%, logic regions 55.1 to 65.2% (mean 62.2%),
                           channels 36.2 to 38.6%, pin gap between the tables 207.20 um
   check_spares            18 failures: 14 clk and 4 pclk spare flops with no leaf within 100 um
   scan shift (A0)         8 of 8 chains (1,201 to 1,202 on clk, 561 on pclk)
   signoff xs_coder        SIGNOFF OPEN: 26 passed; open: antenna, slack, electrical;
                           not applicable: frozen, rebuilt, levels, faults, record (17 figures written)
   b0_eco                  25 + 19 spare gates, 5 spare flops, 108 nets routed again, 0 violations
   b0-xor                  PASS base layers: no difference on 5 layers
   scan shift (B0)         8 of 8 chains (1,201 to 1,203 on clk, 565 on pclk)
   signoff xs_coder_b0     SIGNOFF OPEN: 27 passed (frozen and equiv among them); open: antenna,
                           slack, electrical; not applicable: rebuilt, levels, faults, record
   views                   A0 and B0: GDS, LEF, netlist, SDC per mode, Liberty and SPEF per corner

A0's figures: setup -0.404 ns (func, slow corner, TNS -14.56, 83
endpoints), +1.466 ns typical, +2.369 ns fast; hold +0.045 ns; pclk +3.395
ns; path-delay group +5.906 ns; recovery +3.239 ns; shift clk +25.720 ns,
pclk +23.395 ns and path delay +3.546 ns at the slow corner; port skew
0.214 ns, clock-pin slew 91 ps at typical; IR drop 0.09% VDD and 0.12% VSS;
power 53.29 mW; cell area 1,189,241 um2; DRC and LVS clean (DRC 4,356 s;
density not checked, SRAMs as black boxes). B0's: setup -0.404 ns (TNS
-14.78, 84 endpoints), hold +0.045 ns, power 53.33 mW, DRC and LVS clean.
``runs/signoff.csv`` holds both rows as the run wrote them.

A second round by hand on R12's result (the ECO's scripts again, on its
``eco.odb``) repaired to +0.052 ns in its own reckoning, added 5 cells,
routed 140 nets again to 0 violations with no antenna net, and sign-off's
timing group read setup -0.094 ns (7 endpoints, TNS -0.500, from
``read_index`` to ``u_packer/u_data/request_address[4]``). The flow's own
timing of that database, at the start of a third round, reads -0.094 ns and
TNS -0.500 as well. The ECO now runs in rounds (``ECO_ROUNDS``), stopping
when a round finds nothing to repair; no make run of the stage has been
made with them.

A third round by hand repaired setup by resizing one buffer
(``u_packer/u_data/fanout10174``, buf_1 to buf_2) and routed 2 nets again
to 0 violations. Sign-off's timing group then found no setup miss (the
pending row ``xs_coder:slack`` had nothing under it), but its parasitics
check failed: the buffer's input net ``net15623`` had no wire. The
incremental global route had given it no guide, since a cell resized in
place changes none of the net's pins. Taking one of its pins off and
putting it back before the route, run again on the second round's result,
did not get it routed either. The ECO now stops with an error when a net
with two pins or more has no wire after its route (``check_wires``: it
names ``net15623`` on the third round's database and passes on the second
round's), and the flow runs two rounds (``ECO_ROUNDS = 2``). A resize-only
round is still unsolved: it stops the stage rather than leave an open.
