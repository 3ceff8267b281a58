"""Response maps and the expected peak results for the trk_peak bench."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from trk_model.common import CELLS, bitrev5, saturate  # noqa: E402
from trk_model.peak import find  # noqa: E402

WORDS = 6 + CELLS * CELLS


def gaussian(py, px, height, sigma, floor, noise, rng):
    rows = []
    for y in range(CELLS):
        row = []
        for x in range(CELLS):
            ddy = (y - py + 16) % 32 - 16
            ddx = (x - px + 16) % 32 - 16
            value = floor + height * math.exp(-(ddx * ddx + ddy * ddy) / (2 * sigma * sigma))
            row.append(saturate(int(round(value + rng.uniform(-noise, noise))), 16))
        rows.append(row)
    return rows


def cases(rng):
    # flat and constant maps, where every denominator is 0
    yield [[0] * CELLS for _ in range(CELLS)]
    yield [[-5] * CELLS for _ in range(CELLS)]

    # extremes, to exercise the widths
    rows = [[-32768] * CELLS for _ in range(CELLS)]
    rows[7][0] = 32767
    yield rows
    rows = [[-32768] * CELLS for _ in range(CELLS)]
    rows[31][31] = 32767
    rows[31][30] = 32767
    yield rows
    rows = [[rng.choice((-32768, 32767)) for _ in range(CELLS)] for _ in range(CELLS)]
    yield rows

    # ties: the first in emission order must win
    rows = [[rng.randint(-100, 100) for _ in range(CELLS)] for _ in range(CELLS)]
    for y, x in ((3, 17), (3, 1), (9, 4)):
        rows[y][x] = 2000
    yield rows

    # peaks at every edge and corner
    for py, px in ((0, 0), (0, 31), (31, 0), (31, 31), (16, 16), (15, 15), (0, 16), (16, 0)):
        yield gaussian(py + rng.uniform(-0.5, 0.5), px + rng.uniform(-0.5, 0.5),
                       rng.randint(1000, 30000), rng.uniform(0.7, 2.5), rng.randint(-3000, 0), 20, rng)

    # random subpixel peaks
    for _ in range(150):
        yield gaussian(rng.uniform(0, 32), rng.uniform(0, 32), rng.randint(100, 30000),
                       rng.uniform(0.6, 3.0), rng.randint(-5000, 1000), rng.choice((0, 5, 50, 400)), rng)

    # plain noise
    for _ in range(20):
        yield [[rng.randint(-32768, 32767) for _ in range(CELLS)] for _ in range(CELLS)]


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(12)
    count = 0
    with open(os.path.join(out_dir, "cases.hex"), "w") as out:
        for rows in cases(rng):
            resp_exp = rng.randint(-128, 127)
            dx, dy, peak, peak_exp = find(rows, resp_exp)
            # the row is reported before the fraction, so take it from the scan
            best = None
            for y in range(CELLS):
                for k in range(CELLS):
                    if best is None or rows[y][bitrev5(k)] > best:
                        best = rows[y][bitrev5(k)]
                        py = y
            header = [resp_exp, dx, dy, peak, peak_exp, py]
            for word in header:
                out.write("%04x\n" % (word & 0xFFFF))
            for y in range(CELLS):
                for x in range(CELLS):
                    out.write("%04x\n" % (rows[y][x] & 0xFFFF))
            count += 1
    with open(os.path.join(out_dir, "peak_params.vh"), "w") as params:
        params.write("localparam integer CASES = %d;\n" % count)
    print("%d response maps" % count)


main()
