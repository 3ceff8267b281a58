#!/usr/bin/env python3
"""Denominator step: one bin's power steps from about 36 to 54 LSB and B must follow it."""

import argparse
import inspect
import math
import os
import sys
from fractions import Fraction

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))

# (ETA, updates) of each run, with eta = ETA / 65536
RUNS = [(0x0666, 200), (0x028F, 500)]
TOLERANCE = 1
TARGET = (3, 5)
DC_VALUE = 30000


def channel_bits(channels):
    return (channels - 1).bit_length()


def spectrum(channels, amplitude):
    """Z with a strong DC bin in every channel and the target bin of channel 0 at `amplitude`."""
    Z = []
    for l in range(channels):
        plane = [[(0, 0)] * 17 for _ in range(32)]
        plane[0][0] = (DC_VALUE, 0)
        if l == 0:
            plane[TARGET[0]][TARGET[1]] = (amplitude, 0)
        Z.append(plane)
    return Z


def run_update(update_module, state, Z, e_z, eta_reg, init, channels):
    """One update; models before the blend's dither take no generator state and return none."""
    A, e_a, B, e_b, dither = state
    if 'dither' not in inspect.signature(update_module.update).parameters:
        return update_module.update(A, e_a, B, e_b, Z, e_z, 0, 0, eta_reg, init, channels) + (None,)
    return update_module.update(A, e_a, B, e_b, Z, e_z, 0, 0, eta_reg, init, channels, dither)


def exact_power(Z, e_b):
    """The target bin's power in units of the LSB of B's high 16 bits at exponent e_b, without rounding."""
    re, im = Z[0][TARGET[0]][TARGET[1]]
    return Fraction(re * re + im * im, 2 ** e_b)


def exact_after(start, target, eta, updates):
    return target + (start - target) * (1 - eta) ** updates


class Step:
    """The init frame, then `updates` tracking frames of the stepped spectrum, through the model."""

    def __init__(self, update_module, channels, eta_reg, updates):
        # models before the 24-bit denominator have no B_LOW_BITS
        low_bits = getattr(update_module, 'B_LOW_BITS', 0)
        self.e_z = [0] * channels
        empty = (None, None, None, None, None)

        # the DC bins alone set e_b, so the target bin's amplitude follows from it
        e_b = run_update(update_module, empty, spectrum(channels, 0), self.e_z, eta_reg, 1, channels)[3]
        self.before = spectrum(channels, int(round(math.sqrt(36 * 2 ** e_b))))
        self.after = spectrum(channels, int(round(math.sqrt(54 * 2 ** e_b))))

        self.init_state = run_update(update_module, empty, self.before, self.e_z, eta_reg, 1, channels)
        state = self.init_state
        e_b = state[3]
        self.start = exact_power(self.before, e_b)
        self.target = exact_power(self.after, e_b)
        for _ in range(updates):
            state = run_update(update_module, state, self.after, self.e_z, eta_reg, 0, channels)
        if state[3] != e_b:
            raise SystemExit('denominator step: e_b moved from %d to %d' % (e_b, state[3]))
        self.final_state = state
        B = state[2]

        stored = B[TARGET[0]][TARGET[1]]
        self.high = stored >> low_bits
        self.value = Fraction(stored, 2 ** low_bits)
        self.expected = exact_after(self.start, self.target, Fraction(eta_reg, 65536), updates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', default=os.path.join(ROOT, 'model'),
                        help='folder that holds the trk_model package')
    parser.add_argument('--channels', type=int, nargs='*', default=[6, 8, 10])
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.model)
    from trk_model import update as update_module

    failed = 0
    for channels in arguments.channels:
        for eta_reg, updates in RUNS:
            step = Step(update_module, channels, eta_reg, updates)
            error = float(step.value - step.expected)
            ok = abs(error) <= TOLERANCE
            failed += not ok
            print('C=%d ETA=0x%04x: power %.2f -> %.2f LSB, after %d updates B = %.3f (high 16 bits %d), exact %.3f, error %+.3f LSB: %s'
                  % (channels, eta_reg, float(step.start), float(step.target), updates, float(step.value),
                     step.high, float(step.expected), error, 'pass' if ok else 'FAIL'))
    print('denominator step: %d passed, %d failed' % (len(arguments.channels) * len(RUNS) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
