"""Model update A' = (1 - eta) A + eta conj(G_d) Z, B' = (1 - eta) B + eta sum |Z|^2 (trk_update)."""

import math

from .common import CELLS, HALF, bitrev5, shift_round

LABEL_SIGMA = 1.0
PHASE_STEPS = 512

# B keeps 8 bits below its high 16; e_b is the exponent of the high 16
B_LOW_BITS = 8
B_MAX = (1 << (16 + B_LOW_BITS)) - 1


def _label_row_table():
    # DFT of a periodic Gaussian over 32 cells, normalized to 32767 at DC
    spatial = [math.exp(-min(x, CELLS - x) ** 2 / (2.0 * LABEL_SIGMA ** 2)) for x in range(CELLS)]
    spectrum = [sum(spatial[x] * math.cos(2.0 * math.pi * k * x / CELLS) for x in range(CELLS))
                for k in range(HALF)]
    return [int(math.floor(32767.0 * value / spectrum[0] + 0.5)) for value in spectrum]


def _quarter_sine_table():
    return [int(math.floor(32767.0 * math.sin(2.0 * math.pi * m / PHASE_STEPS) + 0.5))
            for m in range(PHASE_STEPS // 4 + 1)]


LABEL_ROW = _label_row_table()
QUARTER_SINE = _quarter_sine_table()


def sine(k):
    k %= PHASE_STEPS
    index = k % 128
    if (k // 128) % 2:
        index = 128 - index
    value = QUARTER_SINE[index]
    return -value if k >= 256 else value


def cosine(k):
    return sine(k + 128)


def signed_frequency(k):
    return k if k <= CELLS // 2 else k - CELLS


def label(u, v, dx, dy):
    """conj(G_d)(u, v) as Q15 (re, im)."""
    u_s = signed_frequency(u)
    v_s = signed_frequency(v)
    gain = shift_round(LABEL_ROW[abs(u_s)] * LABEL_ROW[abs(v_s)], 15)
    k = (u_s * dy + v_s * dx) % PHASE_STEPS
    cos_part = cosine(k)
    sin_part = sine(k)

    # keep the Nyquist row and column real so the half-plane stays Hermitian
    if u == CELLS // 2 or v == CELLS // 2:
        sin_part = 0
    return shift_round(gain * cos_part, 15), shift_round(gain * sin_part, 15)


def headroom_signed(values):
    """Left shift that every 16-bit signed value of `values` survives."""
    merged = 0
    for value in values:
        merged |= value if value >= 0 else ~value
    return 15 - merged.bit_length()


def headroom_unsigned(values):
    merged = 0
    for value in values:
        merged |= value
    return 16 - merged.bit_length()


def wrap_exponent(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def channel_bits(channels):
    return (channels - 1).bit_length()


def spectrum_exponents(Z, e_z, channels):
    """Exponent of each channel's top bit, e_z less the headroom of its half-plane spectrum."""
    return [e_z[l] - headroom_signed([part for row in Z[l] for pair in row for part in pair])
            for l in range(channels)]


def numerator_exponents(A, e_a, e_z, init, channels):
    """New e_a of every channel, and the alignment of old A (None for init)."""
    e_new = []
    a_shift = []
    for l in range(channels):
        if init:
            e_new.append(e_z[l] + 1)
            a_shift.append(None)
            continue
        parts = [part for u in range(CELLS) for v in range(HALF) for part in A[l][u][v]]
        e_eff = e_a[l] - headroom_signed(parts)
        exponent = max(e_eff, e_z[l] + 1)
        e_new.append(exponent)
        a_shift.append(exponent - e_a[l])
    return e_new, a_shift


def power_exponent(largest, z_max):
    """e_b that puts the top bit of the largest power sum at bit 23 of the 24-bit B."""
    return max(largest.bit_length(), 1) - 16 + 2 * z_max


def denominator_exponent(B, e_b, e_power, init):
    """New e_b and the alignment of old B (None for init)."""
    if init:
        return e_power, None
    e_eff = e_b - headroom_unsigned([B[u][v] >> B_LOW_BITS for u in range(CELLS) for v in range(HALF)])
    exponent = max(e_eff, e_power)
    return exponent, exponent - e_b


# Dither of the blend: xorshift generators, seeded by an init frame and
# stepped once a bin, so a step below one LSB still moves the value on average.
DITHER_SEEDS = (0x2545F491, 0x9E3779B9)


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def blend(old, new, eta, dither):
    return old + ((eta * (new - old) + dither) >> 16)


def word_bins(word):
    """(u, v) of the half-plane bins of bank word p * 8 + j, in lane order."""
    p, j = divmod(word, 8)
    bins = []
    for lane in range(4):
        q = 4 * j + lane
        if q % 2 == 0 or q == 1:
            bins.append((bitrev5(p), bitrev5(q)))
    return bins


def power_sum(Z, e_z, z_max, u, v, channels):
    total = 0
    for l in range(channels):
        zr, zi = Z[l][u][v]
        total += shift_round(zr * zr + zi * zi, 2 * (z_max - e_z[l]))
    return total


def update(A, e_a, B, e_b, Z, e_z, dx, dy, eta, init, channels, dither):
    """One update; `dither` is the generator pair that the last update returned (None before an init frame)."""
    z_max = max(e_z[:channels])

    # first pass: the largest power sum sets e_b
    largest = 0
    for u in range(CELLS):
        for v in range(HALF):
            largest = max(largest, power_sum(Z, e_z, z_max, u, v, channels))

    # exponents follow the top bits of the data, so A and B keep their precision
    e_top = spectrum_exponents(Z, e_z, channels)
    e_a_new, a_shift = numerator_exponents(A, e_a, e_top, init, channels)
    e_b_new, b_shift = denominator_exponent(B, e_b, power_exponent(largest, z_max), init)

    a_dither, b_dither = DITHER_SEEDS if init else dither
    A_new = [[[None] * HALF for _ in range(CELLS)] for _ in range(channels)]
    B_new = [[0] * HALF for _ in range(CELLS)]
    for word in range(CELLS * 8):
        bins = word_bins(word)
        labels = {(u, v): label(u, v, dx, dy) for u, v in bins}

        # numerators, channel by channel
        for l in range(channels):
            for u, v in bins:
                lr, li = labels[(u, v)]
                zr, zi = Z[l][u][v]
                a_dither = xorshift(a_dither)

                # conj(G_d) Z at e_a_new
                z_shift = 15 + e_a_new[l] - e_z[l]
                pr = shift_round(lr * zr - li * zi, z_shift)
                pi = shift_round(lr * zi + li * zr, z_shift)
                if init:
                    A_new[l][u][v] = (pr, pi)
                else:
                    ar, ai = A[l][u][v]
                    ar = shift_round(ar, a_shift[l])
                    ai = shift_round(ai, a_shift[l])
                    A_new[l][u][v] = (blend(ar, pr, eta, a_dither & 0xFFFF), blend(ai, pi, eta, a_dither >> 16))

        # denominator, bin by bin
        for u, v in bins:
            b_dither = xorshift(b_dither)
            power = power_sum(Z, e_z, z_max, u, v, channels)
            power = min(shift_round(power, e_b_new - B_LOW_BITS - 2 * z_max), B_MAX)
            if init:
                B_new[u][v] = power
            else:
                B_new[u][v] = blend(shift_round(B[u][v], b_shift), power, eta, b_dither & 0xFFFF)

    e_a_out = [wrap_exponent(exponent) for exponent in e_a_new]
    return A_new, e_a_out, B_new, wrap_exponent(e_b_new), (a_dither, b_dither)
