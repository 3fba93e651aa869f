#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hsce_model as model  # noqa: E402

WIDTH = model.WIDTH
ROW_BEATS = model.BEATS_PER_ROW
RESET_CONFIG = (200, 600, 16)

# Flags nibble of a pixel beat line
HOLD = 8
LAST_OF_FRAME = 4
FIRST_OF_FRAME = 2
LAST_OF_ROW = 1


@dataclass
class Case:
    name: str
    beats: list = field(default_factory=list)          # (flags, data)
    gauge_lists: list = field(default_factory=list)    # lists of 64-bit words
    configs: list = field(default_factory=list)
    back_pressure: int = 0
    ordered: list = field(default_factory=list)        # (frame, seed x, seed y) whose segment is listed

    def add_frame(self, pixels, gauges, config=RESET_CONFIG, hold=False):
        pixels = np.clip(pixels, 0, 4095)
        data = model.pixels_to_beats(pixels)
        for i, word in enumerate(data):
            flags = LAST_OF_ROW if i % ROW_BEATS == ROW_BEATS - 1 else 0
            if i == 0:
                flags |= FIRST_OF_FRAME | (HOLD if hold else 0)
            if i == len(data) - 1:
                flags |= LAST_OF_FRAME
            self.beats.append((flags, word))
        self.gauge_lists.append(gauges or [model.gauge_word(0, 0, 0, null=1)])
        self.configs.append(config)


# RENDERING

class Canvas:
    def __init__(self, height, background=600.0):
        self.height = height
        self.y, self.x = np.mgrid[0:height, 0:WIDTH].astype(np.float64)
        self.image = np.full((height, WIDTH), background)

    def paint(self, coverage, level, columns=None):
        if columns is not None:
            coverage = coverage * ((self.x >= columns[0]) & (self.x < columns[1]))
        self.image = self.image * (1 - coverage) + level * coverage

    def pixels(self, rng=None, noise=0):
        image = np.rint(self.image).astype(np.int64)
        if noise:
            image += rng.randint(-noise, noise + 1, size=image.shape)
        return np.clip(image, 0, 4095)


def inside(distance):
    """Coverage of a pixel by the region where distance is negative, ramped over one pixel."""
    return np.clip(0.5 - distance, 0.0, 1.0)


def square_wave(u, period):
    """Coverage of alternate half periods of u, with boundaries at u = 0 mod period / 2."""
    half = period / 2
    t = np.mod(u, period)
    distance = np.where(t < half, -np.minimum(t, half - t), np.minimum(t - half, period - t))
    return inside(distance)


def along(canvas, a, b, x0=0.0, y0=0.0):
    """Signed distance from the line through (x0, y0) with normal (a, b)."""
    return (a * (canvas.x - x0) + b * (canvas.y - y0)) / np.sqrt(a * a + b * b)


def radius(canvas, cx, cy):
    return np.sqrt((canvas.x - cx) ** 2 + (canvas.y - cy) ** 2)


def parabola(canvas, x0, y0, curvature):
    slope = 2 * curvature * (canvas.x - x0)
    return (canvas.y - y0 - curvature * (canvas.x - x0) ** 2) / np.sqrt(1 + slope * slope)


# GAUGES

def gauges_on_points(frame, tiles, rng, skew=0):
    """One gauge a tile, placed on a linked pixel of that tile and normal to its direction."""
    points = frame.points()
    words = []
    for tile in tiles:
        inside_tile = [p for p in points if (p[1] >> 6) * model.TILES_PER_ROW + (p[0] >> 6) == tile]
        if inside_tile:
            x, y, code, _ = inside_tile[rng.randint(len(inside_tile))]
            words.append(model.gauge_word(x + skew, y, code))
        else:
            words.append(model.gauge_word((tile % 32) * 64 + 32, (tile // 32) * 64 + 20, rng.randint(4)))
    return words


def gauge_list(pixels, tiles, rng, config=RESET_CONFIG, skew=0):
    edges = model.detect_edges(pixels, config[0], config[1])
    frame = model.FrameResult(0, *config, edges, [], 0, 0)
    return gauges_on_points(frame, tiles, rng, skew)


# WORKLOAD PATTERNS

def grating(canvas, columns, level, phase=3):
    canvas.paint(square_wave(canvas.x - phase, 16), level, columns)


def line_family(canvas, columns, a, b, period, level, offset=0.0):
    canvas.paint(square_wave(along(canvas, a, b) - offset, period), level, columns)


def rings(canvas, columns, cx, cy, period, level, first=4.0):
    distance = radius(canvas, cx, cy) - first
    canvas.paint(square_wave(distance, period) * (distance > -period / 2), level, columns)


def arcs(canvas, columns, x0, curvature, period, level):
    canvas.paint(square_wave(parabola(canvas, x0, 0.0, curvature), period), level, columns)


def discs(canvas, columns, rng, count, level_range):
    for _ in range(count):
        cx = rng.randint(columns[0] + 8, columns[1] - 8)
        cy = rng.randint(4, canvas.height - 4)
        size = 3.0 + rng.randint(0, 40) / 8.0
        canvas.paint(inside(radius(canvas, cx, cy) - size), rng.randint(*level_range), columns)


def blobs(canvas, columns, rng, scale, level):
    """Shapes bounded by the zero crossings of Gaussian-smoothed noise, ramped over one pixel."""
    margin = 4 * scale
    field = rng.randn(canvas.height + 2 * margin, columns[1] - columns[0] + 2 * margin)
    kernel = np.exp(-0.5 * (np.arange(-3 * scale, 3 * scale + 1) / scale) ** 2)
    field = np.apply_along_axis(np.convolve, 1, field, kernel, "same")
    field = np.apply_along_axis(np.convolve, 0, field, kernel, "same")
    field = field[margin:margin + canvas.height, margin:-margin]
    slope_y, slope_x = np.gradient(field)
    coverage = np.zeros_like(canvas.image)
    coverage[:, columns[0]:columns[1]] = inside(-field / (np.hypot(slope_x, slope_y) + 1e-9))
    canvas.paint(coverage, level)


def workload_frame(height, rng, layout):
    background = 400.0 + rng.randint(0, 400)
    canvas = Canvas(height, background)
    for index, kind in enumerate(layout):
        columns = (128 * index, 128 * index + 128)
        level = background + 1200.0 + rng.randint(0, 2000)
        centre = columns[0] + 64
        if kind == "grating":
            grating(canvas, columns, level)
        elif kind == "rings":
            rings(canvas, columns, centre + rng.randint(-20, 21), height / 2 + rng.randint(-6, 7), 14, level)
        elif kind == "horizontal":
            line_family(canvas, columns, 0, 1, 14, level, offset=4.0 + rng.randint(0, 8) / 4)
        elif kind == "steep":
            line_family(canvas, columns, 2, 1, 16, level)
        elif kind == "shallow":
            line_family(canvas, columns, 1, 3, 14, level)
        elif kind == "diagonal":
            line_family(canvas, columns, 1, -1, 20, level)
        elif kind == "antidiagonal":
            line_family(canvas, columns, 1, 1, 20, level)
        elif kind == "arcs":
            arcs(canvas, columns, centre, 0.004 * (1 + rng.randint(0, 4)), 14, level)
        elif kind == "discs":
            discs(canvas, columns, rng, 24, (1200, 3600))
        elif kind == "fading":
            # Contrast falls across the tile, so strong lines run on as weak ones
            contrast = 1800.0 * (1.0 - 0.9 * np.clip((canvas.x - columns[0]) / 128.0, 0, 1))
            canvas.paint(square_wave(along(canvas, 3, 1), 14) * contrast / 1800.0, background + 1800.0, columns)
    return canvas.pixels(rng, noise=6)


def dense_frame(height, rng, layout):
    background = 400.0 + rng.randint(0, 400)
    canvas = Canvas(height, background)
    for index, (kind, pitch) in enumerate(layout):
        columns = (128 * index, 128 * index + 128)
        level = background + 1200.0 + rng.randint(0, 2000)
        centre = columns[0] + 64
        offset = rng.randint(0, 8) / 4
        if kind == "vertical":
            line_family(canvas, columns, 1, 0, pitch, level, offset)
        elif kind == "horizontal":
            line_family(canvas, columns, 0, 1, pitch, level, offset)
        elif kind == "steep":
            line_family(canvas, columns, 3, 1, pitch, level, offset)
        elif kind == "shallow":
            line_family(canvas, columns, 1, 2, pitch, level, offset)
        elif kind == "diagonal":
            line_family(canvas, columns, 1, -1, pitch, level, offset)
        elif kind == "antidiagonal":
            line_family(canvas, columns, 1, 1, pitch, level, offset)
        elif kind == "rings":
            rings(canvas, columns, centre + rng.randint(-20, 21), height / 2 + rng.randint(-12, 13), pitch, level)
        elif kind == "arcs":
            arcs(canvas, columns, centre, 0.004 * (1 + rng.randint(0, 4)), pitch, level)
        elif kind == "discs":
            discs(canvas, columns, rng, pitch, (1200, 3600))
        elif kind == "blobs":
            blobs(canvas, columns, rng, pitch, level)
    return canvas.pixels(rng, noise=6)


WORKLOAD_CONFIG = (200, 600, 512)
WORKLOAD_KINDS = ["grating", "rings", "horizontal", "steep", "shallow", "diagonal", "antidiagonal",
                  "arcs", "discs", "fading"]

# Kind and pitch of each dense tile (a disc count for discs, a smoothing length for blobs). Over these frames
# the edge pixels come to about one in 4.3, which takes the workload run with speckle to 6 in 32.
DENSE_KINDS = [("vertical", 8), ("rings", 9), ("diagonal", 12), ("horizontal", 9), ("arcs", 10), ("steep", 8),
               ("blobs", 2), ("shallow", 10), ("antidiagonal", 10), ("vertical", 10), ("rings", 8),
               ("discs", 200), ("horizontal", 8), ("arcs", 12), ("diagonal", 10), ("shallow", 12)]
DENSE_HEIGHTS = (64, 88, 144)
WORKLOAD_RUN = ("workload", "speckle")


def build_workload():
    rng = np.random.RandomState(101)
    case = Case("workload")
    for number in range(5):
        layout = [WORKLOAD_KINDS[(3 * number + i) % len(WORKLOAD_KINDS)] for i in range(16)]
        layout[(5 * number) % 16] = "grating"
        pixels = workload_frame(40, rng, layout)
        if number != 2:
            tiles = sorted(rng.choice(32, 20, replace=False).tolist())
            gauges = gauge_list(pixels, tiles, rng, WORKLOAD_CONFIG)
        else:
            # Over-long list: 24 on the frame, then tiles far below it until 256 are
            # accepted, then 3 beyond the limit; a null beat and a falling tile on the way
            gauges = gauge_list(pixels, list(range(24)), rng, WORKLOAD_CONFIG)
            gauges.insert(5, model.gauge_word(0, 0, 0, null=1))
            gauges.insert(9, model.gauge_word(100, 10, 0))
            gauges += [model.gauge_word((t % 32) * 64 + 5, (t // 32) * 64 + 7, t % 4) for t in range(40, 275)]
        case.add_frame(pixels, gauges, WORKLOAD_CONFIG)

    # Dense frames, which bring the run to the density limit of six linkers
    for number, height in enumerate(DENSE_HEIGHTS):
        layout = [DENSE_KINDS[(5 * number + i) % len(DENSE_KINDS)] for i in range(16)]
        pixels = dense_frame(height, rng, layout)
        tiles = sorted(rng.choice(32 * ((height + 63) // 64), 24, replace=False).tolist())
        case.add_frame(pixels, gauge_list(pixels, tiles, rng, WORKLOAD_CONFIG), WORKLOAD_CONFIG)
    return case


# DIRECTED CASES

def build_vertical_grating():
    canvas = Canvas(32)
    grating(canvas, (0, WIDTH), 2600.0)
    case = Case("vertical_grating")
    pixels = canvas.pixels()
    case.add_frame(pixels, gauge_list(pixels, [0, 7, 16, 31], np.random.RandomState(2)))
    return case


def build_long_vertical():
    rng = np.random.RandomState(3)
    canvas = Canvas(40)
    fractions = (0.0, 0.2, -0.2, 0.35)
    for k in range(8):
        centre = 96 + 256 * k + fractions[k % 4]
        canvas.paint(inside(np.abs(canvas.x - centre) - 32), 600.0 + 2400.0 * (1 + k % 3) / 3)
    pixels = canvas.pixels(rng, noise=4)
    case = Case("long_vertical")
    case.add_frame(pixels, gauge_list(pixels, [1, 2, 9, 20, 30], rng))
    return case


def build_word_boundary():
    rng = np.random.RandomState(4)
    canvas = Canvas(24)

    # Bars whose edges fall on columns 8k+7 and 8k+8
    for k in range(8, 56, 3):
        canvas.paint(inside(np.abs(canvas.x - (8 * k + 11.5)) - 4.5), 2800.0)

    # Horizontal edges that run across word boundaries
    for k, row in enumerate((6, 9, 13, 17)):
        columns = (520 + 120 * k + k, 620 + 120 * k + 3 * k)
        canvas.paint(inside(canvas.y - row) * (canvas.y > row - 3), 2600.0, columns)

    # Diagonals at 45 degrees in both senses
    line_family(canvas, (1100, 1400), 1, -1, 44, 2400.0)
    line_family(canvas, (1420, 1720), 1, 1, 44, 2400.0)

    # Steps of one column a row across 8k+7
    for k in range(6):
        x0 = 1791 + 40 * k
        canvas.paint(inside(canvas.x - x0 - (canvas.y - 12) / 8.0) * (canvas.x > x0 - 16), 2500.0)
    pixels = canvas.pixels(rng, noise=3)
    case = Case("word_boundary")
    case.add_frame(pixels, gauge_list(pixels, [2, 9, 17, 18, 22, 26, 28, 29], rng))
    return case


def contour_on_last_rows(height, rng, wobble):
    canvas = Canvas(height)
    last = height - 4
    curve = last - 1.5 + 1.5 * np.abs(np.mod(canvas.x / 200.0 + wobble, 2.0) - 1.0)
    canvas.paint(inside(curve - canvas.y), 2600.0)
    rings(canvas, (300, 420), 360, last - 1.0, 12, 1800.0)
    canvas.paint(inside(np.abs(canvas.x - 1500.3) - 20), 3000.0)
    return canvas.pixels(rng, noise=4)


def build_single_frame():
    rng = np.random.RandomState(5)
    pixels = contour_on_last_rows(16, rng, 0.3)
    case = Case("single_frame")
    case.add_frame(pixels, gauge_list(pixels, [0, 5, 11, 23, 31], rng))
    return case


def build_back_to_back():
    rng = np.random.RandomState(6)
    case = Case("back_to_back")
    for number, tolerance in enumerate((16, 3, 40)):
        pixels = contour_on_last_rows(16, rng, 0.4 * number)
        config = (RESET_CONFIG[0], RESET_CONFIG[1], tolerance)
        gauges = gauge_list(pixels, [3, 8, 12, 19, 23, 24, 30], rng, config, skew=number % 2)
        case.add_frame(pixels, gauges, config)
    return case


def build_long_weak_edge():
    canvas = Canvas(40, background=900.0)
    row = 4
    canvas.paint(inside(row - canvas.y), 900.0 + 781.0)
    pixels = canvas.pixels()

    # Two opposite changes beside the first pixel of the edge row leave it the
    # only one at or above t_high, so one trace claims the whole edge eastwards
    pixels[row, 2] += 64
    pixels[row, 4] -= 64
    case = Case("long_weak_edge", back_pressure=1)
    case.add_frame(pixels, gauge_list(pixels, [0, 15, 16, 31], np.random.RandomState(7)))
    return case


def build_speckle():
    height = 32
    rng = np.random.RandomState(8)
    pixels = np.full((height, WIDTH), 0, dtype=np.int64)
    for y in range(0, height, 4):
        pixels[y, 3 * ((y // 4) % 2)::6] = 4095
    pixels = np.clip(pixels + rng.randint(0, 7, size=pixels.shape), 0, 4095)
    case = Case("speckle")
    config = (900, 900, 16)
    case.add_frame(pixels, gauge_list(pixels, [4, 10, 21], rng, config), config)
    return case


def build_overlap():
    rng = np.random.RandomState(9)
    canvas = Canvas(24)

    # Short dashes two rows apart, all seeded in the same rows
    for k in range(64):
        x0 = 16 + 12 * k
        row = 8 + 2 * (k % 3)
        canvas.paint(inside(canvas.y - row) * (canvas.y > row - 2), 2600.0, (x0, x0 + 9))

    # Crossing diagonals and overlapping rings
    line_family(canvas, (800, 1200), 1, 1, 24, 2200.0)
    line_family(canvas, (800, 1200), 1, -1, 24, 2200.0)
    for k in range(56):
        distance = radius(canvas, 1260 + 13 * k, 11.0 + (k % 3)) - (6.0 + k % 4)
        canvas.paint(inside(np.abs(distance) - 1.5), 2400.0 - 200 * (k % 4))
    pixels = canvas.pixels(rng, noise=4)
    case = Case("overlap")
    case.add_frame(pixels, gauge_list(pixels, [1, 6, 13, 14, 20, 25], rng))
    return case


def build_flat_peak():
    canvas = Canvas(20, background=200.0)

    # Ramps of constant slope give plateaus of equal magnitude
    slopes = (150.0, 400.0)
    for k in range(8):
        x0 = 40 + 100 * k
        slope = slopes[k % 2]
        canvas.image += np.where((canvas.x >= x0 - 30) & (canvas.x < x0 + 60),
                                 np.clip(canvas.x - x0, 0, 8 - k % 3) * slope, 0)
    canvas.image += np.where((canvas.x >= 900) & (canvas.x < 1100), np.clip(canvas.y - 6, 0, 6) * 400.0, 0)
    canvas.image += np.where((canvas.x >= 1150) & (canvas.x < 1350),
                             np.clip(canvas.x - 1180 + canvas.y - 8, 0, 20) * 150.0, 0)
    canvas.image += np.where((canvas.x >= 1400) & (canvas.x < 1600),
                             np.clip(canvas.x - 1480 - canvas.y + 8, 0, 16) * 180.0, 0)
    pixels = canvas.pixels()
    case = Case("flat_peak")
    case.add_frame(pixels, gauge_list(pixels, [0, 3, 14, 19, 23], np.random.RandomState(10)))
    return case


def tee_contour(canvas, stem, tee, row):
    """A strong stem from the top meets a weak edge at a gap, which runs east into a tee with a gap."""
    west = inside(stem - canvas.x)
    upper = 500.0 * (1 - west) + 3500.0 * west
    fade = np.clip((canvas.x - (stem - 140)) / 40.0, 0, 1)
    lower = 2000.0 * fade + upper * (1 - fade)
    top = inside(canvas.y - row)
    image = upper * top + lower * (1 - top)
    east = inside(tee - canvas.x)
    beyond = 500.0 + 2250.0 * np.clip((tee + 70 - canvas.x) / 60.0, 0, 1)
    image = image * (1 - east) + beyond * east
    region = (canvas.x >= stem - 200) & (canvas.x < tee + 80)
    canvas.image = np.where(region, image, canvas.image)


def build_left_diagonal():
    canvas = Canvas(20, background=500.0)
    row = 9
    tee_contour(canvas, 700, 800, row)
    tee_contour(canvas, 1207, 1336, row)
    pixels = canvas.pixels()
    case = Case("left_diagonal")
    config = (300, 1520, 16)
    case.add_frame(pixels, gauge_list(pixels, [10, 11, 12, 18, 19, 20], np.random.RandomState(11), config), config)
    case.ordered = [(0, 700, 3), (0, 1207, 3)]
    return case


def build_malformed():
    rng = np.random.RandomState(12)
    case = Case("malformed")

    def frame_pixels(height, shift):
        canvas = Canvas(height)
        canvas.paint(inside(np.abs(canvas.x - 300.0 - 64 * shift) - 40), 3000.0)
        canvas.paint(inside(radius(canvas, 1000 + 100 * shift, height / 2) - 3.5), 2800.0)
        return canvas.pixels(rng, noise=4)

    def junk(count, flags_at=None):
        flags_at = flags_at or {}
        for i in range(count):
            position = len(case.beats) % ROW_BEATS
            flags = (LAST_OF_ROW if position == ROW_BEATS - 1 else 0) | flags_at.get(i, 0)
            case.beats.append((flags, int(rng.randint(0, 2 ** 31))))

    def set_flags(frame_start, row, beat, set_bits=0, clear_bits=0):
        index = frame_start + row * ROW_BEATS + beat
        flags, data = case.beats[index]
        case.beats[index] = ((flags | set_bits) & ~clear_bits, data)

    # Before the first frame: two rows of beats without a frame start on beat 0,
    # with a frame end on the way and a frame start off beat 0
    junk(2 * ROW_BEATS, {17: LAST_OF_FRAME, 300: FIRST_OF_FRAME})

    # Frame 0: tlast early and missing, a frame start and a frame end inside
    start = len(case.beats)
    case.add_frame(frame_pixels(10, 0), None)
    set_flags(start, 2, 100, LAST_OF_ROW)
    set_flags(start, 4, 255, 0, LAST_OF_ROW)
    set_flags(start, 3, 0, FIRST_OF_FRAME)
    set_flags(start, 5, 128, LAST_OF_FRAME)

    # Between frames: one discarded row, then a frame start on beat 5
    junk(ROW_BEATS, {0: HOLD, 5: FIRST_OF_FRAME})

    # Frame 1: both frame flags on beat 0 of row 1
    start = len(case.beats)
    case.add_frame(frame_pixels(8, 1), [model.gauge_word(900, 4, 0), model.gauge_word(100, 4, 0),
                                        model.gauge_word(1100, 5, 2)])
    set_flags(start, 1, 0, FIRST_OF_FRAME | LAST_OF_FRAME)

    # Frame 2 follows after its hold, closing without tlast
    start = len(case.beats)
    case.add_frame(frame_pixels(9, 2), None, hold=True)
    set_flags(start, 8, 255, 0, LAST_OF_ROW)

    # Frame 3: one row only
    case.add_frame(frame_pixels(1, 3), None, hold=True)

    # Trailing beats: a tlast on beat 3 and a discarded beat 0
    junk(2 * ROW_BEATS, {0: HOLD, 3: LAST_OF_ROW})
    return case


def build_horizontal_density():
    canvas = Canvas(40)
    canvas.paint(square_wave(canvas.y - 4, 16), 2600.0)
    pixels = canvas.pixels(np.random.RandomState(13), noise=3)
    case = Case("horizontal_density")
    case.add_frame(pixels, gauge_list(pixels, [0, 1, 2, 30, 31], np.random.RandomState(14)))
    return case


def build_gauge_rows():
    rng = np.random.RandomState(15)
    canvas = Canvas(72)
    line_family(canvas, (0, 1024), 1.0, 1.0, 96, 2400.0)
    for k in range(4):
        canvas.paint(inside(np.abs(canvas.x - (1100.3 + 200 * k)) - 12), 2800.0)
    pixels = canvas.pixels(rng, noise=4)
    case = Case("gauge_rows")
    # Gauges 1, 3 and 5 each open a tile row, and the list ends on an even-numbered gauge
    case.add_frame(pixels, gauge_list(pixels, [1, 33, 40, 70, 71, 96, 97], rng))
    return case


def climbing_line(top, rng):
    """A weak vertical edge from row top that turns strong further down, at column 1000, and a strong bar."""
    canvas = Canvas(44)
    rise = np.clip((canvas.y - top) / 6.0, 0, 1)
    level = rise * (500.0 + 800.0 * np.clip((canvas.y - 24) / 12.0, 0, 1))
    ramp = np.clip((canvas.x - 940.3) / 50.0, 0, 1)
    canvas.image += level * ramp * inside(canvas.x - 1000.3)
    canvas.paint(inside(np.abs(canvas.x - 1600.3) - 12) * (canvas.y >= 8) * (canvas.y < 36), 2400.0)
    return canvas.pixels(rng, noise=2)


def climbing_bars(rng):
    """Ten bars 7 pixels wide, each strong in rows 50 to 62 and weak above them, climbing 15 + i rows."""
    canvas = Canvas(80, background=1500.0)
    columns = 100 + 150 * np.arange(10) + rng.randint(0, 8, size=10)
    for i, x in enumerate(columns):
        bar = (canvas.x >= x) & (canvas.x < x + 7)
        canvas.paint(1.0 * (bar & (canvas.y >= 50) & (canvas.y <= 62)), 2700.0)
        canvas.paint(1.0 * (bar & (canvas.y >= 35 - i) & (canvas.y < 50)), 2000.0)
    return canvas.pixels(), columns


def component_climbs(edges):
    """Rows that each component of the linked set climbs above its topmost strong pixel."""
    seen = np.zeros_like(edges.linked)
    climbs = []
    for y, x in zip(*np.nonzero(edges.strong)):
        if seen[y, x]:
            continue
        seen[y, x] = True
        top = y
        pending = [(y, x)]
        while pending:
            cy, cx = pending.pop()
            top = min(top, cy)
            for dx, dy in model.TRAVEL:
                ny, nx = cy + dy, cx + dx
                if 0 <= ny < edges.height and 0 <= nx < WIDTH and edges.linked[ny, nx] and not seen[ny, nx]:
                    seen[ny, nx] = True
                    pending.append((ny, nx))
        climbs.append(int(y - top))
    return climbs


def build_climb_limit():
    # The line's topmost strong pixel is on row 27, and it climbs 20 rows in frame 0 and 21 in frame 1. In
    # frame 2, ten bars climb 15 to 24 rows in the middle of the frame, so the first six must link in full.
    rng = np.random.RandomState(16)
    case = Case("climb_limit")
    for top, climb in ((4, 20), (3, 21)):
        pixels = climbing_line(top, rng)
        edges = model.detect_edges(pixels, *RESET_CONFIG[:2])
        rows = np.nonzero(edges.linked[:, 990:1010].any(axis=1))[0]
        strong = np.nonzero(edges.strong[:, 990:1010].any(axis=1))[0]
        if strong[0] - rows[0] != climb:
            raise ValueError(f"the line climbs {strong[0] - rows[0]} rows, not {climb}")
        case.add_frame(pixels, gauge_list(pixels, [5, 15, 24, 25], rng))

    pixels, columns = climbing_bars(rng)
    climbs = component_climbs(model.detect_edges(pixels, *RESET_CONFIG[:2]))
    if sorted(climbs) != list(range(15, 25)):
        raise ValueError(f"the bars climb {sorted(climbs)} rows, not 15 to 24")
    case.add_frame(pixels, [])
    return case


def arms_frame(rng):
    """A frame of 13 rows with 140 small discs and twelve arms near its east end. An arm is a strong foot from
    row 8 down under a weak part in rows 3 to 7, 5 pixels wide."""
    canvas = Canvas(13, background=1500.0)
    for _ in range(140):
        cx = rng.randint(8, WIDTH - 8)
        cy = rng.randint(3, 10)
        size = 2.5 + rng.randint(0, 16) / 8.0
        contrast = rng.randint(700, 1400) * (1 if rng.randint(2) else -1)
        canvas.paint(inside(radius(canvas, cx, cy) - size), 1500.0 + contrast)
    starts = rng.choice(np.arange(1850, WIDTH - 20, 8), 12, replace=False) + rng.randint(0, 8, size=12)
    for x in sorted(starts):
        arm = (canvas.x >= x) & (canvas.x < x + 5)
        canvas.paint(1.0 * (arm & (canvas.y >= 8)), 1500.0 + rng.randint(1000, 1201))
        canvas.paint(1.0 * (arm & (canvas.y >= 3) & (canvas.y < 8)), 2000.0)
    return canvas.pixels(rng, noise=30)


def build_short_frame_arms():
    # Frames of 13 rows back to back. Their arms are traced last, and climb up to 5 rows into slots that the
    # next frame starts once the frame has closed.
    rng = np.random.RandomState(36)
    case = Case("short_frame_arms")
    for _ in range(6):
        pixels = arms_frame(rng)
        if max(component_climbs(model.detect_edges(pixels, *RESET_CONFIG[:2]))) > 7:
            raise ValueError("a component of short_frame_arms climbs more than 7 rows")
        case.add_frame(pixels, gauge_list(pixels, sorted(rng.choice(32, 6, replace=False).tolist()), rng))
    return case


def ellipses(canvas, rng, count, rows, radii_x, radii_y, contrast=1200.0):
    """Strong ellipses on the background, centred at random columns in the given rows."""
    for _ in range(count):
        cx = rng.randint(20, WIDTH - 20)
        cy = rng.randint(*rows)
        rx = rng.randint(radii_x[0], radii_x[1] + 1)
        ry = rng.randint(radii_y[0], radii_y[1] + 1)
        scaled = np.sqrt(((canvas.x - cx) / rx) ** 2 + ((canvas.y - cy) / ry) ** 2)
        canvas.paint(inside((scaled - 1.0) * min(rx, ry)), 1500.0 + contrast)


def frame_end_arms(rng):
    """A frame of 75 rows with 46 ellipses in rows 8 to 58 and twelve arms on its last rows. An arm is a strong
    foot in rows 70 to 74, fading from a contrast of 1,200 to 1,000, under a weak part in rows 65 to 69."""
    canvas = Canvas(75, background=1500.0)
    ellipses(canvas, rng, 46, (8, 59), (3, 14), (2, 6))
    starts = rng.choice(np.arange(16, WIDTH - 24, 8), 12, replace=False) + rng.randint(0, 8, size=12)
    for x in sorted(starts):
        arm = (canvas.x >= x) & (canvas.x < x + 5)
        foot = 1.0 * (arm & (canvas.y >= 70))
        canvas.image = canvas.image * (1 - foot) + (2700.0 - 50.0 * (canvas.y - 70)) * foot
        canvas.paint(1.0 * (arm & (canvas.y >= 65) & (canvas.y < 70)), 2000.0)
    return canvas.pixels(rng, noise=30)


def build_frame_end_climbs():
    # Frames of 75 rows back to back. The arms climb about 5 rows from the last edge rows, while the next
    # frame's first rows arrive.
    rng = np.random.RandomState(41)
    case = Case("frame_end_climbs")
    for _ in range(3):
        pixels = frame_end_arms(rng)
        if max(component_climbs(model.detect_edges(pixels, *RESET_CONFIG[:2]))) > 7:
            raise ValueError("a component of frame_end_climbs climbs more than 7 rows")
        case.add_frame(pixels, gauge_list(pixels, sorted(rng.choice(32, 2, replace=False).tolist()), rng))
    return case


def build_shared_copy():
    # Frame 4's request joins frame 2's, which waits for frame 0's record, so one copy serves frames 2 and 4.
    # The testbench writes the tolerance of 400 while frame 4 runs, so frame 4 must keep the tolerance of 1.
    rng = np.random.RandomState(42)
    case = Case("shared_copy", back_pressure=1)
    first = (RESET_CONFIG[0], RESET_CONFIG[1], 1)
    later = (RESET_CONFIG[0], RESET_CONFIG[1], 400)
    tiles = sorted(rng.choice(32, 24, replace=False).tolist())
    for height in (8, 1, 1, 1):
        pixels = np.full((height, WIDTH), 1500)
        case.add_frame(pixels, gauge_list(pixels, tiles, rng, first), first)

    canvas = Canvas(20, background=1500.0)
    ellipses(canvas, rng, 60, (12, 16), (4, 14), (2, 3))
    pixels = canvas.pixels()
    edges = model.detect_edges(pixels, *first[:2])
    frame = model.FrameResult(0, *first, edges, [], 0, 0)
    points = frame.points()
    busy = sorted(set((p[1] >> 6) * model.TILES_PER_ROW + (p[0] >> 6) for p in points))
    if len(busy) < 24:
        raise ValueError(f"the ellipses of shared_copy reach only {len(busy)} tiles")
    gauges = gauges_on_points(frame, sorted(rng.choice(busy, 24, replace=False).tolist()), rng)
    accepted, _ = model.accept_gauges(gauges)
    strict, loose = (model.gauge_statistics(accepted, points, tolerance) for tolerance in (1, 400))
    if sum(a.flagged != b.flagged for a, b in zip(strict, loose)) < 4:
        raise ValueError("fewer than four gauges of shared_copy tell a tolerance of 1 from one of 400")
    case.add_frame(pixels, gauges, first)

    case.add_frame(np.full((1, WIDTH), 1500), [], later)
    canvas = Canvas(8, background=1500.0)
    for x in range(100, WIDTH - 100, 400):
        canvas.paint(1.0 * ((canvas.x >= x) & (canvas.x < x + 5)), 2700.0)
    case.add_frame(canvas.pixels(), [], later)
    return case


def aliased_frames(name, first_rows):
    # Frame 4 shares frame 2's copy and has the frame bit of frame 2, while frame 1's long horizontal edges
    # keep it linking. Frame 1's edges lie from row 26 down, so that frame 4's first 14 rows can take the
    # slots of frame 1's upper rows, and frame 4's ellipses lie in those rows.
    rng = np.random.RandomState(44)
    case = Case(name, back_pressure=1)
    blank = np.full((first_rows, WIDTH), 1500)
    case.add_frame(blank, gauge_list(blank, sorted(rng.choice(32, 8, replace=False).tolist()), rng))

    canvas = Canvas(40, background=1500.0)
    for top in (26, 33):
        canvas.paint(inside(np.abs(canvas.y - top - 2) - 2), 2700.0)
    pixels = canvas.pixels()
    edges = model.detect_edges(pixels, *RESET_CONFIG[:2])
    if min(np.nonzero(edges.edge)[0]) < 26:
        raise ValueError(f"an edge of {name} frame 1 lies above row 26")
    case.add_frame(pixels, gauge_list(pixels, sorted(rng.choice(32, 6, replace=False).tolist()), rng))

    for _ in range(2):
        case.add_frame(np.full((1, WIDTH), 1500), [])

    canvas = Canvas(20, background=1500.0)
    ellipses(canvas, rng, 60, (6, 10), (4, 14), (2, 3))
    pixels = canvas.pixels()
    edges = model.detect_edges(pixels, *RESET_CONFIG[:2])
    if max(np.nonzero(edges.edge)[0]) > 13:
        raise ValueError(f"an edge of {name} frame 4 lies below row 13")
    case.add_frame(pixels, gauge_list(pixels, sorted(rng.choice(32, 8, replace=False).tolist()), rng))
    return case


def build_frame_bit_alias():
    return aliased_frames("frame_bit_alias", 40)


def build_frame_height_alias():
    # Frame 1 is written in full, and frames 2 and 3 pass, before it is linked. Frame 0 has 8 rows, so that
    # frame 1 linked with frame 0's height places its points on rows that it does not have.
    return aliased_frames("frame_height_alias", 8)


PILE_PARTS = (((3, 1, 3, 1, 3, 3, 1, 2, 3), (3, 1, 4, 7, 2, 6, 9, 5, 8)),
              ((2, 3, 1, 3, 1, 3, 2, 2, 2), (2, 7, 1, 8, 4, 6, 3, 9, 5)))


def build_short_frames_pile():
    # Two parts of nine blank frames of one to three rows, which have no edge row, so only the count of closed
    # frames waiting for their records can hold the input. The testbench plays each part after a reset.
    # Every frame carries its own number of side-band errors, so that a count lost or moved to a neighbouring
    # frame shows in the frame-end records.
    case = Case("short_frames_pile")
    for heights, errors in PILE_PARTS:
        for height, count in zip(heights, errors):
            start = len(case.beats)
            case.add_frame(np.full((height, WIDTH), 1000), [])
            closing = len(case.beats) - 1
            for k in range(count):
                if k == count - 1 and count >= 5:
                    index, set_bits, clear_bits = closing, 0, LAST_OF_ROW
                else:
                    index = start + (k % height) * ROW_BEATS + 1 + 29 * k
                    set_bits, clear_bits = (LAST_OF_ROW, FIRST_OF_FRAME, LAST_OF_FRAME)[k % 3], 0
                flags, data = case.beats[index]
                case.beats[index] = ((flags | set_bits) & ~clear_bits, data)

    beats = [model.Beat(data, flags & 1, (flags >> 1) & 3) for flags, data in case.beats]
    gauge_beats = [(word, 1) for words in case.gauge_lists for word in words]
    results, _ = model.run_model(beats, gauge_beats, case.configs)
    wanted = [count for _, errors in PILE_PARTS for count in errors]
    found = [frame.input_errors for frame in results]
    if found != wanted or any(frame.edges.edge.any() for frame in results):
        raise ValueError(f"short_frames_pile gives input errors {found}, {wanted} were meant")
    return case


def threshold_bars(contrasts, rng):
    """Vertical bars 120 columns wide, one every 240 columns, each with its own contrast."""
    canvas = Canvas(16)
    for k, contrast in enumerate(contrasts):
        canvas.paint(inside(np.abs(canvas.x - 160.3 - 240 * k) - 60), 600.0 + contrast)
    return canvas.pixels(rng, noise=2)


def build_thresholds():
    # Each frame has a bar whose edges are strong only under the reset t_high (1080 gives 810) and one
    # strong only under its own t_high (700 gives 525), so that both configuration copies must be loaded
    rng = np.random.RandomState(17)
    case = Case("thresholds")
    for contrasts, config in (([1080, 2000], (200, 1000, 16)), ([500, 700, 2000], (300, 450, 16))):
        pixels = threshold_bars(contrasts, rng)
        case.add_frame(pixels, gauge_list(pixels, [2, 5, 9], rng, config), config)
    return case


def guarded_band(canvas, x0, length=140):
    """A strong vertical line at column x0 that widens into a weak band two columns wide over rows 39 to 41,
    whose east column turns east along row 44.

    Above row 37 the left edge lies between columns, so one column is an edge. Below it the edge lies on a
    column boundary and both columns tie. The contrast fades in over rows 18 to 30 and out over the last 12
    columns, so that no other edge closes the shape.
    """
    contrast = np.where(canvas.y < 37, 880.0, 640.0) * np.clip((canvas.y - 18) / 12.0, 0, 1)
    left = np.where(canvas.y < 37, x0 + 0.3, x0 - 0.5)
    coverage = np.clip(canvas.x - left + 0.5, 0, 1) * inside(canvas.y - 44.3)
    coverage = coverage * np.clip((x0 + length - canvas.x) / 12.0, 0, 1)
    canvas.image = canvas.image + contrast * coverage


def build_entry_guard():
    # Each band leaves a branch entry at row 40 (bank 8) whose re-reads take the west column's pixels, the
    # last of them on row 39. The testbench holds the output once the traces pass row 40.
    canvas = Canvas(80)
    for k in range(12):
        guarded_band(canvas, 64 + 160 * k)
    pixels = np.clip(np.rint(canvas.image), 0, 4095).astype(np.int64)
    case = Case("entry_guard", back_pressure=1)
    case.add_frame(pixels, gauge_list(pixels, [1, 3, 6, 11, 17, 29], np.random.RandomState(19)))
    return case


# CASES OF THE BANK-ORDER REVIEW

def lines_at(columns, height, level=2600.0, background=600.0):
    """Vertical step edges on the given columns, up and down in turn, each ramped over the one pixel on its
    column so that it gives exactly one edge pixel a row."""
    coverage = np.zeros(WIDTH)
    for k, column in enumerate(columns):
        end = columns[k + 1] if k + 1 < len(columns) else WIDTH
        coverage[column] = 0.5
        coverage[column + 1:end] = 1.0 if k % 2 == 0 else 0.0
    return np.rint(np.tile(background + (level - background) * coverage, (height, 1))).astype(np.int64)


def build_frame_turn_walk():
    # Contours on the last rows are still traced, across every word boundary, while the next frame's first
    # rows are written. After 44 rows the walk of the bank order comes back to banks 0 to 3, and after 100 rows
    # the completion once put word 0 of three rows into three banks in one cycle.
    rng = np.random.RandomState(21)
    case = Case("frame_turn_walk")
    for number, height in enumerate((44, 100, 44)):
        pixels = contour_on_last_rows(height, rng, 0.25 + 0.3 * number)
        tiles = sorted(rng.choice(32 * ((height + 63) // 64), 12, replace=False).tolist())
        case.add_frame(pixels, gauge_list(pixels, tiles, rng))
    return case


def build_crossing_bound():
    # Vertical gratings at the crossing bound of six linkers (268 lines) and beyond it (384 lines at columns
    # 3 + floor(5.32 i)), each line its own contour, both within the density limit
    case = Case("crossing_bound")
    rng = np.random.RandomState(22)
    for count, pitch in ((268, 7.6), (384, 5.32)):
        pixels = lines_at([3 + int(pitch * i) for i in range(count)], 40)
        case.add_frame(pixels, gauge_list(pixels, [1, 14, 27, 31], rng))
    return case


def horizontal_tiles(height, period, tiles, rng):
    """Horizontal edges every half period in every second tile from the first one listed, faded out at each
    tile's sides so that no vertical edge joins them."""
    canvas = Canvas(height)
    across = np.mod(canvas.x - 64 * tiles, 128)
    envelope = np.clip((across - 2) / 8.0, 0, 1) * np.clip((62 - across) / 8.0, 0, 1)
    canvas.paint(square_wave(canvas.y - 4, period) * envelope, 2600.0)
    return canvas.pixels(rng, noise=3)


def build_one_parity_gauges():
    # Edges only in the tiles of even gauges, one gauge a tile, at 5.7 edge pixels in 32
    rng = np.random.RandomState(23)
    pixels = horizontal_tiles(64, 5, 0, rng)
    case = Case("one_parity_gauges")
    case.add_frame(pixels, gauge_list(pixels, list(range(32)), rng))
    return case


# One period of a pattern whose edges under t_low = t_high = 420 are X-shaped clusters of five pixels, a centre
# and its four diagonal neighbours. Each block of five columns holds one, a row lower than in the block before,
# so that a row meets few cluster tops. A hill climb on the interface's arithmetic found it. A cluster's pixels
# have magnitudes of at least 422, and every other local maximum at most 418.
X_CLUSTER_PERIOD = np.array([
    [2763, 4095, 2629, 4067, 0, 2392, 0, 3218, 318, 3225, 4095, 3092, 452,
     3368, 4095, 56, 1189, 3952, 760, 1536, 2062, 4042, 1000, 3564, 1388],
    [0, 4095, 1045, 3294, 2429, 3269, 3280, 2680, 2889, 1401, 2247, 897, 2253,
     585, 3199, 4095, 4095, 294, 3827, 4095, 210, 1363, 3054, 1402, 3855],
    [1525, 66, 3574, 726, 2488, 0, 4095, 1339, 4095, 1998, 1485, 3645, 2676,
     3729, 235, 2157, 628, 1999, 345, 2917, 3322, 4095, 0, 3163, 3426],
    [4095, 3816, 814, 4095, 2951, 1262, 2375, 1931, 762, 2634, 1479, 3536, 885,
     3090, 2563, 2172, 3394, 2992, 3633, 909, 2349, 1328, 2236, 1929, 2341],
    [1993, 879, 1517, 1037, 3671, 3188, 4095, 306, 4095, 3223, 128, 1865, 4072,
     0, 2425, 1403, 3983, 459, 4095, 2153, 2103, 3294, 3188, 2346, 709]])
X_CLUSTER_CONFIG = (420, 420, 16)


def build_limit_clusters():
    # Frame 0: the X-shaped clusters, 5.8 edge pixels in 32 and 246 crossings in a row. Frame 1: crossed
    # strokes of seven pixels 23 columns and 12 rows apart, whose edges form clusters of 52 pixels with branches
    # at the crossing, 5.6 edge pixels in 32 and 264 crossings in a row.
    rng = np.random.RandomState(24)
    case = Case("limit_clusters")
    pixels = np.tile(X_CLUSTER_PERIOD, (14, WIDTH // 25 + 1))[:64, :WIDTH]
    tiles = [0, 5, 10, 17, 22, 31, 36, 45, 50, 63]
    case.add_frame(pixels, gauge_list(pixels, tiles, rng, X_CLUSTER_CONFIG), X_CLUSTER_CONFIG)

    pixels = np.full((64, WIDTH), 600, dtype=np.int64)
    for band, y in enumerate(range(8, 57, 12)):
        for x in range(12 + (band % 2) * 11, 2036, 23):
            for d in range(-3, 4):
                pixels[y + d, x + d] = 2100
                pixels[y + d, x - d] = 2100
    case.add_frame(pixels, gauge_list(pixels, tiles, rng))
    return case


def build_gauge_load_at_limit():
    # Frame 0 holds horizontal edges at 6.0 edge pixels in 32 and a short list, so that frame 1's list of 256
    # gauges over 64 tile rows arrives while frame 0 is measured. Frame 1's bars cross tile rows 1 and 2.
    rng = np.random.RandomState(25)
    case = Case("gauge_load_at_limit")
    canvas = Canvas(64)
    line_family(canvas, (0, WIDTH), 0, 1, 10, 2600.0)
    pixels = canvas.pixels()
    case.add_frame(pixels, gauge_list(pixels, [2, 7, 19, 28], rng))

    canvas = Canvas(136)
    for tile in (1, 9, 17, 25):
        for k in range(4):
            canvas.paint(inside(np.abs(canvas.x - (64 * tile + 8.3 + 12 * k)) - 2) * (canvas.y > 54)
                         * (canvas.y < 134), 2800.0)
    pixels = canvas.pixels(rng, noise=3)
    tiles = [32 * row + column for row in range(64) for column in (1, 9, 17, 25)]
    case.add_frame(pixels, gauge_list(pixels, tiles, rng))
    return case


BUILDERS = [build_workload, build_vertical_grating, build_long_vertical, build_word_boundary, build_single_frame,
            build_back_to_back, build_long_weak_edge, build_speckle, build_overlap, build_flat_peak,
            build_left_diagonal, build_malformed, build_horizontal_density, build_gauge_rows,
            build_climb_limit, build_thresholds, build_entry_guard, build_frame_turn_walk, build_crossing_bound,
            build_one_parity_gauges, build_limit_clusters, build_gauge_load_at_limit, build_short_frame_arms,
            build_frame_end_climbs, build_shared_copy, build_frame_bit_alias, build_frame_height_alias,
            build_short_frames_pile]


# ORDERED SEGMENTS

def seed_segment(edges, x, y):
    """The segment that a trace from seed (x, y) claims before it ends, with its left-diagonal choices."""
    if not edges.seed[y, x]:
        raise ValueError(f"({x}, {y}) is not a seed")
    for contour, points in model.link_sequential(edges):
        if points[0] == (x, y):
            break
    else:
        raise ValueError(f"no segment starts at ({x}, {y})")
    ties = 0
    for (ax, ay), (bx, by), (cx, cy) in zip(points, points[1:], points[2:]):
        direction = model.TRAVEL.index((bx - ax, by - ay))
        straight, left, right = (model.TRAVEL[(direction + k) % 8] for k in (0, 7, 1))
        closed = not edges.edge[by + straight[1], bx + straight[0]]
        both = edges.edge[by + left[1], bx + left[0]] and edges.edge[by + right[1], bx + right[0]]
        if closed and both and (cx - bx, cy - by) == left:
            ties += 1
    if ties == 0:
        raise ValueError(f"the segment from ({x}, {y}) never meets a left-diagonal choice")
    return points


# OUTPUT

def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    beats = [model.Beat(data, flags & 1, (flags >> 1) & 3) for flags, data in case.beats]
    gauge_beats = [(word, int(i == len(words) - 1)) for words in case.gauge_lists for i, word in enumerate(words)]
    results, total_errors = model.run_model(beats, gauge_beats, case.configs)

    points, edges, gauge_results, frame_ends, bounds, order = [], [], [], [], [], []
    for frame in results:
        e = frame.edges
        for x, y, code, f in frame.points():
            points.append(frame.number << 36 | y << 24 | x << 12 | code << 8 | f)
        for y, x in zip(*np.nonzero(e.edge)):
            flags = (int(e.strong[y, x]) | int(e.seed[y, x]) << 1 | int(e.linked[y, x]) << 2
                     | int(e.climbing[y, x]) << 3)
            edges.append(frame.number << 40 | int(y) << 28 | int(x) << 16 | flags << 8 | int(e.byte[y, x]))
        gauge_results.extend(frame.gauge_beats())
        frame_ends.append(frame.frame_end())
        crossings = int(model.row_crossings(e.linked).max(initial=0))
        bounds.append(crossings << 48 | e.climbing_components << 32 | e.components << 16 | frame.seed_count())
    for segment, (number, x, y) in enumerate(case.ordered):
        e = results[number].edges
        for px, py in seed_segment(e, x, y):
            byte = int(e.byte[py, px])
            order.append(segment << 52 | number << 36 | py << 24 | px << 12 | (byte >> 5 & 3) << 8 | byte & 0x1F)

    model.write_hex(os.path.join(directory, "pixels.hex"), [f << 128 | d for f, d in case.beats], 33)
    model.write_hex(os.path.join(directory, "gauges.hex"), [t << 64 | w for w, t in gauge_beats], 17)
    model.write_hex(os.path.join(directory, "config.hex"), [a << 32 | b << 16 | c for a, b, c in case.configs], 12)
    model.write_hex(os.path.join(directory, "points.hex"), points, 13)
    model.write_hex(os.path.join(directory, "edges.hex"), edges, 14)
    model.write_hex(os.path.join(directory, "gauge_results.hex"), gauge_results, 32)
    model.write_hex(os.path.join(directory, "frame_end.hex"), frame_ends, 32)
    model.write_hex(os.path.join(directory, "contours.hex"), bounds, 16)
    if order:
        model.write_hex(os.path.join(directory, "order.hex"), order, 15)
    last = results[-1]
    drain = 3 * ROW_BEATS + (int(last.edges.linked.sum()) + 1) // 2 + len(last.gauges) + 1
    summary = [len(case.beats), len(gauge_beats), len(results), len(points), len(gauge_results), len(edges),
               len(order), min(total_errors, 0xFFFF), case.back_pressure, len(case.beats) + drain]
    model.write_hex(os.path.join(directory, "case.hex"), summary, 8)
    return results, summary


def compare(generated, committed):
    """Differences between a fresh generation and the committed cases of this generator."""
    differences = []
    for name in sorted(os.listdir(generated)):
        fresh = os.path.join(generated, name)
        kept = os.path.join(committed, name)
        files = set(os.listdir(fresh)) | (set(os.listdir(kept)) if os.path.isdir(kept) else set())
        for file in sorted(files):
            paths = [os.path.join(fresh, file), os.path.join(kept, file)]
            contents = [open(path, "rb").read() if os.path.exists(path) else None for path in paths]
            if contents[0] != contents[1]:
                state = "missing" if contents[1] is None else "not generated" if contents[0] is None else "differs"
                differences.append(f"{committed}/{name}/{file}: {state}")
    return differences


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="write the testbench vectors of every case")
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--check", metavar="DIR", help="fail if the cases in DIR differ from a fresh generation")
    parser.add_argument("--scratch", default="/tmp/hsce-model", help="folder for the fresh generation of --check")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    out = os.path.join(arguments.scratch, "cases") if arguments.check else arguments.out

    rows = []
    for build in BUILDERS:
        case = build()
        results, summary = write_case(case, os.path.join(out, case.name))
        pixels = sum(frame.edges.height for frame in results) * WIDTH
        edge_pixels = sum(int(frame.edges.edge.sum()) for frame in results)
        linked = sum(int(frame.edges.linked.sum()) for frame in results)
        rows.append((case.name, len(results), summary[0], summary[9], edge_pixels, edge_pixels / pixels, linked,
                     summary[4], summary[7]))

    if not arguments.quiet:
        print(f"{'case':20} {'frames':>6} {'beats':>7} {'cycles':>7} {'edges':>7} {'density':>8} {'linked':>7}"
              f" {'gauges':>6} {'errors':>6}")
        for name, frames, beats, cycles, edge_pixels, density, linked, gauges, errors in rows:
            one_in = f"1/{1 / density:.1f}" if density else "none"
            print(f"{name:20} {frames:6} {beats:7} {cycles:7} {edge_pixels:7} {one_in:>8}"
                  f" {linked:7} {gauges:6} {errors:6}")
        print(f"{'total':20} {'':6} {sum(r[2] for r in rows):7} {sum(r[3] for r in rows):7}")
        run = [r for r in rows if r[0] in WORKLOAD_RUN]
        beats, edge_pixels, linked = (sum(r[k] for r in run) for k in (2, 4, 6))
        print(f"workload run ({', '.join(WORKLOAD_RUN)}): {edge_pixels} edge pixels in {8 * beats},"
              f" {32 * edge_pixels / (8 * beats):.2f} in 32, {linked / beats:.2f} linked pixels a beat")

    if arguments.check:
        differences = compare(out, arguments.check)
        for line in differences:
            print(line)
        print(f"check-vectors: {len(rows)} cases, {len(differences)} files differ from a fresh generation")
        return 1 if differences else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
