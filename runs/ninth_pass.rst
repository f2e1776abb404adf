Ninth pass (R13 to R19)
=======================

Release 1.0 (run R11) left A0 and B0 open on three sign-off checks (slack,
electrical, antenna) and the project's own spare check. This pass takes
each at its cause, read on R11's and R12's databases:

- **Clock-tree fanout.** The register tree's net ``clk_regs`` drove 9
  loads. ``flow/cts_repair.tcl`` listed each SRAM's candidate tree nets
  once, before any branch had joined, counting a net with room when it had
  at most 7 loads; five banks then took their branch buffers from the same
  net. The candidates' loads are now counted when a branch is chosen
  (``other_loads``), and a net with 8 is passed over.
- **Spare flops without a leaf.** 18 spare flops had no clock leaf of
  their domain within 100 um: they stood where no logic stands (east of the
  bank row, beside the count tables, at the foot of the register strip),
  with their clock pins tied low. Each spare flop's clock pin is now joined
  to its domain's port net at placement (``flow/place.tcl``), so that the
  tree builder hangs it on a leaf beside it; its data, scan and reset
  inputs stay tied low, so it holds 0 in reset. ``check_spares`` checks
  that each spare flop's leaf is of its domain, within 100 um and within
  the fanout limit, and before the tree that it hangs on its domain's port
  net; it is seen to fail on a copy whose first clk spare flop is clocked
  from the pclk port net (``make check-spares-fails``). B0's ECO keeps the
  leaf a spare flop already has.
- **SRAM input slew.** R12's second ECO round left bank 1's address pins
  at 0.733 ns against the SRAM's 0.595 (read with ``openroad`` on R12's
  database and sign-off's slow SPEF). ``A_ADDR[5]`` is driven by a nor2_1
  22 um away, whose own input comes from a nand2_1 590 um away at 1.627 ns,
  within the cell's 2.507 ns limit, so no repair looked at it. A design-wide
  limit was weighed and not taken: at 1.2 ns, 2,940 pins of that database
  are over it, most of them the coefficient store's broadcast nets, whose
  buffering took R10 to 2,558 overflow.
- **Capacitance.** Three flop outputs at 350 to 359 fF, each on an 850 um
  wire to one far load (``g_lane[6].u_lane/res_modes[22]`` to
  ``u_search/_10046_``). The ECO's ``repair_design`` found them (R12's
  second round: 33 slew, 21 capacitance misses) but inserted 5 buffers in
  56 nets: it has no estimate for the nets it changes (``EST-0027``).

The ECO (``flow/eco.tcl``, ``buffer_electrical``) now reads the slew and
capacitance misses from the extracted wires before its other repairs. An
SRAM input over its limit gets a buf_2 of its own, set 15 um from the pin
towards its driver; any other net with a miss gets a buf_4 halfway to the
centroid of its loads farther than half the net's reach, which then drives
those loads.

Trial R13
---------

The ECO of 66c8570 as one round by hand on R12's second-round database,
at 4 threads. It read 10 slew and 3 capacitance misses and buffered each
(13 cells). Its route then left ``net15623`` without a wire, as R12's
third round had: ``check_wires`` stopped the round. Handing every touched
net to the incremental router (``grt::add_net_to_route``) did not change
that in a second try. The net is the input of ``fanout15631``, a buffer
that R12's first round made, and the guides that the ECO reads come from
the global-route stage, which has no guide for a net made later. A round
that only resizes a cell on such a net changes none of its pins, and the
incremental router keeps a net's route when its guides cover its pins, so
the net got no guide. Each ECO round now writes the router's guides for
the next (``write_guides``), and a check on a copy of R13's database
showed a net made by ``insert_buffer`` in the written file.

Run R14
-------

``make signoff THREADS=10 SIGNOFF_RECORD=--record`` on a clean checkout of
a375350, in a new work folder. The ECO stage read the script of 97adf62,
pulled into the work folder while detailed routing ran (the buffers' pins
found by name; touched nets handed to the router), so R14 is not a run of
one commit. Its figures:

.. code-block:: text

   placement       284 clk and 26 pclk spare clusters, each spare flop on its domain's port net
   global route    477 overflow (R11: 467)
   clock tree      setup +0.048 ns, hold +0.051 ns in the flow's own timing
   detailed route  0 violations, 8 antenna nets
   ECO round 1     extracted -1.204 ns (TNS -38.21); 38 electrical misses, 27 buffers placed; repair read
                   +0.052 ns; 65 cells added, 1,488 nets routed again; antenna 22, then 0 nets
   ECO round 2     extracted -0.833 ns (TNS -5.61); 12 cells added, 547 nets routed again; antenna 3, 1,
                   then 0 nets; stopped: 2 nets without a wire, both made by round 1
                   (u_coef_store/g_bank[1].u_sram/eco_electrical_net_1_915729, net15759)

The second round met the same fault as R13, before the guides were written
between rounds. The repair's reckoning (+0.052 ns) was 0.885 ns better than
the extraction of its result, since it times the nets it changes without
wires.

Run R15
-------

``make signoff THREADS=10 SIGNOFF_RECORD=--record`` in R14's work folder on
a clean pull of 6ade9f9: the ECO settings moved to ``flow/eco.mk`` (four
rounds, setup margin 0.2 ns). Since ``flow/route.mk`` changed, global and
detailed routing ran again (the same results as R14: 477 overflow, 0
violations); the stages before them were skipped by their content stamps.

It took 2 hours 27 minutes and exited with an error (the own
``check_spares``, and the sign-off verdicts below). Its steps:

.. code-block:: text

   global route     477 overflow, 326 of it where the capacity is zero (the bank row)
   detailed route   0 violations, 8 antenna nets
   ECO round 1      extracted -1.204 ns (TNS -38.21); 38 electrical misses, 27 buffers placed;
                    65 cells added, 1,656 nets routed again; antenna 22, 1, then 0 nets
   ECO round 2      extracted -0.674 ns (TNS -2.05); 9 misses, 7 buffers; 14 cells added, 472 nets
   ECO round 3      extracted +0.160 ns; 7 misses, 5 buffers; 7 cells added, 92 nets
   ECO round 4      extracted +0.216 ns; 1 miss, 1 buffer; 1 cell added, 41 nets; antenna 1, then 0
   ECO stage        3,412 s at 10 threads
   reset-x          PASS
   check_floorplan  passed: utilization 52.7%, logic regions 55.1 to 65.6% (mean 62.5%),
                    channels 36.8 to 39.3%, channel widths 137.9 to 138.9 um
   check_spares     43 failures: spare flops clocked from leaves 106 to 833 um away
   scan shift A0    8 of 8 chains (1,201 to 1,202 on clk, 561 on pclk)
   signoff A0       SIGNOFF FAIL: 25 passed; failed: antenna, slack, electrical (each only
                    because its pending row had nothing under it), clocks
   b0_eco           25 + 19 spare gates, 5 spare flops on their own leaves, 103 nets routed
                    again to 0 violations; no net over the fanout limit
   b0-xor           PASS: 0 differences on Activ, GatPoly, Cont, pSD and NWell
   scan shift B0    8 of 8 chains (1,201 to 1,203 on clk, 565 on pclk)
   signoff B0       SIGNOFF FAIL: 26 passed (frozen and equiv among them); failed: slack,
                    electrical (pending rows with nothing under them), clocks; open: antenna
   views            A0 and B0: GDS, LEF, netlist, SDC per mode, Liberty and SPEF per corner

Sign-off's figures for A0 (``runs/signoff.csv`` holds them, written by
this run's ``--record``):

.. code-block:: text

   setup, func       slow +0.215 ns (u_count_store/read_pointer[0] to u_packer/u_data/arrival_significant[4]),
                     typical +1.703, fast +2.510; TNS 0
   hold              fast +0.044, typical +0.114, slow +0.217 ns (func and shift)
   recovery          +3.559 ns (func, slow); removal +1.405 ns
   shift, slow       setup +4.591 ns, output +27.135 ns
   electrical        0 pins over at every corner; worst slew 0.5885 ns at bank 4's A_ADDR[6] (limit 0.5952),
                     worst capacitance 300 fF at u_count_store/capture[11] Q (limit 300), fanout 8 (limit 8)
   antenna           0 nets
   clocks            port skew 0.150 ns (clk, slow) and 0.026 ns (pclk); clock-pin slew at typical
                     199.78 ps at spare_clk_113_flop/CLK, 6 of 9,281 pins over 150 ps
   routing           0 violations, 0 shorts, 0 opens
   DRC, LVS          pass (862 rules, 3,623 s; SRAMs as black boxes); LVS 339,122 instances, 75,038 nets
   IR drop           VDD 0.079%, VSS 0.084%
   power             57.85 mW (R11: 53.29)
   cell area         1,197,731 um2; wire length 4,933,140 um

B0: setup +0.215 ns, hold +0.044 ns, power 57.87 mW, DRC and LVS pass,
``frozen`` and ``equiv`` pass; antenna open with 2 nets of its reroute
(``net9892`` at ratio 246.38 on Metal2 and ``cfg_data[22]`` at 299.64 on
Metal3).

Setup, slew, capacitance and antenna are met on A0, and the fanout limit
holds on the clock tree. What is left:

- ``clocks``: 6 clock pins over 150 ps at the typical corner, the worst a
  spare flop's. The tree builder hung the spare flops that stand where no
  logic stands on tree buffers up to 833 um away (``check_spares``, 43
  flops over 100 um). 33fc825 puts a buffer beside each spare flop that
  the tree clocked from over 80 um away (trial R17 below); it has not run
  through the flow.
- Power rose from 53.29 to 57.85 mW. The spare flops now take the clock
  (310 sinks, some on long wires) and the ECO added 87 cells; the share of
  each was not measured.
- The three pending rows of setup, electrical and antenna had nothing under
  them, which sign-off counts as a failure; they are removed.
- B0's two antenna nets: a metal-only respin adds no diode (trial R18
  below).

.. image:: ninth_r15_final.png

.. image:: ninth_r15_congestion.png

Trial R16: placement estimates under the SPEF
---------------------------------------------

The ECO's first round read +0.052 ns (R14) and +0.203 ns (R15) on its own
changes, and extraction then read them 0.88 ns worse, since the nets it
changes have no wires (``EST-0027``). R16 ran ``estimate_parasitics -placement`` before
reading the SPEF, so that changed nets would be estimated from their
Steiner trees, on R14's routed database at 4 threads. The repair stopped at
once with ``EST-0104`` (inconsistent parasitics state). Not taken.

Trial R17: leaf buffers for spare flops
---------------------------------------

``flow/spare_leaves.tcl`` (33fc825), run on a copy of R15's clock-tree
database and legalized: 47 spare flops were clocked from over 80 um away
and each got a buf_4 beside it, driven from the net that clocked it. A
first try named the buffers ``spare_*``, which ``check_spares`` reads as
spare cells without a role (47 failures); renamed ``clkleaf_spare_*``,
``check_spares`` passed on the result: 310 spare flops on leaves of their
domain, the farthest 71.7 um away. The clock-tree stage now runs it; the
clock slew, timing and power with it have not been measured.

Run R19: the clock tree with spare leaves
-----------------------------------------

``make global_route THREADS=6`` on a clean checkout of cb4884a in a new
work folder, so that synthesis, placement, the clock tree (with
``flow/spare_leaves.tcl``) and global routing ran from the committed files.
The tree stage added 47 leaf buffers (``cts_tree`` 51 s, against 16 s in
R15). After the tree the flow read setup +0.058 ns and hold +0.051 ns; at
global route, 504 overflow (R15: 477), setup -0.294 ns (TNS -2.063) and
hold -0.031 ns before any repair there (R14's global route read -0.341
ns). ``check_spares`` passed on its global-route database: 310 spare flops
on leaves of their domain, the farthest 71.7 um away. Detailed routing, the
ECO and sign-off were not run, so the clock-pin slew is not measured.

.. image:: ninth_r19_global_route.png

.. image:: ninth_r19_congestion.png

Trial R18: jumpers for B0's antenna nets
----------------------------------------

On B0's routed database of R15, ``repair_antennas -jumper_only`` found the
two nets and inserted nothing (the routing source there is the detailed
route), and a detailed route left both. In B0's ECO, run between its
incremental global route and detailed route, the repair found both nets,
and the detailed route then stopped with ``DRT-1231`` (pin
``spare_clk_149_mux/A1`` without an access point). Not taken; B0's
antenna stays open.

Views
-----

The corrected line of the closing guide (write each corner's timing view
in a session of its own, since with several corners loaded the fast view
gets the slow delays) is how ``make views`` has run since release 1.0: one
``openroad`` session per corner. Release 1.0's A0 views show it:
``cs_data[0]``'s clock-to-output starts at 1.779 ns in the slow Liberty,
1.129 ns in the typical one and 0.763 ns in the fast one.
