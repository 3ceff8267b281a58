"""HOG features of the search window and the scale patches."""

from .common import CELLS

CELL_SIZE = 4
BINS = 8

# round(65535 * sin^2(pi * (n + 0.5) / 32)), symmetric and never zero
WINDOW_ROM = [
    158, 1411, 3869, 7438, 11980, 17321, 23256, 29556,
    35979, 42279, 48214, 53555, 58097, 61666, 64124, 65377,
    65377, 64124, 61666, 58097, 53555, 48214, 42279, 35979,
    29556, 23256, 17321, 11980, 7438, 3869, 1411, 158,
]

INTENSITY = -1

# Bins summed into each channel; INTENSITY stands for the cell's pixel sum.
CHANNEL_BINS = {
    6: [(0, 7), (1,), (2,), (3, 4), (5,), (6,)],
    7: [(0, 7), (1,), (2,), (3,), (4,), (5,), (6,)],
    8: [(k,) for k in range(BINS)],
    9: [(k,) for k in range(BINS)] + [tuple(range(BINS))],
    10: [(k,) for k in range(BINS)] + [tuple(range(BINS)), (INTENSITY,)],
}


def orientation_bin(gx, gy):
    """Unsigned orientation bin of a gradient, 22.5 degrees per bin."""
    # fold into 0..180 degrees
    if gy < 0 or (gy == 0 and gx < 0):
        gx = -gx
        gy = -gy

    # edges at atan(5/12), 45 and atan(12/5) degrees within each quadrant
    if gx > 0:
        num, den, base = gy, gx, 0
    else:
        num, den, base = -gx, gy, 4
    count = int(12 * num >= 5 * den) + int(num >= den) + int(5 * num >= 12 * den)
    return base + count


def gradients(image, y, x):
    rows = len(image)
    cols = len(image[0])
    left = image[y][max(x - 1, 0)]
    right = image[y][min(x + 1, cols - 1)]
    up = image[max(y - 1, 0)][x]
    down = image[min(y + 1, rows - 1)][x]
    return right - left, down - up


def cell_channels(image, channels):
    """Unwindowed channel values of every 4x4 cell, as [cell_y][cell_x][c]."""
    table = CHANNEL_BINS[channels]
    rows = len(image) // CELL_SIZE
    cols = len(image[0]) // CELL_SIZE
    cells = [[[0] * channels for _ in range(cols)] for _ in range(rows)]
    for y in range(len(image)):
        for x in range(len(image[0])):
            gx, gy = gradients(image, y, x)
            magnitude = abs(gx) + abs(gy)
            pixel_bin = orientation_bin(gx, gy)
            values = cells[y // CELL_SIZE][x // CELL_SIZE]
            for c in range(channels):
                if table[c] == (INTENSITY,):
                    values[c] += image[y][x]
                elif pixel_bin in table[c]:
                    values[c] += magnitude
    return cells


def window_weight(y, x):
    return (WINDOW_ROM[y] * WINDOW_ROM[x] + (1 << 15)) >> 16


def windowed(value, weight):
    return (value * weight + (1 << 12)) >> 13


def window_features(window, channels):
    cells = cell_channels(window, channels)
    planes = [[[0] * CELLS for _ in range(CELLS)] for _ in range(channels)]
    feat_or = [0] * channels
    for y in range(CELLS):
        for x in range(CELLS):
            weight = window_weight(y, x)
            for c in range(channels):
                feature = windowed(cells[y][x][c], weight)
                assert feature < 1 << 16
                planes[c][y][x] = feature
                feat_or[c] |= feature
    return planes, feat_or


def patch_cells(patch, channels):
    cells = cell_channels(patch, channels)
    stream = []
    for row in cells:
        for values in row:
            stream.extend(values)
    return stream
