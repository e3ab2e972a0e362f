import pytest

import channel
import lbc_model as lbc
from lbc_model import LAGS, SAMPLES, UNIT_TAP, Scale

# Taps are compared in units of the unit tap. Received samples carry one step
# of uniform noise before rounding to 8 bits, which leaves at most 3.5e-4 per
# tap over twelve noise seeds, so one tap set is held to 2^-10 and the
# product of two tap sets to 2^-9. Without noise the rounding error follows
# the pattern and reaches 1.3e-3, so noiseless cases use 2^-8.
TAP_TOLERANCE = 2.0 ** -10
CASCADE_TOLERANCE = 2.0 ** -9
NOISELESS_TOLERANCE = 2.0 ** -8

DELAY = 13
START = 4 * (17 + 3 + 256 * 2)


@pytest.fixture(scope="module")
def pattern():
    return channel.lane_patterns(channel.multitone())


@pytest.fixture(scope="module")
def energy():
    return sum(x * x for x in channel.multitone())


def calibrate(pattern, loopback, main_tap, weights=None):
    # shifts and Gram scale as derived in channel.choose_scale
    scale, gram = channel.choose_scale(channel.multitone(), main_tap)
    lag_base = channel.lag_base(loopback.delay, START, main_tap)
    captures = [loopback.capture(pattern, p, START) for p in range(4)]
    weights = weights or channel.rotation_weights()
    return lbc.calibrate(pattern, captures, lag_base, weights, gram, scale)


def lane_taps(taps, lane):
    return [tap / UNIT_TAP for tap in taps[16 * lane:16 * lane + 16]]


def convention(loopback, main_tap):
    transmit = [None] * 4
    receive = [None] * 4
    for polarization in range(2):
        lanes = (2 * polarization, 2 * polarization + 1)
        cascade = {(t, r): loopback.window_response(t, r, main_tap) for t in lanes for r in lanes}
        mean = [sum(response[lag] for response in cascade.values()) / 4 for lag in range(LAGS)]
        for t in lanes:
            transmit[t] = [sum(cascade[t, r][lag] for r in lanes) / 2 - mean[lag] for lag in range(LAGS)]
        for r in lanes:
            receive[r] = [sum(cascade[t, r][lag] for t in lanes) / 2 for lag in range(LAGS)]
    return transmit, receive


def impulse(main_tap):
    return [1.0 if lag == main_tap else 0.0 for lag in range(LAGS)]


def assert_close(measured, expected, tolerance):
    error = max(abs(a - b) for a, b in zip(measured, expected))
    assert error <= tolerance, f"error {error:.2e} exceeds {tolerance:.2e}"


def check_sides(loopback, transmit_taps, receive_taps, main_tap):
    transmit, receive = convention(loopback, main_tap)
    for lane in range(4):
        expected = [a + b for a, b in zip(transmit[lane], impulse(main_tap))]
        assert_close(lane_taps(transmit_taps, lane), expected, TAP_TOLERANCE)
        assert_close(lane_taps(receive_taps, lane), receive[lane], TAP_TOLERANCE)


def check_cascade(loopback, transmit_taps, receive_taps, main_tap):
    # The first-order split leaves T_t * (R_r - unit) in the product of the
    # tap sets, so its l1 bound is allowed on top of the fixed-point error.
    transmit, receive = convention(loopback, main_tap)
    for polarization in range(2):
        lanes = (2 * polarization, 2 * polarization + 1)
        for t in lanes:
            for r in lanes:
                product = channel.convolve(lane_taps(transmit_taps, t), lane_taps(receive_taps, r))
                delayed = [0.0] * main_tap + loopback.window_response(t, r, main_tap)
                delayed += [0.0] * (len(product) - len(delayed))
                spread = [a - b for a, b in zip(receive[r], impulse(main_tap))]
                second_order = sum(map(abs, transmit[t])) * sum(map(abs, spread))
                assert_close(product, delayed, CASCADE_TOLERANCE + second_order)


# arithmetic

def test_arithmetic_shift_rounds_toward_minus_infinity():
    assert lbc.asr(15, 4) == 0
    assert lbc.asr(16, 4) == 1
    assert lbc.asr(-1, 4) == -1
    assert lbc.asr(-15, 4) == -1
    assert lbc.asr(-16, 4) == -1
    assert lbc.asr(-17, 4) == -2
    assert lbc.asr(-5, 0) == -5
    assert lbc.asr(-(1 << 44), 31) == -(1 << 13)
    with pytest.raises(ValueError):
        lbc.asr(1, -1)


def test_saturation_limits():
    assert lbc.sat_24(8388607) == 8388607
    assert lbc.sat_24(8388608) == 8388607
    assert lbc.sat_24(-8388608) == -8388608
    assert lbc.sat_24(-8388609) == -8388608
    assert lbc.sat_18(131071) == 131071
    assert lbc.sat_18(131072) == 131071
    assert lbc.sat_18(-131072) == -131072
    assert lbc.sat_18(-131073) == -131072
    assert lbc.sat_28(134217727) == 134217727
    assert lbc.sat_28(134217728) == 134217727
    assert lbc.sat_28(-134217728) == -134217728
    assert lbc.sat_28(-134217729) == -134217728


def test_port_value_clips_after_shift():
    assert lbc.port_value(16777215, 1) == 8388607
    assert lbc.port_value(16777216, 1) == 8388607
    assert lbc.port_value(16777216, 2) == 4194304
    assert lbc.port_value(-16777216, 1) == -8388608
    assert lbc.port_value(-16777217, 1) == -8388608
    assert lbc.port_value(-3, 1) == -2


def test_narrow_vector_clips_after_shift():
    vector = [131071 << 6, (131072 << 6) - 1, 131072 << 6, -(131072 << 6), -(131072 << 6) - 1, -1]
    assert lbc.narrow_vector(vector, 6) == [131071, 131071, 131071, -131072, -131072, -1]


def test_lane_split_floors_negative_values():
    def weighted(values):
        return [[value] * LAGS for value in values] + [[0] * LAGS] * 4

    transmit, receive = lbc.lane_vectors(weighted([1, 0, 0, 0]))
    assert (transmit[0][0], transmit[1][0], receive[0][0], receive[1][0]) == (0, -1, 0, 0)

    transmit, receive = lbc.lane_vectors(weighted([-1, 0, 0, 0]))
    assert (transmit[0][0], transmit[1][0], receive[0][0], receive[1][0]) == (-1, 0, -1, 0)

    transmit, receive = lbc.lane_vectors(weighted([7, -3, 2, 5]))
    assert (transmit[0][0], transmit[1][0], receive[0][0], receive[1][0]) == (-1, 0, 4, 1)


def test_output_rounding_is_half_up():
    assert lbc.round_taps([1, -1, -2, -3, 3, 0], 1) == [1, 0, -1, -1, 2, 0]
    assert lbc.round_taps([8, 7, -8, -9], 4) == [1, 0, 0, -1]
    assert lbc.round_taps([5, -5], 0) == [5, -5]
    half = 1 << 30
    assert lbc.round_taps([half, half - 1, -half, -half - 1], 31) == [1, 0, 0, -1]


def test_unit_impulse_at_main_tap_before_saturation():
    products = [0] * LAGS
    products[3] = 0x7000000
    assert lbc.round_taps(products, 0, 3)[3] == 0x7FFFFFF
    assert lbc.round_taps(products, 0)[3] == 0x7000000
    assert lbc.round_taps([0] * LAGS, 5, 3) == [UNIT_TAP if a == 3 else 0 for a in range(LAGS)]
    assert lbc.round_taps([-(1 << 40)] * 2, 0) == [-(1 << 27)] * 2


def test_gram_product_takes_rows():
    gram = [[0] * LAGS for _ in range(LAGS)]
    gram[0][0] = 2
    gram[0][1] = 5
    gram[1][0] = -3
    gram[15][15] = -(1 << 23)
    vector = [7, 11] + [0] * 13 + [-1]
    assert lbc.gram_product(gram, vector) == [69, -21] + [0] * 13 + [1 << 23]


def test_worst_case_magnitudes_fit_48_bits():
    corr = [[[-(1 << 24)] * LAGS for _ in range(4)] for _ in range(4)]
    weighted = lbc.weigh_pairs([corr] * 4, [-(1 << 17)] * 32, 0)
    assert max(abs(value) for row in weighted for value in row) == 1 << 42

    gram = [[-(1 << 23)] * LAGS for _ in range(LAGS)]
    products = lbc.gram_product(gram, [-(1 << 17)] * LAGS)
    assert max(products) == 1 << 44


# correlation

def test_correlation_lags_wrap_and_result_order():
    pattern = [[0] * SAMPLES for _ in range(4)]
    pattern[1][2] = 3
    capture = [[0] * SAMPLES for _ in range(4)]
    capture[2] = [n % 7 - 3 for n in range(SAMPLES)]

    corr = lbc.correlate(pattern, capture, 1020)
    assert corr[1][2] == [-9, -6, -9, -6, -3, 0, 3, 6, 9, -9, -6, -3, 0, 3, 6, 9]
    assert all(corr[t][r] == [0] * LAGS for t in range(4) for r in range(4) if (t, r) != (1, 2))

    words = lbc.result_words(corr)
    assert words[96] == 0xFFFFFFF7
    assert words[104] == 9
    assert sum(1 for word in words if word) == 14
    assert lbc.corr_from_result_words(words) == corr


def test_correlation_rejects_bad_input():
    good = [[0] * SAMPLES for _ in range(4)]
    bad = [[0] * SAMPLES for _ in range(4)]
    bad[3][100] = 128
    with pytest.raises(ValueError):
        lbc.correlate(bad, good, 0)
    with pytest.raises(ValueError):
        lbc.correlate(good, [lane[:-1] for lane in good], 0)
    with pytest.raises(ValueError):
        lbc.correlate(good, good, 1024)


# O5: full-scale samples with saturation

def test_full_scale_pattern_saturates_where_the_formulas_say():
    pattern = [
        [-128] * SAMPLES,
        [127] + [-128] * (SAMPLES - 1),
        [127] * SAMPLES,
        [-128] * 512 + [127] * 512,
    ]
    capture = [[-128] * SAMPLES, [127] * SAMPLES, [-128] * SAMPLES, [127] * SAMPLES]
    corr = lbc.correlate(pattern, capture, 0)

    # column r, row t, every lag alike
    exact = [
        [16777216, -16646144, 16777216, -16646144],
        [16744576, -16613759, 16744576, -16613759],
        [-16646144, 16516096, -16646144, 16516096],
        [65536, -65024, 65536, -65024],
    ]
    assert corr == [[[exact[t][r]] * LAGS for r in range(4)] for t in range(4)]

    ports = [[lbc.port_value(corr[t][r][0], 0) for r in range(4)] for t in range(4)]
    assert ports == [
        [8388607, -8388608, 8388607, -8388608],
        [8388607, -8388608, 8388607, -8388608],
        [-8388608, 8388607, -8388608, 8388607],
        [65536, -65024, 65536, -65024],
    ]
    ports = [[lbc.port_value(corr[t][r][0], 1) for r in range(4)] for t in range(4)]
    assert ports == [
        [8388607, -8323072, 8388607, -8323072],
        [8372288, -8306880, 8372288, -8306880],
        [-8323072, 8258048, -8323072, 8258048],
        [32768, -32512, 32768, -32512],
    ]

    weighted = lbc.weigh_pairs([corr] * 4, [1] * 32, 1)
    assert [row[0] for row in weighted] == [
        33554428, -33292288, 33489152, -33227520,
        -33292288, 33032192, 131072, -130048,
    ]
    transmit, receive = lbc.lane_vectors(weighted)
    assert [vector[0] for vector in transmit] == [127, -127, -65280, 65280]
    assert [vector[0] for vector in receive] == [33521790, -33259904, -16580608, 16451072]

    assert [lbc.narrow_vector(vector, 8)[0] for vector in receive] == [130944, -129922, -64768, 64262]
    assert [lbc.narrow_vector(vector, 7)[0] for vector in receive] == [131071, -131072, -129536, 128524]
    assert [lbc.narrow_vector(vector, 7)[0] for vector in transmit] == [0, -1, -510, 510]

    gram = [[8388607 if a == b else 0 for b in range(LAGS)] for a in range(LAGS)]
    transmit_taps, receive_taps = lbc.calibrate(pattern, [capture] * 4, 0, [1] * 32, gram,
                                                Scale(corr_shift=1, vec_shift=7, out_shift=0, main_tap=0))
    assert receive_taps[0:64:16] == [134217727, -134217728, -134217728, 134217727]
    assert transmit_taps[0:64:16] == [UNIT_TAP, UNIT_TAP - 8388607, -134217728, 134217727]
    assert transmit_taps[1:64:16] == [0, -8388607, -134217728, 134217727]


# O1: loop delay off the beat grid

def test_phases_captured_on_one_beat_peak_at_one_lag(pattern, energy):
    loopback = channel.Loopback(delay=DELAY)
    main_tap = 2
    lag_base = channel.lag_base(DELAY, START, main_tap)

    # captures start on receive beat 17, three beats after the pattern's
    # beat 0, but in different periods of the pattern
    for p, period in enumerate((2, 5, 7, 12)):
        start = 4 * (17 + 3 + 256 * period)
        corr = lbc.correlate(pattern, loopback.capture(pattern, p, start), lag_base)
        strength = [abs(corr[0][0][lag]) + abs(corr[0][1][lag]) for lag in range(LAGS)]
        assert strength.index(max(strength)) == main_tap
        peak_lane = 0 if p % 2 == 0 else 1
        assert abs(corr[0][peak_lane][main_tap]) == energy

    # a window 772 samples off the beat holds sidelobes only
    corr = lbc.correlate(pattern, loopback.capture(pattern, 2, START + 772), lag_base)
    assert max(abs(value) for row in corr[0] for value in row) < energy // 100


# O2: transmit, receive and common responses

CASES = {
    "transmit_only": channel.Loopback(
        delay=DELAY, transmit=[{0: 1.0, 1: 0.1}, {0: 1.0}, {0: 1.0}, {0: 1.0, 3: -0.06}], noise_seed=1),
    "receive_only": channel.Loopback(
        delay=DELAY, receive=[{0: 1.0}, {0: 1.0, 2: -0.1}, {0: 1.0}, {0: 1.0}], noise_seed=2),
    "common": channel.Loopback(
        delay=DELAY, common={0: 1.0, 1: 0.1, 3: -0.05}, noise_seed=3),
}


@pytest.mark.parametrize("name", CASES)
def test_responses_land_on_their_side_and_rebuild_the_cascade(pattern, name):
    loopback = CASES[name]
    main_tap = 4
    transmit_taps, receive_taps = calibrate(pattern, loopback, main_tap)

    check_sides(loopback, transmit_taps, receive_taps, main_tap)
    check_cascade(loopback, transmit_taps, receive_taps, main_tap)

    xi = lane_taps(transmit_taps, 0)
    xq = lane_taps(transmit_taps, 1)
    if name == "transmit_only":
        assert xi[5] == pytest.approx(0.05, abs=TAP_TOLERANCE)
        assert xq[5] == pytest.approx(-0.05, abs=TAP_TOLERANCE)
        assert lane_taps(receive_taps, 0)[5] == pytest.approx(0.05, abs=TAP_TOLERANCE)
    else:
        for lane in range(4):
            assert_close(lane_taps(transmit_taps, lane), impulse(main_tap), TAP_TOLERANCE)
    if name == "receive_only":
        assert lane_taps(receive_taps, 1)[6] == pytest.approx(-0.1, abs=TAP_TOLERANCE)
        assert_close(lane_taps(receive_taps, 0), impulse(main_tap), TAP_TOLERANCE)
    if name == "common":
        for lane in range(4):
            assert lane_taps(receive_taps, lane)[5] == pytest.approx(0.1, abs=TAP_TOLERANCE)


# local-oscillator rotation

def test_rotation_couples_lanes_by_cos_and_sin(pattern, energy):
    loopback = channel.Loopback(delay=DELAY)
    main_tap = 0
    lag_base = channel.lag_base(DELAY, START, main_tap)
    cos = (1, 0, -1, 0)
    sin = (0, 1, 0, -1)
    for p in range(4):
        corr = lbc.correlate(pattern, loopback.capture(pattern, p, START), lag_base)
        for polarization in range(2):
            i_lane, q_lane = 2 * polarization, 2 * polarization + 1
            coupling = {
                (i_lane, i_lane): cos[p],
                (i_lane, q_lane): sin[p],
                (q_lane, i_lane): -sin[p],
                (q_lane, q_lane): cos[p],
            }
            for (t, r), gain in coupling.items():
                if gain:
                    assert corr[t][r][main_tap] == gain * energy
                else:
                    assert abs(corr[t][r][main_tap]) < energy // 256


def test_identical_iq_lanes_get_identical_transmit_taps(pattern):
    echo = {0: 1.0, 2: 0.08}
    loopback = channel.Loopback(
        delay=DELAY,
        transmit=[dict(echo), dict(echo), {0: 1.0, 1: -0.07}, {0: 1.0, 1: -0.07}],
        receive=[{0: 1.0, 1: -0.12}, {0: 1.0}, {0: 1.0}, {0: 1.0}],
    )
    main_tap = 3
    transmit_taps, receive_taps = calibrate(pattern, loopback, main_tap)

    # the loopback has no noise, so the I and Q paths are exact copies
    unit = [UNIT_TAP if a == main_tap else 0 for a in range(LAGS)]
    assert transmit_taps[0:16] == transmit_taps[16:32] == unit
    assert transmit_taps[32:48] == transmit_taps[48:64] == unit
    assert lane_taps(receive_taps, 0)[main_tap + 1] == pytest.approx(-0.12, abs=NOISELESS_TOLERANCE)
    assert lane_taps(receive_taps, 1)[main_tap + 1] == pytest.approx(0.0, abs=NOISELESS_TOLERANCE)
    assert lane_taps(receive_taps, 1)[main_tap + 2] == pytest.approx(0.08, abs=NOISELESS_TOLERANCE)

    # with the Q-to-I pairs weighted like the I-to-Q pairs, the coupled
    # pairs add with opposite signs and the I and Q taps part
    weights = channel.rotation_weights()
    for q in (2, 6):
        for p in range(4):
            weights[4 * q + p] = -weights[4 * q + p]
    transmit_taps, _ = calibrate(pattern, loopback, main_tap, weights)
    assert transmit_taps[0:16] != transmit_taps[16:32]


# main tap with precursors

def test_main_tap_leaves_room_for_precursors(pattern):
    loopback = channel.Loopback(
        delay=DELAY,
        transmit=[{0: 1.0, 1: 0.1}, {0: 1.0}, {-2: 0.08, 0: 1.0}, {0: 1.0}],
        noise_seed=4,
    )
    main_tap = 4
    transmit_taps, receive_taps = calibrate(pattern, loopback, main_tap)

    xi = lane_taps(transmit_taps, 0)
    assert xi[4] == pytest.approx(1.0, abs=TAP_TOLERANCE)
    assert xi[5] == pytest.approx(0.05, abs=TAP_TOLERANCE)
    assert max(abs(value) for lag, value in enumerate(xi) if lag not in (4, 5)) <= TAP_TOLERANCE
    yi = lane_taps(transmit_taps, 2)
    assert yi[2] == pytest.approx(0.04, abs=TAP_TOLERANCE)
    assert lane_taps(receive_taps, 2)[2] == pytest.approx(0.04, abs=TAP_TOLERANCE)

    check_sides(loopback, transmit_taps, receive_taps, main_tap)
    check_cascade(loopback, transmit_taps, receive_taps, main_tap)


# coefficient port, registers and windows

def test_coefficient_transfers_ascend_with_28_bit_data():
    taps = [0] * 64
    taps[0] = -1
    taps[17] = (1 << 27) - 1
    taps[63] = -(1 << 27)
    transfers = lbc.coefficient_transfers(taps)
    assert [address for address, _ in transfers] == list(range(64))
    assert transfers[0] == (0, 0xFFFFFFF)
    assert transfers[17] == (17, 0x7FFFFFF)
    assert transfers[63] == (63, 0x8000000)
    assert lbc.tap_address(1, 1) == 17

    words = lbc.tap_window_words(taps)
    assert (words[0], words[17], words[63]) == (0xFFFFFFFF, 0x07FFFFFF, 0xF8000000)
    with pytest.raises(ValueError):
        lbc.tap_window_words([1 << 27])


def test_scale_weight_and_gram_words():
    scale = Scale.from_register(0xFFFFFFFF)
    assert scale == Scale(corr_shift=15, vec_shift=31, out_shift=31, main_tap=15)
    assert scale.register() == 0x0F1F1F0F
    assert Scale.from_register(0x0D1F0A03) == Scale(3, 10, 31, 13)
    with pytest.raises(ValueError):
        Scale(main_tap=16)

    assert lbc.weight_from_word(0x0001FFFF) == 131071
    assert lbc.weight_from_word(0x00020000) == -131072
    assert lbc.weight_from_word(0xFFFFFFFF) == -1
    assert lbc.weight_word(-131072) == 0xFFFE0000
    with pytest.raises(ValueError):
        lbc.weight_word(131072)

    words = [0] * 256
    words[0] = 0x00800000
    words[1] = 0xFF7FFFFF
    words[16 * 15 + 14] = 0xAB000001
    gram = lbc.gram_from_words(words)
    assert (gram[0][0], gram[0][1], gram[15][14]) == (-8388608, 8388607, 1)
    assert lbc.gram_words(gram)[0] == 0xFF800000


def test_sample_order_in_beats_and_words():
    samples = [1, -1, 2, -128, 5, 6, 7, 127] * 128
    beats = lbc.beats_from_samples(samples)
    words = lbc.words_from_samples(samples)
    assert beats[0] == 0x8002FF01
    assert beats[1] == 0x7F070605
    assert words[0] == 0x7F0706058002FF01
    assert lbc.window_halves(words)[:2] == beats[:2]
    assert lbc.samples_from_beats(beats) == samples
    assert lbc.samples_from_words(words) == samples


def test_pattern_window_stages_low_halves():
    window = lbc.PatternWindow()
    window.write(0x400 + 8 * 5, 0x11111111)
    window.write(0x400 + 8 * 5 + 4, 0x22222222)
    window.write(0xC00 + 8 * 127, 0x33333333)
    window.write(0x000 + 8 * 127 + 4, 0x44444444)
    assert window.ram[1][5] == 0x2222222211111111
    assert window.ram[0][127] == 0x4444444433333333
    assert window.read(0x400 + 8 * 5) == 0x11111111
    assert window.read(0x000 + 8 * 127 + 4) == 0x44444444

    # a second low half before the high half replaces the first
    window.write(0x000 + 8 * 3, 0x55555555)
    window.write(0x800 + 8 * 9, 0x66666666)
    window.write(0x000 + 8 * 3 + 4, 0x77777777)
    assert window.ram[0][3] == 0x7777777766666666

    window.reset()
    window.write(0x000 + 8 * 4 + 4, 0x88888888)
    assert window.ram[0][4] == 0x8888888800000000
