import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from snipefly_model import (  # noqa: E402
    ESCAPE_Q, PIXEL_MAX, SLICE_COLUMNS, STRIPE_COLUMNS, Statistics, code_row, zero_errors,
)


def clip(value):
    value = int(round(value))
    return 0 if value < 0 else PIXEL_MAX if value > PIXEL_MAX else value


def microscopy(rows, seed, columns=SLICE_COLUMNS):
    rng = random.Random(seed)
    offset = rng.uniform(100, 400)
    slope_x = rng.uniform(-0.1, 0.1)
    slope_y = rng.uniform(-0.5, 0.5)
    read_noise = rng.uniform(1.5, 3.0)
    gain = rng.uniform(0.4, 0.8)

    # signal above the dark offset, in DN
    signal = [[0.0] * columns for _ in range(rows)]
    for _ in range(rng.randint(24, 40)):
        cx = rng.uniform(0, columns)
        cy = rng.uniform(-10, rows + 10)
        sx = rng.uniform(2, 7)
        sy = sx * rng.uniform(0.6, 1.6)
        peak = math.exp(rng.uniform(math.log(300), math.log(30000)))
        layers = [(cx, cy, sx, sy, peak)]
        # bright nucleus inside some cells
        if rng.random() < 0.5:
            layers.append((cx + rng.uniform(-2, 2), cy + rng.uniform(-2, 2), sx * 0.35, sy * 0.35, peak * 0.8))
        for lx, ly, lsx, lsy, amplitude in layers:
            x0 = max(0, int(lx - 4 * lsx))
            x1 = min(columns, int(lx + 4 * lsx) + 1)
            y0 = max(0, int(ly - 4 * lsy))
            y1 = min(rows, int(ly + 4 * lsy) + 1)
            for y in range(y0, y1):
                fy = ((y - ly) / lsy) ** 2
                line = signal[y]
                for x in range(x0, x1):
                    line[x] += amplitude * math.exp(-0.5 * (((x - lx) / lsx) ** 2 + fy))

    frame = []
    for y in range(rows):
        line = []
        for x in range(columns):
            background = offset + slope_x * x + slope_y * y + 20.0 * math.sin(x / 97.0 + y / 53.0)
            level = signal[y][x] + 0.02 * (background - offset + 50)
            shot = rng.gauss(0.0, math.sqrt(gain * level)) if level > 0 else 0.0
            line.append(clip(background + level + shot + rng.gauss(0.0, read_noise)))
        frame.append(line)
    return frame


def noise(rows, seed, columns=SLICE_COLUMNS):
    rng = random.Random(seed)
    return [[rng.randrange(PIXEL_MAX + 1) for _ in range(columns)] for _ in range(rows)]


def flat(rows, value, columns=SLICE_COLUMNS):
    return [[value] * columns for _ in range(rows)]


def ramp(rows, start=1000, column_step=61, row_step=257, columns=SLICE_COLUMNS):
    # wraps modulo 2^16, so full-scale steps appear where the ramp folds over
    return [[(start + x * column_step + y * row_step) & PIXEL_MAX for x in range(columns)] for y in range(rows)]


def escape_burst(rows=8, predictors=4, seed=1, dark=120, noise_row=4, columns=SLICE_COLUMNS):
    """Dark flat rows, one noise row and then a row aimed at escape codes, in every stripe.

    The noise row is raw and trains few contexts, since above it every
    gradient but c - a is zero. The next row sets each pixel half a range
    away from its corrected prediction, so every context whose k is at most
    10 (every context not yet used in the epoch) gives an escape code.
    The frame must start a statistics epoch to behave as intended.
    """
    rng = random.Random(seed)
    frame = flat(rows, dark, columns)
    frame[noise_row] = [rng.randrange(PIXEL_MAX + 1) for _ in range(columns)]
    for stripe in range(columns // STRIPE_COLUMNS):
        start = stripe * STRIPE_COLUMNS
        stats = Statistics()
        above = [0] * STRIPE_COLUMNS
        above_errors = zero_errors(predictors)
        for y in range(min(rows, noise_row + 2)):
            if y == noise_row + 1:
                result = code_row(None, above, above_errors, stats, predictors,
                                  chooser=lambda x, px, k, bits: (px + 0x8000) & PIXEL_MAX)
                frame[y][start:start + STRIPE_COLUMNS] = result.pixels
            else:
                result = code_row(frame[y][start:start + STRIPE_COLUMNS], above, above_errors, stats, predictors)
            above = result.pixels
            above_errors = result.errors
    return frame


def late_overflow(rows=4, predictors=4, seed=1, dark=200):
    """Rows whose code first passes 2,048 bits at column 127, in every stripe.

    Columns 0 to 111 carry noise. Columns 112 to 126 are set from their
    predictions so that the code ends between 2,032 and 2,048 bits, and
    column 127 half a range from its prediction takes it over the limit.
    The frame must start a statistics epoch.
    """
    rng = random.Random(seed)
    frame = flat(rows, dark)
    last = STRIPE_COLUMNS - 1
    tail = 112
    target = 2040

    def aim(x, px, k, bits, base):
        if x < tail:
            return base[x]
        if x == last:
            return (px + 0x8000) & PIXEL_MAX
        length = (target - bits) // (last - x)
        length = max(1 + k, min(length, ESCAPE_Q + k, (0x7FFF >> max(k - 1, 0)) + 1 + k))
        q = length - 1 - k
        err = q << (k - 1) if k else q // 2
        return (px + err) & PIXEL_MAX

    for stripe in range(SLICE_COLUMNS // STRIPE_COLUMNS):
        start = stripe * STRIPE_COLUMNS
        stats = Statistics()
        above = [0] * STRIPE_COLUMNS
        above_errors = zero_errors(predictors)
        spread = 30.0
        for y in range(rows):
            for _ in range(200):
                base = [clip(dark + rng.gauss(0, spread)) for _ in range(tail)]
                trial = stats_copy(stats)
                result = code_row(None, above, above_errors, trial, predictors,
                                  chooser=lambda x, px, k, bits: aim(x, px, k, bits, base))
                if result.overflow_column == last:
                    break
                spread *= 1.05 if result.overflow_column is None else 1 / 1.05
            else:
                raise RuntimeError("no late overflow found for stripe %d row %d" % (stripe, y))
            stats = trial
            frame[y][start:start + STRIPE_COLUMNS] = result.pixels
            above = result.pixels
            above_errors = result.errors
    return frame


def stats_copy(stats):
    copy = Statistics()
    copy.A, copy.B, copy.C, copy.N = list(stats.A), list(stats.B), list(stats.C), list(stats.N)
    return copy
