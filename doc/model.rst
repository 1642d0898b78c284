Reference model
===============

The reference model (``model/dem_model.py``) computes, bit for bit, the
carrier words that Blowhole-DEM sends for a window of input samples. It
follows the arithmetic of the plan (sections "Symbol schedule" and "Datapath
arithmetic") and the carrier word, registers and pilot offset rules of the
interface specification. It is plain integer Python with no timing: it says
what leaves the output port for each symbol, not in which cycle. The
testbench generator imports it to produce expected words, and the RTL's
results are compared with it.

Organization
------------

The datapath steps are separate functions, so that a testbench or a check can
use any one of them alone.

=================================  ==========================================================
Function or class                  Job
=================================  ==========================================================
``twiddle_table``,                 the 512 quarter-wave words that software loads, and the
``twiddle_factor``                 quadrant rule that turns table index k (0 to 1,023) into
                                   a 13-bit W
``butterfly``, ``fft_lane``        one radix-2 DIF butterfly with scaling, saturation and
                                   ``conv_11``, and one lane's full transform
``carrier_bin``,                   the re-indexer's bin, bank and word for carrier k, and
``pilot_sweep``,                   the lists that the two sweeps visit in order
``carrier_sweep``
``derotate``, ``interpolate``,     the estimator's pilot de-rotation and polyphase filter,
``interpolation_addresses``        with the clamped store addresses
``combine``                        maximal-ratio combining with the normalized reciprocal
``Demodulator``                    the state kept between symbols: pilot offset, refresh
                                   flags, pilot store, twiddle table and carrier map
``pack_*``, ``unpack_*``           sample, carrier, pilot store and map words
``memory_test``,                   the memory test's March C- over the eight SRAMs with an
``memory_test_contents``           optional stuck bit: its length, ``MBIST_CTRL`` and
                                   ``MBIST_RESULT``, and what each SRAM holds afterwards
=================================  ==========================================================

``Demodulator.run_symbol`` takes the N sample words of a window with the
settings captured at its start tag and returns a ``SymbolResult`` with the K
carrier words, a compare mask per word, the symbol's pilot offset and the two
saturation flags (``SAT_FFT`` and ``SAT_OUT``). Events between symbols are
methods of their own:

=====================================  ==============================================
Event at the ports                     Method
=====================================  ==============================================
``rst_n`` asserted                     ``core_reset``
``CTRL.ENABLE`` written from 0 to 1    ``enable``
write to ``PILOT_OFFSET``              ``request_pilot_offset``
table write while idle                 assignment to ``twiddle`` or ``carrier_map``
=====================================  ==============================================

A core reset keeps the pilot store, as the SRAM keeps its contents. Store
entries that were never written since the ``Demodulator`` was made hold
``None``, because the SRAM powers up with unknown contents. The model then
uses zero for them and clears the I, Q and CSI bits (39:0) in the mask of
every carrier whose interpolation reads such an entry, even through a zero
coefficient, because a four-state simulation of the multiplier gives an
unknown there too. ``sat_out`` then covers only the carriers with defined
bits, and ``sat_out_defined`` says whether that was all of them.

``memory_test`` steps the test's operations in order, the banks' reads
ahead included, keeps each SRAM's words, and reports the first read that
differs from the expected word, the lowest SRAM number first within a
cycle. With no fault it gives a length of 20,485 cycles and
``MBIST_RESULT`` 0; with the carrier map's stuck bit of the testbench's
model (word 0x0A5, bit 6 read as 1) it gives 0x00A50204. The testbench's
``mbist`` run takes both figures from it, and ``memory_test_contents``
gives the tables' and the pilot store's contents that the run reads back and
computes with after a test.

Readings of the specification
-----------------------------

Where the arithmetic allowed more than one reading, the model takes the one
that hardware implements most simply:

* Table values are rounded half up before the 2,047 clamp. No entry of the
  loaded table falls on a tie, so this choice does not show.
* A saturation in the interpolator clamps H but sets no status bit, because
  ``STATUS`` has bits for the lanes and the combiner only.
* The carrier offset is the 11-bit signed field of ``CARRIER_OFFSET`` (-1,024
  to 1,023). Bins wrap modulo N, also when K exceeds N.
* The refresh flags are cleared at the start of the symbol that brings a new
  band, a new ``FFT_SCALE`` or a requested pilot offset, before its pilot
  sweep, so that symbol sees its own phase as refreshed.
* A carrier is marked when any of its T clamped addresses belongs to a phase
  whose flag is clear. At the top band edge the clamp can leave only addresses
  of the current phase, so such a carrier is unmarked even in the first symbol
  after an enable. With T = 2 and K = 25, carrier 24 is the only one.

Note that a twiddle of 1.0 is 2,047/2,048 in the loaded table. A value of
1,024 or more on the difference path therefore loses one LSB at each pass with
j = 0, so an impulse of 8,191 does not give an exactly flat spectrum, while an
impulse of 1,000 does.

Checks
------

The model's own checks run with ``python3 model/check_model.py`` in about
5 seconds. Each check prints one line, and the last line gives the counts of
passed and failed checks. The script exits non-zero on any failure, including
a check that raises an exception.

The FFT is compared with ``numpy.fft`` in double precision in the manner of
Section IV of the INTI FFT core paper for OFDM: the SNR is the power of the
exact transform, divided by 2 to the total shift, over the power of its
difference from the model. The inputs are random full-range 14-bit complex
samples, and an OFDM-like symbol with random QPSK on the carriers of a
three-segment band (27, 108 and 432 carriers per segment at 128, 512 and
2,048 points), inverse-transformed and scaled to a peak of 8,191. We chose
each schedule so that no pass goes above half of full scale for three seeds,
and none saturated over 20 seeds. Each bound lies about 3 dB under the figure
measured at the check's own seed.

=====  ======  ===========  ========  =======
N      Input   FFT_SCALE    SNR (dB)  Bound
=====  ======  ===========  ========  =======
128    random  0x001015     59.75     56
512    random  0x014055     58.47     55
2,048  random  0x154055     56.97     54
128    OFDM    0x001405     59.68     56
512    OFDM    0x015405     57.20     54
2,048  OFDM    0x154015     54.11     51
=====  ======  ===========  ========  =======

Over 20 other seeds the OFDM figures range from 54.2 to 60.6 dB, since the
peak scaling of each symbol sets its level. With exact twiddles the same
inputs gain 1.5 to 8 dB, so most of the noise comes from the 16-bit data path
and its flooring shifts. Every figure is well above the 40 dB that the paper
accepts for its modulator.

The hand-worked cases give literal expected numbers: convergent rounding ties
(2.5 to 2, 3.5 to 4, -2.5 to -2), the saturating butterfly with 20,000 and
-20,000 at a scale of 1, an impulse and a single tone at 128 points, the table
words at t = 0, 128, 256 and 511, the quadrant rule at k = 0, 511, 512 and
1,023, pilot de-rotation with both signs, interpolation with the reset
coefficients, clamping at both band edges, the refresh marks through enable,
a band change, an ``FFT_SCALE`` change, a pilot offset request and a core
reset, and the combiner's output of 2,048 for Y equal to H, its CSI clamp
and its output saturation. After the ``FFT_SCALE`` change every carrier that
is not marked must come out within 16 of 2,048 times its sent value, although
the estimates stored before it are eight times too large. A last case runs
four 2,048-point symbols with pilots through a flat channel on both branches
and checks that every carrier of the fourth comes out within 64 of 2,048
times its sent value (the largest error is 22).

The normal run also breaks the model on purpose and runs the checks again,
once with truncation in place of convergent rounding, once with the twiddle's
imaginary part negated and once with pilot de-rotation that drops its
rounding term. Each must make at least one check fail, and they make 4, 9
and 1 fail. ``python3 model/check_model.py --self-test`` prints those failing
runs in full and exits with status 1.
