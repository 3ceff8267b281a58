#!/usr/bin/env python3
"""The scale model over a long learning run against its floating-point recursion."""

import argparse
import math
import multiprocessing
import pathlib
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent

# rms deviation of the numerator that a frame may reach
TOLERANCE = 0.005
FRAMES = 150
SCALE_ETA = 0x028F
SCALE_LAMBDA = 0x0C_8000

model = None


def lambda_value(lambda_reg):
    exponent = (lambda_reg >> 16) & 0xFF
    exponent -= 256 if exponent & 0x80 else 0
    return (lambda_reg & 0xFFFF) * 2.0 ** exponent


def complex_array(pairs):
    return numpy.array([complex(real, imag) for real, imag in pairs])


class FloatScale:
    """A and B of the scale filter in double precision, fed the model's own spectra and labels."""

    def __init__(self):
        self.numerator = None
        self.denominator = None

    def offset(self, spectrum, lambda_reg):
        """Scale offset in 1/16 steps from the filter before this frame's update."""
        scale = model.scale
        response = numpy.zeros(scale.BINS, complex)
        for d in range(scale.DIMS):
            bins = slice(d * scale.BINS, (d + 1) * scale.BINS)
            response += numpy.conj(self.numerator[bins]) * spectrum[bins]
        quotient = response / (self.denominator + lambda_value(lambda_reg))

        values = []
        for s in range(scale.SCALES):
            total = 0.0
            for k in range(scale.BINS):
                cos, sin = scale.dft_phase(k * s)
                term = quotient[k].real * cos - quotient[k].imag * sin
                total += term if k == 0 else 2 * term
            values.append(total)
        peak = int(numpy.argmax(values))
        step = 0
        if 0 < peak < scale.SCALES - 1:
            left, centre, right = values[peak - 1:peak + 2]
            curvature = 2 * centre - left - right
            if curvature > 0:
                step = max(-8, min(8, math.floor(8 * (right - left) / curvature + 0.5)))
        return 16 * (peak - 16) + step

    def train(self, tracker, spectrum, eta, init):
        rate = 1 << 16 if init else eta
        rate_shift = max(rate.bit_length() - 1, 0)
        scale = model.scale

        # the model's label and spectrum, at the exponent of its new term
        label = complex_array(tracker.label)
        new = numpy.zeros(scale.DIMS * scale.BINS, complex)
        for d in range(scale.DIMS):
            bins = slice(d * scale.BINS, (d + 1) * scale.BINS)
            new[bins] = label * spectrum[bins] * 2.0 ** (rate_shift - 28)
        power = numpy.array([sum(abs(spectrum[d * scale.BINS + k]) ** 2 for d in range(scale.DIMS))
                             for k in range(scale.BINS)])

        keep = 1.0 - rate / 65536.0
        if init:
            self.numerator = new
            self.denominator = power
        else:
            self.numerator = keep * self.numerator + new
            self.denominator = keep * self.denominator + rate / 65536.0 * power


def deviation(stored, exponent, reference):
    values = stored * 2.0 ** exponent
    return float(numpy.sqrt(numpy.mean(abs(values - reference) ** 2) / numpy.mean(abs(reference) ** 2)))


def run(job):
    channels, seed, eta = job
    scene = model.scenes.Fade(seed, 45.0)
    tracker = model.scale.ScaleModel(channels)
    reference = FloatScale()
    rows = []
    for index in range(FRAMES + 1):
        _, patches = scene.frame(index)
        cells = [model.hog.patch_cells(patch, channels) for patch in patches]
        init = index == 0
        offset = tracker.frame(cells, eta, SCALE_LAMBDA, init)
        spectrum = complex_array(tracker.spectrum) * 2.0 ** tracker.spectrum_exp
        expected = None if init else reference.offset(spectrum, SCALE_LAMBDA)
        reference.train(tracker, spectrum, eta, init)
        a_error = deviation(complex_array(tracker.numerator), tracker.numerator_exp, reference.numerator)
        b_error = deviation(numpy.array(tracker.denominator, float), tracker.denominator_exp,
                            reference.denominator)
        rows.append((index, a_error, b_error, offset, expected))
    return job, rows


def main():
    global model
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=str(ROOT / "model"), help="folder that holds the trk_model package")
    parser.add_argument("--channels", type=int, nargs="*", default=[6, 8, 10])
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.model)
    import trk_model.hog
    import trk_model.scale
    import trk_model.scenes
    if not hasattr(trk_model.scenes, "Fade"):
        # older models lack the fading scene, so take it from this tree
        sys.path.insert(0, str(ROOT / "model" / "trk_model"))
        import scenes as fade_scenes
        trk_model.scenes.Fade = fade_scenes.Fade
    model = trk_model
    print(f"model in {pathlib.Path(model.__file__).parent}, {FRAMES} frames at SCALE_ETA 0x{SCALE_ETA:04x}, "
          f"tolerance {100 * TOLERANCE:g}% rms")

    jobs = [(channels, 1, SCALE_ETA) for channels in arguments.channels]
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        results = pool.map(run, jobs)

    failed = 0
    for (channels, seed, eta), rows in results:
        worst = max(rows, key=lambda row: row[1])
        misses = [row for row in rows if row[1] > TOLERANCE]
        offsets = [abs(row[3] - row[4]) for row in rows if row[4] is not None]
        for index, a_error, b_error, offset, expected in rows:
            if index % 25 == 0:
                print(f"C={channels} fade {seed} frame {index}: numerator {100 * a_error:.3f}% rms, "
                      f"denominator {100 * b_error:.3f}% rms, offset {offset} (floating point {expected})")
        verdict = "pass" if not misses else f"FAIL from frame {misses[0][0]} ({len(misses)} frames)"
        failed += bool(misses)
        print(f"C={channels}: worst numerator {100 * worst[1]:.3f}% at frame {worst[0]}, offsets differ by up to "
              f"{max(offsets)} sixteenths: {verdict}")
    print(f"scale learning: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
