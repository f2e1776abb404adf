Design review
=============

The plan of xs_coder was reviewed against the requirements before design
work, by reviewers who worked concrete cases through it. Each fault below
was shown with a failing case, and the specification was changed as
stated. The runs named in the last column are those of the verification
plan; a run that is not built yet is marked so.

First review
------------

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - groups {37, 2, 0, 5} and {37, 40, 33, 60} at T = 3 have 1 and 4 non-zero coefficients, so signs of non-zero coefficients only cannot be totalled from counts
     - every significant group sends four sign bits, so every length follows from the counts
     - every run compares each word and each precinct's length with the model; the model asserts packed length = lane total; the packer asserts its lengths against the descriptor
   * - R2
     - high
     - packing every group in every phase at two groups a cycle took 3,547 cycles
     - count codes at two groups a cycle from the beat stream, data of significant groups only at up to two a cycle, signs inside the data
     - workload: FIGURE turnaround_cycles against 3,500
   * - R3
     - high
     - the buffer model gave a precinct 1.5 times the average and packing took 2,880 cycles
     - rates 1.0 to 8.0 bpp, budget capped at 5,760 bytes; cs_ready allowance stated
     - ready: dense precinct after easy ones with cs_ready low for 400 cycles
   * - R4
     - high
     - configuration loaded at any precinct start mixed two tables in one bracket
     - staging and committed sets, one handshake, loaded only at a row-0 search start
     - config: written mid-frame and mid-search, applied from the next row 0
   * - R5
     - high
     - after rst_n a row-201 precinct was predicted from stale or unknown counts
     - input dropped until the next row 0; prediction only for an accepted precinct of row above 0; the committed set is asked for again
     - core_reset, order; the four-state reset simulation (not built yet)
   * - R6
     - medium
     - raw coding taken per band totalled 280 bits where the legal codings cost 360 or 340
     - raw chosen per packet against the sum of the bands' cheaper codings
     - model unit test (bands of 60 and 30 groups); modes
   * - R7
     - medium
     - pclk spares 900 um from any pclk leaf; a leaf at the fanout limit cannot take a spare flop
     - pclk clusters at the register file, clk clusters at the search controller, leaves near spares at most seven sinks
     - spare-cell check by region and leaf sinks (placement run); B0 ECO run (not built yet)
   * - R8
     - high
     - west and east of the north band at 79% and 86%, the middle at 23%
     - input unit, search controller and packer in the middle column, a region for each group
     - placement run: region densities and global-route overflow
   * - R9
     - medium
     - 80 um channels need a 1,851 um core, reached only above 0.661 mm2 of cells
     - least core width 1,771 um (60 um channels); below it the floorplan is redesigned
     - synthesis and placement runs: placed area and channel width
   * - R10
     - medium
     - one spare set per fixed tile left a 100 um square empty
     - five-cell clusters on a grid of at most 73 x 96 um, checked with sliding squares
     - spare-cell check with sliding squares, shown once to fail (not built yet)
   * - R11
     - medium
     - 53% read as the tool's utilisation needs a 4.03 mm2 core
     - utilization defined over core less macros; both figures reported
     - CI floorplan check on the placed design
   * - R12
     - medium
     - taking 128 bits off an unsigned budget needs saturation beyond 30 gates
     - the reservation is taken off the rate credit, which is at least 480 bytes
     - assertion in the search controller on the budget and credit floor; B0 ECO run (not built yet)

Second review
-------------

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - high
     - with a separate sign subpacket, a group of magnitudes 9, 1, 0, 2 at T = 3 sends four signs where a JPEG XS decoder reads one
     - signs of each significant group are sent inside the data subpacket ahead of its planes (the JPEG XS arrangement with Fs = 0), so no decoder reads signs of later groups
     - every run against the model; conformance to JPEG XS is still not claimed, since no JPEG XS decoder was run (open)
   * - S2
     - high
     - a group of count 4 under T' = 6 was predicted from 4, where the decoder knows 6
     - the prediction is taken from max(M', T', T), in the lanes, the packer and the model
     - model unit test; modes
   * - S3
     - high
     - a 4,801-byte precinct had no defined end in 32-bit words
     - every precinct is padded with zero bytes to four bytes, counted in Lprc, the totals and the buffer model
     - model unit test; every run checks cs_last and the word count
   * - S4
     - high
     - rst_n or presetn during a transfer loaded a mixture of two configuration sets
     - a committed set without reset, frozen while a transfer is outstanding; the clk side asks for the committed set after rst_n
     - reset_sweep, core_reset, apb_reset; a cut transfer's outcome is argued from the structure and not observed
   * - S5
     - medium
     - B0's 16 bytes taken off the budget only were given back by the buffer model
     - the rate credit is a register of its own ahead of the buffer model, and B0 subtracts at its input
     - B0 ECO run (not built yet)

Review of the bank-channel change
---------------------------------

The bank channels were widened for the first routed pass so that they hold
the whole coefficient store. The change was reviewed in the same way, from
the requirements, the plan and the floorplan script, and each fault was
shown on the floorplan report of the frozen outline.

.. list-table:: Findings of the bank-channel review
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - high
     - channels that take all the width the row leaves (136.02 um) hold channels 0, 1 and 3 at 28 to 30% against 53 +- 10 points
     - each channel and the west row end are as wide as their cells need (at 45% in the end); the east row end takes the rest
     - ``make check-floorplan`` on the placed database (region densities)
   * - F2
     - medium
     - the channel width ignored the snapping of each bank to the site grid, so with a register file 0.3% larger bank 7 left the core by 0.30 um
     - one site of allowance for each bank in the row width, and a stop when the row passes the core edge
     - floorplan stage (stops on a macro outside the core)
   * - F3
     - medium
     - one region over all four channels counted the six inner banks as free area (1,350,175 um2 at 10.1%), and legalization did not end
     - one region for each channel, between its banks' halos
     - placement stage run time and ``check_placement``
   * - F4
     - low
     - the register file's 52,561 um2 at 53% need 126.4 um, not the 134 um first stated
     - figure taken from the floorplan report
     - none

Review of the seven-lane change
-------------------------------

The lane count went from eight to seven, with search passes at
``57 j + 57``, ``a + 8 j + 7`` and ``a + j``. The change was reviewed in the
same way, from the requirements and the specification. The turnaround
cases were then simulated on the RTL, and the precinct numbers in the last
column are those that the testbench prints for the run.

.. list-table:: Findings of the seven-lane review
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - L1
     - high
     - three rows at rate 128, luma and Cb at gain 0 and priority 31, Cr at gain 15. Row 2 has eight planes in every luma and Cb group and 13 in every Cr group and fits at s = 175 in 5,220 bytes. Its one-plane data phases are bound by the group rate, so the stated bound of 3,470 cycles, which took the data phases as at most 243 + 1,440 cycles, was not established
     - the bound is taken from simulation of the slowest arrangement found (Cr predicted with 14 or 15 planes, 5,760 bytes): 3,424 cycles, 3,454 with cs_ready low for 30 cycles. The reviewed case takes 3,177 cycles. Arrangements that mix one-plane and large groups in one beat were not simulated
     - rates: precinct 9, 3,177 cycles; precinct 12, 3,424 cycles
   * - L2
     - medium
     - gain 15 and priority 31 on every band, every magnitude 0x7FFF: no setting fits, and s = 399 is sent in 16,360 bytes, far above the 5,760 that the scheduling bound assumed
     - none in the design at release 1.1, where it stood as an open miss of the 3,500-cycle turnaround. Closed by the blank precinct of the change after release 1.1 (see C1 to C4 below)
     - rates: precinct 13, 4,459 cycles at release 1.1; sent blank in 52 bytes, 918 cycles, since the change
   * - L3
     - medium
     - the outline in Floorplan comes from the eight-lane pass R1, and at seven lanes the utilization would be about 49.9%
     - outline derived again from the seven-lane pass R3
     - pass R3
   * - L4
     - medium
     - Scan gave chains of 1,265 or 1,266 flops and one of 561, the eight-lane figures, while seven lanes hold 8,971 flops
     - Scan section figures from the seven-lane pass R3. The section now gives the balancing rule, and the flow reports the lengths
     - pass R3
   * - L5
     - low
     - Precinct scheduling said that precinct k + 2 uses the count region of precinct k, while the memory map gives region k mod 4
     - wording: precinct k + 2 shares the bank half of precinct k, and a count region is written again by precinct k + 4
     - none needed beyond the wording

Review of the change after release 1.1
---------------------------------------

The change bounds a precinct that fits no setting. It was reviewed from the
requirements, the specification and the plan. Its first form extended the
settings to 416, of which the sixteen coarsest reached ``Q = 31``, and was
dropped after findings C1 and C2. The change as built keeps the 400
candidates and sends the blank precinct (``Q = 31``, ``R = 0``, 52 bytes)
when none fits. The bench figures below are from the testbench on the RTL
of commit d56da34 and its programs.

.. list-table:: Findings of the review of the change after release 1.1
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C1
     - high
     - with settings up to s = 415 the specification, the model's field split, the pass constants, the carry adder and STATUS_LAST still take Q = s div 25. The rates run's full-scale precinct would fit at s = 412 in 3,656 bytes, while pass 1's lane 6 becomes Q = 16, R = 9 (15,400 bytes), nothing fits, and the model makes the same mistake, so the testbench compares equal
     - the settings stay at 400 and the pass table is unchanged. The blank setting lies outside the search and is taken only after a first pass without a fit
     - rates: precinct 13 (every gain 15, every magnitude 0x7FFF) is sent as the 52-byte blank precinct with a turnaround of 918 cycles; the model's tests ``test_blank_precinct`` and the pass settings at seven lanes (57 to 399)
   * - C2
     - high
     - with the extended range a candidate always fits, so B0's NO_FIT, defined as no candidate meeting the budget and the precinct sent at the coarsest setting, never sets, and a new meaning would not fit in B0's 30 gates
     - a search still ends without a fit, and the blank precinct is the coarsest setting, so NO_FIT keeps its meaning and B0's two patches apply unchanged (16 and 14 gates)
     - B0's ``no_fit`` run: NO_FIT reads 1 after each blank precinct and 0 after fitting ones, also after a clear; B0's metal-only ECO on the changed A0 in the release run
   * - C3
     - medium
     - the overrun run holds cs_ready low for 9,000 cycles. Its row 1 then waits for row 0's packing, its own search and packing, 4,200 to 4,800 cycles even without the low cycles, so a limit on the worst precinct over all runs fails on a run that behaves as specified
     - in a run that holds cs_ready beyond the allowance a precinct counts from the latest of its last group, its predecessor's last word and the end of the hold. Every other run fails a precinct that waited for its predecessor
     - every run prints its worst turnaround (overrun 2,838 cycles, worst of all runs 3,424 in rates); ``make bench-wait-fails`` shows the testbench failing a precinct that waited; the locked limit on the worst turnaround over all runs
   * - C4
     - medium
     - cases built on a no-fit precinct change meaning: core_reset needs a long no-fit precinct to reset during packing, modes needs row 0 to fit at Q = 15 (T' = 6) for the only test of prediction from T' alone, and rates and B0's runs assert no fit on precincts 5, 6 and 13
     - cases rebuilt: a dense precinct that fits at 8.0 bpp in 1,432 words with rst_n 900 cycles after its last group, a row 0 that fits first at s = 399, the Y raw margin at a fitting setting, and no-fit precincts that check the blank precinct and, in B0, NO_FIT. The program generator stops when a case has lost its property
     - coverage (99.7% of lines, 99.0% of branches) and mutants (28 of 30, 18 of 20 in control logic) on the changed RTL, with the four survivors listed in the README

Review of the change after release 1.2
--------------------------------------

The change recovers power in the clock without changing the function. It
was reviewed from the requirements, the plan's power recovery and the
project's spare, clock-tree and B0 scripts. The spare flops go back off
the clock tree, and the search controller, the count store and the
configuration synchronizer get clock gates where the workload leaves
their registers idle. The testbench, its programs and B0's bench files are
locked, so the workload's activity is the same before and after.

.. list-table:: Findings of the review of the change after release 1.2
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - P1
     - high
     - with the search controller gated, B0's no-fit flop is clocked from the new gate. B0's scripts found a flop's clock only through buffers, so the ECO stops; joined instead to any nearby leaf, a lane leaf would clock it only while the lanes run, so all_fit never changes and NO_FIT never sets, while the patch's own check (D and reset only) still passes
     - a spare flop that B0 uses joins a leaf of the branch that B0's netlist gives its register, behind the same gate, within 100 um, on a leaf with at most seven sinks. ``eco/b0_patch.py`` gives each new register's branch, and ``flow/b0_eco.tcl`` and ``scripts/check_spares.tcl`` trace clocks through buffers, inverters and clock gates
     - B0's bench runs on the patched RTL (``make b0-function``, the ``no_fit`` run: NO_FIT set after each blank precinct); B0's ECO report in the release run names the leaf and branch of every used spare flop; B0's sign-off (``gatesim``, ``clocks``, hold at every corner) on the joined flops
   * - P2
     - high
     - a search-controller gate on a busy term closes in IDLE, where the controller takes prc_done, pk_done and the order and overrun errors as one-cycle events: the first precinct never starts a search, or a lost pk_done blocks every later search
     - the gate's enable is search_begin, state not IDLE, pk_start (set in FINISH, so it falls in IDLE), prc_done, pk_done and both error pulses
     - the locked bench on the gated RTL (16 of 16 items); the assertion ``search_idle`` and its broken copy in ``make gate-enables-fail``
   * - P3
     - high
     - gating a bank's wrapper puts its SRAM clock and capture registers behind the gate, so the bank clock's lead is taken from nets below the gate and the 512x64 read loses its margin; a capture register gated on a read term misses the edge after the read
     - SRAM clock pins and read-capture registers stay on the free clock. In the count store only the holding registers, the first lane stage and the skid ring are gated, on their load terms. The coefficient store is not gated at all (see below)
     - the locked bench; the bank clocks' lead over their capture registers and setup and hold in the run record of the release run
   * - P4
     - high
     - gating the configuration synchronizer stops its synchronizer stages and status loop, so a commit is never sampled and after rst_n alone the request for the set is not answered; an enable from the pclk side would drive the gate's latch from another clock
     - synchronizers, handshake flops and the snapshot loop stay on the free clock, and only the pending set (on capture) and the status word (on snapshot) are gated, each from a clk flop
     - the locked bench's config, core_reset, apb_reset and reset_sweep runs; the assertions ``config_pend_idle`` and ``config_status_idle`` with their broken copies; sign-off's ``crossings``

The release run of these tests is run R29 (release 1.3, Twelfth pass
record): B0's ECO report names the leaf and branch of each of its five
flops (``u_search/all_fit`` on ``clknet_leaf_76_search_clk`` behind
``u_search_gate``, 19.6 um, seven sinks before), the locked bench, sign-off's
``gatesim``, ``clocks``, ``crossings``, ``equiv`` and ``rtl`` passed on A0
and B0, hold is met at every corner (+0.048 ns at the fast one), and the
bank clocks' capture registers are clocked at 2.71 to 2.91 ns against
branches leaving the tree at 1.13 to 1.33 ns.

The coefficient store was gated as well in the first form of the change
(each bank's write holding register on its own write at a duty of 6.1 to
6.4%, each read port's output register on its load at 25.4% and 23.3%).
Synthesis of that RTL split each write-address bit into two nets of
eight sinks, one to the holding registers and one to the bank address
logic, where release 1.2 had one net of sixteen that repair divided
between the east and west banks. Global routing then took the new nets
across the bank row at the height of the bank pins, over the banks, where
their supply vias leave no Metal5: trial R26a read 5,521 overflow, 3,487
of it where the capacity is zero, against 444 in R25. Buffers at the top
of each channel (trial R26b) moved the congestion into the channel mouths
(7,504 overflow, setup -3.048 ns at global route). The coefficient store
therefore keeps release 1.2's RTL, and its gates are left for a later
change that fixes the structure of the broadcast nets.

Review of the change after release 1.3
--------------------------------------

The change brings sign-off's figures forward to the stages before the
routed ECO. It touches the constraints and the flow only. The RTL, the
outline, the macros, the floorplan regions and the function stay as in
release 1.3, and the testbench and B0's bench files stay locked. It was
reviewed from the requirements, the plan's closure before the routed ECO,
the flow's scripts and the records of runs R11, R25 and R29 and of runs C1
and C2.

.. list-table:: Findings of the review of the change after release 1.3
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - Q1
     - high
     - the first form sent the nets between channels north of the bank row. The 512x64's address and control pins sit 376 to 406 um along its 784 um pin edge, so such a net climbs one channel and comes down the next (about 780 um for a data pin) where crossing two banks is 386 um; trial R26b did this on 219 nets and read 7,504 overflow at the channel mouths and -3.048 ns on a bank address path
     - the cause was found first. Global route blocks its top routing layer over every macro whose obstructions reach the layer below, so with Metal5 on top and the banks obstructing Metal4, Metal5 had no capacity over the banks although no grid shape blocks it there. Global route now takes TopMetal1 as the top of its range with no capacity (``set_route_layers`` in ``flow/common.tcl``), the detailed router Metal2 to Metal5 only, and no net is moved off the banks
     - global-route overflow and guides over the banks, by layer, in the Thirteenth pass record (``scripts/congestion_areas.py``, ``scripts/bank_guides.py``); detailed route and sign-off's ``routing`` in the release run. Run R31 found that the tracks over the banks are fewer than global route counts, since a Metal5 track crosses a bank only between its supply pins, and global route now gives Metal5 over the banks half its capacity (trial R32)
   * - Q2
     - high
     - the first form's 0.25 ns agreement between global route and the routed database measured the RC model, not congestion: estimates used nominal layer RC while extraction and sign-off scale capacitance by 1.12 slow (R11: -0.314 ns at global route, -0.325 ns nominal extraction, -0.787 ns scaled)
     - placement, repair, tree, global-route and ECO sessions set each corner's layer and wire RC from the platform's values with the capacitance scaled as sign-off scales it (``set_corner_rc``)
     - the stage-by-stage slack table of each mode (``reports/modes.txt``) against the nominal and scaled extraction in the Thirteenth pass record
   * - Q3
     - medium
     - "no exception only in the flow" would remove the hold exclusion on cs_ready during hold repair; without it (runs C1 and C2) a 1.462 ns delay cell went on cs_ready for a 0.015 ns miss and setup fell to -1.517 ns
     - timing constraints come from the two SDCs alone. The dont_use of the two larger delay cells and the cs_ready exclusion steer hold repair only and are lifted inside ``repair_hold`` before any report; shift hold repair picks scan inputs itself and sets no exception
     - every per-mode report is written by ``flow/mode_report.tcl``, whose session reads one SDC and nothing else; the release run's ECO figures beside sign-off's
   * - Q4
     - high
     - switching from shift to func inside one session reads the SDC after the SPEF; both SDCs carry set_load (50 fF on the codestream outputs), which is timed wrongly until the SPEF is read again, so the func setup that ends an ECO round would be wrong on every output path
     - no session changes mode. Hold in shift is repaired in a session of its own after the tree, after global route and in every ECO round (``flow/shift_hold.tcl``, ``ECO_MODE=shift``), and func is timed again in the next session; every session reads its SDC before any parasitics
     - the ECO's func output-path slack against sign-off's in the release run
   * - Q5
     - medium
     - the first form asked the ECO to time the nets it changes with wires and to close in one round; the ECO script records three failed attempts (RSZ-0074, a crash without a global route, GRT-0008 with EST-0027), and its rounds stopped when no Liberty limit was broken, so 0.5815 ns and 297 fF counted as clean
     - the ECO keeps judging each round on extracted wires and ends only when setup, hold in both modes, the 1.0 ns design transition and a 10% margin on every slew and capacitance limit are met; its rounds are reported, not targeted
     - the ECO's round table and ``scripts/electrical_margins.tcl`` on the final databases in the release run

The tests that have run are these. Q1: run R31 routed globally with 200
overflow against R29's 465 and named every gcell left, and trial R32 routed
in detail to 0 violations; the release run has not been made. Q2: R31's
stage table, with the routed and extracted slack 0.241 ns from global
route's estimate (R29: 0.797 ns). Q3 and Q4: the per-mode reports of R31's
stages and trials R30b and R30c; the comparison with sign-off's func
output-path slack waits for the release run. Q5: R31's first ECO round
judged 32 slews over 1.0 ns on extracted wires and repaired them; no ECO
has ended under the new rule yet.

The review found these sound: dropping the flow's scan-enable proxy
(sign-off never times scan_en at 120 MHz, and the scan flop's scan-data
hold arc is unconditioned, so chain hold is seen in func too), shift hold
cells on the scan-input branch only, the 1.0 ns design transition against
Liberty's default of 2.507 ns and against B0's weakest spare (about
0.88 ns), the 10% figures (0.9 of 0.5952 ns and of 300 fF), and the power,
hold, clock-pin slew and utilization bounds.
