import functools
import math

import numpy as np

LANES = 4
CHANNELS = 32
BINS = 32
HARMONICS = 16
ROWS = 16
COLUMNS = 32
DIRECTIONS = ROWS * COLUMNS
SLOTS = 16
FRAME_WORDS = CHANNELS * BINS
EQUALIZER_ENTRIES = BINS * 4

ACCUMULATOR_BITS = 37
GROUP_POWER_BITS = 34
U32_MAX = 0xFFFFFFFF

ID_VALUE = 0x53484220
SHIFTS_RESET = 0x080F0C0F

IRQ_FRAME = 1
IRQ_ERROR = 2
IRQ_MISSED = 4


# ROUNDING AND SATURATION

def rhe(x, s):
    if s == 0:
        return x
    half = 1 << (s - 1)
    quotient = x >> s
    remainder = x & ((1 << s) - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def sat16(x):
    if isinstance(x, np.ndarray):
        return np.clip(x, -32768, 32767)
    return max(-32768, min(32767, x))


def satu32(x):
    if isinstance(x, np.ndarray):
        return np.clip(x, 0, U32_MAX)
    return max(0, min(U32_MAX, x))


def check_signed(values, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise OverflowError(f"{what} leaves {bits}-bit signed range")


def round_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return -magnitude if value < 0 else magnitude


def signed16(half_word):
    half_word &= 0xFFFF
    return half_word - 0x10000 if half_word & 0x8000 else half_word


def pack_complex(real, imaginary):
    return (real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)


def unpack_complex(word):
    return signed16(word), signed16(word >> 16)


def order(n):
    return math.isqrt(n)


def group_count(bin_count, lanes=LANES):
    return -(-bin_count // lanes)


# HARMONIC TABLES

CONSTANT_VALUES = {
    "S1": math.sqrt(3),
    "S2": math.sqrt(5 / 4),
    "S3": math.sqrt(7 / 6),
    "D0": math.sqrt(3),
    "D1": math.sqrt(5),
    "D2": math.sqrt(7),
    "A20": math.sqrt(15 / 4),
    "B20": math.sqrt(5 / 4),
    "A30": math.sqrt(35 / 9),
    "B30": math.sqrt(28 / 27),
    "A31": math.sqrt(35 / 8),
    "B31": math.sqrt(21 / 24),
}


@functools.lru_cache(maxsize=None)
def _tables():
    step = math.radians(11.25)
    colatitudes = [(e + 0.5) * step for e in range(ROWS)]
    cos_t = tuple(round_away(math.cos(angle) * 2**15) for angle in colatitudes)
    sin_t = tuple(round_away(math.sin(angle) * 2**15) for angle in colatitudes)
    az = tuple(round_away(math.cos(2 * math.pi * i / 32) * 2**14) for i in range(32))
    q00 = round_away(2**15 / math.sqrt(4 * math.pi))
    constants = tuple((name, round_away(value * 2**13)) for name, value in CONSTANT_VALUES.items())
    return cos_t, sin_t, az, q00, constants


def tables():
    cos_t, sin_t, az, q00, constants = _tables()
    result = {"COS_T": list(cos_t), "SIN_T": list(sin_t), "AZ": list(az), "Q00": q00}
    result.update(dict(constants))
    return result


def mul15(p, q):
    return sat16(rhe(p * q, 15))


def mac13(k1, u, k2, w):
    return sat16(rhe(k1 * u - k2 * w, 13))


@functools.lru_cache(maxsize=None)
def _legendre_row(e):
    t = tables()
    x = t["COS_T"][e]
    s = t["SIN_T"][e]

    q00 = t["Q00"]
    q10 = mac13(t["D0"], mul15(x, q00), 0, 0)
    q11 = mac13(t["S1"], mul15(s, q00), 0, 0)
    q20 = mac13(t["A20"], mul15(x, q10), t["B20"], q00)
    q21 = mac13(t["D1"], mul15(x, q11), 0, 0)
    q22 = mac13(t["S2"], mul15(s, q11), 0, 0)
    q30 = mac13(t["A30"], mul15(x, q20), t["B30"], q10)
    q31 = mac13(t["A31"], mul15(x, q21), t["B31"], q11)
    q32 = mac13(t["D2"], mul15(x, q22), 0, 0)
    q33 = mac13(t["S3"], mul15(s, q22), 0, 0)

    return ((0, 0, q00), (1, 0, q10), (1, 1, q11), (2, 0, q20), (2, 1, q21),
            (2, 2, q22), (3, 0, q30), (3, 1, q31), (3, 2, q32), (3, 3, q33))


def legendre_row(e):
    return {(l, m): value for l, m, value in _legendre_row(e)}


def harmonic(n, d):
    row, column = divmod(d, COLUMNS)
    l = order(n)
    m = n - l * l - l
    q = legendre_row(row)[(l, abs(m))]
    az = tables()["AZ"]
    if m == 0:
        factor = 16384
    elif m > 0:
        factor = az[(m * column) % 32]
    else:
        factor = az[(-m * column - 8) % 32]
    return sat16(rhe(q * factor, 14))


@functools.lru_cache(maxsize=None)
def _harmonic_table():
    table = np.array([[harmonic(n, d) for n in range(HARMONICS)] for d in range(DIRECTIONS)],
                     dtype=np.int64)
    table.setflags(write=False)
    return table


def harmonic_table():
    return _harmonic_table()


# FRAME DATAPATH

def decode_frame(words):
    if len(words) != FRAME_WORDS:
        raise ValueError(f"a frame has {FRAME_WORDS} words, got {len(words)}")
    raw = np.array([word & U32_MAX for word in words], dtype=np.int64).reshape(CHANNELS, BINS)
    real = raw & 0xFFFF
    imaginary = (raw >> 16) & 0xFFFF
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imaginary = np.where(imaginary >= 0x8000, imaginary - 0x10000, imaginary)
    return real, imaginary


def _matrix_array(matrix):
    values = np.array(matrix, dtype=np.int64)
    if values.shape != (HARMONICS * CHANNELS,):
        raise ValueError("the matrix has 512 words")
    check_signed(values, 16, "matrix word")
    return values.reshape(HARMONICS, CHANNELS)


def _accumulate(weights, samples, what):
    # every partial sum in range
    products = weights[:, :, None] * samples[None, :, :]
    partial = np.cumsum(products, axis=1)
    check_signed(partial, ACCUMULATOR_BITS, what)
    return partial[:, -1, :]


def project(frame, matrix, bins, bin_count, proj_shift, lanes=LANES):
    real, imaginary = decode_frame(frame)
    weights = _matrix_array(matrix)
    slots = group_count(bin_count, lanes) * lanes
    selected = [bins[k] for k in range(slots)]

    acc_real = _accumulate(weights, real[:, selected], "projection accumulator")
    acc_imaginary = _accumulate(weights, imaginary[:, selected], "projection accumulator")
    c_real = sat16(rhe(acc_real, proj_shift))
    c_imaginary = sat16(rhe(acc_imaginary, proj_shift))

    return [[(int(c_real[n, k]), int(c_imaginary[n, k])) for n in range(HARMONICS)]
            for k in range(slots)]


def equalize(coefficients, equalizer, bins, eq_shift):
    result = []
    for k, row in enumerate(coefficients):
        equalized = []
        for n, (a, b) in enumerate(row):
            c, d = equalizer[bins[k] * 4 + order(n)]
            equalized.append((sat16(rhe(a * c - b * d, eq_shift)),
                              sat16(rhe(a * d + b * c, eq_shift))))
        result.append(equalized)
    return result


def beams(coefficients, steer_shift):
    table = harmonic_table()
    c_real = np.array([[c[0] for c in row] for row in coefficients], dtype=np.int64).T
    c_imaginary = np.array([[c[1] for c in row] for row in coefficients], dtype=np.int64).T
    check_signed(c_real, 16, "coefficient")
    check_signed(c_imaginary, 16, "coefficient")

    acc_real = _accumulate(table, c_real, "steering accumulator")
    acc_imaginary = _accumulate(table, c_imaginary, "steering accumulator")
    return sat16(rhe(acc_real, steer_shift)), sat16(rhe(acc_imaginary, steer_shift))


def steer(coefficients, bin_count, steer_shift, power_shift, lanes=LANES):
    b_real, b_imaginary = beams(coefficients, steer_shift)
    lane_power = b_real * b_real + b_imaginary * b_imaginary

    increments = []
    for group in range(group_count(bin_count, lanes)):
        active = range(group * lanes, min((group + 1) * lanes, bin_count))
        power = lane_power[:, list(active)].sum(axis=1)
        if power.max() >= 1 << GROUP_POWER_BITS:
            raise OverflowError("group power leaves 34 bits")
        increments.append([int(v) for v in satu32(rhe(power, power_shift))])
    return increments


def integrate(map_words, increments, first_write):
    words = list(map_words)
    for group, values in enumerate(increments):
        if group == 0 and first_write:
            words = list(values)
        else:
            words = [satu32(word + value) for word, value in zip(words, values)]
    return words


# BINARY32 READOUT

def to_float(u):
    u &= U32_MAX
    if u == 0:
        return 0
    exponent = u.bit_length() - 1
    if exponent <= 23:
        mantissa = u << (23 - exponent)
    else:
        mantissa = rhe(u, exponent - 23)
        if mantissa >> 24:
            mantissa >>= 1
            exponent += 1
    return ((127 + exponent) << 23) | (mantissa & 0x7FFFFF)


# STREAM FRAMING

class StreamFramer:
    def __init__(self):
        self.discarding = True
        self.words = []

    def push(self, data, last, enable=True):
        if self.discarding:
            if last:
                self.discarding = False
            return None, False

        self.words.append(data & U32_MAX)
        if len(self.words) < FRAME_WORDS:
            if last:
                self.words = []
                return None, True
            return None, False

        frame = self.words
        self.words = []
        if not last:
            self.discarding = True
            return None, True
        return (frame if enable else None), False


def frames_from_stream(stream):
    framer = StreamFramer()
    kept = []
    errors = 0
    for entry in stream:
        frame, error = framer.push(*entry)
        errors += error
        if frame is not None:
            kept.append(frame)
    return kept, errors


# MEMORY TEST

MBIST_CTRL = 0x0C0
MBIST_STATUS = 0x0C4
MBIST_RESULT = 0x0E0
MBIST_CYCLES = 38922
ENTRY_CYCLES = 2
COUNTER_WORDS = 512
BACKGROUNDS = 7
MASK_ELEMENT = 6

# SRAM k: instance, words, bits
SRAMS = (("u_spec_a", 512, 64), ("u_spec_b", 512, 64), ("u_matrix", 512, 16),
         ("u_equalizer", 64, 64), ("u_coef_0", 64, 64), ("u_coef_1", 64, 64),
         ("u_map", 512, 32))

U64 = (1 << 64) - 1


def background(number, width):
    if number == 0:
        return 0
    return sum(((i >> (number - 1)) & 1) << i for i in range(width))


# Elements as (background, element, down, operations), an operation being (write, data, mask)
# with the mask None for a read, whose data is the expected word.
@functools.lru_cache(maxsize=None)
def march_elements(width):
    full = (1 << width) - 1
    elements = []
    for number in range(BACKGROUNDS):
        d = background(number, width)
        inverse = d ^ full
        elements += [
            (number, 0, False, ((True, d, full),)),
            (number, 1, False, ((False, d, None), (True, inverse, full))),
            (number, 2, False, ((False, inverse, None), (True, d, full))),
            (number, 3, True, ((False, d, None), (True, inverse, full))),
            (number, 4, True, ((False, inverse, None), (True, d, full))),
            (number, 5, False, ((False, d, None),)),
        ]
    c = background(6, width)
    k = background(1, width)
    elements.append((BACKGROUNDS - 1, MASK_ELEMENT, False, (
        (True, c ^ full, k), (False, c ^ k, None),
        (True, c ^ full, k ^ full), (False, c ^ full, None),
        (True, c, k ^ full), (False, c ^ k, None))))
    return tuple(elements)


def operation_cycles():
    return sum(COUNTER_WORDS * len(operations) for _, _, _, operations in march_elements(1))


def final_word(width):
    return background(6, width) ^ background(1, width)


def splitmix64(x):
    z = (x + 0x9E3779B97F4A7C15) & U64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & U64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & U64
    return z ^ (z >> 31)


def seeded_contents(seed, words, width):
    full = (1 << width) - 1
    return [splitmix64((seed + word) & U64) & full for word in range(words)]


def contents_digest(cells):
    digest = 0
    for cell in cells:
        digest = splitmix64(digest ^ cell)
    return digest


# SRAM FAULTS
# A fault names a cell (word, bit) and, for coupling and decoder faults, a second cell or word
# (other_word, other_bit). The start contents are the given words with the fault's state rule
# applied (stuck cells and forced victims). Every write applies the mask, then the cell rule of
# the fault to each selected word, then its coupling rule, then its state rule.
#
#   SA0, SA1        cell (word, bit) holds 0 (1) from the start and after every write
#   TF_RISE         a write that would take cell (word, bit) from 0 to 1 leaves it at 0
#   TF_FALL         a write that would take cell (word, bit) from 1 to 0 leaves it at 1
#   AF_OTHER        address word selects word other_word in place of its own, which keeps its
#                   start value
#   AF_TWO          address word selects words word and other_word: a write writes both, a read
#                   returns the AND of both
#   CF_INV          a write that takes aggressor (word, bit) to state (1 rising, 0 falling)
#                   inverts victim (other_word, other_bit), other_word != word
#   CF_ID           as CF_INV, but the victim is set to value
#   CF_ST           while the aggressor holds state the victim holds value: it is set to value
#                   at the start and after every write that leaves the aggressor at state,
#                   other_word != word
#   CF_ST_WORD      as CF_ST with aggressor and victim in one word
#   MASK_SA0        bit-write mask bit `bit` is 0 in every write, so bit `bit` of every word
#                   keeps its start value
#   MASK_SA1        mask bit `bit` is 1 in every write, so a masked bit is written
#   DRDF            a read of word `word` while cell (word, bit) holds value returns the stored
#                   word and leaves the cell at the other value (deceptive read destructive)
FAULT_KINDS = ("NONE", "SA0", "SA1", "TF_RISE", "TF_FALL", "AF_OTHER", "AF_TWO", "CF_INV",
               "CF_ID", "CF_ST", "CF_ST_WORD", "MASK_SA0", "MASK_SA1", "DRDF")
CLAIMED_KINDS = FAULT_KINDS[1:13]


class Fault:
    def __init__(self, kind, word=0, bit=0, other_word=0, other_bit=0, state=0, value=0):
        if kind not in FAULT_KINDS:
            raise ValueError(f"no fault kind {kind}")
        self.kind = kind
        self.word = word
        self.bit = bit
        self.other_word = other_word
        self.other_bit = other_bit
        self.state = state
        self.value = value

    @property
    def code(self):
        return FAULT_KINDS.index(self.kind)

    def fields(self):
        return [self.code, self.word, self.bit, self.other_word, self.other_bit, self.state,
                self.value]

    def __repr__(self):
        return (f"Fault({self.kind}, word {self.word}, bit {self.bit}, other {self.other_word}:"
                f"{self.other_bit}, state {self.state}, value {self.value})")


class Memory:
    def __init__(self, words, width, contents=None, fault=None):
        self.words = words
        self.width = width
        self.full = (1 << width) - 1
        self.cells = [0] * words if contents is None else [word & self.full for word in contents]
        if len(self.cells) != words:
            raise ValueError(f"{words} words of contents, got {len(self.cells)}")
        self.fault = fault or Fault("NONE")
        self._settle()

    def _bit(self, word, bit):
        return (self.cells[word] >> bit) & 1

    def _set(self, word, bit, value):
        self.cells[word] = (self.cells[word] & ~(1 << bit)) | (value << bit)

    def _select(self, address):
        fault = self.fault
        if address == fault.word and fault.kind == "AF_OTHER":
            return (fault.other_word,)
        if address == fault.word and fault.kind == "AF_TWO":
            return (fault.word, fault.other_word)
        return (address,)

    def _settle(self):
        fault = self.fault
        if fault.kind in ("SA0", "SA1"):
            self._set(fault.word, fault.bit, int(fault.kind == "SA1"))
        elif fault.kind in ("CF_ST", "CF_ST_WORD"):
            if self._bit(fault.word, fault.bit) == fault.state:
                self._set(fault.other_word, fault.other_bit, fault.value)

    def write(self, address, data, mask):
        fault = self.fault
        if fault.kind == "MASK_SA0":
            mask &= ~(1 << fault.bit)
        elif fault.kind == "MASK_SA1":
            mask |= 1 << fault.bit
        for word in self._select(address):
            old = self.cells[word]
            new = ((old & ~mask) | (data & mask)) & self.full
            if word == fault.word:
                before = (old >> fault.bit) & 1
                after = (new >> fault.bit) & 1
                if fault.kind == "TF_RISE" and before == 0 and after == 1:
                    new &= ~(1 << fault.bit)
                elif fault.kind == "TF_FALL" and before == 1 and after == 0:
                    new |= 1 << fault.bit
            self.cells[word] = new
            if word == fault.word and fault.kind in ("CF_INV", "CF_ID"):
                before = (old >> fault.bit) & 1
                after = (new >> fault.bit) & 1
                if before != after and after == fault.state:
                    victim = self._bit(fault.other_word, fault.other_bit)
                    forced = victim ^ 1 if fault.kind == "CF_INV" else fault.value
                    self._set(fault.other_word, fault.other_bit, forced)
        self._settle()

    def read(self, address):
        value = self.full
        for word in self._select(address):
            value &= self.cells[word]
        fault = self.fault
        if fault.kind == "DRDF" and address == fault.word:
            if self._bit(fault.word, fault.bit) == fault.value:
                self._set(fault.word, fault.bit, fault.value ^ 1)
        return value


class TestRecord:
    def __init__(self, cycle, word, background_number, bit, element):
        self.cycle = cycle
        self.word = word
        self.background = background_number
        self.bit = bit
        self.element = element

    @property
    def result(self):
        return self.word | (self.background << 12) | (self.bit << 16) | (self.element << 24)


def lowest_bit(value):
    return (value & -value).bit_length() - 1


# One SRAM through the whole test. Cycles count operation slots of the shared word counter, so
# they compare across SRAMs. Returns the first failing read or None.
def test_memory(memory, elements=None):
    first = None
    cycle = 0
    for number, element, down, operations in elements or march_elements(memory.width):
        for position in range(COUNTER_WORDS):
            word = COUNTER_WORDS - 1 - position if down else position
            for write, data, mask in operations:
                if word < memory.words:
                    if write:
                        memory.write(word, data, mask)
                    else:
                        difference = memory.read(word) ^ data
                        if difference and first is None:
                            first = TestRecord(cycle, word, number, lowest_bit(difference), element)
                cycle += 1
    return first


class TestOutcome:
    def __init__(self, records, memories):
        self.records = records
        self.memories = memories
        self.fail = sum(1 << k for k, record in enumerate(records) if record is not None)
        failed = [(record.cycle, k) for k, record in enumerate(records) if record is not None]
        self.first = min(failed)[1] if failed else 0

    @property
    def status(self):
        return 0x2 | (self.fail << 8) | (self.first << 16)

    @property
    def results(self):
        return [0 if record is None else record.result for record in self.records]


def memory_test(memories, elements_for=None):
    records = []
    for memory in memories:
        elements = elements_for(memory.width) if elements_for else None
        records.append(test_memory(memory, elements))
    return TestOutcome(records, memories)


# BLOCK

class Beamformer:
    def __init__(self, lanes=LANES):
        if lanes not in (2, 4):
            raise ValueError("LANES is 2 or 4")
        self.lanes = lanes
        self.matrix = [0] * (HARMONICS * CHANNELS)
        self.equalizer = [(4096, 0)] * EQUALIZER_ENTRIES
        self.map = [0] * DIRECTIONS
        self.spectra = [[0] * 512, [0] * 512]
        self.coefficients = [[0] * 64, [0] * 64]
        self.sram_faults = [None] * len(SRAMS)
        self.irq_status = 0
        self.irq_enable = 0
        self.testing = False
        self.reset()

    # A core reset stops a test in progress and leaves every SRAM unknown (None)
    def reset(self):
        if self.testing:
            self.map = [None] * DIRECTIONS
            self.matrix = [None] * (HARMONICS * CHANNELS)
            self.equalizer = [None] * EQUALIZER_ENTRIES
            self.spectra = [[None] * 512, [None] * 512]
            self.coefficients = [[None] * 64, [None] * 64]
        self.testing = False
        self.test_done = False
        self.test_elapsed = 0
        self.test_outcome = None
        self.processing = False
        self.kept_halves = 0
        self.held = False
        self.enable = False
        self.hold_enable = False
        self.bin_count = 16
        self.bins = list(range(SLOTS))
        self.set_shifts(SHIFTS_RESET)
        self.period = 1
        self.frame_index = 0
        self.frames = 0
        self.errors = 0
        self.framer = StreamFramer()

    def fabric_reset(self):
        self.irq_status = 0
        self.irq_enable = 0

    # One fabric_clk cycle of IRQ_STATUS. MISSED takes FRAME as it was at the start of the cycle,
    # and an event in the cycle of a clearing write keeps its bit set.
    def fabric_cycle(self, frame_event=False, error_event=False, clear=0):
        missed = frame_event and self.irq_status & IRQ_FRAME
        status = self.irq_status & ~clear & (IRQ_FRAME | IRQ_ERROR | IRQ_MISSED)
        if frame_event:
            status |= IRQ_FRAME
        if error_event:
            status |= IRQ_ERROR
        if missed:
            status |= IRQ_MISSED
        self.irq_status = status

    @property
    def shifts(self):
        return (self.proj_shift | (self.eq_shift << 8) | (self.steer_shift << 16)
                | (self.power_shift << 24))

    def set_shifts(self, value):
        proj = value & 0x1F
        eq = (value >> 8) & 0x1F
        steer = (value >> 16) & 0x1F
        power = (value >> 24) & 0x1F
        if not (8 <= proj <= 23 and 8 <= eq <= 23 and 8 <= steer <= 23 and power <= 15):
            return False
        self.proj_shift, self.eq_shift, self.steer_shift, self.power_shift = proj, eq, steer, power
        return True

    def run_frame(self, words):
        first_write = self.frame_index == 0
        coefficients = project(words, self.matrix, self.bins, self.bin_count, self.proj_shift,
                               self.lanes)
        equalized = equalize(coefficients, self.equalizer, self.bins, self.eq_shift)
        increments = steer(equalized, self.bin_count, self.steer_shift, self.power_shift,
                           self.lanes)
        self.map = integrate(self.map, increments, first_write)

        # a PERIOD lowered below the frames already run ends the period at once
        self.frame_index += 1
        period_ended = self.frame_index >= self.period
        if period_ended:
            self.frame_index = 0
            self.fabric_cycle(frame_event=True)
        self.frames = (self.frames + 1) & 0xFFFF
        return list(self.map), period_ended

    def receive(self, stream):
        results = []
        for data, last in stream:
            if self.testing:
                continue
            frame, error = self.framer.push(data, last, self.enable)
            if error:
                self.errors = (self.errors + 1) & 0xFFFF
                self.fabric_cycle(error_event=True)
            if frame is not None:
                results.append(self.run_frame(frame))
        return results

    # HOST ACCESS

    def host_read(self, address):
        if address & 3:
            return False, 0
        if self.testing and 0x0800 <= address < 0x1A00:
            return False, 0
        if 0x0800 <= address < 0x1000:
            word = self.map[(address - 0x0800) >> 2]
            return True, None if word is None else to_float(word)
        if 0x1000 <= address < 0x1800 and self.matrix[(address - 0x1000) >> 2] is None:
            return True, None
        if 0x1800 <= address < 0x1A00 and self.equalizer[(address - 0x1800) >> 2] is None:
            return True, None
        if MBIST_RESULT <= address < MBIST_RESULT + 4 * len(SRAMS):
            return True, self.test_results()[(address - MBIST_RESULT) >> 2]
        if 0x1000 <= address < 0x1800:
            return True, self.matrix[(address - 0x1000) >> 2] & 0xFFFF
        if 0x1800 <= address < 0x1A00:
            return True, pack_complex(*self.equalizer[(address - 0x1800) >> 2])
        if 0x0040 <= address < 0x0080:
            return True, self.bins[(address - 0x0040) >> 2]
        registers = {
            0x000: ID_VALUE,
            0x004: int(self.enable) | (int(self.hold_enable) << 1),
            0x008: 0,
            0x00C: self.bin_count,
            0x010: self.shifts,
            0x014: self.period,
            0x018: 0,
            0x01C: self.frames | (self.errors << 16),
            0x080: self.irq_status,
            0x084: self.irq_enable,
            MBIST_CTRL: 0,
            MBIST_STATUS: self.test_status(),
        }
        if address in registers:
            return True, registers[address]
        return False, 0

    def host_write(self, address, data):
        data &= U32_MAX
        if address & 3:
            return False
        if self.testing and 0x0800 <= address < 0x1A00:
            return False
        if address == MBIST_CTRL:
            return self.start_memory_test() if data & 1 else True
        if address == 0x004 and self.testing and data & 1:
            return False
        if address == 0x018:
            self.held = False
            return True
        if 0x1000 <= address < 0x1800:
            self.matrix[(address - 0x1000) >> 2] = signed16(data)
            return True
        if 0x1800 <= address < 0x1A00:
            self.equalizer[(address - 0x1800) >> 2] = unpack_complex(data)
            return True
        if 0x0040 <= address < 0x0080:
            self.bins[(address - 0x0040) >> 2] = data & 0x1F
            return True
        if address == 0x004:
            self.enable = bool(data & 1)
            self.hold_enable = bool(data & 2)
            return True
        if address == 0x00C:
            if not 1 <= data & 0x1F <= 16:
                return False
            self.bin_count = data & 0x1F
            return True
        if address == 0x010:
            return self.set_shifts(data)
        if address == 0x014:
            if not 1 <= data & 0x1FF <= 256:
                return False
            self.period = data & 0x1FF
            return True
        if address == 0x080:
            self.fabric_cycle(clear=data)
            return True
        if address == 0x084:
            self.irq_enable = data & 3
            return True
        return address in (0x000, 0x008, 0x01C, MBIST_STATUS) or (
            MBIST_RESULT <= address < MBIST_RESULT + 4 * len(SRAMS))

    # MEMORY TEST REGISTERS

    def sram_contents(self, k):
        if k in (0, 1):
            words = self.spectra[k]
        elif k == 2:
            words = [None if word is None else word & 0xFFFF for word in self.matrix]
        elif k == 3:
            words = []
            for word in range(64):
                low, high = self.equalizer[2 * word], self.equalizer[2 * word + 1]
                if low is None or high is None:
                    words.append(None)
                else:
                    words.append(pack_complex(*low) | (pack_complex(*high) << 32))
        elif k in (4, 5):
            words = self.coefficients[k - 4]
        else:
            words = self.map
        return [0 if word is None else word for word in words]

    def store_sram(self, k, cells):
        if k in (0, 1):
            self.spectra[k] = list(cells)
        elif k == 2:
            self.matrix = [signed16(cell) for cell in cells]
        elif k == 3:
            self.equalizer = [unpack_complex(cells[entry // 2] >> (32 * (entry % 2)))
                              for entry in range(EQUALIZER_ENTRIES)]
        elif k in (4, 5):
            self.coefficients[k - 4] = list(cells)
        else:
            self.map = list(cells)

    def start_memory_test(self):
        if self.enable or self.processing or self.kept_halves or self.testing:
            return False
        memories = [Memory(words, width, self.sram_contents(k), self.sram_faults[k])
                    for k, (_, words, width) in enumerate(SRAMS)]
        self.test_outcome = memory_test(memories)
        self.testing = True
        self.test_done = False
        self.test_elapsed = 0
        self.held = False
        self.frame_index = 0
        self.framer = StreamFramer()
        return True

    # The read in operation slot t has its result recorded t + 10 cycles after the start, the
    # last one in the test's last cycle.
    def core_cycles(self, count):
        if not self.testing:
            return
        self.test_elapsed += count
        if self.test_elapsed >= MBIST_CYCLES:
            self.testing = False
            self.test_done = True
            for k, memory in enumerate(self.test_outcome.memories):
                self.store_sram(k, memory.cells)

    def visible_records(self):
        if self.test_outcome is None:
            return [None] * len(SRAMS)
        horizon = self.test_elapsed - (MBIST_CYCLES - operation_cycles())
        return [record if record is not None and (self.test_done or record.cycle < horizon)
                else None for record in self.test_outcome.records]

    def test_status(self):
        records = self.visible_records()
        failed = [(record.cycle, k) for k, record in enumerate(records) if record is not None]
        fail = sum(1 << k for _, k in failed)
        first = min(failed)[1] if failed else 0
        return int(self.testing) | (int(self.test_done) << 1) | (fail << 8) | (first << 16)

    def test_results(self):
        return [0 if record is None else record.result for record in self.visible_records()]
