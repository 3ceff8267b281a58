"""Synthetic scenes for the tracker: a textured target on a textured background, seen through the ISP crop."""

import math
import random

WINDOW = 128
PATCH = 16
SCALES = 33
SCALE_STEP = 1.02


class Texture:
    """A sum of a few random plane waves, repeatable from its seed."""

    def __init__(self, seed, waves, shortest, longest):
        generator = random.Random(seed)
        self.waves = []
        for _ in range(waves):
            period = shortest + (longest - shortest) * generator.random()
            angle = math.pi * generator.random()
            phase = 2 * math.pi * generator.random()
            self.waves.append((2 * math.pi * math.cos(angle) / period, 2 * math.pi * math.sin(angle) / period, phase))

    def at(self, x, y):
        total = 0.0
        for kx, ky, phase in self.waves:
            total += math.cos(kx * x + ky * y + phase)
        return total / math.sqrt(len(self.waves))


class Scene:
    """Target of radius `radius` (pixels) at (x, y) over a background; `contrast` scales the target's texture."""

    def __init__(self, seed, contrast=60.0, background=20.0, flat=False, checker=0):
        self.target = Texture(seed * 2 + 1, 12, 6.0, 20.0)
        self.ground = Texture(seed * 2 + 2, 10, 10.0, 60.0)
        self.contrast = contrast
        self.background = background
        self.flat = flat
        self.checker = checker

    def pixel(self, x, y, target_x, target_y, radius):
        if self.flat:
            return 128
        if self.checker:
            # full-swing squares drive every gradient and cell sum to its largest values
            return 255 if (int((x - target_x) // self.checker) + int((y - target_y) // self.checker)) % 2 else 0
        value = 110.0 + self.background * self.ground.at(x, y)
        dx = (x - target_x) / radius
        dy = (y - target_y) / radius
        weight = max(0.0, 1.0 - (dx * dx + dy * dy))
        if weight > 0.0:
            # target texture lives in the target's own frame, so it moves and scales with it
            value += weight * (30.0 + self.contrast * self.target.at(dx * 24.0, dy * 24.0))
        return max(0, min(255, int(round(value))))

    def window(self, centre_x, centre_y, target_x, target_y, radius):
        left = centre_x - WINDOW // 2
        top = centre_y - WINDOW // 2
        return [[self.pixel(left + x, top + y, target_x, target_y, radius) for x in range(WINDOW)] for y in range(WINDOW)]

    def patches(self, centre_x, centre_y, target_x, target_y, radius, base_size):
        result = []
        for step in range(SCALES):
            size = base_size * SCALE_STEP ** (step - SCALES // 2)
            patch = []
            for y in range(PATCH):
                row = []
                for x in range(PATCH):
                    sample_x = centre_x + (x + 0.5 - PATCH / 2) * size / PATCH
                    sample_y = centre_y + (y + 0.5 - PATCH / 2) * size / PATCH
                    row.append(self.pixel(sample_x, sample_y, target_x, target_y, radius))
                patch.append(row)
            result.append(patch)
        return result


class Fade:
    """Texture windows that fade from one texture towards another over `ramp` frames, then hold.

    Frame k mixes w = share * min(1, k / ramp) of the second texture into the
    first, pixel by pixel, as (a (80 - 3 m) + b 3 m + 40) // 80 with
    m = min(k, 16) for the default share 0.6 and ramp 16.
    """

    def __init__(self, seed, rms=45.0):
        self.rms = rms
        gain = rms * math.sqrt(2.0)
        self.ends = []
        for texture in (Texture(seed * 2 + 101, 12, 6.0, 24.0), Texture(seed * 2 + 102, 12, 6.0, 24.0)):
            def value(x, y, texture=texture):
                return max(0, min(255, int(round(128.0 + gain * texture.at(x, y)))))

            window = [[value(x, y) for x in range(WINDOW)] for y in range(WINDOW)]
            patches = []
            for step in range(SCALES):
                size = 4.0 * 28.0 * SCALE_STEP ** (step - SCALES // 2)
                patches.append([[value(WINDOW / 2 + (x + 0.5 - PATCH / 2) * size / PATCH,
                                       WINDOW / 2 + (y + 0.5 - PATCH / 2) * size / PATCH)
                                 for x in range(PATCH)] for y in range(PATCH)])
            self.ends.append((window, patches))

    @staticmethod
    def weight(index):
        return 3 * min(index, 16)

    @staticmethod
    def mix(first, second, weight):
        return [[(a * (80 - weight) + b * weight + 40) // 80 for a, b in zip(row_a, row_b)]
                for row_a, row_b in zip(first, second)]

    def frame(self, index):
        """(window, patches) of frame `index`."""
        weight = self.weight(index)
        (window_a, patches_a), (window_b, patches_b) = self.ends
        return (self.mix(window_a, window_b, weight),
                [self.mix(a, b, weight) for a, b in zip(patches_a, patches_b)])
