"""Bit-exact reference of the scale filter (trk_scale)."""

from .common import redundant_bits, saturate, shift_round

SCALES = 33
DIMS = 28
BINS = 17
CELLS_PER_PATCH = 16
PHASE_STEPS = 528

# Cell and channel masks of the +-1 projection, dimension d = 7 * b + a
CELL_MASK = (0, 2, 8, 10, 3, 12, 15)
CHANNEL_MASK = (0, 1, 2, 4)

# Hann window over the scales, Q15
WINDOW = (
    279, 1106, 2454, 4276, 6510, 9081, 11900, 14872, 17895, 20867, 23686,
    26257, 28491, 30313, 31661, 32488, 32767, 32488, 31661, 30313, 28491,
    26257, 23686, 20867, 17895, 14872, 11900, 9081, 6510, 4276, 2454, 1106,
    279,
)

# round(32767 * cos(2 pi m / 528)), m = 0..132
QUARTER_COS = (
    32767, 32765, 32758, 32746, 32730, 32709, 32684, 32653, 32619, 32579,
    32535, 32487, 32433, 32376, 32313, 32246, 32175, 32099, 32018, 31933,
    31843, 31749, 31650, 31547, 31440, 31328, 31211, 31090, 30965, 30835,
    30701, 30563, 30420, 30273, 30121, 29966, 29806, 29642, 29474, 29301,
    29124, 28944, 28759, 28570, 28377, 28180, 27979, 27774, 27565, 27353,
    27136, 26915, 26691, 26463, 26231, 25996, 25757, 25514, 25267, 25017,
    24764, 24507, 24246, 23982, 23715, 23444, 23170, 22892, 22612, 22328,
    22041, 21751, 21458, 21162, 20862, 20560, 20255, 19947, 19637, 19323,
    19007, 18688, 18366, 18042, 17715, 17386, 17054, 16720, 16384, 16045,
    15704, 15360, 15015, 14667, 14317, 13966, 13612, 13256, 12899, 12539,
    12178, 11815, 11451, 11085, 10717, 10348, 9977, 9605, 9232, 8857,
    8481, 8103, 7725, 7346, 6965, 6584, 6201, 5818, 5434, 5049,
    4663, 4277, 3890, 3503, 3115, 2726, 2338, 1948, 1559, 1170,
    780, 390, 0,
)

# DFT over the scales of the Gaussian label centred at s = 16, Q12
GAUSS = (
    (14745, 0), (-14140, -1350), (12468, 2403), (-10106, -2967),
    (7526, 3013), (-5147, -2654), (3229, 2075), (-1856, -1459),
    (975, 930), (-467, -539), (203, 286), (-80, -139), (28, 62),
    (-9, -25), (2, 9), (0, -3), (0, 1),
)

EXP_MIN = -128

# Dither of the final roundings, seeded by an init frame
DITHER_SEEDS = (0x6C078965, 0x5851F42D)


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def shift_dither(value, shift, dither):
    """floor((value + d) / 2^shift) with d = floor(dither 2^shift / 2^16); a shift <= 0 is an exact left shift."""
    if shift <= 0:
        return value << (-shift)
    if shift <= 16:
        return (value + (dither >> (16 - shift))) >> shift
    return (value + (dither << (shift - 16))) >> shift


def phase(index):
    """(cos, sin) of 2 pi index / 528 in Q15, from the quarter-wave table."""
    index %= PHASE_STEPS
    quadrant, offset = divmod(index, 132)
    if quadrant == 0:
        return QUARTER_COS[offset], QUARTER_COS[132 - offset]
    if quadrant == 1:
        return -QUARTER_COS[132 - offset], QUARTER_COS[offset]
    if quadrant == 2:
        return -QUARTER_COS[offset], -QUARTER_COS[132 - offset]
    return QUARTER_COS[132 - offset], -QUARTER_COS[offset]


def dft_phase(m):
    """(cos, sin) of 2 pi m / 33."""
    return phase(16 * (m % SCALES))


def projection_negative(d, cell, channel):
    mask = (CELL_MASK[d % 7] & cell, CHANNEL_MASK[d // 7] & channel)
    return (bin(mask[0]).count("1") + bin(mask[1]).count("1")) & 1 == 1


def ones_magnitude(value):
    return ~value if value < 0 else value


def _stand_in_reciprocal(mant):
    return (1 << 31) // mant


def reciprocal(mant):
    """trk_recip port B; the stand-in is used until recip.py exists."""
    try:
        from . import recip
    except ImportError:
        return _stand_in_reciprocal(mant)
    return recip.reciprocal(mant)


def subpixel(left, centre, right):
    denominator = 2 * centre - left - right
    if denominator <= 0:
        return 0
    numerator = 16 * (right - left) + 17 * denominator
    return max(-8, min(8, numerator // (2 * denominator) - 8))


class ScaleModel:
    def __init__(self, channels):
        self.channels = channels
        self.numerator = [(0, 0)] * (DIMS * BINS)
        self.denominator = [0] * BINS
        self.numerator_exp = 0
        self.denominator_exp = 0
        self.numerator_dither, self.denominator_dither = DITHER_SEEDS
        self.valid = False

    # Projection and window
    def project(self, cells):
        features = []
        patch_shifts = []
        for s in range(SCALES):
            values = cells[s]
            assert len(values) == CELLS_PER_PATCH * self.channels
            sums = [0] * DIMS
            for index, value in enumerate(values):
                cell, channel = divmod(index, self.channels)
                for d in range(DIMS):
                    if projection_negative(d, cell, channel):
                        sums[d] -= value
                    else:
                        sums[d] += value
            magnitude = 0
            for value in sums:
                magnitude |= ones_magnitude(value)
            shift = max(0, magnitude.bit_length() - 15)
            features.append([shift_round((value >> shift) * WINDOW[s], 15) for value in sums])
            patch_shifts.append(shift)
        return features, patch_shifts

    # Forward DFT over the scales
    def transform(self, features, patch_shifts, init):
        frame_shift = max(patch_shifts)
        aligned = [[shift_round(value, frame_shift - patch_shifts[s]) for value in features[s]]
                   for s in range(SCALES)]
        bound = max(sum(abs(aligned[s][d]) for s in range(SCALES)) for d in range(DIMS))
        output_shift = bound.bit_length()
        self.spectrum_exp = frame_shift - 15 + output_shift

        spectrum = [(0, 0)] * (DIMS * BINS)
        energy = []
        response = []
        for k in range(BINS):
            y_real = 0
            y_imag = 0
            power = 0
            for d in range(DIMS):
                real = 0
                imag = 0
                for s in range(SCALES):
                    cos, sin = dft_phase(k * s)
                    real += aligned[s][d] * cos
                    imag -= aligned[s][d] * sin
                x_real = shift_round(real, output_shift)
                x_imag = shift_round(imag, output_shift)
                spectrum[d * BINS + k] = (x_real, x_imag)
                power += x_real * x_real + x_imag * x_imag
                if not init:
                    a_real, a_imag = self.numerator[d * BINS + k]
                    y_real += a_real * x_real + a_imag * x_imag
                    y_imag += a_real * x_imag - a_imag * x_real
            energy.append(power)
            response.append((y_real, y_imag))
        return spectrum, energy, response

    # Division by the regularized denominator
    def divide(self, response, lambda_reg):
        lambda_mant = lambda_reg & 0xFFFF
        lambda_exp = ((lambda_reg >> 16) & 0xFF) - (256 if lambda_reg & 0x800000 else 0)
        common_exp = max(self.denominator_exp, lambda_exp)
        quotient = []
        quotient_exp = []
        for k in range(BINS):
            y_real, y_imag = response[k]
            normalize = 21 - min(redundant_bits(y_real, 37), redundant_bits(y_imag, 37))
            m_real = shift_floor(y_real, normalize)
            m_imag = shift_floor(y_imag, normalize)

            total = (shift_round(self.denominator[k], common_exp - self.denominator_exp)
                     + shift_round(lambda_mant, common_exp - lambda_exp))
            total = max(total, 1)
            top = total.bit_length() - 1
            mant = shift_floor(total, top - 15)
            inverse = reciprocal(mant)

            quotient.append((shift_round(m_real * inverse, 16), shift_round(m_imag * inverse, 16)))
            quotient_exp.append(normalize + 15 - top)
        self.quotient = quotient
        self.quotient_exp = quotient_exp
        return quotient, quotient_exp

    # Inverse real DFT, peak and subpixel step
    def locate(self, quotient, quotient_exp):
        frame_exp = max(quotient_exp)
        aligned = [(shift_round(re, frame_exp - e), shift_round(im, frame_exp - e))
                   for (re, im), e in zip(quotient, quotient_exp)]
        values = []
        for s in range(SCALES):
            total = 0
            for k in range(BINS):
                cos, sin = dft_phase(k * s)
                term = aligned[k][0] * cos - aligned[k][1] * sin
                total += term if k == 0 else 2 * term
            values.append(shift_round(total, 15))
        self.response = values

        peak = 0
        for s in range(1, SCALES):
            if values[s] > values[peak]:
                peak = s
        step = 0
        if 0 < peak < SCALES - 1:
            step = subpixel(values[peak - 1], values[peak], values[peak + 1])
        return 16 * (peak - 16) + step

    # Model update
    def update(self, spectrum, energy, eta, init, scale):
        rate = 1 << 16 if init else eta
        keep = (1 << 16) - rate
        rate_shift = max(rate.bit_length() - 1, 0)
        if init:
            self.numerator_dither, self.denominator_dither = DITHER_SEEDS

        label = []
        for k in range(BINS):
            cos, sin = phase(k * scale)
            g_real, g_imag = GAUSS[k]
            q_real = shift_round(g_real * cos + g_imag * sin, 15)
            q_imag = shift_round(g_real * sin - g_imag * cos, 15)
            label.append((shift_round(rate * q_real, rate_shift), shift_round(rate * q_imag, rate_shift)))
        self.label = label

        # numerator
        new_term_exp = rate_shift - 28 + self.spectrum_exp
        old_term_exp = self.numerator_exp - 16
        common = new_term_exp if init else max(old_term_exp, new_term_exp)
        sums = []
        for d in range(DIMS):
            for k in range(BINS):
                h_real, h_imag = label[k]
                x_real, x_imag = spectrum[d * BINS + k]
                new_real = shift_round(h_real * x_real - h_imag * x_imag, common - new_term_exp)
                new_imag = shift_round(h_real * x_imag + h_imag * x_real, common - new_term_exp)
                if init:
                    old_real = old_imag = 0
                else:
                    a_real, a_imag = self.numerator[d * BINS + k]
                    old_real = shift_round(keep * a_real, common - old_term_exp)
                    old_imag = shift_round(keep * a_imag, common - old_term_exp)
                sums.append((old_real + new_real, old_imag + new_imag))
        magnitude = 0
        for real, imag in sums:
            magnitude |= ones_magnitude(real) | ones_magnitude(imag)
        shift = magnitude.bit_length() - 15 if magnitude else 0
        shift = max(shift, EXP_MIN - common)
        # one step per value in write order, n = 17 d + k
        numerator = []
        for real, imag in sums:
            self.numerator_dither = xorshift(self.numerator_dither)
            numerator.append((saturate(shift_dither(real, shift, self.numerator_dither & 0xFFFF), 16),
                              saturate(shift_dither(imag, shift, self.numerator_dither >> 16), 16)))
        self.numerator = numerator
        self.numerator_exp = common + shift

        # denominator
        self.energy_shifts = []
        mants = []
        exps = []
        for power in energy:
            power_shift = max(0, power.bit_length() - 16)
            mants.append(power >> power_shift)
            exps.append(2 * self.spectrum_exp + power_shift - 16)
            self.energy_shifts.append(power_shift)
        old_term_exp = self.denominator_exp - 16
        common = max(exps) if init else max(old_term_exp, max(exps))
        sums = []
        for k in range(BINS):
            total = shift_round(rate * mants[k], common - exps[k])
            if not init:
                total += shift_round(keep * self.denominator[k], common - old_term_exp)
            sums.append(total)
        top = max(sums).bit_length()
        shift = top - 16 if top else 0
        shift = max(shift, EXP_MIN - common)
        self.energy_mants = mants
        denominator = []
        for value in sums:
            self.denominator_dither = xorshift(self.denominator_dither)
            denominator.append(min(shift_dither(value, shift, self.denominator_dither & 0xFFFF), 0xFFFF))
        self.denominator = denominator
        self.denominator_exp = common + shift

    def frame(self, cells, eta, lambda_reg, init):
        features, patch_shifts = self.project(cells)
        self.features = features
        self.patch_shifts = patch_shifts
        spectrum, energy, response = self.transform(features, patch_shifts, init)
        self.spectrum = spectrum
        scale = 0
        if not init:
            quotient, quotient_exp = self.divide(response, lambda_reg)
            scale = self.locate(quotient, quotient_exp)
        self.update(spectrum, energy, eta, init, scale)
        self.valid = True
        return scale


def shift_floor(value, shift):
    """Arithmetic shift right (floor); a negative shift is a left shift."""
    if shift <= 0:
        return value << (-shift)
    return value >> shift

# SCALE_LAMBDA register at reset: mantissa 0x8000, exponent 12
SCALE_LAMBDA_RESET = 0x0C8000
