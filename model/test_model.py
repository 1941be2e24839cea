#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py: properties of the reference model
# ----------------------------------------------------------------------

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tnr_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRANSLATION = os.path.join(REPOSITORY, "tests", "cases", "translation")

OFFSET = (3 * 16, -2 * 16)
TRANSLATION_WORDS = (1 << 22, 0, 3 << 16, 0, 1 << 22, -2 << 16, 0, 0)


def translated(points):
    return [(x + OFFSET[0], y + OFFSET[1]) for x, y in points]


class Solve(unittest.TestCase):

    def test_translation_exact(self):
        # Corners of a power-of-two square keep every normalization exact.
        source = [(512, 512), (1024, 512), (1024, 1024), (512, 1024)]
        words, reason = model.solve(source, translated(source))
        self.assertIsNone(reason)
        self.assertEqual(words, TRANSLATION_WORDS)

    def test_translation_close(self):
        # Other draws lose low bits in the normalizations, which must stay
        # below 1/8 sample over a 256x128 frame.
        rng = random.Random(11)
        tested = 0
        while tested < 200:
            source = [(rng.randrange(64, 4032), rng.randrange(64, 2016)) for _ in range(4)]
            if model.collinear(source, 64):
                continue
            words, reason = model.solve(source, translated(source))
            self.assertIsNone(reason)
            for x, y in ((0, 0), (255, 0), (0, 127), (255, 127)):
                xq, yq = model.project(words, x, y, 0)
                self.assertLessEqual(abs(xq - 32 * (x + 3)), 4)
                self.assertLessEqual(abs(yq - 32 * (y - 2)), 4)
            tested += 1

    def test_norm(self):
        rng = random.Random(12)
        for _ in range(1000):
            values = [rng.randrange(-(1 << 70), 1 << 70) >> rng.randrange(0, 70)
                      for _ in range(rng.randrange(1, 10))]
            if not any(values):
                continue
            result = model.norm(values)
            self.assertEqual(max(model.signed_length(value) for value in result), 31)
            self.assertTrue(all((a < 0) == (b < 0) for a, b in zip(values, result)))
        self.assertEqual(model.norm([0, 0, 0]), [0, 0, 0])
        self.assertEqual(model.norm([-1]), [-(1 << 31)])

    def test_repeated_index(self):
        points = [(100, 200), (900, 250), (100, 200), (400, 800)]
        self.assertTrue(model.collinear(points, 1))


class Projection(unittest.TestCase):

    def test_seed_table(self):
        table = [model.reciprocal_seed(i) for i in range(128)]
        self.assertEqual((table[0], table[-1]), (4080, 2052))
        self.assertEqual(table, sorted(table, reverse=True))

    def test_reciprocal(self):
        # r1 within 2^-14 of 2^16 / M, M = m / 2^23, at both ends and the
        # middle of each of the 128 seed intervals
        for i in range(128):
            for offset in (0, 1 << 15, (1 << 16) - 1):
                m = (1 << 23) + (i << 16) + offset
                p, r1 = model.reciprocal(m << 11)
                self.assertEqual(p, 34)
                self.assertLessEqual(abs(r1 * m - (1 << 39)), 1 << 25, f"seed {i}")

    def test_identity_footprint(self):
        box = model.footprint(model.IDENTITY, 1, 1, 128, 64)
        self.assertIsNone(box.reason)
        x0, x1, y0, y1 = box.luma
        self.assertEqual((x1 - x0 + 1, y1 - y0 + 1), (33, 17))


# ----------------------------------------------------------------------
# Tap window at two lanes
# ----------------------------------------------------------------------

PLANES = ((3840, 2160), (4096, 4096), (1920, 1088))


def tap_span(first, second, box):
    """Rows and words spanned by two lanes' taps, from the footprint's origin."""
    x0, _, y0, _ = box
    rows, words = [], []
    for position in (first, second):
        xa, xb, ya, yb, _, _ = model.taps(position, box)
        rows += [ya - y0, yb - y0]
        words += [(xa - x0) // 6, (xb - x0) // 6]
    return max(rows) - min(rows), max(words) - min(words)


def extreme(rng, width, near):
    """A word of the given width, near its largest magnitude if asked."""
    limit = 1 << (width - 1)
    magnitude = limit - 1 - rng.randrange(limit >> 6) if near else rng.randrange(limit)
    return magnitude if rng.random() < 0.5 else -magnitude


def corner_tile(rng, g, h, width, height):
    """A tile whose lowest corner w lies just above 0.25, or None."""
    if g == 0:
        return rng.randrange(width // 32), rng.randrange(height // 16)
    ty = rng.randrange(height // 16)
    y = 16 * ty + (15 if h < 0 else 0)
    target = (1 << 32) * rng.uniform(1.0, 1.3)
    x = (target - (1 << 34) - h * y) / g - (31 if g < 0 else 0)
    tx = int(x // 32)
    if not 0 <= tx < width // 32:
        return None
    return tx, ty


def mapped_words(g, h, tile, target, jacobian):
    """Words A to H that send the tile's first corner to target with the given slope."""
    x, y = 32 * tile[0], 16 * tile[1]
    w = 1 + (g * x + h * y) / 2 ** 34
    words = []
    for along, position in zip(jacobian, target):
        a = along[0] * w + position * g / 2 ** 34
        b = along[1] * w + position * h / 2 ** 34
        c = position * w - a * x - b * y
        words += [round(a * 2 ** 22), round(b * 2 ** 22), round(c * 2 ** 16)]
    return tuple(words) + (g, h)


def corner_extent(words, tile):
    x, y = 32 * tile[0], 16 * tile[1]
    corners = [model.project(words, x + i, y + j, 0) for i in (0, 31) for j in (0, 15)]
    if None in corners:
        return None
    return [(max(c[k] for c in corners) - min(c[k] for c in corners)) / 32 for k in (0, 1)]


def draw_tile(rng, widths):
    """A legal draw aimed at the footprint and w limits, or None."""
    width, height = rng.choice(PLANES)
    if rng.random() < 0.1:
        words = tuple(extreme(rng, n, False) for n in widths)
        return words, (rng.randrange(width // 32), rng.randrange(height // 16)), width, height

    g = 0 if rng.random() < 0.1 else extreme(rng, widths[6], rng.random() < 0.8)
    h = 0 if rng.random() < 0.2 else extreme(rng, widths[7], rng.random() < 0.5)
    tile = corner_tile(rng, g, h, width, height)
    if tile is None:
        return None

    # A row that carries the reference rows gives the largest row steps
    limit = (rng.uniform(45.0, 47.0), rng.uniform(21.0, 23.0))
    shares = (rng.random(), rng.uniform(0.9, 1.0) if rng.random() < 0.6 else rng.random())
    jacobian = [[rng.choice((-1, 1)) * extent * share / 31,
                 rng.choice((-1, 1)) * extent * (1 - share) / 15]
                for extent, share in zip(limit, shares)]
    bottom = rng.random() < 0.5
    target = (rng.uniform(-30, width + 30),
              rng.uniform(height - 25, height + 20) if bottom else rng.uniform(-20, height + 20))

    # Displacements are linear in the slope, so one rescale meets the limit
    words = mapped_words(g, h, tile, target, jacobian)
    extent = corner_extent(words, tile)
    if extent is None or 0 in extent:
        return None
    jacobian = [[value * goal / actual for value in row]
                for row, goal, actual in zip(jacobian, limit, extent)]
    words = mapped_words(g, h, tile, target, jacobian)
    if not all(model.fits(word, n) for word, n in zip(words, widths)):
        return None
    return words, tile, width, height


def lane_pairs(seed, draws, widths=model.WORD_WIDTH):
    """Tap spans of adjacent luma samples over the blended tiles of many draws."""
    rng = random.Random(seed)
    result = {"tiles": 0, "largest": (0, 0), "row_step": 0, "column_step": 0,
              "rows": 0, "words": 0, "failure": None}
    for _ in range(draws):
        drawn = draw_tile(rng, widths)
        if drawn is None:
            continue
        words, (tx, ty), width, height = drawn
        box = model.footprint(words, tx, ty, width, height)
        if box.reason:
            continue
        result["tiles"] += 1
        x0, x1, y0, y1 = box.luma
        size = (x1 - x0 + 1, y1 - y0 + 1)
        result["largest"] = tuple(max(pair) for pair in zip(result["largest"], size))
        for y in range(16 * ty, 16 * ty + 16):
            positions = [model.project(words, x, y, 0) for x in range(32 * tx, 32 * tx + 32)]
            for first, second in zip(positions, positions[1:]):
                result["column_step"] = max(result["column_step"], abs(second[0] - first[0]))
                result["row_step"] = max(result["row_step"], abs(second[1] - first[1]))
                rows, columns = tap_span(first, second, box.luma)
                result["rows"] = max(result["rows"], rows)
                result["words"] = max(result["words"], columns)
                if (rows > 2 or columns > 1) and result["failure"] is None:
                    result["failure"] = (words, (tx, ty), (width, height), y, first, second)
    return result


class TapWindow(unittest.TestCase):

    def test_two_lanes_never_split(self):
        # The split path is built for three lanes alone. Two lanes take
        # adjacent luma samples of a row, whose taps must lie within three
        # rows and two words of the footprint, for every legal tile.
        result = lane_pairs(13, 40000)
        self.assertIsNone(result["failure"])
        self.assertGreater(result["tiles"], 2000)
        self.assertEqual(result["largest"], (48, 24))


class TranslationCase(unittest.TestCase):

    def setUp(self):
        self.config = model.read_hex(os.path.join(TRANSLATION, "case.hex"))
        beats = model.read_hex(os.path.join(TRANSLATION, "pairs.hex"))
        self.pairs, _ = model.store(beats[:self.config[16]])

    def test_true_pairs_pass(self):
        self.assertEqual(len(self.pairs), 64)
        for pair in self.pairs:
            self.assertTrue(model.residual_ok(TRANSLATION_WORDS, pair, 0), pair)

    def test_fit_matches_case(self):
        result, _, matches = model.fit_registers(self.pairs, self.config)
        self.assertTrue(matches)
        self.assertEqual(result.inliers, 64)


if __name__ == "__main__":
    unittest.main()
