import random

from cases import Case, constant_field, coverage_scene, large_coc_scene, paint, smooth_colour, smooth_field, smooth_scene
from dof_model import HALO, STRIPES, TILE_WIDTH, Frame, stripe_width


def splice(width, height, rings, parts):
    # each column comes from the last part that starts at or left of it
    planes = [[[0] * width for _ in range(height)] for _ in range(4)]
    for x in range(width):
        source = [frame for first, frame in parts if first <= x][-1]
        for plane, values in zip(planes, (source.red, source.green, source.blue, source.coc)):
            for y in range(height):
                plane[y][x] = values[y][x]
    return Frame(width, height, rings, *planes)


def above_scene(seed, width, height, rings, left, right):
    # a near object in tile row 0 that tile row 2 must still see, and a two-row streak in
    # tile row 3 that only some of its tile columns see
    rng = random.Random(seed)
    red, green, blue = smooth_colour(rng, width, height)
    coc = [[0] * width for _ in range(height)]
    for plane, value in zip((red, green, blue, coc), (65535, 0, 20000, -128)):
        paint(plane, left, 0, right, 4, value)
    paint(coc, right - 16, height - 3, right - 8, height - 1, -56)
    return Frame(width, height, rings, red, green, blue, coc)


def scenes_frame():
    # Stripes 0 to 2 see exactly the image of the coverage case. Stripe 3 sees mostly the smooth scene
    # of the small case, stripe 6 the object above, and stripes 4, 5 and 7 four rings with bank
    # collisions in every row. The parts are placed so that no large CoC reaches the windows of
    # stripes 3 and 6.
    width, height, rings = 256, 16, 4
    parts = [
        (0, coverage_scene(width, height, rings)),
        (104, smooth_scene(1, width, height, rings)),
        (136, large_coc_scene(2, width, height, rings)),
        (184, above_scene(30, width, height, rings, 184, 232)),
        (232, large_coc_scene(31, width, height, rings)),
    ]
    return splice(width, height, rings, parts)


def uneven_frames():
    # Frame 0 gives stripe 2 four rings from row 4 on, through a large CoC in its core columns
    # 8 to 23 and rows 12 to 15, which no other stripe's window holds. Every other pixel of
    # both frames takes two rings at most, so stripe 2 alone falls behind.
    width, height, rings = 256, 16, 4
    frames = []
    for seed in (32, 33):
        rng = random.Random(seed)
        red, green, blue = smooth_colour(rng, width, height)
        coc = smooth_field(rng, width, height, 8, -56, 56)
        frames.append(Frame(width, height, rings, red, green, blue, coc))
    large = large_coc_scene(34, width, height, rings).coc
    for y in range(12, height):
        for x in range(72, 88):
            frames[0].coc[y][x] = large[y][x]
    return frames


def tile_columns_frame():
    # 1664 is the narrowest width with 14 tile columns in each stripe window. objects in rows 4 to 11
    # of tile columns 1, 4, 7, 9 and 11 give tile columns 0 to 12 the ring counts
    # 2, 2, 2, 1, 1, 1, 2, 2, 2, 1, 3, 3, 3 and the last none, each beside background pixels, so a
    # count left from the last tile column changes the output. four rings would double the run.
    width, height, rings = 1664, 16, 4
    rng = random.Random(35)
    red, green, blue = smooth_colour(rng, width, height)
    coc = constant_field(width, height, 0)
    objects = ((1, -56), (4, -24), (7, -56), (9, -24), (11, -88))
    for stripe in range(STRIPES):
        for tile, blur in objects:
            left = stripe * stripe_width(width) - HALO + tile * TILE_WIDTH
            for plane, value in zip((red, green, blue, coc), (65535, 0, 20000, blur)):
                paint(plane, left, 4, left + TILE_WIDTH, height - 4, value)
    return Frame(width, height, rings, red, green, blue, coc)


def build_engine_cases():
    return [
        # the second frame is the second frame of the resize case
        Case("engine_scenes", [scenes_frame(), smooth_scene(14, 384, 20, 0)], None, True),
        Case("engine_uneven", uneven_frames(), None, True),
        Case("engine_tile_columns", [tile_columns_frame()], None, True),
    ]
