"""Bit-exact reference model of Minicoy-ICE: arithmetic, ingest and memory words."""

from rsqrt_table import table as rsqrt_seed_table

CARRIERS = 4
ANTENNAS = 4
SUBBANDS_PER_CARRIER = 18
SUBBANDS = CARRIERS * SUBBANDS_PER_CARRIER
MAX_WIDTH = 273
SUBBAND_PRBS = 16
SYMBOLS = 16

# A complex value is an (I, Q) tuple, and a Hermitian matrix is the list of
# its ten lower-triangle entries in this order.
ENTRIES = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (3, 0), (3, 1), (3, 2), (3, 3)]
ENTRY_INDEX = {pair: index for index, pair in enumerate(ENTRIES)}
DIAGONAL = [ENTRY_INDEX[(i, i)] for i in range(ANTENNAS)]

IDENTITY_GAIN = 1024
IDENTITY_SHIFT = 10

COUNTER_ADDRESSES = {
    "TONES_KEPT": 0x040,
    "TONES_DROPPED": 0x044,
    "CLOSES_FULL": 0x048,
    "CLOSES_SHORT": 0x04C,
    "OCCASIONS_CUT": 0x050,
    "DEAD_PIVOTS": 0x054,
    "ZERO_SUBBANDS": 0x058,
    "FACTORS": 0x05C,
    "PRBS_WHITENED": 0x060,
    "IDENTITY_PRBS": 0x064,
    "EST_TAG_ERRORS": 0x068,
}

ADDRESS_CTRL = 0x004
ADDRESS_WEIGHTS = 0x008
ADDRESS_CARRIER = [0x010, 0x014, 0x018, 0x01C]
ADDRESS_STATUS = 0x020

BANK_COVARIANCE = 0
BANK_FACTOR = 2


# Rounding and saturation

def rnd(x, shift):
    if shift == 0:
        return x
    magnitude = (abs(x) + (1 << (shift - 1))) >> shift
    return -magnitude if x < 0 else magnitude


def clamp(x, low, high):
    return max(low, min(high, x))


def sat16(x):
    return clamp(x, -32767, 32767)


def sat12(x):
    return clamp(x, -2048, 2047)


def rnd_c(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


def sat16_c(value):
    return (sat16(value[0]), sat16(value[1]))


def mul_c(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def mul_conj_c(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def scale_c(value, factor):
    return (value[0] * factor, value[1] * factor)


def add_c(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub_c(a, b):
    return (a[0] - b[0], a[1] - b[1])


def bit_len(x):
    return x.bit_length() if x >= 0 else (-x - 1).bit_length()


# Covariance sums

def zero_matrix():
    return [(0, 0)] * len(ENTRIES)


def accumulate_tone(sums, samples):
    return [add_c(sums[index], mul_conj_c(samples[i], samples[j]))
            for index, (i, j) in enumerate(ENTRIES)]


# Averaging

def k_factor(prbs):
    return ((1 << 17) + prbs) // (2 * prbs)


def scale_sums(sums, prbs):
    k = k_factor(prbs)
    return [rnd_c(scale_c(entry, k), 4) for entry in sums]


def widen(mantissas, exponent):
    return [(m[0] << exponent, m[1] << exponent) for m in mantissas]


def average_4x1(scaled, stored, shift):
    if stored is None:
        return list(scaled)
    return [add_c(old, rnd_c(sub_c(new, old), shift)) for new, old in zip(scaled, stored)]


def average_2x2_first(scaled, stored, shift):
    if stored is None:
        return list(scaled)
    return [add_c(sub_c(old, rnd_c(old, shift)), rnd_c(new, shift))
            for new, old in zip(scaled, stored)]


def average_2x2_second(scaled, stored, shift, first_averaged):
    if first_averaged:
        return [add_c(old, rnd_c(new, shift)) for new, old in zip(scaled, stored)]
    return [add_c(old, new) for new, old in zip(scaled, stored)]


# Block normalization and shrinking

def normalize(matrix):
    longest = max(bit_len(part) for entry in matrix for part in entry)
    exponent = max(0, longest - 15)
    mantissas = [sat16_c(rnd_c(entry, exponent)) for entry in matrix]
    return mantissas, exponent


def shrink(mantissas, rho):
    shrunk = []
    for index, entry in enumerate(mantissas):
        if index in DIAGONAL:
            shrunk.append(entry)
        else:
            shrunk.append(rnd_c(scale_c(entry, 256 - rho), 8))
    return shrunk


# Reciprocal square root

RSQRT_TABLE = rsqrt_seed_table()


def rsqrt(pivot, seeds=RSQRT_TABLE):
    assert 16 <= pivot <= 32767
    k = 0
    while pivot * 4 ** k < 1 << 14:
        k += 1
    q = pivot * 4 ** k
    y0 = seeds[q >> 10]
    t1 = rnd(y0 * y0, 14)
    t2 = rnd(q * t1, 16)
    t3 = 3 * (1 << 14) - t2
    y1 = rnd(y0 * t3, 15)
    return min(rnd(y1, 5 - k), 32767)


# Inverse Cholesky factor

class Factor:
    """Lower-triangle W (Q10), whitening shift and pivot flags of a subband."""

    def __init__(self, entries, shift, dead_mask, zero):
        self.entries = entries
        self.shift = shift
        self.dead_mask = dead_mask
        self.zero = zero

    def dead_count(self):
        return bin(self.dead_mask).count("1")

    def w(self, i, j):
        return self.entries[ENTRY_INDEX[(i, j)]]


def identity_factor(zero):
    entries = [(IDENTITY_GAIN, 0) if index in DIAGONAL else (0, 0) for index in range(len(ENTRIES))]
    return Factor(entries, IDENTITY_SHIFT, 0, zero)


def factor_shift(largest_diagonal, exponent):
    shift = 14 - largest_diagonal.bit_length()
    if (6 + exponent - shift) % 2:
        shift -= 1
    return shift


def align(mantissas, shift):
    if shift >= 0:
        return [sat16_c(scale_c(entry, 1 << shift)) for entry in mantissas]
    return [sat16_c(rnd_c(entry, -shift)) for entry in mantissas]


def cholesky_columns(a, floor):
    """Returns the strictly lower entries of L (Q14), keyed (i, j), and v_j (Q10)."""
    lower = {}
    inverse_pivots = []
    for j in range(ANTENNAS):
        energy = sum(lower[(j, k)][0] ** 2 + lower[(j, k)][1] ** 2 for k in range(j))
        pivot = sat16(rnd((a[ENTRY_INDEX[(j, j)]][0] << 14) - energy, 14))
        inverse = 0 if pivot < floor else rsqrt(pivot)
        inverse_pivots.append(inverse)
        for i in range(j + 1, ANTENNAS):
            total = scale_c(a[ENTRY_INDEX[(i, j)]], 1 << 14)
            for k in range(j):
                total = sub_c(total, mul_conj_c(lower[(i, k)], lower[(j, k)]))
            u = sat16_c(rnd_c(total, 14))
            lower[(i, j)] = sat16_c(rnd_c(scale_c(u, inverse), 10))
    return lower, inverse_pivots


def invert_lower(lower, inverse_pivots):
    w = {}
    for i in range(ANTENNAS):
        w[(i, i)] = (inverse_pivots[i], 0)
        for j in range(i):
            total = (0, 0)
            for k in range(j, i):
                total = add_c(total, mul_c(lower[(i, k)], w[(k, j)]))
            u = sat16_c(rnd_c(total, 14))
            w[(i, j)] = sat16_c(rnd_c(scale_c(u, -inverse_pivots[i]), 10))
    return [w[pair] for pair in ENTRIES]


def factorize(shrunk, exponent, gain):
    largest = max(shrunk[index][0] for index in DIAGONAL)
    if largest <= 0:
        return identity_factor(zero=True)

    shift = factor_shift(largest, exponent)
    a = align(shrunk, shift)
    t = 6 + exponent - shift
    floor = max(a[index][0] for index in DIAGONAL) >> 8

    lower, inverse_pivots = cholesky_columns(a, floor)
    entries = invert_lower(lower, inverse_pivots)
    dead_mask = sum(1 << j for j, inverse in enumerate(inverse_pivots) if inverse == 0)
    whitening_shift = clamp(10 + t // 2 - gain, 0, 63)
    return Factor(entries, whitening_shift, dead_mask, zero=False)


# Whitening

def whiten_column(factor, column):
    outputs = []
    for i in range(ANTENNAS):
        total = (0, 0)
        for j in range(i + 1):
            total = add_c(total, mul_c(factor.w(i, j), column[j]))
        outputs.append((sat12(rnd(total[0], factor.shift)), sat12(rnd(total[1], factor.shift))))
    return outputs


def whiten_prb(factor, columns):
    if factor is None:
        factor = identity_factor(zero=False)
    return [whiten_column(factor, column) for column in columns]


# Memory words

def pack_entry(entry):
    return (entry[0] & 0xFFFF) | ((entry[1] & 0xFFFF) << 16)


def matrix_words(entries, last_word):
    """Six words of a subband as {(bank offset, k): word}."""
    words = {}
    for k in range(3):
        words[(0, k)] = pack_entry(entries[2 * k]) | (pack_entry(entries[2 * k + 1]) << 32)
    for k in range(2):
        words[(1, k)] = pack_entry(entries[6 + 2 * k]) | (pack_entry(entries[7 + 2 * k]) << 32)
    words[(1, 2)] = last_word
    return words


def covariance_words(mantissas, exponent):
    return matrix_words(mantissas, exponent)


def factor_words(factor):
    last = factor.shift | (factor.dead_mask << 8) | (int(factor.zero) << 12)
    return matrix_words(factor.entries, last)


def unpack_entry(value):
    def signed16(x):
        return x - 0x10000 if x & 0x8000 else x
    return (signed16(value & 0xFFFF), signed16((value >> 16) & 0xFFFF))


def read_matrix(memory, base_bank, subband):
    entries = []
    for bank, count, first in ((base_bank, 3, 0), (base_bank + 1, 2, 6)):
        for k in range(count):
            word = memory[(bank, 3 * subband + k)]
            entries.append(unpack_entry(word & 0xFFFFFFFF))
            entries.append(unpack_entry(word >> 32))
    last = memory[(base_bank + 1, 3 * subband + 2)]
    return entries, last


# Engine

class Config:
    """The set of registers that the APB domain copies to the engine."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = {ADDRESS_CTRL: 0, ADDRESS_WEIGHTS: 0}
        for address in ADDRESS_CARRIER:
            self.registers[address] = 0

    def write(self, address, data):
        if address in self.registers:
            self.registers[address] = data & 0xFFFFFFFF

    def armed(self, carrier):
        return bool((self.registers[ADDRESS_CTRL] >> carrier) & 1)

    def average_shift(self):
        return self.registers[ADDRESS_WEIGHTS] & 0x7

    def rho(self):
        return (self.registers[ADDRESS_WEIGHTS] >> 8) & 0xFF

    def gain(self):
        return (self.registers[ADDRESS_WEIGHTS] >> 16) & 0xF

    def carrier(self, carrier):
        value = self.registers[ADDRESS_CARRIER[carrier]]
        return {
            "width": min(value & 0x1FF, MAX_WIDTH),
            "pattern_2x2": bool((value >> 9) & 1),
            "symbol": (value >> 10) & 0xF,
            "offset": (value >> 16) & 0xF,
        }


class SubbandState:
    def __init__(self):
        self.average_valid = False
        self.step = False
        self.first_averaged = False
        self.factor_valid = False
        self.epoch = 0
        self.factor = None


class Close:
    def __init__(self, carrier, subband, prbs, pattern_2x2, second, full, sums):
        self.carrier = carrier
        self.subband = subband
        self.prbs = prbs
        self.pattern_2x2 = pattern_2x2
        self.second = second
        self.full = full
        self.sums = sums


class Engine:
    """Per-subband state, bank contents and counters of the compute domain."""

    def __init__(self, config):
        self.config = config
        self.memory = {}
        self.reset()

    def reset(self):
        self.state = [SubbandState() for _ in range(SUBBANDS)]
        self.counters = {name: 0 for name in COUNTER_ADDRESSES}
        self.history = [[self.snapshot(subband)] for subband in range(SUBBANDS)]

    def snapshot(self, subband):
        state = self.state[subband]
        factor = state.factor if state.factor_valid else None
        return (state.epoch, factor)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def write_words(self, base_bank, subband, words):
        for (bank_offset, k), word in words.items():
            self.memory[(base_bank + bank_offset, 3 * subband + k)] = word

    def stored_average(self, subband):
        entries, last = read_matrix(self.memory, BANK_COVARIANCE, subband)
        return widen(entries, last & 0x3F)

    def close(self, event):
        state = self.state[event.subband]
        shift = self.config.average_shift()

        if not event.full or (event.pattern_2x2 and event.second and not state.step):
            self.count("CLOSES_SHORT")
            if event.pattern_2x2:
                state.step = False
            return

        scaled = scale_sums(event.sums, event.prbs)
        stored = self.stored_average(event.subband) if state.average_valid else None
        if not event.pattern_2x2:
            matrix = average_4x1(scaled, stored, shift)
        elif not event.second:
            matrix = average_2x2_first(scaled, stored, shift)
        else:
            stored = self.stored_average(event.subband)
            matrix = average_2x2_second(scaled, stored, shift, state.first_averaged)

        mantissas, exponent = normalize(matrix)
        self.write_words(BANK_COVARIANCE, event.subband, covariance_words(mantissas, exponent))
        self.count("CLOSES_FULL")

        if event.pattern_2x2 and not event.second:
            state.step = True
            state.first_averaged = state.average_valid
            state.average_valid = False
            return

        state.average_valid = True
        state.step = False
        factor = factorize(shrink(mantissas, self.config.rho()), exponent, self.config.gain())
        self.write_words(BANK_FACTOR, event.subband, factor_words(factor))
        state.factor = factor
        state.factor_valid = True
        state.epoch ^= 1
        self.count("FACTORS")
        self.count("DEAD_PIVOTS", factor.dead_count())
        if factor.zero:
            self.count("ZERO_SUBBANDS")
        self.history[event.subband].append(self.snapshot(event.subband))


# Ingest

class CarrierIngest:
    """Occasion tracking of one carrier: kept tones, closes and cuts."""

    def __init__(self, carrier):
        self.carrier = carrier
        self.phase = "idle"

    def start(self, settings, symbol):
        self.settings = settings
        self.symbol = symbol
        self.second = False
        self.width = settings["width"]
        self.subbands = -(-self.width // SUBBAND_PRBS)
        self.begin_symbol()

    def begin_symbol(self):
        self.next_close = 0
        self.tones = 0
        self.sums = zero_matrix()
        self.phase = "symbol"

    def prbs(self, band):
        return min(SUBBAND_PRBS, self.width - SUBBAND_PRBS * band)

    def threshold(self, band):
        return min(192 * (band + 1), 12 * self.width)

    def expected_tones(self, band):
        return (2 if self.settings["pattern_2x2"] else 4) * self.prbs(band)

    def keeps(self, subcarrier):
        if subcarrier >= 12 * self.width:
            return False
        position = subcarrier % 12
        offset = self.settings["offset"]
        if self.settings["pattern_2x2"]:
            return position in (offset, offset + 1)
        return offset <= position <= offset + 3

    def close_band(self):
        band = self.next_close
        event = Close(self.carrier, self.carrier * SUBBANDS_PER_CARRIER + band, self.prbs(band),
                      self.settings["pattern_2x2"], self.second,
                      self.tones == self.expected_tones(band), self.sums)
        self.next_close += 1
        self.tones = 0
        self.sums = zero_matrix()
        return event

    def finish_symbol(self):
        if self.settings["pattern_2x2"] and not self.second:
            self.phase = "between"
        else:
            self.phase = "idle"

    def cut(self, engine):
        if self.phase != "idle":
            engine.count("OCCASIONS_CUT")
            self.phase = "idle"

    def receive(self, config, engine, symbol, subcarrier, samples):
        """Takes one RE. Returns the close it causes, or None."""
        if self.phase == "between":
            second_symbol = (self.settings["symbol"] + 1) % SYMBOLS
            if symbol == self.settings["symbol"]:
                return None
            if symbol == second_symbol and subcarrier == 0:
                self.symbol = second_symbol
                self.second = True
                self.begin_symbol()
            else:
                self.cut(engine)

        if self.phase == "symbol" and symbol != self.symbol:
            self.cut(engine)

        if self.phase == "idle":
            settings = config.carrier(self.carrier)
            if (not config.armed(self.carrier) or settings["width"] == 0
                    or symbol != settings["symbol"] or subcarrier != 0):
                return None
            self.start(settings, symbol)

        event = None
        if self.next_close < self.subbands and subcarrier >= self.threshold(self.next_close):
            event = self.close_band()

        # A tone beyond the lowest open subband is not kept, so that subband closes short.
        band = subcarrier // 12 // SUBBAND_PRBS
        if self.keeps(subcarrier) and band == self.next_close:
            self.sums = accumulate_tone(self.sums, samples)
            self.tones += 1
            engine.count("TONES_KEPT")

        if self.next_close == self.subbands:
            self.finish_symbol()
        return event


class Ingest:
    def __init__(self):
        self.carriers = [CarrierIngest(carrier) for carrier in range(CARRIERS)]

    def receive(self, config, engine, carrier, symbol, subcarrier, samples):
        event = self.carriers[carrier].receive(config, engine, symbol, subcarrier, samples)
        if event is not None:
            engine.close(event)

    def cut_all(self, engine):
        for carrier in self.carriers:
            carrier.cut(engine)

    def reset(self):
        for carrier in self.carriers:
            carrier.phase = "idle"


class Block:
    """The block as seen from its ports, without cycle timing."""

    def __init__(self):
        self.config = Config()
        self.engine = Engine(self.config)
        self.ingest = Ingest()

    def apb_write(self, address, data):
        self.config.write(address, data)

    def fft(self, carrier, symbol, subcarrier, samples):
        self.ingest.receive(self.config, self.engine, carrier, symbol, subcarrier, samples)

    def reset_compute(self):
        self.ingest.reset()
        self.engine.reset()

    def reset_apb(self):
        self.ingest.cut_all(self.engine)
        self.config.reset()
