#!/usr/bin/env python3
import csv
import os
from collections import namedtuple

HERE = os.path.dirname(os.path.abspath(__file__))
RING_OFFSETS_CSV = os.path.join(HERE, "ring_offsets.csv")

STRIPES = 8
HALO = 8
TILE_WIDTH = 16
TILE_HEIGHT = 4
MAX_RINGS = 4

FR_BITS = 27
FW_BITS = 11
FC_BITS = 20
BR_BITS = 27
BW_BITS = 11

KFACTOR = (0, 455, 164, 84, 51)
SEED = tuple(((1 << 21) + 512 + 2 * i + 1) // (1024 + 4 * i + 2) for i in range(256))

# colour sums are kept as one integer with R, G and B in 32-bit lanes, so
# a single multiply-add serves all three channels
LANE = 32
LANE_MASK = (1 << LANE) - 1

Frame = namedtuple("Frame", "width height rings red green blue coc")
Sums = namedtuple("Sums", "fg_rgb fg_weight fg_cover bg_rgb bg_weight")
Pixel = namedtuple("Pixel", "x y red green blue")


def clamp(value, low, high):
    return min(max(value, low), high)


def ring_limit(rings):
    return min(rings, MAX_RINGS)


def ring_count(magnitude, limit):
    return min(limit, MAX_RINGS, (magnitude + 15) >> 5)


def sample_count(rings):
    return 1 + 4 * rings * (rings + 1)


def issue_cycles(rings, lanes=3):
    return -(-sample_count(rings) // lanes)


def load_ring_offsets(path=RING_OFFSETS_CSV):
    table = {}
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        key = (int(row["rotation"]), int(row["ring"]))
        table.setdefault(key, []).append((int(row["index"]), int(row["dx"]), int(row["dy"])))
    offsets = {}
    for key, entries in table.items():
        entries.sort()
        assert [entry[0] for entry in entries] == list(range(8 * key[1])), key
        offsets[key] = [(dx, dy) for _, dx, dy in entries]
    return offsets


def pack_rgb(red, green, blue):
    return red | (green << LANE) | (blue << (2 * LANE))


def unpack_rgb(value):
    return (value & LANE_MASK, (value >> LANE) & LANE_MASK, value >> (2 * LANE))


# frame and stripe geometry

def check_size(width, height):
    assert width % 128 == 0 and 256 <= width <= 3840, width
    assert height % 4 == 0 and 16 <= height <= 2160, height


def stripe_width(width):
    return width // STRIPES


def window_width(width):
    return stripe_width(width) + 2 * HALO


def window_columns(width, stripe):
    first = stripe * stripe_width(width) - HALO
    return [clamp(first + u, 0, width - 1) for u in range(window_width(width))]


def window_rows(plane, width, stripe):
    columns = window_columns(width, stripe)
    return [[row[c] for c in columns] for row in plane]


# tiles

def tile_magnitudes(coc_window):
    height = len(coc_window)
    width = len(coc_window[0])
    assert height % TILE_HEIGHT == 0 and width % TILE_WIDTH == 0
    tiles = []
    for top in range(0, height, TILE_HEIGHT):
        tile_row = []
        for left in range(0, width, TILE_WIDTH):
            values = [v for row in coc_window[top:top + TILE_HEIGHT] for v in row[left:left + TILE_WIDTH]]
            tile_row.append(max(-min(values), max(values)))
        tiles.append(tile_row)
    return tiles


def tile_ring_counts(coc_window, limit):
    magnitudes = tile_magnitudes(coc_window)
    rows = len(magnitudes)
    columns = len(magnitudes[0])
    counts = []
    for t in range(rows):
        count_row = []
        for column in range(columns):
            largest = max(
                magnitudes[i][j]
                for i in range(max(t - 2, 0), min(t + 2, rows - 1) + 1)
                for j in range(max(column - 1, 0), min(column + 1, columns - 1) + 1)
            )
            count_row.append(ring_count(largest, limit))
        counts.append(count_row)
    return counts


# normalizer

def leading_zeros11(value):
    assert 1 <= value < 1 << 11, value
    return 11 - value.bit_length()


def reciprocal(weight):
    shift = leading_zeros11(weight)
    normal = weight << shift
    seed = SEED[(normal >> 2) & 255]
    error = (1 << 22) - normal * seed
    assert error > 0
    recip = (seed * error) >> 12
    assert recip < 1 << 20
    return recip, shift


def quotient(colour, weight):
    recip, shift = reciprocal(weight)
    return min(65535, (colour * recip + (1 << (29 - shift))) >> (30 - shift))


def blend_channel(fg_colour, fg_weight, bg_colour, bg_weight, coverage):
    bg_quotient = quotient(bg_colour, bg_weight)
    fg_quotient = quotient(fg_colour, fg_weight) if fg_weight > 0 else 0
    return (coverage * fg_quotient + (65536 - coverage) * bg_quotient + 32768) >> 16


def coverage(sums):
    return min(sums.fg_cover, 65536)


def blend(sums):
    check_widths(sums)
    alpha = coverage(sums)
    fg = unpack_rgb(sums.fg_rgb)
    bg = unpack_rgb(sums.bg_rgb)
    return tuple(blend_channel(fg[i], sums.fg_weight, bg[i], sums.bg_weight, alpha) for i in range(3))


def check_widths(sums):
    for channel in unpack_rgb(sums.fg_rgb):
        assert channel < 1 << FR_BITS, sums
    for channel in unpack_rgb(sums.bg_rgb):
        assert channel < 1 << BR_BITS, sums
    assert sums.fg_weight < 1 << FW_BITS, sums
    assert sums.fg_cover < 1 << FC_BITS, sums
    assert 16 <= sums.bg_weight < 1 << BW_BITS, sums


# gather

class StripeWindow:
    def __init__(self, frame, stripe):
        check_size(frame.width, frame.height)
        assert 0 <= stripe < STRIPES
        self.stripe = stripe
        self.limit = ring_limit(frame.rings)
        self.height = frame.height
        self.core_width = stripe_width(frame.width)
        self.width = window_width(frame.width)
        self.coc = window_rows(frame.coc, frame.width, stripe)
        red = window_rows(frame.red, frame.width, stripe)
        green = window_rows(frame.green, frame.width, stripe)
        blue = window_rows(frame.blue, frame.width, stripe)
        self.rgb = [[pack_rgb(*channels) for channels in zip(*rows)] for rows in zip(red, green, blue)]
        self.magnitude = [[abs(v) for v in row] for row in self.coc]
        kfactor = [KFACTOR[ring_count(m, self.limit)] for m in range(32769)]
        self.kfactor = [[kfactor[m] for m in row] for row in self.magnitude]
        self.tile_rings = tile_ring_counts(self.coc, self.limit)

    def ring_rows(self, offsets, rotation, y):
        rings = []
        for k in range(1, self.limit + 1):
            samples = []
            for dx, dy in offsets[(rotation, k)]:
                row = clamp(y + dy, 0, self.height - 1)
                samples.append((dx, self.coc[row], self.magnitude[row], self.kfactor[row], self.rgb[row]))
            rings.append((32 * k - 16, samples))
        return rings

    def gather(self, rings, y, u, count):
        centre_coc = self.coc[y][u]
        centre_magnitude = self.magnitude[y][u]
        fg_rgb = fg_weight = fg_cover = 0
        bg_rgb = 16 * self.rgb[y][u]
        bg_weight = 16
        tiled = Sums(fg_rgb, fg_weight, fg_cover, bg_rgb, bg_weight)
        for ring, (start, samples) in enumerate(rings, 1):
            for dx, coc_row, magnitude_row, kfactor_row, rgb_row in samples:
                v = u + dx
                if coc_row[v] < centre_coc:
                    weight = magnitude_row[v] - start
                    if weight <= 0:
                        continue
                    if weight > 16:
                        weight = 16
                    fg_rgb += weight * rgb_row[v]
                    fg_weight += weight
                    fg_cover += weight * kfactor_row[v]
                else:
                    weight = min(magnitude_row[v], centre_magnitude) - start
                    if weight <= 0:
                        continue
                    if weight > 16:
                        weight = 16
                    bg_rgb += weight * rgb_row[v]
                    bg_weight += weight
            if ring == count:
                tiled = Sums(fg_rgb, fg_weight, fg_cover, bg_rgb, bg_weight)
        return tiled, Sums(fg_rgb, fg_weight, fg_cover, bg_rgb, bg_weight)

    def pixel_sums(self, offsets, x, y):
        u = x + HALO
        rings = self.ring_rows(offsets, (x + y) & 1, y)
        count = self.tile_rings[y // TILE_HEIGHT][u // TILE_WIDTH]
        return self.gather(rings, y, u, count)

    def run(self, offsets):
        pixels = []
        for y in range(self.height):
            rings_by_rotation = [self.ring_rows(offsets, rotation, y) for rotation in (0, 1)]
            tile_row = self.tile_rings[y // TILE_HEIGHT]
            for x in range(self.core_width):
                u = x + HALO
                tiled, full = self.gather(rings_by_rotation[(x + y) & 1], y, u, tile_row[u // TILE_WIDTH])
                colour = blend(full)
                assert blend(tiled) == colour, (self.stripe, x, y, tiled, full)
                pixels.append(Pixel(x, y, *colour))
        return pixels


def run_stripe(frame, stripe, offsets=None):
    if offsets is None:
        offsets = load_ring_offsets()
    return StripeWindow(frame, stripe).run(offsets)


def run_engine(frame, offsets=None):
    if offsets is None:
        offsets = load_ring_offsets()
    return [run_stripe(frame, stripe, offsets) for stripe in range(STRIPES)]


def frame_column(frame, stripe, x):
    return stripe * stripe_width(frame.width) + x


# window stream of one stripe, as the splitter sends it

def stripe_stream(frame, stripe):
    columns = window_columns(frame.width, stripe)
    last_row = frame.height - 1
    last_column = len(columns) - 1
    words = []
    for y in range(frame.height):
        for u, c in enumerate(columns):
            words.append((
                input_word(frame, c, y),
                u == 0 and y == 0,
                u == last_column,
                u == last_column and y == last_row,
            ))
    return words


def input_word(frame, column, row):
    return (
        frame.red[row][column]
        | frame.green[row][column] << 16
        | frame.blue[row][column] << 32
        | (frame.coc[row][column] & 0xFFFF) << 48
    )
