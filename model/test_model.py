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
