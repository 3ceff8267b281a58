#!/usr/bin/env python3
"""Stimulus and expected HOG outputs for the trk_hog unit bench."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from trk_model import hog  # noqa: E402

PATCHES = 33
FRAMES = 3


def square(size, value):
    return [[value(y, x) for x in range(size)] for y in range(size)]


def stripes(coordinate):
    return 255 if coordinate % 4 in (1, 2) else 0


def diamond(y, x):
    # |gx| = |gy| = 255 at every inner pixel, the largest cell energy
    return 255 if (stripes(x) ^ stripes(y)) else 0


def extreme_window(y, x, rng):
    if y < 64 and x < 64:
        return diamond(y, x)
    if y < 64:
        return 255
    if x < 64:
        return stripes(x)
    return rng.choice((0, 255))


def frame_images(frame, rng):
    if frame == 0:
        window = square(128, lambda y, x: rng.randrange(256))
        patches = [square(16, lambda y, x: rng.randrange(256)) for _ in range(PATCHES)]
    elif frame == 1:
        window = square(128, lambda y, x: extreme_window(y, x, rng))
        patches = []
        for index in range(PATCHES):
            kind = index % 4
            if kind == 0:
                patches.append(square(16, diamond))
            elif kind == 1:
                patches.append(square(16, lambda y, x: 255))
            elif kind == 2:
                patches.append(square(16, lambda y, x: stripes(y)))
            else:
                patches.append(square(16, lambda y, x: rng.choice((0, 255))))
    else:
        window = square(128, lambda y, x: (3 * x + 2 * y + (x * y) // 64) & 255)
        patches = [square(16, lambda y, x, s=index: (7 * s + 5 * x + 11 * y) & 255) for index in range(PATCHES)]
    return window, patches


def beats(image, per_row):
    words = []
    for row in image:
        for beat in range(per_row):
            word = 0
            for byte in range(8):
                word |= row[8 * beat + byte] << (8 * byte)
            words.append(word)
    return words


def main():
    channels = int(sys.argv[1])
    out = sys.argv[2]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(1000 + channels)

    pixel_lines = []
    word_lines = []
    or_lines = []
    cell_lines = []
    for frame in range(FRAMES):
        window, patches = frame_images(frame, rng)
        pixel_lines += ["%016x" % word for word in beats(window, 16)]
        for patch in patches:
            pixel_lines += ["%016x" % word for word in beats(patch, 2)]

        planes, feat_or = hog.window_features(window, channels)
        for address in range(256):
            y = address // 8
            for c in range(channels):
                word = 0
                for lane in range(4):
                    word |= planes[c][y][4 * (address % 8) + lane] << (32 * lane)
                word_lines.append("%032x" % word)
        or_lines += ["%04x" % value for value in feat_or]

        for patch in patches:
            cell_lines += ["%04x" % value for value in hog.patch_cells(patch, channels)]

    for name, lines in (("pixels", pixel_lines), ("words", word_lines), ("feat_or", or_lines), ("cells", cell_lines)):
        with open(os.path.join(out, "%s.hex" % name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
