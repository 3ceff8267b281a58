#!/usr/bin/env python3
"""The model's reported peak against a floating-point evaluation of the Algorithm on the same windows."""

import argparse
import copy
import math
import multiprocessing
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import peak_reference  # noqa: E402

# peak accuracy and its conditions, from the specification's Algorithm section
TOLERANCE = 0.03
LAMBDA_RESET = 0x0C_8000
WEAK_TEXTURE = 20.0

CENTRE = 256
RADIUS = 28.0
ETA = 0x0666
ETA_SLOW = 0x028F
LAMBDA_LOW = 0x08_8000
SCALE_ETA = 0x0666
SCALE_LAMBDA = 0x0C_8000
SEQUENCE_FRAMES = 24
LEARNING_FRAMES = 150

# scene seed and options; 3 and 4 are the low-contrast scenes of the bench cases
LOW_CONTRAST = {"contrast": 8.0, "background": 6.0}
SCENES = {
    "standard": [(1, {}), (3, LOW_CONTRAST)],
    "full": [(1, {}), (2, {}), (5, {}), (6, {}), (7, {}), (8, {}), (9, {}),
             (3, LOW_CONTRAST), (4, LOW_CONTRAST),
             (2, {"contrast": 4.0, "background": 6.0}), (5, {"contrast": 20.0}),
             (6, {"contrast": 120.0}), (7, {"contrast": 120.0, "background": 40.0}),
             (8, {"checker": 3}), (9, {"checker": 5})],
}
RADII = {"standard": [RADIUS], "full": [20.0, RADIUS, 40.0]}
SHIFTS = {
    "standard": [(8.0, -12.0), (-5.5, 3.25)],
    "full": [(8.0, -12.0), (-5.5, 3.25), (14.0, 0.0), (0.0, -14.0), (2.75, 6.5), (-10.0, -10.0)],
}
SEQUENCE_SCENES = {
    "standard": [(2, {})],
    "full": [(2, {}), (4, LOW_CONTRAST), (6, {"contrast": 120.0}), (7, {}), (8, {"checker": 3})],
}

# texture seed and RMS in grey levels of the fading scenes
LEARNING_SCENES = {
    "standard": [(1, 45.0)],
    "full": [(1, 45.0), (2, 30.0), (3, 60.0), (4, 80.0)],
}

model = None


def outside(channels, scene, lambda_reg):
    """Why the specification's accuracy does not cover a frame, or None."""
    if scene.checker:
        return "line spectrum"
    weak = scene.contrast < WEAK_TEXTURE
    small = peak_reference.lambda_value(lambda_reg) < peak_reference.lambda_value(LAMBDA_RESET)
    if channels == 10 and weak and small:
        return "10 channels, weak texture, LAMBDA below reset"
    return None


def scene_text(seed, options):
    words = [f"scene {seed}"] + [f"{key} {value:g}" for key, value in sorted(options.items())]
    return ", ".join(words)


class Pair:
    """The model's tracker and the floating-point one, fed the same frames."""

    def __init__(self, channels, seed, options):
        self.channels = channels
        self.scene = model.scenes.Scene(seed, **options)
        self.name = f"C={channels} {scene_text(seed, options)}"
        self.tracker = model.frame.Tracker(channels)
        self.reference = peak_reference.FloatTracker(model, channels)

    def frame(self, target_x, target_y, radius, init, eta, lambda_reg, what):
        """One frame; a tracking frame returns (name, model peak, floating-point peak, reason if outside)."""
        window = self.scene.window(CENTRE, CENTRE, target_x, target_y, radius)
        patches = self.scene.patches(CENTRE, CENTRE, target_x, target_y, radius, 4.0 * radius)
        return self.frame_of(window, patches, init, eta, lambda_reg, what)

    def frame_of(self, window, patches, init, eta, lambda_reg, what):
        code, beat = self.tracker.frame(window, patches, init, eta, lambda_reg, SCALE_ETA, SCALE_LAMBDA)
        spectra = self.reference.spectra(window)
        if init:
            self.reference.train(spectra, 0, 0, eta, True)
            return None
        if beat is None:
            raise SystemExit(f"model peak: {self.name}, {what}: code {code} and no result beat")
        dx, dy, reported = peak_reference.beat_fields(beat)
        expected = self.reference.peak(spectra, lambda_reg)
        self.reference.train(spectra, dx, dy, eta, False)
        name = f"{self.name}, {what}, LAMBDA 0x{lambda_reg:06x}"
        return name, reported, expected, self.outside(lambda_reg)

    def outside(self, lambda_reg):
        return outside(self.channels, self.scene, lambda_reg)


class FadePair(Pair):
    """The same pair on a texture that fades towards a second one and then holds."""

    def __init__(self, channels, seed, rms):
        self.channels = channels
        self.scene = model.scenes.Fade(seed, rms)
        self.name = f"C={channels} fade {seed}, {rms:g} RMS"
        self.tracker = model.frame.Tracker(channels)
        self.reference = peak_reference.FloatTracker(model, channels)

    def outside(self, lambda_reg):
        return None


def run_still(channels, seed, options, radius, shifts):
    """Init frame, the same window tracked on itself at LAMBDA 0, then shifted windows at the reset LAMBDA."""
    pair = Pair(channels, seed, options)
    pair.frame(CENTRE, CENTRE, radius, True, ETA, LAMBDA_RESET, "init")
    trained = copy.deepcopy(pair)

    results = [pair.frame(CENTRE, CENTRE, radius, False, ETA, 0, f"radius {radius:g} on itself")]
    for shift_x, shift_y in shifts:
        moved = copy.deepcopy(trained)
        what = f"radius {radius:g} shifted ({shift_x:g}, {shift_y:g}) px"
        results.append(moved.frame(CENTRE + shift_x, CENTRE + shift_y, radius, False, ETA, LAMBDA_RESET, what))
    return results


def sequence_position(index):
    target_x = CENTRE + sum(1.3 * math.sin(0.7 * step) for step in range(1, index + 1))
    target_y = CENTRE + sum(1.1 * math.cos(0.5 * step) for step in range(1, index + 1))
    return target_x, target_y, RADIUS + 3.0 * math.sin(0.3 * index)


def run_sequence(channels, seed, options):
    """An init frame and 24 tracking frames of a wandering, breathing target; ETA drops after 12 frames."""
    pair = Pair(channels, seed, options)
    results = []
    for index in range(SEQUENCE_FRAMES + 1):
        eta = ETA if index <= SEQUENCE_FRAMES // 2 else ETA_SLOW
        lambda_reg = LAMBDA_RESET if index % 2 == 0 else LAMBDA_LOW
        target_x, target_y, radius = sequence_position(index)
        result = pair.frame(target_x, target_y, radius, index == 0, eta, lambda_reg,
                            f"sequence frame {index}, ETA 0x{eta:04x}")
        if result is not None:
            results.append(result)
    return results


def run_learning(channels, seed, rms, eta):
    """An init frame and 150 tracking frames at one ETA and the reset LAMBDA, judged at every frame."""
    pair = FadePair(channels, seed, rms)
    results = []
    for index in range(LEARNING_FRAMES + 1):
        window, patches = pair.scene.frame(index)
        result = pair.frame_of(window, patches, index == 0, eta, LAMBDA_RESET,
                               f"learning frame {index}, ETA 0x{eta:04x}")
        if result is not None:
            results.append(result)
    return results


RUNNERS = {"still": run_still, "sequence": run_sequence, "learning": run_learning}


def run_job(job):
    kind, arguments = job
    return RUNNERS[kind](*arguments)


def jobs_of(size, channel_counts):
    jobs = []
    for channels in channel_counts:
        for seed, options in SCENES[size]:
            for radius in RADII[size]:
                jobs.append(("still", (channels, seed, options, radius, SHIFTS[size])))
        for seed, options in SEQUENCE_SCENES[size]:
            jobs.append(("sequence", (channels, seed, options)))
        for seed, rms in LEARNING_SCENES[size]:
            for eta in (ETA_SLOW, ETA):
                jobs.append(("learning", (channels, seed, rms, eta)))
    return jobs


def span(ratios):
    low = min(ratios)
    high = max(ratios)
    return f"{low[0]:.4f} ({low[1]}) to {high[0]:.4f} ({high[1]})"


def main():
    global model
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=str(ROOT / "model"), help="folder that holds the trk_model package")
    parser.add_argument("--set", choices=sorted(SCENES), default="standard")
    parser.add_argument("--channels", type=int, nargs="*", default=[6, 8, 10])
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--kind", choices=sorted(RUNNERS), nargs="*", default=sorted(RUNNERS),
                        help="which kinds of run to judge")
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.model)
    import trk_model.frame
    import trk_model.scenes
    if "learning" in arguments.kind and not hasattr(trk_model.scenes, "Fade"):
        # older models lack the fading scene, so take it from this tree
        sys.path.insert(0, str(ROOT / "model" / "trk_model"))
        import scenes as fade_scenes
        trk_model.scenes.Fade = fade_scenes.Fade
    model = trk_model
    print(f"model in {pathlib.Path(model.__file__).parent}, {arguments.set} set, tolerance {100 * TOLERANCE:g}%")

    jobs = [job for job in jobs_of(arguments.set, arguments.channels) if job[0] in arguments.kind]
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        results = [result for batch in pool.imap(run_job, jobs) for result in batch]

    passed = 0
    failed = 0
    judged = []
    others = []
    for name, reported, expected, reason in results:
        if not expected > 0.0:
            verdict = "no ratio" + (f", outside ({reason})" if reason else ": FAIL")
            failed += reason is None
            print(f"{name}: model {reported:.6g}, floating point {expected:.6g}, {verdict}")
            continue
        ratio = reported / expected
        if reason:
            others.append((ratio, name))
            verdict = f", outside ({reason})"
        else:
            judged.append((ratio, name))
            ok = abs(ratio - 1.0) <= TOLERANCE
            passed += ok
            failed += not ok
            verdict = "" if ok else ": FAIL"
        print(f"{name}: model {reported:.6g}, floating point {expected:.6g}, ratio {ratio:.4f}{verdict}")

    if others:
        print(f"outside the stated conditions, {len(others)} beats: ratio from {span(others)}")
    if judged:
        print(f"judged, {len(judged)} beats: ratio from {span(judged)}")
    print(f"model peak: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
