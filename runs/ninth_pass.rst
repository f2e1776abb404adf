Ninth pass (R13 to R16)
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

RESULTS_R15
