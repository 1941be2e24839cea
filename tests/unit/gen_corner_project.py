#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_corner_project.py: corner vectors for the corner projection bench
# ----------------------------------------------------------------------

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import tnr_model as model  # noqa: E402


def corners(tx, ty):
    x, y = 32 * tx, 16 * ty
    luma = [(x, y, 0), (x + 31, y, 0), (x, y + 15, 0), (x + 31, y + 15, 0)]
    chroma = [(x, y, 1), (x + 30, y, 1), (x, y + 14, 1), (x + 30, y + 14, 1)]
    return luma + chroma


def random_word(rng, width):
    bits = rng.randint(0, width - 1)
    return rng.randint(-(1 << bits), (1 << bits) - 1)


def camera_words(rng):
    angle = rng.uniform(-0.1, 0.1)
    scale = rng.uniform(0.9, 1.1)
    cos, sin = scale * math.cos(angle), scale * math.sin(angle)
    return [round(cos * 2 ** 22), round(-sin * 2 ** 22), round(rng.uniform(-300, 300) * 2 ** 16),
            round(sin * 2 ** 22), round(cos * 2 ** 22), round(rng.uniform(-300, 300) * 2 ** 16),
            round(rng.uniform(-2e-4, 2e-4) * 2 ** 34), round(rng.uniform(-2e-4, 2e-4) * 2 ** 34)]


def main():
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    cases = []

    # extreme words at the far corner of a 4096x4096 plane
    high = [(1 << 25) - 1, -(1 << 25), (1 << 29) - 1, -(1 << 25), (1 << 25) - 1, -(1 << 29)]
    low = [-(1 << 25), (1 << 25) - 1, -(1 << 29), (1 << 25) - 1, -(1 << 25), (1 << 29) - 1]
    for g, h in [(0, 0), (-(1 << 23), 0), ((7 << 22) // 4096, 0), ((1 << 25) - 1, (1 << 25) - 1),
                 (-(1 << 25), -(1 << 25)), (-(1 << 21), -(1 << 21))]:
        cases.append((high + [g, h], 127, 255))
        cases.append((low + [g, h], 127, 255))

    # camera motion, perspective and any words
    for _ in range(400):
        cases.append((camera_words(rng), rng.randint(0, 127), rng.randint(0, 255)))
    for _ in range(400):
        words = [random_word(rng, width) for width in model.WORD_WIDTH]
        cases.append((words, rng.randint(0, 127), rng.randint(0, 255)))

    for words, _, _ in cases:
        assert all(model.fits(word, width) for word, width in zip(words, model.WORD_WIDTH)), words
    with open(sys.argv[1], "w") as out:
        out.write(f"{len(cases):08x}\n")
        for words, tx, ty in cases:
            fields = [word & 0xFFFFFFFF for word in words] + [tx, ty]
            for x, y, s in corners(tx, ty):
                position = model.project(words, x, y, s)
                if position is None:
                    fields += [0, 0, 0]
                else:
                    fields += [1, position[0] & 0xFFFFFFF, position[1] & 0xFFFFFFF]
            out.write("".join(f"{value:08x}\n" for value in fields))


if __name__ == "__main__":
    main()
