#!/usr/bin/env python3
"""Writes the bench's cases in tests/cases/ from the reference model (generated files; rerun after a model change)."""

import argparse
import copy
import importlib.util
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The model is chosen before it is imported, so that an older one can write
# cases into a scratch folder.
MODEL_OPTION = argparse.ArgumentParser(add_help=False)
MODEL_OPTION.add_argument("--model", default=str(ROOT / "model"), help="folder that holds the trk_model package")
sys.path.insert(0, MODEL_OPTION.parse_known_args()[0].model)

import trk_model  # noqa: E402
from trk_model import corr, frame, recip, scale, scenes  # noqa: E402
from peak_reference import FloatTracker, beat_fields  # noqa: E402

if not hasattr(scenes, "Fade"):
    # older models lack the fading scene, so take it from this tree
    spec = importlib.util.spec_from_file_location("fade_scenes", ROOT / "model" / "trk_model" / "scenes.py")
    fade_scenes = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(fade_scenes)
    scenes.Fade = fade_scenes.Fade

ETA = 0x0666
SCALE_ETA = 0x0666
CENTRE = 256
FRAME_BEATS = 2048 + 33 * 32


def frame_word(init, eta, lambda_reg, scale_eta, scale_lambda):
    word = init & 1
    word |= (eta & 0xFFFF) << 16
    word |= (lambda_reg & 0xFFFFFFFF) << 32
    word |= (scale_eta & 0xFFFF) << 64
    word |= (scale_lambda & 0xFFFFFFFF) << 96
    return word


def path_workload(index):
    return CENTRE + 5.0 * index, CENTRE + 2.5 * index, 28.0


def path_motion(index):
    speeds = [0.0, 3.0, 7.0, 2.0, -4.0]
    x = CENTRE + sum(speeds[:index + 1])
    y = CENTRE - 1.5 * index * index
    radius = 28.0 * (1.03 ** [0, 1, 2, 1, 0][index])
    return x, y, radius


def path_still(index):
    return CENTRE + 1.0 * index, CENTRE, 28.0


def path_edge(index):
    return [(CENTRE, CENTRE), (CENTRE - 34.0, CENTRE - 30.0), (CENTRE + 42.0, CENTRE + 38.0)][index] + (28.0,)


# Per frame of the config case: init, ETA, LAMBDA, SCALE_ETA and SCALE_LAMBDA,
# the target's zoom in scale steps, its shift in pixels, and the scene. Frames
# 1 and 2 keep the scale model (SCALE_ETA 0), so that their zoom alone sets the
# scale offset. The last two track a flat window and then a full-swing one.
DEFAULTS = (ETA, corr.LAMBDA_RESET, SCALE_ETA, scale.SCALE_LAMBDA_RESET)
CONFIG_FRAMES = [
    ((1,) + DEFAULTS, 0.0, 0.0, 0.0, {"seed": 7}),
    ((0, 0x2000, 0x00_8000, 0x0000, 0x0C_8000), 1.0, 0.0, 0.0, {"seed": 7}),
    ((0, 0xFFFF, 0x20_FFFF, 0x0000, 0x0C_8000), -1.0, 0.0, 0.0, {"seed": 7}),
    ((0, 0x0000, 0xF0_0001, 0xFFFF, 0x00_4000), 2.9, 6.0, -3.0, {"seed": 7}),
    ((0, 0x8000, 0x00_0000, 0x1234, 0x00_0000), -5.0, 3.0, 5.0, {"seed": 7}),
    ((1, 0x0100, 0x7F_FFFF, 0x0100, 0x80_0001), 3.0, 0.0, 0.0, {"seed": 8}),
    ((0, 0x0001, 0x80_8000, 0xFFFF, 0x7F_8000), 0.0, -7.0, 4.0, {"seed": 8}),
    ((0,) + DEFAULTS, -12.0, -3.0, -3.0, {"seed": 8}),
    ((0,) + DEFAULTS, 0.0, 0.0, 0.0, {"seed": 8, "flat": True}),
    ((0,) + DEFAULTS, 0.0, 0.0, 0.0, {"seed": 8, "checker": 3}),
]


# Per frame of the peak case: LAMBDA and the target's shift in pixels. The
# window is tracked on itself first, then shifted frames follow at the reset
# LAMBDA.
PEAK_FRAMES = [
    (corr.LAMBDA_RESET, 0.0, 0.0),
    (0x00_0000, 0.0, 0.0),
    (corr.LAMBDA_RESET, 8.0, -12.0),
    (corr.LAMBDA_RESET, -5.5, 3.25),
    (corr.LAMBDA_RESET, 14.0, 0.0),
    (corr.LAMBDA_RESET, 2.75, 6.5),
]


def path_peak(index):
    return CENTRE + PEAK_FRAMES[index][1], CENTRE + PEAK_FRAMES[index][2], 28.0


def path_config(index):
    zoom, dx, dy = CONFIG_FRAMES[index][1:4]
    return CENTRE + dx, CENTRE + dy, 28.0 * scenes.SCALE_STEP ** zoom


# Per frame of the zoom case: the target's zoom in scale steps and its shift in
# pixels, at the reset registers. These values put the subpixel step of the
# scale offset within 0.004 LSB (frame 1) and 0.034 LSB (frame 2) of a rounding
# boundary, so that an error of one LSB in the scale unit's DFT tables moves
# the reported offset.
ZOOM_FRAMES = [
    (0.0, 0.0, 0.0),
    (2.96, -5.0, -5.0),
    (0.49, -5.0, 3.0),
]


def path_zoom(index):
    zoom, dx, dy = ZOOM_FRAMES[index]
    return CENTRE + dx, CENTRE + dy, 28.0 * scenes.SCALE_STEP ** zoom


# Per frame of the reinit case: the zoom of the whole texture as a power of
# 1.04 and its shift in pixels, at the reset registers. The bench streams a
# copy of frame 0, with INIT, between frames 3 and 4 and ends it early, so
# frames 4 to 6 must give the beats of a model that never saw that copy. On
# this texture a scale dither generator seeded again by the copy moves the
# scale offset by one LSB within those three frames at 6, 8 and 10 channels.
REINIT_FRAMES = [
    (0.0, 0.0, 0.0),
    (-1.0, 1.0, -1.0),
    (-2.0, 2.0, 1.0),
    (-1.0, -1.0, 2.0),
    (-2.0, 1.0, 1.0),
    (-1.0, -2.0, 1.0),
    (0.0, 2.0, -1.0),
]
REINIT_TEXTURE = (3, 40.0)
REINIT_ZOOM = 1.04


# Subpixel case, per channel count: the scene (seed, target contrast, background)
# of an init frame and one tracking frame with the target still. The bench
# runs both, then a copy of the tracking frame (on the model that has seen
# both) that a core reset stops after one of the low halves of the scale
# unit's subpixel division, after each in turn, and then both frames again.
# The division is restoring, two cycles a quotient bit: the low 16 bits and
# their borrow in the first, the upper bits with that registered borrow in
# the second (Scale filter unit document, Detection). These scenes are chosen
# so that the tracking frame's first quotient bit is decided by the low
# half's borrow alone (numerator and divisor equal above bit 15), and so that
# at least two low halves of the stopped copy's division do not borrow. A
# division that began on its upper half after such a stop would take that
# stale borrow for its first bit and report another scale offset.
# check_subpixel asserts both.
SUBPIXEL_SCENES = {6: (8, 8.0, 2.0), 8: (8, 8.0, 2.0), 10: (23, 4.0, 2.0)}


def division_borrows(response):
    """Low-half borrows of the five steps of the subpixel division of a scale response, and the first step's high halves."""
    peak = 0
    for s in range(1, len(response)):
        if response[s] > response[peak]:
            peak = s
    assert 0 < peak < len(response) - 1, "subpixel case: the scale peak lies at an end"
    left, centre, right = response[peak - 1:peak + 2]
    den = 2 * centre - left - right
    assert den > 0, "subpixel case: the scale response is not curved at its peak"
    remainder = 32 * (centre - left) + den
    divisor = 32 * den
    first_high = (remainder >> 16, divisor >> 16)
    borrows = []
    for _ in range(5):
        low = (remainder & 0xFFFF) - (divisor & 0xFFFF)
        borrow = 1 if low < 0 else 0
        borrows.append(borrow)
        high = (remainder >> 16) - (divisor >> 16) - borrow
        if high >= 0:
            remainder = (high << 16) | (low & 0xFFFF)
        divisor >>= 1
    return borrows, first_high


class ZoomTexture:
    """A texture of `rms` grey levels RMS around mid-grey that fills the window and the patches, zoomed and moved as a whole."""

    def __init__(self, seed, rms):
        self.texture = scenes.Texture(seed * 2 + 301, 12, 6.0, 24.0)
        self.gain = rms * math.sqrt(2.0)

    def value(self, x, y, zoom, dx, dy):
        factor = REINIT_ZOOM ** zoom
        centre = scenes.WINDOW / 2
        level = 128.0 + self.gain * self.texture.at((x - centre - dx) / factor, (y - centre - dy) / factor)
        return max(0, min(255, int(round(level))))

    def frame(self, zoom, dx, dy):
        size = scenes.WINDOW
        patch = scenes.PATCH
        window = [[self.value(x, y, zoom, dx, dy) for x in range(size)] for y in range(size)]
        patches = []
        for step in range(scenes.SCALES):
            side = 4.0 * 28.0 * scenes.SCALE_STEP ** (step - scenes.SCALES // 2)
            patches.append([[self.value(size / 2 + (x + 0.5 - patch / 2) * side / patch,
                                        size / 2 + (y + 0.5 - patch / 2) * side / patch, zoom, dx, dy)
                             for x in range(patch)] for y in range(patch)])
        return window, patches


# Learning cases: an init frame and 150 tracking frames of a texture that fades
# towards a second one, at one ETA each and the reset LAMBDA. Only the two end
# frames are stored, and mix.hex gives the bench each frame's weight.
LEARNING_ETA = {"learning_slow": 0x028F, "learning": 0x0666}
LEARNING_FRAMES = 150
FADE = (1, 45.0)

CASES = {
    # name: (frames, path, scene per frame, scene options)
    "workload": (5, path_workload, lambda index: 1, {}),
    "motion": (5, path_motion, lambda index: 2, {}),
    "lowcontrast": (5, path_still, lambda index: 3 if index < 3 else 4, {"contrast": 8.0, "background": 6.0}),
    "flat": (4, path_still, lambda index: 5, {"flat": True}),
    "edge": (3, path_edge, lambda index: 6, {}),
    "config": (len(CONFIG_FRAMES), path_config, None, {}),
    "peak": (len(PEAK_FRAMES), path_peak, lambda index: 9, {}),
    "zoom": (len(ZOOM_FRAMES), path_zoom, lambda index: 21, {}),
    "reinit": (len(REINIT_FRAMES), None, None, {}),
    "subpixel": (2, path_still, None, {}),
    "learning_slow": (LEARNING_FRAMES + 1, None, None, {}),
    "learning": (LEARNING_FRAMES + 1, None, None, {}),
}

# cases that carry the floating-point peak of every beat for the bench
FLOAT_PEAK_CASES = ["peak", "learning_slow", "learning"]

# The config and zoom cases resample their patches around the starting size, so
# the target's own zoom shows up as a scale offset.
PATCH_RADIUS = {"config": 28.0, "zoom": 28.0}

SIZES = {6: list(CASES), 8: ["workload", "peak", "reinit", "subpixel", "learning_slow", "learning"],
         10: ["workload", "peak", "reinit", "subpixel", "learning_slow", "learning"]}


def frame_config(name, index):
    if name == "config":
        return CONFIG_FRAMES[index][0]
    init = 1 if index == 0 or (name == "flat" and index == 2) else 0
    if name == "peak":
        return (init, ETA, PEAK_FRAMES[index][0], SCALE_ETA, scale.SCALE_LAMBDA_RESET)
    if name in LEARNING_ETA:
        return (init, LEARNING_ETA[name], corr.LAMBDA_RESET, SCALE_ETA, scale.SCALE_LAMBDA_RESET)
    return (init,) + DEFAULTS


def frame_pixels(name, index, channels):
    """(window, patches) of one frame of a case."""
    if name in LEARNING_ETA:
        return fade.frame(index)
    if name == "reinit":
        return reinit_texture.frame(*REINIT_FRAMES[index])
    count, path, scene_of, options = CASES[name]
    scene = frame_scene(name, index, channels)
    target_x, target_y, radius = path(index)
    window = scene.window(CENTRE, CENTRE, target_x, target_y, radius)
    patches = scene.patches(CENTRE, CENTRE, target_x, target_y, radius, 4.0 * PATCH_RADIUS.get(name, radius))
    return window, patches


def frame_scene(name, index, channels):
    count, path, scene_of, options = CASES[name]
    if name == "subpixel":
        seed, contrast, background = SUBPIXEL_SCENES[channels]
        return scenes.Scene(seed, contrast=contrast, background=background)
    if name == "config":
        return scenes.Scene(**CONFIG_FRAMES[index][4])
    if name == "flat" and index >= 2:
        return scenes.Scene(5, checker=5)
    return scenes.Scene(scene_of(index), **options)


class SeedCount:
    """Seed indices of every reciprocal, through both ports of trk_recip."""

    def __init__(self):
        self.reciprocal = recip.reciprocal
        self.frame = set()
        self.total = set()
        self.frame_most = 0

    def __call__(self, mant):
        self.frame.add((mant >> 7) & 0xFF)
        return self.reciprocal(mant)

    def end_frame(self):
        self.frame_most = max(self.frame_most, len(self.frame))
        self.total |= self.frame
        self.frame = set()


fade = scenes.Fade(*FADE)
reinit_texture = ZoomTexture(*REINIT_TEXTURE)

# seed coverage of the cases, printed per channel count
seeds = SeedCount()
corr.reciprocal = recip.reciprocal = seeds


def peak_word(value):
    """A peak as a 32-bit signed mantissa (bits 31:0) and an 8-bit signed exponent (bits 39:32)."""
    fraction, exponent = math.frexp(value)
    mantissa = round(fraction * 2 ** 30)
    assert -128 <= exponent - 30 < 128
    return ((exponent - 30) & 0xFF) << 32 | (mantissa & 0xFFFFFFFF)


def checksum(beats):
    """Fletcher sum of a frame's beats, both sums modulo 2^64."""
    first = 0
    second = 0
    for beat in beats:
        first = (first + beat) % 2 ** 64
        second = (second + first) % 2 ** 64
    return second


def check_subpixel(tracker, window, patches, config, channels):
    """The two properties of the subpixel case (see SUBPIXEL_SCENES), before its tracking frame."""
    tracked = copy.deepcopy(tracker)
    tracked.frame(window, patches, *config)
    borrows, first_high = division_borrows(tracked.scale.response)
    assert first_high[0] == first_high[1], f"c{channels}/subpixel: first quotient bit not decided by the borrow alone ({first_high})"
    stopped = copy.deepcopy(tracked)
    stopped.frame(window, patches, *config)
    stopped_borrows, _ = division_borrows(stopped.scale.response)
    assert stopped_borrows.count(0) >= 2, f"c{channels}/subpixel: the stopped copy's low halves borrow at {stopped_borrows}"
    print(f"c{channels}/subpixel: first step's high halves {first_high}, the stopped copy's low borrows {stopped_borrows}")


def write_case(folder, name, channels):
    count = CASES[name][0]
    tracker = frame.Tracker(channels)
    reference = FloatTracker(trk_model, channels)
    frames, beats, results, peaks, mixes = [], [], [], [], []
    for index in range(count):
        window, patches = frame_pixels(name, index, channels)
        init, eta, lambda_reg, scale_eta, scale_lambda = frame_config(name, index)
        if name == "subpixel" and index == 1:
            check_subpixel(tracker, window, patches, (init, eta, lambda_reg, scale_eta, scale_lambda), channels)
        code, beat = tracker.frame(window, patches, init, eta, lambda_reg, scale_eta, scale_lambda)
        seeds.end_frame()
        frames.append(frame_word(init, eta, lambda_reg, scale_eta, scale_lambda))
        frame_beats = frame.stream_beats(window, patches)
        if name in LEARNING_ETA:
            mixes.append(fade.weight(index) << 64 | checksum(frame_beats))
        else:
            beats.extend(frame_beats)
        text = f"c{channels}/{name} frame {index}: code {code}"

        # the floating-point filter follows the block's own shifts
        spectra = reference.spectra(window)
        if beat is None:
            reference.train(spectra, 0, 0, eta, True)
        else:
            dx, dy, reported = beat_fields(beat)
            expected = reference.peak(spectra, lambda_reg)
            reference.train(spectra, dx, dy, eta, False)
            results.append(beat)
            peaks.append(expected)
            ratio = f"{reported / expected:.4f}" if expected > 0.0 else "none"
            text += f" beat {beat:016x}, peak {reported:.6g}, floating point {expected:.6g}, ratio {ratio}"
        print(text)
    if name in LEARNING_ETA:
        for window, patches in fade.ends:
            beats.extend(frame.stream_beats(window, patches))
        assert len(beats) == 2 * FRAME_BEATS
    else:
        assert len(beats) == count * FRAME_BEATS

    folder.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/gen_cases.py from the reference model; do not edit\n"
    (folder / "frames.hex").write_text(header + f"{count:x}\n" + "".join(f"{word:032x}\n" for word in frames))
    (folder / "stream.hex").write_text(header + "".join(f"{word:016x}\n" for word in beats))
    (folder / "expected.hex").write_text(header + f"{len(results):x}\n" + "".join(f"{word:016x}\n" for word in results))
    if name in FLOAT_PEAK_CASES:
        assert all(value > 0.0 for value in peaks)
        lines = "".join(f"{peak_word(value):010x}\n" for value in peaks)
        (folder / "peak.hex").write_text(header.replace("reference model", "floating-point Algorithm")
                                         + f"{len(peaks):x}\n" + lines)
    if mixes:
        (folder / "mix.hex").write_text(header + f"{len(mixes):x}\n" + "".join(f"{word:018x}\n" for word in mixes))


def main():
    parser = argparse.ArgumentParser(description=__doc__, parents=[MODEL_OPTION])
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--channels", type=int, nargs="*", default=sorted(SIZES))
    parser.add_argument("--cases", nargs="*", choices=list(CASES), help="only these cases (default: all)")
    arguments = parser.parse_args()
    print(f"model in {pathlib.Path(trk_model.__file__).parent}")
    for channels in arguments.channels:
        for name in SIZES[channels]:
            if arguments.cases and name not in arguments.cases:
                continue
            write_case(pathlib.Path(arguments.out) / f"c{channels}" / name, name, channels)
        print(f"c{channels}: the cases reach {len(seeds.total)} of the {len(recip.SEED)} reciprocal seeds, "
              f"at most {seeds.frame_most} in one frame")
        seeds.total = set()
        seeds.frame_most = 0


if __name__ == "__main__":
    main()
