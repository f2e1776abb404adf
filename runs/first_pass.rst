First full pass
===============

Run R1 took the full design from synthesis through scan stitching and the
clock trees to global and detailed routing. It did not reach GDS, because
the design did not route on its floorplan. Each stage was run with ``make``
at eight threads, detailed routing at fourteen. Slack is at the slow corner for setup and the
fast corner for hold, with the flow's constraints (``scan_en`` free), unless
a line says otherwise.

Scan and placement
------------------

Every flop is a scan flop from the floorplan on. Placement stitches the
chains along the global placement: 1,265 or 1,266 flops in chains 0 to 6
(clk) and 561 in chain 7 (pclk). The scan-shift simulation passes on all
eight chains of the placed database, and fails on chain 3 alone when one of
its flops is taken out of shift.

Three faults of the placement stage were found on the way and fixed:

- Synthesis had tied every scan output to one net, so the first stitch
  gave that net eight drivers. Each scan output now gets a net and a buffer
  of its own.
- Detailed placement moved spare cells off their grid, and 937 of 12,579
  sliding squares lacked a whole cluster. Spares are now placed firm and
  the regions become inclusive after global placement, so nothing moves
  them. The square check then passes on every one of its squares.
- One tie cell drove each constant, up to 1,257 loads across the die,
  which breaks the fanout limit and made the largest net of the design.
  ``repair_tie_fanout`` now gives every load its own tie cell before global
  placement (10,308 cells), and each joins its load's region. Run after
  placement, the same command left detailed placement searching for over
  five minutes, and that run was stopped.

The tie cells took utilization from 53.3% to 56.9% at placement.

Clock trees
-----------

.. list-table:: Clock-tree runs (placement parasitics)
   :header-rows: 1

   * - run
     - change
     - clk latency (ns)
     - free-branch spread (ns)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - C1
     - repeaters every 100 um, SRAM pins at the nearest arrival
     - 3.0 to 3.8
     - 0.8
     - -1.604
     - -2,845
     - +0.050
   * - C2
     - repeaters every 200 um, root buffers at the ports
     - 2.2 to 2.9
     - 0.7
     - -1.517
     - -45.6
     - -0.010
   * - C3
     - SRAM pins balanced, small delay cells, cs_ready held out of hold repair
     - 2.2 to 2.9
     - 0.7
     - -0.203
     - -1.868
     - +0.030
   * - C4
     - C3 with port buffers and a tie cell for each load
     - 2.2 to 2.9
     - 0.7
     - -0.219
     - -1.749
     - +0.049

In C1 the trunk had 19 levels of ``sg13g2_buf_8``, and the clock port's
driver carried a wire of about a millimetre to the root buffer
(``clk (in)`` 0.567 ns, slew 0.65 ns)::

   0.567    8.900 ^ clk (in)
   0.305    9.205 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
   ...
   0.489   11.780 ^ clkbuf_leaf_519_clk_regs/X (sg13g2_buf_8)

Repeaters every 200 um and root buffers moved to their ports took the
latency down by about 0.9 ns. The free branch still spreads over 0.7 ns,
from the bank channels (latest) to the middle of the north band.

The worst path of C1 and C2 ran from ``cs_ready`` through a delay cell that
hold repair had put on the port's net, 1.46 ns at the slow corner, while the
miss it mended was 0.015 ns at one flop::

   0.452    7.041 ^ cs_ready (in)
   1.462    8.503 ^ u_packer/hold9099/X (sg13g2_dlygate4sd3_1)
  -1.517   slack (VIOLATED)

Hold repair now leaves out the two larger delay cells and ``cs_ready``,
whose short paths are left to an ECO on the routed database.

The SRAM clock pins were moved from the nearest arrival to the tree net
that balances read and input slack. Read slack at C1 ranged from -0.226 ns
(bank 0) to +0.781 ns, with address slack down to +0.138 ns. Banks 0 and 4,
at the west end of the row, find no earlier tree net within reach, and
their read paths stay the tightest.

Global routing
--------------

The first global route, G1 (adjustments 0.65, 0.5 and 0.15, macro
extension 2), did not converge: after 13 extra iterations at about 40 s each it was
stopped. One pass without extra iterations (G2)::

   Metal2   318124  266719   83.84%   2 / 40 /  74310
   Metal3   464917  439491   94.53%  52 /  1 / 172304
   Total   1662576 1216044   73.14%  82 / 57 / 422014
   Total wirelength: 10403467 um

About 83% of that overflow sat in global-route cells of no capacity at the
macros' pin edges, which the macro extension had closed. Without it the
overflow halved, and with no adjustment at all it was still 243,495, in
the north band (up to 3,700 per 200 um square) and along the bank channels.
The wire demand, 10.4 m at global route, is beyond what four routing layers
carry over the free core at 57 to 60% density, so this pass routes with
overflow left (G3: 5 extra iterations, adjustments 0.3, 0.25 and 0.1) and
without timing repair at global route, where detours made the slack
meaningless (-6.259 ns, TNS -3,620 ns).

Detailed routing
----------------

Detailed routing started from that global route with plain fill placed
first, at 14 threads, stopped after its first iterations
(``DROUTE_END_ITER`` = 1, which still runs iterations 0 and 1). Iteration
0 took about 65 minutes and ended with 846,936 violations. Iteration 1 rose
to 1.25 million, and it was stopped at half way, 85 minutes into the stage,
since it could not converge on this global route::

   Completing 80% with 846936 violations.
   Completing 10% with 1251607 violations.
   Completing 50% with 1218915 violations.

No routed database, GDS or sign-off report exists from this pass, so the
routing, antenna, parasitic timing, power, IR-drop, DRC and LVS figures of
the targets are not measured. The sign-off command was not run on a routed
database.

Diagnosis and next run
----------------------

The block does not route on this floorplan. The wire demand at global
route (10.4 m, 12.7 m after the detours) meets about 67% average usage
over the free core, and the overflow lies in the north band, where the
count buses cross from the tables to the eight lanes, and along the bank
channels. The first pass also placed at 56.9% and ended the clock tree at
62.3% utilization, against the specification's 53%, because the tie cells
(10,308), the port buffers, the clock trees (about 2,100 buffers) and the
hold and repair buffers were not in the floorplan's estimate.

The outline is therefore fixed at RTL freeze from the measured area (see
the README), which brings the final utilization to 53%. The next pass
starts from that outline and judges routability at global route before
any detailed routing: overflow by region from the congestion report, the
count-bus bundles in the north band, and the channel mouths.

.. list-table:: Figures of this pass
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - std-cell area (um2)
     - utilization
   * - placement (place.odb)
     - -7.065
     - not reported
     - -0.475
     - not run
     - 1,152,238
     - 56.9%
   * - timing repair (placed.odb)
     - -0.916
     - not reported
     - -0.475
     - not run
     - not reported
     - not reported
   * - clock tree and repair (cts.odb)
     - -0.219
     - -1.749
     - +0.049
     - not run
     - 1,259,896
     - 62.3%
   * - global route, no repair
     - -6.259
     - -3,620.3
     - -0.524
     - 262,327
     - 1,259,896
     - 62.3%
   * - detailed route
     - not measured
     - not measured
     - not measured
     - 846,936 router violations after iteration 0
     - not measured
     - not measured

Placement and repair slack use ideal clocks, the others propagated clocks,
all with placement or global-route parasitics and the flow's constraints.
The clock-tree hold figure leaves out the short paths from ``cs_ready``,
which hold repair skips (-0.015 ns before repair).
