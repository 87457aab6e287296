import math
import random
from collections import namedtuple

from dof_model import Frame, stripe_width

# one case: a list of frames, the stripe that the partition bench replays
# (None for none) and whether the engine bench runs it
Case = namedtuple("Case", "name frames stripe engine")


# scenes

def smooth_field(rng, width, height, step, low, high):
    columns = width // step + 2
    rows = height // step + 2
    grid = [[rng.randint(low, high) for _ in range(columns)] for _ in range(rows)]
    field = []
    for y in range(height):
        gy, fy = divmod(y, step)
        row = []
        for x in range(width):
            gx, fx = divmod(x, step)
            top = grid[gy][gx] * (step - fx) + grid[gy][gx + 1] * fx
            bottom = grid[gy + 1][gx] * (step - fx) + grid[gy + 1][gx + 1] * fx
            row.append((top * (step - fy) + bottom * fy) // (step * step))
        field.append(row)
    return field


def constant_field(width, height, value):
    return [[value] * width for _ in range(height)]


def smooth_colour(rng, width, height):
    return [smooth_field(rng, width, height, 8, 0, 65535) for _ in range(3)]


def smooth_scene(seed, width, height, rings, coc_low=-160, coc_high=160):
    rng = random.Random(seed)
    red, green, blue = smooth_colour(rng, width, height)
    coc = smooth_field(rng, width, height, 8, coc_low, coc_high)
    return Frame(width, height, rings, red, green, blue, coc)


def large_coc_scene(seed, width, height, rings):
    # a magnitude of 113 or more takes four rings
    rng = random.Random(seed)
    red, green, blue = smooth_colour(rng, width, height)
    magnitude = smooth_field(rng, width, height, 8, 113, 320)
    sign = smooth_field(rng, width, height, 16, -100, 100)
    coc = [[m if s >= 0 else -m for m, s in zip(mrow, srow)] for mrow, srow in zip(magnitude, sign)]
    return Frame(width, height, rings, red, green, blue, coc)


def paint(plane, left, top, right, bottom, value):
    for y in range(top, bottom):
        for x in range(left, right):
            plane[y][x] = value


def coverage_scene(width, height, rings):
    # stripe 1 at 256 wide holds a CoC 8 px foreground object (tile 0), a far
    # object with a large CoC (tile 1) and a CoC 2 px edge across the seam
    # to stripe 2, whose tiles do not see the far object
    rng = random.Random(3)
    red, green, blue = smooth_colour(rng, width, height)
    coc = constant_field(width, height, 0)
    objects = (
        (28, 2, 36, 10, (60000, 8000, 2000), -128),
        (40, 12, 44, 16, (1000, 50000, 30000), 400),
        (60, 8, 68, 16, (5000, 5000, 60000), -32),
    )
    for left, top, right, bottom, colour, blur in objects:
        for plane, value in zip((red, green, blue), colour):
            paint(plane, left, top, right, bottom, value)
        paint(coc, left, top, right, bottom, blur)
    return Frame(width, height, rings, red, green, blue, coc)


def object_above_scene(width, height, rings):
    rng = random.Random(4)
    red, green, blue = smooth_colour(rng, width, height)
    coc = constant_field(width, height, 0)
    paint(red, 32, 0, 224, 4, 65535)
    paint(green, 32, 0, 224, 4, 0)
    paint(blue, 32, 0, 224, 4, 20000)
    paint(coc, 32, 0, 224, 4, -128)
    # below row 16, two-row streaks in the middle rows of each tile row, one every 64 columns
    # and eight wide, so that every stripe has tiles of one or two rings beside tiles of none
    for y in range(16, height):
        if y % 4 in (1, 2):
            for left in range(24, width, 64):
                paint(coc, left, y, left + 8, y + 1, -24 if left // 64 % 2 else -56)
    return Frame(width, height, rings, red, green, blue, coc)


def uneven_scene(seed, width, height, rings, busy_stripe):
    rng = random.Random(seed)
    red, green, blue = smooth_colour(rng, width, height)
    large = large_coc_scene(seed + 100, width, height, rings).coc
    left = busy_stripe * stripe_width(width)
    right = left + stripe_width(width)
    coc = [[row[x] if left <= x < right else 0 for x in range(width)] for row in large]
    # two-row streaks, 16 columns wide on every other stripe boundary, in tile rows 0 and 3, so that
    # every other stripe has a tile column with fewer rings than the one before it
    for y, first in ((1, 56), (2, 56), (height - 3, 24), (height - 2, 24)):
        for x in range(width):
            if (x - first) % 64 < 16 and not left <= x < right:
                coc[y][x] = -56
    return Frame(width, height, rings, red, green, blue, coc)


def banded_scene(seed, width, height, rings):
    # bands of 80 columns alternate between a CoC of zero and the magnitudes
    # of one to four rings, and shift by one band halfway down, so that a
    # full-width window sees every ring count
    rng = random.Random(seed)
    red, green, blue = smooth_colour(rng, width, height)
    sign = smooth_field(rng, width, height, 16, -100, 100)
    levels = (0, 24, 0, 56, 0, 88, 0, 120)
    coc = []
    for y in range(height):
        row = []
        for x in range(width):
            magnitude = levels[(x // 80 + y // 12) % len(levels)]
            row.append(magnitude if sign[y][x] >= 0 else -magnitude)
        coc.append(row)
    return Frame(width, height, rings, red, green, blue, coc)


def cone_scene(seed, width, height, rings, apexes):
    # The blur in front of each apex grows by one pixel of radius for every pixel of distance, so
    # the samples of every ring are foreground at full weight and the apex's coverage passes 1.
    rng = random.Random(seed)
    red, green, blue = smooth_colour(rng, width, height)
    coc = constant_field(width, height, 0)
    for column, row in apexes:
        for y in range(height):
            for x in range(width):
                distance = math.isqrt(256 * ((x - column) ** 2 + (y - row) ** 2))
                if distance <= 144:
                    coc[y][x] = min(coc[y][x], -(distance + 8))
    return Frame(width, height, rings, red, green, blue, coc)


# cases

def build_cases():
    return [
        Case("small", [smooth_scene(1, 256, 16, 4)], 0, True),
        Case("edges", [large_coc_scene(2, 256, 16, 4), large_coc_scene(12, 256, 24, 4)], 3, True),
        Case("coverage", [coverage_scene(256, 16, 4)], 1, True),
        Case("object_above", [object_above_scene(256, 32, 4)], None, True),
        Case("uneven", [uneven_scene(5, 256, 16, 4, 2), uneven_scene(15, 256, 16, 4, 2)], None, True),
        Case("rings", [smooth_scene(6 + i, 256, 16, rings) for i, rings in enumerate((0, 2, 4))], None, True),
        Case("sizes", [smooth_scene(9, 256, 16, 4), smooth_scene(10, 384, 20, 4)], None, True),
        Case("workload", [large_coc_scene(11, 3840, 20, 4)], None, True),
        Case("resize", [smooth_scene(13, 256, 16, 2), smooth_scene(14, 384, 20, 0)], None, True),
        # partition bench only
        Case("rings_s5", [smooth_scene(6 + i, 256, 16, rings) for i, rings in enumerate((0, 2, 4))]
             + [large_coc_scene(16, 256, 20, 3), smooth_scene(17, 256, 20, 1), smooth_scene(18, 256, 16, 7)]
             + [cone_scene(21, 256, 16, 4, [(168, 5), (184, 10)])], 5, False),
        # the last frame is still coming in when its row 19 starts, and has windows wider than 128
        Case("sizes_s7", [smooth_scene(9, 256, 16, 4), smooth_scene(10, 384, 20, 4), smooth_scene(20, 2048, 48, 1)], 7, False),
        Case("wide_s4", [banded_scene(19, 3840, 24, 4)], 4, False),
        Case("uneven_s2", [uneven_scene(5, 256, 16, 4, 2), uneven_scene(15, 256, 16, 4, 2)], 2, False),
    ]
