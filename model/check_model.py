#!/usr/bin/env python3
"""Checks of the reference model against double precision and hand-worked cases."""

import argparse
import cmath
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import dem_model  # noqa: E402

CHECKS = []


def check(name):
    def register(function):
        CHECKS.append((name, function))
        return function
    return register


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual}, expected {expected}")


# FFT against double precision

# (log2n, input, FFT_SCALE, bound in dB). The schedules keep every pass clear
# of saturation for these inputs, and each bound sits about 3 dB under the
# SNR measured at the fixed seed.
SNR_CASES = [
    (7, "random", 0x001015, 56.0),
    (9, "random", 0x014055, 55.0),
    (11, "random", 0x154055, 54.0),
    (7, "ofdm", 0x001405, 56.0),
    (9, "ofdm", 0x015405, 54.0),
    (11, "ofdm", 0x154015, 51.0),
]


def random_input(log2n, rng):
    return [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(1 << log2n)]


def ofdm_input(log2n, rng):
    import numpy

    # three segments with the carriers per segment scaled to N (27, 108, 432)
    size = 1 << log2n
    per_segment = 432 * size // 2048
    count = 3 * per_segment + 1
    spectrum = numpy.zeros(size, dtype=complex)
    for k in range(count):
        spectrum[(k - (count - 1) // 2) % size] = complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
    signal = numpy.fft.ifft(spectrum)
    peak = max(numpy.max(numpy.abs(signal.real)), numpy.max(numpy.abs(signal.imag)))
    signal = signal * (8191 / peak)
    return [(int(round(value.real)), int(round(value.imag))) for value in signal]


def measure_snr(samples, log2n, scale, twiddle):
    import numpy

    bins, saturated = dem_model.fft_lane(samples, log2n, scale, twiddle)
    total_shift = sum(dem_model.pass_shift(scale, p) for p in range(log2n))
    reference = numpy.fft.fft(numpy.array([complex(*value) for value in samples])) / 2 ** total_shift
    measured = numpy.array([complex(*value) for value in bins])
    noise = numpy.sum(numpy.abs(measured - reference) ** 2)
    signal = numpy.sum(numpy.abs(reference) ** 2)
    if noise == 0:
        return math.inf, saturated
    return 10 * math.log10(signal / noise), saturated


def snr_check(log2n, kind, scale, bound):
    def run():
        rng = random.Random(2048 + log2n)
        samples = random_input(log2n, rng) if kind == "random" else ofdm_input(log2n, rng)
        snr, saturated = measure_snr(samples, log2n, scale, dem_model.twiddle_table())
        if saturated:
            raise AssertionError(f"schedule {scale:#08x} saturated")
        if not snr > bound:
            raise AssertionError(f"SNR {snr:.2f} dB not above {bound:.0f} dB")
        return f"{snr:.2f} dB > {bound:.0f} dB at scale {scale:#08x}"
    return run


for case in SNR_CASES:
    check(f"fft snr {case[1]} N={1 << case[0]}")(snr_check(*case))


# Rounding and saturation

@check("convergent rounding ties")
def check_rounding():
    cases = [
        (5, 1, 2),
        (7, 1, 4),
        (-5, 1, -2),
        (-7, 1, -4),
        (5120, 11, 2),
        (7168, 11, 4),
        (-5120, 11, -2),
        (-7168, 11, -4),
        (5121, 11, 3),
        (-5121, 11, -3),
        (1023, 11, 0),
    ]
    for value, bits, expected in cases:
        expect(dem_model.convergent_shift(value, bits), expected, f"conv_{bits}({value})")
    return f"{len(cases)} cases"


@check("butterfly rounding after multiply")
def check_butterfly_rounding():
    upper, lower, saturated = dem_model.butterfly((3, 1), (0, 0), 0, (1024, 0))
    expect(upper, (3, 1), "upper")
    expect(lower, (2, 0), "lower, 1.5 -> 2 and 0.5 -> 0")
    expect(saturated, False, "flag")
    upper, lower, saturated = dem_model.butterfly((100, -40), (20, 60), 1, (0, -2047))
    expect(upper, (60, 10), "upper at shift 1")
    expect(lower, (-50, -40), "lower at shift 1")
    return "W = 0.5 and W = -j"


@check("butterfly saturation, review case")
def check_review_saturation():
    upper, lower, saturated = dem_model.butterfly((20000, 0), (-20000, 0), 0, (2047, 0))
    expect(upper, (0, 0), "sum")
    expect(lower, (32751, 0), "difference 32767 times 2047/2048")
    expect(saturated, True, "flag")
    samples = [(8191, 0)] * 64 + [(-8191, 0)] * 64
    twiddle = dem_model.twiddle_table()
    expect(dem_model.fft_lane(samples, 7, 0, twiddle)[1], True, "lane flag at scale 0")
    expect(dem_model.fft_lane(samples, 7, 0x155555, twiddle)[1], False, "lane flag at reset scale")
    return "sum 0, difference 32767, flag set"


# FFT small cases

@check("impulse gives a flat spectrum, N=128")
def check_impulse():
    twiddle = dem_model.twiddle_table()
    samples = [(1000, 0)] + [(0, 0)] * 127
    bins, saturated = dem_model.fft_lane(samples, 7, 0, twiddle)
    expect(set(bins), {(1000, 0)}, "bins at scale 0")
    expect(saturated, False, "flag")
    bins, _ = dem_model.fft_lane(samples, 7, 0x155555, twiddle)
    expect(set(bins), {(7, 0)}, "bins at shift 1 per pass")
    return "1000 at scale 0, 7 at shift 1"


@check("single tone lands in its bin, N=128")
def check_tone():
    samples = []
    for n in range(128):
        value = 4000 * cmath.exp(2j * math.pi * 5 * n / 128)
        samples.append((round(value.real), round(value.imag)))
    bins, saturated = dem_model.fft_lane(samples, 7, 0x155555, dem_model.twiddle_table())
    expect(saturated, False, "flag")
    if abs(bins[5][0] - 4000) > 2 or abs(bins[5][1]) > 2:
        raise AssertionError(f"bin 5 is {bins[5]}, expected (4000, 0) within 2")
    leakage = max(max(abs(part) for part in bins[f]) for f in range(128) if f != 5)
    if leakage > 2:
        raise AssertionError(f"largest other bin {leakage}, expected at most 2")
    return f"bin 5 {bins[5]}, others within {leakage}"


@check("twiddle table words")
def check_table_words():
    table = dem_model.twiddle_table()
    expect(len(table), 512, "length")
    expected = {0: 0x000007FF, 128: 0x03100764, 256: 0x05A805A8, 511: 0x07FF0006}
    for t, word in expected.items():
        expect(table[t], word, f"word {t}")
    return "t = 0, 128, 256, 511"


@check("twiddle quadrant rule")
def check_quadrant():
    table = dem_model.twiddle_table()
    expected = {0: (2047, 0), 511: (6, -2047), 512: (0, -2047), 1023: (-2047, -6)}
    for k, factor in expected.items():
        expect(dem_model.twiddle_factor(k, table), factor, f"k = {k}")
    odd = [dem_model.twiddle_word(-2048, -2048)] + table[1:]
    expect(dem_model.twiddle_factor(0, odd), (-2048, 2048), "k = 0 with entry -2048")
    expect(dem_model.twiddle_factor(512, odd), (2048, 2048), "k = 512 with entry -2048")
    return "k = 0, 511, 512, 1023 and an entry of -2048"


# Re-indexer

@check("re-indexer addresses")
def check_reindex():
    settings = dem_model.Settings(log2n=7, segments=1, seg_carriers=24)
    sweep = dem_model.carrier_sweep(settings)
    expect(len(sweep), 25, "carriers")
    expect(sweep[0], (116, 0, 11), "k = 0")
    expect(sweep[12], (0, 0, 0), "k = 12")
    expect(sweep[13], (1, 1, 32), "k = 13")
    shifted = dem_model.Settings(log2n=7, segments=1, seg_carriers=24, carrier_offset=-13)
    expect(dem_model.carrier_location(12, shifted), (115, 1, 51), "k = 12, offset -13")
    expect(dem_model.pilot_carriers(settings, 2), [6, 18], "pilots at offset 2")
    return "bins, banks and words at N=128"


@check("carrier map and word packing")
def check_packing():
    carrier_map = dem_model.build_carrier_map([(0, 0)] * 5 + [(1, 6), (0, 3)])
    expect(carrier_map[1], 0x03E0, "map word 1")
    expect(dem_model.carrier_map_entry(carrier_map, 5), (1, 6), "carrier 5")
    word = dem_model.pack_sample(-1, 8191, -8192, 5)
    expect(word, 0x00052000_1FFF3FFF, "sample word")
    expect(dem_model.unpack_sample(word | 0xC000C000C000C000), (-1, 8191, -8192, 5), "unpacked sample")
    word = dem_model.pack_output(-2048, 2047, 4095, 1296, 5, 1, 1)
    expect(word, 0x00ED10FFF1FFF800, "output word")
    expect(tuple(dem_model.unpack_output(word)), (-2048, 2047, 4095, 1296, 5, 1, 1), "unpacked output")
    expect(dem_model.pack_pilot((1, -1), (-2, 2)), 0x0002FFFEFFFF0001, "pilot word")
    return "map, sample, output and pilot words"


# Estimator

@check("pilot de-rotation")
def check_derotation():
    expect(dem_model.derotate((100, -4), 0), (75, -3), "sign 0")
    expect(dem_model.derotate((100, -4), 1), (-75, 3), "sign 1")
    expect(dem_model.derotate((2, -2), 0), (2, -1), "halves")
    expect(dem_model.derotate((32767, -32768), 1), (-24575, 24576), "full scale")
    return "(3y + 2) >>> 2 with both signs"


@check("linear interpolation, reset coefficients")
def check_interpolation():
    expect(dem_model.default_coefficients(2), [[1024, 0], [683, 341], [341, 683]], "T = 2")
    expect(dem_model.default_coefficients(3), [[0, 1024, 0], [0, 683, 341], [0, 341, 683]], "T = 3")
    expect(dem_model.default_coefficients(4), [[0, 1024, 0, 0], [0, 683, 341, 0], [0, 341, 683, 0]], "T = 4")
    taps = [(1000, -400), (1300, 200)]
    coef = dem_model.default_coefficients(2)
    expect(dem_model.interpolate(taps, coef[0]), ((1000, -400), False), "r = 0")
    expect(dem_model.interpolate(taps, coef[1]), ((1100, -200), False), "r = 1")
    expect(dem_model.interpolate(taps, coef[2]), ((1200, 0), False), "r = 2")
    expect(dem_model.interpolate([(32767, 0), (32767, 0)], [2047, 2047]), ((32767, 0), True), "saturation")
    return "E = 1000 - 400j and 1300 + 200j"


@check("edge clamping")
def check_edges():
    expect(dem_model.interpolation_addresses(0, 4, 8), [0, 0, 1, 2], "k = 0, T = 4")
    expect(dem_model.interpolation_addresses(24, 4, 8), [7, 8, 8, 8], "k = 24, T = 4")
    expect(dem_model.interpolation_addresses(24, 2, 8), [8, 8], "k = 24, T = 2")
    expect(dem_model.interpolation_addresses(23, 3, 8), [6, 7, 8], "k = 23, T = 3")

    # pilot bins of 400 (a + 1) give E[a] = 300 (a + 1), data bins are 600
    settings = dem_model.Settings(log2n=7, segments=1, seg_carriers=24, csi_shift=8)
    bins = [(600, 0)] * 128
    for a in range(9):
        bins[dem_model.carrier_bin(3 * a, settings)] = (400 * (a + 1), 0)
    zero = [(0, 0)] * 128
    demodulator = dem_model.Demodulator(taps=4)
    demodulator.enable()
    for _ in range(4):
        demodulator.demodulate_bins(settings, bins, zero)
    expect(demodulator.pilot_store[8], dem_model.pack_pilot((2700, 0), (0, 0)), "store word 8")

    settings.coef = [[1024, 0, 0, 0], [0, 683, 341, 0], [0, 341, 683, 0]]
    low = dem_model.unpack_output(demodulator.demodulate_bins(settings, bins, zero).words[0])
    expect((low.i, low.q, low.csi), (2731, 0, 351), "k = 0 from E[0] = 300")
    settings.coef = [[0, 0, 0, 1024], [0, 683, 341, 0], [0, 341, 683, 0]]
    high = dem_model.unpack_output(demodulator.demodulate_bins(settings, bins, zero).words[24])
    expect((high.i, high.q, high.csi), (2731, 0, 4095), "k = 24 from E[8] = 2700")
    return "both band edges at T = 4"


def unmarked(result):
    return [k for k, word in enumerate(result.words) if not dem_model.unpack_output(word).mark]


@check("refresh marks")
def check_marks():
    settings = dem_model.Settings(log2n=7, segments=1, seg_carriers=24)
    bins = [(1000, 0)] * 128
    demodulator = dem_model.Demodulator(taps=2)
    demodulator.enable()

    # after enable: phases 0, 0-1, 0-2, then all
    expected = [
        [24],
        [0, 1, 2, 12, 13, 14, 24],
        [0, 1, 2, 3, 4, 5, 12, 13, 14, 15, 16, 17, 24],
        list(range(25)),
        list(range(25)),
    ]
    for symbol, keep in enumerate(expected):
        result = demodulator.demodulate_bins(settings, bins, bins)
        expect(result.pilot_offset, symbol & 3, f"offset of symbol {symbol + 1}")
        expect(unmarked(result), keep, f"unmarked carriers of symbol {symbol + 1}")
    pilots = [k for k, word in enumerate(result.words) if dem_model.unpack_output(word).pilot]
    expect(pilots, [0, 12, 24], "pilot bits at offset 0")

    settings.carrier_offset = 1
    result = demodulator.demodulate_bins(settings, bins, bins)
    expect(result.pilot_offset, 1, "offset after the change")
    expect(unmarked(result), [], "after a carrier offset change")
    result = demodulator.demodulate_bins(settings, bins, bins)
    expect(unmarked(result), [3, 4, 5, 15, 16, 17], "second symbol after the change")

    demodulator.request_pilot_offset(0)
    result = demodulator.demodulate_bins(settings, bins, bins)
    expect(result.pilot_offset, 0, "requested offset")
    expect(unmarked(result), [24], "after a pilot offset request")
    result = demodulator.demodulate_bins(settings, bins, bins)
    expect(result.pilot_offset, 1, "offset counts on from the request")

    demodulator.enable()
    expect(demodulator.refresh_flags, [False] * 4, "flags after enable")
    demodulator.core_reset()
    result = demodulator.demodulate_bins(settings, bins, bins)
    expect(result.pilot_offset, 0, "offset after core reset")
    expect(unmarked(result), [24], "after core reset")
    return "enable, fourth symbol, offset change, request, reset"


@check("refresh marks after an FFT_SCALE change")
def check_scale_marks():
    settings = dem_model.Settings(log2n=7, scale=0x001405, segments=1, seg_carriers=24)
    count = dem_model.band_size(settings)
    rng = random.Random(17)
    data = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(count)]
    demodulator = dem_model.Demodulator(taps=2)
    demodulator.enable()

    # flat channel: pilots of 4/3 and data of +-1 +-1j at `level` per unit
    def symbol(level):
        offset = demodulator.next_pilot_offset
        bins = [(0, 0)] * 128
        sent = {}
        for k in range(count):
            value = (4 / 3, 0) if k % 12 == 3 * offset else data[k]
            sent[k] = value
            bins[dem_model.carrier_bin(k, settings)] = (round(level * value[0]), round(level * value[1]))
        result = demodulator.demodulate_bins(settings, bins, bins)
        worst = 0
        for k in unmarked(result):
            fields = dem_model.unpack_output(result.words[k])
            worst = max(worst, abs(fields.i - 2048 * sent[k][0]), abs(fields.q - 2048 * sent[k][1]))
        return result, worst

    for _ in range(4):
        symbol(3000)

    # three more shifts: every estimate stored before is eight times too large
    settings.scale = 0x001555
    expected = [
        [24],
        [0, 1, 2, 12, 13, 14, 24],
        [0, 1, 2, 3, 4, 5, 12, 13, 14, 15, 16, 17, 24],
        list(range(count)),
    ]
    largest = 0
    for symbol_number, keep in enumerate(expected, 5):
        result, worst = symbol(375)
        expect(unmarked(result), keep, f"unmarked carriers of symbol {symbol_number}")
        largest = max(largest, worst)

    # the same scale written again clears nothing
    settings.scale = 0x001555
    result, worst = symbol(375)
    expect(unmarked(result), list(range(count)), "unmarked carriers at an unchanged scale")
    largest = max(largest, worst)
    if largest > 16:
        raise AssertionError(f"an unmarked carrier is off by {largest}")
    return f"flags cleared by the change, unmarked carriers within {largest:.1f} of 2048 times their value"


# Combiner

@check("combiner gives 2048 for Y equal to H")
def check_combiner_unity():
    expect(dem_model.combine((1000, 0), (0, 0), (1000, 0), (0, 0), 10), ((2048, 0), 976, False), "one branch")
    h0 = (300, -400)
    h1 = (-120, 50)
    expect(dem_model.combine(h0, h1, h0, h1, 20), ((2048, 0), 0, False), "two branches")
    expect(dem_model.combine((500, 7), (3, 9), (0, 0), (0, 0), 0), ((0, 0), 0, False), "CSI = 0")
    return "Z = 2048"


@check("combiner CSI clamp and saturation")
def check_combiner_limits():
    full = (20000, 20000)
    expect(dem_model.combine((0, 0), (0, 0), full, full, 8), ((0, 0), 4095, False), "CSI clamp at shift 8")
    expect(dem_model.combine((0, 0), (0, 0), full, full, 20), ((0, 0), 1525, False), "CSI at shift 20")
    expect(dem_model.combine((10, 0), (0, 0), (1, 0), (0, 0), 20), ((8191, 0), 0, True), "positive clamp")
    expect(dem_model.combine((-10, 0), (0, 0), (1, 0), (0, 0), 20), ((-8192, 0), 0, True), "negative clamp")
    return "4095 clamp, Z to 8191 and -8192"


# Whole symbol

@check("flat channel, two branches, N=2048")
def check_flat_channel():
    import numpy

    rng = random.Random(13)
    settings = dem_model.Settings(log2n=11, scale=0x155500)
    count = dem_model.band_size(settings)
    entries = [(rng.randint(0, 1), rng.randint(0, 7)) for _ in range(count)]
    demodulator = dem_model.Demodulator(taps=2, carrier_map=dem_model.build_carrier_map(entries))
    demodulator.enable()
    gains = (0.8 * cmath.exp(0.3j), 0.5 * cmath.exp(-1.1j))

    worst = 0.0
    for symbol in range(4):
        data = {}
        windows = []
        for gain in gains:
            spectrum = numpy.zeros(2048, dtype=complex)
            for k in range(count):
                if k % 12 == 3 * symbol:
                    value = -4 / 3 if entries[k][0] else 4 / 3
                else:
                    value = data.setdefault(k, complex(rng.choice((-1, 1)), rng.choice((-1, 1))))
                spectrum[dem_model.carrier_bin(k, settings)] = gain * value
            windows.append(numpy.fft.ifft(spectrum) * 65536)
        window = []
        for n in range(2048):
            parts = [int(round(part)) for signal in windows for part in (signal[n].real, signal[n].imag)]
            window.append(dem_model.pack_sample(*parts))
        result = demodulator.run_symbol(settings, window)
        expect(result.sat_fft, False, "FFT flag")

    expect(result.sat_out, False, "combiner flag")
    expect(set(result.masks), {dem_model.ALL_BITS}, "masks")
    for k, word in enumerate(result.words):
        fields = dem_model.unpack_output(word)
        pilot = k % 12 == 9
        expect((fields.k, fields.cls, fields.pilot, fields.mark), (k, entries[k][1], int(pilot), 0), f"fields of k = {k}")
        target = complex(-4 / 3 if entries[k][0] else 4 / 3) if pilot else data[k]
        worst = max(worst, abs(complex(fields.i, fields.q) - 2048 * target))
    if worst > 64:
        raise AssertionError(f"largest error {worst:.1f}, expected at most 64")
    return f"largest error {worst:.1f} of 2048"


# Memory test

# The specification's length of a test, from the start edge to BUSY falling
MEMORY_TEST_CYCLES = 20485


def memory_test_operation(element, address, step, checkerboard=False):
    """Operation number of `step` (0 or 1) at `address` in march element `element` (E0 to E5)."""
    before = sum(len(steps) * dem_model.MEMORY_TEST_ADDRESSES for _, steps in dem_model.MARCH_ELEMENTS[:element])
    if checkerboard:
        before += sum(len(steps) * dem_model.MEMORY_TEST_ADDRESSES for _, steps in dem_model.MARCH_ELEMENTS)
    direction, steps = dem_model.MARCH_ELEMENTS[element]
    position = address if direction > 0 else dem_model.MEMORY_TEST_ADDRESSES - 1 - address
    return before + len(steps) * position + step


def memory_result(failed, sram, word):
    return failed | (sram << 8) | (word << 16)


@check("memory test backgrounds")
def check_backgrounds():
    expect(dem_model.background_word(False, 1, 7, 16), 0xFFFF, "solid 1")
    expect(dem_model.background_word(True, 0, 0, 16), 0xAAAA, "checkerboard 0, word 0")
    expect(dem_model.background_word(True, 0, 1, 16), 0x5555, "checkerboard 0, word 1")
    expect(dem_model.background_word(True, 1, 0, 64), 0x5555555555555555, "checkerboard 1, word 0")
    expect(dem_model.background_word(True, 1, 3, 32), 0xAAAAAAAA, "checkerboard 1, word 3")
    return "solid and checkerboard, 16 to 64 bits"


@check("memory test without a fault")
def check_memory_clean():
    result = dem_model.memory_test()
    expect(result.cycles, MEMORY_TEST_CYCLES, "cycles")
    expect(result.ctrl, dem_model.MBIST_DONE, "MBIST_CTRL")
    expect(result.result, 0, "MBIST_RESULT")
    return f"{result.cycles} cycles, MBIST_CTRL {result.ctrl:#x}, MBIST_RESULT 0"


@check("memory test, carrier map bit 6 of word 0x0A5 stuck at 1")
def check_memory_map_fault():
    result = dem_model.memory_test([dem_model.StuckBit(2, 0x0A5, 6, 1)])
    expect(result.cycles, MEMORY_TEST_CYCLES, "cycles")
    expect(result.ctrl, dem_model.MBIST_DONE | dem_model.MBIST_FAIL, "MBIST_CTRL")
    expect(result.result, memory_result(1 << 2, 2, 0x0A5), "MBIST_RESULT")
    expect(result.first_operation, memory_test_operation(1, 0x0A5, 0), "found by r0 of E1, solid")
    return f"MBIST_RESULT {result.result:#010x} from operation {result.first_operation}"


@check("memory test, bank fault found by the read-ahead")
def check_memory_read_ahead():
    result = dem_model.memory_test([dem_model.StuckBit(5, 0x200, 17, 1)])
    expect(result.result, memory_result(1 << 5, 5, 0x200), "MBIST_RESULT")
    expect(result.first_operation, memory_test_operation(1, 0x1FF, 1), "found while port B writes 0x1FF")

    # the bank's read-ahead comes before the carrier map's own read of the same word
    faults = [dem_model.StuckBit(2, 0x0A6, 0, 1), dem_model.StuckBit(7, 0x0A6, 31, 1)]
    result = dem_model.memory_test(faults)
    expect(result.result, memory_result((1 << 2) | (1 << 7), 7, 0x0A6), "MBIST_RESULT, map and bank 1 of lane 1")
    return "lane 0 bank 1 word 0x200, and lane 1 bank 1 ahead of the carrier map"


@check("memory test, stuck at 0 and same-cycle failures")
def check_memory_stuck_low():
    result = dem_model.memory_test([dem_model.StuckBit(1, 0x1FF, 31, 0)])
    expect(result.result, memory_result(1 << 1, 1, 0x1FF), "MBIST_RESULT, twiddle table")
    expect(result.first_operation, memory_test_operation(2, 0x1FF, 0), "found by r1 of E2, solid")

    faults = [dem_model.StuckBit(3, 0x010, 0, 1), dem_model.StuckBit(0, 0x010, 63, 1)]
    result = dem_model.memory_test(faults)
    expect(result.result, memory_result(0b1001, 0, 0x010), "MBIST_RESULT, FIFO and pilot store together")

    faults = [dem_model.StuckBit(4, 0x3FF, 3, 1), dem_model.StuckBit(6, 0x3FF, 4, 0)]
    result = dem_model.memory_test(faults)
    expect(result.result, memory_result(0b1010000, 4, 0x3FF), "MBIST_RESULT, two banks")
    return "twiddle word 0x1FF, FIFO and pilot store word 0x010, banks at word 0x3FF"


# Negative test

def corrupt_truncation():
    dem_model.convergent_shift = lambda value, bits: value >> bits


def corrupt_twiddle_sign():
    original = dem_model.twiddle_factor

    def flipped(k, table):
        real, imaginary = original(k, table)
        return real, -imaginary
    dem_model.twiddle_factor = flipped


def corrupt_derotation():
    dem_model.derotate = lambda y, sign: tuple((-1 if sign else 1) * ((3 * part) >> 2) for part in y)


def corrupt_read_ahead():
    dem_model.read_ahead_address = lambda direction, address, words: None


CORRUPTIONS = [
    ("truncation instead of convergent rounding", corrupt_truncation),
    ("twiddle sign flipped", corrupt_twiddle_sign),
    ("pilot de-rotation without rounding", corrupt_derotation),
    ("memory test without the banks' read-ahead", corrupt_read_ahead),
]


def run_checks(quiet):
    passed = 0
    failed = 0
    for name, function in CHECKS:
        try:
            detail = function()
            ok = True
        except Exception as error:
            detail = f"{type(error).__name__}: {error}"
            ok = False
        if ok:
            passed += 1
        else:
            failed += 1
        if not quiet:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    return passed, failed


def with_corruption(corrupt, quiet):
    saved = dict(vars(dem_model))
    try:
        corrupt()
        return run_checks(quiet)
    finally:
        vars(dem_model).update(saved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true",
                        help="run the checks on deliberately broken models; exits non-zero when they fail")
    arguments = parser.parse_args()
    start = time.monotonic()

    if arguments.self_test:
        passed = 0
        failed = 0
        for name, corrupt in CORRUPTIONS:
            print(f"model with {name}:")
            result = with_corruption(corrupt, quiet=False)
            passed += result[0]
            failed += result[1]
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    passed, failed = run_checks(quiet=False)
    if passed + failed != len(CHECKS) or not CHECKS:
        failed += 1
        print("FAIL check list: no checks ran")

    # the checks must catch each deliberate fault
    for name, corrupt in CORRUPTIONS:
        try:
            _, caught = with_corruption(corrupt, quiet=True)
            ok = caught > 0
            noun = "check fails" if caught == 1 else "checks fail"
            detail = f"{caught} {noun} as expected" if ok else "no check fails"
        except Exception as error:
            ok = False
            detail = f"{type(error).__name__}: {error}"
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} negative test, {name}: {detail}", flush=True)

    elapsed = time.monotonic() - start
    if elapsed > 60:
        failed += 1
        print(f"FAIL run time: {elapsed:.1f} s over 60 s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
