xs_coder interface
==================

This is everything seen at the ports and registers of xs_coder. The coding
rules referred to here are in the specification.

Ports
-----

.. table:: Ports

   ================= ===== ====== ===== ==========================================================
   port              dir   width  clock function
   ================= ===== ====== ===== ==========================================================
   clk               in    1      --    core clock, 120 MHz
   rst_n             in    1      --    core reset, active low, asynchronous assertion
   coef_data         in    64     clk   one code group, position ``i`` in bits ``16 i + 15 : 16 i``
   coef_band         in    5      clk   band of the group, 0 to 23
   coef_line         in    10     clk   row of the precinct in the frame, 0 to 539
   coef_valid        in    1      clk   a group is offered
   coef_ready        out   1      clk   the block takes the group
   cs_data           out   32     clk   codestream word, first bit in bit 31
   cs_last           out   1      clk   last word of a precinct
   cs_valid          out   1      clk   a word is offered
   cs_ready          in    1      clk   the packetizer takes the word
   pclk              in    1      --    APB clock, 50 MHz, asynchronous to clk
   presetn           in    1      --    APB reset, active low, asynchronous assertion
   apb_addr          in    12     pclk  byte address
   apb_sel           in    1      pclk  PSEL
   apb_enable        in    1      pclk  PENABLE
   apb_write         in    1      pclk  PWRITE
   apb_wdata         in    32     pclk  PWDATA
   apb_strb          in    4      pclk  PSTRB
   apb_prot          in    3      pclk  PPROT, not used
   apb_rdata         out   32     pclk  PRDATA
   apb_ready         out   1      pclk  PREADY
   apb_slverr        out   1      pclk  PSLVERR
   test_mode         in    1      --    0 in function, 1 in scan
   scan_en           in    1      clk   scan shift enable
   scan_in           in    8      clk   scan chain inputs (chain 7 on pclk)
   scan_out          out   8      clk   scan chain outputs (chain 7 on pclk)
   ================= ===== ====== ===== ==========================================================

A transfer takes place on a rising edge of its clock at which valid and
ready are both high. ``test_mode`` and ``scan_en`` are held at 0 in
function.

Coefficient input
-----------------

Each transfer carries one code group. A precinct is 1,922 transfers: bands
0 to 23 in order, and within a band its groups in position order, all with
the same ``coef_line``. The positions 2 and 3 of the eighth group of bands
8, 9, 16 and 17 are not coefficients; the block takes them as zero whatever
their value. ``coef_ready`` is low during reset, rises at the third rising
edge of clk after rst_n is deasserted, and then stays high, so the transform
block sees no stall.

The input unit is in one of two states. After ``rst_n``, and after an error,
it drops transfers. In this state a transfer with ``coef_band`` = 0 and
``coef_line`` = 0 whose previous transfer was not also band 0 of line 0 (or
that is the first transfer since reset) starts a precinct of row 0. While
accepting, every transfer must carry the band that the layout expects and
the precinct's row. A transfer that starts a precinct must carry band 0 and
a row that is 0 or one above the previous precinct's, and below 540.

.. list-table:: Input errors
   :header-rows: 1
   :widths: 12 50 38

   * - error
     - case
     - effect
   * - order
     - wrong band, a changed row inside a precinct, or a row that is neither 0 nor the next one at a precinct start
     - the partial precinct is discarded, the transfer is dropped, and the unit drops until the next row 0
   * - overrun
     - a precinct starts while the precinct two before it is not yet packed (its ``cs_last`` word transferred on an earlier clk edge)
     - the transfer is dropped and the unit drops until the next row 0

A transfer that reveals an order error is itself tested as in the dropping
state, so a row-0 precinct that follows a truncated precinct starts at once.
Each error adds one to its count in ``STATUS_ERRORS``. Vertical prediction is
allowed exactly for an accepted precinct whose row is not 0 and whose
predecessor was not sent blank, since every accepted precinct of another row
follows its predecessor row without a gap.

Codestream output
-----------------

Each accepted precinct gives exactly one codestream as the specification
defines it, of ``Lprc / 4`` words, in the order in which precincts were
accepted. ``cs_last`` is high on the last word. ``cs_valid`` stays high and
``cs_data`` and ``cs_last`` hold while ``cs_ready`` is low. The packetizer
may hold ``cs_ready`` low as the specification's Precinct scheduling allows.

Figures of every run of the testbench:

- turnaround: cycles from the transfer of a precinct's last group to the
  transfer of its ``cs_last`` word, at most 3,500 for every precinct,
  whether it fits or is sent blank;
- search: cycles from the transfer of a precinct's last group to the first
  cycle in which a word of its codestream is offered, for a precinct whose
  predecessor had been sent by then, at most 1,440 (the search and about 20
  cycles of packer start);
- input stall: cycles in which ``coef_valid`` is high and ``coef_ready`` low,
  from the third rising edge of clk after rst_n is deasserted, 0.

Registers
---------

APB4. ``apb_ready`` is low from the assertion of presetn until the third
rising edge of pclk after presetn is deasserted, and high in every access
phase after that edge, so an access phase that begins on the second edge has
one wait state. There are no other wait states. ``apb_prot`` is ignored.
Writes take effect at the end of the access phase. Bytes whose strobe is low
are not written. Bits not listed read 0. An address not in the table reads 0
and answers ``apb_slverr`` = 1, and a write to it changes nothing. Writes to
read-only registers are ignored without an error.

.. table:: Register map

   ============== ======== ====== ============================================================= ===========
   register       address  access fields                                                        reset
   ============== ======== ====== ============================================================= ===========
   ID             0x000    RO     [31:0] 0x58530100                                             0x58530100
   CONTROL        0x004    RW     [0] COMMIT, write 1 to commit the staging set, reads 0;       0
                                  [8] BUSY (RO), a committed set is in transfer or waiting;
                                  [9] COMMITTED (RO), a set was committed since ``presetn``
   RATE           0x008    RW     [7:0] rate in sixteenths of a bit per pixel; a written value  64
                                  below 16 is stored as 16 and above 128 as 128
   STATUS_COUNT   0x010    RO     [15:0] precincts packed since ``rst_n``, modulo 65,536        0
   STATUS_LAST    0x014    RO     [8:0] setting ``s`` of the last packed precinct, 400 when it  0
                                  was sent blank; [31:16] its ``Lprc`` in bytes (52 when blank)
   STATUS_ERRORS  0x018    RO     [7:0] order errors, [15:8] overruns, [23:16] configuration    0
                                  loads, each since ``rst_n`` and modulo 256
   BAND0..BAND23  0x040 +  RW     [3:0] gain ``G[b]``, [12:8] priority ``P[b]``                 gain 0,
                  4 b                                                                           priority b
   ============== ======== ====== ============================================================= ===========

RATE and BAND registers form the staging set. Reads return the staging set,
never the set in use.

Configuration
^^^^^^^^^^^^^

A write of 1 to COMMIT copies the staging set into the committed set and
starts its transfer to the clk domain. The committed set does not change
while a transfer is outstanding; a commit made then is held (one deep) and
carried out when the transfer ends, with the staging set as it is at that
time. BUSY is high from the commit until the transfer has ended.

The clk side keeps the set it receives as pending. The pending set becomes
the set in use when the search of a row-0 precinct starts, and that load adds
one to the configuration loads count. A row-0 search loads and counts a set
only when one was received since the last load. A frame is therefore coded
with one set, and one precinct's search and packing always see the same set.
A set that arrives after a row-0 search has started waits for the next row 0.

Before any set is loaded the clk side uses the reset values of the staging
registers (rate 64, gains 0, priorities equal to the band number).

Status
^^^^^^

The clk side sends a snapshot of its status to the pclk side in a loop of
handshakes. A status register changes within 30 pclk cycles of the event.
The counts in STATUS_COUNT, STATUS_LAST and STATUS_ERRORS are taken when the
precinct is packed, the error detected or the set loaded.

Resets
------

.. table:: Resets

   ======= ==================== ===========================================================================
   reset   minimum low time     effect
   ======= ==================== ===========================================================================
   rst_n   2 cycles of clk      clears the clk domain: input unit to the dropping state, queue, search,
                                packer, buffer model, pending and active configuration (back to the reset
                                values), status counts and STATUS_LAST; ``coef_ready`` and ``cs_valid``
                                low
   presetn 2 cycles of pclk     clears the pclk domain: staging set to the reset values, COMMITTED and
                                BUSY low, status registers to 0; ``apb_ready`` low
   ======= ==================== ===========================================================================

Each reset is asserted asynchronously and released on the second rising edge
of its own clock after it is deasserted. The domain's registers first change
on the third edge, where ``coef_ready`` and ``apb_ready`` rise. The memories
are not cleared.

rst_n alone
   A precinct in arrival, search or packing is lost, and a partly sent
   codestream ends without ``cs_last``. After release the clk side asks the
   pclk side for the committed set again, which is sent if COMMITTED is
   high, and loaded at the first row-0 search. The input unit drops until
   the next row 0, so no precinct is predicted from counts written before the
   reset.

presetn alone
   The registers return to their reset values and COMMITTED goes low. The
   clk side keeps coding with the set in use and keeps any pending set.
   Neither a transfer in progress nor the committed set is damaged: the
   committed set has no reset and is frozen while a transfer is
   outstanding, and a transfer cut by presetn delivers either the whole set
   or nothing.

Both together
   Both domains start afresh with the reset values, and the clk side waits
   for a new commit.

Requests that meet
------------------

.. table:: Outcomes of requests on one resource

   =========================================== ================================================================
   case                                        outcome
   =========================================== ================================================================
   COMMIT while a transfer is outstanding      held and carried out at the end of the transfer, with the staging
                                               set of that time
   two COMMITs while a transfer is outstanding one held commit; the staging set at the end of the transfer is sent
   a set arrives as a row-0 search starts      a set whose transfer has ended (BUSY reads 0) before the
                                               precinct's last group is transferred is loaded for it. One
                                               committed after the first word of its codestream is offered
                                               waits for the next row 0. Between the two, the outcome is free
   APB write to a BAND register during a       only the staging set changes; the set in use is unchanged
   search or packing
   input write and packer read on one bank     the read goes first and the write waits one cycle in the bank's
                                               holding register; the write's data reaches the bank unchanged
   count word write and count stream read      the read goes first and the write waits one cycle in the table's
   on one table                                holding register
   rst_n during a configuration transfer       the clk side drops its acknowledge; the pclk side completes the
                                               transfer and then sends the committed set again on request
   presetn during a configuration transfer     the request drops; the clk side keeps a set only if it captured it
                                               whole before the request dropped
   rst_n or presetn during a status transfer   the transfer ends; the next snapshot is sent after release
   =========================================== ================================================================

B0 respin
---------

B0 codes every precinct as A0 does, with a budget 16 bytes smaller (the
specification's Late changes), and adds one status bit. Everything else in
this document holds for B0 unchanged.

.. table:: B0 field of CONTROL

   ============== ======== ====== ============================================================= ===========
   register       address  access fields                                                        reset
   ============== ======== ====== ============================================================= ===========
   CONTROL        0x004    RW1C   [10] NO_FIT, a precinct was sent blank, the coarsest setting, 0
                                  because no setting fits its budget
   ============== ======== ====== ============================================================= ===========

NO_FIT sets for every precinct whose search finds no setting within its
budget, apart from the cases near a reset in the B0 outcomes below. Its
search ends before the first word of its codestream is offered. The event
crosses to pclk through a two-stage synchronizer, and the bit sets
on the third or fourth rising edge of pclk after the search ends (40 to
80 ns). The read data of an APB read is taken when its setup phase ends, so
a read whose setup phase ends on the fourth edge or later returns 1, and one
that ends on the third edge may return either value.

A write with ``apb_strb[1]`` high and bit 10 at 1 clears NO_FIT at the end of
its access phase. A write of 0 to bit 10, or one with ``apb_strb[1]`` low,
leaves it unchanged. COMMIT and NO_FIT are independent bits of one write.

.. table:: B0 outcomes

   =========================================== ================================================================
   case                                        outcome
   =========================================== ================================================================
   a set on the pclk edge that ends a clearing  the set wins and NO_FIT reads 1
   write's access phase
   rst_n alone                                 NO_FIT keeps its value, and the reset sets nothing. A precinct
                                               whose first codestream word was offered before rst_n was
                                               asserted sets the bit even if its codestream is cut. One still in
                                               arrival or search does not, and for one whose search had ended
                                               but whose first word was not yet offered the outcome is free
   presetn alone                               NO_FIT clears. A search that ends while presetn is low, or
                                               before it, sets nothing after the release, and one that ends more
                                               than three pclk cycles (60 ns) after presetn rises sets the bit.
                                               For one that ends earlier, the outcome is free
   both together                               NO_FIT clears and sets again only for a later search
   =========================================== ================================================================
