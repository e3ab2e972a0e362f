import math
import random
from dataclasses import dataclass, field
from functools import lru_cache

from lbc_model import LAGS, LANES, SAMPLES, Scale, saturate

GAIN_BITS = 16
WEIGHT_GAIN = 1 << 16

# cos and sin of the local-oscillator phase p * 90 degrees
COS = (1, 0, -1, 0)
SIN = (0, 1, 0, -1)


# pattern

@lru_cache(maxsize=None)
def multitone(peak=96):
    # flat spectrum with Newman phases, so the circular autocorrelation is an
    # impulse up to rounding and the crest factor stays near 1.5
    half = SAMPLES // 2
    phases = [math.pi * k * k / half for k in range(half)]
    raw = []
    for n in range(SAMPLES):
        value = 1.0 + (-1) ** n
        step = 2 * math.pi * n / SAMPLES
        for k in range(1, half):
            value += 2 * math.cos(step * k + phases[k])
        raw.append(value)
    top = max(abs(value) for value in raw)
    return tuple(round(value * peak / top) for value in raw)


def lane_patterns(base):
    # each lane is the base pattern delayed by a quarter period, so lanes do
    # not correlate with each other inside the 16-lag window
    quarter = SAMPLES // LANES
    return [[base[(n - quarter * t) % SAMPLES] for n in range(SAMPLES)] for t in range(LANES)]


def circular_autocorrelation(samples, lags):
    return [sum(samples[n] * samples[(n + d) % SAMPLES] for n in range(SAMPLES)) for d in range(lags)]


# local oscillator

def rotation(phase):
    c, s = COS[phase], SIN[phase]
    block = [[c, -s], [s, c]]
    matrix = [[0] * LANES for _ in range(LANES)]
    for polarization in range(2):
        for j in range(2):
            for i in range(2):
                matrix[2 * polarization + j][2 * polarization + i] = block[j][i]
    return matrix


def rotation_weights(gain=WEIGHT_GAIN):
    # weight of pair q in phase p is its coupling in that phase, so every
    # pair sums to 2 * gain times its cascade
    weights = [0] * 32
    for q in range(8):
        i, j = (q >> 1) & 1, q & 1
        for p in range(4):
            weights[4 * q + p] = gain * rotation(p)[j][i]
    return weights


# responses

def quantize(response):
    return {offset: round(gain * (1 << GAIN_BITS)) for offset, gain in response.items()}


def convolve_responses(first, second):
    result = {}
    for a, x in first.items():
        for b, y in second.items():
            result[a + b] = result.get(a + b, 0) + x * y
    return result


def round_shift(value, bits):
    half = 1 << (bits - 1)
    magnitude = (abs(value) + half) >> bits
    return magnitude if value >= 0 else -magnitude


def rotate(samples, shift):
    cut = -shift % SAMPLES
    return samples[cut:] + samples[:cut]


@dataclass
class Loopback:
    delay: int = 0
    transmit: list = field(default_factory=lambda: [{0: 1.0} for _ in range(LANES)])
    receive: list = field(default_factory=lambda: [{0: 1.0} for _ in range(LANES)])
    common: dict = field(default_factory=lambda: {0: 1.0})
    noise_seed: int = None

    def cascade(self, t, r):
        # integer taps with 3 * GAIN_BITS fraction bits
        path = convolve_responses(quantize(self.common), quantize(self.transmit[t]))
        return convolve_responses(path, quantize(self.receive[r]))

    def window_response(self, t, r, main_tap):
        scale = 1 << (3 * GAIN_BITS)
        response = [0.0] * LAGS
        for offset, gain in self.cascade(t, r).items():
            if not 0 <= offset + main_tap < LAGS:
                raise ValueError(f"cascade tap {offset} falls outside the lag window")
            response[offset + main_tap] = gain / scale
        return response

    def received(self, pattern, phase):
        coupling = rotation(phase)
        lanes = []
        for r in range(LANES):
            total = [0] * SAMPLES
            for t in range(LANES):
                sign = coupling[r][t]
                if not sign:
                    continue
                for offset, gain in self.cascade(t, r).items():
                    delayed = rotate(pattern[t], self.delay + offset)
                    weight = sign * gain
                    total = [acc + weight * x for acc, x in zip(total, delayed)]
            if self.noise_seed is not None:
                # uniform noise of one step before rounding, so that the
                # rounding error does not correlate with the pattern
                generator = random.Random(self.noise_seed * 16 + phase * 4 + r)
                half = 1 << (3 * GAIN_BITS - 1)
                total = [value + generator.randrange(-half, half) for value in total]
            lanes.append([saturate(round_shift(value, 3 * GAIN_BITS), 8) for value in total])
        return lanes

    def capture(self, pattern, phase, start):
        # the received signal repeats every pattern period, so a window is
        # fixed by its start modulo 1024 samples
        return [rotate(lane, -start) for lane in self.received(pattern, phase)]


def lag_base(delay, start, main_tap):
    return (delay - start - main_tap) % SAMPLES


# inverse gram and scaling

def invert(matrix):
    size = len(matrix)
    work = [list(map(float, row)) + [float(i == k) for k in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(work[i][column]))
        work[column], work[pivot] = work[pivot], work[column]
        divisor = work[column][column]
        work[column] = [value / divisor for value in work[column]]
        for i in range(size):
            if i != column and work[i][column]:
                factor = work[i][column]
                work[i] = [a - factor * b for a, b in zip(work[i], work[column])]
    return [row[size:] for row in work]


def choose_scale(base, main_tap, gain=2 * WEIGHT_GAIN):
    # CORR_SHIFT keeps twice the pattern energy inside the 24-bit port.
    # VEC_SHIFT puts a unit cascade at no more than 2^16, half of sat_18.
    # OUT_SHIFT is the largest shift that keeps every Gram entry within 2^22,
    # and the Gram is scaled so that a unit cascade gives a tap of 2^24.
    energy = sum(x * x for x in base)
    corr_shift = 0
    while (2 * energy) >> corr_shift >= 1 << 23:
        corr_shift += 1
    vec_shift = 0
    while (gain * energy) >> (corr_shift + vec_shift) > 1 << 16:
        vec_shift += 1

    auto = circular_autocorrelation(base, LAGS)
    inverse = invert([[auto[abs(a - b)] for b in range(LAGS)] for a in range(LAGS)])
    largest = max(abs(entry) for row in inverse for entry in row)
    out_shift = 0
    while 2.0 ** (25 + out_shift + corr_shift + vec_shift) / gain * largest <= 2 ** 22:
        out_shift += 1
    factor = 2.0 ** (24 + out_shift + corr_shift + vec_shift) / gain
    gram = [[round(entry * factor) for entry in row] for row in inverse]
    return Scale(corr_shift, vec_shift, out_shift, main_tap), gram


def convolve(first, second):
    result = [0.0] * (len(first) + len(second) - 1)
    for a, x in enumerate(first):
        for b, y in enumerate(second):
            result[a + b] += x * y
    return result
