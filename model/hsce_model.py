#!/usr/bin/env python3
import argparse
import collections
import os
import sys
from dataclasses import dataclass, field

import numpy as np

WIDTH = 2048
BEATS_PER_ROW = 256
PIXELS_PER_BEAT = 8
MAX_ROWS = 4096
TILE = 64
TILES_PER_ROW = WIDTH // TILE
MAX_GAUGES = 256
CLIMB_LIMIT = 20
PARK_SLOTS = 256
LINKERS = 6
NO_EDGE = 0x10
FLAT_PEAK = 0x11

SMOOTH = (1, 4, 6, 4, 1)
DERIVATIVE = (-1, -2, 0, 2, 1)

# DIRECTION CODES
NEIGHBOUR_MINUS = ((-1, 0), (-1, -1), (0, -1), (-1, 1))
NEIGHBOUR_PLUS = ((1, 0), (1, 1), (0, 1), (1, -1))
UNIT_STEP = NEIGHBOUR_PLUS

# TRAVEL DIRECTIONS
TRAVEL = ((1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1))

# RECORD KINDS
KIND_POINT = 1
KIND_GAUGE = 2
KIND_FRAME_END = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# EDGE DETECTION

def gradients(pixels):
    height = pixels.shape[0]
    p = pixels.astype(np.int64)
    gx = np.zeros_like(p)
    gy = np.zeros_like(p)
    if height < 5:
        return gx, gy

    sum_x = np.zeros((height - 4, WIDTH - 4), dtype=np.int64)
    sum_y = np.zeros_like(sum_x)
    for i in range(5):
        for j in range(5):
            window = p[i:height - 4 + i, j:WIDTH - 4 + j]
            sum_x += SMOOTH[i] * DERIVATIVE[j] * window
            sum_y += DERIVATIVE[i] * SMOOTH[j] * window
    gx[2:height - 2, 2:WIDTH - 2] = sum_x >> 6
    gy[2:height - 2, 2:WIDTH - 2] = sum_y >> 6
    return gx, gy


def direction_codes(gx, gy):
    ax = np.abs(gx)
    ay = np.abs(gy)
    diagonal = np.where(gx * gy < 0, 3, 1)
    code = np.where(256 * ay > 618 * ax, 2, diagonal)
    return np.where(256 * ay < 106 * ax, 0, code)


def fit_divide(numerator, denominator):
    # Five unsigned restoring steps as in the Zip CPU integer divide: the divisor
    # starts four places up, each step subtracts it when no borrow results and
    # sets that quotient bit, then the divisor moves down one place. The last
    # step's bit is the round bit, below the sixteenths.
    remainder = np.array(numerator, dtype=np.int64)
    divisor = np.array(denominator, dtype=np.int64) << 4
    quotient = np.zeros_like(remainder)
    for bit in range(4, -1, -1):
        difference = remainder - divisor
        no_borrow = difference >= 0
        remainder = np.where(no_borrow, difference, remainder)
        quotient |= no_borrow.astype(np.int64) << bit
        divisor >>= 1
    return quotient >> 1, quotient & 1


def offset_field(a, b):
    total = a + b
    difference = a - b
    sixteenths, round_bit = fit_divide(16 * np.abs(difference), np.where(total == 0, 1, total))
    magnitude = sixteenths + round_bit
    offset = np.where(difference < 0, -magnitude, magnitude)
    return np.where(total == 0, FLAT_PEAK, offset & 0x1F)


def offset_value(field_value):
    return 0 if field_value == FLAT_PEAK else signed(field_value, 5)


@dataclass
class EdgeFrame:
    height: int
    gx: np.ndarray
    gy: np.ndarray
    magnitude: np.ndarray
    code: np.ndarray
    edge: np.ndarray
    strong: np.ndarray
    byte: np.ndarray
    seed: np.ndarray
    linked: np.ndarray
    components: int
    climbing: np.ndarray
    climbing_components: int


def detect_edges(pixels, t_low, t_high):
    height = pixels.shape[0]
    gx, gy = gradients(pixels)
    magnitude = np.abs(gx) + np.abs(gy)
    code = direction_codes(gx, gy)
    edge = np.zeros((height, WIDTH), dtype=bool)
    strong = np.zeros_like(edge)
    byte = np.full((height, WIDTH), NO_EDGE, dtype=np.uint8)

    # Suppression over rows 3 to H-4 and columns 3 to 2044
    if height >= 7:
        rows = slice(3, height - 3)
        cols = slice(3, WIDTH - 3)
        centre = magnitude[rows, cols]
        inner_code = code[rows, cols]
        minus = np.zeros_like(centre)
        plus = np.zeros_like(centre)
        for c in range(4):
            (mx, my), (px, py) = NEIGHBOUR_MINUS[c], NEIGHBOUR_PLUS[c]
            select = inner_code == c
            minus[select] = magnitude[3 + my:height - 3 + my, 3 + mx:WIDTH - 3 + mx][select]
            plus[select] = magnitude[3 + py:height - 3 + py, 3 + px:WIDTH - 3 + px][select]
        is_edge = (centre >= minus) & (centre >= plus) & (centre >= t_low)
        edge[rows, cols] = is_edge
        strong[rows, cols] = is_edge & (centre >= t_high)
        fields = offset_field(centre - minus, centre - plus)
        byte[rows, cols] = np.where(is_edge, (inner_code << 5) | fields, NO_EDGE)

    above = np.zeros_like(strong)
    above[1:, :] = strong[:-1, :]
    above_any = above.copy()
    above_any[:, 1:] |= above[:, :-1]
    above_any[:, :-1] |= above[:, 1:]
    seed = strong & ~above_any

    linked, components, climbing, climbing_components = linked_set(edge, strong)
    return EdgeFrame(height, gx, gy, magnitude, code, edge, strong, byte, seed, linked, components, climbing,
                     climbing_components)


def linked_set(edge, strong):
    """Linked pixels, their components, and those that climb more than CLIMB_LIMIT rows above their topmost
    strong pixel, which a trace may not reach before the writer replaces the rows.

    Strong pixels are taken in row order, so each component is found from its topmost strong pixel.
    """
    height = edge.shape[0]
    linked = np.zeros_like(edge)
    climbing = np.zeros_like(edge)
    components = 0
    climbing_components = 0
    for y, x in zip(*np.nonzero(strong)):
        if linked[y, x]:
            continue
        components += 1
        linked[y, x] = True
        members = [(y, x)]
        pending = collections.deque([(y, x)])
        while pending:
            cy, cx = pending.popleft()
            for dx, dy in TRAVEL:
                ny, nx = cy + dy, cx + dx
                if 0 <= ny < height and 0 <= nx < WIDTH and edge[ny, nx] and not linked[ny, nx]:
                    linked[ny, nx] = True
                    pending.append((ny, nx))
                    members.append((ny, nx))
        if y - min(my for my, _ in members) > CLIMB_LIMIT:
            climbing_components += 1
            for my, mx in members:
                climbing[my, mx] = True
    return linked, components, climbing, climbing_components


def row_crossings(linked):
    """Crossings of each row: maximal runs of linked pixels along the row of which at least one has a linked
    pixel among its three neighbours in the row below."""
    below = np.zeros_like(linked)
    below[:-1] = linked[1:]
    reach = below.copy()
    reach[:, 1:] |= below[:, :-1]
    reach[:, :-1] |= below[:, 1:]
    starts = linked.copy()
    starts[:, 1:] &= ~linked[:, :-1]
    runs = np.cumsum(starts, axis=1)
    return np.array([np.unique(runs[r][linked[r] & reach[r]]).size for r in range(linked.shape[0])], dtype=int)


def crossing_bound(linkers=LINKERS):
    """The most crossings in a row for which no ring may fill: the park ring and one trace a context."""
    return PARK_SLOTS + 2 * linkers


# PIXEL STREAM

@dataclass
class Beat:
    data: int
    tlast: int
    tuser: int


@dataclass
class InputFrame:
    pixels: np.ndarray
    input_errors: int


def beat_pixels(data):
    return [(data >> (16 * i)) & 0xFFF for i in range(PIXELS_PER_BEAT)]


def pixels_to_beats(pixels):
    beats = []
    for row in pixels:
        for b in range(BEATS_PER_ROW):
            data = 0
            for i in range(PIXELS_PER_BEAT):
                data |= int(row[PIXELS_PER_BEAT * b + i]) << (16 * i)
            beats.append(data)
    return beats


def parse_pixel_stream(beats):
    """Split beats into frames by the beat count, counting input errors.

    Errors from the beat after one frame's closing beat up to and including the
    next frame's closing beat belong to that next frame's frame-end record.
    """
    frames = []
    errors = 0
    total_errors = 0
    count = 0
    rows = None
    row = []

    for beat in beats:
        position = count
        count = (count + 1) % BEATS_PER_ROW
        first = beat.tuser & 1
        last = (beat.tuser >> 1) & 1
        found = 0
        if beat.tlast != (position == BEATS_PER_ROW - 1):
            found += 1

        # Between frames
        opening = rows is None and position == 0 and first
        if rows is None and not opening:
            found += (position == 0) + first + last
            errors += found
            total_errors += found
            continue

        # Inside a frame
        if opening:
            rows = []
            row = []
        elif first:
            found += 1
        row.extend(beat_pixels(beat.data))
        closing = False
        if position == BEATS_PER_ROW - 1:
            rows.append(row)
            row = []
            if last:
                closing = True
            elif len(rows) == MAX_ROWS:
                found += 1
                closing = True
        elif last:
            found += 1
        errors += found
        total_errors += found
        if closing:
            frames.append(InputFrame(np.array(rows, dtype=np.int64), min(errors, 255)))
            errors = 0
            rows = None
    return frames, total_errors


# GAUGES

@dataclass
class Gauge:
    x: int
    y: int
    normal: int

    @property
    def tile(self):
        return (self.y >> 6) * TILES_PER_ROW + (self.x >> 6)


def gauge_word(x, y, normal, null=0):
    return (x & 0x7FF) | (y & 0xFFF) << 11 | (normal & 3) << 23 | (null & 1) << 25


def split_gauge_lists(beats):
    lists = []
    current = []
    for data, tlast in beats:
        current.append(data)
        if tlast:
            lists.append(current)
            current = []
    return lists


def accept_gauges(words):
    accepted = []
    errors = 0
    for word in words:
        if (word >> 25) & 1:
            continue
        gauge = Gauge(word & 0x7FF, (word >> 11) & 0xFFF, (word >> 23) & 3)
        if len(accepted) == MAX_GAUGES or (accepted and gauge.tile <= accepted[-1].tile):
            errors += 1
            continue
        accepted.append(gauge)
    return accepted, errors


def deviation(point, gauge):
    x, y, code, field_value = point
    o = offset_value(field_value)
    ux, uy = UNIT_STEP[code]
    dx = 16 * x + o * ux - 16 * gauge.x
    dy = 16 * y + o * uy - 16 * gauge.y
    if gauge.normal == 0:
        return dx
    if gauge.normal == 1:
        return ((dx + dy) * 181) >> 8
    if gauge.normal == 2:
        return dy
    return ((dx - dy) * 181) >> 8


@dataclass
class GaugeResult:
    number: int
    count: int = 0
    minimum: int = 0
    maximum: int = 0
    total: int = 0
    flagged: int = 0


def gauge_statistics(gauges, points, tolerance):
    results = [GaugeResult(n) for n in range(len(gauges))]
    by_tile = {g.tile: n for n, g in enumerate(gauges)}
    for point in points:
        x, y = point[0], point[1]
        n = by_tile.get((y >> 6) * TILES_PER_ROW + (x >> 6))
        if n is None:
            continue
        v = deviation(point, gauges[n])
        result = results[n]
        if result.count == 0:
            result.minimum = result.maximum = v
        else:
            result.minimum = min(result.minimum, v)
            result.maximum = max(result.maximum, v)
        result.count += 1
        result.total += v
    for result in results:
        result.flagged = int(result.count == 0 or result.minimum < -tolerance or result.maximum > tolerance)
    return results


# RECORDS

def point_half(x, y, code, field_value, contour, frame_bit, context, first, last):
    return (KIND_POINT << 62 | first << 61 | last << 60 | (context & 15) << 56 | frame_bit << 55
            | (contour & 0xFFFF) << 39 | y << 27 | x << 16 | code << 14 | field_value << 9)


def gauge_beat(result, frame_bit):
    low = (KIND_GAUGE << 62 | result.flagged << 61 | frame_bit << 60 | result.number << 52
           | (result.count & 0x1FFF) << 39 | (result.minimum & 0x1FFF) << 26 | (result.maximum & 0x1FFF) << 13)
    return (result.total & 0xFFFFFF) << 64 | low


def frame_end_beat(number, contours, truncations, input_errors, points, gauge_errors, accepted):
    low = (KIND_FRAME_END << 62 | (number & 1) << 60 | (number & 0xFFFF) << 44 | (contours & 0xFFFF) << 28
           | (truncations & 0xFFFF) << 12 | min(input_errors, 255) << 4)
    return (accepted & 0x1FF) << 96 | min(gauge_errors, 255) << 88 | (points & 0xFFFFFF) << 64 | low


CONTOUR_FIELD = 0xFFFF << 28


@dataclass
class FrameResult:
    number: int
    t_low: int
    t_high: int
    tolerance: int
    edges: EdgeFrame
    gauges: list
    gauge_errors: int
    input_errors: int
    stats: list = field(default_factory=list)

    @property
    def bit(self):
        return self.number & 1

    def points(self):
        """Linked pixels as (x, y, code, offset field), in row then column order."""
        byte = self.edges.byte
        ys, xs = np.nonzero(self.edges.linked)
        return [(int(x), int(y), int(byte[y, x]) >> 5 & 3, int(byte[y, x]) & 0x1F) for y, x in zip(ys, xs)]

    def seed_count(self):
        return int(self.edges.seed.sum())

    def gauge_beats(self):
        return [gauge_beat(result, self.bit) for result in self.stats]

    def frame_end(self, contours=0, truncations=0):
        return frame_end_beat(self.number, contours, truncations, self.input_errors,
                              int(self.edges.linked.sum()), self.gauge_errors, len(self.gauges))


def run_model(pixel_beats, gauge_beats, configs):
    """Model every frame of a case. configs holds (t_low, t_high, tolerance) a frame."""
    frames, total_errors = parse_pixel_stream(pixel_beats)
    lists = split_gauge_lists(gauge_beats)
    if len(lists) < len(frames) or len(configs) < len(frames):
        raise ValueError("every frame needs a gauge list and a configuration")
    results = []
    for number, frame in enumerate(frames):
        t_low, t_high, tolerance = configs[number]
        edges = detect_edges(frame.pixels, t_low, t_high)
        gauges, gauge_errors = accept_gauges(lists[number])
        result = FrameResult(number, t_low, t_high, tolerance, edges, gauges, gauge_errors, frame.input_errors)
        result.stats = gauge_statistics(gauges, result.points(), tolerance)
        results.append(result)
    return results, total_errors


# SEQUENTIAL LINKER

def link_sequential(edges):
    """Trace a frame with one context, seeds in row order and branches first in, first out.

    Returns segments as (contour, [(x, y), ...]), one legal outcome of the linking rules.
    """
    height = edges.height
    visited = np.zeros_like(edges.edge)
    segments = []

    def open_directions(x, y):
        found = []
        for d, (dx, dy) in enumerate(TRAVEL):
            nx, ny = x + dx, y + dy
            if 0 <= ny < height and 0 <= nx < WIDTH and edges.edge[ny, nx] and not visited[ny, nx]:
                found.append(d)
        return found

    def trace(x, y, direction, contour, branches):
        points = []
        while True:
            if visited[y, x]:
                break
            visited[y, x] = True
            points.append((x, y))
            found = open_directions(x, y)
            chosen = None
            if direction is None:
                chosen = found[0] if found else None
            else:
                straight, left, right = direction, (direction + 7) % 8, (direction + 1) % 8
                if straight in found:
                    chosen = straight
                elif left in found:
                    chosen = left
                elif right in found:
                    chosen = right
            if [d for d in found if d != chosen]:
                branches.append((x, y, contour))
            if chosen is None:
                break
            direction = chosen
            x, y = x + TRAVEL[chosen][0], y + TRAVEL[chosen][1]
        return points

    contour = 0
    for y, x in zip(*np.nonzero(edges.seed)):
        if visited[y, x]:
            continue
        branches = collections.deque()
        segments.append((contour, trace(int(x), int(y), None, contour, branches)))
        while branches:
            bx, by, number = branches.popleft()
            found = open_directions(bx, by)
            if not found:
                continue
            if len(found) > 1:
                branches.append((bx, by, number))
            dx, dy = TRAVEL[found[0]]
            segments.append((number, trace(bx + dx, by + dy, found[0], number, branches)))
        contour += 1
    return segments


def legal_records(frames, segments_by_frame, contexts=8):
    """Record beats (data, tlast) that a block could send: segments spread over contexts, their points interleaved."""
    beats = []
    for frame, segments in zip(frames, segments_by_frame):
        queues = [collections.deque() for _ in range(contexts)]
        for index, (contour, points) in enumerate(segments):
            for n, (x, y) in enumerate(points):
                byte = int(frame.edges.byte[y, x])
                queues[index % contexts].append(point_half(x, y, byte >> 5 & 3, byte & 0x1F, contour, frame.bit,
                                                           index % contexts, int(n == 0), int(n == len(points) - 1)))
        halves = []
        while any(queues):
            for queue in queues:
                if queue:
                    halves.append(queue.popleft())
        for i in range(0, len(halves), 2):
            high = halves[i + 1] if i + 1 < len(halves) else 0
            beats.append((high << 64 | halves[i], 0))
        beats.extend((beat, 0) for beat in frame.gauge_beats())
        beats.append((frame.frame_end(contours=len({c for c, _ in segments})), 1))
    return beats


# RECORD CHECK

@dataclass
class ExpectedFrame:
    number: int
    points: dict          # (x, y) -> (code, field)
    seeds: set
    gauge_beats: list
    frame_end: int
    contours_low: int
    contours_high: int
    ordered: list = field(default_factory=list)   # point lists of segments that start at a seed
    climbing: set = field(default_factory=set)    # linked pixels of components that may be cut by a climb
    climbing_components: int = 0
    gauge_tiles: list = field(default_factory=list)
    crossings: int = 0                            # most crossings in a row


def expected_from_results(results):
    expected = []
    for frame in results:
        points = {(x, y): (code, f) for x, y, code, f in frame.points()}
        ys, xs = np.nonzero(frame.edges.seed)
        seeds = {(int(x), int(y)) for y, x in zip(ys, xs)}
        ys, xs = np.nonzero(frame.edges.climbing)
        climbing = {(int(x), int(y)) for y, x in zip(ys, xs)}
        expected.append(ExpectedFrame(frame.number, points, seeds, frame.gauge_beats(), frame.frame_end(),
                                      frame.edges.components, frame.seed_count(), [], climbing,
                                      frame.edges.climbing_components, [g.tile for g in frame.gauges],
                                      int(row_crossings(frame.edges.linked).max(initial=0))))
    return expected


def decode_point(half):
    return dict(first=(half >> 61) & 1, last=(half >> 60) & 1, context=(half >> 56) & 15, bit=(half >> 55) & 1,
                contour=(half >> 39) & 0xFFFF, y=(half >> 27) & 0xFFF, x=(half >> 16) & 0x7FF,
                code=(half >> 14) & 3, field=(half >> 9) & 0x1F, zero=half & 0x1FF)


def check_segments(label, frame, segments, faults):
    by_contour = collections.defaultdict(list)
    for index, (contour, points) in enumerate(segments):
        by_contour[contour].append(index)
    for contour, indices in by_contour.items():
        if not any(segments[i][1][0] in frame.seeds for i in indices):
            faults.append(f"{label}: contour {contour} has no segment that starts at a seed")
        for i in indices:
            start = segments[i][1][0]
            if start in frame.seeds:
                continue
            others = {p for j in indices if j != i for p in segments[j][1]}
            if not any((start[0] + dx, start[1] + dy) in others for dx, dy in TRAVEL):
                faults.append(f"{label}: segment at {start} starts neither at a seed nor beside its contour")
    starts = {points[0]: points for _, points in segments}
    for want in frame.ordered:
        got = starts.get(want[0])
        if got != want:
            faults.append(f"{label}: segment from seed {want[0]} is {got and got[:4]}..., expected {want[:4]}...")


def check_records(beats, expected, linkers=LINKERS):
    """Check a record stream of (data, tlast) beats against the rules and the model. Returns the faults."""
    faults = []
    position = 0

    for frame in expected:
        label = f"frame {frame.number}"
        bit = frame.number & 1
        seen = set()
        open_segments = {}
        segments = []

        # Point beats
        while position < len(beats) and (beats[position][0] >> 62) & 3 == KIND_POINT:
            data, tlast = beats[position]
            if tlast:
                faults.append(f"{label} beat {position}: tlast on a point beat")
            halves = [data & (2 ** 64 - 1), data >> 64]
            if halves[1] and (halves[1] >> 62) & 3 != KIND_POINT:
                faults.append(f"{label} beat {position}: high half is neither zero nor a point")
                halves = halves[:1]
            for half in halves:
                if half == 0:
                    continue
                point = decode_point(half)
                xy = (point["x"], point["y"])
                where = f"{label} beat {position} {xy}"
                if point["zero"] or point["bit"] != bit:
                    faults.append(f"{where}: frame bit or zero bits wrong")
                if xy not in frame.points:
                    faults.append(f"{where}: not in the linked set")
                elif frame.points[xy] != (point["code"], point["field"]):
                    faults.append(f"{where}: direction or offset differs from the edge map")
                if xy in seen:
                    faults.append(f"{where}: sent twice")
                seen.add(xy)

                context = point["context"]
                current = open_segments.get(context)
                if point["first"]:
                    if current is not None:
                        faults.append(f"{where}: context {context} opens a segment inside another")
                    current = (point["contour"], [])
                    segments.append(current)
                elif current is None:
                    faults.append(f"{where}: context {context} sends a point outside a segment")
                    current = (point["contour"], [])
                    segments.append(current)
                else:
                    px, py = current[1][-1]
                    if max(abs(px - xy[0]), abs(py - xy[1])) != 1:
                        faults.append(f"{where}: not a neighbour of the point before")
                    if current[0] != point["contour"]:
                        faults.append(f"{where}: contour number changes inside a segment")
                current[1].append(xy)
                open_segments[context] = None if point["last"] else current
            position += 1

        for context, state in open_segments.items():
            if state is not None:
                faults.append(f"{label}: context {context} leaves a segment open")

        # Frame-end beat, found after the gauge beats
        end = position + len(frame.gauge_beats)
        if end >= len(beats):
            faults.append(f"{label}: stream ends before the frame-end beat")
            return faults
        data, tlast = beats[end]
        truncations = (data >> 12) & 0xFFFF
        reported = (data >> 28) & 0xFFFF
        if (data >> 62) & 3 != KIND_FRAME_END or not tlast:
            faults.append(f"{label}: beat {end} should be the frame-end beat, with tlast")

        # Truncations only in components that climb beyond the limit, one at most for each. Beyond the crossing
        # bound a full ring may cut any trace.
        missing = set(frame.points) - seen
        anywhere = frame.crossings > crossing_bound(linkers)
        if truncations > frame.climbing_components and not anywhere:
            faults.append(f"{label}: {truncations} truncations, {frame.climbing_components} components may be cut")
        if (missing - frame.climbing and not anywhere) or (missing and not truncations):
            faults.append(f"{label}: {len(missing - frame.climbing)} linked pixels missing outside a climbing "
                          f"component, {len(missing)} in all")

        # Gauge beats: exact where no pixel of a cut component lies in the tile, else only their order
        cut_tiles = {(y >> 6) * TILES_PER_ROW + (x >> 6) for x, y in missing}
        for n, want in enumerate(frame.gauge_beats):
            data_n, tlast_n = beats[position + n]
            if frame.gauge_tiles[n] in cut_tiles:
                same = (data_n >> 52) & 0xFF == (want >> 52) & 0xFF and (data_n >> 62) & 3 == KIND_GAUGE
            else:
                same = data_n == want
            if not same or tlast_n:
                faults.append(f"{label} gauge {n}: got {data_n:032x}, expected {want:032x}")
        position = end + 1

        want = frame.frame_end & ~CONTOUR_FIELD | reported << 28
        if truncations:
            want = want & ~(0xFFFFFF << 64) | truncations << 12 | len(seen) << 64
        if data != want:
            faults.append(f"{label}: frame-end {data:032x}, expected {want:032x}")
        if not frame.contours_low <= reported <= frame.contours_high:
            faults.append(f"{label}: {reported} contours, outside {frame.contours_low} to {frame.contours_high}")
        if {contour for contour, _ in segments} != set(range(reported)):
            faults.append(f"{label}: contour numbers are not 0 to {reported - 1}")
        check_segments(label, frame, segments, faults)

    if position != len(beats):
        faults.append(f"{len(beats) - position} beats after the last expected frame")
    return faults


# VECTOR FILES

HEADER = "// generated by model/gen_cases.py from the reference model; do not edit\n"


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(HEADER)
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def read_expected(case_dir):
    frame_end = read_hex(os.path.join(case_dir, "frame_end.hex"))
    bounds = read_hex(os.path.join(case_dir, "contours.hex"))
    expected = [ExpectedFrame(n, {}, set(), [], beat, (bound >> 16) & 0xFFFF, bound & 0xFFFF,
                              climbing_components=(bound >> 32) & 0xFFFF, crossings=bound >> 48)
                for n, (beat, bound) in enumerate(zip(frame_end, bounds))]
    for word in read_hex(os.path.join(case_dir, "points.hex")):
        frame = expected[word >> 36]
        frame.points[((word >> 12) & 0xFFF, (word >> 24) & 0xFFF)] = ((word >> 8) & 3, word & 0x1F)
    for word in read_hex(os.path.join(case_dir, "edges.hex")):
        xy = ((word >> 16) & 0xFFF, (word >> 28) & 0xFFF)
        if (word >> 8) & 2:
            expected[word >> 40].seeds.add(xy)
        if (word >> 8) & 8:
            expected[word >> 40].climbing.add(xy)

    order_path = os.path.join(case_dir, "order.hex")
    segments = collections.defaultdict(list)
    for word in read_hex(order_path) if os.path.exists(order_path) else []:
        segments[(word >> 52, (word >> 36) & 0xFFFF)].append(((word >> 12) & 0xFFF, (word >> 24) & 0xFFF))
    for (_, number), points in sorted(segments.items()):
        expected[number].ordered.append(points)

    # Gauge results are listed frame by frame, as many as each frame accepted
    gauges = read_hex(os.path.join(case_dir, "gauge_results.hex"))
    words = read_hex(os.path.join(case_dir, "gauges.hex"))
    lists = split_gauge_lists([(word & (2 ** 64 - 1), word >> 64) for word in words])
    for frame, words in zip(expected, lists):
        accepted = (frame.frame_end >> 96) & 0x1FF
        frame.gauge_beats, gauges = gauges[:accepted], gauges[accepted:]
        frame.gauge_tiles = [gauge.tile for gauge in accept_gauges(words)[0]]
    return expected


def run_case(case_dir):
    beats = [Beat(word & (2 ** 128 - 1), (word >> 128) & 1, (word >> 129) & 3)
             for word in read_hex(os.path.join(case_dir, "pixels.hex"))]
    gauges = [(word & (2 ** 64 - 1), word >> 64) for word in read_hex(os.path.join(case_dir, "gauges.hex"))]
    configs = [(word >> 32, (word >> 16) & 0xFFFF, word & 0xFFFF)
               for word in read_hex(os.path.join(case_dir, "config.hex"))]
    return run_model(beats, gauges, configs)


# SELF TEST

def formula_faults(rng):
    """Compare the array code with the interface formulas, written out pixel by pixel."""
    faults = []
    for a in range(0, 260, 3):
        for b in range(0, 260, 7):
            want = FLAT_PEAK
            if a + b:
                magnitude = ((16 * abs(a - b)) // (a + b) + 1) >> 1
                want = (magnitude if a >= b else -magnitude) & 0x1F
            if int(offset_field(np.int64(a), np.int64(b))) != want:
                faults.append(f"offset of a={a}, b={b}")

    height = 12
    pixels = rng.randint(0, 4096, size=(height, WIDTH)).astype(np.int64)
    pixels[:, 900:1000] //= 16
    edges = detect_edges(pixels, 900, 2000)
    for _ in range(300):
        x, y = rng.randint(3, WIDTH - 3), rng.randint(3, height - 3)
        window = [[int(pixels[y + i, x + j]) for j in range(-2, 3)] for i in range(-2, 3)]
        gx = sum(SMOOTH[i] * DERIVATIVE[j] * window[i][j] for i in range(5) for j in range(5)) >> 6
        gy = sum(DERIVATIVE[i] * SMOOTH[j] * window[i][j] for i in range(5) for j in range(5)) >> 6
        if (gx, gy) != (edges.gx[y, x], edges.gy[y, x]):
            faults.append(f"gradient at ({x}, {y})")
        if y > height - 4:
            continue
        ax, ay = abs(gx), abs(gy)
        code = 0 if 256 * ay < 106 * ax else 2 if 256 * ay > 618 * ax else 3 if gx * gy < 0 else 1
        centre = edges.magnitude[y, x]
        minus = edges.magnitude[y + NEIGHBOUR_MINUS[code][1], x + NEIGHBOUR_MINUS[code][0]]
        plus = edges.magnitude[y + NEIGHBOUR_PLUS[code][1], x + NEIGHBOUR_PLUS[code][0]]
        edge = centre >= minus and centre >= plus and centre >= 900
        if edge != edges.edge[y, x] or (edge and int(edges.byte[y, x]) >> 5 != code):
            faults.append(f"suppression or direction at ({x}, {y})")
    return faults


def self_test():
    rng = np.random.RandomState(7)
    faults = formula_faults(rng)
    if faults:
        print("self-test: the model departs from the formulas:", *faults[:5], sep="\n  ")
        return 1

    pixels = np.full((24, WIDTH), 300, dtype=np.int64)
    pixels[:, 100:] = 2300
    pixels[10:, 400:410] = 3800
    pixels[12, 600:1200] = 1500
    pixels += rng.randint(0, 8, size=pixels.shape)
    beats = [Beat(d, int(i % 256 == 255), int(i == 0) | 2 * int(i == len(pixels) * 256 - 1))
             for i, d in enumerate(pixels_to_beats(pixels))]
    gauges = [(gauge_word(100, 12, 0), 0), (gauge_word(405, 20, 0), 0), (gauge_word(900, 12, 2), 1)]
    results, _ = run_model(beats, gauges, [(200, 600, 16)])
    expected = expected_from_results(results)
    segments = link_sequential(results[0].edges)
    expected[0].ordered = [segments[0][1]]
    good = legal_records(results, [segments])
    faults = check_records(good, expected)
    if faults:
        print("self-test: a legal stream fails:", *faults[:5], sep="\n  ")
        return 1

    # Each change must be caught
    low = good[0][0] & (2 ** 64 - 1)
    high = good[0][0] >> 64
    swapped = list(good)
    later = next(i for i in range(1, len(good)) if (good[i][0] >> 56) & 15 == (low >> 56) & 15)
    swapped[0] = (good[0][0] & ~(2 ** 64 - 1) | good[later][0] & (2 ** 64 - 1), 0)
    swapped[later] = (good[later][0] & ~(2 ** 64 - 1) | low, 0)
    changes = {
        "dropped point": [(high, 0)] + good[1:],
        "point twice": [(low | low << 64, 0)] + good[1:],
        "offset changed": [(good[0][0] ^ 1 << 9, 0)] + good[1:],
        "last flag moved": [(good[0][0] ^ 1 << 60, 0)] + good[1:],
        "order inside a context": swapped,
        "contour number changed": [(good[0][0] ^ 1 << 39, 0)] + good[1:],
        "gauges swapped": good[:-4] + [good[-3], good[-4]] + good[-2:],
        "gauge count changed": good[:-4] + [(good[-4][0] + (1 << 39), 0)] + good[-3:],
        "tlast missing": good[:-1] + [(good[-1][0], 0)],
        "points after gauges": good[1:-4] + [good[0]] + good[-4:],
        "frame-end points changed": good[:-1] + [(good[-1][0] + (1 << 64), 1)],
    }
    missed = [name for name, stream in changes.items() if not check_records(stream, expected)]

    # The last long segment cut in half, with one truncation reported
    longest = max(i for i in range(len(segments)) if len(segments[i][1]) >= 4)
    contour, points = segments[longest]
    cut = list(segments)
    cut[longest] = (contour, points[:len(points) // 2])
    while True:
        kept = {p for _, ps in cut for p in ps}
        orphans = [i for i, (c, ps) in enumerate(cut) if i > longest and c == contour
                   and not any((ps[0][0] + dx, ps[0][1] + dy) in kept - set(ps) for dx, dy in TRAVEL)]
        if not orphans:
            break
        del cut[orphans[0]]
    cut_stream = legal_records(results, [cut])
    end = cut_stream[-1][0] & ~(0xFFFF << 12 | 0xFFFFFF << 64)
    sent = sum(len(p) for _, p in cut)
    cut_stream[-1] = (end | 1 << 12 | sent << 64, 1)
    component = {points[0]}
    pending = [points[0]]
    while pending:
        x, y = pending.pop()
        for dx, dy in TRAVEL:
            if (x + dx, y + dy) in expected[0].points and (x + dx, y + dy) not in component:
                component.add((x + dx, y + dy))
                pending.append((x + dx, y + dy))
    marked = ExpectedFrame(**{**expected[0].__dict__, "climbing": component, "climbing_components": 1, "ordered": []})
    other = ExpectedFrame(**{**marked.__dict__, "climbing": set(expected[0].points) - component})
    crowded = ExpectedFrame(**{**expected[0].__dict__, "crossings": crossing_bound() + 1, "ordered": []})
    at_bound = ExpectedFrame(**{**crowded.__dict__, "crossings": crossing_bound()})
    for frame, what in ((marked, "in a climbing component"), (crowded, "beyond the crossing bound")):
        if check_records(cut_stream, [frame]):
            print(f"self-test: a cut {what} fails:", *check_records(cut_stream, [frame])[:5], sep="\n  ")
            return 1
    cut_changes = {
        "cut where no component climbs": (cut_stream, expected),
        "cut in another component": (cut_stream, [other]),
        "two truncations for one climbing component": (
            cut_stream[:-1] + [(cut_stream[-1][0] + (1 << 12), 1)], [marked]),
        "cut at the crossing bound": (cut_stream, [at_bound]),
    }
    missed += [name for name, (stream, frames) in cut_changes.items() if not check_records(stream, frames)]
    if missed:
        print("self-test: the check missed:", ", ".join(missed))
        return 1
    print(f"self-test: a legal stream of {len(good)} beats passes and {len(changes)} changed streams fail")
    print(f"self-test: a stream cut in a climbing component or beyond the crossing bound passes and"
          f" {len(cut_changes)} changed streams fail")
    return 0


def self_test_cases(root):
    """Check a legal stream of every case against that case's expected files."""
    names = sorted(n for n in os.listdir(root) if os.path.exists(os.path.join(root, n, "case.hex")))
    if not names:
        print(f"self-test: no cases in {root}")
        return 1
    failed = 0
    for name in names:
        case_dir = os.path.join(root, name)
        results, _ = run_case(case_dir)
        stream = legal_records(results, [link_sequential(frame.edges) for frame in results])
        faults = check_records(stream, read_expected(case_dir))
        print(f"self-test: {name}: {len(stream)} record beats, {len(faults)} faults")
        for fault in faults[:5]:
            print("  " + fault)
        failed += bool(faults)
    return 1 if failed else 0


def print_crossings(case_dirs, linkers):
    """Most crossings in a row and climbing components of every frame, against the crossing bound."""
    bound = crossing_bound(linkers)
    over = []
    print(f"{'case':20} {'frame':>5} {'rows':>5} {'crossings':>9} {'at row':>6} {'climbing':>8}")
    for case_dir in case_dirs:
        name = os.path.basename(os.path.normpath(case_dir))
        results, _ = run_case(case_dir)
        for frame in results:
            counts = row_crossings(frame.edges.linked)
            most = int(counts.max(initial=0))
            print(f"{name:20} {frame.number:5} {frame.edges.height:5} {most:9} {int(counts.argmax()):6}"
                  f" {frame.edges.climbing_components:8}")
            if most > bound:
                over.append(f"{name} {frame.number}")
    print(f"crossing bound {bound} with {linkers} linkers; frames over it: {', '.join(over) or 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="hsce reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    crossings = commands.add_parser("crossings", help="most crossings in a row of every frame of some cases")
    crossings.add_argument("case_dirs", nargs="+")
    crossings.add_argument("--linkers", type=int, default=LINKERS)
    check = commands.add_parser("check", help="check a record stream against a case's expected results")
    check.add_argument("case_dir")
    check.add_argument("records", help="one beat a line: tlast digit, then 32 hex digits of m_rec_tdata")
    test = commands.add_parser("self-test", help="show that the record check passes legal streams and fails bad ones")
    test.add_argument("--cases", help="also check a legal stream of every case in this folder")
    arguments = parser.parse_args()

    if arguments.command == "self-test":
        status = self_test()
        if arguments.cases:
            status |= self_test_cases(arguments.cases)
        return status

    if arguments.command == "crossings":
        return print_crossings(arguments.case_dirs, arguments.linkers)
    beats = [(word & (2 ** 128 - 1), word >> 128) for word in read_hex(arguments.records)]
    faults = check_records(beats, read_expected(arguments.case_dir))
    for fault in faults[:50]:
        print(fault)
    print(f"{len(faults)} faults in {len(beats)} beats")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
