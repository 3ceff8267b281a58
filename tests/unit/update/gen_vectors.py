#!/usr/bin/env python3
"""Frame sequences for the trk_update bench, from the reference model."""

import os
import random
import sys
from fractions import Fraction

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from trk_model import update as update_module  # noqa: E402
from trk_model.common import CELLS, HALF, bitrev5  # noqa: E402
from trk_model.update import update  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import denominator_step  # noqa: E402

WORDS = 256
HIGH_WORDS = 68
LOW_WORDS = 34
HEADROOM_OFFSET = 80

# aborts: 200 to 3,000 cycles after start is in the first pass at every
# channel count, and the main pass starts 545 C + 27 cycles after start
FIRST_PASS = 1
MAIN_PASS = 2
MAIN_PASS_START = 545


def half_plane(q):
    return q % 2 == 0 or q == 1


def pack(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def single_value_plane(u, v, value):
    plane = [[(0, 0)] * HALF for _ in range(CELLS)]
    plane[u][v] = value
    return plane


def random_spectrum(rng, channels, kind):
    # quiet: every channel 1 to 15 bits below full scale, one of them 0 and one a single -1
    # floor: only (-1, -1) in one common bin, so every channel has 15 bits of headroom
    # single: one -1 in channel 0 alone, so S is at most 1 and the S shift is -23
    # carry: S = 2^31 - 1 in one bin, which rounds to 2^24 and saturates
    Z = []
    quiet_u, quiet_v = rng.randrange(CELLS), rng.randrange(HALF)
    if kind in ('single', 'carry'):
        Z = [[[(0, 0)] * HALF for _ in range(CELLS)] for _ in range(channels)]
        if kind == 'single':
            Z[0][quiet_u][quiet_v] = (-1, 0)
        else:
            Z[0][quiet_u][quiet_v] = (32767, 32767)
            Z[1][quiet_u][quiet_v] = (362, 5)
        return Z
    for l in range(channels):
        if kind in ('zero', 'quiet') and l == 1:
            Z.append([[(0, 0)] * HALF for _ in range(CELLS)])
            continue
        if kind == 'quiet' and l == 2:
            Z.append(single_value_plane(rng.randrange(CELLS), rng.randrange(HALF), rng.choice([(-1, 0), (0, -1)])))
            continue
        if kind == 'floor':
            Z.append(single_value_plane(quiet_u, quiet_v, (-1, -1)))
            continue
        scale = 2 ** rng.randint(0, 6)
        bits_down = rng.randint(1, 15)
        plane = []
        for u in range(CELLS):
            row = []
            for v in range(HALF):
                if kind == 'extreme' and rng.random() < 0.3:
                    row.append((rng.choice([-32768, 32767]), rng.choice([-32768, 32767])))
                elif kind == 'quiet':
                    row.append((rng.randint(-32768, 32767) >> bits_down, rng.randint(-32768, 32767) >> bits_down))
                else:
                    row.append((rng.randint(-32768, 32767) // scale, rng.randint(-32768, 32767) // scale))
            plane.append(row)
        Z.append(plane)
    return Z


def spectrum_headroom(Z, e_z, channels):
    """h_z of every channel, by the model's rule."""
    return [e - top for e, top in zip(e_z, update_module.spectrum_exponents(Z, e_z, channels))]


def bank_image(planes, channels, rng, junk):
    """F or N words; lanes outside the half-plane get junk or zero."""
    words = []
    for l in range(channels):
        for w in range(WORDS):
            p, j = w // 8, w % 8
            word = 0
            for lane in range(4):
                q = 4 * j + lane
                if half_plane(q):
                    value = pack(*planes[l][bitrev5(p)][bitrev5(q)])
                else:
                    value = rng.getrandbits(32) if junk else 0
                word |= value << (32 * lane)
            words.append(word)
    return words


def denominator_image(B):
    """D words 0 to 101: the high 16 bits of B at v 4 + p / 8, then the low 8 bits at 68 + v 2 + p / 16."""
    words = []
    for w in range(HIGH_WORDS):
        v, group = w // 4, w % 4
        word = 0
        for lane in range(8):
            word |= (B[bitrev5(8 * group + lane)][v] >> update_module.B_LOW_BITS) << (16 * lane)
        words.append(word)
    for w in range(LOW_WORDS):
        v, group = w // 2, w % 2
        word = 0
        for lane in range(16):
            word |= (B[bitrev5(16 * group + lane)][v] & 0xFF) << (8 * lane)
        words.append(word)
    return words


def frame_plan(rng):
    plan = [dict(init=1, eta=0x0666, kind='normal', spread=False)]
    for eta in (0x0666, 0, 0xFFFF, 1, 0x8000, rng.getrandbits(16)):
        plan.append(dict(init=0, eta=eta, kind=rng.choice(['normal', 'extreme', 'zero', 'quiet']),
                         spread=rng.random() < 0.4))
    plan.append(dict(init=0, eta=0x0666, kind='normal', spread=True))
    plan.append(dict(init=1, eta=0x1234, kind='extreme', spread=False))
    plan.append(dict(init=0, eta=0x0666, kind='quiet', spread=False))
    plan.append(dict(init=0, eta=0x0666, kind='normal', spread=False, abort=FIRST_PASS))
    plan.append(dict(init=1, eta=0x0666, kind='zero', spread=True))
    plan.append(dict(init=0, eta=0x2000, kind='normal', spread=False))
    plan.append(dict(init=0, eta=0x0666, kind='normal', spread=False, abort=MAIN_PASS))
    plan.append(dict(init=1, eta=0x0666, kind='quiet', spread=False))
    plan.append(dict(init=0, eta=0x8000, kind='quiet', spread=True))
    plan.append(dict(init=1, eta=0x0666, kind='floor', spread=False))
    plan.append(dict(init=0, eta=0x4000, kind='floor', spread=False))
    plan.append(dict(init=0, eta=0xFFFF, kind='extreme', spread=False))
    plan.append(dict(init=0, eta=0x0666, kind='floor', spread=False))
    plan.append(dict(init=1, eta=0x0666, kind='single', spread=False))
    plan.append(dict(init=1, eta=0x0666, kind='carry', spread=False))
    plan.append(dict(init=0, eta=0x4000, kind='carry', spread=False))
    return plan


def frame_lines(header, e_z, e_a, Z, A, B, channels, rng):
    headroom = spectrum_headroom(Z, e_z, channels)
    lines = [header,
             sum((e & 0xFF) << (8 * l) for l, e in enumerate(e_z))
             | sum(h << (HEADROOM_OFFSET + 4 * l) for l, h in enumerate(headroom)),
             sum((e & 0xFF) << (8 * l) for l, e in enumerate(e_a))]
    lines.extend(bank_image(Z, channels, rng, junk=True))
    lines.extend(bank_image(A, channels, rng, junk=False))
    lines.extend(denominator_image(B))
    return lines


def step_lines(channels, rng):
    """Per run: a check line, the init frame and the stepped frame with its repeat count."""
    lines = []
    for eta, updates in denominator_step.RUNS:
        step = denominator_step.Step(update_module, channels, eta, updates)
        u, v = denominator_step.TARGET
        p = bitrev5(u)
        expected = int(step.expected * 256 + Fraction(1, 2))
        lines.append((v * 4 + p // 8) | ((p % 8) << 8) | (expected << 16) | (denominator_step.TOLERANCE << 48)
                     | ((HIGH_WORDS + v * 2 + p // 16) << 64) | ((p % 16) << 72))
        A, e_a, B, e_b, _ = step.init_state
        lines.extend(frame_lines(1 | (eta << 16) | ((e_b & 0xFF) << 56), step.e_z, e_a, step.before, A, B,
                                 channels, rng))
        A, e_a, B, e_b, _ = step.final_state
        lines.extend(frame_lines((eta << 16) | ((e_b & 0xFF) << 56) | (updates << 96), step.e_z, e_a, step.after,
                                 A, B, channels, rng))
    return lines


def main():
    out_dir = sys.argv[1]
    channels = int(sys.argv[2])
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rng = random.Random(seed * 100 + channels)
    os.makedirs(out_dir, exist_ok=True)

    A = e_a = B = e_b = dither = None
    lines = []
    plan = frame_plan(rng)
    product_shifts = []
    sum_shifts = []
    limit_bins = 0
    for frame in plan:
        init = frame['init']
        dx = 0 if init else rng.choice([rng.randint(-2048, 2047), -2048, 2047, rng.randint(-40, 40)])
        dy = 0 if init else rng.choice([rng.randint(-2048, 2047), -2048, 2047, rng.randint(-40, 40)])
        e_z = [rng.randint(-12, 12) for _ in range(channels)]
        if frame['kind'] in ('floor', 'single', 'carry'):
            e_z = [e_z[0]] * channels
        if frame['spread']:
            e_z[rng.randrange(channels)] = rng.randint(-60, -30)
        Z = random_spectrum(rng, channels, frame['kind'])
        abort = frame.get('abort', 0)
        if not abort:
            A, e_a, B, e_b, dither = update(A, e_a, B, e_b, Z, e_z, dx, dy, frame['eta'], init, channels, dither)
            product_shifts.extend(15 + e_a[l] - e_z[l] for l in range(channels))
            sum_shifts.append(e_b - update_module.B_LOW_BITS - 2 * max(e_z))
            if init:
                limit_bins += sum(value == update_module.B_MAX for row in B for value in row)

        abort_at = rng.randint(200, 3000)
        if abort == MAIN_PASS:
            abort_at += MAIN_PASS_START * channels
        header = (init | ((abort != 0) << 1) | ((abort == MAIN_PASS) << 2) | (frame['eta'] << 16)
                  | ((dx & 0xFFF) << 32) | ((dy & 0xFFF) << 44) | ((e_b & 0xFF) << 56) | (abort_at << 64))
        lines.extend(frame_lines(header, e_z, e_a, Z, A, B, channels, rng))

    with open(os.path.join(out_dir, 'frames.hex'), 'w') as handle:
        for value in lines:
            handle.write('%032x\n' % value)
    with open(os.path.join(out_dir, 'frames.count'), 'w') as handle:
        handle.write('%d\n' % len(plan))
    with open(os.path.join(out_dir, 'steps.hex'), 'w') as handle:
        for value in step_lines(channels, rng):
            handle.write('%032x\n' % value)
    print('C=%d: %d frames, P\' shift %d to %d, S\' shift %d to %d, %d init bins at the 24-bit limit'
          % (channels, len(plan), min(product_shifts), max(product_shifts), min(sum_shifts), max(sum_shifts),
             limit_bins))


if __name__ == '__main__':
    main()
