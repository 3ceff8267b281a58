"""Whole-frame model of the tracker: the units in the order the sequencer runs them."""

from . import corr, fft, hog, peak, update
from .scale import ScaleModel

TRACKED = 1
INITIALIZED = 2
NO_MODEL = 4

WINDOW = 128
PATCH = 16
SCALES = 33


def field(value, bits, low):
    return (value & ((1 << bits) - 1)) << low


def result_beat(dx, dy, scale, peak_value, peak_exp, seq):
    beat = field(dx, 12, 0)
    beat |= field(dy, 12, 12)
    beat |= field(scale, 12, 24)
    beat |= field(peak_exp, 8, 36)
    beat |= field(peak_value, 16, 44)
    beat |= field(seq, 4, 60)
    return beat


class Tracker:
    """State that survives from frame to frame: both models, the model-valid flag and the result count."""

    def __init__(self, channels=8):
        self.channels = channels
        self.numerator = None
        self.numerator_exp = None
        self.denominator = None
        self.denominator_exp = None
        self.dither = None
        self.scale = ScaleModel(channels)
        self.model_valid = False
        self.seq = 0

    def reset(self):
        # memories keep their contents, but only an init frame makes them valid again
        self.model_valid = False
        self.seq = 0

    def frame(self, window, patches, init, eta, lambda_reg, scale_eta, scale_lambda):
        """One frame; returns (code, beat), beat None when no result is sent."""
        channels = self.channels
        if not init and not self.model_valid:
            return NO_MODEL, None

        planes, feat_or = hog.window_features(window, channels)
        cells = [hog.patch_cells(patch, channels) for patch in patches]
        spectrum, spectrum_exp = fft.forward(planes, feat_or, channels)
        scale_offset = self.scale.frame(cells, scale_eta, scale_lambda, init)

        beat = None
        dx = 0
        dy = 0
        if not init:
            response, response_exp = corr.correlate(self.numerator, self.numerator_exp, spectrum, spectrum_exp,
                                                    self.denominator, self.denominator_exp,
                                                    lambda_reg, channels)
            rows, rows_exp = fft.inverse(response, response_exp)
            dx, dy, peak_value, peak_exp = peak.find(rows, rows_exp)
            beat = result_beat(dx, dy, scale_offset, peak_value, peak_exp, self.seq)
            self.seq = (self.seq + 1) % 16

        state = update.update(self.numerator, self.numerator_exp, self.denominator, self.denominator_exp,
                              spectrum, spectrum_exp, dx, dy, eta, init, channels, self.dither)
        self.numerator, self.numerator_exp, self.denominator, self.denominator_exp, self.dither = state
        self.model_valid = True
        return (INITIALIZED if init else TRACKED), beat


def stream_beats(window, patches):
    """The frame's pixel beats as 64-bit words, window first, then the patches."""
    beats = []
    for y in range(WINDOW):
        for column in range(WINDOW // 8):
            beats.append(pack_pixels(window[y][8 * column:8 * column + 8]))
    for patch in patches:
        for y in range(PATCH):
            for column in range(PATCH // 8):
                beats.append(pack_pixels(patch[y][8 * column:8 * column + 8]))
    return beats


def pack_pixels(pixels):
    word = 0
    for index, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * index)
    return word
