Third pass trials
=================

After R2 the floorplan and the read-port selection were changed and judged
at global route only, on the frozen outline, with the routing settings of
R2 (adjustments 0.1, 0.1 and 0.05, five extra iterations, no repair at
global route). Each trial ran synthesis (where the RTL changed) to global
route at four threads in a build folder of its own. Slack and hold are from
the global-route stage before any repair, with global-route parasitics; the
clock-tree stage's own figures are given where they were read.

Diagnosis of R2
---------------

A dump of R2's global-route database, with every net's pins sorted into the
floorplan's regions, showed two kinds of wire at the bank row:

- 123 nets from channel 0 to channel 1, 96 from channel 2 to channel 3 and
  56 from channel 1 to channel 2, all from gates of the read-port selection
  that ABC built over banks of different channels. They cross the banks,
  where global route has no capacity (29,588 of the overflow lay in cells of
  no capacity).
- 225 to 374 nets from each channel to the packer region.

Changes
-------

Selection by channel (RTL)
   Each read port now ORs the two banks of a channel first, into a kept
   signal, and the four channel results then. Synthesis keeps the signals,
   so no gate takes banks of two channels. In the netlist of trial A every
   cone of the port outputs stops at the channel results.

Corridor under the count tables
   ``TABLE_CORRIDOR`` keeps a height free of macros between the bank row's
   halo and the count tables' halo (13 um in R2); the middle regions give
   up height if the band is too short for it.

Mirrored banks
   Banks ``c + 4`` stood R270, which puts bit ``i`` of the two banks of a
   channel at mirrored heights (``A_DOUT[0]`` at the foot of bank ``c`` and
   the top of bank ``c + 4``). They now stand MXR90: pins west, in the same
   order as the R90 banks, so a bit's pins stand level across the channel.

Band lookups (RTL)
   The count store's band lookups moved into a module of their own (see
   the Second pass record, Sign-off report).

Held channel cells
   A count of the nets that cross horizontal cuts of each channel gave 400
   to 830 nets against about 400 vertical tracks, and the capture
   registers lay a median 60 to 120 um from their bank pins: with the banks
   fixed, every place along the channel costs the same wire length, and the
   fenced second pass of global placement spread the cells along it. The
   cells wired to a bank pin (capture registers, the write-data and address
   selection) are now set on free sites in front of their pins after the
   first pass and held through the second (``SEED_CHANNELS_FIRM``), and the
   other channel cells start at the mean height of their held neighbours.

Runs
----

.. list-table:: Global-route trials of the third pass
   :header-rows: 1

   * - trial
     - change
     - overflow
     - wire length (m)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - R2 (G11)
     - as R2
     - 57,974
     - 10.87
     - -5.374
     - -845.9
     - -1.739
   * - A
     - selection by channel, corridor 60 um
     - 41,809
     - 10.00
     - -6.689
     - -1391.6
     - -2.695
   * - B
     - A, corridor 100 um (middle regions at 59.7%)
     - 56,172
     - 11.71
     - -8.595
     - -1789.8
     - -0.655
   * - C
     - A, banks ``c + 4`` MXR90
     - 40,684
     - 9.87
     - -9.080
     - -2426.6
     - -1.793
   * - D
     - C, corridor 30 um
     - 31,491
     - 9.48
     - -6.036
     - -886.7
     - -1.611
   * - E
     - D, band lookups in a module, channel cells seeded at their pins but not held
     - 38,809
     - 9.56
     - -3.816
     - -608.8
     - -2.263
   * - F
     - E, corridor 60 um
     - 32,419
     - 9.86
     - -7.258
     - -1607.1
     - -1.171
   * - H
     - F, seeded cells legalized with the whole design before the second pass and held
     - 95,951
     - 11.67
     - -7.233
     - -8442.7
     - -1.605
   * - K
     - E, the cells wired to a bank pin held on sites in front of it
     - 3,668
     - 8.47
     - -6.065
     - -739.9
     - -2.130
   * - L
     - K, corridor 60 um
     - 231,303
     - 15.32
     - -24.469
     - -4591.6
     - -0.807

Trials that stopped before global route: G (as H, corridor 30 um) held
overlapping cells first, and global placement diverged (GPL-0304); its
second try legalized the whole design before the second pass and was
stopped after 29 minutes. I and J held the cells, but their seeds counted
the clock net (not yet typed as a clock at that point), which reaches every
bank, so the capture registers were held near the middle of the channel;
the seed now leaves out nets of more than 20 pins.

Trials A to F show that the corridor and the orientation each moved the
overflow by less than the spread between runs of global route (D and E, on
the same floorplan, differ by 7,300). Holding the cells wired to the bank
pins took the overflow below the top of the bank row (y under 810 um) from
32,981 in E to 2,044 in K. L, the same placement code with a 60 um corridor, diverged in global
route, and its repair and clock-tree stages ran three times as long as K's;
it was not diagnosed in this pass.

Trial K
-------

.. image:: third_pass_k.png

Global route of trial K (``congestion.rpt``, overflow per 200 um square;
columns by x, rows by y, in um)::

   y\x      0    200    400    600    800   1000   1200   1400   1600   1800   2000
   1400      0      0      0      0      0      0     25      0      0      0      0
   1200      0      0      0      0      0      0    108     85      0      0      0
   1000      0      0      0     21      0      0      1     43      0      0      0
    800      0      0      0    236    340    272    224    298      0      0      0
    600      4     43    167    333     75      7     13    407     34      5      0
    400      5     41     98    146    124     49     42     42     38     11      0
    200      0      2     39     47     26     28     31      7      3      4      4
      0      0      0      5      5     28     49     49      3      1      0      0

   [INFO GRT-0096] Final congestion report:
   Total          2429656        955111           39.31%            12 /  8 / 3668

Its clock-tree stage read WNS -0.018 ns, TNS -0.027 ns and hold -0.002 ns.
At global route the worst path runs from a count-store register to count
table B's inputs through a 2.6 ns and a 1.9 ns slew-bound stage, in the
corridor under the tables, where the count store's cells sit; global-route
repair was off, as in R2. The floorplan report reads a corridor of 31.58
um, middle regions from 1,156.68 um at 52.1%, and channels of 104.82 to
105.78 um.

What is left of the overflow lies at the foot of the middle column, under
and beside the count tables (y 600 to 1,000 um), and it is the next thing
to take out before detailed routing. A trial of detailed routing on K at
ten threads (``DROUTE_END_ITER`` = 20) left 106,446, 73,048 and 70,647
router violations after iterations 0 to 2 (R2: 314,896 and 275,326 after
0 and 1). The log ends there, since its logging process was ended about 65
minutes in; the router itself was stopped later, to free the machine.
It is not part of any landed result.

Count store after K
-------------------

On K's floorplan the project's check failed in CI: the packer region read
63.8% against 53 +- 10 (R2's read 62.9%). Of its cells, 46,195 um2 were the
count store's, which has no region: the first pass of global placement had
left them inside the packer's box or on the count tables, and the cells on
a macro joined the nearest region, the packer's. The committed placement
now sets the count-store cells found inside the middle regions down at
their foot and keeps all of them out of every region, so the legalizer
spreads them in the band (trial M, placement only): the packer region
reads 54.9%, search 54.4%, input 54.9%, and ``check_floorplan`` passes; the
legalizer moved cells 22.1 um on average and 639 um at most (K: 6.7 and
313.9). M has not been taken to global route, so the committed flow's
overflow is not measured; K's 3,668 is the nearest figure.
