"""Reciprocal of a normalized 16-bit mantissa (trk_recip)."""

LATENCY = 6

INDEX_BITS = 8
SEED_BITS = 10


def _seed(index):
    # Reciprocal of the interval midpoint, 2^26 / (lo + hi) with lo = 2^15 + 2^7 index
    den = (1 << 16) + (index << 8) + (1 << 7)
    return ((1 << 26) + den // 2) // den


SEED = [_seed(index) for index in range(1 << INDEX_BITS)]


def reciprocal(mant):
    """Return about 2^31 / mant for 2^15 <= mant < 2^16; the result is 17 bits."""
    if not (1 << 15) <= mant < (1 << 16):
        raise ValueError("mantissa must be normalized: %r" % (mant,))

    # seed
    y0 = SEED[(mant >> 7) & 0xFF]

    # residual, x * y0 - 2^25, fits 18 bits signed
    residual = mant * y0 - (1 << 25)
    assert -(1 << 17) <= residual < (1 << 17)

    # one Newton step, y1 = y0 (2 - x y0), rounded half up to 2^-16
    return ((y0 << 25) - y0 * residual + (1 << 18)) >> 19
