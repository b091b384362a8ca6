"""Bit-exact arithmetic of the score datapath, on integers."""

import math
import struct
from decimal import Decimal, localcontext
from fractions import Fraction
from functools import lru_cache

FP32_POS_ZERO = 0x00000000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_NAN = 0x7FC00000
FP32_ONE = 0x3F800000

BF16_ZERO = 0x0000
BF16_ONE = 0x3F80
BF16_NAN = 0x7FC0

DEFAULT_SCORE_SCALE = 0x3E38AA3B


class BoundError(ValueError):
    """A value sent by the design lies outside the allowed results."""


# element formats

def e4m3_is_nan(code):
    return (code & 0x7F) == 0x7F


def e8m0_is_nan(x):
    return (x & 0xFF) == 0xFF


def e4m3_value(code):
    if e4m3_is_nan(code):
        return math.nan
    sign = -1.0 if code & 0x80 else 1.0
    exponent = (code >> 3) & 0xF
    fraction = code & 0x7
    if exponent == 0:
        return sign * math.ldexp(fraction, -9)
    return sign * math.ldexp(8 + fraction, exponent - 10)


def e8m0_value(x):
    if e8m0_is_nan(x):
        return math.nan
    return math.ldexp(1.0, x - 127)


def _e4m3_term(code):
    # signed significand n and exponent E, value n * 2^(E-10)
    if e4m3_is_nan(code):
        return None
    exponent = (code >> 3) & 0xF
    fraction = code & 0x7
    significand = 8 + fraction if exponent else fraction
    if code & 0x80:
        significand = -significand
    return significand, max(exponent, 1)


_E4M3_TERMS = [_e4m3_term(code) for code in range(256)]


# FP32 encoding

def fp32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def float_to_fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16_to_fp32(bits):
    return (bits & 0xFFFF) << 16


def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def fp32_is_finite(bits):
    return (bits & 0x7F800000) != 0x7F800000


def _decode(bits):
    """Return (kind, sign, magnitude, exponent), value = magnitude * 2^exponent."""
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        return ("nan", sign, 0, 0) if fraction else ("inf", sign, 0, 0)
    if biased == 0:
        # subnormal inputs are read as zero
        return ("zero", sign, 0, 0)
    return ("num", sign, fraction | 0x800000, biased - 150)


def round_fp32(sign, magnitude, exponent):
    """Round sign * magnitude * 2^exponent to FP32 with the datapath's rules.

    Rounding is to nearest even at 24 significant bits. The flush and overflow
    tests apply to the rounded magnitude.
    """
    if magnitude == 0:
        return sign << 31
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    biased = exponent + shift + 150
    if biased < 1:
        return sign << 31
    if biased >= 0xFF:
        return (sign << 31) | FP32_POS_INF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fp32_add(a, b):
    kind_a, sign_a, mag_a, exp_a = _decode(a)
    kind_b, sign_b, mag_b, exp_b = _decode(b)
    if kind_a == "nan" or kind_b == "nan":
        return FP32_NAN
    if kind_a == "inf" and kind_b == "inf":
        return FP32_NAN if sign_a != sign_b else (sign_a << 31) | FP32_POS_INF
    if kind_a == "inf":
        return (sign_a << 31) | FP32_POS_INF
    if kind_b == "inf":
        return (sign_b << 31) | FP32_POS_INF
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    if kind_a == "zero":
        return round_fp32(sign_b, mag_b, exp_b)
    if kind_b == "zero":
        return round_fp32(sign_a, mag_a, exp_a)

    base = min(exp_a, exp_b)
    total = (-mag_a if sign_a else mag_a) << (exp_a - base)
    total += (-mag_b if sign_b else mag_b) << (exp_b - base)
    if total == 0:
        return FP32_POS_ZERO
    return round_fp32(1 if total < 0 else 0, abs(total), base)


def fp32_sub(a, b):
    return fp32_add(a, b ^ 0x80000000)


def fp32_mul(a, b):
    kind_a, sign_a, mag_a, exp_a = _decode(a)
    kind_b, sign_b, mag_b, exp_b = _decode(b)
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return FP32_NAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return FP32_NAN
        return (sign << 31) | FP32_POS_INF
    if kind_a == "zero" or kind_b == "zero":
        return sign << 31
    return round_fp32(sign, mag_a * mag_b, exp_a + exp_b)


def fp32_greater(a, b):
    """Ordered compare of two non-NaN FP32 values, with -0 equal to +0."""
    return fp32_to_float(a) > fp32_to_float(b)


# chunk and key scores

def _product_term(row_code, key_code):
    row_term = _E4M3_TERMS[row_code]
    key_term = _E4M3_TERMS[key_code]
    if row_term is None or key_term is None:
        return 0
    return (row_term[0] * key_term[0]) << (row_term[1] + key_term[1] - 2)


_PRODUCT_TERMS = [_product_term(code >> 8, code & 0xFF) for code in range(1 << 16)]
_E4M3_NAN_CODES = (0x7F, 0xFF)


def chunk_exact_sum(row_codes, key_codes):
    """The exact aligned sum S of one chunk, or None when an element is NaN."""
    if len(row_codes) != len(key_codes):
        raise ValueError("chunks differ in length")
    for code in _E4M3_NAN_CODES:
        if code in row_codes or code in key_codes:
            return None
    return sum(_PRODUCT_TERMS[(row_code << 8) | key_code]
               for row_code, key_code in zip(row_codes, key_codes))


def chunk_score(row_codes, row_scale, key_codes, key_scale):
    if len(row_codes) != 32 or len(key_codes) != 32:
        raise ValueError("a chunk has 32 elements")
    total = chunk_exact_sum(row_codes, key_codes)
    if total is None or e8m0_is_nan(row_scale) or e8m0_is_nan(key_scale):
        return FP32_NAN
    if total == 0:
        return FP32_POS_ZERO
    return round_fp32(1 if total < 0 else 0, abs(total), row_scale + key_scale - 254 - 18)


def key_score(row_codes64, row_scales2, key_codes64, key_scales2, score_scale_bits):
    first = chunk_score(row_codes64[:32], row_scales2[0], key_codes64[:32], key_scales2[0])
    second = chunk_score(row_codes64[32:64], row_scales2[1], key_codes64[32:64], key_scales2[1])
    return fp32_mul(fp32_add(first, second), score_scale_bits)


# exp2 to BF16

def _bf16_power(power, mantissa):
    # 2^power * (1 + mantissa/128) for power in [-126, 0] and mantissa up to 128
    if mantissa == 128:
        return (power + 128) << 7
    return ((power + 127) << 7) | mantissa


def _exp2_cell(fraction):
    """Index j of the interval (1 + j/256, 1 + (j+1)/256) holding 2^fraction, 0 < fraction < 1."""
    estimate = (2.0 ** float(fraction) - 1.0) * 256.0
    if abs(estimate - round(estimate)) > 1e-6:
        return math.floor(estimate)

    # too close to the grid for doubles, so redo it with 120 digits
    with localcontext() as context:
        context.prec = 120
        exponent = Decimal(fraction.numerator) / Decimal(fraction.denominator)
        power = (exponent * Decimal(2).ln()).exp()
        position = (power - 1) * 256
        cell = int(position.to_integral_value(rounding="ROUND_FLOOR"))
        distance = min(position - cell, cell + 1 - position)
        if distance < Decimal("1e-90"):
            raise ArithmeticError("exp2 too close to a BF16 boundary to decide")
    return cell


def fp32_fraction(bits):
    """Exact value of a finite FP32 word, subnormals read as zero."""
    kind, sign, magnitude, exponent = _decode(bits)
    if kind in ("nan", "inf"):
        raise ValueError(f"0x{bits:08X} is not finite")
    value = Fraction(magnitude) * Fraction(2) ** exponent
    return -value if sign else value


@lru_cache(maxsize=1 << 16)
def exp2_exact(d):
    """(lo, hi, nearest) BF16 results of exp2(d) for an exact rational d <= 0."""
    if d > 0:
        raise ValueError("exp2 is only taken of differences at or below zero")
    if d < -126:
        return BF16_ZERO, BF16_ZERO, BF16_ZERO
    power = math.floor(d)
    fraction = d - power
    if fraction == 0:
        exact = _bf16_power(power, 0)
        return exact, exact, exact

    cell = _exp2_cell(fraction)
    lower = _bf16_power(power, cell // 2)
    upper = _bf16_power(power, cell // 2 + 1)
    nearest = upper if cell & 1 else lower
    return lower, upper, nearest


def _exp2(d_bits):
    kind, sign, _, _ = _decode(d_bits)
    if kind == "nan":
        raise ValueError("exp2 of NaN is not defined in the datapath")
    if kind == "inf":
        if not sign:
            raise ValueError("exp2 is only taken of differences at or below zero")
        return BF16_ZERO, BF16_ZERO, BF16_ZERO
    return exp2_exact(fp32_fraction(d_bits))


def exp2_bounds(d_bits):
    lower, upper, _ = _exp2(d_bits & 0xFFFFFFFF)
    return lower, upper


def exp2_nearest(d_bits):
    return _exp2(d_bits & 0xFFFFFFFF)[2]


# online softmax

def rescale_factor(rise):
    """BF16 2^-rise for an integer rise >= 0, flushed to +0 below 2^-126."""
    if rise < 0:
        raise ValueError("the exponent reference never falls")
    if rise > 126:
        return BF16_ZERO
    return (127 - rise) << 7


def sum_update(l_bits, r_bf16, p_bf16):
    return fp32_add(fp32_mul(l_bits, bf16_to_fp32(r_bf16)), bf16_to_fp32(p_bf16))


class RowState:
    """Running max m, exponent reference c = ceil(m), running sum l and NaN flag of one row.

    c is a Python int, or None while m is -inf.
    """

    def __init__(self):
        self.m = FP32_NEG_INF
        self.c = None
        self.l = FP32_POS_ZERO
        self.nan = False

    def __repr__(self):
        return f"RowState(m=0x{self.m:08X}, c={self.c}, l=0x{self.l:08X}, nan={self.nan})"


def _pick(name, sent, lower, upper, nearest):
    if sent is None:
        return nearest
    if sent not in (lower, upper):
        raise BoundError(f"{name} 0x{sent:04X} outside 0x{lower:04X}..0x{upper:04X}")
    return sent


def step(state, t_bits, visible, p_sent=None, r_sent=None):
    """Advance one row by one key and return the bounds (p_lo, p_hi, r_lo, r_hi)."""
    if not visible:
        _pick("P", p_sent, BF16_ZERO, BF16_ZERO, BF16_ZERO)
        _pick("rescale", r_sent, BF16_ONE, BF16_ONE, BF16_ONE)
        return BF16_ZERO, BF16_ZERO, BF16_ONE, BF16_ONE

    if state.nan or not fp32_is_finite(t_bits):
        _pick("P", p_sent, BF16_NAN, BF16_NAN, BF16_NAN)
        _pick("rescale", r_sent, BF16_NAN, BF16_NAN, BF16_NAN)
        state.nan = True
        state.l = FP32_NAN
        return BF16_NAN, BF16_NAN, BF16_NAN, BF16_NAN

    t = fp32_fraction(t_bits)
    if state.c is None or fp32_greater(t_bits, state.m):
        new_max = t_bits
        new_ceiling = math.ceil(t)
    else:
        new_max = state.m
        new_ceiling = state.c

    p_lo, p_hi, p_near = exp2_exact(t - new_ceiling)
    if state.c is None:
        rescale = BF16_ZERO
    else:
        rescale = rescale_factor(new_ceiling - state.c)

    p_used = _pick("P", p_sent, p_lo, p_hi, p_near)
    r_used = _pick("rescale", r_sent, rescale, rescale, rescale)
    state.l = sum_update(state.l, r_used, p_used)
    state.m = new_max
    state.c = new_ceiling
    return p_lo, p_hi, rescale, rescale


def stats(state):
    """Statistics of a row: m, and l referred to 2^ceil(m)."""
    if state.nan:
        return FP32_NAN, FP32_NAN
    return state.m, state.l
