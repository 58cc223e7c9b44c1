#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Numerics corner vectors for the testbench
# ============================================================================

import os
import random
import sys

import dfc_model as model

SEED = 20261
SAMPLES = 8
RELU = [1, 1, 1, 1, 0, 0, 0, 0]

ONE = 0x3F80
INF = 0x7F80
NEG_INF = 0xFF80
NAN_PAYLOAD = 0x7FA5

# Every one of these must occur in the vectors, or the file is not written.
REQUIRED_EVENTS = [
    "mul_subnormal_in", "mul_nan_in", "mul_inf_times_zero", "mul_inf_in", "mul_negative_zero",
    "mul_overflow", "mul_underflow",
    "add_tie_up", "add_tie_down", "add_overflow", "add_flush", "add_cancel",
    "add_negative_zero", "add_inf_minus_inf", "add_nan_in",
    "bf16_tie_up", "bf16_tie_down", "bf16_overflow",
    "relu_zeroed", "relu_negative_zero", "mask_zero", "mask_subnormal",
]


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def random_value(rng, low, high, zero_share=0.0):
    if rng.random() < zero_share:
        return bf16(rng.getrandbits(1), 0, rng.choice([0, rng.randrange(1, 128)]))
    return bf16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(7))


# ----------------------------------------------------------------------------
# Weight slice
# ----------------------------------------------------------------------------

def make_weights(rng):
    weights = [[random_value(rng, 118, 130, 0.03) for _ in range(model.INPUTS)] for _ in range(model.LANES)]

    # exponent extremes
    for lane in range(40, 44):
        for i in range(model.INPUTS):
            weights[lane][i] = random_value(rng, 240, 254) if i % 2 else random_value(rng, 1, 12)

    # infinities and NaN
    weights[44][5] = INF
    weights[45][9] = NEG_INF
    weights[46][13] = NAN_PAYLOAD | 0x8000
    weights[47][2] = INF
    weights[47][6] = NEG_INF

    # exact cancellation when x[i] == x[i+128]
    for lane in range(48, 52):
        for i in range(128):
            value = bf16(0, 127 + lane - 48, rng.getrandbits(7))
            weights[lane][i] = value
            weights[lane][i + 128] = value | 0x8000

    # additions and roundings with a tie, when every x is 1.0
    structured = {
        52: {0: 0x4B00, 4: 0x3F00},            # 2^23 + 0.5: tie, stays even
        53: {0: 0x4B00, 4: ONE, 8: 0x3F00},     # 2^23 + 1 + 0.5: tie, rounds up
        54: {0: ONE, 4: 0x3B80},                # 1 + 2^-8: BF16 tie, stays even
        55: {0: 0x3F81, 4: 0x3B80},             # 1 + 2^-7 + 2^-8: BF16 tie, rounds up
        56: {0: 0x7F00, 4: 0x7F00},             # 2^127 + 2^127 overflows
        57: {0: 0xFF00, 4: 0xFF00},             # the same, negative
        58: {0: 0x7F7F, 1: 0x7F7F},             # overflow in the reduction
        59: {0: 0x7F7F, 4: 0x7B00},             # BF16 rounding overflows
        60: {0: 0x00C0, 4: 0x8080},             # 0.5 * 2^-126 flushes to +0
        61: {0: 0x0080, 1: 0x0080, 2: 0x0080, 3: 0x0080,
             4: 0x80C0, 5: 0x80C0, 6: 0x80C0, 7: 0x80C0},   # four sums flush to -0
        62: {0: 0x8000, 1: 0x8000, 2: 0x8000, 3: 0x8000},
        63: {0: 0x3F80, 1: 0xBF80},
    }
    for lane, entries in structured.items():
        row = [0x8000 if lane in (61, 62) else 0x0000] * model.INPUTS
        for i, value in entries.items():
            row[i] = value
        weights[lane] = row
    return weights


# ----------------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------------

def make_sample(rng, number):
    if number == 0:
        x = [ONE] * model.INPUTS
        dy = [ONE] * model.LANES
    elif number == 1:
        x = [random_value(rng, 120, 130, 0.2) for _ in range(model.INPUTS)]
        dy = [random_value(rng, 116, 130) for _ in range(model.LANES)]
    elif number == 2:
        half = [bf16(0, rng.randint(127, 130), rng.getrandbits(3) << 4) for _ in range(128)]
        x = half + half
        dy = [random_value(rng, 120, 128, 0.1) for _ in range(model.LANES)]
    elif number == 3:
        x = [random_value(rng, 1, 20, 0.1) for _ in range(model.INPUTS)]
        dy = [random_value(rng, 1, 20) for _ in range(model.LANES)]
    elif number == 4:
        x = [random_value(rng, 200, 254, 0.05) for _ in range(model.INPUTS)]
        x[77] = INF
        dy = [random_value(rng, 200, 254) for _ in range(model.LANES)]
    elif number == 5:
        x = [random_value(rng, 120, 130, 0.3) for _ in range(model.INPUTS)]
        x[100] = NAN_PAYLOAD
        dy = [random_value(rng, 116, 130) for _ in range(model.LANES)]
        dy[3] = NEG_INF
    elif number == 6:
        x = [random_value(rng, 120, 130, 0.9) for _ in range(model.INPUTS)]
        dy = [random_value(rng, 116, 130, 0.5) for _ in range(model.LANES)]
    else:
        x = [random_value(rng, 110, 140, 0.1) for _ in range(model.INPUTS)]
        dy = [random_value(rng, 110, 140, 0.1) for _ in range(model.LANES)]
    return x, dy


# ----------------------------------------------------------------------------
# Rounding carries
# ----------------------------------------------------------------------------

# The second file runs on a slice of ones, so every lane adds the activations
# themselves and all 64 lanes see the same additions. Each partial sum holds a
# few chains. A chain builds a value, adds one operand that rounds it, and then
# subtracts the rounded sum piece by piece, so it ends at +0 and any error in
# the rounding stays in the partial sum and reaches the output. Chains run from
# large to small exponents, so an error is never hidden under a later chain.
CARRY_SEED = 20262
CARRY_SAMPLES = 5
CARRY_SLOTS = [245, 212, 179, 146, 113, 80, 47]
EXPONENT_EIGHT = 8
LEFT_RUNS = list(range(1, 24))

# Two operands of at most 24 and 8 bits cannot carry out with a fraction of
# all ones, so the right placement stops at 22.
RIGHT_RUNS = list(range(1, 23))

CARRY_EVENTS = (
    [f"carry_level_{k}" for k in range(1, 24)]
    + [f"carry_right_{k}" for k in RIGHT_RUNS]
    + [f"carry_left_{k}" for k in LEFT_RUNS]
    + ["right_tie_down", "operand_exponent_8"]
)

carry_events = {name: 0 for name in CARRY_EVENTS}


def bf16_of(significand, lsb_exponent, sign=0):
    """BF16 holding significand * 2**lsb_exponent (at most 8 significant bits)."""
    top = significand.bit_length() - 1
    exponent = lsb_exponent + top + 127
    assert 0 < top + 1 <= 8 and 0 < exponent < 255
    return bf16(sign, exponent, (significand << (7 - top)) & 0x7F)


def pieces(significand, lsb_exponent, sign=0):
    """BF16 values that add up to significand * 2**lsb_exponent, largest first."""
    values = []
    while significand:
        low = max(significand.bit_length() - 8, 0)
        chunk = significand >> low
        values.append(bf16_of(chunk, lsb_exponent + low, sign))
        significand -= chunk << low
    return values


def cancel(value):
    """BF16 values that bring the FP32 value back to zero."""
    sign, exponent, fraction = model.fp32_fields(value)
    return pieces(0x800000 | fraction, exponent - 150, sign ^ 1)


def run_pattern(rng, bits, run, solid):
    """Significand with exactly `run` trailing ones, random or all ones above."""
    value = (1 << bits) - 1 if solid else (1 << (bits - 1)) | rng.getrandbits(bits - 1)
    value |= (1 << run) - 1
    if run < 23:
        value &= ~(1 << run)
    return value


def level_chain(rng, exponent, run, solid):
    lsb = exponent - 150
    large = run_pattern(rng, 24, run, solid)
    small = bf16_of(0x80 | rng.getrandbits(7), lsb - 8)
    return pieces(large, lsb) + [small]


def right_chain(rng, exponent, run, solid):
    lsb = exponent - 150
    kept = run_pattern(rng, 24, run, solid) & ~(1 << 22 if solid else 0)
    total = (kept << 1) | 1
    while True:
        addend = (0x80 | rng.getrandbits(7)) << 16
        large = total - addend
        if 1 << 23 <= large < 1 << 24:
            return pieces(large, lsb) + [bf16_of(addend >> 16, lsb + 16)]


def left_chain(rng, exponent, run, solid):
    # A power of two minus a partial sum two or more places below it. The
    # difference loses one place, its kept fraction ends in `run` ones, and
    # the half bit left over is a tie that rounds the odd fraction up.
    kept = run_pattern(rng, 24, run, solid)
    partial = 2 * ((1 << 24) - kept) - 1
    return pieces(partial, exponent - 152) + [bf16(1, exponent, 0)]


def eight_chain(rng):
    first = bf16(0, EXPONENT_EIGHT, rng.getrandbits(7))
    second = bf16(rng.getrandbits(1), EXPONENT_EIGHT, rng.getrandbits(7))
    return [first, second]


def closed(chain):
    """The chain followed by the subtraction of its own sum."""
    total = 0
    for value in chain:
        total = model.fp32_add(total, model.bf16_product(value, ONE))
    chain = chain + ([] if total & 0x7FFFFFFF == 0 else cancel(total))
    total = 0
    for value in chain:
        total = model.fp32_add(total, model.bf16_product(value, ONE))
    assert total == 0
    return chain


def add_shape(a, b):
    """Placement, fraction run of ones and rounding of one FP32 addition."""
    exponents = [model.fp32_fields(v)[1] for v in (a, b) if v & 0x7FFFFFFF]
    total = abs(model.fp32_exact(a) + model.fp32_exact(b))
    if len(exponents) < 2 or total == 0 or max(exponents) == 0xFF:
        return None
    drop = total.bit_length() - 24
    if drop <= 0:
        return None
    place = {1: "right", 0: "level", -1: "left"}.get(total.bit_length() - 23 - max(exponents))
    kept = total >> drop
    rest = total - (kept << drop)
    half = 1 << (drop - 1)
    fraction = kept & 0x7FFFFF
    run = 0
    while run < 23 and fraction >> run & 1:
        run += 1
    return place, run, rest > half or (rest == half and kept & 1), rest == half


def count_carries(x):
    """Walk one lane of a forward wave on the slice of ones and count its corners."""
    partial = [0, 0, 0, 0]
    for n, value in enumerate(x):
        product = model.bf16_product(value, ONE)
        k = n % 4
        if partial[k] & 0x7FFFFFFF and model.fp32_fields(partial[k])[1] == EXPONENT_EIGHT:
            carry_events["operand_exponent_8"] += 1
        shape = add_shape(partial[k], product)
        if shape:
            place, run, up, tie = shape
            if up and place and f"carry_{place}_{run}" in carry_events:
                carry_events[f"carry_{place}_{run}"] += 1
            if place == "right" and tie and not up:
                carry_events["right_tie_down"] += 1
        partial[k] = model.fp32_add(partial[k], product)


def carry_samples(rng):
    # Each run comes once with random bits above it and once with a single
    # zero in a fraction of ones, since the carry terms are shared between
    # spans and one shared term shows only when the bits around it are ones.
    chains = []
    for solid in (False, True):
        chains += [("level", run, solid) for run in range(1, 24)]
        chains += [("right", run, solid) for run in [0] + RIGHT_RUNS]
        chains += [("left", run, solid) for run in LEFT_RUNS]
    spare = 4 * len(CARRY_SLOTS) * CARRY_SAMPLES - len(chains)
    chains += [rng.choice(chains) for _ in range(spare)]
    rng.shuffle(chains)

    samples = []
    for number in range(CARRY_SAMPLES):
        columns = [[] for _ in range(4)]
        for k in range(4):
            for base in CARRY_SLOTS:
                kind, run, solid = chains.pop()
                exponent = base + rng.randint(-3, 3)
                if kind == "level":
                    chain = level_chain(rng, exponent, run, solid)
                elif kind == "right":
                    chain = right_chain(rng, exponent, run, solid)
                else:
                    chain = left_chain(rng, exponent, run, solid)
                columns[k] += closed(chain)
            columns[k] += closed(eight_chain(rng))
        x = [0] * model.INPUTS
        for k in range(4):
            assert len(columns[k]) <= model.INPUTS // 4
            for m, value in enumerate(columns[k]):
                x[4 * m + k] = value
        dy = [random_value(rng, 116, 130) for _ in range(model.LANES)]
        count_carries(x)
        samples.append((x, dy))
    return samples


# ----------------------------------------------------------------------------
# Rounding decisions
# ----------------------------------------------------------------------------

# The third file holds the rounding decisions themselves, in the FP32 adder
# and in the lane's BF16 rounding. Its W has ones for the inputs 0 to 223 in
# every lane. Lanes 0 to 31 have zeros for the inputs 224 to 255, so they add
# only the chains of the first 224 inputs, which end at +0 as in the carry
# file: a wrong rounding decision in any chain leaves its error at the output.
# Lanes 32 to 63 add the same chains and then a pattern of their own from the
# inputs 224 to 255, an FP32 value whose BF16 rounding is one decision of the
# table below. A chain builds a partial sum, adds one product that rounds,
# and cancels the rounded sum.
ROUND_SEED = 20263
ROUND_SAMPLES = 4
ROUND_CHAIN_INPUTS = 224
ROUND_SLOTS = CARRY_SLOTS
ROUND_PLACES = ("right", "level_add", "level_sub", "left")

# Decisions of the adder, named by place of the sum (one place up, in place
# from an addition or a subtraction, one place down) and by the kept last bit,
# the round bit and the sticky OR of the bits below it. Where the round bit is
# set and the last bit is clear the sticky bits decide alone; those cases come
# again with a single group of dropped bits set, named by its distance below
# the larger operand's last place: one, two, or three and more places.
ADD_DECISIONS = (
    [f"round_{place}_{lsb}{rnd}{sticky}"
     for place in ROUND_PLACES for lsb in (0, 1) for rnd in (0, 1) for sticky in (0, 1)]
    + ["round_right_only_1", "round_right_only_2", "round_right_only_far",
       "round_level_only_2", "round_level_only_far"]
)

# Decisions of the BF16 rounding of a lane result: every last, round and
# sticky bit, each of the 15 sticky bits alone under a set round bit and a
# clear last bit, a carry into the exponent, and a negative result rounded
# up in magnitude.
BF16_DECISIONS = (
    [f"bf16_{lsb}{rnd}{sticky}" for lsb in (0, 1) for rnd in (0, 1) for sticky in (0, 1)]
    + [f"bf16_only_bit_{k}" for k in range(15)]
    + ["bf16_carry_to_exponent", "bf16_negative_up"]
)

round_events = {name: 0 for name in ADD_DECISIONS + BF16_DECISIONS}


def add_decision(a, b):
    """Names of the rounding decision of the FP32 addition a + b, from its exact sum."""
    if a & 0x7FFFFFFF == 0 or b & 0x7FFFFFFF == 0:
        return []
    exponent_a = model.fp32_fields(a)[1]
    exponent_b = model.fp32_fields(b)[1]
    if 0xFF in (exponent_a, exponent_b):
        return []
    total = abs(model.fp32_exact(a) + model.fp32_exact(b))
    drop = total.bit_length() - 24
    if total == 0 or drop <= 0:
        return []
    # The larger operand's last place is bit (exponent - 1) of the exact sum.
    last = max(exponent_a, exponent_b) - 1
    shift = drop - last
    if shift not in (1, 0, -1):
        return []
    subtract = (a ^ b) >> 31
    place = {1: "right", 0: "level_sub" if subtract else "level_add", -1: "left"}[shift]
    lsb = (total >> drop) & 1
    rnd = (total >> (drop - 1)) & 1
    below = total & ((1 << (drop - 1)) - 1)
    names = [f"round_{place}_{lsb}{rnd}{int(below != 0)}"]
    if rnd and not lsb and below:
        groups = set()
        for bit in range(drop - 1):
            if below >> bit & 1:
                distance = last - bit
                groups.add(str(distance) if distance < 3 else "far")
        if len(groups) == 1:
            name = f"round_{place.split('_')[0]}_only_{groups.pop()}"
            if name in round_events:
                names.append(name)
    return names


def bf16_decision(value):
    """Names of the BF16 rounding decision of one FP32 lane result."""
    exponent = (value >> 23) & 0xFF
    if exponent in (0, 0xFF):
        return []
    lower = value & 0xFFFF
    lsb = (value >> 16) & 1
    rnd = lower >> 15
    sticky = lower & 0x7FFF
    names = [f"bf16_{lsb}{rnd}{int(sticky != 0)}"]
    if rnd and not lsb and sticky and sticky & (sticky - 1) == 0:
        names.append(f"bf16_only_bit_{sticky.bit_length() - 1}")
    up = model.bf16_round(value) != value >> 16
    if up and (value >> 16) & 0x7F == 0x7F:
        names.append("bf16_carry_to_exponent")
    if up and value >> 31:
        names.append("bf16_negative_up")
    return names


def sparse_bits(rng, width):
    """Random bits, sparse half the time so that single dropped bits occur."""
    if rng.random() < 0.5:
        return rng.getrandbits(width)
    value = 0
    for bit in range(width):
        if rng.random() < 0.12:
            value |= 1 << bit
    return value


def rounding_chain(rng, exponent, wanted):
    """A partial sum and one product whose addition makes a wanted decision."""
    for _ in range(200000):
        distance = rng.choice([0, 1, 2, 3] + list(range(0, 31)))
        sign = rng.getrandbits(1)
        partial = 0x800000 | sparse_bits(rng, 23)
        product = 0x80 | sparse_bits(rng, 7)
        if rng.getrandbits(1):
            partial_exponent, product_exponent = exponent, exponent - distance
        else:
            partial_exponent, product_exponent = exponent - distance, exponent
        if min(partial_exponent, product_exponent) < 30:
            continue
        chain = pieces(partial, partial_exponent - 150, sign)
        chain.append(bf16_of(product, product_exponent - 134, rng.getrandbits(1)))
        total = 0
        for value in chain[:-1]:
            total = model.fp32_add(total, model.bf16_product(value, ONE))
        names = add_decision(total, model.bf16_product(chain[-1], ONE))
        if any(name in wanted for name in names):
            return chain
    raise RuntimeError(f"no chain found for {sorted(wanted)}")


def bf16_patterns():
    """The FP32 value of each pattern lane, as the sign and the fraction of a
    value in [1, 2); every sample scales them by a power of two of its own."""
    patterns = []
    for lsb in (0, 1):
        for rnd in (0, 1):
            for sticky in (0, 1):
                patterns.append((0, (lsb << 16) | (rnd << 15) | sticky))
    for k in range(15):
        patterns.append((0, (1 << 15) | (1 << k)))
    patterns += [(0, 0x7F0000 | 0x8000), (0, 0x7F0000 | 0x8001),
                 (0, 0x7F0000 | 0x0001), (0, 0x7F0000)]
    patterns += [(1, 0x8001), (1, 0x8000), (1, 0x18000), (1, 0x0080), (1, 0x10001)]
    assert len(patterns) == model.LANES - 32
    return patterns


def pattern_terms(sign, fraction):
    """Powers of two that add up to the pattern, as (sign, places below 1.0)."""
    return [(sign, 0)] + [(sign, 23 - bit) for bit in range(23) if fraction >> bit & 1]


def rounding_samples(rng):
    """The W of the third file and its samples."""
    patterns = bf16_patterns()
    terms = sorted({term for pattern in patterns for term in pattern_terms(*pattern)},
                   key=lambda term: (term[1], term[0]))
    assert len(terms) <= model.INPUTS - ROUND_CHAIN_INPUTS
    position = {term: ROUND_CHAIN_INPUTS + n for n, term in enumerate(terms)}

    weights = [[ONE] * ROUND_CHAIN_INPUTS + [0] * (model.INPUTS - ROUND_CHAIN_INPUTS)
               for _ in range(model.LANES)]
    for lane, pattern in enumerate(patterns, start=32):
        for term in pattern_terms(*pattern):
            weights[lane][position[term]] = ONE

    # Each decision is asked for in turn, so every one comes several times.
    order = list(ADD_DECISIONS)
    samples = []
    per_column = ROUND_CHAIN_INPUTS // 4
    for number in range(ROUND_SAMPLES):
        x = [0] * model.INPUTS
        for k in range(4):
            column = []
            for base in ROUND_SLOTS:
                exponent = base + rng.randint(-3, 3)
                wanted = {order[0]}
                chain = rounding_chain(rng, exponent, wanted)
                chain = closed(chain)
                if len(column) + len(chain) > per_column:
                    break
                column += chain
                order = order[1:] + order[:1]
            for m, value in enumerate(column):
                x[4 * m + k] = value
        scale = rng.randint(-60, 60)
        for (sign, below), n in position.items():
            x[n] = bf16(sign, 127 + scale - below, 0)
        dy = [random_value(rng, 116, 130) for _ in range(model.LANES)]
        samples.append((x, dy))
    return weights, samples


def count_roundings(weights, samples):
    """Walk the forward waves of the file and name every decision met."""
    for x, _ in samples:
        partial = [0, 0, 0, 0]
        for n in range(ROUND_CHAIN_INPUTS):
            product = model.bf16_product(x[n], ONE)
            k = n % 4
            for name in add_decision(partial[k], product):
                round_events[name] += 1
            partial[k] = model.fp32_add(partial[k], product)
        for lane in range(model.LANES):
            for name in bf16_decision(model.lane_sum(x, weights[lane])):
                round_events[name] += 1


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def file_lines(seed, weights, samples, relu_flags):
    count = len(samples)
    lines = [
        f"// Generated by model/gen_cases.py (seed {seed}) from the reference model in",
        "// model/dfc_model.py. Do not edit; run make cases.",
        "// 0x0000: W[j][i] at 256j+i",
        f"// 0x4000 + 0x280 s, for samples s = 0..{count - 1}: x[0..255], dy[0..63],",
        "//   then the expected y[0..63] and dx[0..255]",
        f"// 0x{0x4000 + 0x280 * count:04X} + s: 1 where the sample runs with ReLU enabled",
    ]

    lines.append("@0000")
    for row in weights:
        for start in range(0, model.INPUTS, 16):
            lines.append(" ".join(f"{v:04x}" for v in row[start:start + 16]))

    for number, (x, dy) in enumerate(samples):
        y = model.forward(x, weights, relu_enable=bool(relu_flags[number]))
        dx = model.backward(dy, x, weights)
        lines.append(f"@{0x4000 + 0x280 * number:04x}")
        for values in (x, dy, y, dx):
            for start in range(0, len(values), 16):
                lines.append(" ".join(f"{v:04x}" for v in values[start:start + 16]))

    lines.append(f"@{0x4000 + 0x280 * count:04x}")
    lines.append(" ".join(f"{flag:04x}" for flag in relu_flags))
    return lines


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    rng = random.Random(SEED)
    weights = make_weights(rng)
    samples = [make_sample(rng, number) for number in range(SAMPLES)]
    corner_lines = file_lines(SEED, weights, samples, RELU)

    carry_rng = random.Random(CARRY_SEED)
    ones = [[ONE] * model.INPUTS for _ in range(model.LANES)]
    carry_lines = file_lines(CARRY_SEED, ones, carry_samples(carry_rng), [0] * CARRY_SAMPLES)

    # The model's own counts are read before the rounding file adds to them.
    missing = [name for name in REQUIRED_EVENTS if model.events[name] == 0]
    missing += [name for name in CARRY_EVENTS if carry_events[name] == 0]
    for name in REQUIRED_EVENTS:
        print(f"{name:22s} {model.events[name]}")
    for name in CARRY_EVENTS:
        print(f"{name:22s} {carry_events[name]}")

    round_rng = random.Random(ROUND_SEED)
    round_weights, round_samples = rounding_samples(round_rng)
    count_roundings(round_weights, round_samples)
    round_lines = file_lines(ROUND_SEED, round_weights, round_samples, [0] * ROUND_SAMPLES)
    missing += [name for name, count in round_events.items() if count == 0]
    for name, count in round_events.items():
        print(f"{name:22s} {count}")

    if missing:
        print("gen_cases: vectors miss " + ", ".join(missing), file=sys.stderr)
        return 1

    os.makedirs(folder, exist_ok=True)
    for name, lines in (("numerics.hex", corner_lines), ("carry.hex", carry_lines),
                        ("rounding.hex", round_lines)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
