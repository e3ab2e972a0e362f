import operator
from dataclasses import dataclass

SAMPLES = 1024
BEATS = 256
WORDS = 128
LANES = 4
PHASES = 4
PAIRS = 8
LAGS = 16
UNIT_TAP = 0x1000000

SAMPLE_BITS = 8
CORR_BITS = 32
PORT_BITS = 24
VECTOR_BITS = 18
WEIGHT_BITS = 18
GRAM_BITS = 24
TAP_BITS = 28


# fixed-point primitives

def asr(value, shift):
    if shift < 0:
        raise ValueError(f"negative shift {shift}")
    return value >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_24(value):
    return saturate(value, 24)


def sat_18(value):
    return saturate(value, 18)


def sat_28(value):
    return saturate(value, 28)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed(word, bits):
    word &= (1 << bits) - 1
    if word >> (bits - 1):
        return word - (1 << bits)
    return word


def to_unsigned(value, bits):
    if not fits(value, bits):
        raise ValueError(f"{value} does not fit in {bits} signed bits")
    return value & ((1 << bits) - 1)


def _check_samples(lanes, name):
    if len(lanes) != LANES:
        raise ValueError(f"{name} needs {LANES} lanes, got {len(lanes)}")
    for lane, samples in enumerate(lanes):
        if len(samples) != SAMPLES:
            raise ValueError(f"{name} lane {lane} has {len(samples)} samples")
        for sample in samples:
            if not isinstance(sample, int) or not fits(sample, SAMPLE_BITS):
                raise ValueError(f"{name} lane {lane} holds {sample!r}")


# sample order

def pack_samples(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= to_unsigned(sample, SAMPLE_BITS) << (8 * k)
    return word


def unpack_samples(word, count):
    return [to_signed(word >> (8 * k), SAMPLE_BITS) for k in range(count)]


def beats_from_samples(samples):
    return [pack_samples(samples[4 * b:4 * b + 4]) for b in range(len(samples) // 4)]


def samples_from_beats(beats):
    return [sample for beat in beats for sample in unpack_samples(beat, 4)]


def words_from_samples(samples):
    return [pack_samples(samples[8 * a:8 * a + 8]) for a in range(len(samples) // 8)]


def samples_from_words(words):
    return [sample for word in words for sample in unpack_samples(word, 8)]


# scale register

@dataclass(frozen=True)
class Scale:
    corr_shift: int = 0
    vec_shift: int = 0
    out_shift: int = 0
    main_tap: int = 0

    def __post_init__(self):
        limits = {"corr_shift": 15, "vec_shift": 31, "out_shift": 31, "main_tap": 15}
        for name, limit in limits.items():
            value = getattr(self, name)
            if not isinstance(value, int) or not 0 <= value <= limit:
                raise ValueError(f"{name} = {value!r} is outside 0 to {limit}")

    @classmethod
    def from_register(cls, word):
        return cls(corr_shift=word & 0xF,
                   vec_shift=(word >> 8) & 0x1F,
                   out_shift=(word >> 16) & 0x1F,
                   main_tap=(word >> 24) & 0xF)

    def register(self):
        return (self.corr_shift
                | self.vec_shift << 8
                | self.out_shift << 16
                | self.main_tap << 24)


# correlation

def correlate(pattern, capture, lag_base):
    _check_samples(pattern, "pattern")
    _check_samples(capture, "capture")
    if not 0 <= lag_base < SAMPLES:
        raise ValueError(f"lag base {lag_base} is outside 0 to {SAMPLES - 1}")

    result = []
    for t in range(LANES):
        row = []
        for r in range(LANES):
            doubled = capture[r] + capture[r]
            lags = []
            for lag in range(LAGS):
                start = (lag_base + lag) % SAMPLES
                value = sum(map(operator.mul, pattern[t], doubled[start:start + SAMPLES]))
                if not fits(value, CORR_BITS):
                    raise ArithmeticError(f"correlation {value} exceeds 32 bits")
                lags.append(value)
            row.append(lags)
        result.append(row)
    return result


def result_address(t, r, lag):
    return 16 * (4 * t + r) + lag


def result_words(corr):
    words = [0] * (LANES * LANES * LAGS)
    for t in range(LANES):
        for r in range(LANES):
            for lag in range(LAGS):
                words[result_address(t, r, lag)] = to_unsigned(corr[t][r][lag], CORR_BITS)
    return words


def corr_from_result_words(words):
    return [[[to_signed(words[result_address(t, r, lag)], CORR_BITS)
              for lag in range(LAGS)]
             for r in range(LANES)]
            for t in range(LANES)]


# solve

def pair_lanes(q):
    polarization, i, j = q >> 2, (q >> 1) & 1, q & 1
    return 2 * polarization + i, 2 * polarization + j


def weight_index(q, p):
    return 4 * q + p


def _check_weights(weights):
    if len(weights) != PAIRS * PHASES:
        raise ValueError(f"need {PAIRS * PHASES} weights, got {len(weights)}")
    for k, weight in enumerate(weights):
        if not fits(weight, WEIGHT_BITS):
            raise ValueError(f"weight {k} = {weight} exceeds {WEIGHT_BITS} bits")


def _check_gram(gram):
    if len(gram) != LAGS or any(len(row) != LAGS for row in gram):
        raise ValueError("the inverse Gram matrix must be 16 by 16")
    for row in gram:
        for entry in row:
            if not fits(entry, GRAM_BITS):
                raise ValueError(f"Gram entry {entry} exceeds {GRAM_BITS} bits")


def port_value(corr_value, corr_shift):
    return sat_24(asr(corr_value, corr_shift))


def weigh_pairs(corrs, weights, corr_shift):
    _check_weights(weights)
    if len(corrs) != PHASES:
        raise ValueError(f"need {PHASES} phases of correlations, got {len(corrs)}")

    weighted = []
    for q in range(PAIRS):
        t, r = pair_lanes(q)
        weighted.append([sum(weights[weight_index(q, p)] * port_value(corrs[p][t][r][lag], corr_shift)
                             for p in range(PHASES))
                         for lag in range(LAGS)])
    return weighted


def lane_vectors(weighted):
    transmit = [None] * LANES
    receive = [None] * LANES
    for polarization in range(2):
        base = 4 * polarization
        total = [sum(weighted[base + k][lag] for k in range(4)) for lag in range(LAGS)]
        for i in range(2):
            row = [weighted[base + 2 * i][lag] + weighted[base + 2 * i + 1][lag] for lag in range(LAGS)]
            transmit[2 * polarization + i] = [asr(2 * row[lag] - total[lag], 2) for lag in range(LAGS)]
        for j in range(2):
            column = [weighted[base + j][lag] + weighted[base + 2 + j][lag] for lag in range(LAGS)]
            receive[2 * polarization + j] = [asr(column[lag], 1) for lag in range(LAGS)]
    return transmit, receive


def narrow_vector(vector, vec_shift):
    return [sat_18(asr(value, vec_shift)) for value in vector]


def gram_product(gram, vector):
    return [sum(gram[a][b] * vector[b] for b in range(LAGS)) for a in range(LAGS)]


def round_taps(products, out_shift, main_tap=None):
    rounding = 1 << (out_shift - 1) if out_shift else 0
    taps = []
    for a, value in enumerate(products):
        impulse = UNIT_TAP if a == main_tap else 0
        taps.append(sat_28(asr(value + rounding, out_shift) + impulse))
    return taps


def solve(corrs, weights, gram, scale):
    _check_gram(gram)
    weighted = weigh_pairs(corrs, weights, scale.corr_shift)
    transmit, receive = lane_vectors(weighted)

    transmit_taps = []
    receive_taps = []
    for lane in range(LANES):
        products = gram_product(gram, narrow_vector(transmit[lane], scale.vec_shift))
        transmit_taps += round_taps(products, scale.out_shift, scale.main_tap)
        products = gram_product(gram, narrow_vector(receive[lane], scale.vec_shift))
        receive_taps += round_taps(products, scale.out_shift)
    return transmit_taps, receive_taps


def calibrate(pattern, captures, lag_base, weights, gram, scale):
    if len(captures) != PHASES:
        raise ValueError(f"need {PHASES} captures, got {len(captures)}")
    corrs = [correlate(pattern, captures[p], lag_base) for p in range(PHASES)]
    return solve(corrs, weights, gram, scale)


# coefficient port and tap windows

def tap_address(lane, tap):
    return 16 * lane + tap


def coefficient_transfers(taps):
    if len(taps) != LANES * LAGS:
        raise ValueError(f"need {LANES * LAGS} taps, got {len(taps)}")
    return [(address, to_unsigned(tap, TAP_BITS)) for address, tap in enumerate(taps)]


def tap_window_words(taps):
    for tap in taps:
        if not fits(tap, TAP_BITS):
            raise ValueError(f"tap {tap} exceeds {TAP_BITS} bits")
    return [to_unsigned(tap, 32) for tap in taps]


# register and memory windows

def weight_from_word(word):
    return to_signed(word, WEIGHT_BITS)


def weight_word(weight):
    if not fits(weight, WEIGHT_BITS):
        raise ValueError(f"weight {weight} exceeds {WEIGHT_BITS} bits")
    return to_unsigned(weight, 32)


def gram_from_words(words):
    if len(words) != LAGS * LAGS:
        raise ValueError(f"need {LAGS * LAGS} Gram words, got {len(words)}")
    return [[to_signed(words[16 * a + b], GRAM_BITS) for b in range(LAGS)] for a in range(LAGS)]


def gram_words(gram):
    _check_gram(gram)
    return [to_unsigned(gram[a][b], 32) for a in range(LAGS) for b in range(LAGS)]


def window_halves(words):
    halves = []
    for word in words:
        halves += [word & 0xFFFFFFFF, word >> 32]
    return halves


class PatternWindow:
    # ram contents are undefined after reset, and zeros stand in for them here
    def __init__(self):
        self.ram = [[0] * WORDS for _ in range(LANES)]
        self.staging = 0

    def reset(self):
        self.staging = 0

    def _locate(self, offset):
        if offset % 4 or not 0 <= offset < LANES * 0x400:
            raise ValueError(f"offset {offset:#x} is outside the pattern window")
        return offset // 0x400, (offset % 0x400) // 8, bool(offset & 4)

    def write(self, offset, value):
        lane, address, high = self._locate(offset)
        if high:
            self.ram[lane][address] = (value & 0xFFFFFFFF) << 32 | self.staging
        else:
            self.staging = value & 0xFFFFFFFF

    def read(self, offset):
        lane, address, high = self._locate(offset)
        word = self.ram[lane][address]
        return word >> 32 if high else word & 0xFFFFFFFF

    def samples(self, lane):
        return samples_from_words(self.ram[lane])
