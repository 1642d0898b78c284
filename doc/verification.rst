Blowhole-DEM verification
=========================

The block is verified by one self-checking testbench, ``blowhole_dem_tb``
(tb/blowhole_dem_tb.sv), which drives ``blowhole_dem`` at its ports only.
It was written from the plan and the interface specification, and it takes
every expected carrier from the reference model (model/dem_model.py). The
sign-off command builds it in Verilator and runs it once for each entry of
the bench's ``plusargs`` in design.json, on the RTL and later on the netlists
and mutants.

How a run works
---------------

Each run is named by ``+test=NAME`` and reads two files written by
tests/gen_cases.py: tests/cases/NAME.hex and the shared tests/cases/tables.hex.
The generator builds every run as a short program for the bench and feeds the
same sequence to the model, so the expected words always follow the program.
A case file holds four parts:

===========  ===================================================================
Part         Contents
===========  ===================================================================
commands     AXI4-Lite reads and writes with their expected data and response,
             table loads and read-backs, polls, sample sends, waits and resets
beats        every sample beat with its spacing in core cycles and its tag
carriers     each expected output word and the mask of bits that are compared
symbols      carriers per symbol, and the cycle bound where one applies
===========  ===================================================================

A poll repeats a group of AXI4-Lite accesses in turn, each checked as usual,
until a send in the background has ended or a given carrier of a symbol has
left. It places requests at every stage of a window without the generator
having to know the cycle in which a stage begins.

The mask is all ones except where a carrier's estimate uses a pilot store
address that was never written since power-up. The store's contents are
unknown then, so only the index, class, pilot and mark bits (63:40) are
compared for such a carrier.

The tables are the model's twiddle table and a carrier map with 2,048 entries.
The pilot signs follow the 11-bit sequence x^11 + x^9 + 1 from an all-ones
start, and the classes put a continual pilot at the first carrier of every
432-carrier segment and TMCC, AC1 and AC2 carriers at fixed positions off the
scattered pilot grid. Every run loads both tables over AXI4-Lite while the
block is disabled.

Most windows are OFDM symbols built in the frequency domain: QPSK or 16-QAM
data, scattered pilots of 4/3 or -4/3 at ``k mod 12 = 3p`` for the pilot offset p
that the block will use, two multipath channels (one per branch) and a little
noise, transformed to 14-bit samples with an RMS of 1,200. The guard interval,
where a run sends one, is the cyclic prefix. The carriers then come out near
2,048 times the transmitted value, so a wrong bin or estimate shows as a large
error and never as a rounding difference.

Timing and stimulus rules
~~~~~~~~~~~~~~~~~~~~~~~~~

Both clocks start low and rise together, ``clk`` with the period given by
``+period_ns`` and ``s_axil_aclk`` with twice that. The bench drives every
input on the falling core edge, so that no input changes near a rising edge in
zero-delay gate simulation. It holds both resets for eight core cycles at the
start and judges no output before a reset has acted.

The bench itself holds the rules that the model does not:

* every carrier matches its expected word under the mask, ``m_axis_tuser`` is
  set on k = 0 only and ``m_axis_tlast`` on k = K-1 only, and ``m_axis_tvalid``
  stays high from the first to the last carrier of a symbol;
* no carrier arrives when none is expected, and every expected symbol arrives;
* ``m_axis_tvalid`` is low in every cycle after a core reset has acted;
* every AXI4-Lite output is low after the AXI4-Lite reset has acted, and
  ``awready``, ``wready`` and ``arready`` are low while a core reset of three
  or more cycles is asserted;
* a configuration register answers exactly two AXI4-Lite cycles after it is
  taken, a status, pilot offset or table access and an illegal address within
  eight, and an access cut off by a core reset within sixteen;
* ``bvalid`` and ``rvalid`` appear only for an outstanding request and hold,
  with their data, until they are accepted, and a request is dropped by the
  AXI4-Lite reset only where the run expects it;
* in the workload, every symbol takes at most 13,000 cycles from the cycle in
  which the last window sample is on the input to the cycle in which its last
  carrier is on the output, and ``FIFO_PEAK`` is at most 266 words.

A run prints ``BENCH PASS`` as its last line when all checks passed. A
mismatch calls ``$error``. Verilator stops at the first one, and other
simulators go on to ``BENCH FAIL`` after at most twenty. A watchdog, set by
the generator at one and a half times the run's estimated length plus 20,000
cycles, ends a run that hangs, and a missing or foreign case file fails the
run before any cycle.

Runs
----

The times are Verilator wall-clock times of the RTL on one core, about 2 s
for all twelve runs. The cycle counts are core cycles at 10 ns.

===============  =========  ======  ==========================================================
Run              Cycles     Time    What it checks
===============  =========  ======  ==========================================================
``workload``     441,000    0.7 s   four continuous 2,048-point three-segment symbols at one
                                    beat every 49 cycles with a guard of 1/32, against the
                                    model; the refresh marks clearing after the fourth
                                    symbol; no overflow; prints ``FIGURE symbol_cycles`` and
                                    ``FIGURE fifo_peak``
``sizes``        78,000     0.2 s   an impulse window and a single-tone window at every size
                                    from 128 to 2,048 points, with one and three segments;
                                    ``SAT_FFT`` and ``SAT_OUT`` after each symbol
``scaling``      58,000     0.1 s   ten 512-point three-segment symbols with ``FFT_SCALE``
                                    raised by three shifts after the fourth: the marks of
                                    every carrier with a tap on another phase until each
                                    phase is refreshed, and no marks after the same value is
                                    written again or a value is written and taken back
                                    between two tags; four symbols whose per-pass shifts use
                                    every step 0 to 3 in different passes; the butterfly with
                                    a = 20,000 and b = -20,000 at a shift of 0 (``SAT_FFT``);
                                    combiner saturation from small coefficients
                                    (``SAT_OUT``); interpolator saturation from coefficients
                                    of 2,047; write-one-to-clear of single status bits
``band``         49,000     0.1 s   carrier offsets of +21, -30, -5 and +37 bins (the first two
                                    wrap around N/2), three segments of 72 and one of 71
                                    carriers, marks for three symbols after an offset change,
                                    a ``PILOT_OFFSET`` write and a band change, clamping at
                                    the upper band edge, a band of five carriers whose
                                    symbols with pilot offsets 2 and 3 have no pilot
``context``      47,000     0.1 s   register writes between the tags of back-to-back
                                    512-point symbols at a guard of 1/32, a new FFT size
                                    between a tag and the load of its window, and
                                    coefficients written during a carrier sweep
``tags``         38,000     0.1 s   a tag while disabled, untagged beats with idle-cycle tags
                                    and spare data bits set, early and repeated tags, beats on
                                    consecutive cycles, a full context queue, FIFO overflow,
                                    the status bits and ``FIFO_PEAK``; each sticky bit
                                    cleared by its own bit of a write with the others read
                                    back set (``TAG_DROPPED``; ``WINDOW_ABORTED``, then
                                    ``FIFO_OVERFLOW``)
``tag_spacing``  88,000     0.2 s   bursts of one to six tags 2 to 5 cycles apart, the last
                                    one starting a whole window, with the datapath idle, 2 to
                                    20 cycles after a symbol's last carrier, and while the
                                    loader loads a window after 1 to 50 of its beats: every
                                    tag is taken and counts in ``SYMBOLS``, the last tag's
                                    window comes out with the pilot offset that follows,
                                    ``WINDOW_ABORTED`` is set and ``TAG_DROPPED`` is not;
                                    three tags two cycles apart read 60 cycles later; bursts
                                    2 to 7 cycles after the last beat of a whole window,
                                    while its symbol holds the loader: two tags are taken,
                                    and a third is refused (``TAG_DROPPED``) and ends the
                                    second one's window, which is dropped; after both
                                    resets, a 256-point window of 255 samples followed by
                                    three or four lone tags and a whole window, all two
                                    cycles apart: ``STATUS`` 0x801, ``SYMBOLS`` 5 or 6 and
                                    the whole window's 50 carriers; 128-point windows of 127,
                                    126 and 125 samples in a chain, each followed by three
                                    lone tags, at two and at three cycles
``cut_window``   78,000     0.2 s   windows whose capture ends early, each dropped without
                                    carriers with ``WINDOW_ABORTED`` set and its tag counted
                                    in ``SYMBOLS``, after which ``IDLE`` returns and table
                                    accesses are answered OKAY: a 2,048-point window that
                                    overflows the FIFO behind a symbol, ``ENABLE`` cleared
                                    after the overflow; a window ended by a tag refused
                                    because ``ENABLE`` is 0, after a write of ``CTRL`` and
                                    after an AXI4-Lite reset; an overflow with ``ENABLE`` 1
                                    and a clean window after it; a window ended by a tag
                                    refused on a full context queue behind a 1,024-point
                                    symbol, then ``ENABLE`` cleared; a memory test started
                                    at the end. A window still captured at one beat in 49
                                    cycles after ``ENABLE`` is cleared is not dropped. The
                                    sticky bits are cleared one at a time and read back
                                    (``FIFO_OVERFLOW``, then ``WINDOW_ABORTED``;
                                    ``WINDOW_ABORTED``, then ``TAG_DROPPED``).
``axil``         43,000     0.1 s   reset values of every register, unlisted and unaligned
                                    addresses, illegal values, bits outside the fields,
                                    ``wstrb`` ignored, late ``bready``, ``rready`` and
                                    ``wvalid``, a read and a write of one register in the same
                                    cycle, table load and read-back, table access while
                                    enabled or busy; ``STATUS`` and table accesses polled
                                    through 128 tagged beats and a tagged window while
                                    disabled (``IDLE`` 1, accesses done), and through a window
                                    whose tag came just before a disable, once with the
                                    datapath idle and once waiting in the FIFO behind a
                                    1,024-point symbol (``IDLE`` 0 and SLVERR until 40
                                    carriers before its end)
``reset_core``   38,000     0.1 s   ``rst_n`` alone in the middle of a window with a tag in the
                                    first cycle after it, and during carrier output with a
                                    status read in the first AXI4-Lite cycle after it; cleared
                                    status, peak, symbol count and pilot offset request; kept
                                    configuration; one-cycle resets that cut off a table read,
                                    a table write and a status read; tables read back
``reset_axil``   40,000     0.1 s   ``CTRL.ENABLE`` cleared and ``s_axil_aresetn`` asserted,
                                    each in the middle of a window: the window finishes with
                                    its own settings, the next tag is refused, ``IDLE`` comes,
                                    registers return to their reset values, core status is
                                    kept, a read in the first cycle after the reset, tables
                                    read back, a table read and a status read dropped by
                                    the AXI4-Lite reset, and a clean symbol after enabling
                                    again
``mbist``        61,000     0.1 s   the memory test's reset values; a start refused while
                                    enabled, during a test and while a window is finishing;
                                    during a test ``IDLE`` 0, table accesses and setting
                                    ``ENABLE`` refused, a write of 0 to ``CTRL`` and a second
                                    start's SLVERR; a test abandoned by each reset, flags
                                    cleared and the tables' contents read back; two full tests
                                    against the model's length and result (the carrier map's
                                    stuck bit, below); the tables loaded again and one
                                    symbol checked against the model
===============  =========  ======  ==========================================================

The sign-off command allows twelve runs, so the marks after an ``FFT_SCALE``
change open the ``scaling`` run instead of having a run of their own, and
the windows a few samples short join ``tag_spacing``, whose image then holds
15,955 of the bench's 16,384 words.

The ``mbist`` run is read from tests/memtest/mbist.hex, which the generator
writes with the other cases and which stays frozen. The files in tests/cases
are generated again whenever the model changes. Since ``FFT_SCALE`` joined
the settings whose change clears the refresh flags, the ``sizes`` and
``reset_axil`` runs expect marks after each of their scale changes, the
AXI4-Lite reset that returns ``FFT_SCALE`` to its reset value among them.

Loader sweep
------------

The loader counts the reads of a window from its tagged word, and a window
that an early tag or a cut ends short leaves that count with words of the
next window in it. ``make loader-sweep`` (in CI) looks for a loader that
then stops reading while the FIFO holds a word. It runs the testbench on
images that ``python3 tests/gen_cases.py --loader-sweep FOLDER`` writes into
the build folder, 238 for each ``INTERP_TAPS`` build (2 and 4) and the
``tag_spacing`` run in both. The testbench sets no parameter, so the build
with four taps reads a copy of rtl/blowhole_dem.sv whose default is changed,
with images written by ``--taps 4``. Each build runs in a folder of its own,
because the testbench reads tests/cases/NAME.hex from its working folder.

Every image loads the tables and sends four 128-point windows in two pairs,
each pair back to back at two-cycle beats. They write every pilot store
address of the band (one segment of 36 carriers at every size), so the
whole windows after them are compared in every bit. After each case the
bench waits for ``IDLE`` and reads ``STATUS`` and ``SYMBOLS`` before it
waits for the last symbol. A refused tag therefore shows as
``TAG_DROPPED`` and a lost window as a wrong count, and never only as the
watchdog. At each size from 128 to 2,048 points the images hold:

==========  =================================================================
Images      Cases
==========  =================================================================
``early``   every window length from 1 to N-1 in chains, each window followed
            by three lone tags and the next window's tag, all two cycles
            apart, and a whole window at the end of each chain
``end``     lengths N-3, N-2 and N-1 alone, each followed by no to four lone
            tags at two cycles and by three lone tags at three cycles (the
            window at two or at three), then a whole window
``cut``     windows of N-3 to N-1 samples that the loader has taken, cut by a
            tag refused with ``ENABLE`` 0, then three lone tags and a whole
            window; up to 512 points, the same windows waiting in the FIFO
            behind a 512-point symbol, and windows cut after N-3 to N-1
            samples by a FIFO overflow behind such a symbol, each followed by
            a lone tag as the loader reaches it and a whole window; whole
            windows back to back, three at 128 points and two at 256 and 512;
            at 1,024 and 2,048 points a whole window and at once the next,
            which the FIFO cuts at 512 samples
==========  =================================================================

The target fails on an image that fails, is missing, crashes or runs past
300 s, and prints one line with the images and items passed, an item being
a register read or a symbol. It runs on four cores in about four minutes
(4 min 4 s): half a minute to write the 476 images, then the simulator with
one thread for each image, four at a time. In the four-state simulator a
2,048-point image takes about 1.2 s, and 0.26 s in a Verilator build of the
same bench. Four minutes fit the CI budget, so the sweep uses the
simulator's own recipe and needs no build of its own.

The sweep does not cover these:

* Bursts that meet a backlog in the FIFO. The loader then reads one word
  in two cycles, as fast as beats arrive, and which tag finds the queue full
  depends on cycles that the interface specification leaves open. The busy
  cases of ``tag_spacing`` cover them.
* A window cut near its end by an overflow at 1,024 and 2,048 points. The
  FIFO holds 512 words, so an overflow ends such a window after 512
  samples at most.
* A tag refused with ``ENABLE`` 0 followed two cycles later by a tag that is
  taken, which the AXI4-Lite timing cannot place, and a size change inside a
  burst.
* Beats closer than two cycles, and the netlists.

Status clear mutants
--------------------

Each sticky bit of ``STATUS`` (``SAT_FFT``, ``SAT_OUT``, ``FIFO_OVERFLOW``,
``WINDOW_ABORTED``, ``TAG_DROPPED``) is cleared by a write with its own bit
set, as the interface specification's register table states. ``make
status-mutants`` (in CI, about two minutes on four cores) builds 20 copies
of the RTL, each with one sticky register of the sequencer cleared by another
of the five bits of the write (``status_clear_bits``), and runs each copy
and the unchanged RTL through the eleven runs of tests/cases, with the
carrier map on the project's SRAM model as in the sign-off's bench. It fails
when a mutant passes every run, when the unchanged RTL fails a run, or when a
run ends without the bench's verdict (no log, a crash or a time-out of
300 s).

At commit 8c4576e all 20 are caught: those of ``SAT_FFT`` and ``SAT_OUT`` by
``scaling``, which writes each alone, and those of the other three by
``tags`` and ``cut_window``, which clear ``TAG_DROPPED``, ``FIFO_OVERFLOW``
and ``WINDOW_ABORTED`` one at a time with another bit still set and read
``STATUS`` after each write; the unchanged RTL passes 11 of 11. On the cases
of release 1.10 (aa5d1fa), where those three bits were cleared only by a
write of every sticky bit, 8 of the 20 passed every run (the overflow and
tag-dropped flags cleared by any other bit) and the target failed. It also
failed with a one-second time-out (every run without a verdict) and with
register names that the change does not find.

The mutants change only which bit clears which flag. A clear that also
clears a second flag is caught where the runs clear one flag with another
set: ``WINDOW_ABORTED`` beside ``FIFO_OVERFLOW`` and beside ``TAG_DROPPED``,
``FIFO_OVERFLOW`` beside ``WINDOW_ABORTED``, and ``SAT_OUT`` beside
``SAT_FFT``; no run clears ``SAT_FFT`` or ``TAG_DROPPED`` alone with another
flag set.

Memory test in the testbench
----------------------------

The testbench reaches the design only at its ports, so a fault for the
memory test to find must be in an SRAM model. The sign-off runs the carrier
map on the project's own model of its macro (tb/map_sram_model.v), named as
that macro's model in signoff/blowhole_dem_common.toml. It was written from
the SRAM's datasheet and equals the kit's model in every access except one:
a read through the BIST port of word 0x0A5 returns bit 6 as 1. The function
never reads through that port, so the other runs see no change. The model
serves the testbench only; the layout and the hand-off views use the kit's
macro.

The ``mbist`` run therefore expects ``MBIST_RESULT`` = 0x00A50204 (only the
carrier map fails, first at word 0x0A5) and ``MBIST_CTRL`` = 0x6 (done and
failed) after each full test. The model (``memory_test`` in
model/dem_model.py) computes both from the March C- order and gives the
length, 20,485 cycles. The bench sees the length only through polls of
``MBIST_CTRL``, so it bounds the test between the last poll that reads
``BUSY`` and the first that does not: 20,473 to 20,501 cycles must contain
the model's figure, which leaves about 14 cycles unseen on either side.
After the tests every SRAM holds march data. The model knows what, so the
run reads the tables back, loads them again and checks a symbol whose pilot
store words it has not yet written, with no bit masked.

Memory test benches
-------------------

``make mbist-test`` (in CI, about 15 s) runs the block with the kit's SRAM
models under tests/mbist/mbist_tb.sv, which drives the ports and reaches
into the SRAM models only to plant faults and to watch their pins. The
simulator plants each fault by writing the kit model's array after the
clock edges that matter, never by editing a kit file.

=================  ===========================================================================
Run                What it checks
=================  ===========================================================================
``clean``          no fault: ``DONE``, no ``FAIL``, ``MBIST_RESULT`` 0; a refused start while
                   enabled; during a test a table access, setting ``ENABLE`` and a second start
                   refused with SLVERR, a write of 0 to ``CTRL`` answered OKAY; every bank's
                   10,240 writes, 18,424 reads and 8,184 cycles with both ports active, each
                   512-word SRAM's 5,120 writes and reads; the function after a test (tables
                   loaded and read back, one 128-point symbol with its framing and count)
``reset``          ``rst_n`` alone and ``s_axil_aresetn`` alone in the middle of a test: flags
                   cleared, a new test passes
``stuck0``,        a cell stuck at 0 and at 1, a cell that cannot rise, two addresses decoded
``stuck1``,        to one word, a write that disturbs the neighbouring word, a stuck read data
``transition``,    bit, two bits of one word bridged (found only by the checkerboard), and a
``decoder``,       bank read disturbed by a write in the same cycle (found only by the read
``coupling``,      ahead), spread over the FIFO, the twiddle table, the carrier map, the pilot
``read_bit``,      store and the banks; each must give the expected ``FAIL`` bits,
``bridge``,        ``FIRST_SRAM`` and ``FIRST_WORD``, the first failing word derived from the
``two_port``       March C- order in the bench
``first``          two SRAMs failing in the same cycle (the lower number is first) and a bank
                   failing one cycle before a 512-word SRAM at the same word
``registers``      no fault, after one 128-point symbol: no register of the function changes
                   during the test but the read registers (below); ``DONE``, ``MBIST_RESULT`` 0
``map_model``      the kit's carrier map model and the project's side by side under 40,000
                   random accesses through both ports, with select changes that keep the
                   rule, then every word through both ports: they agree on every read
                   except a BIST read of the stuck word, which differs only in bit 6
=================  ===========================================================================

A monitor on every macro (tests/mbist/sram_pin_monitor.sv) asserts in every
run that no BIST select changes unless that port's functional and BIST
enables are low at the edges before and after the change. It failed with 16
violations on a copy of the RTL whose selects fell with the enables.

Registers through a test
~~~~~~~~~~~~~~~~~~~~~~~~

A test reads each SRAM into the function's own read register, so that
register must load march data, while every register behind it stays shut.
The ``registers`` run checks this over every register of the design. A
test may change only these:

* its own registers (``u_mbist``, ``u_collar_*``) and the AXI4-Lite port's
  (``u_axil``);
* the eight read registers that its reads load: ``bank0_capture_q`` and
  ``bank1_capture_q`` of both lanes, ``u_fifo.read_data_q``,
  ``u_pilot_store.read_data``, ``u_twiddle.table_data_q`` and
  ``u_reindex.map_capture``.

The list of registers is made from the RTL in each run of ``make
mbist-test``. Synthesis writes the design as the flat elaborated reference
that it also writes for the equivalence check, in JSON and in Verilog, with
the kit's cells and SRAMs as boxes (tools/README.rst).
tests/mbist/register_watch.py lists every flip-flop by its hierarchical
name, with each word of a register array as a register of its own, and
takes the ranges of the names from the Verilog. It writes a monitor
(build/mbist/register_watch.sv) that compares each register with its value
one cycle earlier, in the middle of every core cycle, and names each one
that changes. The script fails, and the target with it, on a cell that it
does not know (a memory among them), on a kit cell other than the
compare's AND gates, the clock gates and the SRAMs, on a register output
without a name, on a name that the Verilog does not declare, on a listed
register that the design does not have, and on an empty list. The clock
gates' enable latches are not counted, because the gate activity bench
checks the gates themselves.

The design has 3,755 register bits in 401 registers. The monitor watches
2,940 bits in 253 registers, the read registers hold 289 bits in 8, and the
memory test and the AXI4-Lite port hold the other 526 bits in 140. The
reference leaves out registers that nothing reads, as synthesis does, which
are the four bank collars' enable registers (``u_collar_l0b0.bist_enable``
and the like, whose outputs are open). A register whose range does not end
at bit 0 is named with it (``u_lane0.real_partial1_q[28:2]``). The run
loads the tables and processes one symbol with the monitor armed, which
shows that it sees the function: 224 of the 253 registers changed. It then
disables the block, starts a test and arms the monitor after the start's
response, before the first test read. The port's requests pass through
registers of the sequencer, so no register is accessed from then until 16
cycles after the last operation at the pins. No watched register changed,
and the read registers changed in 5,123 cycles (each bank's capture
register) and 2,563 cycles (the others). The twiddle table's quadrant
register (``u_twiddle.quadrant_q[1]``), which loads with the table
register, did not change either, so it is watched like any other.

On a copy of the RTL whose lanes' sweep output gate also opened on a test
read of bank 0, the run failed with ``u_lane0.sweep_data`` and
``u_lane1.sweep_data`` changed (2 of 253 registers). The check sees a
value that changes, not a load of the same value, and the gate activity
bench covers that with the edges of every gate during a test.

These benches run in the simulator only, not in Verilator. The bench does
not hold the checkerboard's polarity, since its bridge fault fails first at
the same word under either polarity, and it does not check the carriers'
values after a test, only their framing, count and index fields.

The workload run is also the run whose activity gives the power figure.

Coverage of the design review
-----------------------------

The numbers are those of the design review's tables.

======  ===============================================  =============================================
Number  Case                                             Covered by
======  ===============================================  =============================================
1       bank mapping                                     ``sizes`` (128 to 2,048 points), ``workload``
2       settings changing the symbol in flight           ``context`` (writes between tags at a guard
                                                         of 1/32), ``workload``
3       FIFO backlog                                     ``workload`` (``FIFO_PEAK`` at most 266, no
                                                         ``FIFO_OVERFLOW``)
4       requests across the clock domains                ``reset_core``, ``reset_axil``
5       reset behind closed clock gates                  output checks after every reset in all runs,
                                                         and gate simulation from random starts
6       gated bank registers                             ``workload`` and every sweep against the model
7       twiddle one butterfly early                      ``sizes`` (impulse and tone at every size)
8       wrapped butterfly difference                     ``scaling``
9       hold at the SRAM inputs                          not a bench item
10      size written between a tag and its load          ``context``
11      window cut short by a disable or an early tag    ``reset_axil`` (disable and AXI4-Lite reset
                                                         mid-window), ``tags`` (early and repeated
                                                         tags, overflow), ``tag_spacing`` (bursts of
                                                         early tags), ``cut_window`` (windows ended
                                                         by an overflow or a refused tag), the loader
                                                         sweep (early tags at every length, windows
                                                         cut near their end)
12      one-cycle ``rst_n`` during a table read          ``reset_core``
13      coefficients written while a symbol is in        ``context``
        flight
14      estimates beyond the band edges                  ``band`` (carriers K-3 to K-1 of a band with
                                                         K - 1 = 3A + 2, after a wider band wrote
                                                         address A + 1)
15      marks after an offset change or a pilot          ``band``
        offset write
======  ===============================================  =============================================

Points the specification leaves open
------------------------------------

Where the specification allows more than one outcome, the bench is built so
that the outcome does not matter, and the check is left out only where that
is not possible.

* ``STATUS`` is listed with reset value 0, but ``IDLE`` reads 1 while the block
  is idle. The bench expects ``IDLE`` set after reset.
* A write to a read-only register (``ID``, ``SYMBOLS``) has no stated outcome
  and is not made.
* A write in the same core cycle as a start tag may fall on either side of
  it. No run places one there.
* The read of ``PILOT_OFFSET`` after a core reset is not compared.
* A tag in the first cycle after a reset is sent after a reset of three
  cycles. After a one-cycle reset the two-cycle stretch may cover that cycle,
  so no beat is sent there.

Not covered
-----------

* A table write cut off by an AXI4-Lite reset. It may or may not have been
  made, and no run sends one.
* Coefficient values for ``INTERP_TAPS`` of 3 or 4. The case files are written
  for the design's value, which every run reads back from the tap registers
  before anything else, and a run fails if the two differ. After the tap
  count changes, the cases are written again with
  ``python3 tests/gen_cases.py --taps T``. The loader sweep runs a build
  with four taps on their reset values.
* Scan shift and the four-state reset simulation, which have scripts of their
  own.
* A memory test fault in any SRAM but the carrier map, in the testbench. The
  testbench can plant a fault only through the carrier map's model, so the
  compare of the other seven read registers, the failure record for those
  SRAMs and the banks' read ahead are checked by the memory test's own
  benches (``make mbist-test``), which the sign-off's mutant check does not
  run.
* Same-address read-during-write collisions in a planted fault, since faults
  are planted half a cycle after each edge, and what the SRAMs hold after a
  test abandoned by a reset.

Results
-------

These come from the sign-off command's run R36 (runs/r36_signoff.rst), on the
RTL with the memory test and the routed block of release 1.4. The nine runs
of release 1.1 to 1.3 are unchanged, with their cases and bounds; the
``mbist`` run is the only one added.

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
bench on the RTL                       all ten runs pass, 2.6 s of simulation together
``symbol_cycles`` (bound 13,000)       12,699, as in release 1.1
``FIFO_PEAK`` in the workload (266)    195 words
line and branch coverage (90%)         99.5% of lines, 97.9% of branches
mutants (26 of 30, 14 of 20)           28 of 30 and 18 of 20 caught, two of each draw
                                       proved equivalent, four survivors (see Mutants)
gate simulation, synthesized netlist   all ten runs pass from three random starts and
                                       from all ones
gate simulation, routed netlist        all ten runs pass from three random starts and
                                       from all ones, on the netlist after the ECO stage
                                       (20 of 20 items with the synthesized netlist)
fault ``mbist_compare_masked``         caught by the ``mbist`` run (``MBIST_CTRL`` read
                                       0x1 where 0x5 was expected)
=====================================  ==================================================

Releases 1.1 to 1.3 passed the same nine runs on their own routed
netlists (R13, R15, R19, R21, R26, R29). Both equivalent mutants of the draw of all modules touch the
clock gates: a gate's test enable stuck at 1, which only scan shift would
show, and the AXI4-Lite configuration gate's address decode stuck at 1,
which opens the gate on a coefficient write but changes no register, since
the registers keep their own load conditions. The gate activity bench
catches the second on the gated clock (doc/checks.rst, Seen to fail).

Release 1.5's sign-off run R43 (runs/r43_signoff.rst), on its RTL and
routed block, gave:

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
bench on the RTL                       all ten runs pass, the locked testbench and cases
                                       unchanged
``symbol_cycles`` (bound 13,000)       12,699, as in release 1.1
``FIFO_PEAK`` in the workload (266)    195 words
line and branch coverage (90%)         99.5% of lines (1,104 of 1,109), 97.9% of
                                       branches (427 of 436)
mutants (26 of 30, 14 of 20)           27 of 30 and 18 of 20 caught, one and two proved
                                       equivalent, five survivors (see Mutants)
gate simulation, both netlists         all ten runs pass (20 of 20 items)
faults                                 5 of 5 caught, among them ``mbist_compare_masked``
                                       by the ``mbist`` run (``MBIST_CTRL`` read 0x1
                                       where 0x5 was expected); the release-only stage
                                       fault is left to the release run
=====================================  ==================================================

Release 1.6 changes no RTL and no test. Its release run R53
(runs/r53_release.rst), on the same RTL and release 1.6's routed block,
gave: the ten bench runs pass with the locked testbench and cases
unchanged; ``symbol_cycles`` 12,699 and ``FIFO_PEAK`` 195; 99.5% of lines
(1,096 of 1,101) and 97.9% of branches (411 of 420), as the sign-off
command counts them now; mutants 27 of 30 and 18 of 20 caught (one and two
proved equivalent); gate simulation of both netlists, 20 of 20; faults 6
of 6, the release-only ``stage_pin_register`` among them.

Release 1.7 changes no RTL and no test either. Its release run R57
(runs/r57_release.rst), on the same RTL and release 1.7's routed block,
gave: the ten bench runs pass with the locked testbench and cases
unchanged (14 of 14 items); ``symbol_cycles`` 12,699 and ``FIFO_PEAK`` 195;
99.5% of lines (1,096 of 1,101) and 97.9% of branches (411 of 420);
mutants 27 of 30 and 18 of 20 caught (one and two proved equivalent), the
survivors being the coefficient gate's test enable stuck at 1, the twiddle
collar's BIST read address bit 2 inverted, the memory test's write command
stuck at 0 in the FIFO collar's read operation, and two stuck terms of the
input's idle flag; gate simulation of both netlists, 20 of 20; faults 6
of 6, the release-only ``stage_pin_register`` among them.

Release 1.8 changes no RTL and no test either; only the planted fault
``stage_pin_register`` keeps, in its copy, no slew share for the fill, so
that its faulted block reaches the stage check (runs/r62_release_attempt.rst).
Its sign-off R61 and release run R65 on release 1.8's routed block gave the
same results as release 1.7: the ten bench runs pass with the locked
testbench and cases unchanged (14 of 14 items); ``symbol_cycles`` 12,699
and ``FIFO_PEAK`` 195; 99.5% of lines (1,096 of 1,101) and 97.9% of
branches (411 of 420); mutants 27 of 30 and 18 of 20 caught; gate
simulation of both netlists, 20 of 20; faults 6 of 6 in R65.

Release 1.9 changes the RTL at three places and adds the runs
``tag_spacing`` and ``cut_window`` and the scale case at the start of
``scaling``. Its sign-off R66 on its routed block gave: the twelve bench
runs pass with the locked testbench unchanged and the cases generated again
(16 of 16 items); ``symbol_cycles`` 12,699 and ``FIFO_PEAK`` 195; 99.5% of
lines (1,099 of 1,104) and 97.9% of branches (412 of 421); mutants 27 of 30
and 19 of 20 caught (one and two proved equivalent), the survivors being
the three of the memory test's collars and the FIFO read gate above and the
input's queue-empty term (101); gate simulation of both netlists, 24 of 24;
faults 5 of 5, the release-only ``stage_pin_register`` left to the release
run. ``mbist_compare_masked`` is now first caught by the ``cut_window``
run, which starts a memory test at its end.

Each new case was run once on release 1.8's RTL, where it fails:
``tag_spacing`` on a burst of three tags two cycles apart (``STATUS`` read 0x1800
where 0x800 is expected), ``cut_window`` on its first case (``STATUS.IDLE``
never came) and ``scaling`` on the fifth symbol's first carrier (mark bit
clear where it is expected set); ``sizes`` and ``reset_axil`` fail there
too, on the marks after their scale changes. The model's check of the
marks after an ``FFT_SCALE`` change failed once with the model's rule
taken out.

Release 1.10 changes the loader's read rule and adds the windows a few
samples short to ``tag_spacing`` and the loader sweep. Its sign-off R70 on
its routed block gave: the twelve bench runs pass with the locked
testbench unchanged and the ``tag_spacing`` image generated again (16 of
16 items); ``symbol_cycles`` 12,699 and ``FIFO_PEAK`` 195; 99.5% of lines
(1,102 of 1,107) and 97.9% of branches (416 of 425); mutants 27 of 30 and
19 of 20 caught, with release 1.9's survivors; gate simulation of both
netlists, 24 of 24; faults 5 of 5, the release-only
``stage_pin_register`` left to the release run.

The cases of windows a few samples short in ``tag_spacing`` and the loader
sweep were run on release 1.9's RTL, where both fail. ``tag_spacing`` fails
on the first of them, the window of 255 samples with three lone tags:
``STATUS`` read 0x1801 where 0x801 is expected, then ``SYMBOLS`` 0x30004
where 0x5 is expected, and the whole window never comes. The sweep passed
454 of 476 images. In each build 11 images fail, all first on ``STATUS``
read 0x1801 where 0x801 is expected: ``tag_spacing``, and at every size the
``early`` image whose chain ends with lengths N-3 to N-1 and the ``end``
image that holds length N-1 with three lone tags at two cycles. In the
``end`` images every case before that one passed, that is lengths N-3 and
N-2 with every burst, and N-1 with up to two lone tags or with three at
three cycles.

On the RTL whose loader reads in every cycle of a load (b91cc20), the
twelve runs pass in the sign-off command's bench check (16 of 16 items,
2.1 s of simulation), and the sweep passes 476 of 476 images and 7,658 of
7,658 items (2,832 symbols and 102,900 carriers) in 4 min 4 s on four
cores. A copy of that RTL whose loader never gives back the words that it
reads past a whole window failed each of the three images it was run on,
at the first back-to-back pair (``STATUS.IDLE`` never came).

Release 1.11 changes only the ``tags`` and ``cut_window`` images (the
sticky bits cleared one at a time) and adds ``make status-mutants``. Its
sign-off R73 (``--record``) and release run R74, on release 1.10's layout
rebuilt byte for byte, gave: the twelve bench runs pass (16 of 16 items;
``tags`` 38,043 cycles, ``cut_window`` 78,515); ``symbol_cycles`` 12,699
and ``FIFO_PEAK`` 195; 99.5% of lines and 97.9% of branches, as in R70;
mutants 27 of 30 and 19 of 20 caught, with the same survivors; gate
simulation of both netlists, 24 of 24; faults 5 of 5 in R73 and 6 of 6 in
R74. The new cases fail on a copy of the RTL whose overflow flag is cleared
by ``WINDOW_ABORTED``'s bit: ``tags`` read ``STATUS`` 0x001 where 0x401 is
expected, ``cut_window`` 0xC01 where 0x801 is expected.

The fault ``mbist_compare_masked`` is written against the compare of
release 1.5, which checks the function's read registers through the AND
gates: it masks the mismatch of every collar, so every SRAM passes whatever
it reads back and the carrier map's stuck bit goes unreported. The
equivalent mutant of the draw of all modules is the configuration gate's
address decode stuck at 1, as in R36.

Clock gate activity
-------------------

The bench tests/gates/gate_activity_tb.sv (``make gate-activity``, in CI)
checks what the frozen testbench cannot see at the ports: that each gate
shuts when the plan shuts it. It drives three 128-point windows at one beat
in 49 cycles and counts the edges of all 25 gated clocks. Over the three
loads every gate that the plan shuts passed no edge, the FIFO's access and
read gates stayed under their bounds of 768 and 384 edges, the pass, lane
and back-end gates opened in the passes and sweeps, the AXI4-Lite
configuration and coefficient gates opened only on writes to their own
ranges, and the memory test's gate passed no edge through the workload and
20,485 edges during a test. It reads the gates by hierarchical name, so it
runs on the RTL only.

From release 1.5 a test read also opens the gate of the function's read
register of that SRAM. The bench holds each of these gates to its use in
the function before that term: in every phase of the workload its edges
must equal the counts that the same bench gave on the RTL of release 1.4
(typed into the bench), and during a test it must pass exactly one edge for
each test read. March C- with two backgrounds reads each word once in each
of the elements 1 to 5, so a 512-word SRAM gets 2 x (4 x 512 + 512) =
5,120 test reads. A bank also reads the element's next word in each write
cycle of elements 1 to 4 but the last, which gives 2 x (4 x (1,024 + 1,023)
+ 1,024) = 18,424, and both banks of a lane read in the same cycles, so the
lane's one capture gate opens 18,424 times.

=============================  =====  ======  ======  ========  ======
Gate                           Loads  Passes  Sweeps  Workload  Test
=============================  =====  ======  ======  ========  ======
``u_lane0.u_gate_capture``     0      1,341   355     1,699     18,424
``u_lane1.u_gate_capture``     0      1,341   355     1,699     18,424
``u_fifo.u_gate_read``         371    0       0       384       5,120
``u_pilot_store.u_gate_read``  0      0       114     114       5,120
``u_twiddle.u_gate_output``    0      1,344   0       1,344     5,120
``u_reindex.u_gate_map_read``  0      0       112     112       5,120
=============================  =====  ======  ======  ========  ======

The workload column covers the whole run from the end of the reset to the
disable before the test, and none of the six gates passed an edge in the
register probes or after the test, in either release. The test column is
release 1.5's, since in release 1.4 these gates stayed shut through a test.
The bench also checks that every other gate of the function passes no edge
during a test,
except the two response gates that the polls of ``MBIST_CTRL`` open, that
each collar's ``compare_open`` is low and each compare AND gate's output
(``u_*.u_compare_*.gated``) is 0 in every cycle of the workload, and that
both are set in some cycles of a test (19,457 and 13,313 cycles). All 99
items pass. They failed on two copies of the RTL: one whose lanes' sweep
output gate also opened on a test read (18,424 edges during a test where 0
were expected), and one whose FIFO read gate also opened a cycle early (730
edges in the loads where release 1.4 had 371) and whose compare flags were
set after a reset (not low in 19,516 cycles of the workload).

Mutants
-------

In the draw three survivors touch the memory test, and one is an input of
the input unit's idle term (101, below).

================================================  ============================================
Survivor                                          Why the testbench cannot see it
================================================  ============================================
13: the FIFO read gate's test enable stuck at 1   The read register then loads in every cycle,
                                                  but the FIFO passes its word on only with
                                                  its valid flag, and a test compares only in
                                                  its check cycles.
16: the twiddle table collar's address bit 2      Every access of the test then goes to the
inverted at the macro's BIST pin                  other word of a pair, consistently, and a
                                                  fault-free SRAM answers the same; the
                                                  expected word depends only on bit 0.
30: the FIFO collar's read also in its write      The BIST port then writes through in each
cycles (``command_write`` stuck at 0 in           write cycle, which still stores the word,
``read_operation``)                               and the extra reads are never compared.
================================================  ============================================

The project's own benches catch all three, as copies of the RTL with each
change made by hand showed. With the FIFO read gate's test enable tied to 1
the gate activity bench counted 17,561 edges in the loads where 384 is the
bound, and 20,508 during a test where 5,120 were expected. With bit 2 of the
twiddle table's BIST address inverted the ``transition`` run read
``MBIST_RESULT`` 0x00F40102 where 0x00F00102 was expected, since a planted
fault stays at its word whatever address reaches it. With the FIFO collar
reading in its write cycles the ``clean`` run counted 10,240 reads at the
FIFO's pins where 5,120 are expected, and the gate activity bench 10,240
edges of its read gate during a test. Those benches do not count in the
sign-off's mutant check, so the three stay survivors there. Release 1.4's
survivor 7, a collar's delayed read address, went with that register.

The other survivor is an input of the input unit's idle term
(rtl/dem_input.sv, ``input_idle``) stuck at 1, and it cannot change a port.
``STATUS.IDLE``, which also decides whether a table access is made, is the
AND of that term with three terms of the sequencer: the FIFO is empty, the
loader is idle and no FIFO read is in flight. The loader's decision to drop
a window cut short takes the same term with the same FIFO and read terms.
The input unit's term is the AND of "not capturing", "context queue empty"
and "no enabled tag in this cycle". Mutant 107, "not capturing and queue
empty" stuck at 1, is caught by the ``reset_axil`` run, since a loader that
drops a window while it is still being captured loses that symbol's
carriers.

===========================================  ===============================================
Survivor                                     Why no port can see it
===========================================  ===============================================
101: context queue empty, stuck at 1         The queue holds one entry for each accepted tag
                                             whose tagged word has not reached the loader.
                                             The entry is added in the cycle the word is
                                             written to the FIFO and removed in the cycle
                                             the word leaves the FIFO's three-cycle read
                                             pipeline. A refused tag writes neither, and
                                             every word read from the FIFO reaches the
                                             loader in its idle or load state (the
                                             sequencer asserts this). While the queue is not
                                             empty its tagged word is therefore in the FIFO
                                             or in the read pipeline, and the FIFO-empty or
                                             the read-in-flight term is already 0.
===========================================  ===============================================

The argument is an induction over the FIFO's contents, which the sign-off's
proof does not finish within its time limit. The invariant (a queued
context means a word in the FIFO or in the read pipeline) held as an
assertion on a copy of the RTL in all twelve runs, and the same assertion
with its consequent inverted failed in every run, so it was evaluated. The polls in the
``axil`` run were written to look for a difference at the ports and found
none. They stay in because they check the specification's rule for table
access at every stage of a window that was accepted before a disable.

Regenerating the cases
----------------------

``python3 tests/gen_cases.py`` rewrites every file in tests/cases from the
model, and ``python3 tests/gen_cases.py NAME`` only one run's. The generator
fixes its random seeds, so an unchanged model gives unchanged files. It raises
an error when a window would clip, when an expected condition such as the
saturation of the review case does not occur in the model, or when a case does
not fit the bench's image of 16,384 words.
