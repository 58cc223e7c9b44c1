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
# File
# ----------------------------------------------------------------------------

def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    rng = random.Random(SEED)
    weights = make_weights(rng)

    lines = [
        f"// Generated by model/gen_cases.py (seed {SEED}) from the reference model in",
        "// model/dfc_model.py. Do not edit; run make cases.",
        "// 0x0000: W[j][i] at 256j+i",
        f"// 0x4000 + 0x280 s, for samples s = 0..{SAMPLES - 1}: x[0..255], dy[0..63],",
        "//   then the expected y[0..63] and dx[0..255]",
        f"// 0x{0x4000 + 0x280 * SAMPLES:04X} + s: 1 where the sample runs with ReLU enabled",
    ]

    lines.append("@0000")
    for row in weights:
        for start in range(0, model.INPUTS, 16):
            lines.append(" ".join(f"{v:04x}" for v in row[start:start + 16]))

    for number in range(SAMPLES):
        x, dy = make_sample(rng, number)
        y = model.forward(x, weights, relu_enable=bool(RELU[number]))
        dx = model.backward(dy, x, weights)
        lines.append(f"@{0x4000 + 0x280 * number:04x}")
        for values in (x, dy, y, dx):
            for start in range(0, len(values), 16):
                lines.append(" ".join(f"{v:04x}" for v in values[start:start + 16]))

    lines.append(f"@{0x4000 + 0x280 * SAMPLES:04x}")
    lines.append(" ".join(f"{flag:04x}" for flag in RELU))

    missing = [name for name in REQUIRED_EVENTS if model.events[name] == 0]
    for name in REQUIRED_EVENTS:
        print(f"{name:22s} {model.events[name]}")
    if missing:
        print("gen_cases: vectors miss " + ", ".join(missing), file=sys.stderr)
        return 1

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "numerics.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
