#!/usr/bin/env python3
"""Write the testbench's case files in tests/cases, and the memory test's in tests/memtest, from the
reference model. With --loader-sweep, write the loader sweep's images to a folder of the build instead."""

import argparse
import cmath
import itertools
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dem_model as model  # noqa: E402

# Register map
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
FIFO_PEAK = 0x000C
FFT_SIZE = 0x0010
FFT_SCALE = 0x0014
SEGMENTS = 0x0018
CARRIER_OFFSET = 0x001C
PILOT_OFFSET = 0x0020
CSI_SHIFT = 0x0024
SYMBOLS = 0x0028
INTERP_COEF = 0x0040
MBIST_CTRL = 0x0100
MBIST_RESULT = 0x0104
TWIDDLE_BASE = 0x1000
MAP_BASE = 0x2000

ID_VALUE = 0x44454D01

IDLE = 1 << 0
SAT_FFT = 1 << 8
SAT_OUT = 1 << 9
FIFO_OVERFLOW = 1 << 10
WINDOW_ABORTED = 1 << 11
TAG_DROPPED = 1 << 12
STICKY = SAT_FFT | SAT_OUT | FIFO_OVERFLOW | WINDOW_ABORTED | TAG_DROPPED

OKAY = 0
SLVERR = 2

# Response latency classes checked by the bench
REGISTER = 0
CORE = 1
CUT = 2

# Bench commands, matched by the opcodes in tb/blowhole_dem_tb.sv
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_WAIT_AXI = 3
OP_WAIT_ACCEPT = 4
OP_TABLE_WRITE = 5
OP_TABLE_READ = 6
OP_SEND = 7
OP_WAIT_SENT = 8
OP_WAIT_CYCLES = 9
OP_WAIT_SYMBOLS = 10
OP_WAIT_CARRIERS = 11
OP_WAIT_IDLE = 12
OP_RESET_CORE = 13
OP_RESET_AXIL = 14
OP_FIGURE = 15
OP_POLL = 16
OP_MEMORY_TEST_START = 17
OP_MEMORY_TEST_WAIT = 18

FLAG_BACKGROUND = 1 << 4
FLAG_ALIGN = 1 << 5
FLAG_JUNK = 1 << 6
FLAG_MAY_DROP = 1 << 7
FLAG_UNTIL_SENT = 1 << 8

BEAT_TAG = 1
BEAT_MEASURE = 2

MAGIC = 0x424C4854
FORMAT = 1
IMAGE_WORDS = 16384
TABLE_MAGIC = 0x5441424C

# The specification's bounds for the sustained workload
SYMBOL_CYCLES_MAX = 13000
FIFO_PEAK_MAX = 266

# Carrier classes in the map
DATA = 0
CONTINUAL = 1
TMCC = 2
AC1 = 3
AC2 = 4

# Positions inside each 432-carrier segment, all off the scattered pilot grid
TMCC_POSITIONS = (70, 133, 233, 410)
AC1_POSITIONS = (35, 79, 184, 205, 290, 313, 371, 415)
AC2_POSITIONS = (98, 244, 350, 425)

MASK_ALL = (1 << 64) - 1


# Tables

def prbs_bits(count):
    """Pilot sign bits: 11-bit PRBS x^11 + x^9 + 1 from an all-ones start."""
    state = 0x7FF
    bits = []
    for _ in range(count):
        bit = ((state >> 10) ^ (state >> 8)) & 1
        bits.append((state >> 10) & 1)
        state = ((state << 1) | bit) & 0x7FF
    return bits


def carrier_classes(count):
    classes = [DATA] * count
    for k in range(count):
        local = k % 432
        if local == 0:
            classes[k] = CONTINUAL
        elif local in TMCC_POSITIONS:
            classes[k] = TMCC
        elif local in AC1_POSITIONS:
            classes[k] = AC1
        elif local in AC2_POSITIONS:
            classes[k] = AC2
    return classes


def make_tables():
    count = 4 * model.MAP_WORDS
    signs = prbs_bits(count)
    classes = carrier_classes(count)
    carrier_map = model.build_carrier_map(list(zip(signs, classes)))
    return model.twiddle_table(), carrier_map


# Signals

def ifft(values):
    """Inverse DFT with 1/N, radix 2."""
    size = len(values)
    if size == 1:
        return list(values)
    even = ifft(values[0::2])
    odd = ifft(values[1::2])
    result = [0j] * size
    for n in range(size // 2):
        turn = cmath.exp(2j * math.pi * n / size) * odd[n]
        result[n] = (even[n] + turn) / 2
        result[n + size // 2] = (even[n] - turn) / 2
    return result


def clamp14(value):
    return max(-8192, min(8191, int(round(value))))


def pack(branch0, branch1, junk=None):
    words = []
    for n, (value0, value1) in enumerate(zip(branch0, branch1)):
        word = model.pack_sample(clamp14(value0.real), clamp14(value0.imag),
                                 clamp14(value1.real), clamp14(value1.imag))
        if junk is not None:
            # bits outside the four 14-bit fields must be ignored
            spare = junk.getrandbits(8)
            for bit, position in enumerate((14, 30, 46, 62)):
                word |= ((spare >> (2 * bit)) & 3) << position
        words.append(word)
    return words


def total_shift(settings):
    return sum(model.pass_shift(settings.scale, p) for p in range(settings.log2n))


def spread_scale(log2n, shifts):
    """FFT_SCALE with a shift of 1 on `shifts` passes spread evenly."""
    value = 0
    for index in range(shifts):
        p = (index * log2n) // shifts
        value |= 1 << (2 * p)
    return value


def scale_value(pattern):
    value = 0
    for p, shift in enumerate(pattern):
        value |= shift << (2 * p)
    return value


def csi_shift_for(settings, level=1200):
    """CSI_SHIFT that puts the CSI of an OFDM window near 2,000."""
    amplitude = level * (1 << settings.log2n) / math.sqrt(model.band_size(settings)) / (1 << total_shift(settings))
    return max(0, min(31, round(math.log2(2 * amplitude ** 2 / 2000))))


def ofdm_settings(log2n, segments, carriers, offset, shifts):
    settings = model.Settings(log2n=log2n, scale=spread_scale(log2n, shifts), segments=segments,
                              seg_carriers=carriers, carrier_offset=offset)
    settings.csi_shift = csi_shift_for(settings)
    return settings


CHANNELS = (
    ((0, 1.0), (3, 0.35 * cmath.exp(1.1j)), (7, 0.2 * cmath.exp(-2.0j))),
    ((0, 0.8 * cmath.exp(0.7j)), (2, 0.45 * cmath.exp(-0.4j)), (5, 0.25 * cmath.exp(2.6j))),
)


def channel_gain(paths, bin_index, size):
    return sum(gain * cmath.exp(-2j * math.pi * bin_index * delay / size) for delay, gain in paths)


def ofdm_window(settings, pilot_offset, tables, rng, level=1200, qam16=False, junk=None):
    """One FFT window of a received symbol on both branches.

    `level` is the RMS of each branch's time-domain samples. The lane output
    per carrier then comes to about level * N / sqrt(K) / 2^S for a total
    shift of S over the passes.
    """
    size = 1 << settings.log2n
    count = model.band_size(settings)
    _, carrier_map = tables
    transmitted = {}
    for k in range(count):
        sign, cls = model.carrier_map_entry(carrier_map, k)
        if k % 12 == 3 * pilot_offset or cls == CONTINUAL:
            value = -4 / 3 if sign else 4 / 3
        elif cls != DATA:
            value = rng.choice((-1.0, 1.0))
        elif qam16:
            value = complex(rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3))) / math.sqrt(10)
        else:
            value = complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2)
        transmitted[model.carrier_bin(k, settings)] = value

    gain = level * size / math.sqrt(count)
    branches = []
    for paths in CHANNELS:
        spectrum = [0j] * size
        for bin_index, value in transmitted.items():
            spectrum[bin_index] += gain * value * channel_gain(paths, bin_index, size)
        samples = ifft(spectrum)
        noisy = [value + complex(rng.gauss(0, 1.5), rng.gauss(0, 1.5)) for value in samples]
        if max(max(abs(value.real), abs(value.imag)) for value in noisy) > 8191:
            raise ValueError("window clips at 14 bits")
        branches.append(noisy)
    return pack(branches[0], branches[1], junk)


def impulse_window(size, position0, value0, position1, value1):
    branch0 = [0j] * size
    branch1 = [0j] * size
    branch0[position0] = value0
    branch1[position1] = value1
    return pack(branch0, branch1)


def tone_window(size, bin0, amplitude0, bin1, amplitude1):
    branch0 = [amplitude0 * cmath.exp(2j * math.pi * bin0 * n / size) for n in range(size)]
    branch1 = [amplitude1 * cmath.exp(2j * math.pi * bin1 * n / size) for n in range(size)]
    return pack(branch0, branch1)


def signed11(value):
    return model.sign_extend(value, 11)


# Case builder

class Case:
    """Commands, beats and expected carriers of one bench run."""

    def __init__(self, name, taps, tables):
        self.name = name
        self.taps = taps
        self.twiddle, self.carrier_map = tables
        self.model = model.Demodulator(taps, self.twiddle, self.carrier_map)
        self.commands = []
        self.beats = []
        self.expected = []
        self.symbols = []
        self.cycles = 0
        self.registers = self.reset_registers()
        self.sticky = 0
        self.sat_out_unknown = False
        self.memory_test_running = False
        self.memory_ctrl = 0
        self.memory_result = 0
        self.datapath_active = False

    # register mirror

    def reset_registers(self):
        return {
            CTRL: 0,
            FFT_SIZE: 11,
            FFT_SCALE: 0x155555,
            SEGMENTS: (432 << 16) | 3,
            CARRIER_OFFSET: 0,
            PILOT_OFFSET: 0,
            CSI_SHIFT: 20,
            "coef": model.default_coefficients(self.taps),
        }

    def coef_address(self, r, j):
        return INTERP_COEF + 16 * r + 4 * j

    def settings(self):
        registers = self.registers
        return model.Settings(
            log2n=registers[FFT_SIZE],
            scale=registers[FFT_SCALE],
            segments=registers[SEGMENTS] & 3,
            seg_carriers=(registers[SEGMENTS] >> 16) & 0x1FF,
            carrier_offset=signed11(registers[CARRIER_OFFSET]),
            csi_shift=registers[CSI_SHIFT],
            coef=[list(row) for row in registers["coef"]],
        )

    def register_value(self, address):
        if address == ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == MBIST_CTRL:
            return self.memory_ctrl
        if address == MBIST_RESULT:
            return self.memory_result
        for r in range(3):
            for j in range(self.taps):
                if address == self.coef_address(r, j):
                    return self.registers["coef"][r][j] & 0xFFF
        raise ValueError(f"no mirror for {address:#06x}")

    def latency(self, address):
        if address in (STATUS, FIFO_PEAK, PILOT_OFFSET, SYMBOLS) or address >= TWIDDLE_BASE:
            return CORE
        if address in (MBIST_CTRL, MBIST_RESULT):
            return CORE
        if address in self.registers or address == ID:
            return REGISTER
        if any(address == self.coef_address(r, j) for r in range(3) for j in range(self.taps)):
            return REGISTER
        return CORE

    def apply_write(self, address, value):
        """Outcome of a register write by the interface rules; updates the mirror."""
        registers = self.registers
        if address == CTRL:
            enable = value & 1
            if enable and self.memory_test_running:
                return SLVERR
            if enable and not registers[CTRL]:
                self.model.enable()
            registers[CTRL] = enable
            return OKAY
        if address == FFT_SIZE:
            field = value & 0xF
            if not 7 <= field <= 11:
                return SLVERR
            registers[FFT_SIZE] = field
            return OKAY
        if address == FFT_SCALE:
            registers[FFT_SCALE] = value & 0x3FFFFF
            return OKAY
        if address == SEGMENTS:
            count = value & 3
            carriers = (value >> 16) & 0x1FF
            if count == 0 or not 1 <= carriers <= 432:
                return SLVERR
            registers[SEGMENTS] = count | (carriers << 16)
            return OKAY
        if address == CARRIER_OFFSET:
            registers[CARRIER_OFFSET] = value & 0x7FF
            return OKAY
        if address == PILOT_OFFSET:
            registers[PILOT_OFFSET] = value & 3
            self.model.request_pilot_offset(value & 3)
            return OKAY
        if address == CSI_SHIFT:
            registers[CSI_SHIFT] = value & 0x1F
            return OKAY
        if address == STATUS:
            self.sticky &= ~(value & STICKY)
            if value & SAT_OUT:
                self.sat_out_unknown = False
            return OKAY
        if address == FIFO_PEAK:
            return OKAY
        if address == MBIST_CTRL:
            if not value & 1:
                return OKAY
            if self.memory_test_running or registers[CTRL] or self.datapath_active:
                return SLVERR
            self.memory_test_running = True
            self.memory_ctrl = model.MBIST_BUSY
            self.memory_result = 0
            return OKAY
        if address == MBIST_RESULT:
            return OKAY
        for r in range(3):
            for j in range(self.taps):
                if address == self.coef_address(r, j):
                    registers["coef"][r][j] = model.sign_extend(value, 12)
                    return OKAY
        if address in (ID, SYMBOLS):
            raise ValueError("a write to a read-only register has no specified outcome")
        return SLVERR

    # commands

    def command(self, op, a=0, b=0, c=0, d=0, cycles=0):
        word = (op << 120) | ((a & 0xFFFFFF) << 96) | ((b & 0xFFFFFFFF) << 64)
        word |= ((c & 0xFFFFFFFF) << 32) | (d & 0xFFFFFFFF)
        self.commands.append(word)
        self.cycles += cycles

    def axi_flags(self, resp, latency, background=False, strobe=0xF, ready_delay=0, write_delay=0,
                  may_drop=False):
        flags = resp | (latency << 2) | ((strobe ^ 0xF) << 8) | (ready_delay << 12) | (write_delay << 20)
        if background:
            flags |= FLAG_BACKGROUND
        if may_drop:
            flags |= FLAG_MAY_DROP
        return flags

    def write(self, address, value, resp=None, latency=None, background=False, strobe=0xF,
              ready_delay=0, write_delay=0):
        outcome = self.apply_write(address, value)
        if resp is None:
            resp = outcome
        elif resp != outcome and address < TWIDDLE_BASE:
            raise ValueError(f"write {address:#06x}: expected {resp} but the rules give {outcome}")
        if latency is None:
            latency = self.latency(address)
        flags = self.axi_flags(resp, latency, background, strobe, ready_delay, write_delay)
        self.command(OP_WRITE, address, value, 0, flags, cycles=40 + 2 * ready_delay + 2 * write_delay)

    def read(self, address, expected=None, mask=0xFFFFFFFF, resp=OKAY, latency=None, background=False,
             ready_delay=0, may_drop=False):
        if expected is None:
            expected = self.register_value(address) if resp == OKAY else 0
        if latency is None:
            latency = self.latency(address)
        flags = self.axi_flags(resp, latency, background, ready_delay=ready_delay, may_drop=may_drop)
        self.command(OP_READ, address, expected, mask, flags, cycles=40 + 2 * ready_delay)

    def read_status(self, extra=0, idle=True, ignore=0):
        mask = 0xFFFFFFFF & ~ignore
        if self.sat_out_unknown:
            mask &= ~SAT_OUT
        self.read(STATUS, (IDLE if idle else 0) | self.sticky | extra, mask)

    def clear_status(self):
        self.write(STATUS, STICKY)

    def wait_axi(self):
        self.command(OP_WAIT_AXI)

    def wait_accept(self):
        self.command(OP_WAIT_ACCEPT)

    def load_tables(self):
        self.command(OP_TABLE_WRITE, TWIDDLE_BASE, 0, model.TABLE_WORDS, cycles=40 * model.TABLE_WORDS)
        self.command(OP_TABLE_WRITE, MAP_BASE, model.TABLE_WORDS, model.MAP_WORDS, cycles=40 * model.MAP_WORDS)

    def check_tables(self):
        self.command(OP_TABLE_READ, TWIDDLE_BASE, 0, model.TABLE_WORDS, cycles=40 * model.TABLE_WORDS)
        self.command(OP_TABLE_READ, MAP_BASE, model.TABLE_WORDS, model.MAP_WORDS, cycles=40 * model.MAP_WORDS)

    def probe_taps(self):
        """Fail early when the design's INTERP_TAPS differs from the cases' own."""
        self.read(self.coef_address(0, self.taps - 1))
        if self.taps < 4:
            self.read(self.coef_address(0, self.taps), 0, resp=SLVERR)

    def prologue(self, check=False):
        self.read(ID)
        self.probe_taps()
        self.load_tables()
        if check:
            self.check_tables()

    def configure(self, settings):
        """Write every register whose value differs from `settings`."""
        wanted = {
            FFT_SIZE: settings.log2n,
            FFT_SCALE: settings.scale,
            SEGMENTS: settings.segments | (settings.seg_carriers << 16),
            CARRIER_OFFSET: settings.carrier_offset & 0x7FF,
            CSI_SHIFT: settings.csi_shift,
        }
        for address, value in wanted.items():
            if self.registers[address] != value:
                self.write(address, value)
        if settings.coef is not None:
            for r in range(3):
                for j in range(self.taps):
                    if self.registers["coef"][r][j] != settings.coef[r][j]:
                        self.write(self.coef_address(r, j), settings.coef[r][j] & 0xFFF)

    def write_coefficients(self, pairs):
        """Set taps jm and jm + 1 of each phase to `pairs` and every other tap to 0."""
        centre = (self.taps - 1) // 2
        for r, (near, far) in enumerate(pairs):
            for j in range(self.taps):
                value = near if j == centre else far if j == centre + 1 else 0
                if self.registers["coef"][r][j] != value:
                    self.write(self.coef_address(r, j), value & 0xFFF)

    def read_symbols(self, mask=0x3FFFF):
        """SYMBOLS as the model counts it; mask out the count where a restart leaves it open."""
        value = self.model.symbols | (self.model.last_pilot_offset << 16)
        self.read(SYMBOLS, value & mask, mask)

    def enable(self):
        self.write(CTRL, 1)

    def disable(self):
        self.write(CTRL, 0)

    def next_pilot_offset(self):
        pending = self.model.pending_pilot_offset
        return pending if pending is not None else self.model.next_pilot_offset

    # sample stream

    def beats_for(self, window, gap, guard=0, measure=False, tag=True):
        beats = [(gap, 0, word) for word in window[len(window) - guard:]] if guard else []
        for n, word in enumerate(window):
            flags = 0
            if n == 0 and tag:
                flags |= BEAT_TAG
            if n == len(window) - 1 and measure:
                flags |= BEAT_MEASURE
            beats.append((gap, flags, word))
        return beats

    def send(self, beats, background=False, junk=False):
        self.beats.extend(beats)
        flags = (FLAG_BACKGROUND if background else 0) | (FLAG_JUNK if junk else 0)
        self.command(OP_SEND, len(beats), 0, 0, flags, cycles=sum(gap for gap, _, _ in beats) + 2)

    def wait_sent(self):
        self.command(OP_WAIT_SENT)

    # expected carriers

    def expect(self, window, settings, limit=0, measure=False):
        result = self.model.run_symbol(settings, window)
        for word, mask in zip(result.words, result.masks):
            if mask not in (MASK_ALL, model.DEFINED_WITHOUT_ESTIMATE):
                raise ValueError(f"unexpected mask {mask:#x}")
            self.expected.append((mask, word))
        self.symbols.append((len(result.words), limit, 1 if measure else 0))
        if result.sat_fft:
            self.sticky |= SAT_FFT
        if result.sat_out:
            self.sticky |= SAT_OUT
        if not result.sat_out_defined:
            self.sat_out_unknown = True
        size = 1 << settings.log2n
        self.cycles += settings.log2n * size // 2 + 2 * len(result.words) + 2 * size + 400
        return result

    def abandon(self, settings):
        """A window whose tagged word the loader takes but which never reaches the passes. It
        counts in SYMBOLS and takes a pilot offset like any other."""
        self.model.start_symbol(settings)

    def symbol(self, window, gap=2, guard=0, measure=False, limit=0, background=False, junk=False):
        """Send one window with its tag and expect its symbol under the current settings."""
        settings = self.settings()
        self.send(self.beats_for(window, gap, guard, measure), background, junk)
        return self.expect(window, settings, limit, measure)

    def wait_symbols(self, count=None):
        if count is None:
            count = len(self.symbols)
        self.command(OP_WAIT_SYMBOLS, count)

    def wait_carriers(self, symbol, count):
        self.command(OP_WAIT_CARRIERS, count, symbol)

    def wait_idle(self):
        self.command(OP_WAIT_IDLE, cycles=200)

    def wait_cycles(self, cycles):
        self.command(OP_WAIT_CYCLES, cycles, cycles=cycles)

    def reset_core(self, cycles, discard=0, align=False):
        self.command(OP_RESET_CORE, cycles, discard, 0, FLAG_ALIGN if align else 0, cycles=cycles + 4)
        self.model.core_reset()
        self.sticky = 0
        self.sat_out_unknown = False
        self.abort_memory_test()

    def reset_axil(self, cycles):
        self.command(OP_RESET_AXIL, cycles, cycles=2 * cycles + 4)
        self.registers = self.reset_registers()
        self.abort_memory_test()

    def poll(self, accesses, symbol=None, carrier=0):
        """Repeat the accesses in turn until the background send ends, or until carrier `carrier`
        of `symbol` has left. Each access is a function that adds one AXI4-Lite command."""
        flags = FLAG_UNTIL_SENT if symbol is None else 0
        self.command(OP_POLL, len(accesses), symbol or 0, carrier, flags)
        start = len(self.commands)
        for access in accesses:
            access()
        if len(self.commands) - start != len(accesses):
            raise ValueError("a polled access must add exactly one command")
        if any(self.commands[n] >> 120 not in (OP_READ, OP_WRITE) for n in range(start, len(self.commands))):
            raise ValueError("only AXI4-Lite accesses can be polled")
        if any(self.commands[n] & FLAG_BACKGROUND for n in range(start, len(self.commands))):
            raise ValueError("a polled access runs in the foreground")

    # memory test

    def start_memory_test(self):
        """START, timed by the bench: the start edge lies between the call and the response."""
        outcome = self.apply_write(MBIST_CTRL, 1)
        if outcome != OKAY:
            raise ValueError("the memory test would not start here")
        flags = self.axi_flags(OKAY, CORE)
        self.command(OP_MEMORY_TEST_START, MBIST_CTRL, 1, 0, flags, cycles=40)

    def finish_memory_test(self, outcome, margin=64):
        """Poll MBIST_CTRL from `margin` cycles before the model's end until BUSY falls, and
        bound the test's length by the polls on either side of the fall."""
        if not self.memory_test_running:
            raise ValueError("no memory test is running")
        flags = self.axi_flags(OKAY, CORE)
        self.command(OP_MEMORY_TEST_WAIT, MBIST_CTRL, outcome.cycles, margin, flags, cycles=outcome.cycles)
        self.memory_test_running = False
        self.memory_ctrl = outcome.ctrl
        self.memory_result = outcome.result

    def memory_test_found(self, outcome):
        """The first failure has been seen; no SRAM may fail after it, so the result is final."""
        if bin(outcome.failed).count("1") != 1:
            raise ValueError("a read during the test expects the final MBIST_RESULT")
        self.memory_ctrl |= model.MBIST_FAIL
        self.memory_result = outcome.result

    def abort_memory_test(self):
        self.memory_test_running = False
        self.memory_ctrl = 0
        self.memory_result = 0

    def figure_fifo_peak(self, limit):
        self.command(OP_FIGURE, FIFO_PEAK, limit, 0x3FF, 0, cycles=40)

    def finish(self):
        self.command(OP_END, cycles=1000)

    # output file

    def write_file(self, folder):
        header_words = 4
        program_base = header_words
        beat_base = program_base + len(self.commands)
        expect_base = beat_base + len(self.beats)
        symbol_base = expect_base + len(self.expected)
        end = symbol_base + len(self.symbols)
        if end > IMAGE_WORDS:
            raise ValueError(f"{self.name}: {end} words do not fit the bench's image of {IMAGE_WORDS}")
        watchdog = int(self.cycles * 1.5) + 20000

        def entry(*fields):
            value = 0
            for field in fields:
                value = (value << 32) | (field & 0xFFFFFFFF)
            return f"{value:032x}"

        lines = [
            "// Generated by tests/gen_cases.py from the reference model (model/dem_model.py). Do not edit.",
            f"// Run {self.name}: {len(self.commands)} commands, {len(self.beats)} beats, "
            f"{len(self.symbols)} symbols, {len(self.expected)} carriers, INTERP_TAPS {self.taps}",
            "@0",
            entry(MAGIC, (FORMAT << 24) | (self.taps << 16), watchdog, 0),
            entry(program_base, len(self.commands), beat_base, len(self.beats)),
            entry(expect_base, len(self.expected), symbol_base, len(self.symbols)),
            entry(0, 0, 0, 0),
            f"// commands: opcode 127:120, a 119:96, b 95:64, c 63:32, flags 31:0",
            f"@{program_base:x}",
        ]
        lines += [f"{word:032x}" for word in self.commands]
        lines += ["// beats: gap 127:112, tag 96, last sample of a measured window 97, data 63:0",
                  f"@{beat_base:x}"]
        lines += [f"{(gap << 112) | (flags << 96) | word:032x}" for gap, flags, word in self.beats]
        lines += ["// carriers: compare mask 127:64, expected word 63:0", f"@{expect_base:x}"]
        lines += [f"{(mask << 64) | word:032x}" for mask, word in self.expected]
        lines += ["// symbols: carriers K 127:112, cycle limit 111:96, measured 80", f"@{symbol_base:x}"]
        lines += [f"{(count << 112) | (limit << 96) | (flags << 80):032x}" for count, limit, flags in self.symbols]
        with open(os.path.join(folder, f"{self.name}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return watchdog


# Runs

def run_workload(case):
    """Four continuous 2,048-point three-segment symbols at fs/4 and a guard of 1/32."""
    rng = random.Random(11)
    case.prologue()
    settings = ofdm_settings(11, 3, 432, 0, 6)
    case.configure(settings)
    case.enable()
    for _ in range(4):
        window = ofdm_window(case.settings(), case.next_pilot_offset(), (case.twiddle, case.carrier_map),
                             rng, qam16=True)
        case.symbol(window, gap=49, guard=64, measure=True, limit=SYMBOL_CYCLES_MAX)
    case.wait_symbols()
    case.wait_idle()
    case.read_status()
    case.figure_fifo_peak(FIFO_PEAK_MAX)
    case.read_symbols()
    case.finish()


def run_sizes(case):
    """Impulse and single-tone windows at every size (bank mapping, twiddle timing)."""
    bands = {7: (1, 108), 8: (3, 72), 9: (1, 432), 10: (3, 288), 11: (3, 432)}
    case.prologue()
    case.write(CSI_SHIFT, 12)
    case.enable()
    for log2n, (segments, carriers) in bands.items():
        size = 1 << log2n
        case.write(FFT_SIZE, log2n)
        case.write(SEGMENTS, segments | (carriers << 16))

        case.write(FFT_SCALE, 0)
        window = impulse_window(size, 5, complex(3000, -1500), size - 3, complex(-2000, 2500))
        result = case.symbol(window)
        assert not result.sat_fft
        case.wait_symbols()
        case.wait_idle()
        case.read_status()

        case.write(FFT_SCALE, 0x155555)
        settings = case.settings()
        count = model.band_size(settings)
        bin0 = model.carrier_bin(count // 3 + 1, settings)
        bin1 = model.carrier_bin(2 * count // 3, settings)
        case.symbol(tone_window(size, bin0, 5000, bin1, 4000))
        case.wait_symbols()
        case.wait_idle()
        case.read_status()
        case.clear_status()
    case.read_symbols()
    case.finish()


def saturating_window():
    """At a scale of 1, pass 2 pairs a = 20,000 with b = -20,000 on branch 0."""
    size = 128
    branch0 = [0j] * size
    branch1 = [complex(37 * (n % 5) - 70, 11 * (n % 7)) for n in range(size)]
    for n in (0, 32, 64, 96):
        branch0[n] = complex(5000, 1200)
    for n in (16, 48, 80, 112):
        branch0[n] = complex(-5000, 900)
    return pack(branch0, branch1)


def check_saturating_pair(window, twiddle):
    values = [model.unpack_sample(word)[:2] for word in window]
    factors = [model.twiddle_factor(k, twiddle) for k in range(1024)]
    for p in range(2):
        span = 128 >> (p + 1)
        for base in range(0, 128, 2 * span):
            for j in range(span):
                i = base + j
                upper, lower, _ = model.butterfly(values[i], values[i + span], 0, factors[j << (p + 4)])
                values[i] = upper
                values[i + span] = lower
    assert values[0][0] == 20000 and values[16][0] == -20000, (values[0], values[16])


def run_scaling(case):
    """Every per-pass shift, saturation in the lanes, the combiner and the interpolator."""
    rng = random.Random(23)
    tables = (case.twiddle, case.carrier_map)
    case.prologue()

    # A change of FFT_SCALE clears the refresh flags. Three more shifts leave the stored
    # estimates eight times too large, so the fifth symbol is marked wherever a tap falls on a
    # phase other than its own, until each phase is refreshed.
    case.configure(model.Settings(log2n=9, scale=0x015405, segments=3, seg_carriers=108, carrier_offset=0,
                                  csi_shift=20, coef=None))
    case.enable()

    marks_rng = random.Random(29)

    def symbols(count):
        for _ in range(count):
            case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, marks_rng))
            case.wait_symbols()

    symbols(4)
    case.write(FFT_SCALE, 0x015555)
    symbols(4)

    # the same value written again, or another one and back before the next tag, clears nothing
    case.write(FFT_SCALE, 0x015555)
    symbols(1)
    case.write(FFT_SCALE, 0x015405)
    case.write(FFT_SCALE, 0x015555)
    symbols(1)
    case.wait_idle()
    case.read_status()
    case.disable()

    case.configure(model.Settings(log2n=7, scale=0, segments=1, seg_carriers=108, carrier_offset=0,
                                  csi_shift=6, coef=None))
    case.enable()
    patterns = ((0, 1, 2, 3, 0, 0, 0), (3, 2, 1, 0, 0, 0, 0), (1, 0, 3, 0, 2, 0, 0), (0, 0, 0, 1, 1, 2, 2))
    for pattern in patterns:
        case.write(FFT_SCALE, scale_value(pattern))
        window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
        case.symbol(window)
        case.wait_symbols()
        case.wait_idle()
        case.read_status()
        case.clear_status()

    # review case: full-scale opposite operands at a scale of 1
    case.write(FFT_SCALE, 0)
    window = saturating_window()
    check_saturating_pair(window, case.twiddle)
    result = case.symbol(window)
    assert result.sat_fft
    case.wait_symbols()
    case.wait_idle()
    case.read_status()
    case.write(STATUS, SAT_OUT)
    case.read_status()
    case.write(STATUS, SAT_FFT | IDLE)
    case.read_status()

    # small coefficients shrink the estimates, so the combined carriers saturate
    case.write(FFT_SCALE, scale_value((0, 1, 2, 3, 0, 0, 0)))
    case.write_coefficients(((120, 0), (80, 40), (40, 80)))
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    result = case.symbol(window)
    assert result.sat_out and result.sat_out_defined and not result.sat_fft
    case.wait_symbols()
    case.wait_idle()
    case.read_status()
    case.clear_status()
    case.read_status()

    # large coefficients saturate the interpolated estimate
    case.write(FFT_SCALE, 0)
    case.write(CSI_SHIFT, 16)
    case.write_coefficients(((2047, 2047), (2047, 2047), (2047, 2047)))
    branch = [0j] * 128
    branch[0] = complex(8000, 3000)
    branch[1] = complex(8000, 3000)
    window = pack(branch, [value * 0.5 for value in branch])
    case.symbol(window)
    case.wait_symbols()
    case.wait_idle()
    case.read_status()
    case.clear_status()
    case.finish()


def run_band(case):
    """Carrier offsets of both signs, one and three segments, band-edge clamping, refresh marks."""
    rng = random.Random(37)
    tables = (case.twiddle, case.carrier_map)
    case.prologue()
    settings = ofdm_settings(8, 3, 72, 21, 3)
    case.configure(settings)
    case.enable()

    def symbols(count):
        for _ in range(count):
            window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
            case.symbol(window)
            case.wait_symbols()

    symbols(5)
    case.write(CARRIER_OFFSET, -30 & 0x7FF)
    case.read(CARRIER_OFFSET)
    symbols(4)
    case.write(PILOT_OFFSET, 2)
    case.read(PILOT_OFFSET)
    symbols(4)
    case.read_symbols()

    # narrow one-segment band: K - 1 = 3 A + 2, so the top two carriers clamp to address A
    case.write(SEGMENTS, 1 | (71 << 16))
    case.write(CARRIER_OFFSET, -5 & 0x7FF)
    case.write_coefficients(((900, 124), (600, 424), (300, 724)))
    symbols(2)
    case.write(CARRIER_OFFSET, 37)
    symbols(1)

    # five carriers: the symbols with pilot offsets 2 and 3 have no scattered pilot at all
    case.write(SEGMENTS, 1 | (4 << 16))
    symbols(4)
    case.wait_idle()
    case.read_status()
    case.finish()


def run_context(case):
    """Register writes while symbols are in flight."""
    rng = random.Random(41)
    tables = (case.twiddle, case.carrier_map)
    case.prologue()

    # back-to-back 512-point symbols, guard 1/32, writes between the tags
    case.configure(ofdm_settings(9, 3, 48, 3, 4))
    case.enable()
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    case.symbol(window, gap=8, guard=16)
    case.write(CARRIER_OFFSET, -7 & 0x7FF)
    case.write(CSI_SHIFT, 11)
    case.write(FFT_SCALE, spread_scale(9, 5))
    case.write(SEGMENTS, 1 | (144 << 16))
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    case.symbol(window, gap=8, guard=16)
    case.write(CARRIER_OFFSET, 12)
    case.write(FFT_SCALE, spread_scale(9, 3))
    case.write(CSI_SHIFT, 14)
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    case.symbol(window, gap=8, guard=16)
    case.wait_symbols()

    # a new size between a tag and the load of its window
    case.configure(ofdm_settings(10, 1, 300, 0, 5))
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    case.symbol(window)
    case.configure(ofdm_settings(8, 1, 100, -4, 3))
    settings = case.settings()
    window = ofdm_window(settings, case.next_pilot_offset(), tables, rng, 800)
    beats = case.beats_for(window, 8)
    case.send(beats[:60])
    case.write(FFT_SIZE, 7)
    case.send(beats[60:])
    case.expect(window, settings)
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    case.symbol(window, gap=8, guard=4)
    case.wait_symbols()
    case.wait_idle()

    # coefficients written during a carrier sweep
    case.configure(ofdm_settings(9, 1, 432, 0, 4))
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    case.symbol(window)
    case.wait_carriers(len(case.symbols) - 1, 20)
    case.write_coefficients(((700, 324), (512, 512), (200, 824)))
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    case.symbol(window)
    case.wait_symbols()
    for r in range(3):
        for j in range(case.taps):
            case.read(case.coef_address(r, j))
    case.wait_idle()
    case.read_status()
    case.read_symbols()
    case.finish()


def run_tags(case):
    """Refused, early, repeated and missing tags, a full context queue and FIFO overflow."""
    rng = random.Random(53)
    tables = (case.twiddle, case.carrier_map)
    junk = random.Random(59)
    case.prologue()
    small = ofdm_settings(7, 1, 108, -2, 2)
    large = ofdm_settings(10, 1, 300, 6, 5)
    case.configure(small)

    def window_now(junk_bits=None):
        return ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng, junk=junk_bits)

    # a tag while disabled is refused without status
    case.send(case.beats_for(window_now(), 2))
    case.wait_cycles(300)
    case.read_status()

    # untagged beats before and after a window, spare bits and idle-cycle tags set
    case.enable()
    case.send([(3, 0, junk.getrandbits(64)) for _ in range(40)], junk=True)
    case.symbol(window_now(junk), gap=3, junk=True)
    case.send([(3, 0, junk.getrandbits(64)) for _ in range(150)], junk=True)
    case.symbol(window_now(), gap=2)
    case.wait_symbols()
    case.wait_idle()
    case.read_status()

    # early tag: the first window is abandoned after 40 beats
    abandoned = window_now()
    case.send(case.beats_for(abandoned[:40], 2))
    case.write(PILOT_OFFSET, 3)
    case.symbol(window_now(), gap=2)
    case.wait_symbols()
    case.wait_idle()
    case.read_status(WINDOW_ABORTED)
    case.read_symbols(0x30000)
    case.write(STATUS, WINDOW_ABORTED)

    # repeated tag on two consecutive beats
    case.send(case.beats_for(window_now()[:1], 2))
    case.write(PILOT_OFFSET, 1)
    case.symbol(window_now(), gap=2)
    case.wait_symbols()
    case.wait_idle()
    case.read_status(WINDOW_ABORTED)
    case.read_symbols(0x30000)
    case.write(STATUS, WINDOW_ABORTED)
    case.write(FIFO_PEAK, 0)
    case.read(FIFO_PEAK, 0)

    # beats on consecutive cycles: the FIFO takes every one and the loader waits for a free cycle
    case.symbol(window_now(), gap=1)
    case.wait_symbols()
    case.read(FIFO_PEAK, 128)
    case.write(FIFO_PEAK, 0)

    # context queue full: two small windows wait behind a large symbol, the third tag is refused
    case.configure(large)
    case.symbol(window_now(), gap=2)
    case.configure(small)
    case.symbol(window_now(), gap=4)
    case.symbol(window_now(), gap=4)
    refused = ofdm_window(case.settings(), 0, tables, rng)
    case.send(case.beats_for(refused, 4))
    case.wait_symbols()
    case.wait_idle()
    case.sticky |= TAG_DROPPED
    case.read_status()
    case.read(FIFO_PEAK, 256)
    case.write(FIFO_PEAK, 0x3FF)
    case.read(FIFO_PEAK, 0)
    # TAG_DROPPED is cleared by its own bit of the write
    case.write(STATUS, TAG_DROPPED)
    case.read_status()

    # overflow: a large window arrives while the previous large symbol holds the banks
    case.configure(large)
    case.symbol(window_now(), gap=2)
    overflowing = ofdm_window(case.settings(), 0, tables, rng)
    case.send(case.beats_for(overflowing[:600], 2))
    case.wait_symbols()
    case.wait_cycles(300)
    case.write(PILOT_OFFSET, 2)
    case.configure(small)
    case.symbol(window_now(), gap=2)
    case.wait_symbols()
    case.wait_idle()
    case.sticky |= FIFO_OVERFLOW | WINDOW_ABORTED
    case.read_status()
    case.read(FIFO_PEAK, 512)
    case.read_symbols(0x30000)
    # each sticky bit is cleared by its own bit of the write only: WINDOW_ABORTED first,
    # then FIFO_OVERFLOW (cut_window clears them in the other order)
    case.write(STATUS, WINDOW_ABORTED)
    case.read_status()
    case.write(STATUS, FIFO_OVERFLOW)
    case.read_status()
    case.finish()


def run_tag_spacing(case):
    """Bursts of tags two or more cycles apart, with the loader idle, loading a window and busy,
    and after windows one to three samples short."""
    rng = random.Random(101)
    noise = random.Random(103)
    tables = (case.twiddle, case.carrier_map)
    case.prologue()

    def lone_tags(count, spacing):
        beats = []
        for _ in range(count):
            values = [noise.randint(-3000, 3000) for _ in range(4)]
            beats.append((spacing, BEAT_TAG, model.pack_sample(*values)))
        return beats

    def last_window(spacing):
        """The window of the burst's last tag, sent whole and expected."""
        settings = case.settings()
        window = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
        beats = case.beats_for(window, 2)
        beats[0] = (spacing, BEAT_TAG, window[0])
        case.expect(window, settings)
        return beats

    def settle():
        case.wait_symbols()
        case.wait_idle()
        case.read_status()
        case.read_symbols()
        if case.sticky:
            case.clear_status()

    # three tags two cycles apart with the datapath idle and the FIFO empty
    case.configure(ofdm_settings(8, 1, 50, 0, 3))
    case.enable()
    settings = case.settings()
    case.abandon(settings)
    case.abandon(settings)
    case.send(lone_tags(2, 2))
    window = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
    beats = case.beats_for(window, 2)
    case.send(beats[:1])
    case.wait_cycles(60)
    case.sticky |= WINDOW_ABORTED
    case.read_status(idle=False)
    case.read(SYMBOLS, (case.model.symbols + 1) | (case.next_pilot_offset() << 16))
    case.read(FIFO_PEAK, 1)
    case.send(beats[1:])
    case.expect(window, settings)
    settle()

    # Idle datapath: every tag is taken, and each abandons the window of the one before.
    case.configure(ofdm_settings(7, 1, 24, 0, 2))
    for spacing in (2, 3, 4, 5):
        for count in range(1, 7):
            for _ in range(count - 1):
                case.abandon(case.settings())
            beats = lone_tags(count - 1, spacing)
            case.send(beats + last_window(spacing))
            if count > 1:
                case.sticky |= WINDOW_ABORTED
            settle()

    # The burst abandons a window that the loader is loading, from its first beat to its 50th.
    # Its first tag comes 2 to 5 cycles after the window's last beat.
    loading = [(prefix, lead, 3 + number % 4, 2)
               for number, (prefix, lead) in enumerate(itertools.product((1, 2, 3, 8, 50), (2, 3, 4, 5)))]
    loading += [(8, 2, 1, 3), (8, 3, 2, 4), (8, 4, 6, 5), (50, 2, 5, 3), (50, 3, 3, 4), (50, 5, 4, 5)]
    for prefix, lead, count, spacing in loading:
        settings = case.settings()
        head = [(2, BEAT_TAG if n == 0 else 0, word)
                for n, word in enumerate(ofdm_window(settings, 0, tables, rng)[:prefix])]
        for _ in range(count):
            case.abandon(settings)
        burst = lone_tags(count - 1, spacing) + last_window(spacing)
        burst[0] = (lead,) + burst[0][1:]
        case.send(head + burst)
        case.sticky |= WINDOW_ABORTED
        settle()

    # Busy datapath: the burst comes 2 to 7 cycles after the last beat of a whole window, whose
    # symbol then holds the loader. Two tags are taken and wait, and a third is refused and
    # ends the capture of the second one's window, which the loader drops later.
    busy = [(lead, count, 2) for lead in range(2, 8) for count in (2, 3)]
    busy += [(2, 1, 3), (5, 1, 5), (3, 6, 3), (4, 6, 5)]
    for lead, count, spacing in busy:
        settings = case.settings()
        window = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
        case.expect(window, settings)
        if count <= 2:
            for _ in range(count - 1):
                case.abandon(settings)
            burst = lone_tags(count - 1, spacing) + last_window(spacing)
        else:
            case.abandon(settings)
            case.abandon(settings)
            burst = lone_tags(count, spacing)
            case.sticky |= TAG_DROPPED | WINDOW_ABORTED
        if count > 1:
            case.sticky |= WINDOW_ABORTED
        burst[0] = (lead,) + burst[0][1:]
        case.send(case.beats_for(window, 2) + burst)
        settle()

    # 2 to 20 cycles after a symbol's last carrier the datapath is idle again
    for count, spacing, lead in ((6, 2, 2), (3, 2, 4), (4, 3, 20)):
        window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
        case.symbol(window)
        case.wait_symbols()
        for _ in range(count - 1):
            case.abandon(case.settings())
        burst = lone_tags(count - 1, spacing) + last_window(spacing)
        burst[0] = (lead,) + burst[0][1:]
        case.send(burst)
        case.sticky |= WINDOW_ABORTED
        settle()
    case.read_status()

    # Windows a few samples short of N, each followed at two cycles by lone tags and a next
    # window start. The loader's N reads of the short window then end on the next window's
    # words, and it must go on reading while the FIFO holds a word. With these cases the run
    # fills 15,955 of the image's 16,384 words, so 429 are left.
    def short_window(length, lead=2):
        beats = lone_tags(1, lead)
        for _ in range(length - 1):
            values = [noise.randint(-3000, 3000) for _ in range(4)]
            beats.append((2, 0, model.pack_sample(*values)))
        case.abandon(case.settings())
        return beats

    def lone_tags_taken(count, spacing):
        for _ in range(count):
            case.abandon(case.settings())
        return lone_tags(count, spacing)

    # Status first, so that a lost window fails on STATUS and SYMBOLS rather than the watchdog
    def status_then_symbols():
        case.wait_idle()
        case.read_status()
        case.read_symbols()
        case.clear_status()
        case.wait_symbols()

    # after both resets: a window one sample short, three or four lone tags and a whole window
    for count in (3, 4):
        case.reset_axil(2)
        case.reset_core(3)
        case.configure(model.Settings(log2n=8, scale=0x155555, segments=1, seg_carriers=50, carrier_offset=3,
                                      csi_shift=18, coef=None))
        case.enable()
        case.send(short_window(255) + lone_tags_taken(count, 2) + last_window(2))
        case.sticky |= WINDOW_ABORTED
        status_then_symbols()

    # windows one, two and three samples short in a chain, bursts at spacings 2 and 3
    case.configure(ofdm_settings(7, 1, 24, 0, 2))
    for spacing in (2, 3):
        beats = []
        for length in (127, 126, 125):
            beats += short_window(length, spacing if beats else 2) + lone_tags_taken(3, spacing)
        case.send(beats + last_window(spacing))
        case.sticky |= WINDOW_ABORTED
        status_then_symbols()
    case.finish()

def run_cut_window(case):
    """Windows whose capture ends early, by an overflow or a refused tag, with ENABLE 1 and 0."""
    rng = random.Random(107)
    tables = (case.twiddle, case.carrier_map)
    planted = model.memory_test([model.StuckBit(2, 0x0A5, 6, 1)])
    case.prologue()

    def tables_answer():
        case.read(TWIDDLE_BASE + 4 * 300, case.twiddle[300])
        case.write(MAP_BASE + 4 * 200, case.carrier_map[200], resp=OKAY)
        case.read(MAP_BASE + 4 * 200, case.carrier_map[200])

    # Two 2,048-point windows back to back: the second overflows the FIFO while the first
    # symbol runs, and ENABLE is cleared after its capture ended.
    case.configure(ofdm_settings(11, 3, 432, 0, 6))
    case.enable()
    settings = case.settings()
    first = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
    case.expect(first, settings)
    case.abandon(settings)
    second = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
    case.send(case.beats_for(first, 2) + case.beats_for(second, 2))
    case.disable()
    case.wait_symbols()
    case.wait_idle()
    case.sticky |= FIFO_OVERFLOW | WINDOW_ABORTED
    case.read_status()
    case.read(FIFO_PEAK, 512)
    case.read_symbols()
    tables_answer()
    # each sticky bit is cleared by its own bit of the write only: FIFO_OVERFLOW first,
    # then WINDOW_ABORTED (tags clears them in the other order)
    case.write(STATUS, FIFO_OVERFLOW)
    case.read_status()
    case.write(STATUS, WINDOW_ABORTED)
    case.read_status()
    case.write(FIFO_PEAK, 0)

    # A window of 100 beats, then ENABLE cleared, then a tag that is refused and ends the
    # capture, so the loader drops the window.
    case.configure(ofdm_settings(8, 2, 40, 0, 3))

    def window_cut_by_disabled_tag(stop):
        case.enable()
        settings = case.settings()
        cut = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
        case.abandon(settings)
        case.send(case.beats_for(cut, 2)[:100])
        stop()
        refused = ofdm_window(settings, 0, tables, rng)
        case.send(case.beats_for(refused, 2)[:200])
        case.wait_idle()
        case.sticky |= WINDOW_ABORTED
        case.read_status()
        case.read_symbols()
        tables_answer()
        case.clear_status()

    window_cut_by_disabled_tag(case.disable)

    # the same with an AXI4-Lite reset in place of the write of CTRL
    window_cut_by_disabled_tag(lambda: case.reset_axil(2))

    # A window that is still being captured is never dropped: ENABLE cleared after 10 of its
    # beats at one beat in 49 cycles, it completes and leaves.
    case.configure(ofdm_settings(7, 1, 108, -2, 2))
    case.enable()
    settings = case.settings()
    window = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
    beats = case.beats_for(window, 49)
    case.send(beats[:10])
    case.disable()
    case.send(beats[10:])
    case.expect(window, settings)
    case.wait_symbols()
    case.wait_idle()
    case.read_status()
    case.read_symbols()

    # With ENABLE 1 the window cut by an overflow is dropped too, and the next one is clean.
    case.configure(ofdm_settings(10, 1, 300, 6, 5))
    case.enable()
    settings = case.settings()
    first = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
    case.expect(first, settings)
    case.abandon(settings)
    second = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
    case.send(case.beats_for(first, 2) + case.beats_for(second, 2))
    case.wait_symbols()
    case.wait_idle()
    case.sticky |= FIFO_OVERFLOW | WINDOW_ABORTED
    case.read_status()
    case.read_symbols()
    case.clear_status()
    case.configure(ofdm_settings(7, 1, 108, -2, 2))
    case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng))
    case.wait_symbols()
    case.wait_idle()
    case.read_status()
    case.read_symbols()

    # Two small windows wait behind a 1,024-point symbol. The tag after them is refused and
    # ends the capture of the second, then ENABLE is cleared while the symbol still runs:
    # the first small window leaves and the second is dropped.
    case.configure(ofdm_settings(10, 1, 300, 6, 5))
    case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng))
    case.configure(ofdm_settings(7, 1, 108, -2, 2))
    settings = case.settings()
    waiting = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
    case.expect(waiting, settings)
    cut = ofdm_window(settings, case.next_pilot_offset(), tables, rng)
    case.abandon(settings)
    refused = ofdm_window(settings, 0, tables, rng)
    case.send(case.beats_for(waiting, 2) + case.beats_for(cut, 2)[:40] + case.beats_for(refused, 2)[:20])
    case.disable()
    case.wait_symbols()
    case.wait_idle()
    case.sticky |= TAG_DROPPED | WINDOW_ABORTED
    case.read_status()
    case.read_symbols()
    tables_answer()
    # each sticky bit is cleared by its own bit of the write only
    case.write(STATUS, WINDOW_ABORTED)
    case.read_status()
    case.write(STATUS, TAG_DROPPED)
    case.read_status()

    # the memory test starts as usual
    case.start_memory_test()
    case.read(MBIST_CTRL)
    case.finish_memory_test(planted)
    case.read(MBIST_CTRL)
    case.read(MBIST_RESULT)
    case.finish()

def run_axil(case):
    """Register reset values, illegal accesses, same-cycle requests, table access while busy."""
    rng = random.Random(61)
    tables = (case.twiddle, case.carrier_map)

    # reset values
    for address in (ID, CTRL, FFT_SIZE, FFT_SCALE, SEGMENTS, CARRIER_OFFSET, PILOT_OFFSET, CSI_SHIFT):
        case.read(address)
    case.read(STATUS, IDLE)
    case.read(FIFO_PEAK, 0)
    case.read(SYMBOLS, 0)
    for r in range(3):
        for j in range(case.taps):
            case.read(case.coef_address(r, j))
    case.probe_taps()

    # addresses that are not listed or not word aligned
    for address in (0x002C, 0x0030, 0x003C, 0x0070, 0x0002, 0x0011, 0x0800, 0x1001, 0x3000, 0xFFFC):
        case.read(address, 0, resp=SLVERR, latency=CORE)
    case.write(0x0012, 9, resp=SLVERR, latency=CORE)
    case.write(0x0030, 1, resp=SLVERR, latency=CORE)
    case.write(0x3004, 1, resp=SLVERR, latency=CORE)
    case.read(FFT_SIZE)

    # illegal values change nothing
    for value in (0, 6, 12, 15):
        case.write(FFT_SIZE, value)
        case.read(FFT_SIZE)
    for value in (0x01B00000, 0x00000003, 0x01B10002, 0x01FF0001):
        case.write(SEGMENTS, value)
        case.read(SEGMENTS)

    # bits outside the fields read 0 and are ignored
    case.write(FFT_SIZE, 0xFFFFFFF9)
    case.read(FFT_SIZE)
    case.write(FFT_SCALE, 0xFFFFFFFF)
    case.read(FFT_SCALE)
    case.write(SEGMENTS, 0xFFB0FFFE)
    case.read(SEGMENTS)
    case.write(CARRIER_OFFSET, 0xFFFFFC13)
    case.read(CARRIER_OFFSET)
    case.write(CSI_SHIFT, 0xFFFFFFFF)
    case.read(CSI_SHIFT)
    case.write(CTRL, 0xFFFFFFFE)
    case.read(CTRL)
    case.write(PILOT_OFFSET, 0xFFFFFFFE)
    case.read(PILOT_OFFSET)
    case.write(case.coef_address(2, 0), 0xFFFFF800)
    case.read(case.coef_address(2, 0))

    # wstrb is ignored, and slow bready and rready are waited for
    case.write(CSI_SHIFT, 17, strobe=0x0)
    case.read(CSI_SHIFT, ready_delay=3)
    case.write(FFT_SCALE, 0x0A5A5A, strobe=0x1, ready_delay=4)
    case.read(FFT_SCALE)
    case.write(CARRIER_OFFSET, 0x155, write_delay=3)
    case.read(CARRIER_OFFSET)

    # a read and a write of one register in the same cycle: the read is taken first
    for address, value in ((CSI_SHIFT, 5), (FFT_SIZE, 8), (PILOT_OFFSET, 1), (case.coef_address(1, 0), 0x123)):
        case.read(address, background=True)
        case.write(address, value)
        case.wait_axi()
        case.read(address)

    # tables load while disabled and idle, and read back
    case.load_tables()
    case.check_tables()

    # table access while enabled is refused, idle or not
    case.configure(ofdm_settings(8, 3, 72, 0, 3))
    case.write(PILOT_OFFSET, 0)
    case.enable()
    case.write(TWIDDLE_BASE + 4 * 3, 0, resp=SLVERR)
    case.read(TWIDDLE_BASE + 4 * 3, 0, resp=SLVERR)
    case.write(MAP_BASE + 4 * 100, 0, resp=SLVERR)
    case.read(MAP_BASE + 4 * 100, 0, resp=SLVERR)

    # and while disabled with a symbol in flight
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    beats = case.beats_for(window, 2)
    settings = case.settings()
    case.send(beats[:30])
    case.disable()
    case.send(beats[30:], background=True)
    case.write(TWIDDLE_BASE + 4 * 500, 0x12345678, resp=SLVERR)
    case.read(MAP_BASE + 4 * 7, 0, resp=SLVERR)
    case.wait_sent()
    case.expect(window, settings)
    case.read(STATUS, 0, IDLE)
    case.write(MAP_BASE + 4 * 9, 0xFFFF, resp=SLVERR)
    case.wait_symbols()
    case.wait_idle()
    case.read(TWIDDLE_BASE + 4 * 500, case.twiddle[500])
    case.read(MAP_BASE + 4 * 7, case.carrier_map[7])
    case.read(MAP_BASE + 4 * 9, case.carrier_map[9])
    case.read_status()
    case.read(SYMBOLS, 1)

    # tags while disabled leave the block idle, so table accesses are made all through them
    window = ofdm_window(case.settings(), 0, tables, rng)
    tagged = [(2, BEAT_TAG, word) for word in window[:128]]
    case.send(tagged + case.beats_for(window, 3), background=True)
    case.poll([
        lambda: case.read_status(),
        lambda: case.read(TWIDDLE_BASE + 4 * 21, case.twiddle[21]),
        lambda: case.write(MAP_BASE + 4 * 33, case.carrier_map[33], resp=OKAY),
        lambda: case.read(MAP_BASE + 4 * 33, case.carrier_map[33]),
    ])
    case.read_status()
    case.read(SYMBOLS, 1)

    # a window whose tag came just before a disable keeps IDLE at 0 and the tables refused
    # while it is captured and loaded, and until its last carriers
    busy = [
        lambda: case.read(STATUS, 0, IDLE),
        lambda: case.write(TWIDDLE_BASE + 4 * 77, 0x0ABC0DEF, resp=SLVERR),
        lambda: case.read(MAP_BASE + 4 * 45, 0, resp=SLVERR),
    ]

    def window_before_disable():
        window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
        settings = case.settings()
        beats = case.beats_for(window, 2)
        case.send(beats[:6])
        case.disable()
        case.send(beats[6:], background=True)
        result = case.expect(window, settings)
        # Stop 40 carriers before the end. A status read is sampled within about 20 core
        # cycles of the test, and IDLE may rise right after the last carrier.
        case.poll(busy, len(case.symbols) - 1, len(result.words) - 40)
        case.wait_symbols()
        case.wait_idle()

    case.enable()
    window_before_disable()

    # the same with the window waiting in the FIFO behind a 1,024-point symbol
    case.configure(ofdm_settings(10, 1, 300, 6, 5))
    case.enable()
    case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng))
    case.configure(ofdm_settings(7, 1, 108, -2, 2))
    window_before_disable()
    case.read(TWIDDLE_BASE + 4 * 77, case.twiddle[77])
    case.read(MAP_BASE + 4 * 45, case.carrier_map[45])
    case.read_status()
    case.read_symbols()
    case.finish()


def run_reset_core(case):
    """rst_n alone: mid-window, mid-symbol, during a table access, and the first cycle after."""
    rng = random.Random(71)
    tables = (case.twiddle, case.carrier_map)
    case.prologue()
    case.configure(ofdm_settings(8, 3, 72, 9, 3))
    case.enable()
    case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng))
    case.wait_symbols()

    # reset in the middle of a window, then a tag in the first cycle after it
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    case.send(case.beats_for(window, 2)[:100])
    case.reset_core(3)
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    beats = case.beats_for(window, 2)
    beats[0] = (1,) + beats[0][1:]
    settings = case.settings()
    case.send(beats)
    case.expect(window, settings)
    case.wait_symbols()

    # reset while carriers leave, with a sticky bit, a peak and a pilot offset request pending
    case.write(FFT_SCALE, 0)
    case.write(PILOT_OFFSET, 3)
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    result = case.symbol(window)
    assert result.sat_fft
    case.write(PILOT_OFFSET, 1)
    case.wait_carriers(len(case.symbols) - 1, 60)
    case.reset_core(4, discard=1, align=True)
    case.read(STATUS, IDLE)
    case.read(FIFO_PEAK, 0)
    case.read(SYMBOLS, 0)
    case.read(CTRL, 1)
    case.read(FFT_SIZE)
    case.write(FFT_SCALE, spread_scale(8, 3))
    case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng))
    case.wait_symbols()
    case.wait_idle()
    case.read(SYMBOLS, 1)

    # a one-cycle reset cuts off a table read and a table write
    case.disable()
    case.wait_idle()
    case.read(TWIDDLE_BASE + 4 * 7, 0, 0, resp=SLVERR, latency=CUT, background=True)
    case.wait_accept()
    case.reset_core(1)
    case.wait_axi()
    case.read(TWIDDLE_BASE + 4 * 7, case.twiddle[7])
    case.write(MAP_BASE + 4 * 9, 0x5A5A, resp=SLVERR, latency=CUT, background=True)
    case.wait_accept()
    case.reset_core(1)
    case.wait_axi()
    case.read(MAP_BASE + 4 * 9, case.carrier_map[9])
    case.read(STATUS, 0, 0, resp=SLVERR, latency=CUT, background=True)
    case.wait_accept()
    case.reset_core(1)
    case.wait_axi()

    # a read offered while rst_n is asserted is taken only after it
    case.read(CSI_SHIFT, background=True)
    case.reset_core(6, align=True)
    case.wait_axi()

    # a read and a write offered together: the read is taken first and cut off, the write is made after
    case.read(TWIDDLE_BASE + 4 * 13, 0, 0, resp=SLVERR, latency=CUT, background=True)
    case.write(MAP_BASE + 4 * 20, 0xABCD, resp=OKAY, background=True)
    case.wait_accept()
    case.reset_core(1)
    case.wait_axi()
    case.read(MAP_BASE + 4 * 20, 0xABCD)
    case.write(MAP_BASE + 4 * 20, case.carrier_map[20], resp=OKAY)
    case.check_tables()

    # the datapath works normally afterwards
    case.enable()
    case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng))
    case.wait_symbols()
    case.wait_idle()
    case.read_status()
    case.finish()


def run_reset_axil(case):
    """s_axil_aresetn alone and a disable, each in the middle of a window."""
    rng = random.Random(83)
    tables = (case.twiddle, case.carrier_map)
    case.prologue()
    own = model.Settings(log2n=8, scale=0, segments=3, seg_carriers=72, carrier_offset=11,
                         csi_shift=14, coef=None)
    case.configure(own)
    case.enable()
    result = case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng))
    assert result.sat_fft
    case.wait_symbols()
    case.write(FFT_SCALE, spread_scale(8, 3))
    case.write(CSI_SHIFT, 13)

    # disable in the middle of a window: it finishes, the next tag is refused
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    settings = case.settings()
    beats = case.beats_for(window, 2)
    case.send(beats[:100])
    case.disable()
    case.send(beats[100:])
    case.expect(window, settings)
    case.send(case.beats_for(ofdm_window(settings, 0, tables, rng), 2))
    case.wait_symbols()
    case.wait_idle()
    case.read_status()
    case.enable()
    case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng))
    case.wait_symbols()

    # AXI4-Lite reset while one symbol is in the banks and the next window arrives
    case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng))
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    settings = case.settings()
    beats = case.beats_for(window, 2)
    case.send(beats[:80])
    case.reset_axil(3)
    case.read(CTRL)
    case.send(beats[80:])
    case.expect(window, settings)
    case.send(case.beats_for(ofdm_window(settings, 0, tables, rng), 2))
    case.wait_symbols()
    case.wait_idle()
    for address in (FFT_SIZE, FFT_SCALE, SEGMENTS, CARRIER_OFFSET, PILOT_OFFSET, CSI_SHIFT):
        case.read(address)
    for r in range(3):
        for j in range(case.taps):
            case.read(case.coef_address(r, j))
    case.read_status()
    case.read(FIFO_PEAK, 256)
    case.read_symbols()
    case.check_tables()

    # an AXI4-Lite reset drops a table read and a status read that are in flight
    case.read(TWIDDLE_BASE + 4 * 11, case.twiddle[11], latency=CUT, background=True, may_drop=True)
    case.wait_accept()
    case.reset_axil(2)
    case.wait_axi()
    case.read(TWIDDLE_BASE + 4 * 11, case.twiddle[11])
    case.read_status(ignore=STICKY)
    case.read(STATUS, 0, 0, latency=CUT, background=True, may_drop=True)
    case.wait_accept()
    case.reset_axil(2)
    case.wait_axi()
    case.read_status()

    # after programming again and enabling, the next symbol is clean
    case.configure(ofdm_settings(8, 3, 72, -3, 3))
    case.enable()
    case.symbol(ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng))
    case.wait_symbols()
    case.wait_idle()
    case.read_status()
    case.finish()


def run_mbist(case):
    """Memory test: refusals, aborts by either reset, two full tests with the carrier map's planted
    fault timed against the model, then a symbol on reloaded tables."""
    rng = random.Random(97)
    tables = (case.twiddle, case.carrier_map)
    planted = model.memory_test([model.StuckBit(2, 0x0A5, 6, 1)])

    # cycles after a start by which the planted fault has been read and flagged
    found = model.MEMORY_TEST_LEAD + planted.first_operation + 100

    case.read(ID)
    case.probe_taps()
    case.read(MBIST_CTRL)
    case.read(MBIST_RESULT)

    # a start while enabled is refused
    case.enable()
    case.write(MBIST_CTRL, 1)
    case.read(MBIST_CTRL)
    case.disable()

    def found_so_far():
        case.wait_cycles(found)
        case.memory_test_found(planted)
        case.read(MBIST_CTRL)
        case.read(MBIST_RESULT)

    # An abort stops the march in element 1, at a word that the bench knows only roughly, so
    # the tables are read at the words that it reached first and never reached.
    def tables_after_abort():
        for number, base, mask in ((1, TWIDDLE_BASE, 0x0FFF0FFF), (2, MAP_BASE, 0xFFFF)):
            earliest = model.memory_test_contents(number, found - model.MEMORY_TEST_LEAD)
            latest = model.memory_test_contents(number, found + 400)
            for word in (0, 511):
                if earliest[word] is None or earliest[word] != latest[word]:
                    raise ValueError(f"SRAM {number} word {word} depends on the abort's cycle")
                case.read(base + 4 * word, earliest[word] & mask)

    # refusals during a test, then an abort by rst_n
    case.write(MBIST_CTRL, 1)
    case.read(MBIST_CTRL)
    case.read_status(idle=False)
    case.write(MBIST_CTRL, 1)
    case.write(CTRL, 1)
    case.read(CTRL)
    case.write(CTRL, 0)
    case.read(TWIDDLE_BASE + 4 * 5, 0, resp=SLVERR)
    case.write(MAP_BASE + 4 * 0x0A5, 0x1234, resp=SLVERR)
    case.write(MBIST_RESULT, 0xFFFFFFFF)
    case.read(MBIST_RESULT)
    found_so_far()
    case.reset_core(3)
    case.read(MBIST_CTRL)
    case.read(MBIST_RESULT)
    case.read_status()
    tables_after_abort()

    # an abort by s_axil_aresetn
    case.write(MBIST_CTRL, 1)
    found_so_far()
    case.reset_axil(2)
    case.read(MBIST_CTRL)
    case.read(MBIST_RESULT)
    case.read_status()
    tables_after_abort()

    # two full tests: the second start clears the first one's flags
    for _ in range(2):
        case.start_memory_test()
        case.read(MBIST_CTRL)
        case.read(MBIST_RESULT)
        found_so_far()
        case.finish_memory_test(planted)
        case.read(MBIST_CTRL)
        case.read(MBIST_RESULT)
    case.write(MBIST_RESULT, 0)
    case.write(MBIST_CTRL, 0)
    case.read(MBIST_CTRL)
    case.read(MBIST_RESULT)
    case.read_status()

    # The test leaves its last background in every SRAM, so the tables read it back and the first
    # symbol's estimates are all known.
    twiddle_left = model.memory_test_contents(1)
    map_left = model.memory_test_contents(2)
    for word in (0, 1):
        case.read(TWIDDLE_BASE + 4 * word, twiddle_left[word] & 0x0FFF0FFF)
    for word in (0x0A4, 0x0A5):
        case.read(MAP_BASE + 4 * word, map_left[word])
    case.model.pilot_store = model.memory_test_contents(3)
    case.load_tables()
    case.read(MAP_BASE + 4 * 0x0A5, case.carrier_map[0x0A5])
    case.read(TWIDDLE_BASE + 4 * 511, case.twiddle[511])

    # a start while a disabled block finishes its window is refused and keeps the flags
    case.configure(ofdm_settings(8, 3, 72, 5, 3))
    case.enable()
    window = ofdm_window(case.settings(), case.next_pilot_offset(), tables, rng)
    settings = case.settings()
    beats = case.beats_for(window, 2)
    case.send(beats[:30])
    case.disable()
    case.send(beats[30:], background=True)
    case.datapath_active = True
    case.write(MBIST_CTRL, 1)
    case.read(MBIST_CTRL)
    case.wait_sent()
    result = case.expect(window, settings)
    if any(mask != MASK_ALL for mask in result.masks):
        raise ValueError("the symbol after the memory test has unknown estimates")
    case.wait_symbols()
    case.wait_idle()
    case.datapath_active = False
    case.read_status()
    case.reset_core(2)
    case.read(MBIST_CTRL)
    case.read(MBIST_RESULT)
    case.finish()


RUNS = (
    ("workload", run_workload),
    ("sizes", run_sizes),
    ("scaling", run_scaling),
    ("band", run_band),
    ("context", run_context),
    ("tags", run_tags),
    ("tag_spacing", run_tag_spacing),
    ("cut_window", run_cut_window),
    ("axil", run_axil),
    ("reset_core", run_reset_core),
    ("reset_axil", run_reset_axil),
)

# Written outside tests/cases, which holds the frozen runs
MEMORY_TEST_RUNS = (
    ("mbist", run_mbist),
)


# Loader sweep
# Images for make loader-sweep, written to the build folder. Every window length from 1 to N-1 is
# ended by an early tag and followed by lone tags two cycles apart, at every size, and windows
# cut short near their end are followed by the next window's words.

SWEEP_SIZES = (7, 8, 9, 10, 11)
SWEEP_CARRIERS = 36
SWEEP_OFFSET = 5
SWEEP_LONE_TAGS = 3
SWEEP_SPARE_WORDS = 64
SWEEP_HOLD_LOG2N = 9
SWEEP_FIFO_WORDS = 512


def sweep_settings(log2n):
    """One segment of 36 carriers at every size, with each carrier near 3,200."""
    return ofdm_settings(log2n, 1, SWEEP_CARRIERS, SWEEP_OFFSET, log2n - 4)


class SweepImage:
    """One image of the loader sweep. It loads the tables and sends four 128-point windows in
    two back-to-back pairs, which write every pilot store address of the band, so that the
    whole windows after them are compared in every bit."""

    def __init__(self, name, taps, tables, log2n, seed):
        self.case = Case(name, taps, tables)
        self.tables = tables
        self.log2n = log2n
        self.rng = random.Random(2 * seed)
        self.noise = random.Random(2 * seed + 1)
        case = self.case
        case.prologue()
        case.configure(sweep_settings(7))
        case.enable()
        self.whole_windows(2)
        self.whole_windows(2)
        case.configure(sweep_settings(log2n))

    def words(self):
        case = self.case
        return 4 + len(case.commands) + len(case.beats) + len(case.expected) + len(case.symbols)

    def room(self):
        return IMAGE_WORDS - SWEEP_SPARE_WORDS - self.words()

    # beats, with no change to the model

    def sample(self):
        return model.pack_sample(*(self.noise.randint(-8192, 8191) for _ in range(4)))

    def tagged(self, length, lead=2, spacing=2):
        return [(lead, BEAT_TAG, self.sample())] + [(spacing, 0, self.sample()) for _ in range(length - 1)]

    def window(self, settings, lead=2):
        case = self.case
        window = ofdm_window(settings, case.next_pilot_offset(), self.tables, self.rng)
        beats = case.beats_for(window, 2)
        beats[0] = (lead, BEAT_TAG, window[0])
        return beats, window

    # beats whose windows the model takes in the order sent

    def short(self, length, lead=2, spacing=2):
        self.case.abandon(self.case.settings())
        return self.tagged(length, lead, spacing)

    def lone(self, count, spacing=2):
        beats = []
        for _ in range(count):
            beats += self.short(1, spacing)
        return beats

    def whole(self, lead=2):
        case = self.case
        settings = case.settings()
        beats, window = self.window(settings, lead)
        self.expect(window, settings)
        return beats

    def expect(self, window, settings):
        result = self.case.expect(window, settings)
        if result.sat_fft or result.sat_out:
            raise ValueError(f"{self.case.name}: a sweep window saturates")

    # checks

    def check(self, sticky=0):
        """STATUS and SYMBOLS once the block is idle, then the last symbol. A lost window
        therefore fails on the status read and not on the watchdog."""
        case = self.case
        log2n = case.settings().log2n
        case.sticky |= sticky
        case.wait_cycles(log2n * (1 << log2n) // 2 + 200)
        case.wait_idle()
        case.read_status()
        case.read_symbols()
        case.clear_status()
        case.wait_symbols()

    # cases

    def whole_windows(self, count):
        """Whole windows at two-cycle beats, each tag two cycles after the last beat before."""
        beats = []
        for _ in range(count):
            beats += self.whole()
        self.case.send(beats)
        self.check()

    def chain(self, lengths):
        """Windows of the given lengths, each followed by lone tags and the next window's tag,
        all two cycles apart, and a whole window at the end."""
        beats = []
        for length in lengths:
            beats += self.short(length, 2) + self.lone(SWEEP_LONE_TAGS)
        self.case.send(beats + self.whole())
        self.check(WINDOW_ABORTED)

    def near_end(self, length, lone_count, window_spacing, burst_spacing):
        """One short window, lone tags and a whole window, then the checks."""
        beats = self.short(length, 2, window_spacing) + self.lone(lone_count, burst_spacing)
        self.case.send(beats + self.whole(burst_spacing))
        self.check(WINDOW_ABORTED)

    def cut_while_idle(self, length):
        """A window of `length` samples that the loader has taken, cut by a tag refused
        with ENABLE 0, then lone tags and a whole window with ENABLE 1."""
        case = self.case
        case.send(self.short(length))
        case.disable()
        case.send(self.tagged(1))
        case.enable()
        case.send(self.lone(SWEEP_LONE_TAGS) + self.whole())
        self.check(WINDOW_ABORTED)

    def behind_symbol(self):
        """Send a whole 512-point window, whose symbol holds the loader for its 2,304
        cycles of passes, and return it for the model."""
        case = self.case
        case.configure(sweep_settings(SWEEP_HOLD_LOG2N))
        settings = case.settings()
        beats, window = self.window(settings)
        case.send(beats)
        return window, settings

    def after_symbol(self, lead):
        """A lone tag `lead` cycles after the held symbol's last carrier, then a whole window."""
        case = self.case
        case.wait_symbols()
        case.send(self.lone(1, lead) + self.whole())

    def cut_disabled_behind(self, length):
        """A window of `length` samples waits in the FIFO behind a symbol and is cut by a tag
        refused with ENABLE 0. The next tag comes once the loader reads it, so that its
        tagged word follows the cut window's last sample in the FIFO."""
        case = self.case
        held, held_settings = self.behind_symbol()
        case.configure(sweep_settings(self.log2n))
        settings = case.settings()
        case.send(self.tagged(length))
        case.disable()
        case.send(self.tagged(1))
        case.enable()

        # The enable clears the refresh flags during the held symbol's passes, before its
        # pilot sweep, which the model shows by taking the enable first.
        self.expect(held, held_settings)
        case.abandon(settings)
        self.after_symbol(20)
        self.check(WINDOW_ABORTED)

    def cut_by_overflow(self, length):
        """A window cut by a FIFO overflow after `length` samples. A filler window of 512
        points waits in front of it behind a symbol, so that the FIFO is full then."""
        case = self.case
        size = 1 << self.log2n
        held, held_settings = self.behind_symbol()
        filler = SWEEP_FIFO_WORDS - length
        filler_settings = case.settings()
        case.send(self.tagged(filler))
        case.configure(sweep_settings(self.log2n))
        settings = case.settings()
        case.send(self.tagged(size))
        self.expect(held, held_settings)
        case.abandon(filler_settings)
        case.abandon(settings)
        self.after_symbol(filler + 30)
        self.check(FIFO_OVERFLOW | WINDOW_ABORTED)

    def whole_then_overflow(self):
        """A whole window and, two cycles after its last beat, the next window, which the FIFO
        cuts at 512 samples behind the symbol."""
        case = self.case
        case.send(self.whole() + self.short(SWEEP_FIFO_WORDS + 64))
        self.after_symbol(20)
        self.check(FIFO_OVERFLOW | WINDOW_ABORTED)


def sweep_images(taps, tables):
    """Yield the loader sweep's images for one INTERP_TAPS build."""
    for log2n in SWEEP_SIZES:
        size = 1 << log2n
        seed = 1000 * log2n + taps

        def image(kind, number):
            return SweepImage(f"n{size}_{kind}_{number:02d}", taps, tables, log2n, seed + number)

        # every length from 1 to N-1, packed in chains that each end with a whole window
        cost = size + SWEEP_CARRIERS + 16
        number = 0
        current = image("early", number)
        lengths = []
        for length in range(1, size):
            if sum(lengths) + len(lengths) * 3 + length + 3 + cost > current.room():
                current.chain(lengths)
                current.case.finish()
                yield current
                number += 1
                current = image("early", number)
                lengths = []
            lengths.append(length)
        current.chain(lengths)
        current.case.finish()
        yield current

        # Each of the last three lengths alone, with bursts of 0 to 4 lone tags. Those that a
        # loader which stops reading at the count passes come first in each image.
        patterns = [(0, 2, 2), (1, 2, 2), (2, 2, 2), (3, 3, 3), (3, 2, 3), (3, 2, 2), (4, 2, 2)]
        number = 0
        current = image("end", number)
        for length in (size - 3, size - 2, size - 1):
            for count, window_spacing, burst_spacing in patterns:
                if length + count + cost > current.room():
                    current.case.finish()
                    yield current
                    number += 1
                    current = image("end", number)
                current.near_end(length, count, window_spacing, burst_spacing)
        current.case.finish()
        yield current

        # windows cut short near their end, and whole windows back to back
        number = 0
        current = image("cut", number)
        steps = [lambda image, j=j: image.cut_while_idle(size - j) for j in (1, 2, 3)]
        if size <= SWEEP_FIFO_WORDS:
            steps += [lambda image, j=j: image.cut_disabled_behind(size - j) for j in (1, 2, 3)]
            steps += [lambda image, j=j: image.cut_by_overflow(size - j) for j in (1, 2, 3)]
            steps.append(lambda image: image.whole_windows(3 if size == 128 else 2))
        else:
            steps.append(lambda image: image.whole_then_overflow())
        for step in steps:
            if 4 * SWEEP_FIFO_WORDS + 3 * cost > current.room():
                current.case.finish()
                yield current
                number += 1
                current = image("cut", number)
            step(current)
        current.case.finish()
        yield current


def write_loader_sweep(folder, taps, tables):
    """Write the sweep's images, the tag_spacing run and a list of the images with the number
    of checked items (register reads and symbols) of each."""
    os.makedirs(folder, exist_ok=True)
    write_tables(folder, tables)
    spacing = Case("tag_spacing", taps, tables)
    run_tag_spacing(spacing)
    listing = []
    for case in itertools.chain([spacing], (sweep.case for sweep in sweep_images(taps, tables))):
        case.write_file(folder)
        reads = sum(1 for word in case.commands if word >> 120 == OP_READ)
        listing.append(f"{case.name} {reads + len(case.symbols)}")
    with open(os.path.join(folder, "loader_sweep.txt"), "w") as handle:
        handle.write("\n".join(listing) + "\n")
    return len(listing)


def write_tables(folder, tables):
    twiddle, carrier_map = tables
    lines = ["// Generated by tests/gen_cases.py: twiddle table words 0-511, carrier map words 512-1023. Do not edit."]
    lines += [f"{word:08x}" for word in twiddle]
    lines += [f"{word:08x}" for word in carrier_map]
    lines.append(f"{TABLE_MAGIC:08x}")
    with open(os.path.join(folder, "tables.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=2, help="INTERP_TAPS of the design (2 to 4)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--memory-test-out", default=os.path.join(ROOT, "tests", "memtest"))
    parser.add_argument("--loader-sweep", metavar="FOLDER",
                        help="write the loader sweep's images, tag_spacing and tables.hex to FOLDER instead")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()

    if arguments.loader_sweep:
        count = write_loader_sweep(arguments.loader_sweep, arguments.taps, make_tables())
        print(f"loader sweep: {count} images for INTERP_TAPS {arguments.taps} in {arguments.loader_sweep}")
        return

    os.makedirs(arguments.out, exist_ok=True)
    tables = make_tables()
    write_tables(arguments.out, tables)
    for name, build in RUNS:
        if arguments.runs and name not in arguments.runs:
            continue
        case = Case(name, arguments.taps, tables)
        build(case)
        watchdog = case.write_file(arguments.out)
        print(f"{name}: {len(case.symbols)} symbols, {len(case.beats)} beats, watchdog {watchdog} cycles")
    for name, build in MEMORY_TEST_RUNS:
        if arguments.runs and name not in arguments.runs:
            continue
        os.makedirs(arguments.memory_test_out, exist_ok=True)
        case = Case(name, arguments.taps, tables)
        build(case)
        watchdog = case.write_file(arguments.memory_test_out)
        print(f"{name}: {len(case.symbols)} symbols, {len(case.beats)} beats, watchdog {watchdog} cycles")


if __name__ == "__main__":
    main()
