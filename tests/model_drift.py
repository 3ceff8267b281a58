#!/usr/bin/env python3
"""Closed-loop model run: the crop follows the tracker's own estimate, and the lag to the true target is measured.

With --integer-label the update is given the shift rounded to whole cells, which is how the
label moved before the design review's OP-2 fix; the run then shows the lag that fix removes.
"""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from trk_model import corr, frame, scale, scenes, update  # noqa: E402

PIXELS_PER_STEP = 4.0 / 16.0


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def run(frames, speed_x, speed_y, growth, integer_label):
    tracker = frame.Tracker(8)
    scene = scenes.Scene(7)
    crop_x, crop_y = 256, 256
    radius_estimate = 28.0
    lags = []
    original_update = update.update

    def rounded_update(A, e_a, B, e_b, Z, e_z, dx, dy, eta, init, channels, dither):
        return original_update(A, e_a, B, e_b, Z, e_z, 16 * round(dx / 16), 16 * round(dy / 16), eta, init, channels,
                               dither)

    if integer_label:
        frame.update.update = rounded_update
    try:
        for index in range(frames):
            target_x = 256 + speed_x * index
            target_y = 256 + speed_y * index
            radius = 28.0 * (1.0 + growth) ** index
            window = scene.window(crop_x, crop_y, target_x, target_y, radius)
            patches = scene.patches(crop_x, crop_y, target_x, target_y, radius, 4.0 * radius_estimate)
            code, beat = tracker.frame(window, patches, 1 if index == 0 else 0, 0x0666, corr.LAMBDA_RESET,
                                       0x0666, scale.SCALE_LAMBDA_RESET)
            if beat is None:
                continue
            estimate_x = crop_x + signed(beat, 12) * PIXELS_PER_STEP
            estimate_y = crop_y + signed(beat >> 12, 12) * PIXELS_PER_STEP
            radius_estimate *= scenes.SCALE_STEP ** (signed(beat >> 24, 12) / 16.0)
            lags.append(((target_x - estimate_x) ** 2 + (target_y - estimate_y) ** 2) ** 0.5)
            # the gimbal re-centres the next crop on the estimate
            crop_x = int(round(estimate_x))
            crop_y = int(round(estimate_y))
    finally:
        frame.update.update = original_update
    return lags, radius_estimate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=600)
    parser.add_argument("--integer-label", action="store_true")
    arguments = parser.parse_args()
    label = "integer label" if arguments.integer_label else "interpolated label"
    for name, speed_x, speed_y, growth in (("moving", 5.0, 2.5, 0.0), ("growing", 1.0, 0.0, 0.0008)):
        lags, radius = run(arguments.frames, speed_x, speed_y, growth, arguments.integer_label)
        tail = lags[-100:]
        print(f"{name}, {label}: {arguments.frames} frames, lag over the last {len(tail)} frames "
              f"mean {sum(tail) / len(tail):.2f} px, largest {max(tail):.2f} px, final {lags[-1]:.2f} px; "
              f"radius estimate {radius:.1f} px, true {28.0 * (1.0 + growth) ** (arguments.frames - 1):.1f} px")


if __name__ == "__main__":
    main()
