"""Bit-exact reference model of the Launceston-BWE expander."""

from dataclasses import dataclass, field

PANELS = 8
ELEMENTS = 16
BEAMS_MAX = 16
CODEBOOK_SIZE = 16
TABLE_ENTRIES = 256
WORDS_PER_OUTPUT = 64

MANTISSA_MIN = -2048
MANTISSA_MAX = 2047
EXPONENT_MAX = 15
SHIFT_MAX = 6

TRUNCATE = "truncate"
HALF_EVEN = "half_even"

KIND_HEADER = 0b01
KIND_BEAM = 0b10

# Register addresses
CONTROL = 0x0000
STATUS = 0x0001
INPUT_ERRORS = 0x0002
CODEBOOK_BASE = 0x0010
MAP_BASE = 0x0020
TABLE_BASE = 0x1000

STATUS_ENABLED = 1 << 0
STATUS_DRAINED = 1 << 1
STATUS_REFUSED_WRITE = 1 << 8
STATUS_REFUSED_ENABLE = 1 << 9
STATUS_CAL_HALF_ERROR = 1 << 10


# Twiddle table
def _cosine_table():
    first = [2047, 2008, 1891, 1702, 1447, 1137, 783, 399, 0]
    table = [0] * 32
    for a in range(9):
        table[a] = first[a]
    for a in range(9, 17):
        table[a] = -first[16 - a]
    for a in range(17, 32):
        table[a] = table[32 - a]
    return table


COS = _cosine_table()


def twiddle(angle):
    angle %= 32
    return COS[angle], COS[(angle + 24) % 32]


def angle_at(kx, ky, x, y):
    return (kx * x + 2 * ky * y) % 32


# Field helpers
def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def position_coordinates(position, element):
    col = position % 4
    row = position // 4
    ex = element % 4
    ey = element // 4
    return 4 * col + ex, 4 * row + ey


def table_index(element, frequency_bin):
    return 16 * element + frequency_bin


# Input words
def header_word(exponent, count, frequency_bin, ignored=0):
    word = (KIND_HEADER << 62) | (exponent & 0xF) | ((count & 0x1F) << 4) | ((frequency_bin & 0xF) << 12)
    return word | (ignored & HEADER_IGNORED_MASK)


def beam_word(coef_i, coef_q, index, ignored=0):
    word = (KIND_BEAM << 62) | to_unsigned(coef_i, 12) | (to_unsigned(coef_q, 12) << 12) | ((index & 0xF) << 24)
    return word | (ignored & BEAM_IGNORED_MASK)


HEADER_IGNORED_MASK = ((1 << 62) - 1) & ~0xF1FF
BEAM_IGNORED_MASK = ((1 << 62) - 1) & ~((1 << 28) - 1)


@dataclass
class Beam:
    coef_i: int
    coef_q: int
    index: int


@dataclass
class Vector:
    exponent: int
    frequency_bin: int
    beams: list


@dataclass
class CalEntry:
    cal_i: int = 2047
    cal_q: int = 0
    taper: int = 1023

    def lo_value(self):
        return to_unsigned(self.cal_i, 12) | (to_unsigned(self.cal_q, 12) << 12)

    def hi_value(self):
        return self.taper & 0x3FF


@dataclass
class Config:
    codebook: list = field(default_factory=lambda: [(0, 0)] * CODEBOOK_SIZE)
    panel_map: list = field(default_factory=lambda: list(range(PANELS)))
    table: list = field(default_factory=lambda: [[CalEntry() for _ in range(TABLE_ENTRIES)] for _ in range(PANELS)])
    rounding: str = TRUNCATE

    def copy(self):
        return Config(
            codebook=list(self.codebook),
            panel_map=list(self.panel_map),
            table=[[CalEntry(e.cal_i, e.cal_q, e.taper) for e in panel] for panel in self.table],
            rounding=self.rounding,
        )

    def reset_core(self):
        """Core reset: codebook and map return to reset values, tables stay."""
        result = self.copy()
        result.codebook = [(0, 0)] * CODEBOOK_SIZE
        result.panel_map = list(range(PANELS))
        return result


# Register field encodings
def codebook_value(kx, ky):
    return (kx & 0x1F) | ((ky & 0xF) << 8)


def codebook_fields(value):
    return value & 0x1F, (value >> 8) & 0xF


def cal_lo_address(panel, entry):
    return TABLE_BASE + 512 * panel + 2 * entry


def cal_hi_address(panel, entry):
    return cal_lo_address(panel, entry) + 1


def cal_entry_from_registers(lo, hi):
    return CalEntry(to_signed(lo, 12), to_signed(lo >> 12, 12), hi & 0x3FF)


def is_permutation(panel_map):
    return sorted(p & 7 for p in panel_map) == list(range(PANELS))


# Expansion and calibration
def beamspace_sum(vector, config, x, y):
    acc_i = 0
    acc_q = 0
    for beam in vector.beams:
        kx, ky = config.codebook[beam.index]
        c, s = twiddle(angle_at(kx, ky, x, y))
        acc_i += beam.coef_i * c - beam.coef_q * s
        acc_q += beam.coef_i * s + beam.coef_q * c
    return acc_i >> 11, acc_q >> 11


def calibrate(b_i, b_q, entry):
    k_i = (b_i * entry.cal_i - b_q * entry.cal_q) >> 11
    k_q = (b_i * entry.cal_q + b_q * entry.cal_i) >> 11
    return (k_i * entry.taper) >> 10, (k_q * entry.taper) >> 10


def element_values(vector, config, position):
    """Calibrated values V of the 16 elements at one position."""
    panel = config.panel_map[position]
    values = []
    for element in range(ELEMENTS):
        x, y = position_coordinates(position, element)
        b_i, b_q = beamspace_sum(vector, config, x, y)
        entry = config.table[panel][table_index(element, vector.frequency_bin)]
        values.append(calibrate(b_i, b_q, entry))
    return values


# Renormalization
def fits(value):
    return MANTISSA_MIN <= value <= MANTISSA_MAX


def clamp(value):
    return max(MANTISSA_MIN, min(MANTISSA_MAX, value))


def shift_value(value, shift, rounding):
    if rounding == TRUNCATE or shift == 0:
        return clamp(value >> shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return clamp(quotient)


def block_shift(values):
    for shift in range(SHIFT_MAX + 1):
        if all(fits(v_i >> shift) and fits(v_q >> shift) for v_i, v_q in values):
            return shift
    raise ValueError("calibrated value outside 18 bits")


def vector_shift(values, exponent_in):
    """Returns the output exponent and the shift that every weight of a panel takes."""
    shift = block_shift(values)
    if exponent_in + shift > EXPONENT_MAX:
        return EXPONENT_MAX, EXPONENT_MAX - exponent_in
    return exponent_in + shift, shift


def renormalize(values, exponent_in, rounding=TRUNCATE):
    """Returns the output exponent and the 16 (I, Q) mantissas of a panel."""
    exponent_out, shift = vector_shift(values, exponent_in)
    mantissas = [(shift_value(v_i, shift, rounding), shift_value(v_q, shift, rounding)) for v_i, v_q in values]
    return exponent_out, mantissas


def position_weights(vector, config, position):
    values = element_values(vector, config, position)
    return renormalize(values, vector.exponent, config.rounding)


# Output words
def output_word(mantissa_i, mantissa_q, exponent, first=False, last=False):
    return (
        to_unsigned(mantissa_i, 12)
        | (to_unsigned(mantissa_q, 12) << 12)
        | ((exponent & 0xF) << 24)
        | (int(first) << 28)
        | (int(last) << 29)
    )


def position_words(vector, config, position):
    """The 16 output words of one position, with the framing bits of its output."""
    exponent, mantissas = position_weights(vector, config, position)
    slot = position % 4
    words = []
    for element, (m_i, m_q) in enumerate(mantissas):
        first = slot == 0 and element == 0
        last = slot == 3 and element == ELEMENTS - 1
        words.append(output_word(m_i, m_q, exponent, first, last))
    return words


def output_words(vector, config):
    """The 64 words of output 0 and of output 1 for one vector."""
    outputs = []
    for output in range(2):
        words = []
        for position in range(4 * output, 4 * output + 4):
            words.extend(position_words(vector, config, position))
        outputs.append(words)
    return outputs


# Input parser
class Parser:
    """Splits an input word stream into vectors and counts malformed words."""

    def __init__(self):
        self.errors = 0
        self.open = None
        self.remaining = 0
        self.open_header = None

    def _error(self):
        self.errors = min(self.errors + 1, 0xFFFF)

    def _abort(self):
        self.open = None
        self.remaining = 0
        self.open_header = None

    def feed(self, word, position=None, enabled=True):
        """Takes one word; returns (header position, Vector) when a vector completes.

        With enabled False the word is taken while ENABLE is 0, which happens
        only inside an open vector. A good header then aborts that vector and
        opens nothing.
        """
        if not enabled and self.open is None:
            raise ValueError("no word is taken between vectors while ENABLE is 0")
        kind = (word >> 62) & 3
        if kind == KIND_HEADER:
            count = (word >> 4) & 0x1F
            if count == 0 or count > BEAMS_MAX:
                self._error()
                self._abort()
                return None
            if self.open is not None:
                self._error()
                if not enabled:
                    self._abort()
                    return None
            self.open = Vector(exponent=word & 0xF, frequency_bin=(word >> 12) & 0xF, beams=[])
            self.remaining = count
            self.open_header = position
            return None
        if kind == KIND_BEAM:
            if self.open is None:
                self._error()
                return None
            self.open.beams.append(Beam(to_signed(word, 12), to_signed(word >> 12, 12), (word >> 24) & 0xF))
            self.remaining -= 1
            if self.remaining == 0:
                done = (self.open_header, self.open)
                self._abort()
                return done
            return None
        self._error()
        self._abort()
        return None

    @property
    def vector_open(self):
        return self.open is not None


def parse(words):
    """Parses a whole stream; returns the completed vectors and the error count."""
    parser = Parser()
    vectors = []
    for position, word in enumerate(words):
        done = parser.feed(word, position)
        if done is not None:
            vectors.append(done)
    return vectors, parser.errors
