Blowhole-DEM plan
=================

Blowhole-DEM is the OFDM demodulator of the one- and three-segment ISDB-T
receiver. It takes two diversity branches of time-domain samples, transforms
each with an in-place radix-2 decimation-in-frequency FFT of 128 to 2,048
points, picks out the carriers of the selected segments, estimates the channel
from the scattered pilots and combines the two branches by maximal-ratio
combining. It is closed as one flat hard macro on IHP SG13G2 at 100 MHz with
eight SRAMs. The FFT arithmetic follows the INTI FFT core paper for OFDM
(Sections II and III): radix-2 DIF butterflies in burst mode, scaling by 1, 2,
4 or 8 after each butterfly, and convergent rounding after each twiddle
multiply.

This document is the block's specification. Ports, registers and the outcome
of every conflict seen at them are in the interface specification
(doc/interface.rst). The reference model in model/ implements the arithmetic
below bit for bit.

Units
-----

=========================  ======================  ==========================================================
Unit                       Module                  Job
=========================  ======================  ==========================================================
AXI4-Lite port             ``dem_axil``            configuration registers, table access, status; the only
                                                   logic on ``s_axil_aclk``
Sample input               ``dem_input``           window capture from the start tag, context queue, FIFO
                                                   write
Sample FIFO                ``dem_fifo``            512x64 single-port SRAM, write first
Sequencer                  ``dem_sequencer``       loader, pass schedule for both lanes, bank addressing,
                                                   twiddle address, symbol context
Twiddle table              ``dem_twiddle``         512x32 quarter-wave table, quadrant symmetry, one
                                                   distribution register per lane
Butterfly lane (two)       ``dem_lane``            bank pair, radix-2 DIF butterfly, per-pass scaling,
                                                   16x12 complex multiply, convergent rounding, saturation
Re-indexer                 ``dem_reindex``         pilot and carrier sweeps, offset-corrected bin, bit
                                                   reversal, pilot phase, segment bounds, carrier map
Channel estimator (two)    ``dem_estimator``       pilot de-rotation, estimate window, polyphase
                                                   interpolation
Pilot store                ``dem_pilot_store``     512x64 single-port SRAM shared by both estimators
Combiner                   ``dem_combiner``        maximal-ratio combining, CSI, normalization, output
                                                   stream
Memory test sequencer      ``dem_mbist``           March C- over all eight SRAMs, started and read over
                                                   AXI4-Lite
Memory test collars        ``dem_mbist_collar``    one per SRAM: its BIST pins, read capture and compare
(eight)
Wrappers                   ``dem_sram_*``,         kit SRAMs and the clock gate cell
                           ``dem_clock_gate``
=========================  ======================  ==========================================================

The top module is ``blowhole_dem``. Lane 0 and estimator 0 serve branch 0
(``I0``, ``Q0``), lane 1 and estimator 1 serve branch 1.

Symbol schedule
---------------

A symbol passes through four phases: load, passes, pilot sweep and carrier
sweep. Only one symbol is in the datapath at a time.

Capture and context
~~~~~~~~~~~~~~~~~~~

The input unit watches the sample stream for a start tag (``s_axis_tuser``
with ``s_axis_tvalid``). When it accepts a tag, it copies every symbol setting
(size, per-pass scaling, segment count, carriers per segment, carrier offset,
interpolator coefficients and a pending pilot offset request) into the next
entry of a two-entry context queue, and then writes that sample and the next
N-1 samples into the FIFO. The tagged sample carries a tag bit in the FIFO
word. Samples outside an accepted window are dropped.

A tag is accepted when the datapath is enabled, the context queue has a free
entry and the FIFO has room for the tagged sample. An entry that the loader
pops in the tag's own cycle counts as free. The loader pops an entry only
when the tagged word leaves the FIFO's read pipeline, three cycles after the
read, and counting that entry as free keeps a burst of tags two cycles apart
from filling the queue. Every accepted tag puts
exactly one context into the queue and exactly one tagged word into the FIFO,
in the same order, so the loader always pops the context that belongs to the
tagged word it takes. We copy N at the tag for the same reason: the input
unit and the loader count the same window length even when software changes
the size between the tag and the load.

A tag that arrives while a window is still being captured is an early tag.
The input unit abandons the window and starts a new one at the early tag. A
tag that is refused (datapath disabled, queue full, FIFO full) leaves the
stream dropped until the next tag, and a refusal while enabled sets the
sticky ``TAG_DROPPED`` status bit. A beat that finds the FIFO full is
dropped, sets ``FIFO_OVERFLOW``, and ends the capture of its window.

Load
~~~~

The loader takes the tagged word at the FIFO head when the datapath is empty,
that is, after the last carrier of the previous symbol has left the combiner.
It pops the context queue into the symbol context, advances the pilot offset
by one (mod 4), or takes the requested one, and writes the window into both lanes' banks in
natural order. It reads the FIFO in every cycle in which the FIFO holds a
word and no sample is being written, so a backlog drains at one word per two
cycles or faster. Untagged words at the FIFO head while no load is running
belong to an abandoned window and are discarded.

A word reaches the loader three cycles after its read, so the loader cannot
tell a whole window's end from a short window's when it makes the N-1 reads
that the window needs. It goes on reading after them. Each read past that
count is a read ahead, and its word stays counted in the FIFO's occupancy
(``FIFO_PEAK`` and the full flag) until the loader decides. If the window
was short, a tagged word arrives first and the load restarts on it, and the
words read ahead belong to the new window and are kept. If the window was
whole, its last sample arrives first. The FIFO then moves its read pointer
back over the words read ahead (at most three), and they are read again once
the symbol has left the banks. Their first copies arrive in the first cycles
of the passes and are ignored. For example, with N = 256, take a window of
255 samples followed by four tags two cycles apart, the last of which starts
a whole window. Every tagged word is read in the cycle after it is written,
so each context entry is freed in time for the tag two cycles behind it, and
every tag is accepted.

If the loader meets a tagged word before it has loaded N samples, the window
it was loading was abandoned by an early tag or cut short. It pops the next
context and restarts the load with the tagged word as sample 0, and sets the
sticky ``WINDOW_ABORTED`` bit.

A window whose capture ended early, by an overflow or a refused tag, never
gets its last samples. When the loader is still loading it while the input
unit is idle, the FIFO is empty and no read is in flight, no word of it can
come any more, so the loader drops the window, returns to wait for a tag and
sets ``WINDOW_ABORTED``. This is what lets ``IDLE`` return after ``ENABLE``
is cleared, since no later tag would end the load.

Passes
~~~~~~

When the last sample is in, the sequencer runs log2(N) passes of N/2
butterflies, one butterfly per cycle in each lane, with both lanes in
lockstep. Butterflies are issued in address order and passes follow each
other with no gap. The butterfly that reads an address in pass p+1 is issued
at least N/4 cycles after the one that writes it in pass p, so every read
follows its write by at least N/4 minus the lane latency. With the lane
latency of 3, a read at N = 128 is latched 29 cycles or more after the write
it depends on (24 at the largest allowed latency of 8).

An assertion in the sequencer checks that no read meets a pending write. A
butterfly's read is latched at the end of its issue cycle and its write 3
cycles later, so the assertion compares each issued word with the words of
the 1, 2 and 3 butterflies before it. The distance of 3 is a read and a write
of the same word latched on the same edge, which counts as a conflict too.

Sweeps
~~~~~~

The re-indexer first makes a pilot sweep over the scattered pilots of the
symbol, so that the estimators refresh the pilot store, then a carrier sweep
over every carrier of the selected segments at one carrier per cycle, which
feeds the estimators and the combiner. The next symbol's load starts only
after the last carrier has left the combiner, so a carrier never sees the
next symbol's context.

Cycle budget
~~~~~~~~~~~~

For N = 2,048 with three segments (1,297 carriers, 109 scattered pilots in
the symbols with pilot offset 0, 108 otherwise):

==========================================  ===========================
Phase                                       Cycles
==========================================  ===========================
Last window sample to last bank write       FIFO and loader, about 5
Passes                                      11 x 1,024 + lane latency
Pilot sweep                                 109 + pipeline, about 120
Carrier sweep                               1,297 + pipeline, about 1,330
Total                                       about 12,730
==========================================  ===========================

The specification's bound is 13,000 cycles. The testbench measures it as
``FIGURE symbol_cycles`` in the sustained workload run, from the cycle in
which the last sample of a window is on the input to the cycle in which the
last carrier of that symbol is on the output.

At three segments and 2,048 points the sample rate is fs/4 (2.03 MS/s), one
beat in 49 cycles. A symbol with a guard of 1/32 lasts 2,112 beats, so the
next window's tag arrives 64 beats (about 3,150 cycles) after the last sample,
while the passes run. At most 13,000 / 49 = 266 beats arrive while the banks
are busy. The loader then drains them at one word per two cycles or faster
while new beats arrive at one per 49, so the backlog is gone after about 550
cycles and the peak occupancy stays near 266 of 512 words. Beats are at least
two cycles apart in any case.

Datapath arithmetic
-------------------

All values are two's complement. ``>>>`` is an arithmetic shift right,
``sat_n(x)`` clamps x to the n-bit signed range and sets the unit's
saturation status bit when it clamps, and ``conv_n(x)`` divides by 2^n with
convergent rounding (round half to even).

Samples and banks
~~~~~~~~~~~~~~~~~

A bank word holds one complex value as 16-bit I in bits 15:0 and 16-bit Q in
bits 31:16. The loader writes each 14-bit input sign-extended to 16 bits, so
the two top bits are guard bits. Sample n of the window goes to index n.
Index i (log2(N) bits) lives in bank ``parity(i)`` (the XOR of all index
bits) at word ``i >> 1``. The two operands of every butterfly differ in
exactly one index bit, so they always lie in different banks. Each bank is
read on port A and written on port B.

Butterfly
~~~~~~~~~

Pass p (0 to L-1, L = log2(N)) pairs index i with i + s, where s = N >> (p+1),
for every i whose bit log2(s) is 0. For a = x[i] and b = x[i+s] (each
component separately):

.. code-block:: text

   sh     = scale field of pass p (0 to 3)
   u      = sat_16((a + b) >>> sh)
   v      = sat_16((a - b) >>> sh)
   x[i]   = u
   x[i+s] = sat_16(conv_11(v * W))        complex multiply, 12-bit twiddle W

The complex multiply is ``re = vr*Wr - vi*Wi`` and ``im = vr*Wi + vi*Wr``,
each formed exactly (29 bits) before ``conv_11``. The sum and difference
saturate before the multiplier because at a scale of 1 the difference of
full-scale opposite inputs (20,000 and -20,000) needs 17 bits.

The twiddle of the pair at position j = i mod s is W = e^(-2 pi j m / 2048)
with m = 2^(p + 11 - L), that is, table index ``k = j << (p + 11 - L)``, which
runs from 0 to 1,023.

After the last pass, index ``bitrev_L(f)`` holds bin f.

Twiddle table
~~~~~~~~~~~~~

The table holds a quarter wave: word t (0 to 511) holds ``C[t]`` in bits 11:0
and ``S[t]`` in bits 27:16, both 12-bit signed. Software loads it. The values
that the model and the testbench load are

.. code-block:: text

   C[t] = min(2047, round(2048 * cos(2 pi t / 2048)))
   S[t] = min(2047, round(2048 * sin(2 pi t / 2048)))

and the lanes use the table as follows, whatever it holds:

.. code-block:: text

   k < 512:   Wr =  C[k],        Wi = -S[k]
   k >= 512:  Wr = -S[k - 512],  Wi = -C[k - 512]

Negation is exact in 13 bits, since no table entry is -2048 in the loaded
table. A table entry of -2048 negates to 2048 and is used as such.

Re-indexing
~~~~~~~~~~~

The selected band has K = segments x carriers_per_segment + 1 carriers,
numbered k = 0 to K-1 from the lowest frequency, with the band's centre on
bin 0 shifted by the carrier offset:

.. code-block:: text

   bin(k)  = (k - floor((K - 1) / 2) + carrier_offset) mod N
   index   = bitrev_L(bin(k))
   bank    = parity(bin(k)),  word = index >> 1

Bins outside the band are never read. Carriers are numbered across segment
boundaries, and since every ISDB-T segment width is a multiple of 12, the
pilot phase is the same whether it is counted per segment or across the band.

Carrier k is a scattered pilot of the symbol when ``k mod 12 = 3 p``, where p
is the symbol's pilot offset (0 to 3). The carrier map holds four bits for
each carrier k (word ``k >> 2``, bits ``4 (k mod 4) + 3 .. 4 (k mod 4)``): bit 3
is the pilot sign (1 for a pilot of -4/3) and bits 2:0 the carrier class,
which is passed to the output unchanged.

Pilot sweep and pilot store
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first symbol after a core reset has pilot offset 0, and each later symbol
the next offset mod 4, unless software requested one through
``PILOT_OFFSET``.

The pilot sweep visits k = 3p, 3p + 12, ... below K. For each such k and each
branch, the estimator de-rotates the bin (each component separately):

.. code-block:: text

   e = (3 * y + 2) >>> 2          removes the 4/3 boost
   E = sign ? -e : e              16 bits, never saturates

and writes the pair {E1, E0} (branch 1 in bits 63:32, each as Q in the upper
and I in the lower half) to pilot store address ``a = k / 3``. A symbol with
pilot offset p therefore refreshes the addresses ``a = p mod 4`` up to
``A = floor((K - 1) / 3)``.

Refresh marks
~~~~~~~~~~~~~

Four flags say which pilot phases have been refreshed. All four are cleared
when the datapath is enabled, by a core reset, and when a symbol starts whose
size, per-pass scaling (``FFT_SCALE``), segment count, carriers per segment or
carrier offset differs from the previous symbol's, or whose pilot offset was
set by software. The flag of
phase p is set at the end of a pilot sweep with pilot offset p. Address a is
refreshed when the flag of phase ``a mod 4`` is set. Because neither the band
nor the scale of the bins can change without clearing the flags, a set flag
means that every address of that phase up to A holds an estimate of the
current band at the current scale.

Interpolation
~~~~~~~~~~~~~

For carrier k = 3m + r (r = 0, 1, 2), each estimator forms, from the store as
it stands after the pilot sweep,

.. code-block:: text

   h = sum over j = 0 .. T-1 of  c[r][j] * E[clamp(m - floor((T - 1) / 2) + j)]
   H = sat_16((h + 512) >>> 10)

where T is ``INTERP_TAPS`` (2 to 4), ``clamp`` limits the address to 0 .. A,
so taps beyond either band edge repeat the edge estimate, and the
coefficients c[r][j] are 12-bit signed registers with 1.0 = 1024. The output
carries a mark when any of the T addresses used is not refreshed. After an
enable, the first carrier sweep is marked wherever a tap falls on an address
of another phase, which is nearly every carrier, and the fourth symbol's
sweep carries no mark.

The reset coefficients interpolate linearly between the two taps around the
carrier (taps ``jm = floor((T - 1) / 2)`` and ``jm + 1``): 1024 and 0 for r = 0,
683 and 341 for r = 1, 341 and 683 for r = 2, and 0 on every other tap.

Combiner
~~~~~~~~

For carrier k with bins Y0, Y1 and estimates H0, H1:

.. code-block:: text

   P    = conj(H0) * Y0 + conj(H1) * Y1              exact, 34-bit I and Q
   CSI  = |H0|^2 + |H1|^2                             exact, 33-bit unsigned
   s    = leading zeros of CSI in 33 bits
   M    = bits 32:21 of (CSI << s)                    12 bits, top bit set
   R    = floor(2^23 / M)                             2,048 to 4,096
   Z    = sat_14((P * R + 2^(32 - s)) >>> (33 - s))   each component
   csi  = min(4095, CSI >> csi_shift)

``Z`` approximates ``2^11 P / CSI``, so a carrier equal to its channel
estimate comes out as 2,048. When CSI is 0, Z is 0. Saturation of Z sets the
sticky ``SAT_OUT`` status bit.

Size
----

The specification estimated about 34,000 placed cells and left
``INTERP_TAPS`` (2 to 4) to bring the count near that figure. At 2, the
lowest setting, the first synthesis gave 43,920 cells (48,945 placed with scan
and repair), the netlist of the RTL freeze 42,019 (48,737 placed), and the
rebalanced netlist 42,385 (49,025 placed in run R08, 48,545 in run R13). About 18,000 of them are
the combiner's exact products (eight 16 x 16 for conj(H) Y, four squares for
the CSI and two 34 x 13 for the normalization) and its divider. The cell area
with scan flops, 0.59 mm2 in R08, is what the outline was drawn for
(0.62 mm2), so the count is high because the cells are small, not because
the block is large.

The block is therefore expected at about 49,000 placed cells, over the
specification's estimate, with no function cut and none added; the
memory test added more from release 1.4 on (51,962 placed in R66). A cheaper normalization (a reciprocal table
with one Newton step and products truncated to the output's precision) might
hold the same output error with fewer cells. That is area recovery for a
later release, not part of this one.

Clocks, resets and modes
------------------------

==========  ================  =============  ===========  =====================================
Clock       Port              ``func``       ``shift``    Drives
==========  ================  =============  ===========  =====================================
core        ``clk``           10 ns          40 ns        everything except the AXI4-Lite port
AXI4-Lite   ``s_axil_aclk``   20 ns          40 ns        ``dem_axil``
==========  ================  =============  ===========  =====================================

Both clocks come from the same divider with rising edges aligned, so paths
between them are timed as synchronous, one core period long, and there are no
synchronizers. The two clock trees are balanced to the same insertion delay.

``rst_n`` resets the core domain and ``s_axil_aresetn`` the AXI4-Lite domain.
Both are synchronous and active low. The core stretches ``rst_n`` to at least
two core cycles internally, so that every core reset covers an AXI4-Lite edge,
and the AXI4-Lite side clears its end of any request from that stretched
reset. What each reset does at the ports is in the interface specification.

The block has full scan with mux-D scan flops in eight chains stitched by
placement. No chain crosses a clock domain. Clock gates (``dem_clock_gate``
around ``sg13g2_slgcp_1``, test enable on ``scan_en``) stop each butterfly
lane, each estimator and the combiner while they are idle. A lane's gate
covers stages B to W (the butterfly's control registers and the B/W cut) and
its twiddle register, and is open only during passes, from the first issue
to the last write. The banks' pins have no registers of their own. Every
gate is forced open while the core reset is asserted, so the synchronous
reset reaches every flop. Since release 1.2 the other units' registers are
gated by their load conditions as well (see Power between symbols).

Power between symbols
---------------------

At three segments and 2,048 points a window of 2,112 beats arrives over
about 103,500 cycles, and the passes and sweeps take about 12,700 of them.
For the rest of the time the block only loads one beat in 49 cycles, so
most of its registers are clocked while they hold their value. We gate the
registers in banks by the condition under which they load. Each bank has
its own ``dem_clock_gate`` with the test enable on ``scan_en``, and its
enable comes from a flop or a short decode of flops in the cycle before the
edge that it passes, because the gate sits early in the tree and its enable
must settle before the gate's clock edge. The registers keep their own load
conditions behind the gate, so a gate that opens more often than needed
changes nothing but power.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Registers
     - Open in the cycle before an edge when
   * - ``u_input``
     - ``u_gate_entry0``, ``u_gate_entry1``
     - context queue entries
     - a tag is accepted into the entry, or the head is popped (entry 0)
   * - ``u_fifo``
     - ``u_gate_access``
     - pointers, count, SRAM address and write data
     - a beat is written or a word is taken
   * - ``u_fifo``
     - ``u_gate_read``
     - read register
     - the SRAM latched a read one edge before
   * - ``u_sequencer``
     - ``u_gate_passes``
     - butterfly counters, pass masks, twiddle step and position, scale queue
     - the last sample is loaded, and through the passes
   * - ``u_sequencer``
     - ``u_gate_context``
     - symbol context and symbol count
     - a tagged word starts a symbol
   * - ``u_sequencer``
     - ``u_gate_response``
     - read data of AXI4-Lite requests
     - a request is taken, or a table access ends
   * - ``u_twiddle``
     - ``u_gate_output``
     - output register, quadrant
     - the table latched a read one edge before (a pass's or an AXI4-Lite table read)
   * - ``u_lane0``, ``u_lane1``
     - ``u_gate_capture``
     - bank read capture registers
     - a bank read was issued in the cycle before
   * - ``u_lane0``, ``u_lane1``
     - ``u_gate_output``
     - sweep output register
     - the capture registers loaded one edge before
   * - ``u_lane0``, ``u_lane1``
     - ``u_clock_gate``
     - stages B to W, twiddle register
     - from the end of the load to the end of the drain
   * - ``u_reindex``
     - ``u_gate_sweep``
     - sweep state, counters, pilot store port, delay line, carrier fields
     - from ``sweep_start`` until the last carrier has left the combiner
   * - ``u_reindex``
     - ``u_gate_map_write``
     - carrier map write data
     - an AXI4-Lite map request
   * - ``u_reindex``
     - ``u_gate_map_read``
     - carrier map read register
     - the map latched a read one edge before (a sweep's or an AXI4-Lite table read)
   * - ``u_pilot_store``
     - ``u_gate_read``
     - read register
     - the store latched a read one edge before
   * - ``u_estimator0``, ``u_estimator1``, ``u_combiner``
     - ``u_clock_gate``
     - all registers
     - from ``sweep_start`` until the last carrier has left the combiner
   * - ``u_axil``
     - ``u_gate_config``
     - ``CTRL`` to ``CSI_SHIFT`` (0x04 to 0x24)
     - a write to 0x000 to 0x03f executes
   * - ``u_axil``
     - ``u_gate_coefficients``
     - interpolator coefficients (0x40 to 0x7f)
     - a write to 0x040 to 0x07f executes
   * - ``u_axil``
     - ``u_gate_response``
     - ``BRESP``, ``RRESP`` and ``RDATA``
     - a transfer executes or waits for the core

Every core gate is also open while the core reset is asserted, and the
AXI4-Lite configuration gates while the AXI4-Lite reset is asserted. The
AXI4-Lite response registers hold an end of a response, which either reset
clears, so their gate is open during either reset. On the core side the
request's handshake (the request state, acknowledge, error and the table
requests) stays on the free clock with its enable muxes, so an AXI4-Lite
reset reaches it through ``core_request`` in any cycle. A register that
loads one edge after another bank, such as the sweep output register after
the capture registers, has that bank's condition delayed by one flop.

Some registers stay on the free clock. Banks of fewer than about 16 flops
keep their enable muxes: the window counter and capture state of the input
unit, the queue count, the FIFO's SRAM pins and read flags, the loader's
state and counters, the request handshake, the sticky status bits, the
refresh flags and the map port's control. The input unit's port registers
(58 flops) and the AXI4-Lite port's address and data registers (44 flops)
load when a beat or a transfer is offered, which only the ports know in the
same cycle, so a gate for them would take its enable from a port. They stay
on the free clock.

Every SRAM is enabled only in cycles that access it, and every read is taken
by a unit: the FIFO on a write or a word taken by the loader, the banks on a
butterfly or a sweep's bin, the twiddle table for the next butterfly, the
carrier map once per pilot and once per four carriers, and the pilot store
once per pilot and once per three carriers. The SRAMs' clock pins stay on
the ungated tree.

Margin, clock balance, supply drop and fill
-------------------------------------------

Release 1.3 changes no function; it restores what the layout of release
1.2 lost and settles what the chip inherits from the block.

The setup margin and the clock balance are taken back at their cause. The
worst path's data path grew by 0.55 ns in routed wire when global placement
moved estimator 1's products logic into the channel between the FIFO and
pilot store SRAMs, and the same drift pulled the lanes' issue registers
east and stretched three gated clock branches across the pilot store SRAM.
The lanes' registers that load with the banks' addresses join the issue
region, whose point is computed from the banks' pins so that both issue
stages stay between 65% and 100% of the period. Nothing is added to a data
path and no target moves. The aim is +0.9 ns of setup at sign-off.

The core registers' clock arrivals spread over at most 0.20 ns at the slow
corner, with the SRAM clock pins inside the registers' window at both
corners, and every gate's enable keeps positive setup slack there. The two
clocks' mean insertion delays stay within 0.02 ns of each other at every
corner, so that the hold between the domains leaves the chip a known skew
between the clock pins. The clock network's power on the workload may grow
by at most 10% over R19's 1.657 mW.

The static drop is judged at the power that the block draws while it
computes, about 57 mW for about 127 us a symbol, ten times the workload's
mean and long against any decoupling, and fed only where the chip's
TopMetal2 stripes cross the block's TopMetal1 straps (the flow platform's
chip grid: 2.2 um wide, every 75.6 um for each net). The limit is the
specification's 3% per rail. The block's drop adds to the drop of the
chip's grid above it, so the block aims at 1% or less.

The block carries the flow platform's metal fill inside the L, on Metal1 to
Metal5: Metal5 over the SRAMs as well, which stop at Metal4, so that the
east arm's windows reach the kit's 25% minimum, Metal1 to Metal4 off the
SRAMs, and nothing in the notch or on the top metals. Metal2 is filled
with shorter shapes and closer to the routing than the platform's rules,
within the kit's filler rules, because the platform's left five of the
block's windows below the minimum. The filled block is
timed at both corners in both modes, and the kit's density rules are run
on its GDS. TopMetal1, TopMetal2 and the chip-wide minima are the chip's.

Butterfly lane
--------------

The lane latency from address issue to result write is fixed at 3 cycles,
inside the allowed range of three to eight. A butterfly issued in cycle c
drives the banks' read pins during c, and the banks latch its addresses at
the end of c. The capture registers take the two operands at the end of
c + 1, the registers of the B/W cut at the end of c + 2, and the banks latch
both results on port B at the end of c + 3.

=====  ======================  ===============================================================
Stage  Ends at                 Work
=====  ======================  ===============================================================
I      the banks' port A pins  the butterfly count's increment, the index with a zero inserted
                               at the span bit, bank parity and word steering, and each bank's
                               choice between the pass and the sweep address
R      read capture registers  bank read (7.4 ns at the slow corner), captured right at the
                               bank's pins with no logic in front
B      B/W cut registers       operand swap, sum and difference, per-pass scaling, saturation
                               to 16 bits, Booth digits and rows, and all six carry-save
                               levels, which leave a sum and a carry vector
W      the banks' port B pins  final add, convergent rounding, saturation, the swap of the
                               results and the loader's write select
=====  ======================  ===============================================================

Every register-to-register stage, including the stages that end at a bank's
input pins or start at its outputs, must have its worst path between 65% and
100% of the period. A register that only carries a value to a bank's pins
would make a stage of its own far below 65%, so the banks are driven from
the last logic of stages I and W. The cut between B and W sits after the
last carry-save level. It was chosen from placed timing, where B and W
came out near 77% and 85%. Moving it means registering another level's
vectors and finding their constant low bits again.

The sequencer forms the butterfly count in the issue cycle from the
previous count, so the increment belongs to stage I rather than to the cycle
before. The pass flag that selects the pass addresses at the read pins is a
register of its own, set when the load ends and cleared after the last
issue, with one copy for each bank to keep every copy within 24 loads. The
write pins take the loader's samples during the load and the results during
the passes, selected by the loader's write signal. No decode of the
sequencer's state reaches either side's pins, so the latency from the read
pins to the write pins is the same on every path.

The twiddle path has one register more than the data path. The data path
holds the bank and the capture register, and the twiddle path the table, the
table's output register and the lane's twiddle register. The sequencer
therefore issues the twiddle index one cycle ahead of the butterfly, the
table latches it at the end of that cycle, the output register takes the
entry at the end of the issue cycle, and the lane's twiddle register at the
end of c + 1, beside the capture registers. The table's output register sits
at the table and holds the entry with its quadrant. Each lane's twiddle
register takes that word unchanged, and the lane swaps C and S and takes the
sign into its Booth digits itself, so no twiddle bit fans out across the
block.

The sweeps read the banks through the same pins. A sweep read that the
re-indexer issues in cycle t is latched at the end of t and captured at the
end of t + 1. The lane keeps the sweep's bank select for two cycles and
registers the word from that bank at the end of t + 2, so the word reaches
the estimators in cycle t + 3, together with the re-indexer's delay line.

Memories
--------

==============  ====================================  =====  ===================================
Memory          Macro                                 Count  Port use
==============  ====================================  =====  ===================================
Sample FIFO     RM_IHPSG13_1P_512x64_c2_bm_bist       1      one write or one read a cycle,
                                                             writes first
FFT banks       RM_IHPSG13_2P_1024x32_c2_bm_bist      4      port A reads, port B writes
Twiddle table   RM_IHPSG13_1P_512x32_c2_bm_bist       1      one read a butterfly, AXI4-Lite
                                                             access only while idle
Carrier map     RM_IHPSG13_1P_512x16_c2_bm_bist       1      one read per four carriers, AXI4-Lite
                                                             access only while idle
Pilot store     RM_IHPSG13_1P_512x64_c2_bm_bist       1      one write per pilot, one read per
                                                             three carriers
==============  ====================================  =====  ===================================

Every read is captured right at the macro's pins with no logic in front of
the register, because read access at the slow corner is 6.3 ns for the
single-port macros and 7.4 ns for the two-port ones. The FFT banks and the
twiddle table have no registers at their inputs: the last logic of a stage
drives their pins. A_DLY and B_DLY are tied to 1. From release 1.4 the
wrappers bring out each macro's BIST port for the memory test, with the
BIST clock pin on the net of the port's clock pin.

Memory test
-----------

The eight SRAMs hold 221 kbit, and from release 1.4 a built-in self-test
checks them on every die. A start over AXI4-Lite runs March C- through each
macro's own BIST port at the core clock, on all eight SRAMs at once, and the
result is read back over AXI4-Lite (registers in doc/interface.rst). The
functional pins keep their drivers and their timing, since the macro selects
between its two ports itself.

The test is two passes of March C-, the first with a solid background and
the second with a checkerboard:

========  ==========  ==============================
Element   Addresses   Operations on each word
========  ==========  ==============================
0         up          write 0
1         up          read 0, write 1
2         up          read 1, write 0
3         down        read 0, write 1
4         down        read 1, write 0
5         up          read 0
========  ==========  ==============================

"0" is the background and "1" its complement. The solid background is all
zeros. The checkerboard word at address ``a`` is 0xAAAA... when ``a`` is even
and 0x5555... when it is odd, so neighbouring bits and neighbouring words
hold opposite values. The sequencer steps one operation a cycle over 1,024
addresses, and each SRAM runs over its own depth: the 512-word SRAMs do
nothing in the upper half. A pass is 1,024 + 4 x 2,048 + 1,024 = 10,240
cycles, and the whole test, with the select changes and the last compare,
takes 20,485 core cycles (204.85 us) from the start to the fall of ``BUSY``.

A bank is tested as the function uses it, written through port B and read
through port A. In the write cycle of elements 1 to 4, port A reads the
element's next word while port B writes the current one, so both ports are
active in the same cycle as in a pass, and that read is checked too. Each
bank thus has both ports active in 4,092 cycles of each pass, 8,184 in a
test.

``dem_mbist`` sits beside the AXI4-Lite port's registers. It holds the
element, the address and the background, and sends each operation to the
collars as a registered command a cycle ahead of the collars' own
registers, so the long command nets across the block get a whole cycle.
Each ``dem_mbist_collar`` is placed at its SRAM's BIST pins, and its
registers drive the pins (the data as two registers, for the even and the
odd bits).

A test read lands in the function's own read register of that SRAM: a
lane's bank capture register, the FIFO's read register, the pilot store's,
the twiddle table's output register or the carrier map's capture register.
Each of them takes its SRAM's read data at the pins with no logic in front
and loads only through its own clock gate, so a test read opens that gate
through one more enable term, which the collar registers a cycle ahead in
the same way as the function's load condition. The collar compares the
register's output in the next cycle. Every compared bit passes an AND gate
placed beside its register, opened by a flag in the collar that rises with
the test's first read and falls after its last compare, so that in the
function only the gate's input hangs on the register's output and the
compare and its wires stay still. The function leaves 15 read data bits
unregistered (bits 63:57 of the FIFO's word and bits 31:28 and 15:12 of the
twiddle table's), and those get a register in the collar at their pins, so
every bit of every word is compared.

Every SRAM runs the same schedule on the same command, so ``dem_mbist``
makes what all collars need once. It keeps one copy of the command delayed
to the compare: the address, the direction and each cycle's read-ahead
condition (a write of elements 1 to 4 that is not the element's last
word). From it, it sends the expected word as two bits (even and odd) and
two check strobes, one for the single-port SRAMs of 512 words and one for
the banks. It records the first failing SRAM and word from the collars'
mismatch bits, with the lowest SRAM number first where several fail in
one cycle. Only a bank can fail in a read-ahead cycle, and it read the
next word by direction, so the record adds or subtracts one word only
where that condition is set. Each collar keeps its sticky fail flag. No
data bus crosses the block, and the compare stays off the SRAMs' read
paths, which are the block's worst paths.

The BIST select pin has no timing arc in the kit's views, so it changes
only while the port's functional and BIST enables are both low in the
cycles before and after. The selects rise a cycle before the first command
reaches the pins and fall two cycles after the last. A start is accepted
only while ``ENABLE`` is 0 and the block is idle, and ``STATUS.IDLE`` reads 0
during a test, so the table rules refuse every other access to the SRAMs.
Either reset abandons a test. The BIST enables fall at the first edge at
which the test sees the reset and the selects at the next, so no select
changes next to an access. The test sees the AXI4-Lite reset through a
register on ``s_axil_aclk``, since that reset's input budget leaves a core
path no time.

The sequencer and the collars sit behind one clock gate of their own, open
from the start until the test ends and through either reset, so that the
workload's power rises by no more than 1% over release 1.3's 5.594 mW. A
test accesses every SRAM in every cycle, and the read registers then load
march data, so the logic behind them switches while every register behind
them stays shut by its own gate. The test's power is measured over its own
window, and the static drop at that power, fed at the chip's crossings as
for the busy window, is held to the specification's 3% with an aim of 1%.
Every new flop is a scan flop on the core chains.

The collars' paths into the BIST pins, and the paths from the read
registers through the AND gates into the compare, are test paths, not
stages of the lanes or the combiner, whose stages start and end at their
own registers. The first run from a register to a pin through hold buffers,
about a fifth of the period, and no placement would take them to 65%
without added delay, so the stage check lists both kinds as a test group
with their figures and no floor.

Release 1.4's collars each had a read register of their own beside the
function's, an address pipeline and a first failing word, 823 flops in all
with the sequencer, which raised the cell area by 8.7% and the starting
utilization of the fixed L to 55.1%. Release 1.5 compares the function's
registers as above and has 304 flops in the test (3,755 in the block
against release 1.3's 3,451), 4.5% more cell area than release 1.3 at
synthesis, and the starting utilization is back inside the floorplan
check's band (52.5%).

Scan covers the logic up to the SRAMs' pins, and the memory test covers the
arrays and their periphery through the BIST port. The macros' internal
multiplexers on the functional side, between the functional pins and the
array, are covered by neither. A test leaves march data in every SRAM, so
the twiddle table and the carrier map must be loaded again afterwards, as
after a scan test. The block carries no spare cells, because every cell
serves the function, so a fix after the masks are made needs new base
layers.

Clock pin skew budget and hold margin
-------------------------------------

Release 1.6 changes no function. It gives the chip a fixed skew budget
between the block's two clock pins and takes the fast hold margin back to
release 1.4's.

The chip brings ``clk`` and ``s_axil_aclk`` from one divider and balances
its own tree to the block's two clock pins. Up to release 1.5 the block
stated only the skew that it could take, the fast-corner hold of the paths
between the domains less the ECO stage's margin, and that figure moved with
every layout. From release 1.6 either clock may reach the block's registers
up to 0.20 ns after the other, late against early, at every corner and in
both modes. The budget counts at the registers, that is each pin's arrival
plus its tree's delay at the slew that the chip delivers, because the two
pins feed different trees. For pins driven as the block is timed
(``sg13g2_buf_4``) it is the difference at the pins.

Both modes carry the budget as uncertainty between the two clocks in both
directions. Hold between them is the specification's 0.05 ns plus the
budget. An uncertainty set between two clocks replaces each clock's own on
those paths, so setup between them is the capturing clock's own uncertainty
plus the budget, and no path loses the uncertainty that it had:

=========  ==========================  =========  =========
Mode       Direction                   Setup      Hold
=========  ==========================  =========  =========
``func``   ``clk`` to ``s_axil_aclk``  0.8 ns     0.25 ns
``func``   ``s_axil_aclk`` to ``clk``  0.5 ns     0.25 ns
``shift``  either                      0.5 ns     0.25 ns
=========  ==========================  =========  =========

The sign-off times the two clocks as synchronous, so it judges every
crossing against the budget and no exception is needed. The AXI4-Lite
chain gets the fixed index 6 from the scan stage, and its ``scan_in[6]``
and ``scan_out[6]`` are timed on ``s_axil_aclk`` in both modes, with 35% and
45% of that clock's period, so that no chain's scan port crosses the
domains.

The crossings are short paths between two trees of one mean insertion
delay:

- the AXI4-Lite registers into the core's configuration and request
  registers,
- the core's status and table read data into the AXI4-Lite read data
  register,
- the table loads into the twiddle table's pins (the carrier map's accesses
  are registered in the core first),
- the core reset into the AXI4-Lite port's registers and response gate, and
  the AXI4-Lite reset into the memory test,
- the request, enable and busy flags into clock gate enables and the port's
  refusal logic.

Every one of them is judged against the new hold, clock gate enables
included. The ECO stage's hold repair pads those that fall short with its
usual hold cells, chosen from the routed timing at the fast corner, and the
repair before routing aims at the same margin so that the pads are placed
ahead of detailed routing. A crossing that reaches an SRAM pin through the
last select or gate in front of the pin is padded on its own branch ahead of
that select or gate, never on the pin's net. The function shares that net,
and on the twiddle table's address it is at its slew limit (``A_ADDR[7]``
at 0.605 ns against 0.595 ns in R42). Setup between the domains is about
2.6 ns at the slow corner with the budget counted, so the padding costs no
setup. R47 counted the crossings on release 1.5's layout before the change.

Up to release 1.5 the flow timed only the function mode. From release 1.6
every stage from the clock tree on also reads the shift mode's constraints,
at the slow and fast corners, so hold repair and the stage reports cover the
scan chains and their ports as the sign-off does. The clock balance keeps to
the function mode's corners.

R43's worst hold, 0.062 ns at the fast corner, is the FIFO collar's write
enable into ``A_BIST_WEN``, which the ECO stage's 0.05 ns margin let stand.
The aim at sign-off is +0.10 ns at the fast corner on every path in both
modes, the crossings included. The flow's hold read up to 0.022 ns above the
sign-off's on R43 (R47), so the ECO stage's hold margin is 0.125 ns. The
stage keeps the fill's share of the slew and capacitance limits in hand in
every round, checks each round's result on its own extraction, and fails
when hold below its margin, negative setup or an electrical miss is left.

Nothing else was planned to change: the RTL, the floorplan, the clock
trees and the testbench. The clock trees did change once the first closed
layout missed the workload aim (below). The aims are:

=================================================  ===============================
Item                                               Aim
=================================================  ===============================
Skew between the clock pins, at the registers      0.20 ns either way, for the chip
Hold at the fast corner, both modes                +0.10 ns
ECO stage's hold margin                            0.125 ns
Setup at sign-off                                  +0.9 ns
Mean insertion delays of the two clocks            within 0.02 ns at every corner
Starting utilization                               52.5%
Workload power                                     5.650 mW or less (release 1.3's
                                                   5.594 mW plus 1%)
=================================================  ===============================

The balance of the two trees leaves the whole budget to the chip. Pads on
the AXI4-Lite port's address and data nets switch whenever the bus moves,
which the quiet workload does not show, so their power is also given per
AXI4-Lite transfer.

The first layout that closed the margins (R48, layout e) drew 5.741 mW on
the workload: the new constraints moved the timing-driven placement, and
the clock tree built on it was deeper, with 15 ``buf_16`` in the free part
of the core tree. Release 1.6 therefore builds the trees from ``buf_2`` to
``buf_8`` with ``buf_16`` at the root only (doc/floorplan.rst, Clock
trees). Its layout (R48, layout f, signed off in R49) met every aim above:
the crossings +0.162 ns or more at the fast corner with the budget, hold
+0.121 ns at the fast corner in both modes, setup +1.070 ns, workload
5.472 mW, the clock means 0.002 to 0.020 ns apart (the fast corner at the
bound). The starting utilization came out at 52.7%, not 52.5%: with the
RTL unchanged, the new constraints changed synthesis (43,529 cells against
43,409), still inside the floorplan check's band of 52% +- 2 points and
with no waiver.

SRAM clock schedule
-------------------

Release 1.7 changes no function and no constraint. It moves the SRAMs'
clock pins ahead of the registers, so that the SRAMs' input hold is met by
the clock schedule instead of by delay cells.

Release 1.6 closed at +0.121 ns of fast hold with 1,242 delay cells
(19,225 um2), 1,045 of them on paths inside one clock, an ECO stage that
needed all four of its rounds and set 672 delay cells by hand, and a first
release run lost when the planted fault's block found no site for one
(R50). 770 of those cells sit on paths into SRAM pins (R54). The kit's
SRAMs delay the clock inside the macro, so their address, data and mask
inputs, the BIST ones included, have negative setup times and hold times
of 0.23 to 0.40 ns at the fast corner and 0.52 to 1.00 ns at the slow one;
only the enables need about half. With the SRAM clock pins inside the
registers' window every register that drives an SRAM pin starts that much
short, while the read paths out of the same macros are among the block's
setup-critical paths.

Each SRAM port's clock pin, with the BIST clock pin on its net, is driven
from a tap of its own on the ungated part of the core tree, above every
clock gate, so that it arrives a planned offset ahead of the core
registers' mean insertion delay. A tap below a gate would stop the macro's
clock when the gate shuts. The offset is made of the tree's buffers and
wire, never of delay cells on a clock net, so it grows with the corner
about as the tree does, and one tap serves every corner. Among the nets
that give the offset, the latest is taken, so that the clock path that the
port shares with its launching registers stays as long as it can. The tap
keeps the fanout limit of 8 on clock nets and the SRAM pins' clock slew
within the schedule's cap and the sign-off's 150 ps at the typical corner.

The offsets come from measurement of release 1.6's layout (R54, make
sram-port-report; scripts/derive_sram_offsets.py): for each port and pin
kind the hold requirement at the pins, the hold without the delay cells at
both corners in both modes, the setup of the input pins and of the read
paths, the delay cells on the pins and the registers that launch into the
BIST pins. A port's offset is the least that leaves every pin's hold
without pads at the ECO stage's margin at both corners, with the
clock reconvergence pessimism counted from the tap, the hold requirement
taken at the slew cap, and a tolerance added for where a tap lands; it is
capped so that no input pin falls below the setup aim of +0.9 ns at the
slow corner. Port A of every macro takes its whole offset (1.02 to 1.37 ns
at the slow corner). Port B of the lane banks, driven by the write stage
with 1.33 to 1.59 ns of setup, takes 0.15 to 0.42 ns against a need of
1.07 to 1.24 ns and keeps delay cells; a late clock on the collars'
registers cannot make up the rest, since their own inputs keep only 0.15
to 0.17 ns of hold. The schedule (flow/sram_clock_schedule.tcl) gives each
port's arrival ahead of the registers' mean at each corner, how much
earlier it may come (its setup's room, at least twice the late
tolerance) and its slew cap, and the tolerance for coming late (0.06,
0.09 and 0.15 ns at the fast, typical and slow corners).

The clock balance check holds each port's clock pins to their planned
arrival within those tolerances at every corner, in place of the
registers' window. The core registers keep their rules: spread at most
0.20 ns at the slow corner, the two clocks' means within 0.02 ns at every
corner, counted on the registers, and every gate enable with positive
slack.

The views' ``min_clock_tree_path`` and ``max_clock_tree_path`` are what the
chip balances to and counts the skew budget from, and the timing model
takes them over every clock sink, the early SRAM pins included. The views
step replaces them with the registers' arrivals, after checking that its
own count over every sink gives the model's figures, and a check compares
the views with the integration notes' table at every corner of the views.

The hold repair's rule that keeps a pin's net out of repair stays, since
the crossings into the twiddle table still reach SRAM pins, and so do the
hand-set delay cells as the ECO stage's fallback. The planted fault that
puts registers at bank 0's write pins tests the stage check, not hold, so
it keeps its widened hold stop.

=================================================  ===============================
Item                                               Aim
=================================================  ===============================
Delay cells in all                                 620 or fewer (release 1.6: 1,242)
Delay cells set by hand                            none
ECO rounds                                         two or fewer
Setup at sign-off, slow corner                     +0.9 ns
Hold at sign-off, fast corner, both modes          +0.10 ns
Workload power                                     5.527 mW or less (release 1.6's
                                                   5.472 mW plus 1%)
Everything else                                    as release 1.6
=================================================  ===============================

Release 1.7's layout (R55, layout f, signed off in R56 and rebuilt in the
release run R57) met every aim above but the workload's power: 454 delay
cells (7,349 um2, none set by hand, 72 of them at port B), the ECO stage
closing hold in one round and ending after two, setup +0.965 ns and hold
+0.147 ns at the fast corner in both modes at sign-off, every crossing
+0.249 ns or more at the fast corner in the flow, every SRAM port within its
tolerance of the schedule, the registers' spread 0.164 ns and the two
clocks' means within 0.008 ns. The read paths out of the SRAMs gained 0.8 to
1.6 ns of setup. The workload drew 5.593 mW against 5.527 mW: the taps'
buffers and wire on the ungated tree draw 0.216 mW, and the leaves that
they emptied gave back 0.104 mW. Hold repair also placed 1,647 plain
buffers, against 510 in release 1.6 (README, Open).

SRAM clock trunk and hold repair
--------------------------------

Release 1.8 changes no function, constraint or placement. It keeps release
1.7's SRAM clock schedule and recovers the power, setup and area that the
taps cost, at their causes.

Release 1.7 hung seven port A taps on ``clknet_1_0__f_clk``, the level-1
buffer that feeds the whole core tree, so the core registers came 0.08 ns
later and the worst setup fell from +1.070 to +0.965 ns, and each tap ran
its own wire from that net, up to 1,520 um (R56). Hold repair placed 1,647
plain buffers against release 1.6's 510. The trace of both releases before
each stage's repair (R59) found the buffers' cause in the repair itself:
unless told to pad only the ends that miss the margin, it also keeps slack
in hand at ends that meet it, and the ECO's one hold round put 901
``buf_1`` on 35 missed ends and about 550 scan and data inputs that met.
The global routes read the core tree up to 0.2 ns later than the routed
wires, which made the global route stage pad ends that routing meets.

Every port A now takes its clock from the SRAM clock trunk, which leaves
the clock root's net beside the core tree's first buffer, so no core tree
buffer drives a port A and ``clknet_1_0__f_clk`` drives what it drove in
release 1.6. Three branches follow the data flow: west to lane 0's banks,
north to lane 1's, and through the centre to the FIFO, the twiddle table,
the pilot store and the carrier map. Each branch starts with a head buffer
on the root's net, each leg leaves from its branch's buffer nearest the
next SRAM with a buffer at least every 1,000 um, and each port ends on a
tap beside its pins behind as many stage buffers as its fast-corner plan
needs. The buffers are clock buffers only (``buf_1`` to ``buf_16``), above
every gate, with the fanout limit of 8. Port B keeps a tap on a core net
near its macro, above the leaves and off the core tree's first buffer's
net: derived both ways, the core net leaves fewer delay cells at every
lane bank (45 to 80 against 57 to 119), since it keeps the common clock
path with the write stage.

The offsets are derived again with each port's real common point, the
root's net for the trunk, which asks 0.02 to 0.05 ns more of port A
(scripts/derive_sram_offsets.py, checked by ``make sram-offsets``). Port A
is aimed at its fast-corner plan, which its hold sets, and comes early at
the slow corner within its setup's room. The far ports can be reached only
by long legs, whose delay grows less than the tree's from the fast to the
slow corner (2.2 to 2.3 times against 2.4), so they come up to 0.15 ns
early at the slow corner. The near ports' stage buffers grow with the
tree. Lane 1 bank 0's port A is the latest, 0.04 ns behind its plan at the
fast corner against a tolerance of 0.06 ns, since its leg goes round the
pilot store and the FIFO.

Hold repair pads only the ends that miss its margin, at every stage, with
the margins unchanged (0.125 ns, and the ECO's 0.9 ns of setup). The core
reset's tree (the reset input, its input buffer, the gates that form the
core reset and the buffers and inverters behind them) is held out of hold
repair, as the SRAM pins' nets are. Padded where it is shared, it delayed
every end behind it by about 1.1 ns at the slow corner for the sake of 13
AXI4-Lite ends, and the reset input's setup into the sequencer's context
clock gate became the block's worst path (R60). Those ends are now padded
on their own branches.

=================================================  ===============================
Item                                               Aim
=================================================  ===============================
Hold cells in all (delay cells and buffers)        1,300 or fewer
Delay cells                                        620 or fewer, none set by hand
ECO hold round                                     150 cells or fewer, two rounds
                                                   at most
Core registers' mean insertion delay               within 0.02 ns of release 1.6's
                                                   at every corner
Setup at sign-off, slow corner                     +1.0 ns, with the ECO's 0.9 ns
                                                   margin met in the flow
Hold at sign-off, fast corner, both modes          +0.10 ns
Workload power                                     5.527 mW or less, aiming at
                                                   5.472 mW
Everything else                                    as release 1.7
=================================================  ===============================

Release 1.8's layout (R60, layout g, signed off in R61 and rebuilt in the
release run R65) met every aim above but the workload's power: 949 hold
cells in all (332 delay cells, none set by hand), the ECO's hold rounds 53
cells in two rounds, the core registers' mean within 0.018 ns of release
1.6's at every corner, setup +1.071 ns and hold +0.121 ns at the fast
corner in both modes at sign-off, every SRAM port within its tolerance and
every port A within 0.047 ns of its fast plan. The workload drew 5.684 mW
against 5.527 mW: the core tree came back below release 1.7's, but what
drives the SRAM clock pins draws 0.339 mW, the trunk 0.216 mW of it with
5,348 um of routed wire, against the budget of about 0.159 mW, and the far
ports' legs leave little to save (README, Open).
