#!/usr/bin/env python3
"""Writes stimulus and expected results of the trk_scale unit test."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from trk_model.scale import BINS, DIMS, ScaleModel, subpixel  # noqa: E402


def patches(rng, base, shift, channels):
    cells = []
    for s in range(33):
        gain = 1.0 - 0.03 * abs(s - 16 - shift)
        cells.append([min(65535, max(0, int(value * gain) + rng.randrange(0, 64))) for value in base])
    return cells


# Ones and zeros at eta 0xFFFF after a model of the base texture. The final
# shifts come out at 4 or 5 bits (As) and 0 (Bs), so the roundings use few
# or none of the dither bits.
def dark(channels):
    rng = random.Random(2000 + channels)
    return [[rng.randrange(0, 2) for _ in range(16 * channels)] for _ in range(33)]


def placed(rng, pattern, levels):
    return [[int(value * levels.get(s, 0.0)) + rng.randrange(0, 64) for value in pattern] for s in range(33)]


# A frame placed at the end of the scale axis must keep its shape in the
# model, or it no longer tests y[32]
def check_response(frame, purpose, values):
    peak = values.index(max(values))
    if purpose == "peak at 32":
        held = peak == 32 and values[31] == max(values[:32]) and values[32] - values[31] <= values[32] // 16
    elif purpose == "peak at 31":
        held = peak == 31 and subpixel(values[30], values[31], values[32]) != 0
    else:
        held = peak == 0 and values[32] == max(values[1:]) and values[0] - values[32] <= values[0] // 16
    if not held:
        sys.exit("frame %d: the model response lost its %s (peak %d, y[0] %d, y[31] %d, y[32] %d)"
                 % (frame, purpose, peak, values[0], values[31], values[32]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = random.Random(1000 + args.channels)
    channels = args.channels
    model = ScaleModel(channels)
    base = [rng.randrange(0, 4000) for _ in range(16 * channels)]
    loud = [rng.randrange(30000, 65536) for _ in range(16 * channels)]

    # init, three tracking frames, a saturating patch set, a zero lambda
    plan = [
        (True, 0x0666, (6 << 16) | 0x8000, patches(rng, base, 0, channels), None),
        (False, 0x0666, (6 << 16) | 0x8000, patches(rng, base, -1, channels), None),
        (False, 0x0666, (6 << 16) | 0x8000, patches(rng, base, 1, channels), None),
        (False, 0x2000, (0xF0 << 16) | 0x9000, patches(rng, loud, 0, channels), None),
        (False, 0x0000, 0, patches(rng, base, 2, channels), None),
        (True, 0x0666, (6 << 16) | 0x8000, patches(rng, base, 0, channels), None),
        (False, 0xFFFF, (6 << 16) | 0x8000, patches(rng, base, -2, channels), None),
        (False, 0xFFFF, (6 << 16) | 0x8000, dark(channels), None),
    ]

    # Responses at the end of the scale axis. We train on one patch at s = 16
    # and then move the pattern to s = 32 with a little at 31 (peak at 32,
    # y[31] just below), to s = 31 with some at 32 (the step reads y[32]),
    # and to s = 0 with almost as much at 32 (y[32] just below the peak).
    pattern = [rng.randrange(20000, 65536) for _ in range(16 * channels)]
    plan += [
        (True, 0x0666, (6 << 16) | 0x8000, placed(rng, pattern, {16: 1.0}), None),
        (False, 0x0400, (6 << 16) | 0x8000, placed(rng, pattern, {32: 1.0, 31: 0.2}), "peak at 32"),
        (False, 0x0400, (6 << 16) | 0x8000, placed(rng, pattern, {31: 1.0, 32: 0.85}), "peak at 31"),
        (False, 0x0400, (6 << 16) | 0x8000, placed(rng, pattern, {0: 1.0, 32: 0.9}), "peak at 0"),
    ]

    with open(os.path.join(args.out, "frames_bench.hex"), "w") as frames, \
         open(os.path.join(args.out, "cells.hex"), "w") as cells_file, \
         open(os.path.join(args.out, "expected.hex"), "w") as expected:
        for frame, (init, eta, lambda_reg, cells, purpose) in enumerate(plan):
            scale = model.frame(cells, eta, lambda_reg, init)
            if purpose:
                check_response(frame, purpose, model.response)
            frames.write("%06x%04x%02x\n" % (lambda_reg, eta, int(init)))
            for patch in cells:
                for value in patch:
                    cells_file.write("%04x\n" % value)
            expected.write("%03x\n" % (scale & 0xFFF))
            expected.write("%02x\n" % (model.numerator_exp & 0xFF))
            expected.write("%02x\n" % (model.denominator_exp & 0xFF))
            for word in range(119):
                expected.write(pack_complex(model.numerator[4 * word:4 * word + 4]) + "\n")
            for word in range(119):
                expected.write(pack_complex(model.spectrum[4 * word:4 * word + 4]) + "\n")
            for word in range(5):
                lanes = model.denominator[8 * word:8 * word + 8]
                value = 0
                for lane, mant in enumerate(lanes):
                    value |= mant << (16 * lane)
                expected.write("%032x\n" % value)
            for word in range(9):
                value = 0
                if not init:
                    for half in range(2):
                        k = 2 * word + half
                        if k < BINS:
                            real, imag = model.quotient[k]
                            record = ((real & 0xFFFF) | (imag & 0xFFFF) << 16
                                      | (model.quotient_exp[k] & 0xFF) << 32
                                      | model.energy_mants[k] << 40 | model.energy_shifts[k] << 56)
                            value |= record << (64 * half)
                expected.write("%032x\n" % value)
            print("frame init=%d scale=%d numerator_exp=%d denominator_exp=%d"
                  % (init, scale, model.numerator_exp, model.denominator_exp))
    assert len(model.numerator) == DIMS * BINS


def pack_complex(samples):
    value = 0
    for lane, (real, imag) in enumerate(samples):
        value |= ((imag & 0xFFFF) << 16 | (real & 0xFFFF)) << (32 * lane)
    return "%032x" % value


if __name__ == "__main__":
    main()
