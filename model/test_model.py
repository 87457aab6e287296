import math
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dof_model
import engine_cases
import gen_cases
import gen_issue_table
import gen_ring_offsets
from cases import Case, cone_scene
from dof_model import Frame

OFFSETS = dof_model.load_ring_offsets()


def flat_frame(width, height, rings, colour=(20000, 30000, 40000), coc=0):
    planes = [[[value] * width for _ in range(height)] for value in colour]
    return Frame(width, height, rings, *planes, [[coc] * width for _ in range(height)])


def paint(frame, left, top, right, bottom, colour, coc):
    for plane, value in zip((frame.red, frame.green, frame.blue, frame.coc), (*colour, coc)):
        for y in range(top, bottom):
            for x in range(left, right):
                plane[y][x] = value


def column_frame(width, height):
    frame = flat_frame(width, height, 4)
    for y in range(height):
        for x in range(width):
            frame.red[y][x] = x
            frame.green[y][x] = y
    return frame


def plain_mean(sums):
    total = sums.fg_weight + sums.bg_weight
    channels = zip(dof_model.unpack_rgb(sums.fg_rgb), dof_model.unpack_rgb(sums.bg_rgb))
    return tuple((2 * (fg + bg) + total) // (2 * total) for fg, bg in channels)


class ReciprocalTest(unittest.TestCase):

    def test_seed_range(self):
        self.assertEqual(len(dof_model.SEED), 256)
        self.assertEqual(min(dof_model.SEED), 1025)
        self.assertEqual(max(dof_model.SEED), 2044)

    def test_flat_colour_is_exact(self):
        colours = sorted(set(list(range(0, 65536, 251)) + [1, 2, 32767, 32768, 65534, 65535]))
        for weight in range(1, 2048):
            for colour in colours:
                self.assertEqual(dof_model.quotient(colour * weight, weight), colour, (colour, weight))

    def test_error_bound(self):
        # the largest C of each residue modulo W gives the largest error for
        # that residue, so (65534 W, 65535 W] covers the worst case of each W
        rng = random.Random(7)
        worst = (0, 1, 0, 0)
        for weight in range(1, 2048):
            colours = list(range(65534 * weight + 1, 65535 * weight + 1))
            colours += [rng.randint(0, 65535 * weight) for _ in range(16)]
            for colour in colours:
                error = abs(dof_model.quotient(colour, weight) * weight - colour)
                if error * worst[1] > worst[0] * weight:
                    worst = (error, weight, colour, weight)
        error, weight, colour, _ = worst
        self.assertLessEqual(
            100 * error, 84 * weight,
            "Q differs from C/W by %.4f at W = %d, C = %d" % (error / weight, weight, colour))


class RingOffsetTest(unittest.TestCase):

    def test_table_matches_generator(self):
        with tempfile.TemporaryDirectory() as directory:
            path = os.path.join(directory, "ring_offsets.csv")
            gen_ring_offsets.write_table(path)
            with open(path) as fresh, open(dof_model.RING_OFFSETS_CSV) as committed:
                self.assertEqual(fresh.read(), committed.read())

    def test_offsets_within_reach(self):
        self.assertEqual(sorted(OFFSETS), [(r, k) for r in (0, 1) for k in range(1, 5)])
        for (rotation, ring), offsets in OFFSETS.items():
            self.assertEqual(len(offsets), 8 * ring)
            for dx, dy in offsets:
                self.assertLessEqual(abs(dx), 8)
                self.assertLessEqual(abs(dy), 8)
                self.assertLessEqual(abs(math.hypot(dx, dy) - 2 * ring), math.sqrt(0.5), (rotation, ring, dx, dy))

    def test_sample_counts(self):
        self.assertEqual([dof_model.sample_count(n) for n in range(5)], [1, 9, 25, 49, 81])
        self.assertEqual(list(dof_model.KFACTOR[1:]), [round(4096 / dof_model.sample_count(m)) for m in range(1, 5)])

    def test_issue_cycles(self):
        # the plan's throughput table
        table = {1: [1, 9, 25, 49, 81], 2: [1, 5, 13, 25, 41], 3: [1, 3, 9, 17, 27], 4: [1, 3, 7, 13, 21]}
        for lanes, counts in table.items():
            self.assertEqual([dof_model.issue_cycles(n, lanes) for n in range(5)], counts, lanes)


class WindowTest(unittest.TestCase):

    def test_window_columns(self):
        width = 384
        core = width // 8
        for stripe in range(8):
            columns = dof_model.window_columns(width, stripe)
            self.assertEqual(len(columns), core + 16)
            for u, column in enumerate(columns):
                self.assertEqual(column, min(max(stripe * core - 8 + u, 0), width - 1))
        self.assertEqual(dof_model.window_columns(width, 0)[:9], [0] * 9)
        self.assertEqual(dof_model.window_columns(width, 7)[-9:], [width - 1] * 9)
        for stripe in range(7):
            right = dof_model.window_columns(width, stripe)[-16:]
            left = dof_model.window_columns(width, stripe + 1)[:16]
            self.assertEqual(right, left)

    def test_stripe_stream(self):
        frame = column_frame(256, 16)
        for stripe in (0, 3, 7):
            words = dof_model.stripe_stream(frame, stripe)
            columns = dof_model.window_columns(256, stripe)
            self.assertEqual(len(words), len(columns) * 16)
            self.assertEqual([i for i, word in enumerate(words) if word[1]], [0])
            self.assertEqual([i for i, word in enumerate(words) if word[2]],
                             [len(columns) * (row + 1) - 1 for row in range(16)])
            self.assertEqual([i for i, word in enumerate(words) if word[3]], [len(words) - 1])
            for index, word in enumerate(words):
                row, u = divmod(index, len(columns))
                self.assertEqual(word[0], dof_model.input_word(frame, columns[u], row))

    def test_vertical_clamp(self):
        # replicating the edge rows eight times must not change any pixel
        rng = random.Random(11)
        frame = flat_frame(256, 16, 4)
        for y in range(16):
            for x in range(256):
                frame.red[y][x] = rng.randint(0, 65535)
                frame.coc[y][x] = rng.randint(-200, 200)
        rows = [0] * 8 + list(range(16)) + [15] * 8
        padded = Frame(256, 32, 4, *[[list(plane[y]) for y in rows] for plane in frame[3:]])
        for stripe in (0, 5):
            short = dof_model.run_stripe(frame, stripe, OFFSETS)
            tall = dof_model.run_stripe(padded, stripe, OFFSETS)
            core = 256 // 8
            self.assertEqual(short, [pixel._replace(y=pixel.y - 8) for pixel in tall[8 * core:24 * core]])


class TileTest(unittest.TestCase):

    def test_ring_count(self):
        self.assertEqual([dof_model.ring_count(m, 4) for m in (0, 16, 17, 48, 49, 112, 113, 32768)],
                         [0, 0, 1, 1, 2, 3, 4, 4])
        self.assertEqual(dof_model.ring_count(200, 2), 2)
        self.assertEqual(dof_model.ring_count(200, 0), 0)

    def test_tile_neighbourhood(self):
        frame = flat_frame(256, 48, 7)
        frame.coc[22][60] = -128
        window = dof_model.StripeWindow(frame, 1)
        # frame column 60 of stripe 1 is window column 36, tile column 2
        for t, row in enumerate(window.tile_rings):
            for column, count in enumerate(row):
                near = 3 <= t <= 7 and 1 <= column <= 2
                self.assertEqual(count, 4 if near else 0, (t, column))

    def test_row_cycles(self):
        # core columns 8 to 31 lie in tile columns 1 and 2, which take four rings in tile rows 3 to 7,
        # and rows 12 to 31 are more than eight rows from either edge
        frame = flat_frame(256, 48, 7)
        frame.coc[22][60] = -128
        tables = gen_issue_table.build(gen_issue_table.load_offsets(dof_model.RING_OFFSETS_CSV))
        rows = gen_cases.row_cycles(frame, 1, tables, 3)
        for y, cycles in enumerate(rows):
            expected = 8 + 24 * 27 if 12 <= y < 32 else 32
            self.assertEqual(cycles, expected, y)

        # next to the top and bottom edges, samples that clamp onto one row take a cycle each
        frame = flat_frame(256, 16, 4, coc=128)
        rows = gen_cases.row_cycles(frame, 1, tables, 3)
        self.assertGreater(rows[0], 32 * 27)
        self.assertGreater(rows[15], 32 * 27)
        self.assertGreaterEqual(min(rows), 32 * 27)

    def test_tile_columns_case(self):
        frame = engine_cases.tile_columns_frame()
        for stripe in range(dof_model.STRIPES):
            window = dof_model.StripeWindow(frame, stripe)
            self.assertEqual(window.tile_rings, [[2, 2, 2, 1, 1, 1, 2, 2, 2, 1, 3, 3, 3, 0]] * 4, stripe)

        # each tile column left with the count of the last one loses samples that reach a pixel
        window = dof_model.StripeWindow(frame, 1)
        counts = window.tile_rings
        tile = dof_model.TILE_WIDTH
        for column in range(len(counts[0]) - 1):
            window.tile_rings = [row[:column] + row[-1:] + row[column + 1:] for row in counts]
            pixels = [(u - dof_model.HALO, y) for y in range(frame.height)
                      for u in range(max(column * tile, dof_model.HALO), (column + 1) * tile)]
            sums = (window.pixel_sums(OFFSETS, x, y) for x, y in pixels)
            self.assertTrue(any(dof_model.blend(tiled) != dof_model.blend(full) for tiled, full in sums), column)


class CoverageTest(unittest.TestCase):

    def test_design_review_case(self):
        background = (10000, 20000, 30000)
        foreground = (60000, 5000, 0)
        frame = flat_frame(256, 32, 4, background, 0)
        paint(frame, 48, 0, 256, 32, foreground, -128)
        window = dof_model.StripeWindow(frame, 1)
        tiled, full = window.pixel_sums(OFFSETS, 15, 16)
        self.assertEqual(tiled, full)

        alpha = dof_model.coverage(full)
        sys.stdout.write("\ndesign review case: coverage a = %d/65536 = %.4f\n" % (alpha, alpha / 65536))
        self.assertEqual(alpha % (16 * 51), 0)
        self.assertTrue(0 < alpha < 65536)

        output = dof_model.blend(full)
        expected = tuple((alpha * f + (65536 - alpha) * b + 32768) >> 16 for f, b in zip(foreground, background))
        self.assertEqual(output, expected)
        mean = plain_mean(full)
        for channel in range(3):
            self.assertGreater(abs(output[channel] - mean[channel]), 1000, (output, mean))

    def test_far_object_leaves_output(self):
        frame = flat_frame(256, 32, 4, (10000, 20000, 30000), 0)
        paint(frame, 45, 12, 49, 20, (50000, 50000, 5000), -32)
        far = Frame(*frame[:3], *[[list(row) for row in plane] for plane in frame[3:]])
        paint(far, 56, 16, 60, 20, (0, 60000, 60000), -128)

        near_window = dof_model.StripeWindow(frame, 1)
        far_window = dof_model.StripeWindow(far, 1)
        self.assertEqual(near_window.tile_rings[4][1], 1)
        self.assertEqual(far_window.tile_rings[4][1], 4)

        near_sums = near_window.pixel_sums(OFFSETS, 12, 16)[0]
        far_sums = far_window.pixel_sums(OFFSETS, 12, 16)[0]
        self.assertEqual(near_sums.fg_cover, 3 * 16 * 455)
        self.assertEqual(far_sums, near_sums)

        near_out = dof_model.run_stripe(frame, 1, OFFSETS)
        far_out = dof_model.run_stripe(far, 1, OFFSETS)
        for before, after in zip(near_out, far_out):
            if after.x + 32 < 48 and 8 <= after.y < 24:
                self.assertEqual(before, after)

    def test_cone_apex_passes_full_coverage(self):
        frame = cone_scene(21, 256, 16, 4, [(168, 5), (184, 10)])
        window = dof_model.StripeWindow(frame, 5)
        for x, y in ((8, 5), (24, 10)):
            _, full = window.pixel_sums(OFFSETS, x, y)
            self.assertGreater(full.fg_cover, 65536)
            self.assertEqual(dof_model.coverage(full), 65536)


class FrameOrderTest(unittest.TestCase):

    def test_engine_positions(self):
        frame = column_frame(384, 20)
        outputs = dof_model.run_engine(frame, OFFSETS)
        core = 384 // 8
        seen = set()
        for stripe, pixels in enumerate(outputs):
            self.assertEqual([(p.y, p.x) for p in pixels], [(y, x) for y in range(20) for x in range(core)])
            for pixel in pixels:
                column = dof_model.frame_column(frame, stripe, pixel.x)
                self.assertEqual((pixel.red, pixel.green), (column, pixel.y))
                seen.add((column, pixel.y))
        self.assertEqual(len(seen), 384 * 20)

    def test_case_files(self):
        frames = [column_frame(256, 16), column_frame(384, 20)]
        frames[1] = frames[1]._replace(rings=2)
        case = Case("order", frames, 2, True)
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.generate(case, directory, OFFSETS)

            def read(name):
                with open(os.path.join(directory, name)) as handle:
                    return [line.strip() for line in handle]

            self.assertEqual([int(v, 16) for v in read("case.hex")], [2, 256, 16, 4, 384, 20, 2])
            inputs = read("engine_in.hex")
            self.assertEqual(len(inputs), 256 * 16 + 384 * 20)
            self.assertTrue(all(len(word) == 16 for word in inputs))
            self.assertEqual(int(inputs[256 * 16 + 384 + 5], 16), dof_model.input_word(frames[1], 5, 1))

            for stripe in range(8):
                words = [int(word, 16) for word in read("engine_out_s%d.hex" % stripe)]
                expected = []
                for frame in frames:
                    core = frame.width // 8
                    expected += [(stripe * core + x, y) for y in range(frame.height) for x in range(core)]
                self.assertEqual([((w >> 48) & 0xFFF, w >> 60) for w in words], expected)
                self.assertEqual([w & 0xFFFF for w in words], [column for column, _ in expected])

            stripe_in = [int(word, 16) for word in read("stripe_in.hex")]
            self.assertEqual(len(stripe_in), 48 * 16 + 64 * 20)
            self.assertEqual([i for i, w in enumerate(stripe_in) if w >> 64 & 1], [0, 48 * 16])
            self.assertEqual([i for i, w in enumerate(stripe_in) if w >> 66 & 1], [48 * 16 - 1, len(stripe_in) - 1])
            self.assertEqual(sum(w >> 65 & 1 for w in stripe_in), 16 + 20)

            stripe_cycles = [int(word, 16) for word in read("stripe_cycles.hex")]
            self.assertEqual(stripe_cycles, [32] * 16 + [48] * 20)

            stripe_out = [int(word, 16) for word in read("stripe_out.hex")]
            expected = [(x, y) for y in range(16) for x in range(32)] + [(x, y) for y in range(20) for x in range(48)]
            self.assertEqual([((w >> 48) & 0x1FF, (w >> 57) & 0xFFF) for w in stripe_out], expected)
            self.assertEqual([i for i, w in enumerate(stripe_out) if w >> 69 & 1], [32 * 16 - 1, len(stripe_out) - 1])
            self.assertEqual(max(stripe_out) >> 70, 0)


if __name__ == "__main__":
    unittest.main()
