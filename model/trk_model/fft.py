"""Block-floating-point 32-point FFT and the 2-D passes of trk_fft."""

import math

from .common import CELLS, HALF, bitrev5, saturate, shift_round

POINTS = 32
NORM_BITS = 14
SHIFT_MAX = 16
TWIDDLE_ONE = 1 << 15


def _twiddle(k):
    angle = 2.0 * math.pi * k / POINTS
    return round(TWIDDLE_ONE * math.cos(angle)), round(-TWIDDLE_ONE * math.sin(angle))


# W32^k as Q1.15 (re, im); entry 0 is never multiplied, it would need 32768
TWIDDLE = [_twiddle(k) for k in range(POINTS)]


def magnitude(value):
    """One's complement magnitude: -2^k has k bits, like 2^k - 1."""
    return value if value >= 0 else ~value


def block_bits(samples):
    """Bits needed by the OR of the magnitudes of every part."""
    acc = 0
    for re, im in samples:
        acc |= magnitude(re) | magnitude(im)
    return acc.bit_length()


def norm_shift(bits):
    """Right shift that brings a block with `bits` magnitude bits to 14 bits; 0 for an empty block."""
    return 0 if bits == 0 else bits - NORM_BITS


def normalize(sample, shift):
    re, im = sample
    shift = min(shift, SHIFT_MAX)
    return shift_round(re, shift), shift_round(im, shift)


def _half(value):
    return (value + 1) >> 1


def _butterflies(data, span):
    out = list(data)
    for base in range(0, POINTS, 2 * span):
        for i in range(base, base + span):
            ar, ai = data[i]
            br, bi = data[i + span]
            out[i] = (_half(ar + br), _half(ai + bi))
            out[i + span] = (_half(ar - br), _half(ai - bi))
    return out


def _minus_j(data, positions):
    out = list(data)
    for i in positions:
        re, im = data[i]
        out[i] = (im, -re)
    return out


def _rotate(sample, k):
    if k == 0:
        return sample
    re, im = sample
    c, d = TWIDDLE[k]
    return ((re * c - im * d + (1 << 14)) >> 15,
            (re * d + im * c + (1 << 14)) >> 15)


def fft32(samples):
    """Radix-2^2 DIF transform of 32 normalized samples; position k of the result holds frequency bitrev5(k)."""
    data = _butterflies(samples, 16)
    data = _minus_j(data, range(24, 32))
    data = _butterflies(data, 8)
    data = [_rotate(data[i], (i & 7) * ((i >> 4) + 2 * ((i >> 3) & 1))) for i in range(POINTS)]
    data = _butterflies(data, 4)
    data = _minus_j(data, [i for i in range(POINTS) if i & 6 == 6])
    data = _butterflies(data, 2)
    data = [_rotate(data[i], 4 * (i & 1) * (((i >> 2) & 1) + 2 * ((i >> 1) & 1))) for i in range(POINTS)]
    return _butterflies(data, 1)


def transform(samples, shift):
    """Normalize a block by `shift` (right, rounded; negative is left) and transform it."""
    return fft32([normalize(sample, shift) for sample in samples])


def conj(sample):
    return sample[0], -sample[1]


# forward pass


def half_plane_positions():
    """Row-spectrum positions q that the column pass uses, in bank order."""
    return [q for q in range(POINTS) if q % 2 == 0 or q == 1]


def forward_channel(plane, feat_or):
    """Row pass and column pass of one channel.

    Returns (row_spectra, row_exp, columns, e_z): row_spectra[y][q] and
    columns[q][m] in bank position order, columns only for half-plane q.
    """
    row_shift = norm_shift(feat_or.bit_length())
    row_spectra = [transform([(plane[y][x], 0) for x in range(CELLS)], row_shift) for y in range(CELLS)]
    row_exp = row_shift + 5

    used = half_plane_positions()
    col_bits = block_bits([row_spectra[y][q] for y in range(CELLS) for q in used])
    col_shift = norm_shift(col_bits)
    columns = {q: transform([row_spectra[y][q] for y in range(CELLS)], col_shift) for q in used}
    return row_spectra, row_exp, columns, row_exp + col_shift + 5


def forward(planes, feat_or, channels):
    Z = []
    e_z = []
    for c in range(channels):
        _, _, columns, exp = forward_channel(planes[c], feat_or[c])
        Z.append([[columns[bitrev5(v)][bitrev5(u)] for v in range(HALF)] for u in range(CELLS)])
        e_z.append(exp)
    return Z, e_z


# inverse pass


def inverse_columns(R, e_r):
    """Column pass of INV.

    Returns (columns, e_c, bits): columns[v][m] is the output at position m
    (row y = bitrev5(m)) as stored in D, e_c[v] its exponent and bits[v] the
    magnitude bits of the column.
    """
    columns = []
    e_c = []
    bits = []
    for v in range(HALF):
        block = [R[u][v] for u in range(CELLS)]
        shift = norm_shift(block_bits(block))
        out = [conj(sample) for sample in transform([conj(sample) for sample in block], shift)]
        columns.append(out)
        e_c.append(e_r[v] + shift)
        bits.append(block_bits(out))
    return columns, e_c, bits


def row_alignment(e_c, bits):
    """Row-input exponent and the right shift of each column (capped at 16)."""
    row_exp = max(e + b for e, b in zip(e_c, bits)) - NORM_BITS
    return row_exp, [min(row_exp - e, SHIFT_MAX) for e in e_c]


def row_input(columns, y, v):
    """Hermitian input X(v) of row y before the conjugation of the inverse."""
    m = bitrev5(y)
    if v < HALF:
        return columns[v][m]
    return conj(columns[POINTS - v][m])


def inverse_row(columns, shifts, y):
    """Real outputs of row y in position order (x = bitrev5(k))."""
    samples = []
    for v in range(POINTS):
        source = v if v < HALF else POINTS - v
        samples.append(normalize(conj(row_input(columns, y, v)), shifts[source]))
    return [re for re, _ in fft32(samples)]


def inverse(R, e_r):
    columns, e_c, bits = inverse_columns(R, e_r)
    row_exp, shifts = row_alignment(e_c, bits)
    rows = []
    for y in range(CELLS):
        out = inverse_row(columns, shifts, y)
        row = [0] * CELLS
        for k in range(CELLS):
            row[bitrev5(k)] = out[k]
        rows.append(row)
    return rows, saturate(row_exp, 8)
