Blowhole-DEM interface
======================

Blowhole-DEM takes samples on one valid-only AXI4-Stream, sends demodulated
carriers on another, and is configured over AXI4-Lite. This page gives every
port and register, and the outcome wherever two requests can meet on one
address or resource. The datapath arithmetic is in the plan (section
Datapath arithmetic).

Ports
-----

==================================  =====  ================  ==================================================
Port                                Dir    Clock             Function
==================================  =====  ================  ==================================================
``clk``                             in                       core clock, 100 MHz
``rst_n``                           in     ``clk``           core reset, synchronous, active low
``s_axis_tvalid``                   in     ``clk``           sample beat valid
``s_axis_tdata[63:0]``              in     ``clk``           I0 13:0, Q0 29:16, I1 45:32, Q1 61:48
``s_axis_tuser``                    in     ``clk``           start tag: first sample of an FFT window
``m_axis_tvalid``                   out    ``clk``           carrier valid
``m_axis_tdata[63:0]``              out    ``clk``           carrier word, see below
``m_axis_tuser``                    out    ``clk``           first carrier of a symbol
``m_axis_tlast``                    out    ``clk``           last carrier of a symbol
``s_axil_aclk``                     in                       AXI4-Lite clock, 50 MHz, rising edges on ``clk``'s
``s_axil_aresetn``                  in     ``s_axil_aclk``   AXI4-Lite reset, synchronous, active low
``s_axil_aw*``, ``s_axil_w*``,      \      ``s_axil_aclk``   AXI4-Lite slave, 16-bit address, 32-bit data
``s_axil_b*``, ``s_axil_ar*``,
``s_axil_r*``
``scan_en``                         in     ``clk``           scan shift enable, also the clock gates' test enable
``scan_in[5:0]``, ``scan_in[7]``    in     ``clk``           scan chain inputs
``scan_out[5:0]``, ``scan_out[7]``  out    ``clk``           scan chain outputs
``scan_in[6]``                      in     ``s_axil_aclk``   scan input of the AXI4-Lite port's chain
``scan_out[6]``                     out    ``s_axil_aclk``   scan output of the AXI4-Lite port's chain
==================================  =====  ================  ==================================================

Both streams are valid-only: there is no ``tready``, and a beat is taken in
every cycle in which ``tvalid`` is high. Bits of ``s_axis_tdata`` outside the
four 14-bit fields are ignored. ``s_axis_tuser`` is read only with
``s_axis_tvalid``. Beats must be at least two cycles apart.

Carrier word
~~~~~~~~~~~~

=======  =====================================================================
Bits     Field
=======  =====================================================================
13:0     combined I, 14-bit signed, 2,048 for a carrier equal to its estimate
27:14    combined Q, 14-bit signed
39:28    CSI, 12-bit unsigned
50:40    carrier index k, 0 to K-1
53:51    carrier class from the carrier map
54       scattered pilot of this symbol
55       mark: an estimate used for this carrier has not been refreshed
63:56    zero
=======  =====================================================================

A symbol's carriers leave in order of k, one word per cycle with no gaps, with
``m_axis_tuser`` on k = 0 and ``m_axis_tlast`` on k = K-1. While
``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are 0.

Registers
---------

Every register is 32 bits at a word address; unlisted bits read 0 and ignore
writes. ``wstrb`` is ignored: every write writes the whole word. An access to
an address that is not listed, or that is not word aligned, returns SLVERR,
reads 0 and changes nothing. A write of an illegal value returns SLVERR and
changes nothing. A write to a read-only register (``ID``, ``SYMBOLS``,
``MBIST_RESULT``) returns OKAY and changes nothing.

======  ==================  ======  ==========  ===================================================
Offset  Name                Access  Reset       Fields
======  ==================  ======  ==========  ===================================================
0x0000  ``ID``              RO      0x44454D01  block identifier
0x0004  ``CTRL``            RW      0           0: ``ENABLE``
0x0008  ``STATUS``          RO/W1C  0x1         0: ``IDLE`` (RO); sticky, write 1 to clear:
                                                8: ``SAT_FFT``, 9: ``SAT_OUT``, 10: ``FIFO_OVERFLOW``,
                                                11: ``WINDOW_ABORTED``, 12: ``TAG_DROPPED``
0x000C  ``FIFO_PEAK``       RO/WC   0           9:0 highest FIFO occupancy; any write restarts it
                                                from the present occupancy
0x0010  ``FFT_SIZE``        RW      11          3:0 log2(N), 7 to 11; other values SLVERR
0x0014  ``FFT_SCALE``       RW      0x155555    21:0 two bits per pass, pass p in 2p+1:2p, shift 0 to 3
0x0018  ``SEGMENTS``        RW      0x01B00003  1:0 segment count, 1 to 3 (0 is SLVERR);
                                                24:16 carriers per segment, 1 to 432 (else SLVERR)
0x001C  ``CARRIER_OFFSET``  RW      0           10:0 signed integer carrier offset in bins
0x0020  ``PILOT_OFFSET``    RW      0           1:0 pilot offset for the next symbol; a write
                                                requests it, read gives the last value written;
                                                the read-back is a configuration register; the
                                                request is core status
0x0024  ``CSI_SHIFT``       RW      20          4:0 right shift of CSI before its 12-bit clamp
0x0028  ``SYMBOLS``         RO      0           15:0 symbols started by the loader (wraps);
                                                17:16 pilot offset of the last symbol started
0x0040  ``INTERP_COEF``     RW      see plan    11:0 c[r][j] at 0x0040 + 16 r + 4 j, r = 0 to 2,
                                                j = 0 to T-1; taps j >= T are unlisted
0x0100  ``MBIST_CTRL``      W/RO    0           write: 0 ``START``; read: 0 ``BUSY``, 1 ``DONE``,
                                                2 ``FAIL``
0x0104  ``MBIST_RESULT``    RO      0           7:0 ``FAIL`` of each SRAM (numbered below),
                                                10:8 ``FIRST_SRAM``, 25:16 ``FIRST_WORD``
0x1000  twiddle table       RW      kept        word t at 0x1000 + 4 t (t = 0 to 511):
                                                C 11:0, S 27:16
0x2000  carrier map         RW      kept        word w at 0x2000 + 4 w (w = 0 to 511): 15:0, four
                                                bits per carrier, carrier 4w + q in 4q+3:4q
======  ==================  ======  ==========  ===================================================

The configuration registers (``CTRL`` to ``CSI_SHIFT`` and ``INTERP_COEF``)
sit in the AXI4-Lite domain. ``STATUS``, ``FIFO_PEAK``, ``SYMBOLS``, the
pilot offset request and the memory test's registers sit in the core and are
read and written through it.
SRAM contents are kept through both resets and are unknown at power-up.

``ENABLE`` lets the input unit accept start tags. Clearing it stops new
windows only: a window whose tag was accepted is captured, loaded and
processed to its last carrier with its own context. A tag refused while
``ENABLE`` is 0 still ends the capture of the window in progress, which is
then cut short (see Windows cut short). ``IDLE`` is 1
when no window is being captured, the FIFO and the context queue are empty and
no symbol is in the datapath, so with ``ENABLE`` 0 it returns once every
accepted window has left the block or been dropped.

A write to ``PILOT_OFFSET`` requests that offset for the next symbol that the
input unit accepts. That symbol also clears the refresh marks. Symbols after
it count on from it. Every tagged word that the loader takes counts in
``SYMBOLS`` and advances the pilot offset, including a window that is later
abandoned. Setting ``ENABLE`` clears the refresh marks at the start of the
next symbol's sweeps.

Memory test
~~~~~~~~~~~

A write of 1 to ``START`` runs a March C- test of all eight SRAMs through
their BIST ports (see the plan, Memory test). ``BUSY`` reads 1 from the
write's response until the test ends, 20,485 core cycles (204.85 us) after
the core takes the start. ``DONE`` then reads 1 until the next start or
either reset. ``FAIL`` is the OR of the eight ``MBIST_RESULT.FAIL`` bits.
A write of 0 to ``START`` returns OKAY and does nothing.

Each SRAM has a sticky fail bit. ``FIRST_SRAM`` is the SRAM whose compare
failed first, the lowest number where several failed in the same cycle, and
``FIRST_WORD`` is that SRAM's first failing word address. Both read 0 while
no bit of ``FAIL`` is set. A start clears ``DONE``, ``FAIL`` and
``MBIST_RESULT``.

===  ===================  ==========================
No.  SRAM                 Words x bits
===  ===================  ==========================
0    sample FIFO          512 x 64
1    twiddle table        512 x 32
2    carrier map          512 x 16
3    pilot store          512 x 64
4    lane 0 bank 0        1,024 x 32, two ports
5    lane 0 bank 1        1,024 x 32, two ports
6    lane 1 bank 0        1,024 x 32, two ports
7    lane 1 bank 1        1,024 x 32, two ports
===  ===================  ==========================

A test overwrites every SRAM, so the twiddle table and the carrier map must
be loaded again before ``ENABLE`` is set. The sequence is: check that
``ENABLE`` is 0 and ``IDLE`` is 1, write 1 to ``MBIST_CTRL``, poll
``MBIST_CTRL`` until ``BUSY`` is 0, read ``MBIST_RESULT``, load both tables,
then set ``ENABLE``.

Conflicts and their outcomes
----------------------------

AXI4-Lite transactions
~~~~~~~~~~~~~~~~~~~~~~

The port handles one transaction at a time. A write is taken when both
``awvalid`` and ``wvalid`` are high, and a read when ``arvalid`` is high. A
free port raises the ready one AXI4-Lite cycle after it sees the valid, so a
request is taken one cycle after it is offered. When
a read and a write are offered in the same cycle, the read is taken first, so
a read and a write of the same register in one cycle return the old value and
then write the new one. Register accesses answer two AXI4-Lite cycles after
they are taken. Table, status and pilot offset accesses are passed to the
core and answer when it has done them, within eight AXI4-Lite cycles.

Tables against the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The twiddle table and the carrier map are used by the datapath in every
symbol. An AXI4-Lite access to either is done only while ``ENABLE`` is 0 and
the datapath is idle; otherwise it returns SLVERR, reads 0 and changes
nothing. Once ``ENABLE`` is 0 and ``IDLE`` is 1, no symbol can start, so the
tables cannot change under a symbol.

FIFO
~~~~

The FIFO's single port takes at most one access a cycle. A sample write
always wins, and the loader reads only in cycles without a write.

Pilot store
~~~~~~~~~~~

The pilot sweep writes and the carrier sweep reads. The carrier sweep starts
after the last write of the pilot sweep, so they never meet.

Register writes while a symbol is in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core copies the settings into the context queue at the start tag and
uses only that copy for the symbol. A register write therefore never changes
a window that is being captured or a symbol that is in the datapath. It
applies from the next accepted tag on. A write in the same core cycle as the
tag is either wholly before or wholly after it.

Start tags
~~~~~~~~~~

==========================================  =====================================================
Case                                        Outcome
==========================================  =====================================================
tag while disabled                          refused; the window is dropped, no status
tag with the context queue full             refused; ``TAG_DROPPED``; the queue is full while
                                            two accepted windows wait for the loader to take
                                            their tagged words, and an entry that the loader
                                            frees in the tag's own cycle counts as free
tag with the FIFO full                      refused and the beat dropped; ``TAG_DROPPED`` and
                                            ``FIFO_OVERFLOW``
tag before the window is complete (early)   the window is abandoned and a new one starts at this
                                            beat; the loader restarts on it; ``WINDOW_ABORTED``
                                            when the loader meets it
repeated tag on consecutive beats           each is an early tag for the one before
missing tag                                 beats after the window are dropped until a tag
==========================================  =====================================================

While the loader takes words as they arrive, every tag at the allowed rate is
accepted, however closely tags follow each other. A tag is refused for a full
queue only while the tagged words of two earlier windows wait in the FIFO,
behind older samples or a symbol in its passes.

Windows cut short
~~~~~~~~~~~~~~~~~

The capture of a window ends early when one of its beats finds the FIFO full
or when a tag is refused, whatever the reason. The window never gets its last
samples, so the loader drops it once the words that were captured have been
loaded. That happens when the input unit has stopped, the FIFO is empty and
no word is on its way to the loader. No carrier leaves for a dropped window,
and ``WINDOW_ABORTED`` is set. Its tagged word has already counted in
``SYMBOLS``. If the next accepted tag reaches the loader first, the window is
abandoned as for an early tag. The same holds with ``ENABLE`` at 1 or 0, and
whether ``ENABLE`` is cleared before or after the capture ends.

Input beyond the allowed rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beats closer than two cycles apart, or faster than the datapath drains them,
fill the FIFO. A beat that finds the FIFO full is dropped, sets
``FIFO_OVERFLOW`` and ends the capture of its window, which is cut short.
``FIFO_PEAK`` records the highest occupancy.

Memory test against the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.IDLE`` reads 0 while a test runs, and the existing rules then refuse
what would touch the SRAMs.

==========================================  =====================================================
Case                                        Outcome
==========================================  =====================================================
start while ``ENABLE`` is 1                 SLVERR; nothing starts and the flags are kept
start while ``IDLE`` is 0                   SLVERR; nothing starts and the flags are kept
second start during a test                  SLVERR; the running test goes on
table read or write during a test           SLVERR, reads 0, changes nothing
write of 1 to ``ENABLE`` during a test      SLVERR; ``ENABLE`` stays 0
write of 0 to ``CTRL`` during a test        OKAY
other registers during a test               as at any other time
``rst_n`` or ``s_axil_aresetn`` in a test   the test is abandoned; ``BUSY``, ``DONE``, ``FAIL`` and
                                            ``MBIST_RESULT`` read 0; the SRAMs hold what the test
                                            had written
==========================================  =====================================================

While a test runs, start tags are not accepted because ``ENABLE`` is 0, and
sample beats without a window are dropped as at any other time. Either reset
stops the test's SRAM accesses at the first core edge at which the test sees
it and hands the SRAM pins back to the function one core edge later. The
core reset is seen at once, the AXI4-Lite reset through a register of the
AXI4-Lite port, so one AXI4-Lite edge later.

Saturation
~~~~~~~~~~

The butterfly sum and difference, the butterfly outputs, the interpolated
estimates and the combined I and Q saturate as the plan states. Saturation in
a lane sets ``SAT_FFT``, in the combiner ``SAT_OUT``.

Resets
~~~~~~

===================================  =================================================  ===================================================
Port                                 ``rst_n`` alone                                    ``s_axil_aresetn`` alone
===================================  =================================================  ===================================================
Sample input                         beats dropped while asserted; the window, FIFO,    unaffected; the window and symbol in progress
                                     context queue and symbol are discarded             finish with their own context, then ``ENABLE`` is
                                                                                        0, so no new tag is accepted
Carrier output                       ``m_axis_tvalid`` low while asserted and after it  carriers of the symbol in flight still leave
                                     until a new symbol's carriers
AXI4-Lite                            no request taken after the first AXI4-Lite edge    every output low while asserted; configuration
                                     of the reset (``awready``, ``wready``,             registers return to their reset values
                                     ``arready`` low); a request whose handshake falls
                                     on that edge ends with SLVERR and changes
                                     nothing; a table, status or pilot offset access
                                     cut off ends with SLVERR, and a table write cut
                                     off this way may or may not have been made;
                                     configuration registers kept
Core status                          ``STATUS`` stickies, ``FIFO_PEAK``, ``SYMBOLS``,   kept
                                     pilot offset request and refresh marks cleared
Memory test                          abandoned; ``BUSY``, ``DONE``, ``FAIL`` and        abandoned; ``BUSY``, ``DONE``, ``FAIL`` and
                                     ``MBIST_RESULT`` cleared                           ``MBIST_RESULT`` cleared
SRAMs                                contents kept                                      contents kept
===================================  =================================================  ===================================================

Both resets are synchronous, so "while asserted" counts from the first clock
edge at which the reset is sampled low. An access or a sample in the first
cycle after either reset ends is handled normally: a beat with a tag is accepted if ``ENABLE`` is 1, and an AXI4-Lite
request is taken. The core stretches a one-cycle pulse on ``rst_n`` to two
core cycles, so that it still reaches the AXI4-Lite side and clears its end
of a request. After such a pulse the core reset ends with the second cycle,
and the first beat or request that the core takes is in the cycle after
it. Longer pulses are not stretched. A request that was in flight when the AXI4-Lite reset arrived is
dropped by the core, and a table write that the core had already made stays
made.
