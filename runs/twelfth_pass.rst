Twelfth pass (R26 and R27)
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
