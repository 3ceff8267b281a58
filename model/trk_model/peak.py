"""Response peak and parabolic subpixel position (trk_peak)."""

from .common import CELLS, bitrev5

FRACTION_MAX = 8


def scan_order():
    """(y, x) in the order trk_fft emits the INV stream."""
    for y in range(CELLS):
        for k in range(CELLS):
            yield y, bitrev5(k)


def subpixel(minus, centre, plus):
    """Vertex offset of the parabola through three samples, in 1/16 cell."""
    num = plus - minus
    den = 2 * (2 * centre - minus - plus)
    if den <= 0:
        return 0

    # round half away from zero, then clamp
    quotient = (32 * abs(num) + den) // (2 * den)
    quotient = min(quotient, FRACTION_MAX)
    return -quotient if num < 0 else quotient


def centred(position):
    return position - CELLS if position >= CELLS // 2 else position


def find(rows, resp_exp):
    # first strict maximum in emission order
    py = 0
    px = 0
    best = None
    for y, x in scan_order():
        if best is None or rows[y][x] > best:
            best = rows[y][x]
            py = y
            px = x

    centre = rows[py][px]
    fx = subpixel(rows[py][(px - 1) % CELLS], centre, rows[py][(px + 1) % CELLS])
    fy = subpixel(rows[(py - 1) % CELLS][px], centre, rows[(py + 1) % CELLS][px])

    dx = 16 * centred(px) + fx
    dy = 16 * centred(py) + fy
    return dx, dy, centre, resp_exp
