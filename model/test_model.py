"""Self-checks of the reference model."""

import math
import random
from decimal import Decimal, localcontext
from fractions import Fraction

import numpy as np
import pytest

from model import engine, numerics, schedule
from model.numerics import (BF16_NAN, BF16_ONE, BF16_ZERO, FP32_NAN, FP32_NEG_INF,
                            FP32_POS_INF, RowState, step)


# independent references

def fraction_of_fp32(bits):
    return Fraction(numerics.fp32_to_float(bits))


def fraction_to_fp32(value):
    """FP32 rounding of an exact rational, written apart from the model's own."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = math.floor(scaled)
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    rounded = whole * Fraction(2) ** (exponent - 23)
    if rounded < Fraction(2) ** -126:
        return sign << 31
    if rounded >= Fraction(2) ** 128:
        return (sign << 31) | FP32_POS_INF
    return numerics.float_to_fp32(float(-rounded if sign else rounded))


def e4m3_fraction(code):
    exponent = (code >> 3) & 0xF
    fraction = code & 0x7
    if exponent == 0:
        value = Fraction(fraction, 8) * Fraction(2) ** -6
    else:
        value = (1 + Fraction(fraction, 8)) * Fraction(2) ** (exponent - 7)
    return -value if code & 0x80 else value


def exact_chunk(row_codes, row_scale, key_codes, key_scale):
    total = sum(e4m3_fraction(a) * e4m3_fraction(b) for a, b in zip(row_codes, key_codes))
    return total * Fraction(2) ** (row_scale + key_scale - 254)


def random_normal_fp32(rng, low_exponent, high_exponent):
    sign = rng.getrandbits(1)
    biased = rng.randint(low_exponent + 127, high_exponent + 127)
    return (sign << 31) | (biased << 23) | rng.getrandbits(23)


def random_codes(rng, count=32):
    # finite E4M3 codes only
    codes = []
    while len(codes) < count:
        code = rng.getrandbits(8)
        if not numerics.e4m3_is_nan(code):
            codes.append(code)
    return codes


def check_chunk(row_codes, row_scale, key_codes, key_scale, expected):
    got = numerics.chunk_score(row_codes, row_scale, key_codes, key_scale)
    assert got == expected, f"chunk score 0x{got:08X}, expected 0x{expected:08X}"


# element formats

def test_element_values():
    assert numerics.e4m3_value(0x38) == 1.0
    assert numerics.e4m3_value(0x7E) == 448.0
    assert numerics.e4m3_value(0xFE) == -448.0
    assert numerics.e4m3_value(0x01) == 2.0 ** -9
    assert math.isnan(numerics.e4m3_value(0x7F))
    assert math.isnan(numerics.e4m3_value(0xFF))
    assert numerics.e8m0_is_nan(0xFF)
    assert not numerics.e8m0_is_nan(0xFE)
    for code in range(256):
        if not numerics.e4m3_is_nan(code):
            assert numerics.e4m3_value(code) == float(e4m3_fraction(code))


# FP32 add and multiply against numpy

@pytest.mark.parametrize("operation", ["add", "mul"])
def test_fp32_against_numpy(operation):
    rng = random.Random(11)
    model_function = numerics.fp32_add if operation == "add" else numerics.fp32_mul
    compared = 0
    with np.errstate(all="ignore"):
        for _ in range(20000):
            if operation == "add":
                a = random_normal_fp32(rng, -100, 100)
                b = random_normal_fp32(rng, -100, 100)
                if rng.random() < 0.3:
                    b = (a ^ 0x80000000) + rng.randint(-3, 3)
            else:
                a = random_normal_fp32(rng, -60, 60)
                b = random_normal_fp32(rng, -60, 60)
            x = np.frombuffer(a.to_bytes(4, "little"), dtype=np.float32)[0]
            y = np.frombuffer(b.to_bytes(4, "little"), dtype=np.float32)[0]
            result = np.float32(x + y) if operation == "add" else np.float32(x * y)
            expected = int(np.frombuffer(result.tobytes(), dtype=np.uint32)[0])
            if (expected & 0x7F800000) == 0 and (expected & 0x7FFFFFFF) != 0:
                continue
            assert model_function(a, b) == expected, (hex(a), hex(b))
            compared += 1
    assert compared > 19000


def test_fp32_special_rules():
    one = 0x3F800000
    largest = 0x7F7FFFFF
    smallest = 0x00800000
    assert numerics.fp32_add(largest, largest) == FP32_POS_INF
    assert numerics.fp32_mul(largest | 0x80000000, 0x40000000) == FP32_NEG_INF
    assert numerics.fp32_mul(smallest, 0x3F000000) == 0
    assert numerics.fp32_mul(smallest | 0x80000000, 0x3F000000) == 0x80000000
    assert numerics.fp32_sub(0x00800001, smallest) == 0
    assert numerics.fp32_add(0x00000001, one) == one
    assert numerics.fp32_mul(0x00400000, FP32_POS_INF) == FP32_NAN
    assert numerics.fp32_add(FP32_POS_INF, FP32_NEG_INF) == FP32_NAN
    assert numerics.fp32_add(0xFFC12345, one) == FP32_NAN
    assert numerics.fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert numerics.fp32_sub(one, one) == 0


def test_flush_after_rounding():
    # (2^-126)(1 - 2^-25) rounds up to 2^-126 and is kept
    just_below = numerics.round_fp32(0, (1 << 25) - 1, -126 - 25)
    assert just_below == 0x00800000
    assert numerics.round_fp32(0, (1 << 24) - 1, -126 - 24) == 0
    assert numerics.round_fp32(1, (1 << 23) - 1, -126 - 23) == 0x80000000


# chunk score

def test_chunk_score_against_fractions():
    rng = random.Random(12)
    for trial in range(3000):
        row = random_codes(rng)
        key = random_codes(rng)
        if trial % 3 == 0:
            # small exponents so that partial sums cancel
            row = [code & 0x8F for code in row]
        row_scale = rng.randint(0, 254)
        key_scale = rng.randint(0, 254)
        exact = exact_chunk(row, row_scale, key, key_scale)
        check_chunk(row, row_scale, key, key_scale, fraction_to_fp32(exact))


def test_chunk_score_needs_41_bits():
    largest = [0x7E] * 32
    assert numerics.chunk_exact_sum(largest, largest).bit_length() == 41
    assert numerics.chunk_score(largest, 127, largest, 127) == fraction_to_fp32(Fraction(32 * 448 * 448))


def test_chunk_score_special_rules():
    ones = [0x38] * 32
    assert numerics.chunk_score(ones, 127, ones, 127) == 0x42000000

    with_nan = list(ones)
    with_nan[17] = 0xFF
    assert numerics.chunk_score(with_nan, 127, ones, 127) == FP32_NAN
    assert numerics.chunk_score(ones, 127, [0x00] * 31 + [0x7F], 127) == FP32_NAN
    assert numerics.chunk_score(ones, 0xFF, ones, 127) == FP32_NAN
    assert numerics.chunk_score(ones, 127, ones, 0xFF) == FP32_NAN

    # 32 * 2^(254 + 254 - 254) overflows, 32 * 2^(0 + 0 - 254) flushes
    assert numerics.chunk_score(ones, 254, ones, 254) == FP32_POS_INF
    assert numerics.chunk_score(ones, 254, [0xB8] * 32, 254) == FP32_NEG_INF
    assert numerics.chunk_score(ones, 0, ones, 0) == 0
    assert numerics.chunk_score(ones, 0, [0xB8] * 32, 0) == 0x80000000

    # exact cancellation gives +0
    assert numerics.chunk_score(ones, 127, [0x38, 0xB8] * 16, 127) == 0


def test_key_score():
    ones = [0x38] * 64
    score = numerics.key_score(ones, (127, 127), ones, (127, 127), numerics.DEFAULT_SCORE_SCALE)
    expected = fraction_to_fp32(Fraction(64) * fraction_of_fp32(numerics.DEFAULT_SCORE_SCALE))
    assert score == expected

    overflowed = numerics.key_score(ones, (254, 127), ones, (254, 127), 0x3F800000)
    assert overflowed == FP32_POS_INF
    mixed = numerics.key_score(ones, (254, 254), [0x38] * 32 + [0xB8] * 32, (254, 254), 0x3F800000)
    assert mixed == FP32_NAN


# exp2

def decimal_of_fp32(bits):
    value = Fraction(numerics.fp32_to_float(bits))
    return Decimal(value.numerator) / Decimal(value.denominator)


def exp2_decimal(d_bits):
    return (decimal_of_fp32(d_bits) * Decimal(2).ln()).exp()


def test_exp2_bounds_bracket():
    rng = random.Random(13)
    samples = [random_normal_fp32(rng, -20, 7) | 0x80000000 for _ in range(4000)]
    samples += [0x80800000, 0xBF800000, 0xC2FC0000, 0xC2FBFFFF, 0xB3800000, 0xBF7FFFFF]
    for d_bits in samples:
        lower, upper = numerics.exp2_bounds(d_bits)
        nearest = numerics.exp2_nearest(d_bits)
        assert nearest in (lower, upper)
        d = numerics.fp32_to_float(d_bits)
        if d < -126:
            assert lower == upper == BF16_ZERO
            continue
        if d == math.floor(d):
            assert lower == upper == numerics.float_to_fp32(2.0 ** d) >> 16
            continue
        with localcontext() as context:
            context.prec = 80
            target = exp2_decimal(d_bits)
            low_value = decimal_of_fp32(numerics.bf16_to_fp32(lower))
            high_value = decimal_of_fp32(numerics.bf16_to_fp32(upper))
            assert low_value <= target <= high_value
            assert upper == lower + 1
            assert low_value < target < high_value
            closer = lower if target - low_value < high_value - target else upper
            assert nearest == closer


def test_exp2_exact_and_flushed():
    assert numerics.exp2_bounds(0) == (BF16_ONE, BF16_ONE)
    assert numerics.exp2_bounds(0x80000000) == (BF16_ONE, BF16_ONE)
    assert numerics.exp2_bounds(0xBF800000) == (0x3F00, 0x3F00)
    assert numerics.exp2_bounds(0xC2FC0000) == (0x0080, 0x0080)
    assert numerics.exp2_bounds(0xC2FC0001) == (BF16_ZERO, BF16_ZERO)
    assert numerics.exp2_bounds(FP32_NEG_INF) == (BF16_ZERO, BF16_ZERO)
    assert numerics.exp2_bounds(0x80800000) == (0x3F7F, BF16_ONE)
    assert numerics.exp2_nearest(0x80800000) == BF16_ONE
    with pytest.raises(ValueError):
        numerics.exp2_bounds(0x3F800000)


# online softmax

def test_first_visible_key():
    state = RowState()
    bounds = step(state, 0x40400000, True)
    assert bounds == (BF16_ONE, BF16_ONE, BF16_ZERO, BF16_ZERO)
    assert numerics.stats(state) == (0x40400000, 0x3F800000)


def test_masked_key_changes_nothing():
    state = RowState()
    step(state, 0x40000000, True)
    before = (state.m, state.l, state.nan)
    assert step(state, 0x41000000, False) == (BF16_ZERO, BF16_ZERO, BF16_ONE, BF16_ONE)
    assert (state.m, state.l, state.nan) == before


def test_rising_scores():
    # every key is a new max: P is exp2 of the score's distance below its own ceiling, and r
    # is a power of two that differs from one only where the ceiling moves
    scores = [numerics.float_to_fp32(0.37 * index) for index in range(12)]
    state = RowState()
    running = 0
    previous = None
    for score in scores:
        p_lo, p_hi, r_lo, r_hi = step(state, score, True)
        value = numerics.fp32_fraction(score)
        ceiling = math.ceil(value)
        assert (p_lo, p_hi) == numerics.exp2_exact(value - ceiling)[:2]
        assert 0x3F00 <= p_lo <= p_hi <= BF16_ONE
        expected = BF16_ZERO if previous is None else (127 - (ceiling - previous)) << 7
        assert r_lo == r_hi == expected
        running = numerics.sum_update(running, r_lo, numerics.exp2_nearest(
            numerics.float_to_fp32(float(value - ceiling))))
        previous = ceiling
    assert state.c == 5
    assert state.l == running


def rising_row(count=1025, slope=0.0025):
    return [numerics.float_to_fp32(slope * index) for index in range(count)]


def test_slow_rise_over_1025_keys():
    # Scores rise by 0.0025 a key from 0 to 2.56. The ceiling steps at keys 1, 401 and 801,
    # each time with r = 0.5 exactly, and every other key sends r = 1.0.
    state = RowState()
    steps = []
    for index, score in enumerate(rising_row()):
        before = state.c
        p_lo, p_hi, r_lo, r_hi = step(state, score, True)
        if index and state.c != before:
            steps.append(index)
            assert r_lo == r_hi == 0x3F00
        elif index:
            assert r_lo == r_hi == BF16_ONE
        assert 0x3F00 <= p_lo <= p_hi <= BF16_ONE
    assert steps == [1, 401, 801]
    assert state.c == 3
    assert state.m == numerics.float_to_fp32(0.0025 * 1024)

    # l is referred to 2^3: about 353.7, and 480 against the true max
    exact = sum(2.0 ** (numerics.fp32_to_float(score) - 3) for score in rising_row())
    total = numerics.fp32_to_float(state.l)
    assert state.l == 0x43B0D9C0
    assert abs(total / exact - 1) < 2.0 ** -9
    against_max = total * 2.0 ** (3 - numerics.fp32_to_float(state.m))
    assert 479 < against_max < 481


def test_slow_rise_with_unit_rescale_is_caught():
    # the values of a rescale taken as exp2(m_old - m_new): P = 1.0 and r rounded to 1.0
    state = RowState()
    scores = rising_row(3)
    step(state, scores[0], True, p_sent=BF16_ONE, r_sent=BF16_ZERO)
    with pytest.raises(numerics.BoundError):
        step(state, scores[1], True, p_sent=BF16_ONE, r_sent=BF16_ONE)


def test_slow_rise_sum_of_unit_rescales_is_wrong():
    # the same row summed with P = 1.0 and r = 1.0 ends at 1,025, not near 354
    running = 0
    for _ in rising_row():
        running = numerics.sum_update(running, BF16_ONE, BF16_ONE)
    state = RowState()
    for score in rising_row():
        step(state, score, True)
    assert numerics.fp32_to_float(running) == 1025.0
    assert running != state.l


def test_ceiling_of_every_size():
    cases = [
        (0x00000000, 0), (0x80000000, 0), (0x3E99999A, 1), (0xBF000000, 0), (0xBF800000, -1),
        (0xBFC00000, -1), (0x3FC00000, 2), (0x437F8000, 256), (0xC37F8000, -255),
        (0x4AFFFFFF, 8388608), (0x4B000001, 8388609), (0x7F7FFFFF, (2 ** 24 - 1) * 2 ** 104),
        (0xFF7FFFFF, -(2 ** 24 - 1) * 2 ** 104), (0x0D800000, 1), (0x8D800000, 0),
    ]
    for bits, expected in cases:
        state = RowState()
        step(state, bits, True)
        assert state.c == expected, hex(bits)

        # c is always an FP32 number, so the tile can hold it as one
        assert numerics.fp32_fraction(numerics.float_to_fp32(float(expected))) == expected


def test_max_key_weight():
    rng = random.Random(17)
    for _ in range(3000):
        score = random_normal_fp32(rng, -30, 30)
        state = RowState()
        p_lo, p_hi, r_lo, r_hi = step(state, score, True)
        assert 0x3F00 <= p_lo <= p_hi <= BF16_ONE
        assert r_lo == r_hi == BF16_ZERO
        assert state.l == numerics.bf16_to_fp32(numerics.exp2_exact(
            numerics.fp32_fraction(score) - state.c)[2])


def test_difference_is_exact():
    # t - c for t = 2^-100 and c = 1 needs 100 fraction bits; an FP32 subtraction gives -1.0
    state = RowState()
    step(state, 0x3F400000, True)
    assert state.c == 1
    tiny = 0x0D800000
    assert step(state, tiny, True)[:2] == (0x3F00, 0x3F01)
    assert numerics.exp2_bounds(numerics.fp32_sub(tiny, 0x3F800000)) == (0x3F00, 0x3F00)


def test_rescale_powers_and_flush():
    assert numerics.rescale_factor(0) == BF16_ONE
    assert numerics.rescale_factor(1) == 0x3F00
    assert numerics.rescale_factor(126) == 0x0080
    assert numerics.rescale_factor(127) == BF16_ZERO
    with pytest.raises(ValueError):
        numerics.rescale_factor(-1)

    # the ceiling rises by 126 and then by 127
    state = RowState()
    step(state, numerics.float_to_fp32(-100.5), True)
    assert step(state, numerics.float_to_fp32(25.25), True)[2:] == (0x0080, 0x0080)
    assert step(state, numerics.float_to_fp32(153.0), True)[2:] == (BF16_ZERO, BF16_ZERO)
    assert state.l == numerics.bf16_to_fp32(BF16_ONE)


def test_product_with_rescale_is_exact():
    rng = random.Random(18)
    for _ in range(2000):
        l_bits = random_normal_fp32(rng, -10, 16) & 0x7FFFFFFF
        rise = rng.randint(0, 140)
        rescale = numerics.rescale_factor(rise)
        product = numerics.fp32_mul(l_bits, numerics.bf16_to_fp32(rescale))
        exact = fraction_of_fp32(l_bits) * Fraction(2) ** -rise if rise <= 126 else 0
        if exact < Fraction(2) ** -126:
            assert product == 0
        else:
            assert fraction_of_fp32(product) == exact


def test_exp2_of_exact_differences():
    assert numerics.exp2_exact(Fraction(-126)) == (0x0080, 0x0080, 0x0080)
    assert numerics.exp2_exact(Fraction(-126) - Fraction(1, 2 ** 60))[:2] == (BF16_ZERO, BF16_ZERO)
    assert numerics.exp2_exact(-Fraction(1, 2 ** 80))[:2] == (0x3F7F, BF16_ONE)
    assert numerics.exp2_exact(Fraction(-1) + Fraction(1, 2 ** 90))[:2] == (0x3F00, 0x3F01)
    with pytest.raises(ValueError):
        numerics.exp2_exact(Fraction(1, 2 ** 30))
    rng = random.Random(19)
    with localcontext() as context:
        context.prec = 80
        for _ in range(2000):
            d = -Fraction(rng.getrandbits(40), 2 ** rng.randint(30, 60)) - rng.randint(0, 120)
            if d < -126:
                continue
            lower, upper, nearest = numerics.exp2_exact(d)
            target = (Decimal(d.numerator) / Decimal(d.denominator) * Decimal(2).ln()).exp()
            low_value = decimal_of_fp32(numerics.bf16_to_fp32(lower))
            high_value = decimal_of_fp32(numerics.bf16_to_fp32(upper))
            assert low_value < target < high_value
            assert upper == lower + 1


def test_sum_follows_sent_values():
    scores = [0x3F800000, 0x3FC00000, 0x3F000000, 0x40200000, 0x3F333333]
    state = RowState()
    preview = RowState()
    running = 0
    for score in scores:
        p_lo, p_hi, r_lo, r_hi = step(preview, score, True)
        step(state, score, True, p_sent=p_hi, r_sent=r_hi)
        running = numerics.sum_update(running, r_hi, p_hi)
    assert state.l == running
    assert state.m == preview.m


def test_nan_rules():
    state = RowState()
    step(state, 0x40000000, True)
    assert step(state, FP32_POS_INF, True) == (BF16_NAN,) * 4
    assert state.nan
    assert step(state, 0x3F800000, True) == (BF16_NAN,) * 4
    assert step(state, 0x3F800000, False) == (BF16_ZERO, BF16_ZERO, BF16_ONE, BF16_ONE)
    assert numerics.stats(state) == (FP32_NAN, FP32_NAN)


def test_score_below_max():
    state = RowState()
    step(state, 0x40800000, True)
    assert step(state, 0x40000000, True) == (0x3E80, 0x3E80, BF16_ONE, BF16_ONE)
    assert step(state, 0xC3000000, True) == (BF16_ZERO, BF16_ZERO, BF16_ONE, BF16_ONE)
    assert numerics.stats(state) == (0x40800000, 0x3FA00000)


def test_negative_zero_keeps_max():
    state = RowState()
    step(state, 0x00000000, True)
    step(state, 0x80000000, True)
    assert state.m == 0x00000000

    state = RowState()
    step(state, 0x80000000, True)
    assert step(state, 0x00000000, True) == (BF16_ONE, BF16_ONE, BF16_ONE, BF16_ONE)
    assert state.m == 0x80000000


def test_wrong_sent_value_is_caught():
    state = RowState()
    step(state, 0x40000000, True)
    with pytest.raises(numerics.BoundError):
        step(state, 0x3FC00000, True, p_sent=0x3F00)


def test_check_chunk_fails_on_wrong_expected_value():
    ones = [0x38] * 32
    check_chunk(ones, 127, ones, 127, 0x42000000)
    with pytest.raises(AssertionError):
        check_chunk(ones, 127, ones, 127, 0x42000001)


# schedule

CU = [0, 5, 5, 300, 350]


def test_doc_start_and_visibility():
    assert schedule.doc_start(CU, 4, 0) == 0
    assert schedule.doc_start(CU, 4, 4) == 0
    assert schedule.doc_start(CU, 4, 5) == 5
    assert schedule.doc_start(CU, 4, 299) == 5
    assert schedule.doc_start(CU, 4, 300) == 300
    assert schedule.doc_start(CU, 4, 349) == 300
    assert schedule.visible(CU, 4, 350, 10, 5, True)
    assert not schedule.visible(CU, 4, 350, 10, 4, True)
    assert not schedule.visible(CU, 4, 350, 10, 11, True)
    assert not schedule.visible(CU, 4, 350, 10, 7, False)
    assert not schedule.visible(CU, 4, 350, 350, 349, True)


def test_key_blocks_trimmed_and_ordered():
    assert schedule.key_blocks(350, CU, 4, 0, False) == [(0, 0, 7)]
    assert schedule.key_blocks(350, CU, 4, 33, False) == [(0, 5, 127), (1, 128, 255), (2, 256, 271)]
    assert schedule.key_blocks(350, CU, 4, 33, True) == [(2, 256, 271), (1, 128, 255), (0, 5, 127)]
    assert schedule.key_blocks(350, CU, 4, 37, False) == [(0, 5, 127), (1, 128, 255), (2, 256, 303)]
    assert schedule.key_blocks(350, CU, 4, 38, False) == [(2, 300, 311)]
    assert schedule.key_blocks(350, CU, 4, 43, True) == [(2, 300, 349)]
    assert schedule.key_blocks(350, CU, 4, 44, False) == []


# engine

def make_engine(seq_len, cu, seed):
    rng = random.Random(seed)
    rows = [random_codes(rng, 64) for _ in range(seq_len)]
    keys = [random_codes(rng, 64) for _ in range(seq_len)]
    row_scales = [(rng.randint(120, 130), rng.randint(120, 130)) for _ in range(seq_len)]
    key_scales = [(rng.randint(120, 130), rng.randint(120, 130)) for _ in range(seq_len)]
    return engine.Engine(seq_len, len(cu) - 1, cu, rows, row_scales, keys, key_scales)


def test_descriptor_round_trip():
    word = engine.encode_descriptor(65536, 255, 3, 8191, True)
    assert engine.decode_descriptor(word) == {
        "seq_len": 65536, "doc_count": 255, "qblock_first": 3, "qblock_last": 8191, "load_table": 1}
    with pytest.raises(ValueError):
        engine.encode_descriptor(1 << 17, 1, 0, 0, False)


def test_engine_run():
    cu = [0, 3, 150, 150, 166]
    model = make_engine(166, cu, 14)
    beats, row_stats = model.run_descriptor({"seq_len": 166, "doc_count": 4, "qblock_first": 0,
                                             "qblock_last": 21, "load_table": 1})
    expected_keys = sum(last - first + 1
                        for qblock in range(21)
                        for _, first, last in schedule.key_blocks(166, cu, 4, qblock, False))
    assert len(beats) == expected_keys
    assert all(len(beat) == 8 for beat in beats)
    assert len(row_stats) == 21 * 8

    # query block 20 holds rows 160 to 167, of which 166 and 167 are past the end
    assert row_stats[20 * 8 + 6] == (FP32_NEG_INF, 0)
    assert row_stats[20 * 8 + 7] == (FP32_NEG_INF, 0)

    # first query block: row 0 sees key 0 alone, so P = exp2(t - ceil(t)), r = 0 and l = P
    first_score = numerics.key_score(model.row_codes[0], model.row_scales[0], model.key_codes[0],
                                     model.key_scales[0], model.score_scale)
    lower, upper, nearest = numerics.exp2_exact(numerics.fp32_fraction(first_score)
                                                - math.ceil(numerics.fp32_fraction(first_score)))
    assert beats[0][0] == (lower, upper, BF16_ZERO, BF16_ZERO)
    assert row_stats[0] == (first_score, numerics.bf16_to_fp32(nearest))

    # every valid row's sum holds its max key's weight, at least one half
    for m_bits, l_bits in row_stats[:20 * 8 + 6]:
        assert numerics.fp32_is_finite(m_bits)
        assert numerics.fp32_to_float(l_bits) >= 0.5


def test_engine_direction_alternates():
    cu = [0, 400]
    model = make_engine(400, cu, 15)
    beats, _ = model.run_descriptor({"seq_len": 400, "doc_count": 1, "qblock_first": 17,
                                     "qblock_last": 18, "load_table": 1})
    # block 17 ascending over keys 0 to 143, block 18 descending: key block 1 (128 to 151) first
    assert len(beats) == 144 + 152
    assert model.descending is False
    first_of_second = beats[144]
    reference = RowState()
    key_row = 144
    t = numerics.key_score(model.row_codes[key_row], model.row_scales[key_row],
                           model.key_codes[128], model.key_scales[128], model.score_scale)
    assert first_of_second[0] == step(reference, t, True)


def test_masked_key_with_clear_valid_flag():
    cu = [0, 16]
    model = make_engine(16, cu, 16)
    model.key_valid = [True] * 16
    model.key_valid[2] = False
    beats, _ = model.run_descriptor({"seq_len": 16, "doc_count": 1, "qblock_first": 0,
                                     "qblock_last": 0, "load_table": 1})
    assert all(entry == (BF16_ZERO, BF16_ZERO, BF16_ONE, BF16_ONE) for entry in beats[2])
