"""Bit-exact reference model of the Blowhole-DEM datapath."""

from collections import namedtuple
from dataclasses import dataclass, field
import itertools
import math

TABLE_WORDS = 512
MAP_WORDS = 512
STORE_WORDS = 512
SAMPLE_BITS = 14
BANK_BITS = 16
TWIDDLE_BITS = 12
OUTPUT_BITS = 14
CSI_MAX = 4095

OutputWord = namedtuple("OutputWord", "i q csi k cls pilot mark")


# Integer arithmetic

def sign_extend(value, bits):
    """Read the low `bits` bits of `value` as a two's complement number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    """Clamp to the signed `bits`-bit range; returns (value, clamped)."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def convergent_shift(value, bits):
    """Divide by 2**bits with round half to even (conv_n of the plan)."""
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def bit_reverse(value, bits):
    """Reverse the low `bits` bits of `value`."""
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def parity(value):
    """XOR of all bits of a non-negative value."""
    return bin(value).count("1") & 1


def bank_location(index):
    """Bank and word of FFT index `index`: (parity(index), index >> 1)."""
    return parity(index), index >> 1


# Port words

def pack_sample(i0, q0, i1, q1):
    """s_axis_tdata word from four signed 14-bit values."""
    word = 0
    for position, value in zip((0, 16, 32, 48), (i0, q0, i1, q1)):
        if not -(1 << 13) <= value < (1 << 13):
            raise ValueError(f"sample value {value} is not 14-bit signed")
        word |= (value & 0x3FFF) << position
    return word


def unpack_sample(word):
    """(I0, Q0, I1, Q1) of an s_axis_tdata word, bits outside the fields ignored."""
    return tuple(sign_extend(word >> position, SAMPLE_BITS) for position in (0, 16, 32, 48))


def pack_output(i, q, csi, k, cls, pilot, mark):
    """m_axis_tdata word from its fields (I and Q signed 14-bit)."""
    word = i & 0x3FFF
    word |= (q & 0x3FFF) << 14
    word |= (csi & 0xFFF) << 28
    word |= (k & 0x7FF) << 40
    word |= (cls & 0x7) << 51
    word |= (1 if pilot else 0) << 54
    word |= (1 if mark else 0) << 55
    return word


def unpack_output(word):
    """OutputWord(i, q, csi, k, cls, pilot, mark) of an m_axis_tdata word."""
    return OutputWord(
        sign_extend(word, 14),
        sign_extend(word >> 14, 14),
        (word >> 28) & 0xFFF,
        (word >> 40) & 0x7FF,
        (word >> 51) & 0x7,
        (word >> 54) & 1,
        (word >> 55) & 1,
    )


def pack_pilot(estimate0, estimate1):
    """Pilot store word: branch 1 in 63:32, branch 0 in 31:0, Q above I."""
    word = 0
    for position, value in zip((0, 16, 32, 48), (*estimate0, *estimate1)):
        word |= (value & 0xFFFF) << position
    return word


def unpack_pilot(word):
    """((I0, Q0), (I1, Q1)) of a pilot store word."""
    values = [sign_extend(word >> position, 16) for position in (0, 16, 32, 48)]
    return (values[0], values[1]), (values[2], values[3])


# Twiddle table

def twiddle_word(cosine, sine):
    """Table word from signed 12-bit C (bits 11:0) and S (bits 27:16)."""
    return (cosine & 0xFFF) | ((sine & 0xFFF) << 16)


def twiddle_table():
    """The 512 quarter-wave words that software loads."""
    words = []
    for t in range(TABLE_WORDS):
        angle = 2 * math.pi * t / 2048
        cosine = min(2047, math.floor(2048 * math.cos(angle) + 0.5))
        sine = min(2047, math.floor(2048 * math.sin(angle) + 0.5))
        words.append(twiddle_word(cosine, sine))
    return words


def twiddle_factor(k, table):
    """(Wr, Wi) for table index k (0 to 1023) by the quadrant rule, 13-bit."""
    if k < TABLE_WORDS:
        word = table[k]
        return sign_extend(word, 12), -sign_extend(word >> 16, 12)
    word = table[k - TABLE_WORDS]
    return -sign_extend(word >> 16, 12), -sign_extend(word, 12)


# FFT lane

def butterfly(a, b, shift, w):
    """One radix-2 DIF butterfly; returns (upper, lower, saturated)."""
    upper_re, flag0 = saturate((a[0] + b[0]) >> shift, 16)
    upper_im, flag1 = saturate((a[1] + b[1]) >> shift, 16)
    diff_re, flag2 = saturate((a[0] - b[0]) >> shift, 16)
    diff_im, flag3 = saturate((a[1] - b[1]) >> shift, 16)

    product_re = diff_re * w[0] - diff_im * w[1]
    product_im = diff_re * w[1] + diff_im * w[0]
    lower_re, flag4 = saturate(convergent_shift(product_re, 11), 16)
    lower_im, flag5 = saturate(convergent_shift(product_im, 11), 16)

    saturated = flag0 or flag1 or flag2 or flag3 or flag4 or flag5
    return (upper_re, upper_im), (lower_re, lower_im), saturated


def pass_shift(scale, p):
    """Shift of pass p from an FFT_SCALE value."""
    return (scale >> (2 * p)) & 3


def fft_lane_index_order(samples, log2n, scale, twiddle):
    """Run every pass in place; returns (values by index, saturated).

    The result is what the bank pair holds after the last pass, so index
    bit_reverse(f, log2n) holds bin f.
    """
    if not 7 <= log2n <= 11:
        raise ValueError(f"log2n {log2n} outside 7 to 11")
    size = 1 << log2n
    if len(samples) != size:
        raise ValueError(f"{len(samples)} samples for N = {size}")
    for value in samples:
        for part in value:
            if not -32768 <= part <= 32767:
                raise ValueError(f"sample component {part} is not 16-bit signed")

    factors = [twiddle_factor(k, twiddle) for k in range(2 * TABLE_WORDS)]
    data = [tuple(value) for value in samples]
    saturated = False

    for p in range(log2n):
        shift = pass_shift(scale, p)
        span = size >> (p + 1)
        step = p + 11 - log2n
        for base in range(0, size, 2 * span):
            for j in range(span):
                i = base + j
                upper, lower, flag = butterfly(data[i], data[i + span], shift, factors[j << step])
                data[i] = upper
                data[i + span] = lower
                saturated = saturated or flag

    return data, saturated


def fft_lane(samples, log2n, scale, twiddle):
    """One lane: returns the bins in natural order and whether anything saturated."""
    data, saturated = fft_lane_index_order(samples, log2n, scale, twiddle)
    return [data[bit_reverse(f, log2n)] for f in range(1 << log2n)], saturated


# Symbol settings

def default_coefficients(taps):
    """Reset values of INTERP_COEF as [3][taps]: linear between taps jm and jm + 1."""
    if not 2 <= taps <= 4:
        raise ValueError(f"taps {taps} outside 2 to 4")
    centre = (taps - 1) // 2
    pairs = ((1024, 0), (683, 341), (341, 683))
    coef = [[0] * taps for _ in range(3)]
    for r, (near, far) in enumerate(pairs):
        coef[r][centre] = near
        coef[r][centre + 1] = far
    return coef


@dataclass
class Settings:
    """Register settings captured into a symbol context at the start tag."""
    log2n: int = 11
    scale: int = 0x155555
    segments: int = 3
    seg_carriers: int = 432
    carrier_offset: int = 0
    csi_shift: int = 20
    coef: list | None = None


def band_size(settings):
    """Number of carriers K in the selected band."""
    return settings.segments * settings.seg_carriers + 1


def last_pilot_address(settings):
    """Highest pilot store address A of the band."""
    return (band_size(settings) - 1) // 3


def carrier_bin(k, settings):
    """FFT bin of carrier k, with the band centre on the carrier offset."""
    size = 1 << settings.log2n
    centre = (band_size(settings) - 1) // 2
    return (k - centre + settings.carrier_offset) % size


def carrier_location(k, settings):
    """(bin, bank, word) that the re-indexer reads for carrier k."""
    bin_index = carrier_bin(k, settings)
    index = bit_reverse(bin_index, settings.log2n)
    return bin_index, parity(bin_index), index >> 1


def pilot_carriers(settings, pilot_offset):
    """Carriers k of the scattered pilots of a symbol, in sweep order."""
    return list(range(3 * pilot_offset, band_size(settings), 12))


def pilot_sweep(settings, pilot_offset):
    """(bin, bank, word) of each pilot read in the pilot sweep, in order."""
    return [carrier_location(k, settings) for k in pilot_carriers(settings, pilot_offset)]


def carrier_sweep(settings):
    """(bin, bank, word) of each carrier read in the carrier sweep, k = 0 to K-1."""
    return [carrier_location(k, settings) for k in range(band_size(settings))]


def check_settings(settings, taps):
    """Raise ValueError for a setting that the registers would refuse."""
    if not 7 <= settings.log2n <= 11:
        raise ValueError(f"log2n {settings.log2n} outside 7 to 11")
    if not 0 <= settings.scale < (1 << 22):
        raise ValueError(f"scale {settings.scale:#x} wider than 22 bits")
    if not 1 <= settings.segments <= 3:
        raise ValueError(f"segments {settings.segments} outside 1 to 3")
    if not 1 <= settings.seg_carriers <= 432:
        raise ValueError(f"seg_carriers {settings.seg_carriers} outside 1 to 432")
    if not -1024 <= settings.carrier_offset <= 1023:
        raise ValueError(f"carrier_offset {settings.carrier_offset} is not 11-bit signed")
    if not 0 <= settings.csi_shift <= 31:
        raise ValueError(f"csi_shift {settings.csi_shift} outside 0 to 31")
    if settings.coef is not None:
        if len(settings.coef) != 3 or any(len(row) != taps for row in settings.coef):
            raise ValueError(f"coef must be [3][{taps}]")
        for row in settings.coef:
            for value in row:
                if not -2048 <= value <= 2047:
                    raise ValueError(f"coefficient {value} is not 12-bit signed")


# Carrier map

def carrier_map_entry(carrier_map, k):
    """(pilot sign, class) of carrier k from the 512-word carrier map."""
    nibble = (carrier_map[k >> 2] >> (4 * (k & 3))) & 0xF
    return nibble >> 3, nibble & 0x7


def build_carrier_map(entries):
    """512 map words from a list of (pilot sign, class), one per carrier k."""
    if len(entries) > 4 * MAP_WORDS:
        raise ValueError("more than 2,048 carriers")
    words = [0] * MAP_WORDS
    for k, (sign, cls) in enumerate(entries):
        nibble = ((sign & 1) << 3) | (cls & 0x7)
        words[k >> 2] |= nibble << (4 * (k & 3))
    return words


# Estimator and combiner

def derotate(y, sign):
    """Pilot estimate E from bin y: (3y + 2) >>> 2 per component, negated for sign 1."""
    estimate = tuple((3 * part + 2) >> 2 for part in y)
    if sign:
        estimate = tuple(-part for part in estimate)
    return estimate


def interpolation_addresses(k, taps, last_address):
    """Pilot store addresses used for carrier k, clamped to 0 .. last_address."""
    m = k // 3
    centre = (taps - 1) // 2
    return [min(max(m - centre + j, 0), last_address) for j in range(taps)]


def interpolate(estimates, weights):
    """Interpolated estimate H and saturation from tap estimates and c[r][*]."""
    sum_re = 0
    sum_im = 0
    for estimate, weight in zip(estimates, weights):
        sum_re += weight * estimate[0]
        sum_im += weight * estimate[1]
    value_re, flag_re = saturate((sum_re + 512) >> 10, 16)
    value_im, flag_im = saturate((sum_im + 512) >> 10, 16)
    return (value_re, value_im), flag_re or flag_im


def combine(y0, y1, h0, h1, csi_shift):
    """Maximal-ratio combining; returns (Z, csi, saturated) with Z = (I, Q)."""
    product_re = h0[0] * y0[0] + h0[1] * y0[1] + h1[0] * y1[0] + h1[1] * y1[1]
    product_im = h0[0] * y0[1] - h0[1] * y0[0] + h1[0] * y1[1] - h1[1] * y1[0]
    power = h0[0] ** 2 + h0[1] ** 2 + h1[0] ** 2 + h1[1] ** 2
    csi = min(CSI_MAX, power >> csi_shift)

    if power == 0:
        return (0, 0), csi, False

    # normalize CSI to 12 bits, then one reciprocal per carrier
    leading = 33 - power.bit_length()
    mantissa = ((power << leading) >> 21) & 0xFFF
    reciprocal = (1 << 23) // mantissa
    rounding = 1 << (32 - leading)
    shift = 33 - leading
    value_re, flag_re = saturate((product_re * reciprocal + rounding) >> shift, OUTPUT_BITS)
    value_im, flag_im = saturate((product_im * reciprocal + rounding) >> shift, OUTPUT_BITS)
    return (value_re, value_im), csi, flag_re or flag_im


# Symbol processing

DEFINED_WITHOUT_ESTIMATE = ~((1 << 40) - 1) & ((1 << 64) - 1)
ALL_BITS = (1 << 64) - 1


@dataclass
class SymbolResult:
    """Output of one symbol.

    masks[n] has a 0 for each bit of words[n] that depends on a pilot store
    address never written since the Demodulator was created (I, Q and CSI).
    sat_out covers only carriers whose bits are all defined, and
    sat_out_defined is False when some carrier was masked. bins holds each
    branch's FFT bins in natural order, and refreshed the four refresh flags
    after the symbol.
    """
    words: list
    masks: list
    pilot_offset: int
    sat_fft: bool
    sat_out: bool
    sat_out_defined: bool = True
    bins: list = field(default_factory=list)
    refreshed: list = field(default_factory=list)


class Demodulator:
    """Symbol-level state of the block: pilot offset, refresh flags, pilot store.

    pilot_store holds 512 entries, each a 64-bit word or None when never
    written. refresh_flags holds the four flags. symbols counts the symbols
    started since the last core reset (SYMBOLS 15:0).
    """

    def __init__(self, taps=2, twiddle=None, carrier_map=None):
        if not 2 <= taps <= 4:
            raise ValueError(f"taps {taps} outside 2 to 4")
        self.taps = taps
        self.twiddle = list(twiddle) if twiddle is not None else twiddle_table()
        self.carrier_map = list(carrier_map) if carrier_map is not None else [0] * MAP_WORDS
        self.pilot_store = [None] * STORE_WORDS
        self.core_reset()

    def core_reset(self):
        """rst_n: clears flags, offset sequence, request and settings memory; keeps the store."""
        self.refresh_flags = [False] * 4
        self.next_pilot_offset = 0
        self.pending_pilot_offset = None
        self.previous_settings = None
        self.symbols = 0
        self.last_pilot_offset = 0

    def enable(self):
        """CTRL.ENABLE from 0 to 1: clears the refresh flags."""
        self.refresh_flags = [False] * 4

    def request_pilot_offset(self, p):
        """A PILOT_OFFSET write: the next symbol takes offset p and clears the flags."""
        self.pending_pilot_offset = p & 3

    def run_symbol(self, settings, window):
        """Process one window of N s_axis_tdata words."""
        check_settings(settings, self.taps)
        size = 1 << settings.log2n
        if len(window) != size:
            raise ValueError(f"window of {len(window)} words for N = {size}")

        branch0 = []
        branch1 = []
        for word in window:
            i0, q0, i1, q1 = unpack_sample(word)
            branch0.append((i0, q0))
            branch1.append((i1, q1))

        bins0, flag0 = fft_lane(branch0, settings.log2n, settings.scale, self.twiddle)
        bins1, flag1 = fft_lane(branch1, settings.log2n, settings.scale, self.twiddle)

        result = self.demodulate_bins(settings, bins0, bins1)
        result.sat_fft = flag0 or flag1
        return result

    def start_symbol(self, settings):
        """Take the symbol's pilot offset and clear the flags where a rule says so."""
        if self.pending_pilot_offset is not None:
            offset = self.pending_pilot_offset
            self.pending_pilot_offset = None
            self.refresh_flags = [False] * 4
        else:
            offset = self.next_pilot_offset
        self.next_pilot_offset = (offset + 1) & 3

        # stored estimates fit only symbols of the same band and scale
        estimate_settings = (settings.log2n, settings.scale, settings.segments, settings.seg_carriers,
                             settings.carrier_offset)
        if self.previous_settings is not None and estimate_settings != self.previous_settings:
            self.refresh_flags = [False] * 4
        self.previous_settings = estimate_settings

        self.symbols = (self.symbols + 1) & 0xFFFF
        self.last_pilot_offset = offset
        return offset

    def demodulate_bins(self, settings, bins0, bins1):
        """Start a symbol from both branches' bins in natural order (no FFT)."""
        check_settings(settings, self.taps)
        coef = settings.coef if settings.coef is not None else default_coefficients(self.taps)
        offset = self.start_symbol(settings)
        count = band_size(settings)
        last_address = last_pilot_address(settings)

        # pilot sweep
        for k in pilot_carriers(settings, offset):
            bin_index = carrier_bin(k, settings)
            sign, _ = carrier_map_entry(self.carrier_map, k)
            estimate0 = derotate(bins0[bin_index], sign)
            estimate1 = derotate(bins1[bin_index], sign)
            self.pilot_store[k // 3] = pack_pilot(estimate0, estimate1)
        self.refresh_flags[offset] = True

        # carrier sweep
        words = []
        masks = []
        sat_out = False
        defined_everywhere = True
        for k in range(count):
            addresses = interpolation_addresses(k, self.taps, last_address)
            known = all(self.pilot_store[a] is not None for a in addresses)
            mark = any(not self.refresh_flags[a & 3] for a in addresses)

            taps0 = []
            taps1 = []
            for a in addresses:
                stored = self.pilot_store[a]
                estimate0, estimate1 = unpack_pilot(stored) if stored is not None else ((0, 0), (0, 0))
                taps0.append(estimate0)
                taps1.append(estimate1)
            weights = coef[k % 3]
            h0, _ = interpolate(taps0, weights)
            h1, _ = interpolate(taps1, weights)

            bin_index = carrier_bin(k, settings)
            z, csi, flag = combine(bins0[bin_index], bins1[bin_index], h0, h1, settings.csi_shift)
            _, cls = carrier_map_entry(self.carrier_map, k)
            pilot = k % 12 == 3 * offset

            words.append(pack_output(z[0], z[1], csi, k, cls, pilot, mark))
            if known:
                masks.append(ALL_BITS)
                sat_out = sat_out or flag
            else:
                masks.append(DEFINED_WITHOUT_ESTIMATE)
                defined_everywhere = False

        return SymbolResult(
            words=words,
            masks=masks,
            pilot_offset=offset,
            sat_fft=False,
            sat_out=sat_out,
            sat_out_defined=defined_everywhere,
            bins=[bins0, bins1],
            refreshed=list(self.refresh_flags),
        )


# Memory test

MemorySram = namedtuple("MemorySram", "name words bits two_port")
StuckBit = namedtuple("StuckBit", "sram word bit value")
MemoryTestResult = namedtuple("MemoryTestResult",
                              "cycles ctrl result failed first_sram first_word first_operation")

# Numbered as in MBIST_RESULT
MEMORY_TEST_SRAMS = (
    MemorySram("sample FIFO", 512, 64, False),
    MemorySram("twiddle table", 512, 32, False),
    MemorySram("carrier map", 512, 16, False),
    MemorySram("pilot store", 512, 64, False),
    MemorySram("lane 0 bank 0", 1024, 32, True),
    MemorySram("lane 0 bank 1", 1024, 32, True),
    MemorySram("lane 1 bank 0", 1024, 32, True),
    MemorySram("lane 1 bank 1", 1024, 32, True),
)
MEMORY_TEST_ADDRESSES = 1024

# March C-: (direction, operations), each operation a read or write of background value 0 or 1
MARCH_ELEMENTS = (
    (1, (("w", 0),)),
    (1, (("r", 0), ("w", 1))),
    (1, (("r", 1), ("w", 0))),
    (-1, (("r", 0), ("w", 1))),
    (-1, (("r", 1), ("w", 0))),
    (1, (("r", 0),)),
)

# Core edges from the start to the first operation, and from the last operation to BUSY falling
MEMORY_TEST_LEAD = 2
MEMORY_TEST_TAIL = 4

MBIST_BUSY = 1 << 0
MBIST_DONE = 1 << 1
MBIST_FAIL = 1 << 2


def background_word(checkerboard, value, address, bits):
    """Word that a march write of `value` leaves at `address`."""
    ones = (1 << bits) - 1
    word = ones if value else 0
    if checkerboard:
        even_bits = ones // 3
        word ^= even_bits if address & 1 else even_bits << 1
    return word


def read_ahead_address(direction, address, words):
    """Word that a bank's port A reads while port B writes `address`, or None after the last."""
    following = address + direction
    if 0 <= following < words:
        return following
    return None


def march_operations():
    """Every operation of a test in order: (checkerboard, direction, address, kind, value, read value).

    The read value is the one that the element reads, or None in an element without a read.
    """
    for checkerboard in (False, True):
        for direction, steps in MARCH_ELEMENTS:
            read_value = next((value for kind, value in steps if kind == "r"), None)
            order = range(MEMORY_TEST_ADDRESSES)
            if direction < 0:
                order = reversed(order)
            for address in order:
                for kind, value in steps:
                    yield checkerboard, direction, address, kind, value, read_value


def memory_test(stuck=()):
    """Run March C- with the solid and checkerboard backgrounds over the eight SRAMs.

    `stuck` lists StuckBit faults: every read of that word returns that bit at
    that value. Returns the cycles from the start edge to BUSY falling, the
    final MBIST_CTRL and MBIST_RESULT, the fail flags, the first failing SRAM
    and word, and the operation (from 0) in which that failure was read.
    """
    memories = [[None] * sram.words for sram in MEMORY_TEST_SRAMS]
    failed = 0
    first = None
    operation = 0

    def read(number, word):
        data = memories[number][word]
        for fault in stuck:
            if fault.sram == number and fault.word == word:
                data = (data & ~(1 << fault.bit)) | (fault.value << fault.bit)
        return data

    for checkerboard, direction, address, kind, value, read_value in march_operations():
        reads = []
        for number, sram in enumerate(MEMORY_TEST_SRAMS):
            if address >= sram.words:
                continue
            if kind == "r":
                reads.append((number, address, value))
                continue
            memories[number][address] = background_word(checkerboard, value, address, sram.bits)
            if sram.two_port and read_value is not None:
                ahead = read_ahead_address(direction, address, sram.words)
                if ahead is not None:
                    reads.append((number, ahead, read_value))
        for number, word, expected in reads:
            bits = MEMORY_TEST_SRAMS[number].bits
            if read(number, word) != background_word(checkerboard, expected, word, bits):
                failed |= 1 << number
                if first is None:
                    first = (number, word, operation)
        operation += 1

    cycles = MEMORY_TEST_LEAD + (operation - 1) + MEMORY_TEST_TAIL
    ctrl = MBIST_DONE | (MBIST_FAIL if failed else 0)
    if first is None:
        return MemoryTestResult(cycles, ctrl, 0, 0, None, None, None)
    number, word, at = first
    result = failed | (number << 8) | (word << 16)
    return MemoryTestResult(cycles, ctrl, result, failed, number, word, at)


def memory_test_contents(number, operations=None):
    """Words that SRAM `number` holds after the first `operations` operations of a test (all by
    default), None where the test has not written."""
    sram = MEMORY_TEST_SRAMS[number]
    words = [None] * sram.words
    schedule = march_operations()
    if operations is not None:
        schedule = itertools.islice(schedule, operations)
    for checkerboard, _, address, kind, value, _ in schedule:
        if kind == "w" and address < sram.words:
            words[address] = background_word(checkerboard, value, address, sram.bits)
    return words
