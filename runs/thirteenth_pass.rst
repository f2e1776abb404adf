Thirteenth pass (R30a to R33)
=============================

Release 1.3 (run R29) signs off, but only after its routed ECO: global
route read -0.510 ns at the slow corner with 465 overflow, the routed and
extracted database -1.307 ns, and three ECO rounds closed it at
+0.135 ns. This pass brings sign-off's figures forward to the stages
before the ECO, as the plan's closure before the routed ECO asks. Only the
constraints and the flow change; the RTL, outline, macros, floorplan
regions and function are release 1.3's, and the testbench and B0's bench
files stay locked. Trials R30a to R30c tried the new stages on R29's
databases; run R31 is the release run.

Measurement on release 1.3
--------------------------

Every figure in this section is from R29's databases (commit 8dded14),
before any change.

Overflow at global route
~~~~~~~~~~~~~~~~~~~~~~~~

R29's global route ended with 465 overflow: 453 on Metal5, 8 on Metal3
and 4 on Metal4. ``scripts/congestion_areas.py`` on its congestion report
puts 451 of it over the banks, 370 of that in gcells whose capacity is
zero, all horizontal, and almost all on the coefficient store's nets:

.. code-block:: text

   area     horizontal  vertical  at zero capacity
   bank4            93         0                64
   bank1            89         0                62
   bank5            79         0                64
   bank2            79         4                68
   bank6            53         0                53
   bank3            58         0                58
   bank7             1         0                 1
   bank0             0         0                 0

The zero capacity does not come from the grid. The gcell from
(676.8, 93.6) to (684.0, 100.8) um over bank 1 is reported with capacity 0
and holds no Metal5 shape at all, only a TopMetal1 strap; the banks' via
stacks (Metal4 to TopMetal1, 2.2 by 2.81 um on each supply pin under a
strap) cover about a third of the Metal5 tracks at each strap. The cause
is global route's rule for macros: it blocks its top routing layer over
any macro whose obstructions reach the layer just below, to keep a via
from landing there. The banks obstruct Metal1 to Metal4, and Metal5 was
the top layer, so Metal5 was blocked over every bank. With TopMetal1 as
the top of the range and given no capacity, the same database reports
929,883 Metal5 resources before adjustment instead of 703,410, and its
global route ends with 34 overflow instead of 465 (trial R30a).

Nets whose guides cross the banks, from the guides of R29's
``global_route.odb`` (``scripts/bank_guides.py``, each bank less 8 um on
every side, so that pins on its edge do not count):

.. code-block:: text

   bank    nets  Metal5 um
   bank0      0          0
   bank4     63     11,025
   bank1     63     11,088
   bank5     63     11,088
   bank2     64     10,881
   bank6     50      8,800
   bank3     48      8,448
   bank7      2        352

Slack at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~

R29's ``build/route*.spef`` are the ECO's last extraction of
``eco.odb``, not of ``route.odb``, so ``route.odb`` was extracted again
with ``flow/extract.tcl``'s commands.

.. code-block:: text

   stage                          parasitics                       WNS (ns)   TNS (ns)
   global route, before repair    estimate, nominal RC                -0.510     -2.518
   routed (route.odb)             extraction, nominal                 -0.547     -4.691
   routed (route.odb)             extraction x1.12 / x0.88            -1.307    -32.302
   ECO round 1, before repair     the flow's scaled extraction        -1.307    -32.303
   final (sign-off)               sign-off's SPEF                     +0.135      0.000

Global route and the nominal extraction differ by 37 ps. The scaling
alone moves the worst slack by 0.760 ns, as R11's split (-0.314, -0.325,
-0.787 ns) showed.

Electrical margins
~~~~~~~~~~~~~~~~~~

``scripts/electrical_margins.tcl`` on R29's final database with sign-off's
parasitics, against a design transition of 1.0 ns and a 10% margin:

- 1,189 data nets have a slew over 1.0 ns at the slow corner, 345 of them
  over 1.5 ns and 28 over 2.0 ns; 614 are in the coefficient store. The
  worst is ``u_coef_store/channel0[32]`` at 2.388 ns, a nand2_2 into one
  load over the bank row's read wires.
- 36 pins are within 10% of a limit of their own (20 capacitance, 16 slew,
  all at the slow corner). The worst are ``u_count_store/capture[46]`` at
  297.4 of 300 fF and bank 6's ``A_ADDR[6]`` at 0.5815 of 0.5952 ns, the
  pins that sign-off's own reports name.

The script fails with exit 1 on that database, passes at a margin of 0
against Liberty's 2.507 ns (the limits sign-off holds in R29), fails again
at a margin of 0.5, and stops with exit 2 on a missing or mismatched SPEF
(1,276 read_spef warnings for ``route.odb`` with ``eco.odb``'s SPEF).

The scan-enable proxy
~~~~~~~~~~~~~~~~~~~~~

``time_scan_paths`` timed scan_en as a 120 MHz input with 3.3 ns of delay
in func. Its cost in cells is small: the fanout tree of scan_en holds
1,295 buffers (12,840.5 um2), of which 1,294 are the port buffer and the
tree that ``flow/signal_trees.tcl`` builds and keeps dont_touch until
global route, and one (``fanout15901``, a buf_1 on four lane gates' test
enables and three flops) was added by the ECO. Two flops on the tree were
upsized in the ECO. With the proxy on the scaled routed database the worst
path through scan_en is +0.578 ns, at ``u_count_skid_gate``'s test enable,
against a design WNS of -1.307 ns, and no ECO round reported a worst path
through scan_en. What the logs do not tell is whether those three changes
were made for the proxy's paths, and how much effort repair spent on them
before routing; no stage records repair per path.

The change
----------

Constraints per mode. Every session reads one of the two SDCs that
sign-off reads, and nothing else that times a path: the scan-enable
proxy is gone. ``repair_hold`` still sets the dont_use of the two larger
delay cells and the hold exclusion on cs_ready, and lifts both before it
returns. Hold in shift is repaired in a session of its own after the tree
stage and after global route (``flow/shift_hold.tcl``) and in each ECO
round (``ECO_MODE=shift``): each scan input (SCD, SCE) that misses gets one
``sg13g2_dlygate4sd1_1`` in front of it, and ``check_scan_branch`` stops the
stage if a new cell drives anything but scan inputs, or buffers that lead
only to them. Func is timed again in the next session, and each stage
appends both modes' worst setup and hold at each corner to
``reports/modes.txt`` (``flow/mode_report.tcl``).

Estimates at sign-off's scaling. ``set_corner_rc`` takes the platform's
layer and wire RC and sets them per corner with the capacitance times 1.12
(slow) and 0.88 (fast), in the placement, repair, tree, global-route and
ECO sessions.

Global route over the banks. Global route's range ends at TopMetal1 with
no capacity there (``set_route_layers``), so that Metal5 is no longer the
top layer that global route blocks over the banks; the detailed router
takes Metal2 to Metal5 (``set_routing_layers``, since its own layer options
are withdrawn, DRT-0509). Repair runs again at global route on its
estimate (slew and capacitance 15% inside, setup 0.2 ns inside), and the
whole design is routed again after it.

Design transition and margins. Both SDCs set a maximum transition of
1.0 ns on the design. The repair before routing aims 40% inside the
capacitance limits and, after trial R33, 20% inside the slew limits. SRAM
inputs 150 um or more from their drivers get a buffer beside the pin (two
in R31). The ECO ends a round only when setup, hold in both modes, the
1.0 ns transition and 10% on every slew and capacitance limit are met
(``sta::max_slew_check_slack_limit`` and its capacitance twin at 0.10 or
more), and repairs 15% inside. ``scripts/electrical_margins.tcl`` checks the
final databases of A0 and B0 in ``make signoff``.

Trials on R29's databases
-------------------------

Trial R30a: global route with Metal5 open over the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R29's ``cts.odb`` was routed globally with the flow's adjustments and
TopMetal1 added to the top of the range at no capacity, and nothing else
changed (the scan-enable proxy still on, nominal RC, as R29's own stage):

.. code-block:: text

                      R29 stage   trial R30a
   Metal5 resources     703,410      929,883   (before adjustment)
   overflow                 465           34   (Metal3 12, Metal4 17, Metal5 5)
   wire length (um)   6,313,629    6,228,288
   WNS (ns)              -0.510       -0.326
   TNS (ns)              -2.518       -3.236
   hold WNS (ns)         -0.246       -0.161

The overflow over the banks went away with the change alone, and the
estimate gained 0.184 ns, since the bank-row nets no longer detour round
the banks. No net had to move off them.

Trial R30b: the new stages on R29's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage (``flow/cts_repair.tcl``, ``flow/shift_hold.tcl``) and the
global-route stage ran on copies of R29's ``cts_tree.odb`` with the change's
first forms. They found four faults, each mended before the release run:

- With the 1.0 ns design transition and the 40% pre-route margin, the
  tree's repair found 2,826 slew and 13 capacitance violations and put in
  2,043 buffers (R29's tree stage: 3). A full run does this at the
  placement repair instead.
- Hold in shift, repaired with ``repair_timing -hold``, put delay cells in
  front of func paths twice: first on ``u_count_store/lb_tops[25]``'s D pin,
  then, with every other endpoint excluded, ahead of func hold buffers
  (``u_count_store/hold17677``, ``hold17669``) whose loads include data
  pins. ``check_scan_branch`` stopped the stage both times. Shift hold is
  now mended by one delay cell in front of each scan input that misses,
  made in the database since ``insert_buffer`` stopped there in the
  legalizer (SIGFPE in ``Opendp::pointOffMacro``).
- Repair at global route with the incremental route opened around the
  legalizer failed (DPL-0036 on 97 of 282 cells legalized again inside
  their regions); opened ahead of the repair, the first ``repair_design``
  had not ended after 8 minutes. The whole design is now routed again
  after the repair. The repair reached +0.056 ns on the first route, and
  the next two routes read -0.065 and -0.125 ns, so the repair's setup
  margin at global route is 0.2 ns.
- The detailed router takes its layers from ``set_routing_layers``
  (DRT-0509 for ``-bottom_routing_layer``), so the ECO sets Metal2 to
  Metal5 before routing, after its incremental global route.

Trial R30c: the ECO's shift session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's shift session ran on R29's ``eco.odb`` and its SPEF, once as it is
(shift hold +0.051 ns, no repair) and once with a hold margin of 0.06 ns:
it put 4 delay cells in front of scan inputs, routed 15 nets again, and was
stopped in detailed routing once that had started (3,000 pins accessed,
five violations at 50% of the first pass), since the rest of the round is
release 1.3's code.

Run R31: the first release attempt
----------------------------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on 1204349 started at
03:27 in a clean checkout with ``build/`` empty and nothing else running.
Its stages through global route met the targets of sections 3 and 4 of
the plan's change, but detailed routing took 64 minutes and 61 passes and
left one Metal5 short, and the ECO's first routing left eight. The ECO's
first round was in its antenna repair at 06:00, when the run was stopped:
at that pace the run could not have reached sign-off and the release
checks within the session, and trial R32 had been started beside it at
05:25, so it could no longer count as a release run.

.. image:: thirteenth_r31_route.png

R31's detailed-routed database (``route.odb``). The congestion map of its
last global route (``scripts/congestion_map.py``; purple where the
capacity is zero):

.. image:: thirteenth_r31_congestion.png

Stage by stage
~~~~~~~~~~~~~~

Worst slack and TNS in ns from ``reports/modes.txt`` (placement at ideal
clocks, later stages propagated; every estimate at sign-off's RC scaling):

.. code-block:: text

   stage          mode   setup slow  TNS slow  hold slow  setup fast  hold fast
   repair         func       +0.026     0.000     -0.534      +2.593     -0.228
   repair         shift      +4.718     0.000     -0.534      +6.375     -0.228
   cts            shift      +4.719     0.000     +0.159      +6.375     +0.027
   cts            func       +0.115     0.000     +0.159      +2.489     +0.027
   global_route   shift      +5.413     0.000     +0.160      +6.986     -0.093
   global_route   func       +0.047     0.000     +0.160      +2.520     -0.093
   routed, extracted (ECO round 1, func)
                  func       -0.194    -0.304     -0.024 (worst of both corners)

Against R29:

.. code-block:: text

                                   R29 (release 1.3)   R31
   global route, slow WNS           -0.510 (nominal)    +0.047 (scaled)
   global route, TNS                -2.518              0.000
   routed and extracted, scaled     -1.307 / -32.302    -0.194 / -0.304
   gap, global route to routed       0.797               0.241
   global-route overflow             465                 200
   detailed route                    25 min, 0 left      64 min, 1 Metal5 short left
   ECO round 1 repair                -                   32 slew misses over 1.0 ns, 95 cells, 1,522 nets routed again

The routed and extracted slow-corner slack is within 0.25 ns of global
route's estimate, and global route met setup before detailed routing
(TNS 0). Hold at global route was -0.093 ns at the fast corner in both
modes, on data and scan-data pins of banks 2 and 6's registers, which
repair at global route did not mend (RSZ-0064).

At the placement repair the 1.0 ns design transition with the 40% slew
margin found 3,006 slew and 197 capacitance violations and put in 3,394
buffers and resized 2,277 cells (R29: 563 and 414, 805 buffers, 343
resized). The design area at global route was 2,623,906 um2 against
2,569,841 in R29, 54,065 um2 more cell area, which would put the final
utilization about 2.5 points above R29's 52.2%, over the bound of 53.2%.
The tree stage added 157 hold cells (R29 315), no shift hold cell and 2
SRAM input drivers. Global route: -0.272 ns and 216 overflow before repair,
+0.123 ns after it, +0.145 ns on the fresh route, then 13 shift hold cells
and the last route, 200 overflow.

Overflow at global route
~~~~~~~~~~~~~~~~~~~~~~~~

Of the 200 overflow, 168 is vertical in the top gcell rows of banks 5 and 2
(y 748.8 to 799.2 um), 159 of it where the capacity is zero. There, nets of
the coefficient store that come down from the middle units reach Metal5
tracks over the two middle banks by Metal4 in gcells that the banks'
obstruction covers. The rest: 14 in banks 4 and 1 and 14 in banks 6 and 3,
4 beside the count tables' pins, 2 in the channels and 6 elsewhere. The
guides over the banks (``scripts/bank_guides.py`` on R31's
``global_route.odb``, each bank less 8 um on every side), against R29's
table above; the Metal4 lengths are the dips into the top rows of banks 5
and 2:

.. code-block:: text

   bank    nets  Metal4 um  Metal5 um
   bank0      0          0          0
   bank4    245          0     44,450
   bank1    246          0     44,880
   bank5    167        656     29,011
   bank2    167      1,392     27,392
   bank6    147        104     26,879
   bank3    144         46     26,238
   bank7     21          0      4,752

Detailed routing
~~~~~~~~~~~~~~~~

The router started from 28,323 violations (R29 25,273) and fell more
slowly: 1,016 after the third pass against R29's 76, 533 after the
eleventh, all of them on Metal5 (509 shorts, 24 spacing), and one short
from the 56th pass on, between ``u_coef_store/net15813`` and ``net15852``
at (1093.5, 771.0) um over bank 2. The antenna repair's routing ended with
the same short. The ECO's first routing of its 1,522 nets ended after 63
passes with eight Metal5 shorts.

The cause is the capacity that global route sees over the banks. Each
TopMetal1 strap drops a via stack onto every supply pin of its own net, and
the banks' pins alternate VDD and VSS every 5.62 um, so a Metal5 track
crosses a bank only in the 2.81 um between pins, about 45% of the tracks,
while global route counts each gcell's own tracks and sees 70 to 85% of
them. Trial R32 gives Metal5 over the banks half its capacity.

Trial R32: half the Metal5 capacity over the banks
--------------------------------------------------

R31's ``cts.odb`` was routed globally and in detail again with Metal5 over
each bank given half its capacity (``ADJUST_METAL5_BANKS`` in
``flow/route.mk``, a region adjustment in ``route_globally``), at six
threads, beside R31's ECO. A first form set the adjustment at each route
of a session, where region adjustments add up: the session's second route
read 867 overflow at a quarter of the capacity. It is now set once a
session. The last route of the stage, in the shift session with one
adjustment, is the one that detailed routing used.

.. code-block:: text

                                     R31           trial R32
   overflow, first route             216           235
   overflow, last route              200           180
     vertical, banks 5 and 2 top     168           119
     horizontal over the banks         8            42
   setup at global route, slow      +0.047        +0.127
   hold at global route, fast       -0.093        -0.305
   detailed route, violations after
     pass 0                        28,323        26,574
     pass 1                         5,824         4,976
     pass 3                         1,016           154
     pass 4                           918            83
     end                          1 after 61    0 after 22
   detailed route, time             64 min at 8 threads, 29 min at 6 threads

The guides over the banks fell by about a fifth (Metal5 over bank 1 from
44,880 to 36,614 um, over bank 2 from 27,392 to 21,769 um, 209 and 133
nets). The router's Metal5 shorts went with the capacity that global route
no longer promises. Hold at global route is worse, on the same bank
registers, and is left to the ECO.

Trial R33: the slew margin before routing
-----------------------------------------

The repair at placement ran on R31's ``place.odb`` at three slew margins
(capacitance 40% in each), at six threads:

.. code-block:: text

   slew margin   slew violations  buffers  resized  design area (um2)  setup at placement
   40% (R31)               3,006    3,394    2,277          2,562,384              +0.026
   20%                     1,997    2,431    1,656          2,546,890              +0.085
   0%                      1,301    1,838    1,125          2,535,639              +0.075
   R29 (2.5 ns)              563      805      343          2,510,486              +0.056

Even at no margin the 1.0 ns design transition adds 25,153 um2 at
placement, about 1.1 points of utilization on R29's 52.2%. Main uses 20%,
and the chain from there (tree, global route with half the Metal5 capacity
over the banks) gave:

.. code-block:: text

   stage          mode   setup slow  TNS slow  hold slow  setup fast  hold fast
   repair         func       +0.085     0.000     -0.534      +2.600     -0.228
   cts            func       +0.038     0.000     +0.155      +2.522     +0.021
   global_route   func       +0.111     0.000     -0.106      +2.496     -0.398

with 185 overflow and a design area of 2,609,402 um2 at global route
(R31 2,623,906, R29 2,569,841). The repair at global route mended hold to
+0.051 ns on the first route, but each fresh route moved the clock nets'
wires and with them the hold slack: the shift session found -0.534 ns and
put 74 delay cells in front of scan inputs, and func read -0.398 ns after
the last route.

Trial R32's ECO
---------------

R32's routed database (0 router violations, 3 antenna nets) went on to the
ECO at six threads. Its first round read -0.148 ns and TNS -0.333 ns on
the scaled extraction, 0.275 ns under global route's +0.127 ns, and hold
-0.177 ns (-2.799 ns TNS) at the fast corner; it found 40 slews over
1.0 ns, added 220 cells and routed 2,554 nets again.
Its routing fell from 11,698 violations to 271 after six passes, 241 of
them Metal5 shorts over the banks: the ECO's incremental global route set
no capacity adjustment at all, so it put the new nets over the banks at
full Metal5 capacity. The ECO now sets the global route's adjustments,
the banks' included, before its incremental route; no run has tried that
yet. The trial was stopped at 06:50 in that first routing, so its ECO
rounds, final database and margins were not reached.

Open after this pass
--------------------

- No release run of the change has been made, so A0 and B0 of main are not
  signed off and release 1.3 stays the last release. Sections 5 to 7 of
  the change (10% margins and the 1.0 ns transition at sign-off, B0's
  spare slews against 1.0 ns, power, clock-pin slew, utilization, DRC,
  LVS, antenna, IR, B0 derived again, release 1.4) are unmeasured.
- The ECO's incremental route with global route's adjustments, and the
  ECO's rounds under the new stop rule, have not run to the end.
- Hold at global route moves with each fresh route of the whole design
  (R33: +0.051 ns on the route that repair read, -0.398 ns after the last).
- The 1.0 ns transition adds 25,153 to 51,898 um2 at placement against
  R29, so utilization is expected over the bound of 53.2%.
- R32's routed and extracted slack was 0.275 ns under global route's
  estimate, over the target of 0.25 ns; R31's was 0.241 ns.
