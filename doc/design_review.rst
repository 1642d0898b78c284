Design review
=============

The plan was reviewed before any RTL was written, by working concrete cases
through it. Each row below is a case that broke the plan as it then stood,
with the fix that the plan now carries and the test or run that shows the fix
holds. Run names are the testbench's (doc/verification.rst) and the flow's
(runs/).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bank taken as the low index bit. At N = 2,048, butterfly 0 of pass 0
       reads indices 0 and 1,024, both in bank 0, so one read port gets two
       reads in 10,240 of 11,264 butterflies.
     - serious
     - The bank is the XOR of all index bits and the word is index >> 1. Bit
       reversal keeps the parity, so the re-indexer carries it along.
     - Sequencer assertion that the two reads of a butterfly go to different
       banks; FFT results against the model at 128, 512 and 2,048 points
       (``test=sizes``, ``test=workload``).
   * - 2
     - Settings captured at the start tag, which arrives 3,150 cycles after
       the last sample at a guard of 1/32, during pass 3 of 11. The pilot
       offset moved under the running symbol and the pilot sweep wrote data
       carriers into the pilot store.
     - serious
     - The tag travels through the FIFO in a spare bit. The settings are
       copied into a context queue at the tag and become the symbol context
       when the loader takes the tagged word. The pilot offset advances
       there.
     - Back-to-back symbols at a guard of 1/32 with a register write between
       two tags, against the model (``test=workload``, ``test=context``).
   * - 3
     - The loader drained the FIFO at the sample rate, so the 194-word
       backlog of each symbol stayed and grew until the third symbol
       overflowed.
     - serious
     - The loader reads in every cycle with a word and no write, so it
       drains at one word per two cycles or faster.
     - Four continuous 2,048-point symbols at the highest rate, checking
       ``FIFO_PEAK`` against about 266 words and no overflow
       (``test=workload``).
   * - 4
     - Request toggles across the clock domains. An AXI4-Lite reset alone
       returned the toggle to 0 and the core ran a phantom twiddle write; a
       core reset replayed the last request or dropped one with no response.
     - serious
     - The core takes no request while either reset is asserted, both ends
       are cleared by either reset, and a table access cut off by a core
       reset ends with SLVERR.
     - Each reset alone in mid-traffic, an access in the first cycle after
       it, tables read back (``test=reset_core``, ``test=reset_axil``).
   * - 5
     - A flop behind a closed clock gate keeps its power-up value through
       reset, so ``m_axis_tvalid`` could stay high and the banks be written
       during the load.
     - serious
     - Every gate is forced open while the core reset is asserted.
     - Four-state reset simulation (no control output unknown after reset)
       and the sign-off gate simulation from random and all-ones starts.
   * - 6
     - The read capture registers belonged to the gated lane, so with the
       gate closed every swept carrier repeated the last butterfly's
       operands.
     - moderate
     - The registers at the banks' pins run through load, passes and sweeps.
       The lane gate covers stages B to W and the twiddle register only.
     - Every run against the model; the power run's activity.
   * - 7
     - With a two-cycle twiddle lead, stage B saw the next butterfly's
       twiddle, so butterfly 0 of pass 0 was multiplied by W^1.
     - moderate
     - The twiddle address leads the data address by one cycle.
     - Impulse and single tone at every size against the model
       (``test=sizes``).
   * - 8
     - At a scale of 1, a = 20,000 and b = -20,000 give a difference of
       40,000, which wrapped to -25,536 at the multiplier input.
     - moderate
     - The scaled sum and difference saturate to 16 bits in stage B and set
       a sticky status bit.
     - Full-scale opposite values at scale 1 against the model, with
       ``SAT_FFT`` checked (``test=scaling``).
   * - 9
     - The SRAMs' input hold time at the slow corner is 0.85 to 1.03 ns,
       and hold is checked at the slow corner too.
     - minor
     - Address logic stays in the issue cycle, and the cell budget allows
       for hold buffers in front of the macros.
     - Sign-off hold check at both corners.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - N copied twice, by the input unit at the tag and by the loader 9,500
       cycles later. A size written in between makes the loader transform
       half a window or mix two.
     - serious
     - Every setting, N included, is copied once at the tag into the context
       queue. The input unit and the loader both count the queued N.
     - Size written between a tag and its load (``test=context``).
   * - 11
     - A window cut short by a disable or an early tag hangs the loader or
       mixes two windows, because the input unit and the loader disagree on
       where the window restarts.
     - serious
     - A disable accepts no new tag and finishes every accepted window. An
       early tag restarts the capture, and the loader restarts when it meets
       an unexpected tagged word.
     - Disable and AXI4-Lite reset in mid-window, early and repeated tags
       (``test=tags``, ``test=reset_axil``).
   * - 12
     - A one-cycle core reset falls between two AXI4-Lite edges, so the
       AXI4-Lite end of a table read stays pending and the bus hangs.
     - serious
     - The core stretches its reset to two core cycles, and the AXI4-Lite
       side clears its end from the stretched reset.
     - One-cycle ``rst_n`` during a table read ends with SLVERR
       (``test=reset_core``).
   * - 13
     - The loader took the next tagged word as soon as the banks were free,
       while the last carriers were still in the estimators and combiner, so
       they saw the next symbol's coefficients.
     - serious
     - The loader waits until the last carrier has left the combiner.
     - Coefficients written while a symbol is in flight (``test=context``).
   * - 14
     - The interpolator needs estimates beyond the band edges that the pilot
       sweep never writes, so edge carriers read stale or unknown data.
     - moderate
     - Tap addresses are clamped to the written range, so taps beyond either
       edge repeat the edge estimate, and the mark follows the taps used.
     - Edge carriers against the model at 1 and 3 segments (``test=band``).
   * - 15
     - After the carrier or pilot offset is corrected, estimates made from
       the wrong bins still count as refreshed, so three symbols leave with
       wrong values and no mark.
     - moderate
     - The refresh flags are cleared when a symbol starts with a changed
       size, segment count, carriers per segment or carrier offset, or with
       a pilot offset set by software.
     - Marks after an offset change and a pilot offset write
       (``test=band``).

Review of the lane rebalance
----------------------------

The first routed layout left the lanes' issue stage at 42 to 44% of the
period, the address register to the read pins at 37% and the write register
to the write pins at 22 to 27%. The change that followed drops both pin
registers, so stage I drives the read pins and stage W the write pins, and
moves the cut between B and W. It was reviewed in the same way, against the
RTL of the lane, the sequencer, the twiddle table, the re-indexer and the
estimators and against the stage and latency checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - Without the address register, a butterfly's data reach stage B two
       cycles after issue, but the twiddle path kept its table address
       register, so stage B saw the previous butterfly's twiddle. At N = 128,
       butterfly 1 of pass 0 was multiplied by index 0 instead of 16, and
       every pass but the last was wrong.
     - serious
     - The twiddle table's address register goes too. The index still leads
       the issue by one cycle, and the twiddle path (table, output register,
       lane register) stays exactly one register longer than the data path
       (bank, capture register).
     - FFT runs against the model's vectors, unchanged (``test=sizes``,
       ``test=scaling``, ``test=workload``).
   * - 17
     - A sweep read issued in cycle t is now captured at the end of t + 1,
       while the re-indexer's delay line and the estimators expect it in
       t + 3. At N = 2,048, three segments and offset 0, carrier 1 (bin
       1,401) left with bin 1,402's value, and about a third of the carriers
       and some pilots were wrong.
     - serious
     - The lane keeps the sweep's bank select for two cycles and registers
       the selected word on the ungated clock, so the sweep latency stays at
       three cycles and the re-indexer and estimators are unchanged.
     - Carrier outputs at one and three segments against the model's
       vectors, unchanged (``test=band``, ``test=workload``).
   * - 18
     - The pass or sweep select at the read pins and the load select at the
       write pins both decoded the sequencer's state. With no register in
       front of the pins, the latency walk from the read pins reached the
       write pins through the lane (three registers) and through the decode
       (none), and reported the latency as not fixed.
     - serious, in the project's check
     - The read pins select on pass flags of their own, set when the load
       ends and cleared after the last issue, one copy for each bank. The
       stage groups follow the new registers, and the check also holds the
       latency to the sequencer's and rejects lane registers at the read
       pins.
     - Lane-latency check on the placed layout (fixed at 3 cycles), and the
       same check failing on tests/faults/lane_extra_register.patch.
   * - 19
     - Every bank pin keeps a short path (the upper result through the swap,
       the FIFO read register to the write data, the write address beside
       the data, the re-indexer's address copy to the read address). Hold
       repair on the net after the last select would also delay the long
       path, so stage W could pass at placement and fail after repair.
     - moderate
     - Hold buffers go on the short branches only: every hold repair, the
       ECO's included, leaves the nets from logic into the SRAM inputs alone
       (``sram_input_nets`` in flow/setup.tcl). The stage table is taken
       after hold repair, the ECO stage and extraction.
     - Stage-balance check on the routed, extracted layout (run R08: stage W
       at 89.2% and 87.5%, every stage with at least 1.24 ns of slack), and
       the sign-off hold check at both corners (+0.264 ns slow, +0.089 ns
       fast).
   * - 20
     - Stage I was estimated at 42 to 44% plus 37% less one clock-to-output.
       If the 37% was mostly wire and hold delay, stage I lands near or
       below 65%.
     - moderate
     - The sequencer's own address computation moves into stage I from the
       cycle before (the butterfly count is formed from the previous count
       in the issue cycle). No delay is added.
     - Stage-balance check on the routed layout. In run R08 lane 1's stage I
       was at 73.8%, but lane 0's at 57.1%, below the floor: nothing of the
       cycle before was left to move but the pass restart select. Row 21
       closes it by placement; in R13 the two lanes read 68.7% and 67.1%.

Review of release 1.0
---------------------

Release 1.0 passed the sign-off command with lane 0's issue stage open. The
review read the release's records, the placed issue paths of its routed
block, the floorplan page, the equivalence logs and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The issue registers (``butterfly_previous``, ``low_mask``,
       ``pass_valid``) feed the A pins of all four banks, but the placer put
       them in lane 0's band, centred at x = 765 um. Lane 0's issue stage read
       57.1% of the period and lane 1's 73.8%, the same logic with 1.7 ns
       more wire, so lane 0 missed the 65% floor and lane 1 carried the
       worst issue path.
     - serious
     - The issue registers and the logic that only they feed on the way to
       the A pins go into a placement region at the point of equal Manhattan
       distance to lane 0's bank 0 and lane 1's bank 1, computed from the
       pins before global placement (doc/floorplan.rst, Sequencer's issue
       logic). No delay, no smaller drive, no detour.
     - Stage-balance check per bank on the placed, clock-tree and routed
       layouts, before (R08) and after (R11, R12, R13): on R13's extracted
       layout lane 0's issue stage reads 68.7% and lane 1's 67.1%, every
       stage passes, and the worst issue path fell from 7.38 to 6.87 ns
       (runs/r13_signoff_pass.rst). The issue nets grew by 10%, not held
       level, because the wires north go round the FIFO.
   * - 22
     - The equivalence tool proved the synthesized and the placed netlists,
       but not the netlist that is handed off, after the clock tree, routing
       and the ECO stage; the sign-off's RTL check left 344 of 12,523
       compare points to random cycles.
     - moderate
     - ``make equiv-handoff`` proves the routed netlist after the ECO stage
       equal to the RTL, scan enable held low and the scan outputs taken
       off, and ``make signoff`` runs it among its own checks.
     - The proof's verdict in runs R13, R14 and R15, with an excerpt in
       tools/logs/equiv.txt.
   * - 23
     - The GDS writer put dates into the headers, so two builds of one
       commit gave two checksums and the integration notes could name the
       GDS of one build only.
     - minor
     - The GDS is written without dates, and ``flow/check_gds_dates.py``
       fails the GDS step on any dated header.
     - Two clean builds of one commit and the working build compared by
       checksum (runs/r14_release_attempt.rst), the release build against
       them (runs/r15_release.rst), and the check failing on R08's dated
       GDS.
   * - 24
     - The floorplan page said that the sequencer takes the southeast
       quarter, while R08's issue registers sat between lane 0's banks.
     - minor
     - The page gives the issue logic's place, why it is there, and what it
       measured, from the run.
     - doc/floorplan.rst, Sequencer's issue logic, with run R13's figures
       and runs/r11_issue_region.rst.

Review of release 1.1 and of the power plan
-------------------------------------------

Release 1.1 was reviewed from its records, and the plan for release 1.2,
which gates the registers of every unit by their load conditions, was
reviewed before its RTL by working cases through the table of gates.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The kit's extra DRC rules had never been run on the block. The
       sign-off command leaves them out of a release of over 10,000 cells,
       and the configuration left them out of every run.
     - moderate
     - They run once on the release layout with an output folder of their
       own (``make drc-extra-rules``, configuration
       signoff/blowhole_dem_extra_rules.toml), and every marker is fixed at
       its cause or listed with its rule and reason.
     - The run record of that run on release 1.2's layout.
   * - 26
     - The verification page still said that the routed netlist had never
       been simulated, while R13 and R15 ran it and passed 18 of 18 items.
     - minor
     - The page gives the routed netlist's gate simulation with its run.
     - doc/verification.rst, Results, against the release run's report.
   * - 27
     - A draft gave the whole capture branch one condition, "a bank read
       was issued in the cycle before". The last carrier of a sweep is
       captured one edge before the sweep output register loads, when no
       read was issued, so the last output word would carry the previous
       carrier's bins, the last pilot's estimate would be wrong for four
       symbols, and the loader's registers would never load.
     - serious
     - Three conditions: the capture registers on the read flag, the sweep
       output register on that flag one flop later, and the loader's words,
       which reach the banks from the FIFO's read register and the
       sequencer's load counter, on the FIFO's read in flight and the
       sequencer's free clock. A register that loads one edge after another
       bank takes that bank's condition delayed by one flop.
     - The locked testbench's workload and sweep runs (every carrier and
       the last pilot of every symbol against the model) on the RTL and
       both netlists, and the gate activity bench.
   * - 28
     - Between symbols software reads twiddle word 100, but the table's
       output register, gated to the passes, keeps the last word of the
       last pass, so the read returns word 0. A carrier map read returns the
       last word of the previous sweep the same way.
     - serious
     - The twiddle table's output register and the re-indexer's map read
       register load in the cycle after every read of their SRAM, a pass's,
       a sweep's or a table read's, so each gate covers every use of its
       registers.
     - The locked testbench's runs ``reset_core`` and ``reset_axil``, which
       read back every twiddle and map word after symbols have run, and
       ``axil``, which reads them back between table loads, on the RTL and
       both netlists.
   * - 29
     - Either reset clears both ends of every request and response. A gate
       forced open only by its own domain's reset leaves a request end
       alive when the other reset comes while the gate is shut, and the
       first access after the reset can complete from it.
     - moderate
     - The AXI4-Lite response registers' gate is open during either reset.
       On the core side the request's handshake registers stay on the free
       clock, so an AXI4-Lite reset reaches them through ``core_request``
       in any cycle, and the response data load only when a request is
       taken. Every other gate is open during the reset its flops take.
     - The locked testbench's reset runs (each reset alone in mid-traffic,
       an access in the first cycle after it) on the RTL and both netlists,
       and the four-state reset simulation on the RTL and the routed
       netlist.

Review of release 1.2 and of the plan for release 1.3
-----------------------------------------------------

Release 1.2 was reviewed from its records, and the plan for release 1.3
(doc/plan.rst, Margin, clock balance, peak supply drop and fill) by working
cases through it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The core tree's spread grew from 0.18 to 0.44 ns with the gates.
       The tree builder balances the registers below each gate, but three
       branches spread over 0.24 to 0.29 ns of their own, and hold repair,
       the port budgets and the Liberty views' clock tree paths pay for it.
     - moderate
     - The branches' spread came from nets routed round the pilot store
       SRAM, which the placement fix of finding 35 removes. The SRAM clock
       pins get a buffer each to come inside the registers' window, the
       balance chain is sized on the extracted wires, and the ECO stage
       stops on a spread over 0.20 ns, an SRAM pin outside the window, an
       enable that misses setup or clocks more than 0.02 ns apart.
     - The release layout's clock branch report at every corner (0.161 ns
       at the slow corner, every enable at least 1.74 ns) and the runs
       R23 and R25.
   * - 31
     - Half of the setup margin (+1.104 to +0.560 ns) went without a traced
       cause.
     - moderate
     - Traced: estimator 1's products logic drifted into the channel
       between the FIFO and pilot store SRAMs in global placement, and the
       routed wire there took 0.79 ns more than estimated. The drift is
       removed by the issue region's fix (finding 34), with no delay, no
       target moved and the RTL unchanged.
     - The worst path before and after in runs/r23_drift_trace.rst and the
       sign-off's setup slack of the release run.
   * - 32
     - The static drop was judged at the whole run's mean power with every
       TopMetal1 strap fed along its length (0.024%), which describes
       neither the busy phase nor the chip's feed.
     - moderate
     - The sign-off judges the drop over one symbol's busy window, fed only
       where the flow platform's chip grid (TopMetal2 stripes every
       75.6 um) crosses the straps, from a configuration generated from the
       phase log and the block's grid and checked against it in CI.
     - The ``ir`` check of the release run, and the comparison cases of
       ``make supply-report`` in runs/r26_signoff.rst.
   * - 33
     - The block's GDS carried no fill and no run had timed it with any,
       while the chip's fill would reach every gap inside the L.
     - moderate
     - A fill run on R19's layout (R22), then the fill as the last stage of
       the flow, with the ECO keeping 5% of each net's capacitance limit
       for it, timed by the flow's extraction in both modes at both
       corners (``make fill-timing``), since the sign-off's extraction
       leaves the DEF's fill out.
     - runs/r22_fill_run.rst, the density run R27 and the release run,
       whose GDS carries the fill.
   * - 34
     - The issue nets grew from 53.4 (R08) and 58.8 (R13) to 69.4 mm (R19)
       without a traced cause.
     - minor
     - Traced: the lanes' issue registers and selects and the sequencer's
       control drifted east in global placement, and chain 1 ended on a
       pass flag. The 42 lane registers join the issue region, no chain
       ends on an issue register, and the region's point is computed again
       so that both issue stages stay over the floor.
     - ``make issue-report`` on the release layout (53.4 mm) and runs R23
       and R24.
   * - 35
     - The setup loss is in the data path, so balancing the tree alone
       cannot recover it: the stage check subtracts the launching clock,
       and slack plus data path stayed 9.17 ns.
     - serious
     - The margin is recovered on the data path (finding 31), and the
       balance stands on its own grounds.
     - The worst path before and after and the stage tables of R23 to R26.
   * - 36
     - Fill kept off the SRAMs leaves Metal5 below the 25% window minimum
       in the east arm, where a window is 68.9% SRAM and Metal5 has only the
       straps (7.6%).
     - serious
     - Metal5 fill goes over the SRAMs as well; TopMetal1, TopMetal2 and
       the chip-wide minima are named as the chip's.
     - The density deck's figures on the filled GDS: Metal5 31.3 to 39.8%
       in every block window (runs R22 and R27).
   * - 37
     - A block at 2.8% passes the 3% limit, while the chip's stripes across
       the block's width drop about 0.4% fed from both sides and 1.6%
       from one, so the sum passes 3%.
     - moderate
     - The block aims at 1% or less at the busy power and records its
       figure, and the integration notes give the chip that figure with
       the stripe pitch as a requirement. The limit stays the
       specification's 3%.
     - The ``ir`` check of the release run with its figure against the 1%
       aim, and doc/integration.rst (Power and supply).
   * - 38
     - A 0.10 ns bound between the two clocks' means undercuts the skew
       allowed to the chip: a tree 0.09 ns apart leaves about 0.056 ns of
       the 0.16 ns of hold between the domains.
     - moderate
     - The means are held within 0.02 ns at every corner, and the
       integration notes derive the chip's allowance again from the hold
       slack between the domains, which the ECO stage now reports.
     - The release layout's clock and domain reports and doc/integration.rst
       (Clocks).
   * - 39
     - The kit has one size of clock gate cell (``sg13g2_slgcp_1``), so a
       late branch cannot be brought forward by a larger gate.
     - minor
     - The buffer right after the gate is the lever instead. No branch
       needed it once the placement fix removed the detours.
     - The plan only.

Review of release 1.3 and of the plan for release 1.4
-----------------------------------------------------

Release 1.3 was reviewed from its records. A first plan for release 1.4,
spare cells for a metal-only change, was withdrawn on review, and the plan
that replaced it, a memory test (doc/plan.rst, Memory test), was reviewed
against the requirements, the register map, the kit's SRAM models and
timing views, and the sign-off's bench and mutant rules.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - Nothing tests the SRAMs. Their 221 kbit have their BIST ports tied
       off, scan reaches them only through their enables, and no run
       reads an array back, so a die with a stuck bit in a bank passes
       every test that the block offers.
     - serious
     - A March C- test through the macros' own BIST ports, started and read
       over AXI4-Lite (``MBIST_CTRL``, ``MBIST_RESULT``).
     - The memory test's own benches with planted faults (``make
       mbist-test``) and the testbench's ``mbist`` run in the sign-off's
       bench.
   * - 41
     - The issue stages rest on one placement: a move of the issue region
       by 100 to 170 um changed them by 4 to 7 points (R24), and any change
       that places the block again can move them as much.
     - minor
     - No change to the method. The stage check judges every layout, and a
       layout under the floor moves the region by its computation, never by
       delay.
     - The stage check on the release 1.4 layout (runs/r36_signoff.rst).
   * - 42
     - Spare cells serve no function: about 720 cells and the revision
       byte's ties would do nothing on any die.
     - serious
     - The spare-cell plan is withdrawn. The block carries no spare cells,
       so a fix after the masks are made needs new base layers.
     - The README's list of open items.
   * - 43
     - The spare plan's dry run would get only part of the sign-off, and
       its base-layer comparison duplicates the sign-off's own ``frozen``
       check.
     - serious, withdrawn with the plan
     - Kept for a later metal-only change: a configuration with the locked
       limits and a ``[frozen]`` table, SIGNOFF PASS with every own check.
     - Not run: no metal-only change is planned.
   * - 44
     - A new load term cannot be added in a gated bank: one more load cycle
       opens the gate for the whole bank.
     - serious, withdrawn with the plan
     - Kept for a later metal-only change: spare groups with several MUX2
       or AND-OR cells.
     - Not run.
   * - 45
     - A metal-only change into an SRAM input has no delay cells for the
       SRAMs' input hold.
     - serious, withdrawn with the plan
     - Kept for a later metal-only change: delay cells in every spare
       group.
     - Not run.
   * - 46
     - One spare gate for all spare flops, on ``clk`` only.
     - serious, withdrawn with the plan
     - Kept for a later metal-only change: a spare gate per cluster and
       spare flops on each clock.
     - Not run.
   * - 47
     - A compare one cycle after the read would put an XOR, an OR tree and
       the flag logic after ``A_DOUT``, about 1.5 ns on the block's worst
       path, so every bank's test read would miss setup by about 0.5 ns.
     - serious
     - Read data goes into a collar register at the pins with no logic in
       front, and the compare runs a cycle later against the expected word
       delayed to meet it. The layout fixes each of those registers at its
       own read data pin.
     - Setup at sign-off on the release 1.4 layout (runs/r36_signoff.rst),
       where the collars' read registers and the lanes' capture registers
       share the worst read paths.
   * - 48
     - A running test would not count as busy: software could load the
       tables or set ``ENABLE`` during a test and get OKAY while the
       macros ignore their functional ports.
     - serious
     - ``STATUS.IDLE`` reads 0 during a test, so table accesses and a
       second start return SLVERR, and a write that sets ``ENABLE``
       returns SLVERR.
     - The ``clean`` run of ``make mbist-test`` and the testbench's
       ``mbist`` run.
   * - 49
     - A march with one operation a cycle never has both ports of a bank
       active, as every pass has.
     - serious
     - In the banks' read-and-write elements port A reads the next word in
       the cycle in which port B writes the current one.
     - ``make mbist-test``: 8,184 cycles with both ports active in each
       bank in a test, and the ``two_port`` run, whose fault only the read
       ahead finds.
   * - 50
     - The collars' paths into the BIST pins, a register, a wire and hold
       buffers, would be stages of about 20% under the lanes' 65% floor.
     - serious
     - The collars are units of their own, outside the lanes and the
       combiner, and the stage check lists their paths into the BIST pins
       as a test group with figures and no floor.
     - The stage check's table on the release 1.4 layout.
   * - 51
     - The sign-off's bench cannot reach into the design, and every run
       already uses every word of every macro type, so a stuck bit in a
       shared model fails an existing run, and without a fault the
       compare's mutants survive.
     - serious
     - The carrier map runs in the sign-off's bench on the project's own
       model of its macro, equal to the kit's except for one bit of one
       word stuck on BIST reads. The ``mbist`` run expects exactly that
       failure, and a project fault that masks the compare must fail the
       bench.
     - The sign-off's bench, mutant and fault checks, and the ``map_model``
       run of ``make mbist-test``, which runs the two models side by side.

Review of release 1.4 and of the plan for release 1.5
-----------------------------------------------------

Release 1.4 was reviewed from its records, its collar RTL, the testbench's
changes and the layout picture of R36, and the plan for release 1.5 (doc/plan.rst,
Memory test) against the requirements, the register map, the benches and
fault patches, and the kit's SRAM timing views.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - Each collar registers its SRAM's read data at the pins beside the
       function's own register on the same pins, 304 flops in all, and with
       the rest of the test's 823 flops the starting utilization of the
       fixed L is 55.1%, outside the floorplan check's band.
     - serious
     - The collar compares the function's read register, whose clock gate
       a test read opens through one more enable term, and registers only
       the 15 bits that the function does not.
     - The floorplan check with no waiver (52.5%, R43) and the workload's
       power on the release 1.5 layout (runs/r43_signoff.rst).
   * - 53
     - Every collar keeps two delayed copies of the command address and a
       first failing word, while the registers report one SRAM and one
       word and all SRAMs run one schedule on one address.
     - moderate
     - ``dem_mbist`` keeps one delayed copy of the command and the one
       failure record.
     - The locked testbench's ``mbist`` run and every planted fault of
       ``make mbist-test``, with the right SRAM and first word.
   * - 54
     - The workload draws 2.4% more than release 1.3, and 0.121 mW of it
       was given as the ungated core tree, with no traced cause.
     - moderate
     - Traced leaf by leaf (runs/r40_memory_test_measurement.rst): the
       figure mixed both clocks' trees, and the core tree's own growth
       (+0.064 mW) came from smaller leaves, leaves feeding nothing but an
       SRAM clock buffer, and detours. A leaf that serves one SRAM port is
       now sized in place of adding a buffer behind it.
     - The clock tree and power reports of the release 1.5 layout
       (runs/r43_signoff.rst).
   * - 55
     - The issue stages' margins keep thinning (69.4% and 67.8% in R36).
     - minor
     - No change of method (row 41): each layout is judged the same way.
     - The stage check on the release 1.5 layout.
   * - 56
     - Hung on the function's read registers, the compare's inputs and
       their wires to the collars would switch with every functional read,
       as much power as the removed registers save.
     - serious
     - Each compared bit passes an AND gate beside its read register,
       opened by a flag from the test's first read to its last compare.
       The gates are placed beside their registers by query.
     - The gate activity bench (flags low and gate outputs 0 through the
       workload) and the compare gate report of the detailed stage.
   * - 57
     - From address, direction and a read-ahead bit set in both cycles of a
       paired element, one record cannot tell a bank's read of the next
       word from a read of the current one, and gives the wrong word.
     - moderate
     - The delayed command carries each cycle's read-ahead condition, and
       the record moves one word, by direction, only where it was set.
     - The ``two_port``, ``stuck0`` and ``first`` runs of ``make
       mbist-test`` and the locked ``mbist`` case (word 0x0A5).
   * - 58
     - The test's power was measured with the datapath still; from release
       1.5 the read registers load march data and the logic behind them
       switches.
     - minor
     - The test's power and drop are measured again on the new netlist.
     - ``make test-power`` and ``make test-supply`` on the release 1.5
       layout (runs/r43_signoff.rst, doc/integration.rst).
   * - 59
     - The project fault that masks the compare edits a line that release
       1.5 removes, and a fault that cannot be planted fails the sign-off.
     - minor
     - The patch masks the new compare.
     - The sign-off's fault check.

Review of release 1.5 and of the plan for release 1.6
-----------------------------------------------------

Release 1.5 was reviewed from its records (R43 to R46), its integration
notes, constraints, flow settings and ECO stage, and the plan for release
1.6 (doc/plan.rst, Clock pin skew budget and hold margin) against the
requirements, the locked limits, the sign-off's reading of the SDC and the
RTL where the two clocks meet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 60
     - The chip may skew the two clock pins by only 0.09 and 0.10 ns, the
       fast-corner hold of the crossings less the ECO's 0.05 ns, a figure
       that moves with every layout.
     - moderate
     - A fixed budget of 0.20 ns either way, carried in both modes'
       constraints as uncertainty between the clocks (0.25 ns of hold,
       setup the capturing clock's own plus 0.20 ns) and closed by the
       ECO stage.
     - The sign-off's timing of every crossing with the budget: +0.162 ns
       or more at the fast corner in both modes (R49), and ``make
       crossing-report``: every crossing +0.171 ns or more at the fast
       corner in both modes (R48, layout f).
   * - 61
     - The worst hold at the fast corner fell to +0.062 ns (the FIFO
       collar's write enable into ``A_BIST_WEN``), since the ECO repaired
       hold only below 0.05 ns.
     - moderate
     - The aim at sign-off is +0.10 ns at the fast corner on every path in
       both modes, and the ECO's margin is set from it (row 67).
     - Sign-off hold +0.121 ns at the fast corner in both modes (R49).
   * - 62
     - The memory test's register check listed the RTL's registers with an
       open synthesis tool, although the project's own synthesis tool
       writes an elaborated reference with every register by name.
     - minor
     - The list comes from the synthesis tool's reference (its commands in
       tools/).
     - ``make mbist-test``: the same 253 function registers, and the check
       still fails on the RTL copy that opens a lane's output gate on a test
       read (doc/checks.rst, Seen to fail).
   * - 63
     - The README called the density rules met on the project's own sort
       of the deck's markers, while the deck itself fails on windows over
       the notch and on its chip-wide minima.
     - minor
     - The README and the checks page give the deck's own result, why it
       cannot judge a block with a notch, and that ``make
       check-density-windows`` stands in for it.
     - R45's markers as the checks page gives them, and the density deck
       on release 1.6's GDS (R51).
   * - 64
     - With the budget, chain 6's ``scan_in``, timed on ``clk`` but
       captured on ``s_axil_aclk``, would miss hold by about 0.09 ns in
       shift mode, which no layout stage timed.
     - serious
     - The scan stage gives the AXI4-Lite chain the fixed index 6, its scan
       ports are timed on ``s_axil_aclk`` in both modes, and the flow reads
       the shift mode's constraints from the clock tree on.
     - R47 (+0.114 ns inside ``s_axil_aclk`` with the new constraints), the
       floorplan check's chain domains, the scan shift simulation of chain 6
       and the sign-off's shift-mode slack (R49).
   * - 65
     - Padding a table load at its capture end would put delay cells on the
       twiddle table's ``A_ADDR`` nets, which the function shares and which
       were at their slew limit, or leave the crossing failing.
     - serious
     - At the 35 twiddle table pins that a crossing reaches, the whole chain
       from the last gate to the pin is kept out of hold repair, so the
       crossing is padded on its own branch.
     - R48: the table loads at +0.174 ns with 46 delay cells on their own
       branches (layout f), and no slew or capacitance miss at sign-off,
       the twiddle table's ``A_ADDR[7]`` at 0.328 ns against 0.595 ns
       (R49).
   * - 66
     - A budget counted at the pins ignores the two trees' delay at the
       chip's slew: a chip that drives the pins with different slews adds
       the difference of the trees' delays.
     - serious
     - The budget counts at the registers. The integration notes give the
       rule and how to count another slew from the views' clock tree
       delays, with the change of each tree's delay by slew.
     - doc/integration.rst, Skew between the clock pins, from release 1.6's
       Liberty views.
   * - 67
     - An ECO hold margin equal to the aim can leave the aim short at
       sign-off, since the flow's timing reads up to 25 ps away from the
       sign-off's.
     - serious
     - The margin is the aim plus the most by which the flow read above the
       sign-off on this block, 0.022 ns (R47), taken as 0.125 ns.
     - R47's comparison, ``make hold-difference`` on R49 (the flow at most
       0.016 ns above the sign-off), and the sign-off's +0.121 ns (R49).
   * - 68
     - The ECO applied the fill's margins once, never checked its last
       round and went on after a miss, so it could not be relied on to
       finish the extra padding.
     - serious
     - The margins apply in every round, every round is checked on its own
       extraction, and the stage ends with a check that fails on any hold
       or electrical miss.
     - R48: the check failed on R43's routed block with no repair round,
       and stopped layouts a to d.

Review of release 1.6 and of the plan for release 1.7
-----------------------------------------------------

Release 1.6 was reviewed from its records (R47 to R53), its constraints,
the flow's tree, ECO, crossing and view steps, its integration notes and
README and the layout picture of R49, and the plan for release 1.7
(doc/plan.rst, SRAM clock schedule) against the requirements, the kit's
SRAM Liberty and the sign-off's help.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 69
     - Hold is bought with 1,242 delay cells, 770 of them at the SRAM
       inputs, whose hold times the registers meet only with pads while
       the SRAM clock pins sit inside the registers' window; the ECO
       needed all four rounds and set 672 cells by hand, and one release
       run was lost to a block with no site for one (R50).
     - serious
     - Each SRAM port's clock is scheduled ahead of the registers by an
       offset derived from its pins' hold and setup, on a tap of the
       ungated tree.
     - R54 (the measurement and the schedule), R55 (layouts), R56: 454 delay cells in all (aim 620), none set by hand, two ECO
       rounds, +0.147 ns of fast hold at sign-off
   * - 70
     - The README and the run records gave two figures for the free core
       tree's leaves (39 and 71 for R49).
     - minor
     - One definition, the clock tree report's: a leaf is a repeater of
       the free tree that drives a sink (a flop, a clock gate or an SRAM
       clock pin); the README and the records give its figure.
     - ``make clock-tree-report`` on R56, quoted in the README and R56.
   * - 71
     - The sign-off's worst crossing came from a script that the project
       does not hold.
     - minor
     - The README quotes only the flow's crossing report for the
       crossings, and the sign-off's hold on every path.
     - README, R56.
   * - 72
     - The crossing report had not been run on a bad input, and the
       memory test's addition to the workload and the drop with every
       strap fed were not measured for release 1.6.
     - minor
     - The crossing report gives a verdict (every crossing at +0.10 ns of
       hold or more at both corners and with positive setup, in both
       modes) and fails the sign-off target otherwise; the two figures
       are measured on release 1.7's layout.
     - doc/checks.rst, Seen to fail (the report on layout e of R55 with the
       hold uncertainty between the clocks raised); R56's power records.
   * - 73
     - A tap in the branch of the registers nearest a macro would sit
       below a clock gate and stop the macro's clock when the gate shuts,
       and the shorter common clock path costs OCV.
     - serious
     - Taps only on nets of the ungated tree above every gate; the
       offsets count the clock reconvergence pessimism from the tap.
     - ``free_tree_net`` in the tap choice (flow/clock_balance.tcl), the
       derivation's OCV term (R54), the sign-off's timing with the real
       common points (R56).
   * - 74
     - The BIST address, data and mask pins need the full hold, and port
       B's setup cannot give the offset that their hold wants.
     - serious
     - Pins taken by kind from the Liberty, each port's offset capped by
       its worst input setup, a late collar branch judged from the
       collars' timing, and the expected delay cells per port, against
       which the layout is judged.
     - R54: port B capped at 0.15 to 0.42 ns (slow) against a need of
       1.07 to 1.24 ns, 731 delay cells expected in all; no late collar
       branch (0.026 to 0.049 ns of room); R56: 72 of the 454 delay cells
       at SRAM pins, all at port B, whose input pins keep +1.38 ns of setup
       or more in the flow's timing
   * - 75
     - The views' clock tree figures would count the early SRAM pins, and
       the chip counts its skew budget from them.
     - serious
     - The views step puts the registers' arrivals in place of the
       model's figures, after its count over every sink reproduces the
       model's; ``make check-view-clocks`` compares the views with the
       integration notes' table.
     - R56's views; the check seen to fail on the model's own figures
       (doc/checks.rst).
   * - 76
     - Offsets measured at R49's clock slew would be delivered at the
       taps' own slew, with a larger hold time at the pins.
     - serious
     - Each offset is derived at a slew cap (80 ps fast, 200 ps slow) that
       the tap choice and the clock balance check hold, and confirmed on
       placed trials with the tree built.
     - R55 (trials a to e), the clock balance check on R56.
   * - 77
     - The planted fault that puts registers at bank 0's write pins could
       not close hold with its stop restored.
     - serious
     - The fault tests the stage check and keeps its widened hold stop.
     - tests/faults/stage_pin_register.patch, unchanged; the release run
       (R57).
   * - 78
     - Seven port A taps hang on ``clknet_1_0__f_clk``, the level-1 buffer
       that feeds the whole core tree, so the core registers came 0.08 ns
       later, the worst setup fell to +0.965 ns, and each tap ran its own
       wire from that net (R56).
     - serious
     - Every port A on the SRAM clock trunk, whose branches leave the clock
       root's net beside the core tree's first buffer and follow the data
       flow; offsets derived again from the root's net.
     - R60 (layouts), R61: no core tree buffer drives a port A, the core
       registers within 0.02 ns of R49's mean at every corner, every port
       within its tolerance.
   * - 79
     - Hold repair placed 1,647 plain buffers against 510 in R49, and why
       was not traced.
     - serious
     - Traced before any change (R59): the repair kept slack in hand at
       ends that met its margin, 901 ``buf_1`` in the ECO's one round for
       35 missed ends, and the global routes read the core tree up to
       0.2 ns late. Hold repair now pads only missed ends at every stage;
       the core reset's tree is held out of it.
     - R59 (trace of R49 and R56), R61 and runs/r61 (the hold cells of
       the signed-off layout by kind, stage and end).
   * - 80
     - The taps came early on the routed wires, most ports 0.04 to 0.41 ns
       at the slow corner, since long wires behind one or two buffers
       scale less than the tree between the corners.
     - minor
     - Each port A is aimed at its fast-corner plan; the near ports reach
       it through stage buffers beside their pins, which scale with the
       tree; the far ports' long legs still come early at the slow corner,
       within their early tolerance.
     - R60 (each port's ratio between the corners against its plan's),
       R61's clock balance check.
   * - 81
     - The power report counted the taps as logic, since it grouped a cell
       under the clock network by its tree buffer's name.
     - minor
     - Every cell on a clock path, found by walking the netlist from the
       clock ports, is counted under the clock network, and the clock tree
       report gives the trunk's share on its own.
     - ``make power-report`` and ``make clock-tree-report`` (R59 on R56,
       R61); seen to fail on a netlist without a clock port.
   * - 82
     - Aimed at the slow corner, a lane bank's port A would come late at
       the fast corner, past its tolerance, since fast hold sets port A's
       offset.
     - serious
     - Port A aimed at its fast-corner plan within the late tolerance of
       0.06 ns, early at the slow corner within its early tolerance; port
       B keeps an aim at the slow corner.
     - R60 and R61: every port A within 0.06 ns late at the fast corner.
   * - 83
     - The tree and global route stages repair hold on their own wire
       estimates, so a trunk that reads late there gets pads at port A that
       the routed clock supplies.
     - serious
     - The trunk is set to the fast plan on the tree stage's own estimate
       (the router takes no fitted clock wire estimate: it prices clock
       trunks by their layers); the delay cells at SRAM pins are counted
       after the tree stage and at the end.
     - R60 (the fitted estimate tried and without effect), runs/r61: no
       delay cell pads a port A end after the tree stage or at the end.
   * - 84
     - The trunk has little room in the power aim (about 0.159 mW for
       everything that drives the SRAM clock pins).
     - moderate
     - Neighbouring ports share their branch's buffers, each branch leaves
       the root's net once, and the trunk is priced from the clock tree
       report.
     - R61 (clock power by part).
   * - 85
     - Choosing port B's tap by power alone would leave out the common
       clock path that it loses on the trunk.
     - moderate
     - Each port B is derived both ways, offset, setup cap and expected
       delay cells, and keeps the option with fewer cells; taps on core
       nets sit above the leaves and off the core tree's first buffer's
       net.
     - The derivation's port B table (R59's commit, ``make
       sram-offsets``): the core net for all four lane banks.

Held up under review
--------------------

Read-after-write between passes (at least 24 cycles at N = 128 and a latency
of 8), the cycle count of about 12,730 against 13,000, a FIFO peak of about
266 words, the quarter-wave table's coverage of every twiddle index, the
pilot store and carrier map sizes, the read stage at about 85% of the period,
the utilization of 52% with the plan's outline, the east arm's width for lane
1's banks (no margin) and the south edge's room for its pins.

In the lane rebalance, the arithmetic of the merged B and W stages (two
stages at about 78 to 85% of the period, where three would each fall below
65%), stage W's slack at the slow corner, the read-after-write gap at
N = 128 (29 cycles at a lane latency of 3), the loader's last write against
the first pass read, the closing of the lane gate after the last product,
and the bank enables during reset and scan shift held up.

In the power plan, the load, the passes and the twiddle gate's lead, the
re-indexer's and pilot store's gates draining after the sweeps, back-to-back
symbols and the FIFO backlog, early tags and aborted windows, a core reset
alone in mid-traffic, scan shift and the return to functional mode, unknown
start values, the enable timing against the gates' early clock, the stage
balance, hold at the fast corner, the balance of the two trees, the SRAMs'
timing with ungated clock pins, and the 15% aim held up.

In the plan for release 1.3, the busy window and its power, the sign-off's
power window keys, the platform's TopMetal2 stripes crossing every
TopMetal1 strap, an earlier gate clock costing its enable path one for one,
enable hold at the latch's closing edge, the 10% cap on the clock
network's power, the stage floors under balancing, and the notch and SRAM
keep-outs against the abstract and the sign-off's routing check held up.

In the plan for release 1.4, the absence of any multiplexer on the
functional pins, the BIST clock pins on the nets of the functional clock
pins so that the functional clock's read arc times a test read, the
select's missing arc handled by an assertion, the collars' local expected
data, the test's power window and drop, and the test's place in function
mode at the core clock held up. A minor case was fixed in the plan: a
synchronous reset would have dropped the selects at the same edge as the
BIST enables, next to an access, so the enables fall at the first reset
edge and the selects at the next.

In the plan for release 1.5, the function's read registers loading at the
edge after their SRAM latched a read, as the collar's register did, so that
the compare's cycle, the 20,485 cycles and the locked carrier map result
stand; every register behind a read register staying shut by its own gate;
both resets, scan shift, a refused start, the function after a test, the
512-word range, simultaneous failures and the 15 unregistered bits; the
starting utilization of about 52.5%; and the stage floors and enable
timing held up.


In the plan for release 1.6, the uncertainty values against the locked
limits, the two clocks timed as synchronous with no exception, the
request handshake and the stretched core reset under 0.20 ns of skew,
setup between the clocks with the budget counted, the fanout check counting
through delay cells, the starting utilization judged on the scan netlist,
and ``A_BIST_WEN`` driven straight from a flop held up.

In the plan for release 1.7, the SRAM outputs' hold into the capture
registers with the earlier clock (access about 2.7 ns at the fast corner),
the crossings into the twiddle table, whose hold improves and whose setup
pays, the stage figures, which count from the launching clock, the chip's
budget counted at the registers, and the sign-off's check of clock
arrivals on port paths held up.

In the plan for release 1.8, the trunk above every gate, the views' clock
tree paths and the skew budget counted at the registers, the crossings into
the twiddle table, the read paths' hold and setup, more loads on the root's
net within the fanout limit of 8, the +1.0 ns setup aim, which release 1.6
met on the same tree, and the aim of 1,300 hold cells held up.
