#!/usr/bin/env python3
# ============================================================================
# dfc_model.py
# Bit-exact reference model of the core numerics
# ============================================================================

import sys
from collections import Counter

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
LANES = 64
INPUTS = 256
PASSES = 4

# Every event of note bumps a counter here, so a case generator can show that
# its vectors reach each corner.
events = Counter()


def bf16_fields(value):
    return (value >> 15) & 1, (value >> 7) & 0xFF, value & 0x7F


def fp32_fields(value):
    return (value >> 31) & 1, (value >> 23) & 0xFF, value & 0x7FFFFF


def fp32_is_nan(value):
    return (value >> 23) & 0xFF == 0xFF and value & 0x7FFFFF != 0


def fp32_infinity(sign):
    return (sign << 31) | 0x7F800000


def fp32_zero(sign):
    return sign << 31


def fp32_exact(value):
    """Signed integer n with value = n * 2**-149 (normals and zeros only)."""
    sign, exponent, fraction = fp32_fields(value)
    if exponent == 0:
        return 0
    magnitude = (0x800000 | fraction) << (exponent - 1)
    return -magnitude if sign else magnitude


def fp32_from_exact(numerator, shift, sign_if_zero):
    """Round numerator * 2**shift to FP32: nearest even, flush below 2**-126."""
    if numerator == 0:
        return fp32_zero(sign_if_zero)
    sign = 1 if numerator < 0 else 0
    magnitude = -numerator if sign else numerator

    # Bring the value to 24 significant bits.
    drop = magnitude.bit_length() - 24
    if drop > 0:
        kept = magnitude >> drop
        rest = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if rest == half:
            events["add_tie_up" if kept & 1 else "add_tie_down"] += 1
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            drop += 1
    else:
        kept = magnitude << -drop
    exponent = shift + drop + 23 + 127

    if exponent >= 255:
        events["add_overflow"] += 1
        return fp32_infinity(sign)
    if exponent <= 0:
        events["add_flush"] += 1
        return fp32_zero(sign)
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------

def bf16_product(a, b):
    """Exact BF16 x BF16 product in FP32."""
    sign_a, exp_a, frac_a = bf16_fields(a)
    sign_b, exp_b, frac_b = bf16_fields(b)
    sign = sign_a ^ sign_b
    nan_a = exp_a == 0xFF and frac_a != 0
    nan_b = exp_b == 0xFF and frac_b != 0
    inf_a = exp_a == 0xFF and frac_a == 0
    inf_b = exp_b == 0xFF and frac_b == 0
    zero_a = exp_a == 0
    zero_b = exp_b == 0

    if (zero_a and frac_a) or (zero_b and frac_b):
        events["mul_subnormal_in"] += 1
    if nan_a or nan_b:
        events["mul_nan_in"] += 1
        return FP32_NAN
    if (inf_a and zero_b) or (zero_a and inf_b):
        events["mul_inf_times_zero"] += 1
        return FP32_NAN
    if inf_a or inf_b:
        events["mul_inf_in"] += 1
        return fp32_infinity(sign)
    if zero_a or zero_b:
        if sign:
            events["mul_negative_zero"] += 1
        return fp32_zero(sign)

    # value = (1.f_a * 2**(e_a-127)) * (1.f_b * 2**(e_b-127))
    mantissa = (0x80 | frac_a) * (0x80 | frac_b)
    exponent = exp_a + exp_b - 127 + (1 if mantissa >= 1 << 15 else 0)
    if exponent >= 255:
        events["mul_overflow"] += 1
        return fp32_infinity(sign)
    if exponent <= 0:
        events["mul_underflow"] += 1
        return fp32_zero(sign)
    numerator = -mantissa if sign else mantissa
    return fp32_from_exact(numerator, exp_a + exp_b - 254 - 14, sign)


def fp32_add(a, b):
    """FP32 add, round to nearest even, flush to zero, canonical NaN."""
    if fp32_is_nan(a) or fp32_is_nan(b):
        events["add_nan_in"] += 1
        return FP32_NAN
    sign_a, exp_a, _ = fp32_fields(a)
    sign_b, exp_b, _ = fp32_fields(b)
    inf_a = exp_a == 0xFF
    inf_b = exp_b == 0xFF
    if inf_a and inf_b:
        if sign_a != sign_b:
            events["add_inf_minus_inf"] += 1
            return FP32_NAN
        return a
    if inf_a:
        return a
    if inf_b:
        return b

    total = fp32_exact(a) + fp32_exact(b)
    if total == 0:
        both_negative = sign_a and sign_b
        if exp_a and exp_b:
            events["add_cancel"] += 1
        if both_negative:
            events["add_negative_zero"] += 1
        return fp32_zero(1 if both_negative else 0)
    return fp32_from_exact(total, -149, 0)


def bf16_round(value):
    """FP32 to BF16, round to nearest even, canonical NaN."""
    if fp32_is_nan(value):
        return BF16_NAN
    upper = value >> 16
    lower = value & 0xFFFF
    if (value >> 23) & 0xFF == 0xFF:
        return upper
    if lower == 0x8000:
        events["bf16_tie_up" if upper & 1 else "bf16_tie_down"] += 1
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    if (upper >> 7) & 0xFF == 0xFF and (value >> 23) & 0xFF != 0xFF:
        events["bf16_overflow"] += 1
    return upper


def lane_sum(operands, weights):
    """One wave of one lane: four interleaved partial sums, then ((s0+s1)+(s2+s3))."""
    partial = [None, None, None, None]
    for n, (operand, weight) in enumerate(zip(operands, weights)):
        product = bf16_product(operand, weight)
        k = n % 4
        partial[k] = fp32_add(0 if partial[k] is None else partial[k], product)
    partial = [0 if s is None else s for s in partial]
    return fp32_add(fp32_add(partial[0], partial[1]), fp32_add(partial[2], partial[3]))


def relu(value):
    if value & 0x8000:
        events["relu_zeroed"] += 1
        if value == 0x8000:
            events["relu_negative_zero"] += 1
        return 0
    return value


def stash_mask(activation, value):
    if (activation >> 7) & 0xFF == 0:
        events["mask_subnormal" if activation & 0x7F else "mask_zero"] += 1
        return 0
    return value


# ----------------------------------------------------------------------------
# Waves of one sample
# ----------------------------------------------------------------------------

def forward(x, weights, relu_enable=True):
    """y[l] for l = 0..63 from x[0..255] and weights[l][i]."""
    result = []
    for lane in range(LANES):
        y = bf16_round(lane_sum(x, weights[lane]))
        result.append(relu(y) if relu_enable else y)
    return result


def backward(dy, x, weights):
    """dx[i] for i = 0..255 from dy[0..63], the stashed x and weights[j][i]."""
    result = []
    for i in range(INPUTS):
        column = [weights[j][i] for j in range(LANES)]
        result.append(stash_mask(x[i], bf16_round(lane_sum(dy, column))))
    return result


# ----------------------------------------------------------------------------
# Memory layouts
# ----------------------------------------------------------------------------

def pack(values):
    word = 0
    for k, value in enumerate(values):
        word |= value << (16 * k)
    return word


def forward_word(weights, macro, index):
    """Word index of forward macro: lane 16*macro+k in bits 16k+15:16k."""
    return pack([weights[16 * macro + k][index] for k in range(16)])


def transposed_word(weights, macro, index):
    """Word 64p+j of transposed macro: W[j][64p+16*macro+k] in bits 16k+15:16k."""
    p, j = divmod(index, 64)
    return pack([weights[j][64 * p + 16 * macro + k] for k in range(16)])


# ----------------------------------------------------------------------------
# Self-test against hand-computed values
# ----------------------------------------------------------------------------

def self_test():
    failures = 0

    def expect(name, got, want):
        nonlocal failures
        if got != want:
            failures += 1
            print(f"FAIL {name}: got {got:#x}, want {want:#x}")

    # products
    expect("1*1", bf16_product(0x3F80, 0x3F80), 0x3F800000)
    expect("1.5*1.5", bf16_product(0x3FC0, 0x3FC0), 0x40100000)
    expect("1*-0", bf16_product(0x3F80, 0x8000), 0x80000000)
    expect("subnormal*1", bf16_product(0x0001, 0x3F80), 0x00000000)
    expect("-subnormal*1", bf16_product(0x8001, 0x3F80), 0x80000000)
    expect("inf*0", bf16_product(0x7F80, 0x0000), FP32_NAN)
    expect("inf*-1", bf16_product(0x7F80, 0xBF80), 0xFF800000)
    expect("nan*1", bf16_product(0xFFC1, 0x3F80), FP32_NAN)
    expect("2^127*2", bf16_product(0x7F00, 0x4000), 0x7F800000)
    expect("max*1", bf16_product(0x7F7F, 0x3F80), 0x7F7F0000)
    expect("2^-126*0.5", bf16_product(0x0080, 0x3F00), 0x00000000)
    expect("2^-126*1", bf16_product(0x0080, 0x3F80), 0x00800000)
    expect("renormalized into range", bf16_product(0x1FC0, 0x2040), 0x00900000)

    # additions
    expect("1+2^-24 tie to even", fp32_add(0x3F800000, 0x33800000), 0x3F800000)
    expect("1+2^-23+2^-24 tie up", fp32_add(0x3F800001, 0x33800000), 0x3F800002)
    expect("1-1", fp32_add(0x3F800000, 0xBF800000), 0x00000000)
    expect("-0+-0", fp32_add(0x80000000, 0x80000000), 0x80000000)
    expect("+0+-0", fp32_add(0x00000000, 0x80000000), 0x00000000)
    expect("tiny positive flush", fp32_add(0x00C00000, 0x80800000), 0x00000000)
    expect("tiny negative flush", fp32_add(0x00800000, 0x80C00000), 0x80000000)
    expect("max+max", fp32_add(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000)
    expect("max+half ulp", fp32_add(0x7F7FFFFF, 0x73000000), 0x7F800000)
    expect("inf-inf", fp32_add(0x7F800000, 0xFF800000), FP32_NAN)
    expect("nan+1", fp32_add(0xFFFFFFFF, 0x3F800000), FP32_NAN)
    expect("3+-1", fp32_add(0x40400000, 0xBF800000), 0x40000000)
    expect("1+2^-30", fp32_add(0x3F800000, 0x30800000), 0x3F800000)
    expect("1-2^-30", fp32_add(0x3F800000, 0xB0800000), 0x3F800000)
    expect("2-2^-23", fp32_add(0x40000000, 0xB4000000), 0x3FFFFFFF)
    expect("2-2^-24 tie to even", fp32_add(0x40000000, 0xB3800000), 0x40000000)

    # rounding to BF16
    expect("bf16 tie down", bf16_round(0x3F808000), 0x3F80)
    expect("bf16 tie up", bf16_round(0x3F818000), 0x3F82)
    expect("bf16 above half", bf16_round(0x3F808001), 0x3F81)
    expect("bf16 overflow", bf16_round(0x7F7F8000), 0x7F80)
    expect("bf16 nan", bf16_round(0x7FC00001), BF16_NAN)
    expect("bf16 -inf", bf16_round(0xFF800000), 0xFF80)

    # interleaving and zero injection
    ones = [0x3F80] * 8
    products = [0x3F80, 0x3380, 0, 0, 0x3380, 0x3380, 0, 0]
    expect("interleaved order", lane_sum(ones, products), 0x3F800001)
    expect("only -0 products", lane_sum([0x3F80] * 8, [0x8000] * 8), 0x00000000)
    expect("relu -0", relu(0x8000), 0)
    expect("relu nan", relu(BF16_NAN), BF16_NAN)
    expect("mask subnormal", stash_mask(0x0005, 0x3F80), 0)
    expect("mask normal", stash_mask(0x3F80, 0x4000), 0x4000)

    # one sample through an identity slice
    weights = [[0x3F80 if i == lane else 0 for i in range(INPUTS)] for lane in range(LANES)]
    x = [0x3F80 + 3 * i if i % 2 else 0xBF80 - i for i in range(INPUTS)]
    y = forward(x, weights, relu_enable=False)
    for lane in range(LANES):
        expect(f"identity y[{lane}]", y[lane], x[lane])
    dy = [0x4000 + lane for lane in range(LANES)]
    dx = backward(dy, x, weights)
    for i in range(INPUTS):
        expect(f"identity dx[{i}]", dx[i], dy[i] if i < LANES else 0)
    expect("forward word", forward_word(weights, 1, 17), 0x3F80 << 16)
    expect("transposed word", transposed_word(weights, 0, 5), 0x3F80 << 80)

    print("model self-test", "FAIL" if failures else "PASS", f"({failures} failures)")
    return failures == 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(0 if self_test() else 1)
    print("usage: dfc_model.py --self-test", file=sys.stderr)
    sys.exit(2)
