#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_scorer.py: residual test vectors with words at their extremes
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import tnr_model as model

ENDS = (0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF)


def extreme_word(rng, width):
    top = 1 << (width - 1)
    return rng.choice((-top, -top + 1, -1, 0, 1, top - 1, rng.randrange(-top, top)))


def words_near(rng, base):
    """A hypothesis close to another, so that many pairs are near the limit."""
    return tuple(max(-(1 << (width - 1)), min((1 << (width - 1)) - 1,
                                              word + rng.randrange(-64, 65)))
                 for word, width in zip(base, model.WORD_WIDTH))


def hypothesis(rng, pan):
    kind = rng.randrange(4)
    if kind == 0:
        return tuple(extreme_word(rng, width) for width in model.WORD_WIDTH)
    if kind == 1:
        return tuple(rng.randrange(-(1 << (width - 1)), 1 << (width - 1))
                     for width in model.WORD_WIDTH)
    # the list's pan, exact or disturbed, for which a share of the pairs fit
    tilt = (0, 0) if rng.random() < 0.5 else (rng.randrange(-64, 64), rng.randrange(-64, 64))
    words = (1 << 22, 0, pan[0] << 12, 0, 1 << 22, pan[1] << 12) + tilt
    return words if kind == 2 else words_near(rng, words)


def pair_list(rng, count, pan):
    """Pairs on a pan in 1/16 samples, with noise and outliers."""
    pairs = []
    for _ in range(count):
        if rng.random() < 0.2:
            pairs.append(tuple(rng.choice(ENDS) for _ in range(4)))
            continue
        sx, sy = rng.randrange(1 << 16), rng.randrange(1 << 16)
        spread = rng.choice((0, 2, 16, 300))
        dx = sx + pan[0] + rng.randrange(-spread, spread + 1)
        dy = sy + pan[1] + rng.randrange(-spread, spread + 1)
        pairs.append((sx, sy, max(0, min(0xFFFF, dx)), max(0, min(0xFFFF, dy))))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--lists", type=int, default=40)
    arguments = parser.parse_args()
    rng = random.Random(4049)

    with open(arguments.output, "w") as out:
        for number in range(arguments.lists):
            count = 512 if number == 0 else rng.randrange(4, 80)
            pan = (rng.randrange(-1024, 1024), rng.randrange(-1024, 1024))
            pairs = pair_list(rng, count, pan)
            threshold = rng.choice((0, 1, 16, 255, rng.randrange(256)))
            hypotheses = [hypothesis(rng, pan) for _ in range(rng.randrange(1, 12))]
            counts = [model.count_inliers(words, pairs, threshold) for words in hypotheses]
            best = counts.index(max(counts))
            out.write(f"list_{number} {count:x} {len(hypotheses):x} {threshold:x}\n")
            for pair in pairs:
                out.write(f"{model.pack_pair(pair):016x}\n")
            for words, inliers in zip(hypotheses, counts):
                out.write(" ".join(f"{word & 0xFFFFFFFF:x}" for word in words)
                          + f" {inliers:x}\n")
            out.write(f"{best:x} {counts[best]:x}\n")


if __name__ == "__main__":
    main()
