# =============================================================================
#  demod_model.py        Bit-exact reference model of the tile demodulator
# =============================================================================

import math

# -----------------------------------------------------------------------------
#  Constants
# -----------------------------------------------------------------------------

FFT_SIZE        = 1024
CYCLIC_PREFIX   = 128
SYMBOL_SAMPLES  = 1152
SYMBOL_CYCLES   = 10800
CAPTURE_LIMIT   = 10796
EXTRA_LIMIT     = 10798
MISSING_LIMIT   = 16200
ANTENNAS        = 4
BUFFERS         = 4
STAGES          = 5
USERS           = 64
TILE_POSITIONS  = 12
MAP_ENTRIES     = 256
PILOT_PAIRS     = ((0, 3), (8, 11))
SUM_BITS        = 24

EVENT_NONE           = 0
EVENT_LOST_SAMPLE    = 1
EVENT_EXTRA_SAMPLE   = 2
EVENT_MISSING_STROBE = 3
EVENT_EARLY_STROBE   = 4
EVENT_LATE_STROBE    = 5
EVENT_BACKPRESSURE   = 6

# -----------------------------------------------------------------------------
#  Integer helpers
# -----------------------------------------------------------------------------


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def norm16(value):
    return value ^ (value >> 15)


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_iq(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def digit_reverse(index):
    """Reverse the five base-4 digits of a 10-bit index."""
    result = 0
    for _ in range(5):
        result = (result << 2) | (index & 3)
        index >>= 2
    return result


# -----------------------------------------------------------------------------
#  Complex multiply and rounding
# -----------------------------------------------------------------------------


def cmul4(x, w):
    xr, xi = x
    wr, wi = w
    return xr * wr - xi * wi, xr * wi + xi * wr


def cmul3(x, w):
    xr, xi = x
    wr, wi = w
    common = wr * (xr + xi)
    return common - xi * (wr + wi), common + xr * (wi - wr)


def round_mul(x, w, mults=4):
    product_r, product_i = (cmul3 if mults == 3 else cmul4)(x, w)
    return sat16((product_r + (1 << 14)) >> 15), sat16((product_i + (1 << 14)) >> 15)


# -----------------------------------------------------------------------------
#  Twiddle table, octant folded
# -----------------------------------------------------------------------------

TWIDDLE_COS = [round(32767 * math.cos(2 * math.pi * k / FFT_SIZE)) for k in range(129)]
TWIDDLE_SIN = [round(32767 * math.sin(2 * math.pi * k / FFT_SIZE)) for k in range(129)]


def twiddle(exponent):
    """W^e as (wr, wi) = (cos, -sin) of 2 pi e / 1024."""
    octant = (exponent >> 7) & 7
    r = exponent & 127
    c, s = TWIDDLE_COS[r], TWIDDLE_SIN[r]
    cm, sm = TWIDDLE_COS[128 - r], TWIDDLE_SIN[128 - r]
    cos_sin = (
        (c, s), (sm, cm), (-s, c), (-cm, sm),
        (-c, -s), (-sm, -cm), (s, -c), (cm, -sm),
    )[octant]
    return cos_sin[0], -cos_sin[1]


# -----------------------------------------------------------------------------
#  Block floating point and radix-4 FFT
# -----------------------------------------------------------------------------


def block_bits(words):
    code = 0
    for i, q in words:
        code |= norm16(i) | norm16(q)
    return code.bit_length()


def stage_shift(bits):
    return max(0, bits - 12)


def radix4_atom(x):
    (ar, ai), (br, bi), (cr, ci), (dr, di) = x
    return (
        (sat16(ar + br + cr + dr), sat16(ai + bi + ci + di)),
        (sat16(ar + bi - cr - di), sat16(ai - br - ci + dr)),
        (sat16(ar - br + cr - dr), sat16(ai - bi + ci - di)),
        (sat16(ar - bi - cr + di), sat16(ai + br - ci - dr)),
    )


def capture_memory(useful):
    """Buffer contents after capture: useful sample u at address digit_reverse(u)."""
    memory = [(0, 0)] * FFT_SIZE
    for u, sample in enumerate(useful):
        memory[digit_reverse(u)] = sample
    return memory


def fft(memory, mults=4):
    """In-place transform of a digit-reversed buffer.

    Returns the buffer in natural order, the block exponent and the five
    stage shifts. The buffer holds DFT / 2^exponent. Each stage shifts its
    inputs as they are read (input scaling, as in the paper on the
    ring-structured reconfigurable FFT/IFFT processor, section 2.5).
    """
    memory = list(memory)
    shifts = []
    bits = block_bits(memory)
    for stage in range(STAGES):
        shift = stage_shift(bits)
        shifts.append(shift)
        quarter = 4 ** stage
        span = 4 * quarter
        step = 4 ** (STAGES - 1 - stage)
        for group in range(0, FFT_SIZE, span):
            for j in range(quarter):
                addresses = [group + j + m * quarter for m in range(4)]
                inputs = []
                for m, address in enumerate(addresses):
                    i, q = memory[address]
                    inputs.append(round_mul((i >> shift, q >> shift), twiddle(m * j * step), mults))
                for address, value in zip(addresses, radix4_atom(inputs)):
                    memory[address] = value
        bits = block_bits(memory)
    return memory, sum(shifts), shifts


def transform_symbol(samples, mults=4):
    """Capture (cyclic prefix dropped) and transform one 1,152-sample symbol."""
    useful = [unpack_iq(word) for word in samples[CYCLIC_PREFIX:SYMBOL_SAMPLES]]
    memory, exponent, _ = fft(capture_memory(useful), mults)
    return memory, exponent


# -----------------------------------------------------------------------------
#  Gather in the partition
# -----------------------------------------------------------------------------


def gather(memory, buffer_exponent, slot_exponent, bin_index, phasor_word, mults=4):
    shift = max(0, slot_exponent - buffer_exponent)
    i, q = memory[bin_index]
    phasor = unpack_iq(phasor_word)
    result = round_mul((i >> shift, q >> shift), phasor, mults)
    return pack_iq(*result)


# -----------------------------------------------------------------------------
#  Phasor generator
# -----------------------------------------------------------------------------

COARSE_COS = [round(32767 * math.cos(2 * math.pi * (64 * k + 32) / 65536)) for k in range(128)]
COARSE_SIN = [round(32767 * math.sin(2 * math.pi * (64 * k + 32) / 65536)) for k in range(128)]
FINE_STEP = 6434


def subcarrier(bin_index):
    return bin_index if bin_index < 512 else bin_index - FFT_SIZE


def phase_word(slope, bin_index):
    return (slope * subcarrier(bin_index)) & 0xFFFF


def rotation(word):
    """(cos, sin) of 2 pi word / 65536 in Q1.15, from the coarse table and a fine step."""
    octant = word >> 13
    r = word & 0x1FFF
    if octant & 1:
        r = 8191 - r
    index = r >> 6
    d = (r & 63) - 32
    coarse_c, coarse_s = COARSE_COS[index], COARSE_SIN[index]
    c = coarse_c - ((d * coarse_s * FINE_STEP + (1 << 25)) >> 26)
    s = coarse_s + ((d * coarse_c * FINE_STEP + (1 << 25)) >> 26)
    c = min(max(c, -32767), 32767)
    s = min(max(s, -32767), 32767)
    return (
        (c, s), (s, c), (-s, c), (-c, s),
        (-c, -s), (-s, -c), (s, -c), (c, -s),
    )[octant]


def correction_phasor(slope, bin_index):
    """gth_phasor word {cos, -sin}: the bin is rotated by exp(-j phi)."""
    c, s = rotation(phase_word(slope, bin_index))
    return pack_iq(c, -s)


# -----------------------------------------------------------------------------
#  Pilots and slopes
# -----------------------------------------------------------------------------


def pilot_correlation(bins):
    """Corner-pilot correlation of one tile; bins[antenna][position] = (i, q)."""
    total_i = 0
    total_q = 0
    for antenna in range(ANTENNAS):
        for first, last in PILOT_PAIRS:
            xr, xi = bins[antenna][first]
            yr, yi = bins[antenna][last]
            total_i += (xr * yr + xi * yi + (1 << 15)) >> 16
            total_q += (xr * yi - xi * yr + (1 << 15)) >> 16
    return total_i, total_q


class User:
    __slots__ = ("slope", "sum_i", "sum_q")

    def __init__(self, slope=0, sum_i=0, sum_q=0):
        self.slope = slope
        self.sum_i = sum_i
        self.sum_q = sum_q

    @classmethod
    def unpack(cls, word):
        return cls(to_signed(word >> 48, 16), to_signed(word >> 24, 24), to_signed(word, 24))

    def pack(self):
        return ((self.slope & 0xFFFF) << 48) | ((self.sum_i & 0xFFFFFF) << 24) | (self.sum_q & 0xFFFFFF)

    def copy(self):
        return User(self.slope, self.sum_i, self.sum_q)

    def accumulate(self, correlation):
        self.sum_i = saturate(self.sum_i + correlation[0], SUM_BITS)
        self.sum_q = saturate(self.sum_q + correlation[1], SUM_BITS)


def slope_step(user, gain):
    if user.sum_i == 0 and user.sum_q == 0:
        return
    magnitude = max(abs(user.sum_i), abs(user.sum_q))
    normalize = max(0, magnitude.bit_length() - 15)
    delta = ((user.sum_q >> normalize) * (gain & 0xFFFF)) >> 16
    user.slope = sat16(user.slope + delta)
    user.sum_i = 0
    user.sum_q = 0


def slope_pass(users, gain):
    for user in users:
        slope_step(user, gain)


# -----------------------------------------------------------------------------
#  Tile tag and slot exponent
# -----------------------------------------------------------------------------


def tile_tag(tile, position, slot_exponent, slot, frame):
    low = (slot_exponent, slot, frame)[position] if position < 3 else 0
    return ((tile & 0xFF) << 8) | ((position & 0xF) << 4) | (low & 0xF)


def slot_exponent(exponents):
    return max(exponents)


def tile_bin(first_bin, position):
    return (first_bin + position % 4) % FFT_SIZE


# -----------------------------------------------------------------------------
#  Stimulus timing
# -----------------------------------------------------------------------------


class Event:
    def __init__(self, kind=EVENT_NONE, antenna=0, symbol=0, value=0):
        self.kind = kind
        self.antenna = antenna
        self.symbol = symbol
        self.value = value


def sample_offset(index):
    return index * 75 // 8


def stimulus(symbols, event, start=0):
    """Strobe cycles and per-antenna (cycle, symbol, index) sample events.

    An extra sample is placed 4 cycles after sample event.value and carries
    index -1. Backpressure does not change the sample timing.
    """
    strobes = []
    samples = [[] for _ in range(ANTENNAS)]
    for symbol in range(symbols):
        due = start + symbol * SYMBOL_CYCLES
        strobe = due
        if event.symbol == symbol:
            if event.kind == EVENT_EARLY_STROBE:
                strobe = due - event.value
            elif event.kind == EVENT_LATE_STROBE:
                strobe = due + event.value
        if not (event.kind == EVENT_MISSING_STROBE and event.symbol == symbol):
            strobes.append(strobe)
        for antenna in range(ANTENNAS):
            hit = event.symbol == symbol and event.antenna == antenna
            for index in range(SYMBOL_SAMPLES):
                cycle = due + sample_offset(index)
                if not (hit and event.kind == EVENT_LOST_SAMPLE and event.value == index):
                    samples[antenna].append((cycle, symbol, index))
                if hit and event.kind == EVENT_EXTRA_SAMPLE and event.value == index:
                    samples[antenna].append((cycle + 4, symbol, -1))
    return strobes, samples


# -----------------------------------------------------------------------------
#  Top symbol accounting
# -----------------------------------------------------------------------------


def count_symbols(strobes, symbols):
    """Symbol number given by the top to each strobe, and the missing symbols.

    A symbol is counted missing once 16,200 cycles pass after the last due
    time with no strobe; the due time then moves on by one period.
    """
    numbers = []
    missing = []
    due = None
    k = 0
    for strobe in strobes:
        if k >= symbols:
            numbers.append(None)
            continue
        if due is not None:
            while k < symbols and strobe - due >= MISSING_LIMIT:
                missing.append(k)
                k += 1
                due += SYMBOL_CYCLES
        if k >= symbols:
            numbers.append(None)
            continue
        numbers.append(k)
        k += 1
        due = strobe
    while k < symbols:
        missing.append(k)
        k += 1
    return numbers, missing


# -----------------------------------------------------------------------------
#  Capture in one partition
# -----------------------------------------------------------------------------

GOOD = "good"
BAD = "bad"


class Capture:
    def __init__(self, symbol, strobe):
        self.symbol = symbol
        self.strobe = strobe
        self.count = 0
        self.useful = []
        self.state = "open"
        self.short = False
        self.extra = False

    @property
    def status(self):
        return GOOD if self.state == "full" and not self.extra else BAD


def capture_antenna(strobes, numbers, samples, words):
    """Apply the capture rules to one antenna's stimulus.

    words(symbol, index) gives the sample word; index -1 is an extra sample.
    Returns {symbol: Capture} for every strobe that the top counted.
    """
    events = [(cycle, 0, symbol, None) for cycle, symbol in zip(strobes, numbers)]
    events += [(cycle, 1, symbol, index) for cycle, symbol, index in samples]
    events.sort(key=lambda event: (event[0], event[1]))

    captures = {}
    current = None
    last = None

    def time_out(cycle):
        if current is not None and current.state == "open" and cycle - current.strobe >= CAPTURE_LIMIT:
            current.state = "short"
            current.short = True

    for cycle, kind, symbol, index in events:
        time_out(cycle)
        if kind == 0:
            if current is not None and current.state == "open":
                current.state = "short"
                current.short = True
            if symbol is None:
                continue
            current = Capture(symbol, cycle)
            last = current
            captures[symbol] = current
            continue

        if current is not None and current.state == "open":
            if current.count >= CYCLIC_PREFIX:
                current.useful.append(words(symbol, index))
            current.count += 1
            if current.count == SYMBOL_SAMPLES:
                current.state = "full"
        elif last is not None and last.state == "full" and cycle - last.strobe < EXTRA_LIMIT:
            last.extra = True
    time_out(float("inf"))
    return captures


# -----------------------------------------------------------------------------
#  Zone sequencer
# -----------------------------------------------------------------------------


class Zone:
    def __init__(self, tiles_per_slot, symbols, gain, tile_map, frame=0, mults=4):
        self.tiles_per_slot = tiles_per_slot
        self.symbols = symbols
        self.gain = gain
        self.tile_map = tile_map
        self.frame = frame
        self.mults = mults


class ZoneResult:
    def __init__(self):
        self.tiles = []
        self.slots = []
        self.buffer_status = {}
        self.exponents = {}
        self.slot_exponents = {}
        self.errors = set()


def run_zone(zone, samples, users, event=None, start=0):
    """Gather one uplink zone; samples[symbol][antenna] holds 1,152 words.

    The users list is updated in place. Tiles are (tag, data) with antenna a
    in data bits 32a+31..32a. Every tile of a gathered slot is issued, so a
    deadline overrun is not modelled.
    """
    event = event or Event()
    result = ZoneResult()
    strobes, sample_events = stimulus(zone.symbols, event, start)
    numbers, missing = count_symbols(strobes, zone.symbols)
    if missing:
        result.errors.add("MISSING_STROBE")

    def words_for(antenna):
        def lookup(symbol, index):
            if index < 0:
                return (0, 0)
            return unpack_iq(samples[symbol][antenna][index])
        return lookup

    captures = []
    for antenna in range(ANTENNAS):
        found = capture_antenna(strobes, numbers, sample_events[antenna], words_for(antenna))
        captures.append(found)
        for capture in found.values():
            if capture.short:
                result.errors.add("SHORT_CAPTURE")
            if capture.extra:
                result.errors.add("EXTRA_SAMPLE")

    for symbol in range(zone.symbols):
        for antenna in range(ANTENNAS):
            capture = captures[antenna].get(symbol)
            result.buffer_status[(antenna, symbol)] = "missing" if capture is None else capture.status

    for slot in range(zone.symbols // 3):
        symbols = range(3 * slot, 3 * slot + 3)
        good = all(result.buffer_status[(a, k)] == GOOD for a in range(ANTENNAS) for k in symbols)
        result.slots.append(good)
        if not good:
            result.errors.add("SLOT_DROPPED")
            continue

        memories = {}
        for k in symbols:
            for a in range(ANTENNAS):
                memory, exponent, _ = fft(capture_memory(captures[a][k].useful), zone.mults)
                memories[(a, k)] = memory
                result.exponents[(a, k)] = exponent
        common = slot_exponent([result.exponents[key] for key in memories])
        result.slot_exponents[slot] = common

        slope_pass(users, zone.gain)

        for tile in range(zone.tiles_per_slot):
            entry = zone.tile_map[tile]
            user = users[entry >> 10]
            first_bin = entry & 0x3FF
            bins = [[None] * TILE_POSITIONS for _ in range(ANTENNAS)]
            for position in range(TILE_POSITIONS):
                k = 3 * slot + position // 4
                bin_index = tile_bin(first_bin, position)
                phasor = correction_phasor(user.slope, bin_index)
                data = 0
                for a in range(ANTENNAS):
                    word = gather(memories[(a, k)], result.exponents[(a, k)], common, bin_index, phasor, zone.mults)
                    bins[a][position] = unpack_iq(word)
                    data |= word << (32 * a)
                tag = tile_tag(tile, position, common, slot, zone.frame)
                result.tiles.append((tag, data))
            user.accumulate(pilot_correlation(bins))
    if len(strobes) > sum(1 for number in numbers if number is not None):
        result.errors.add("EXTRA_STROBE")
    return result
