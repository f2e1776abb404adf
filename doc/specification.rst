xs_coder specification
======================

xs_coder is the rate allocator and entropy coder of one SDI input of a
broadcast IP video gateway. It takes the wavelet coefficients of 1080p60
4:2:2 10-bit video from the transform block, chooses for every precinct the
finest quantization that fits the precinct's budget, and emits the
precinct's codestream to the packetizer. The gateway carries two instances,
one for each SDI input. The block is delivered as one flat hard block in
IHP SG13G2 with eight 512x64 and two 256x64 single-port SRAM macros. The
core clock ``clk`` runs at 120 MHz (8.333 ns) at the slow corner, and the
APB clock ``pclk`` at 50 MHz, asynchronous to it.

Ports, registers, resets and the ordering rules seen from outside are given
in the interface specification. This document gives the coding rules, the
architecture and the physical plan.

Precinct layout
---------------

The transform uses five horizontal levels and one vertical level. Each of the
three components (Y, Cb, Cr) therefore has eight bands, and every band has
exactly one line in a precinct of two picture lines. Bands are numbered 0 to
23, Y first, then Cb and Cr, and within a component from the lowest
frequency up.

Coefficients are grouped in code groups of four neighbouring coefficients of
one band line. Groups are stored in beats of eight groups. Every band line
starts on a new beat and its last beat is padded. Group slot ``j`` of a beat
is real when ``j`` is below the beat's real group count, and a padding slot
otherwise. The two narrowest chroma bands have 30 coefficients, so their
eighth group holds two real coefficients in positions 0 and 1; positions 2
and 3 of that group are zero.

.. table:: Band layout of one component (Y; Cb and Cr in parentheses)

   ===== ====== ============== ============ ======= ======================
   index band   coefficients   groups       beats   real groups, last beat
   ===== ====== ============== ============ ======= ======================
   0     L5     60 (30)        15 (8)       2 (1)   7 (8)
   1     H5     60 (30)        15 (8)       2 (1)   7 (8)
   2     H4     120 (60)       30 (15)      4 (2)   6 (7)
   3     H3     240 (120)      60 (30)      8 (4)   4 (6)
   4     H2     480 (240)      120 (60)     15 (8)  8 (4)
   5     HL1    960 (480)      240 (120)    30 (15) 8 (8)
   6     LH1    960 (480)      240 (120)    30 (15) 8 (8)
   7     HH1    960 (480)      240 (120)    30 (15) 8 (8)
   ===== ====== ============== ============ ======= ======================

Band ``8c + i`` is index ``i`` of component ``c``. A precinct has 7,680
coefficients, 1,922 real groups (960 Y, 481 Cb, 481 Cr) and 243 beats
(121 Y, 61 Cb, 61 Cr). The first beats of bands 0 to 23 are 0, 2, 4, 8, 16,
31, 61, 91, 121, 122, 123, 125, 129, 137, 152, 167, 182, 183, 184, 186, 190,
198, 213 and 228.

Coefficients are 16-bit sign-magnitude values: bit 15 is the sign (1 is
negative) and bits 14:0 the magnitude. The bit-plane count ``M`` of a group
is the bit length of its largest magnitude, from 0 (all four are zero) to 15.

Settings and truncation
-----------------------

A setting is a pair of quantization ``Q`` (0 to 15) and refinement ``R``
(0 to 24). The 400 settings are indexed from finest to coarsest by
``s = 25 Q + 24 - R``, so ``Q = s div 25`` and ``R = 24 - (s mod 25)``.

Each band ``b`` has a gain ``G[b]`` (0 to 15) and a priority ``P[b]`` (0 to
31) from the configuration. Its truncation point under a setting is::

   T[b] = clamp(Q - G[b] - (P[b] < R ? 1 : 0), 0, 15)

``T[b]`` never decreases as ``s`` grows. For a group of count ``M`` in band
``b`` the number of coded bit planes is ``q = max(M - T[b], 0)``, and the
group is significant when ``q > 0``. Deadzone truncation keeps magnitude
bits ``T[b]`` and above and drops the rest.

Count coding
------------

The bit-plane counts of a packet are coded in one of three ways. Raw coding
is chosen per packet, and significance or vertical-prediction coding per
band. Codes are unary: a value ``v`` is sent as ``v`` one bits followed by a
zero bit, ``v + 1`` bits in all.

Significance coding
   Each beat starts with a flag bit, 1 when any real group of the beat is
   significant. When the flag is 1, ``q`` of each real group of the beat
   follows in unary, in slot order. A beat costs ``1`` bit when its flag is
   0, and ``1 + sum(q + 1)`` over its real groups otherwise.

Vertical prediction
   Allowed only when the precinct before was the previous row of the same
   frame, was accepted whole (``coef_line`` not 0, see the interface
   specification) and was not sent blank (see Codestream). Let ``M'`` be
   the count of the same group in that precinct and ``T'[b]`` the band's
   truncation point there. The decoder
   knows only ``max(M', T'[b])`` of it, so the prediction is taken from
   that value::

      top = max(M', T'[b], T[b])
      d   = max(M, T[b]) - top
      z   = d >= 0 ? 2 d : -2 d - 1

   Each beat starts with a flag bit, 1 when ``z`` is not 0 for any real
   group, followed when the flag is 1 by ``z`` of each real group in unary.
   A beat costs ``1`` bit or ``1 + sum(z + 1)``.

Raw coding
   Every real group's ``M`` in four bits, most significant bit first, with
   no flag. A packet costs four bits for each real group: 3,840 bits for Y
   and 1,924 for Cb and for Cr.

For each band, ``S[b]`` and ``V[b]`` are the sums of the beat costs under
significance coding and vertical prediction. The band's mode ``D[b]`` is 1
(vertical prediction) when prediction is allowed and ``V[b] < S[b]``, else
0, and its count cost is ``C[b] = D[b] ? V[b] : S[b]``. A packet ``p`` with
``K[p] = sum(C[b])`` over its bands and raw cost ``W[p]`` is raw coded when
``W[p] < K[p]``; its count subpacket then has ``W[p]`` bits, else ``K[p]``.
The choice of modes uses the setting under evaluation, so every lane makes
it for its own setting.

Codestream
----------

A precinct is a precinct header followed by three packets, one for each
component in the order Y, Cb, Cr. Every field is written most significant
bit first, and the bit stream fills ``cs_data`` from bit 31 down, so the
first bit of a precinct is bit 31 of its first word.

.. table:: Precinct header, 64 bits

   ======== ====== =========================================================
   bits     field  content
   ======== ====== =========================================================
   24       Lprc   precinct length in bytes, headers and padding included
   8        Q      quantization of the chosen setting
   8        R      refinement of the chosen setting
   24       D      band modes, band 0 first (1 = vertical prediction)
   ======== ====== =========================================================

.. table:: Packet header, 32 bits

   ======== ====== =========================================================
   bits     field  content
   ======== ====== =========================================================
   1        Dr     1 when the packet's counts are raw coded
   1        --     0
   14       Lcnt   count subpacket length in bytes
   16       Ldat   data subpacket length in bytes
   ======== ====== =========================================================

After its header a packet carries its count subpacket and its data
subpacket, each padded with zero bits to a whole byte.

Count subpacket
   The beats of the packet's bands in order, each coded as the packet's raw
   flag and the band's mode select (see Count coding). Padding slots are
   never coded.

Data subpacket
   For each significant real group in beat and slot order: the four sign
   bits of its coefficients in position order, then its ``q`` bit planes
   from plane ``T[b] + q - 1`` down to plane ``T[b]``, each plane as four
   bits in position order. Sign bits are sent as stored, also for a
   coefficient that truncation makes zero.

The precinct ends with zero bytes up to a multiple of four bytes, and
``cs_last`` marks its last word. ``Lprc`` counts these bytes, the lane totals
include them and the smoothing-buffer model is charged with them, so the
packetizer can forward whole words and a decoder finds the next header at
``Lprc``.

The size of a precinct under a setting is therefore::

   size = 8 + sum over packets of (4 + ceil(Lc[p] / 8) + ceil(Ld[p] / 8))
   Lprc = 4 ceil(size / 4)

with ``Lc[p]`` the count subpacket bits and ``Ld[p]`` the data subpacket
bits, ``4 + 4 q`` for each significant group. All lengths are in bytes.

Blank precinct
   A precinct that fits no setting is sent blank: its header carries
   ``Q = 31`` and ``R = 0``, outside the 400 settings, and the truncation
   rule then gives ``T[b] = 15`` for every band whatever its gain. Every
   group is insignificant, every band is significance coded and no packet
   is raw (its raw cost is far above the flag bits). Each packet is
   therefore its header, one zero flag bit a beat and no data::

      Y:  4 + ceil(121 / 8) = 20 bytes
      Cb: 4 + ceil(61 / 8)  = 12 bytes
      Cr: 4 + ceil(61 / 8)  = 12 bytes
      Lprc = 8 + 20 + 12 + 12 = 52 bytes

   The length is a multiple of four, so no padding follows. The decoder
   knows only that every count is at most 15, so the next precinct is
   coded without vertical prediction.

Departures from JPEG XS
   The subpacket arrangement follows JPEG XS with signs sent inside the
   data subpacket (sign handling Fs = 0), which keeps every length a
   function of the counts and the setting. The header field widths, the one
   significance flag per beat, the single bit of band mode and the unary and
   prediction codes are this block's own and were not checked against a JPEG
   XS decoder, so conformance to JPEG XS is not claimed. The picture and
   slice headers are the packetizer's.

Budget and smoothing-buffer model
---------------------------------

The configured rate is ``rate`` sixteenths of a bit per pixel, from 16
(1.0 bpp) to 128 (8.0 bpp). A precinct holds 3,840 pixels, so the rate
credit of one precinct is ``credit = 30 rate`` bytes (480 to 3,840). The
search controller keeps it in its own register, ahead of the buffer model.

The buffer model holds a level ``L`` of unspent bytes. For every precinct::

   if row = 0:   L = 0
   budget = min(L + credit, 5760)
   L      = budget >= Lprc ? budget - Lprc : 0

The cap of 5,760 bytes (46,080 bits, 12 bpp) bounds the packing time of
every precinct that fits. The budget is never below 480 bytes.

When no setting fits, the precinct is sent blank (see Codestream) and the
model is charged with its 52 bytes, which every budget holds. At the
coarsest of the 400 settings (``s = 399``) the truncation point of band
``b`` is ``15 - G[b]``, so whether a precinct fits depends on the gains
and the content. Full-scale content (every magnitude 0x7FFF) needs 2,456
bytes at ``s = 399`` with every gain at 1, 4,828 at 3 and 5,788 at 4, and
16,360 bytes at every setting with every gain at 15. The requirements set
no limit on gains or magnitudes, so without the blank precinct such a
precinct had no size bound, and its turnaround (4,459 cycles at 16,360
bytes) broke the turnaround limit and delayed the next precinct's search.

Search
------

The search finds the smallest ``s`` whose ``Lprc`` is at most the budget,
treating size as non-increasing in ``s``. Each pass streams the precinct's
counts through seven lanes, each totalling one setting, and takes at most
243 + 20 cycles. The search keeps a base ``a`` (first untested setting) and
a bound ``h`` (the best setting known to fit, or 400 before any fits) and
runs these passes:

.. table:: Search passes at seven lanes

   ===== ============================== ========================
   pass  setting of lane ``j`` (0..6)   lane used when
   ===== ============================== ========================
   1     ``57 j + 57``                  always
   2     ``a + 8 j + 7``                below ``h``
   3     ``a + j``                      below ``h``
   ===== ============================== ========================

After each pass, let ``j*`` be the lowest used lane whose total fits. If
there is one, ``h`` becomes its setting and ``a`` becomes one above the
setting of used lane ``j* - 1`` (``a`` is kept when ``j* = 0``). If none
fits, ``a`` becomes one above the highest used lane's setting. When no lane
fits in pass 1 the search ends with no fit and the precinct is sent blank.
Otherwise it ends after pass 3 with ``s = h``. Every search that finds a fit
takes exactly three passes. A lane setting above 399 is held at 399 and is
never used.

After a search without a fit, the controller loads the blank precinct's
lengths in place of a lane's totals, sets every truncation point to 15 and
clears prediction for the next search. The blank setting is never a
candidate, so the lanes keep their four-bit ``Q`` and the pass table is
unchanged. The packer writes ``Q = 31`` into the header of a blank
precinct.

Pass 1 tests 57, 114 and so on up to 399, which leaves 57 settings untested
below lane 0 (0 to 56) and 56 between any two neighbouring lanes. Pass 2
tests seven of them eight apart, which leaves at most seven below the lane
that fits, or setting 56 alone when no lane of the lowest run fits, and
pass 3 tests those. The controller keeps ``a`` as a quantization and a residue of
0 to 25, so a lane adds an offset of up to 55 to the residue and carries up
to three into the quantization.

The strides follow from the lane count ``N`` (``LANES`` in the package):
pass 1 steps by ``400 div N`` and ends on 399, and pass 2 steps by the
longest run that pass 1 leaves, plus one, divided by ``N + 1`` and rounded
up. Elaboration stops with an error at a lane count for which pass 2 can
leave more than ``N`` settings untested, which is the case at six lanes and
below. The lane count was chosen from trial synthesis as in Sizing.

Units
-----

.. table:: Units

   ================== ================== ==================================================
   unit               module             function
   ================== ================== ==================================================
   input unit         ``xs_input``       order check, groups, bit-plane counts, writes to both stores
   coefficient store  ``xs_coef_store``  eight bank wrappers, write holding registers, read capture and selection
   count store        ``xs_count_store`` two count-table wrappers, region rotation, the beat stream and its registered fan-out
   candidate lane     ``xs_lane``        totals of one setting over a pass, and the fit test
   search controller  ``xs_search``      precinct queue, budget and buffer model, passes, final setting
   packer             ``xs_packer``      headers, count and data subpackets, truncation, output words
   register file      ``xs_regs``        APB4 slave, staging, committed and status registers (pclk)
   configuration sync ``xs_config_sync`` clk side of the configuration and status handshakes
   ================== ================== ==================================================

SRAMs, clock gates, synchronizers and reset synchronizers stand behind the
wrappers ``xs_sram_512x64``, ``xs_sram_256x64``, ``xs_clock_gate``,
``xs_sync`` and ``xs_reset_sync``.

Clock gating
------------

Every clock gate is an ``xs_clock_gate`` instance in ``xs_coder`` with its
test enable on ``scan_en``, and drives a branch of ``clk`` of its own. A
group of at least 64 flops gets a gate when it holds its value for more than
half of the workload run, as measured by the duty of its enable (the share
of ``clk`` cycles after reset in which the enable is high, printed by
``scripts/gate_duty.sh``). A gate that serves a single register group takes
the group's load term as its enable, and those flops have no load enable of
their own.

.. table:: Clock gates

   =================================== ==================================== ======== ========================================================= ===========
   gate                                registers                            flops    enable                                                    duty
   =================================== ==================================== ======== ========================================================= ===========
   ``u_input_gate``                    input unit                           284      ``coef_valid`` or the unit's busy                         50.7%
   ``u_packer_gate``                   packer                               1,941    packer start or busy                                      53.3%
   ``g_lane[k].u_gate``                lane ``k``                           429 each ``lanes_active``                                          20.5%
   ``u_search_gate``                   search controller                    779      search start, state not IDLE, ``pk_start``,               20.7%
                                                                                     ``prc_done``, ``pk_done``, ``err_order``, ``err_overrun``
   ``u_count_hold_gate``               count-table write holding registers  144      count write in a cycle of a table read                    0.3%
   ``u_count_fan_gate``                first stage of the lane fan-out      90       lane beat out of the beat selection                       19.2%
   ``u_count_skid_gate``               packer skid ring                     328      packer beat into the ring                                 12.8%
   ``u_config_gate``                   pending configuration set            224      capture of a transfer                                     0.0%
   ``u_config_status_gate``            status word                          65       status snapshot                                           6.3%
   =================================== ==================================== ======== ========================================================= ===========

Flop counts of whole units are from synthesis, the others are register bits
of the RTL. The duties are those of the gated RTL on the workload run, which
are the same as the load terms' duties before gating. Two groups stay on the
free clock although they would pay: the capture registers of the coefficient
banks (512 flops, 25.4%) and of the count tables (128 flops, 16.1%), because
every SRAM clock pin and every register that captures a read word must keep
the ungated clock. The capture takes the word on the edge after the read, and
the bank clock is drawn from tree nets above the capture registers. The
second stage of the lane fan-out (90 flops) loads on every cycle and has no
load term, so it is not gated either. The coefficient store is not gated,
although each bank's write holding register (73 flops) loads in 6.1 to 6.4%
of the cycles and each read port's output register (64 flops) in 25.4% and
23.3%. Its gated form made synthesis split every write-address bit into two
nets of eight sinks that global routing took across the bank row over the
banks (design review, Review of the change after release 1.2). In the
configuration synchronizer
the synchronizer stages, the handshake flops and the status snapshot loop
are never gated, and both gates there take their enables from ``clk`` flops.

A gate's enable must be low while its registers are idle, and the bench
checks each gate with an assertion in ``xs_coder``:

- The lanes are idle outside a search.
- The input unit is idle while ``coef_valid`` is low, ``coef_ready`` is
  high and it holds no transfer, bank or count write, precinct-done event
  or error event.
- The packer is idle from the cycle after it has finished a precinct until
  its next start.
- The search controller is idle from the cycle after it starts the packer
  until its next search starts. It takes ``prc_done``, ``pk_done`` and the
  error pulses in IDLE, and ``pk_start`` falls there, so these open its gate
  as well.
- The count store's holding registers are idle without a count write, the
  lane fan-out while ``lanes_active`` is low, and the skid ring while the
  packer is idle.
- The pending set loads once for each transfer, in the cycle before
  ``cfg_ack`` rises, and the status word once for each snapshot, in the
  cycle before ``sts_req`` rises.

Memories
--------

.. table:: Memory map

   ================= ================================ ====================================================
   memory            macro                            organisation
   ================= ================================ ====================================================
   coefficient banks RM_IHPSG13_1P_512x64_c2_bm_bist  bank ``j`` holds slot ``j`` of every beat, four coefficients
                                                      a word (position ``i`` in bits ``16 i + 15 : 16 i``);
                                                      address ``256 (k mod 2) + beat`` for precinct ``k``
   count tables A, B RM_IHPSG13_1P_256x64_c2_bm_bist  sixteen counts a word, beat ``2 w`` in bits 31:0 and ``2 w + 1``
                                                      in bits 63:32, slot ``j`` in bits ``4 j + 3 : 4 j``; 122 words
                                                      a precinct; precinct ``k`` uses region ``k mod 4``:
                                                      A words 0 to 127, B 0 to 127, A 128 to 255, B 128 to 255
   ================= ================================ ====================================================

Precinct ``k`` counts the precincts accepted since ``rst_n``. The rotation
keeps a precinct and its predecessor in different count tables, so one read
of each gives the counts and the prediction counts of two beats. Padding
slots hold count 0 in the count tables and are never read from the banks.

Access rules
   - The count stream reads both tables in the same cycle, at most every
     other cycle. A count word write waits in a holding register while its
     table is read, so it waits at most one cycle, and the input unit writes
     a word at most every 16 cycles.
   - The packer reads at most two banks a cycle, never one bank in two
     consecutive cycles. An input write that meets a packer read of its bank
     waits one cycle in the bank's holding register. Two writes to one bank
     are at least four cycles apart (the shortest last beat holds four
     groups), so the holding register never overflows.
   - A read and a write never address the same word, because a precinct's
     store is written only after the packer has finished the precinct that
     used it before (see Precinct scheduling).
   - Bit masks are tied to all ones, the BIST inputs to inactive values and
     ``A_DLY`` to 1.

The 512x64 read binds the design. Its clock-to-output is 6.42 to 6.66 ns at
the slow corner. With 5% derate (6.99 ns) and 250 ps uncertainty, about
1.1 ns remains of the period for the wire, the capture flop's setup and
clock skew, so every ``A_DOUT`` bit is captured by a flop next to its pin,
and the bank clock pins are fed from an earlier point of the tree than the
register leaves. The 256x64 read (5.15 to 5.29 ns) leaves about 2.4 ns.
The SRAM inputs have setup margin to spare.

Precinct scheduling
-------------------

.. table:: Schedule of one precinct

   ============= ===================== ==================================================
   phase         cycles                basis
   ============= ===================== ==================================================
   arrival       1,922 at peak         one group a cycle, one precinct every 3,555 cycles
   search        at most 3 x 263       three passes of 243 beats and 20 of latency
   count phase   at most 4 per beat    two groups' codes a cycle, raw beats in one cycle
   data phase    at most 961 + 243     two significant groups a cycle, one bank gap a beat
   output        at most 1,440         5,760 bytes at four bytes a cycle
   ============= ===================== ==================================================

A precinct is queued when its last group is written. Its search starts when
the packer has finished the precinct before, and its packing when its search
ends. Searching and packing therefore never overlap, and the lanes and the
packer take turns on the count stream.

The packing time is the output time of the precinct, a quarter cycle a
byte, plus the cycles in which the group rate, not the output, limits a
phase. A count phase takes one cycle for a raw or flag-only beat and one
cycle for each two real groups of a flagged beat, whatever the length of
its codes. A data phase issues two significant groups a cycle when their
planes add up to at most 14, and one otherwise, so groups of one to three
planes are bound by the group rate and larger ones by the output. The
phases of a precinct run one after the other, and their times add up.

The slowest precinct that fits therefore has as many flagged beats of
small codes as the budget allows, and fills the rest of the budget with
large groups. In the slowest arrangement found, luma and Cb (gain 0) have
eight planes in every group and are sent at ``Q = 7`` with one plane each.
Each of their 182 beats then takes four cycles of counts and four of data
for about ten bytes. Cr (gain 15, so ``T = 0``) has 14 or 15 planes and is
vertically predicted from a row above with one plane fewer, so its 61
beats also take four count cycles each and its data fills the budget. At
5,760 bytes such a precinct packs in 2,631 cycles, against 1,440 for its
output alone, and its turnaround is 3,424 cycles after three passes of
search (``rates`` run). The maxima of the table above cannot be added to
a useful bound, because a phase at its group-rate maximum carries few
bytes. The bound rests on this arrangement and the variants of it that were
simulated. Arrangements that mix one-plane and large groups within one beat
were not simulated.

A blank precinct takes one pass of search (263 cycles), one count cycle a
beat and 13 output words, and turns round in 918 cycles (``rates`` run).
The bound therefore covers every precinct, whether it fits or not.

The search is at most 793 cycles from the last group to the first output
word, as measured. Realistic content stays far below the slowest
arrangement (the measured figures are in the README). The packetizer may
hold ``cs_ready`` low for at most 30 cycles in a precinct under the slowest
arrangement, which gives 3,454 cycles in simulation, and for at most 400
cycles with content whose turnaround at a ready output is at most 3,100
cycles. A packetizer that holds ``cs_ready`` low for longer delays the
precinct being sent and then the search of the next one, and a precinct
that arrives meanwhile waits for its predecessor's last word.

Precinct ``k + 2`` is written to the same half of the banks as precinct
``k`` (address bit 8 is ``k mod 2``). Its first group is accepted only when
precinct ``k`` has been packed, otherwise it is an overrun (see the
interface specification). The count regions rotate over four precincts
(region ``k mod 4``), so a region is written again only by precinct
``k + 4``, long after precinct ``k`` has been packed and has served as the
predecessor of precinct ``k + 1``.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ====== ========== ========= ================================================
   clock  source     period    use
   ====== ========== ========= ================================================
   clk    port clk   8.333 ns  core, with the gated branches of Clock gating
   pclk   port pclk  20 ns     APB register file
   shift  clk, pclk  40 ns     both clocks during scan shift
   ====== ========== ========= ================================================

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` timed). ``rst_n`` resets the clk domain and
``presetn`` the pclk domain. Each is asserted asynchronously and released
through its own two-stage reset synchronizer, which ``test_mode`` bypasses.

The configuration and status cross between the domains in request and
acknowledge handshakes of four phases. The data of a transfer is held
unchanged from the request until the acknowledge has been seen back, so the
receiving side samples it only while it is stable. Every crossing is bounded
by ``set_max_delay`` of at most 8.0 ns, under one core period.

Scan
----

Full scan uses eight chains. Chains 0 to 6 hold the clk domain, balanced
within 5%, and chain 7 holds the pclk domain, so no chain crosses clocks and
none ends on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1`` with their test enable on ``scan_en``.

Every flop is replaced by ``sg13g2_sdfrbpq_1`` before the power grid is
built, and the chains are stitched after global placement. The clk flops
are cut by x position into seven strips of equal count, one chain per strip,
and each chain runs a serpentine of 20 um bands over its strip. Chains 0 to
6 therefore differ in length by at most one flop, and chain 7 holds every
pclk flop. The flow reports the length of each chain at every layout pass.
Each scan output is driven by a buffer of its own. Spare flops are in no
chain.

.. list-table:: Scan ports
   :header-rows: 1

   * - port
     - use
   * - ``test_mode``
     - 1 in shift and capture: both reset synchronizers are bypassed
   * - ``scan_en``
     - 1 shifts every chain and opens every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``

Clock tree
----------

Each clock has its own tree, built after timing repair at placement. Leaves
drive at most seven sinks, so that any leaf can take one spare flop within
Liberty's fanout limit of eight. The gated branches (the gates of Clock
gating) get trees of their own below their gates, so that a closed gate
stops its whole branch, and are balanced against the free branch. Repeaters stand every 200 um on the
trunk, and each root buffer is moved next to its port, so the chip's driver
sees one buffer input.

The 512x64 read binds the core clock. Its clock-to-output leaves about
1.1 ns for the wire and the capture flop, while the SRAM inputs have setup
to spare, so the SRAM clock pins are left out of the register tree and then
joined to tree nets of an earlier level. Each pin gets a branch of two
buffers: one beside the tree buffer whose net it takes, driving the long
wire, and a repeater beside the clock pin, so that the pin sees a sharp edge
(the SRAM's limit is 380 ps at the fast corner). Each branch first takes the
net, within 1,600 um, whose arrival is nearest to its capture registers'
mean arrival less 0.5 ns. A second pass moves it to the net that best
balances the read path's slack against the worst slack at the SRAM's
inputs, taken after that first placement of the branch.

Sizing
------

The lane count is the sizing parameter (7 to 12). Three search passes need
at least seven lanes, since six would add a fourth pass of up to 263 cycles
and break the turnaround bound of 3,500 cycles. The planning estimate was
about 31,000 cells, against the locked limit of 62,000. The first trial
synthesis at eight lanes gave 59,227 cells (run R1), and seven lanes, the
count nearest the estimate, was chosen from it.

.. table:: Cells at synthesis, present RTL, by unit

   ===================== ======== ======== ======= ========= =====
   unit                  8 lanes  7 lanes  flops   buffers   ties
   ===================== ======== ======== ======= ========= =====
   lanes                 23,048   20,161   3,003   1,253     14
   packer                15,378   15,387   1,941   1,194     9
   coefficient store     6,770    6,770    1,268   520       1
   search controller     6,187    5,764    779     548       2
   count store           4,156    4,156    833     396       1
   register file         2,223    2,223    553     176       1
   configuration sync    1,263    1,263    296     80        1
   input unit            1,026    1,026    284     26        1
   other                 89       89       14      8         23
   total                 60,140   56,839   8,971   4,201     53
   ===================== ======== ======== ======= ========= =====

The counts are from ``make synth`` of the RTL at commit d56da34, once as
it stands and once with ``LANES`` at 8, and are summed per unit from the
hierarchical report by ``scripts/unit_cells.py``. The flop, buffer and tie
columns are for seven lanes. The counts include the ten SRAM macros, and
each clock gate is counted with the unit it clocks. A lane holds 2,880
cells, of which 429 are flops. Leaving out buffers and ties, seven lanes
give 52,585 cells.

The blank precinct of the change after release 1.1 took the search
controller from 6,191 to 5,764 cells, although it adds the blank lengths
and a header field. The pass results are now taken only from a lane that
fits, so the lanes' totals reach the held registers through one plain
one-hot selection, where release 1.1 forced lane 6 in after a first pass
without a fit. The packer gained 1 cell net (header field against
resynthesis elsewhere) and lane 6 lost 6, so the whole RTL went from
57,271 to 56,839 cells (synthesis of release 1.1's commit 0e941d4 against
d56da34, same settings).

The clock gates of the change after release 1.2 took the RTL from 56,839 to
55,814 cells (release 1.2's commit 39457ab against the gated RTL, same
settings). A register group gated on its own load term no longer needs a
hold gate in front of each flop, so the configuration synchronizer went from
1,263 to 321 cells. The search controller went from 5,764 to 5,839 cells.
Its state register, which the gate's enable reads, carries an
``fsm_encoding`` attribute, since synthesis otherwise keeps it as three
binary flops; it stays seven one-hot flops as in release 1.2, from which
B0's patch takes the credit and no-fit conditions. The count store went
from 4,156 to 4,427 cells. The lanes
(20,161 to 19,642) and the packer (15,387 to 15,477) are unchanged in the RTL
and moved only with resynthesis, and the coefficient store keeps its 6,770.
``scripts/unit_cells.py`` counts each gate cell with the unit it clocks.

The estimate was low because of the lanes and the packer, which together
hold 35,548 cells at seven lanes, more than the whole estimate. The packer
is wide: its data queues alone hold 4,591 cells (chunk queue 3,114, beat
queue 1,477), and its count path another 3,830. Every register bit is a
cell of its own (8,971 flops, 16% of the count), and the kit has no flop
with a load enable, so every held register bit also takes a hold gate in
front of it. Buffers (4,201, 7%) and inverters (5,284, 9%) inflate the
count, but the buffers are removed again at the floorplan stage. Tie cells (53)
and the count store's skid ring (four entries of 82 bits, 328 flops of the
count store's 833) do not account for the gap.

Floorplan
---------

Utilization is the placed standard-cell area (logic, clock tree, buffers and
spares, without fill) over the core area less the macro area. The sign-off
tool's figure counts macros as placed area and reads higher; both are
reported. The target is 53%, with a rectangular outline of 1.3 to 1, long
edge north.

The macros fix the width. The eight banks stand upright (rotated, 191.34 x
784.48 um) in one row along the south edge, in pairs whose pin edges face a
shared vertical channel. Channel ``c`` holds banks ``c`` and ``c + 4``, so
the groups of a beat spread over all four channels. Bank ``c`` stands R90
(pins east) and bank ``c + 4`` MXR90 (pins west, in the same order), so
that the pins of a bit stand at the same height on both sides of the
channel. The row needs
8 x 191.34 = 1,531 um of macros plus four channels of at least 60 um, the
least that routes.

The channels hold the coefficient store. Each channel has a placement
region between the 10 um halos of its banks, with the bank wrappers of its
two banks (capture flops, write holding registers, address and write-data
selection) and the first stage of the read-port selection, which combines
the channel's two banks for each port; the RTL keeps that stage's result,
so that no gate takes banks of two channels. The second stage, which
combines the four channels, and the read-port output registers belong to
the packer, which reads them. The cells wired to a bank pin are set on
free sites in front of their pins after a first global placement and held
through the second, since every place along a channel costs the same wire
length and the placer would otherwise spread them along it.

Each channel sends two read ports of 64 bits north from the heights of
their bank pins and takes the write data and the addresses of two banks,
and no vertical track crosses a bank. The bank row therefore holds only the
banks and the channels, which share the width that the banks leave: no
channel is narrower than its cells need at 45%, and what is left is shared
equally. On the frozen outline this gave channels of 140.82 to 141.78 um,
against 104.82 to 105.78 um with the register file at the row's west end
(fourth-pass trial T4 against T2). The backs of neighbouring banks stand
3.84 um apart (``BANK_GAP``): abutted, 0.18 um apart, they broke the kit's
well rule NW.b1 along their shared edges in run R6. The channels are then
137.94 to 138.90 um.

The north band holds the logic. The register file stands in a strip along
the west edge, beside the APB pins, filled to 50%, below the other regions, because the west pins'
port buffers and the pclk spare clusters join it. The two count tables
(784.48 x 118.78 um, unrotated) stand side by side under the north edge,
with their pin edges facing south onto a band that holds the count store,
the configuration synchronizer and the reset synchronizers, so that no
wire of the tables has to pass a table. The north pins stand in the gap
between the two tables, which is as wide as the pins at 1.44 um plus a halo
and 10 um on each side (187.20 um), placed over the input unit as far as
the register strip allows. Below the count-store band, lanes 0 to 3 fill
the west side and lanes 4 to 6 the east side, and the middle column takes
the search controller, the input unit under the north pins, and the packer,
down to the bank row, so that every bank channel opens into a region of the
logic that reads it. The count-store band gets the density of the lanes
and the middle column, with 18% for growth where the other regions take
6%, since its broadcast nets take the most fanout buffers (trial T12).

The tables stood before in a stack at the head of the middle column, their
pin edges facing a shared channel. Every wire of the upper table then left
that channel at its ends, and every wire of the count store to its readers
crossed the lower table, where no track is free: in runs R5 to R7 that took
a third to a half of the global route's overflow, and most of the detailed
router's misses. At the foot of the middle column, as in the third pass,
they stood on the mouths of bank channels 1 and 2 and took 31,000 more
overflow at global route (trials T2 and T3). In a row they take none
(trial T12).

Each of these unit groups gets a placement region. The channels' density
has only an upper bound (the target plus 10 points), since their width
follows the bank row. The logic regions carry what the channels leave free:
each is kept within 10 points of their mean, and the mean within 10 points
of the 53% target.

The outline is fixed at the second RTL freeze, at seven lanes, from the
standard-cell area of fourth-pass trial T4 after the clock tree, 1,201,819
um2, at 53% of the core less the macros (``scripts/freeze_outline.tcl``):
core 2,180.16 x 1,678.32 um (3,659,006 um2), die 2,200.32 x 1,701.00 um
(3,742,744 um2, 1.294 to 1). The first freeze, at eight lanes, had a core
of 2,212.32 x 1,704.78 um. Before the clock tree the placed design reads
about 49%, below the 53% that the tree and its repairs bring it to.

Pins
   The coefficient input and the codestream output are on the north edge
   in the order of the chip's video spine, given by the project's pin-order
   file, ``coef_`` pins first from the west, then ``cs_`` pins. They stand in
   the gap between the two count tables at a pitch of 1.44 um. APB,
   scan, ``clk``, ``rst_n`` and ``test_mode`` are on the west edge.

Layers
   Signals use Metal1 to Metal5. The power grid is Metal1 followpins,
   Metal5 horizontal straps and TopMetal1 vertical straps, with the supply
   pins on TopMetal1. TopMetal2 is left to the chip.

Power
-----

The rotated banks turn their Metal4 supply pins horizontal, so TopMetal1
straps cross them and drop to them through stacked vias. The count tables
take Metal5 straps across their upright Metal4 pins. Static IR drop is at
most 3% on each of VDD and VSS, fed where the chip's TopMetal2 straps cross
the block's TopMetal1 pins. The chip shares its own IR-drop allowance with
the block's 3%.

Spare cells
-----------

Spare cells come in clusters of one scan flop, NAND2, NOR2, inverter and
2-input mux (one row, about 27 um long) on a grid of at most 73 x 96 um over
free core, so that every 100 um square of free core, at any position, holds
a whole cluster. Channels narrower than 100 um between their halos hold no
such square. On the core of run R1 the grid gave 279 clusters, 2.8% of the
cell area, more than the 2% that the plan expected for a smaller core. Spares are placed after
global placement with inputs tied, outputs open and ``dont_touch``, and
stay fixed in place. A spare flop's clock pin is tied low like its data,
scan and reset inputs, so it holds 0 in reset, draws no clock power and
stays out of the chains until B0 uses it, and the clock tree is built
without it. Each such flop must lie within 100 um of a leaf of its domain,
measured to the leaf's driver. Where no logic flop of its domain stands
within 50 um after global placement (the strip east of the bank row, beside
the count tables, the foot of the register strip), the flop is clocked from
its domain's port net instead, so that the tree builder hangs it on a leaf
beside it. Every clock leaf has at most seven sinks. Clusters within
50 um of the register file's region are of the pclk domain and the rest of
the clk domain.

Late changes
------------

B0 is a metal-only respin of A0 with two changes, each within 30 gates of
the spare cells. Every added flop is a spare flop on a nearby clock leaf of
its register's own branch: its clock pin is taken off the tie and wired in
metal to a leaf of the branch that B0's netlist gives the register (behind
the same clock gate, or on the free tree), within 100 um, that drove at most
seven sinks. The flop joins an existing scan chain of its domain.

B0's ECO (``flow/b0_eco.tcl``) maps each gate of the patch onto the free
spare of its kind nearest the logic it joins, and then improves the choice by
moves to free spares and swaps between used ones. A choice is judged first by
the patch's longest path, counted as the wire along it plus 80 um for each
stage, and then by the patch's total wire length. A gate reads an A0 net at the
nearest member of the net's buffer tree that drives fewer than eight loads.
Where no member has room and the net is an inverter's output, the gate reads
an inverter of the patch that inverts the same tree, or else a spare inverter
that copies the driver; any other such net is listed as over the fanout limit.

Packet alignment reserve
   The packetizer's next stepping adds up to 16 bytes of alignment to every
   precinct, so B0 reserves them. The reserve is taken off the rate credit at
   the input of its register, so both the budget and the carried buffer level
   include it::

      credit = 30 rate - 16

   The credit is at least 480 bytes before the subtraction, so it needs no
   saturation, and the budget is never below 464 bytes. The fit test on the
   lanes' totals, a tight path in the most crowded region, is not touched.
   B0 loads the credit at the start of every search instead of at a
   configuration load, because the register's reset value (1,920 bytes)
   lacks the reserve and a new reset value would change flop cells rather
   than wiring. Every budget therefore uses a credit with the reserve, also
   before the first configuration load (1,904 bytes at the reset rate).

No-fit status bit
   The search controller holds one clk flop, ``all_fit``, which falls at the
   end of a search that finds no fitting setting and rises when the next
   search starts and at ``rst_n``. It stays low until the next search starts
   or ``rst_n`` is asserted. The blank precinct's first word is offered five
   clk cycles after the fall, so the level of a precinct whose codestream has
   started has been low for over two pclk periods. The register file takes it
   through an ``xs_sync`` synchronizer, keeps the synchronized value for one
   more cycle, and sets the sticky flop on a fall. Only a fall counts and the
   synchronizer resets low, so neither the rise at ``rst_n`` nor a level that
   is already low when ``presetn`` ends sets the bit. A set meets a clear in
   the same cycle as a priority, and the set wins. The bit is CONTROL bit 10
   (NO_FIT), whose behaviour is given in the interface specification. A
   search ends without a fit exactly when its precinct is sent blank, so
   NO_FIT reports the precincts sent at the coarsest setting.

.. table:: Gate counts of the B0 changes (Yosys generic cells)

   ==================== ============= ============= ============= =============
   module               A0, ABC       B0, ABC       A0, no ABC    B0, no ABC
   ==================== ============= ============= ============= =============
   search controller    5,158         5,164         6,439         6,489
   register file        1,389         1,406         1,257         1,267
   ==================== ============= ============= ============= =============

With ABC, resynthesis of the whole module moves the count by tens of cells
either way, so each change is counted on its own. The reserve is a
subtraction of 16 from bits 4 to 12 of the credit's input, 16 cells
(8 XNOR, 7 OR, 1 NOT) when synthesized alone, plus the decode of the
search's first state for the new load enable. The no-fit bit adds 14 cells
without ABC: 5 flops (one clk, four pclk) and 9 gates. The counts are
``eco/b0_gates.sh`` on the RTL of commit d56da34, on which B0's patches
apply unchanged.
