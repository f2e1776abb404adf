Twelfth pass (R26 to R29)
==========================

Release 1.2 (run R25) draws 58.33 mW on the workload at the typical
corner, 84% of it in the clock tree and the flops. This pass takes the
spare flops off the clock tree and gates the registers that the workload
leaves idle, as the plan's power recovery asks, with the testbench, its
programs and B0's bench files locked. Trial R26 judged the change at
global route in three forms; run R27 is the release run from a clean
checkout.

Measurement on release 1.2
--------------------------

Every figure in this section is from R25's databases and sign-off
folders, before any change: ``scripts/power_split.py`` on sign-off's
per-instance power (``power/instances.tsv``, whose sum equals sign-off's
58.334 mW), ``scripts/clock_branches.tcl`` on A0's final database and
``scripts/gate_duty.py`` on sign-off's activity file. They are the reason
for every RTL change of this pass.

.. code-block:: text

   class                               A0 mW   cells      B0 mW   cells
   SRAM macros                         3.340      10      3.340      10
   clock tree and gates               22.533    2090     22.535    2090
   leaf buffers beside far flops       0.366      91      0.366      91
   flops and latches                  26.199    8971     26.220    8971
   spare cells                         1.493    1860      1.494    1860
   other logic                         4.403   61140      4.402   61140
   total                              58.334  338352     58.357  338352

By unit (mW; tree cells go with the branch that they drive, and the free
trees are split by the units of their sinks):

.. code-block:: text

   unit                 sram    tree   leaf   flops  spare  logic   total
   u_input             0.000   0.479  0.016   0.926  0.000  0.047   1.468
   u_coef_store        2.852   0.000  0.000   5.942  0.000  1.553  10.347
   g_lane[0..6]        0.000   2.413  0.012   3.539  0.000  0.488   6.453
   u_search            0.000   0.000  0.000   3.770  0.000  0.006   3.776
   u_count_store       0.488   0.000  0.000   3.882  0.000  0.438   4.808
   u_packer            0.000   3.119  0.003   5.381  0.000  1.382   9.885
   u_config_sync       0.000   0.000  0.000   1.540  0.000  0.035   1.575
   u_regs              0.000   0.000  0.000   1.202  0.000  0.015   1.218
   spare clusters      0.000   0.000  0.000   0.000  1.493  0.000   1.493
   clk free tree       0.000  15.779  0.307   0.000  0.000  0.000  16.085
   pclk tree           0.000   0.819  0.028   0.000  0.000  0.000   0.847

   free tree cells by the unit of every sink below them (mW, cells)
   clk   mixed 8.124 (366)  spare clusters 1.158 (99)  u_coef_store 3.389 (217)
         u_config_sync 0.448 (30)  u_count_store 1.490 (100)  u_search 1.455 (101)
   pclk  mixed 0.348 (39)  spare clusters 0.022 (8)  u_regs 0.477 (78)

The tree's cells by branch, and the flops behind a gate and on the free
clock:

.. code-block:: text

   branch                   cells leaves  flops  sram gates spares  spare below  only spares
   clk (free)                 914    668   3182    10     9    284          442           99
   g_lane[k].u_gate        92-117  72-93    429     0     0      0            0            0
   u_input_gate                58     47    284     0     0      0            0            0
   u_packer_gate              371    300   1941     0     0      0            0            0
   pclk                       125     98    561     0     0     26           47            8

   flops behind a gate: lanes 3,003, input unit 284, packer 1,941
   flops on the free clock: coefficient store 1,268, count store 833,
   search controller 779, configuration synchronizer 300, register file 559 (pclk)

Each existing gate's enable duty on the workload (sign-off's activity):
lanes 20.5%, input unit 50.7%, packer 53.3%; every test enable 0.

The spare flops take less than the plan counted. Only 107 tree cells
drive nothing but spare flops (1.180 mW, of which 0.222 mW in the 47 leaf
buffers beside spare flops), and the 310 spare flops draw 1.493 mW, so
tying their clock pins saves about 2.7 mW directly. The 442 cells that
reach spare flops and other sinks carry some of their load as well, which
the scripts do not divide out.

Candidate groups of the ungated units, by the duty of their load terms on
the workload run (``scripts/gate_duty.sh``, the locked bench with a probe
bound in, 22,797 clk cycles after reset):

.. code-block:: text

   unit           group                      flops  enable term                                  duty
   search         every register               781  begin, not IDLE, pk_start, prc/pk_done, errors  20.69%
   search         every register               781  state not IDLE alone                         20.58%
   coef store     write holding, 8 banks       584  grp_wr_valid                                 50.59%
   coef store     write holding, each bank      73  g_bank[j].write_new                     6.13 to 6.40%
   coef store     read capture, 8 banks        512  a bank read                                  25.37%
   coef store     read port 0 / 1 output        64  valid0[1] / valid1[1]                25.37% / 23.29%
   count store    write holding, 2 tables      144  write_here and read_issue                     0.29%
   count store    read capture, 2 tables       128  read_issue                                   16.11%
   count store    lane port, first stage        90  fan_load                                     19.19%
   count store    lane port, second stage       90  none (loads every cycle)                     19.19%
   count store    packer port skid ring        328  push                                         12.79%
   config sync    pending set                  224  capture                                       0.00%
   config sync    status word                   65  snapshot                                      6.25%

The groups that pay by the plan's rule (64 flops or more, holding for
more than half the period) are the search controller, each coefficient
bank's write holding register, each coefficient read port's output
register, the count store's holding registers, first lane stage and skid
ring, and the configuration synchronizer's pending set and status word.
The read capture registers stay on the free clock by rule P3, the second
lane stage has no load term, and all eight banks' holding registers
together load in half of the cycles, so each bank was given a gate of its
own.

Trial R26: the change at global route
-------------------------------------

R26 ran the stages through global route in the working build at 8 threads
(12 for R26d's clock tree), with the spare flops tied at placement in every
form. Placement tied 284 to 286 of the 310 spare flops and left 24 to 26
clocked from their port nets, where no logic flop of their domain stood
within 50 um: the strip east of the bank row, the north edge beside the
count tables and the foot of the register strip. ``scripts/check_spares.tcl``
passed on R26d's global-route database (286 tied, the farthest 71.5 um from
a leaf with room; 24 clocked, the farthest 54.4 um from its leaf's driver).

R26a, with every gate of the measurement, read 5,521 overflow at global
route against R25's 444, 3,487 of it where the capacity is zero, and
-0.499 ns. The congestion map shows it across the bank row at the height of
the bank pins. Guides over the banks summed to 322,575 um against R25's
166,340, and the nets that took them were the coefficient store's write
address and data broadcasts: each ran from one buffer to eight cells, one
beside each bank, across all four channels. Synthesis of the gated
coefficient store had split each write-address bit into two nets of eight
sinks, one to the holding registers, which now take the address with no
load mux, and one through an inverter to the bank address logic. Release
1.2 had one net of sixteen sinks, which repair split between the east and
west banks.

.. image:: twelfth_r26a_congestion.png

R26b put a buffer at the top of each channel on every net with sinks in
more than one channel (661 buffers on 219 nets), so that trunks would run
above the bank row. The congestion moved into the channel mouths and above
the middle banks: 7,504 overflow, and -3.048 ns on a bank address path
whose cells legalization had pushed apart.

.. image:: twelfth_r26b_congestion.png

R26c kept the coefficient store on release 1.2's RTL and its ten gates
out: 555 overflow and -0.459 ns, near R25's -0.392 ns and 444. Its B0
netlist edit then failed: the reservation patch found credit's load enable
spread over three state flops, and the no-fit patch took 93 gates against
the limit of 30. The search controller's state register, which the gate's
enable reads, was no longer recoded one-hot by synthesis ("users of
register don't seem to benefit from recoding"), so B0's ``state ==
CREDIT`` and ``state == FINISH`` were decodes of three binary flops. An
``fsm_encoding`` attribute keeps it one-hot (R26d). On R26d's global-route
database B0's netlist edit took 25 gates for the reservation and 20 gates
and 5 flops for the no-fit bit, and joined the clk flop
``u_search/all_fit`` on ``spare_clk_148_flop`` to the leaf
``clknet_leaf_76_search_clk`` behind ``u_search_gate`` (7 sinks before,
19.6 um from its driver), with "patched netlist equals B0".

.. image:: twelfth_r26d_congestion.png

.. code-block:: text

   trial  global route WNS / TNS (ns)  hold (ns)  overflow  zero capacity
   R25    -0.392 / -2.884              -0.102       444        374
   R26a   -0.499 / -6.682              -0.420     5,521      3,487
   R26b   -3.048 / -43.558             -0.668     7,504      4,648
   R26c   -0.459 / -5.350              -0.006       555      not read
   R26d   -0.254 / -2.048              -0.070       466        302

The tree builder hung more free-clock flops on upper tree nets than in R25,
because the free clk net now has fewer, sparser sinks (the count store's
read capture and second lane stage, the synchronizers): R26d's tree has 185
leaf buffers beside flops clocked from over 80 um away, against 91 in R25.
B0's routing of a joined clock pin was tried on a copy of R25's final
database with the tied flops' clock pins moved to their tie nets: its ECO
routed to 0 violations and 0 antenna nets.

Run R27: the release run
------------------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on 4b1d0d5 from a clean
checkout with ``build/`` empty, started at 17:33 with nothing else running.
Stage times: synthesis 49 s, placement 149 s, repair 114 s, clock tree 130
+ 348 s, global route 104 s, detailed route 1,304 s, ECO 2,329 s. Its
stages through global route gave R26d's reports line for line (-0.254 ns,
466 overflow). Detailed routing ended with 0 violations. The ECO closed in
three rounds (extracted -1.658, -0.036 and +0.208 ns before each round's
repair; 51, 5 and 1 electrical misses; 16, 1 and 1 antenna nets, 0 after).
``make signoff`` exited 2 after 138 minutes, and R27 is not a release:

- A0's sign-off: **SIGNOFF FAIL**, 28 passed, failed ``electrical``. The
  only miss is fanout: ``clkbuf_0_config_status_clk/X`` drives 16 loads
  against Liberty's 8, in both modes at every corner. The tree builder
  built the 65-sink branch behind ``u_config_status_gate`` as one root
  buffer over sixteen leaf buffers. The tree stage did not check fanout,
  and repair leaves clock nets alone.
- B0's ECO stopped in its antenna repair. The router, rerouting beside
  B0's nets, had taken ``cfg_data[45]`` (the register file's set into the
  configuration synchronizer, also a scan path that B0's chain splice
  touched) up to Metal5, and the gate of ``u_config_sync/pend_set[45]``
  saw a Metal4 ratio of 205.7 against 200. The repair lifts a long guide
  two layers, and Metal4 has no layer two above it within Metal5, so the
  stage stopped (``no routing layer two above it within Metal5``). B0's
  sign-off, its base-layer XOR and its scan shift then had no database and
  failed. B0's netlist edit before that was as in R26d: reservation 25
  gates (8 inv, 9 mux2, 4 nand2, 4 nor2), no-fit bit 20 gates (5 inv, 13
  nand2, 2 nor2) and 5 spare flops, each joined by metal to a leaf of its
  register's branch:

.. code-block:: text

   u_regs/all_fit_seen            spare_pclk_17_flop  clknet_leaf_41_pclk         pclk            7 sinks before, 18.0 um
   u_regs/no_fit                  spare_pclk_16_flop  clknet_leaf_19_pclk         pclk            7 sinks before, 26.6 um
   u_regs/u_all_fit_sync/q        spare_pclk_20_flop  clknet_leaf_40_pclk         pclk            7 sinks before, 11.8 um
   u_regs/u_all_fit_sync/stage1   spare_pclk_18_flop  clknet_leaf_59_pclk         pclk            7 sinks before, 48.2 um
   u_search/all_fit               spare_clk_148_flop  clknet_leaf_76_search_clk   u_search_gate   7 sinks before, 19.6 um

The project's own checks on A0's final database passed: floorplan
(utilization 52.3%, logic regions 55.3 to 64.7%, mean 62.1%, channels 35.8
to 38.6%), spares (286 tied, the farthest 71.5 um from a leaf with room;
24 clocked, the farthest 54.4 um from its leaf's driver), scan shift
through all 8 chains and the four-state reset simulation.

A0's figures, against R25:

.. code-block:: text

                                         R25                 R27
   power, workload, typical (mW)         58.33               43.35
   setup func slow clk / pclk (ns)       +0.190 / +2.787     +0.170 / +2.529
   setup func typ / fast clk (ns)        +1.762 / +2.540     +1.623 / +2.462
   path delay / recovery, slow (ns)      +5.832 / +2.569     +6.049 / +3.494
   setup shift slow clk (ns)             +25.201             +25.166
   hold fast / typ / slow (ns)           +0.050/+0.118/+0.231 +0.046/+0.083/+0.191
   worst slew, slow (ns)                 0.5913 (0.5952)     0.5907 (0.5952)
   worst capacitance, slow (fF)          295.8 (300)         299.4 (300)
   fanout                                8 (8)               16 (8), one pin
   clock-pin slew, typical (ps)          68.2                121.6 (150)
   port skew clk / pclk, slow (ns)       0.236 / 0.145       0.216 / 0.151
   global route overflow                 444                 466
   detailed route violations             0                   0
   antenna nets, DRC, LVS                0, pass, pass       0, pass (862 rules), pass (340,880 instances)
   IR drop VDD / VSS                     0.072% / 0.051%     0.080% / 0.086%
   utilization, cell area (um2)          52.9%, 1,200,728    52.3%, 1,187,029
   synthesis cells                       56,829              55,804

Setup lost 20 ps at the slow corner and hold 4 ps at the fast one; each
stays within its limit. The worst capacitance (``u_count_store/capture[51]``,
299.4 fF) now lies 0.6 fF under the limit, against 4.2 in R25, and the
worst slew is unchanged in margin. The clock-pin slew rose from 68.2 to
121.6 ps, at ``u_coef_store/g_bank[1].hold_data[19]``: with the search
controller, most of the count store and the configuration synchronizer
behind gates, the free tree keeps 1,552 flops against 3,182 and spreads
fewer leaves over the same area, so its leaves are longer. The bank
clocks keep their lead over their capture registers by the same
construction as in R25. By ``reports/sram_clocks.txt`` at the tree stage,
the capture registers are clocked at 2.71 to 2.91 ns (R25: 2.80 to 3.05),
each bank's branch leaves the tree at 1.13 to 1.33 ns, and the worst
estimated read slack is 1.408 ns (R25: 1.473).

Power by class and by unit, R25 against R27 (sign-off's per-instance power,
whose sums equal each run's figure):

.. code-block:: text

   class                              R25 mW   cells     R27 mW   cells
   SRAM macros                         3.340      10      3.338      10
   clock tree and gates               22.533    2090     15.636    1999
   leaf buffers beside far flops       0.366      91      0.310     185
   flops and latches                  26.199    8971     19.538    8971
   spare cells                         1.493    1860      0.110    1860
   other logic                         4.403   61140      4.421   59996
   total                              58.334  338352     43.354  340880

   unit (tree cells with their branch)      R25 mW    R27 mW
   u_search (flops, own gated tree)          3.776     1.352
   u_count_store                             4.808     2.997
   u_config_sync                             1.575     0.114
   u_coef_store                             10.347    10.338
   lanes (seven)                             6.453     6.323
   u_packer                                  9.885     9.928
   u_input                                   1.468     1.466
   u_regs                                    1.218     1.218
   spare clusters                            1.493     0.110
   clk free tree                            16.085     8.326
   pclk tree                                 0.847     0.792

The enables' duties at gate level on the workload (sign-off's activity)
equal the RTL probe's: search 20.7%, count holding 0.3%, lane fan-out
19.2%, skid ring 12.8%, pending set 0.0%, status word 6.3%; every test
enable 0. The new gates' branches have 150 (search), 88, 84 and 80 (count
store) and 45 and 17 (configuration synchronizer) tree cells, and the free
clk tree went from 914 to 473 cells.

.. image:: twelfth_r27_final.png

.. image:: twelfth_r27_congestion.png

Fixes after R27
---------------

Both misses have fixes on main, neither of which has been through a whole
run yet:

- ``flow/cts.tcl`` shares out the loads of any tree net over eight onto
  buffers of the driver's cell beside them. On the working build's tree
  database no clock net drives more than eight loads after it (the script
  that counted them found ``clknet_0_config_status_clk`` at 16 and
  ``clknet_6_46_0_clk_regs`` at 9 on R27's final database, of which
  sign-off's fanout check counts only the first). Global route then read
  -0.510 ns and 465 overflow, on a coefficient read-select path that the
  ECO has mended in every run so far.
- ``flow/b0_antenna.tcl`` moves a net's guides two layers down when no
  layer two above the failing one exists. B0's ECO on R27's A0 database
  then repaired ``cfg_data[45]`` in its second antenna round (0 nets over
  the ratio) and went on to GDS.

That B0 (trial R27b: R27's A0 database, B0's ECO of 4cef98f, sign-off of
``signoff/xs_coder_b0.toml`` in R27's checkout) was judged by sign-off up
to its long checks. ``frozen``, ``equiv``, ``gatesim``, ``clocks``,
``crossings``, ``antenna``, ``routing``, ``power``, ``ir``, LVS and the rest passed, and
two checks failed besides A0's fanout miss:

.. code-block:: text

   electrical  fanout 2 pins over; clkbuf_0_config_status_clk/X 16, u_search/_08022_/Y 9 (at most 8)
   slack       setup/func/slow: -0.01692 ns, u_search/act_rate[0]/Q to u_search/credit[12]/D, 1 of 18723 endpoints

The first is B0's own: its patch took a load onto a net that already
drove eight. The second is the reservation's borrow chain, which R25's B0
met with +0.188 ns. Neither is mended yet. Its ``mutants``, ``rtl`` and
DRC were still running when they were stopped, so they are not judged,
nor are B0's base-layer XOR and scan shift, which were not run.

Not run, said plainly: a whole ``make signoff`` with the two fixes, the
release bars (``--release``), B0's base-layer XOR and scan shift on the
fixed B0, and the rebuilt B0's own checks. The release script's
``--release`` runs were stopped once ``make signoff`` had failed.

R27's ``--record`` wrote A0's rows of ``runs/signoff.csv`` in its own
checkout. The file on main stays R25's, since R27 was not signed off.

B0's patch mended: trials R28a and R28b
---------------------------------------

Both B0 misses of R27b come from ``flow/b0_eco.tcl``, and 789d617 mends
them. Each trial ran B0's ECO (``make b0_eco``, 8 threads) on R27's A0
database and then sign-off of ``signoff/xs_coder_b0.toml`` in R27's
checkout with every group but ``mutants``, ``rtl`` and ``drc``.

The reservation's borrow chain. R27b's worst path left ``_08058_`` at
5.24 ns and went through nine spares in series, with hops of 95, 70, 95,
73, 239 and 147 um between their clusters, so that four of them drove 49
to 68 fF (a NOR2 of drive 1 took 0.87 ns into 68 fF). The ECO's moves and
swaps had cut only the patch's total wire length. They now judge a choice
first by the patch's longest path, counted as the wire along it plus 80 um
for each stage, and then by the total. From the ECO's log (R28a and R28b
alike, as the choice comes before any wiring):

.. code-block:: text

   spare choice: longest path 2507 um and wire length 10110 um after the nearest choice,
                 1652 um and 7576 um after 4 passes of moves and swaps (a stage counted as 80 um)

R27b's choice had reached 7,872 um of wire; its longest path was not
logged.

The fanout of nine. The reservation reads ``reserve_enable_n``, A0's
``u_search/_03530_``, the output of an inverter of ``state[4]`` that
already drove eight loads, and that net has no buffer tree to share
them. In R28a the ECO copied the driver into a spare inverter whose input
joined the tree of ``state[4]``; that tree had four free slots for five
new loads, and ``u_search/fanout12754`` then drove nine. In R28b the cut
reads the no-fit change's own inverter of ``state[4]`` (``no_fit_g30`` on
``spare_clk_120_inv``), which takes no slot at all. The ECO's report:

.. code-block:: text

   driver copies 1:
     reserve_enable_n: read from spare_clk_120_inv, the patch's own no_fit_g30, in place of a copy of u_search/_08022_
   antenna: 1 nets routed again with lifted guides: {cfg_data\[45\]}
   antenna: 0 nets over the ratio at the end (at most 3 rounds)
   nets over the fanout limit of 8: none

R28b's sign-off (per-group worst slack from its timing reports, ns):

.. code-block:: text

   func slow setup: asynchronous 3.4931; path delay 5.6252; clk 0.1704; pclk 2.5207
   func slow hold:  asynchronous 0.6676; clk 0.1907; pclk 0.3305
   func typ  hold:  asynchronous 0.3783; clk 0.0827; pclk 0.1885
   func fast hold:  asynchronous 0.2253; clk 0.0460; pclk 0.1006
   electrical  fanout: clkbuf_0_config_status_clk/X 16 (A0's, mended at the tree stage by 4cef98f)

B0's worst setup at the slow corner is now A0's own (+0.170 ns), and the
only electrical miss is A0's. The other 24 groups that ran passed, among
them ``frozen``, ``equiv``, ``gatesim``, ``clocks``, ``crossings``,
``antenna``, ``routing``, ``power`` (43.368 mW), ``ir`` and LVS; the
command's verdict was SIGNOFF FAIL on ``electrical``, with ``coverage``,
``mutants``, ``rtl``, DRC and the release groups not run. B0's base-layer
XOR and scan shift were not run either; the release run makes all of them.

Run R29: release 1.3
--------------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on 8dded14 (main with
789d617's B0 patch fixes and 4cef98f's tree and antenna fixes) from a
clean checkout with ``build/`` empty, started at 21:42 with nothing else
running, every stage run. Stage times: synthesis 60 s, placement 186 s,
repair 110 s, clock tree 200 + 376 s, global route 117 s, detailed route
1,484 s, ECO 1,967 s. The tree stage shared out the one net over the
fanout limit (``fanout split: clknet_0_config_status_clk, 16 loads onto 2
buffers``). Global route read -0.510 ns and 465 overflow, as on the
working build. Detailed routing ended with 0 violations. The ECO closed in
three rounds (extracted -1.307, -0.486 and +0.135 ns before each round's
repair; 36, 8 and 0 electrical misses; 21 and 2 antenna nets, 0 after
each). ``make signoff`` exited 0 after 2 h 50 min:

- A0's sign-off: **SIGNOFF PASS**, 29 passed; frozen, rebuilt, levels,
  faults and record not applicable.
- B0's ECO: the spare choice as in trials R28a and R28b (longest path
  2,507 to 1,652 um, wire 10,106 to 7,580 um), ``reserve_enable_n`` read
  from the no-fit change's inverter of ``state[4]``, 115 nets routed
  again, one net (``u_coef_store/_2113_``) routed again with lifted guides,
  0 antenna nets and no net over the fanout limit at the end. Its flops
  joined the same leaves as in R27 (table above).
- B0's base-layer XOR: 0 differences on each of Activ, GatPoly, Cont, pSD
  and NWell. B0's scan shift: 8 of 8 chains (1,201 to 1,203 flops on clk,
  565 on pclk).
- B0's sign-off: **SIGNOFF PASS**, 30 passed, ``frozen`` and ``equiv``
  among them; rebuilt, levels, faults and record not applicable.

The project's own checks on A0's final database passed: floorplan
(utilization 52.2%, logic regions 55.2 to 64.7%, mean 62.1%, channels 35.8
to 38.4%), spares (286 tied, the farthest 71.5 um from a leaf with room;
24 clocked, the farthest 54.4 um from its leaf's driver), scan shift
through all 8 chains (1,201 to 1,202 flops on clk, 561 on pclk) and the
four-state reset simulation.

A0's figures against R25 (release 1.2) and R27, from each run's sign-off:

.. code-block:: text

                                         R25                 R27                 R29
   power, workload, typical (mW)         58.33               43.35               43.33
   setup func slow clk / pclk (ns)       +0.190 / +2.787     +0.170 / +2.529     +0.135 / +2.620
   setup func typ / fast clk (ns)        +1.762 / +2.540     +1.623 / +2.462     +1.617 / +2.456
   path delay / recovery, slow (ns)      +5.832 / +2.569     +6.049 / +3.494     +6.065 / +3.711
   setup shift slow clk (ns)             +25.201             +25.166             +25.080
   hold fast / typ / slow (ns)           +0.050/+0.118/+0.231 +0.046/+0.083/+0.191 +0.048/+0.114/+0.198
   worst slew, slow (ns)                 0.5913 (0.5952)     0.5907 (0.5952)     0.5815 (0.5952)
   worst capacitance, slow (fF)          295.8 (300)         299.4 (300)         297.4 (300)
   fanout                                8 (8)               16 (8), one pin     5 (8)
   clock-pin slew, typical (ps)          68.2                121.6 (150)         113.8 (150)
   port skew clk / pclk, slow (ns)       0.236 / 0.145       0.216 / 0.151       0.209 / 0.154
   global route overflow                 444                 466                 465
   detailed route violations             0                   0                   0
   antenna nets, DRC, LVS                0, pass, pass       0, pass, pass       0, pass (862 rules), pass (340,905 instances)
   IR drop VDD / VSS                     0.072% / 0.051%     0.080% / 0.086%     0.083% / 0.086%
   utilization, cell area (um2)          52.9%, 1,200,728    52.3%, 1,187,029    52.2%, 1,186,933
   synthesis cells                       56,829              55,804              55,804

B0's figures equal A0's to the digits above except path delay at the
slow corner (+5.852 ns), recovery (+3.710 ns), shift setup (+25.071 ns),
pclk port skew (0.153 ns), power (43.34 mW) and the count of clock pins
(9,000 against 8,995).

Margins against R25. Setup at the slow corner fell from +0.190 to +0.135
ns. R29's worst path is not R25's or R27's: it runs in the packer from
``u_packer/u_data/u_beats/read_index`` to ``request_count_second[2]``,
behind ``u_packer_gate`` at both ends, and 1.49 ns of it is one NAND4 of
drive 1 (``u_packer/u_data/_6329_``) into 97 fF (slew 1.75 ns), which the
ECO's last repair, timing the nets it changed without wires, left as it
was. The next paths (from ``cs_ready``) are at +0.166 ns. Hold at the fast
corner fell 2 ps, to +0.048 ns. The worst slew (0.5815 ns) and capacitance
(297.4 fF) are within their limits by more than in R27, the capacitance by
less than in R25 (2.6 fF against 4.2). The clock-pin slew rose from 68.2 to
113.8 ps, for the reason given under R27 (a sparser free tree). The bank
clocks keep their lead: by ``reports/sram_clocks.txt`` at the tree stage,
the capture registers are clocked at 2.71 to 2.91 ns, each bank's branch
leaves the tree at 1.13 to 1.33 ns, and the worst estimated read slack is
1.408 ns, as in R27.

Power by class, R25 against R29 (sign-off's per-instance power, whose sums
equal each run's figure; R25's column is the one measured at the start of
this pass), and R29's B0:

.. code-block:: text

   class                              R25 mW   cells     R29 mW   cells   R29 B0 mW   cells
   SRAM macros                         3.340      10      3.339      10       3.338      10
   clock tree and gates               22.533    2090     15.649    1999      15.651    1999
   leaf buffers beside far flops       0.366      91      0.310     185       0.310     185
   flops and latches                  26.199    8971     19.541    8971      19.545    8971
   spare cells                         1.493    1860      0.110    1860       0.120    1860
   other logic                         4.403   61140      4.382   59992       4.381   59992
   total                              58.334  338352     43.330  340905      43.344  340905

   unit (tree cells with their branch)      R25 mW    R29 mW
   u_search (flops, own gated tree)          3.776     1.351
   u_count_store                             4.808     2.998
   u_config_sync                             1.575     0.117
   u_coef_store                             10.347    10.312
   lanes (seven)                             6.453     6.322
   u_packer                                  9.885     9.926
   u_input                                   1.468     1.467
   u_regs                                    1.218     1.218
   spare clusters                            1.493     0.110
   clk free tree                            16.085     8.345
   pclk tree                                 0.847     0.790

The gates' enable duties at gate level on the workload equal R27's and the
RTL probe's (search 20.7%, count holding 0.3%, lane fan-out 19.2%, skid
ring 12.8%, pending set 0.0%, status word 6.3%), every test enable 0.
Global route's 465 overflow lies in 380 bins, 370 of it where the capacity
is zero, over the bank row, as in R25 and R27.

.. image:: twelfth_r29_final.png

.. image:: twelfth_r29_congestion.png

The release bars, ``signoff run --release`` on R29's databases in their
own output folders, the two side by side at seven cores each once ``make
signoff`` had ended: **SIGNOFF PASS** for A0 (30 passed, ``record``
among them; frozen, rebuilt, levels and faults not applicable) and for B0
(31 passed). Their DRC left out the kit's extra rules (the tool's note:
a release of over 10,000 cells); R29's own sign-off ran all 862 rules on
both. R29's ``--record`` wrote A0's and B0's rows of ``runs/signoff.csv``,
copied from its checkout.
