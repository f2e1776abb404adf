Eleventh pass (R24 and R25)
===========================

Release 1.1 (run R23) sent a precinct that fits no setting at s = 399. The
rates run's full-scale precinct at every gain 15 went out in 16,360 bytes
and turned round in 4,459 cycles against 3,500 (design review L2). The
change after release 1.1 sends such a precinct blank (52 bytes, header
Q = 31) and codes the next one without prediction. It is in b4f98fa and
d56da34 (RTL, model, programs, testbench), b9a6cb2 (a better test for a
mutant drawn on the changed RTL) and 9292231 (documents). This pass runs
the flow on it: trial R24 to see timing early, and run R25, the release
run from a clean checkout.

Function before the flow
------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on b9a6cb2:
bench 16 of 16 items, coverage 99.7% of lines and 99.0% of branches,
mutants 28 of 30 and 18 of 20 in control logic. On d56da34 the draw had
held a fifth survivor:

.. code-block:: text

   survivor 32 (all): rtl/xs_input.sv:103: '!in_order' inverted in
   'transfer_valid && mid_precinct && !in_order', in the logic of u_input.abort

With the inversion, an out-of-order transfer inside a precinct no longer
clears the input unit's band, group and beat. A following row-0 precinct
then starts from the stale position only when the error came inside band 0
of the same row, which no run did. The order run now sends six groups of a
row 0 with the sixth in band 1, then the same row from its start. On a
copy of the RTL with the inversion the order run fails at cs word 920
(expected ``00077c07``, got ``0006f807``); the four survivors listed in the
README are those of release 1.1.

The testbench's worst turnaround over its twelve runs is 3,424 cycles
(rates, precinct 12). The blank precincts (rates 5 and 13) take 918.

Trial R24
---------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on d56da34 in a work
folder of its own, started at 06:49. Its flow inputs differ from R25's only
in ``flow/eco.mk`` (at most four ECO rounds against six), and its stages
through global routing gave the same reports as R25's. Its ECO closed in
four rounds, the fourth repairing nothing, so R25's allowance of six rounds
changed nothing, and the two ECO reports are equal line for line.

A0's sign-off passed (SIGNOFF PASS, 29 passed; setup +0.190 ns, hold
+0.050 ns). B0's sign-off was killed by the kernel's out-of-memory handler
at 09:16 (``Out of memory: Killed process 27412 (python3)``, 8.3 GB
resident), while R25's stages ran beside it, so R24's make exited 1 and
B0 was not judged in R24.

Run R25: the release run
------------------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on 4bdba05 from a clean
checkout, with ``build/`` empty, started at 07:22. Every stage ran. Stage
times: synthesis 43 s, placement 203 s, repair 132 s, clock tree 78 + 655 s,
global route 101 s, detailed route 1,572 s, ECO 3,317 s (R24 beside it).

.. code-block:: text

   synthesis        56,829 cells (sign-off's count; 57,261 at R23), 52,575 without buffers and ties
   floorplan        core 2,180.16 x 1,678.32 um, die 2,200.32 x 1,701.00 um (as R23)
   repair           setup +0.055 ns (placement parasitics)
   clock tree       setup +0.036 ns, hold +0.046 ns
   global route     setup -0.392 ns (TNS -2.884), 444 overflow (374 where the capacity is zero)
   detailed route   0 violations, 8 antenna nets
   ECO round 1      extracted -0.739 ns (TNS -29.60); 55 electrical misses, 41 buffers;
                    antenna 24, 3, then 0 nets
   ECO round 2      extracted -1.969 ns (TNS -4,602.73); 44 misses, 25 buffers; antenna 11, 0
   ECO round 3      extracted -0.526 ns (TNS -1.05); 1 miss, 1 buffer; antenna 0
   ECO round 4      extracted +0.186 ns, hold +0.054; nothing to repair
   reset-x          PASS
   check_floorplan  passed: utilization 52.9%, logic regions 55.2 to 65.2% (mean 62.6%),
                    channels 36.9 to 40.3%, channel widths 137.9 to 138.9 um
   check_spares     passed: 310 spare flops on leaves of their domain, the farthest 76.0 um away
   scan shift A0    8 of 8 chains (1,201 to 1,202 on clk, 561 on pclk)
   b0_eco           25 + 19 spare gates, 5 spare flops, 103 nets routed again; antenna lift
                    round 1: b0_eco_no_fit_t3 (Metal3), then 0 nets
   b0-xor           PASS: 0 differences on 5 layers
   scan shift B0    8 of 8 chains (1,201 to 1,203 on clk, 565 on pclk)

Setup at global route was 0.113 ns worse than R23's (-0.279 ns). The worst
path is the packer's count path as before
(``u_packer/u_count/u_beats/read_index`` through the beat queue's read
multiplexer to ``u_packer/u_count/code_values[11]``), which the ECO
repairs. The ECO's second round read -1.969 ns on the extraction of the
first round's result, with TNS of -4,602.73 ns. The stage does not print
the path behind that figure, so its endpoint was not read. Among the 44
electrical misses of that extraction were slew misses at three branches of
the scan-enable tree (``scan_en_tree_3_9``, ``3_10`` and ``3_17``), which
the round buffered, and its timing repair then started at -0.624 ns on 863
endpoints, the worst a clock gate's scan enable
(``g_lane[4].u_gate/u_cell/SCE``). The flow leaves ``scan_en`` free in
func mode, while sign-off holds it at 0 there, so such paths are timed by
the flow alone. The second round repaired them, and the third and fourth
closed setup.

Sign-off of R25
---------------

.. code-block:: text

   signoff A0       SIGNOFF PASS: 29 passed; frozen, rebuilt, levels, faults, record not applicable
   signoff B0       killed at 09:38 (Out of memory: Killed process 2105 (python3), 8.6 GB resident),
                    after 25 checks had passed; run again from 09:48: SIGNOFF PASS: 30 passed;
                    rebuilt, levels, faults, record not applicable
   make signoff     exited 1 (B0's killed sign-off); every other step passed
   --release A0     SIGNOFF PASS: 30 passed, record compared
   --release B0     SIGNOFF PASS: 31 passed, frozen and record among them

A0's figures, with each path group's worst slack from the sign-off's
timing reports (TNS 0 in every group, mode and corner):

.. code-block:: text

   setup, func      slow: clk +0.190, pclk +2.787, path delay +5.832, recovery +2.569;
                    typical clk +1.762, pclk +6.155; fast clk +2.540, pclk +7.992
   setup, shift     slow: clk +25.201, pclk +22.787, path delay +2.682; typical path delay +4.821;
                    fast +6.031
   hold             fast +0.050, typical +0.118, slow +0.231 (func and shift alike)
   electrical       0 misses; worst slew 0.5913 ns (limit 0.5952) at count table 1's A_DIN[28],
                    capacitance 295.8 fF (300) at a lane-5 result flop, fanout 8 (8)
   clocks           clock-pin slew 68.2 ps (150); port skew clk 0.236, pclk 0.145 ns (slow)
   routing          0 violations, 0 shorts, 0 opens; antenna 0 nets
   DRC, LVS         862 rules, 0 violations; LVS 338,352 instances, 74,943 nets, 228 ports
   IR drop          VDD 0.072%, VSS 0.051%
   power            58.33 mW on the workload (typical corner)
   goals            worst turnaround 3,424 cycles (3,500), search 793 (1,440), input stall 0 (0),
                    die 3,742,744 um2 (3,705,000 to 3,742,800), aspect 1.294 (1.28 to 1.32)
   coverage         99.7% of lines, 99.0% of branches; mutants 28 of 30, 18 of 20 in control

B0's figures: setup at the slow corner clk +0.188, pclk +2.797, path delay
+5.826 ns (func); typical clk +1.763, fast clk +2.541; shift, slow, clk
+24.957, pclk +22.797, path delay +2.681. Hold fast +0.050, typical +0.118,
slow +0.231 ns. ``frozen`` found 0 changes of placement, base layers,
pins, pin order and outline; ``equiv`` proved 8,976 registers and 69
outputs; LVS compared 338,352 instances; power 58.36 mW.


.. image:: eleventh_r25_final.png

R25's final database (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``): the floorplan of R23, with the same
regions, channels and spare clusters.

.. image:: eleventh_r25_congestion.png

R25's global-route congestion (``scripts/congestion_map.py`` on
``reports/congestion.rpt``): the overflow lies over the bank row, 374 of
the 444 where the capacity is zero, as in R23.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R23 (release 1.1)
     - R25 (release 1.2)
   * - cells at synthesis (sign-off's count)
     - 57,261
     - 56,829
   * - setup, func, slow corner (clk)
     - +0.164 ns
     - +0.190 ns
   * - setup at global route
     - -0.279 ns
     - -0.392 ns
   * - ECO rounds, extracted before each
     - -0.973, -0.665, -0.477, +0.164
     - -0.739, -1.969, -0.526, +0.186
   * - hold, fast corner
     - +0.048 ns
     - +0.050 ns
   * - global-route overflow
     - 462
     - 444
   * - cell area, utilization
     - 1,199,364 um2, 52.8%
     - 1,200,728 um2, 52.9%
   * - worst slew, capacitance
     - 0.588 ns, 294.9 fF
     - 0.5913 ns, 295.8 fF
   * - clock-pin slew
     - 63.4 ps
     - 68.2 ps
   * - IR drop VDD, VSS
     - 0.083%, 0.088%
     - 0.072%, 0.051%
   * - power (A0, B0)
     - 58.21, 58.24 mW
     - 58.33, 58.36 mW
   * - worst turnaround over the bench runs
     - 10,960 (overrun, counted from the last group; 4,459 in rates)
     - 3,424 (rates)

What ran and what did not: R25's flow, B0's ECO, the views and every own
check ran once in the clean checkout. B0's sign-off ran twice, the first
killed. R24's B0 was not judged. The release bars ran on R25's databases
in their own output folders; their DRC leaves out the kit's extra rules
(the tool's note for a release of over 10,000 cells), while R25's own
sign-offs ran all 862 rules.

