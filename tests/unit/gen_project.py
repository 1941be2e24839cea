#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_project.py: projection vectors for the tnr_project testbench
# ----------------------------------------------------------------------

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import tnr_model as model  # noqa: E402


def project(x, y, s, words):
    position = model.project(words, x, y, s)
    if position is None:
        return 0, 0, 0
    return 1, position[0], position[1]


def rotation_words(angle, scale, pan_x, pan_y, keystone_x, keystone_y):
    cos = scale * math.cos(angle)
    sin = scale * math.sin(angle)
    return [round(cos * 2 ** 22), round(-sin * 2 ** 22), round(pan_x * 2 ** 16),
            round(sin * 2 ** 22), round(cos * 2 ** 22), round(pan_y * 2 ** 16),
            round(keystone_x * 2 ** 34), round(keystone_y * 2 ** 34)]


def random_words(rng):
    words = []
    for k in range(8):
        width = 30 if k in (2, 5) else 26
        bits = rng.randint(0, width - 1)
        words.append(rng.randint(-(1 << bits), (1 << bits) - 1))
    return words


def main():
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    cases = []

    # edges of the valid w range
    for g, h, x, y in [(-3 << 20, 0, 4096, 0), (-(3 << 20) - 1, 0, 4096, 0),
                       (7 << 22, 0, 4096, 0), ((7 << 22) - 1, 0, 4096, 0),
                       ((7 << 22) - 1, -1, 4096, 1), (-(1 << 25), -(1 << 25), 8191, 8191),
                       ((1 << 25) - 1, (1 << 25) - 1, 8191, 8191)]:
        words = [(1 << 25) - 1, -(1 << 25), (1 << 29) - 1, -(1 << 25), (1 << 25) - 1,
                 -(1 << 29), g, h]
        cases.append((x, y, rng.randint(0, 1), words))

    # camera motion
    for _ in range(300):
        words = rotation_words(rng.uniform(-0.05, 0.05), rng.uniform(0.97, 1.03),
                               rng.uniform(-60, 60), rng.uniform(-60, 60),
                               rng.uniform(-2e-5, 2e-5), rng.uniform(-2e-5, 2e-5))
        for _ in range(8):
            cases.append((rng.randint(0, 4095), rng.randint(0, 4095), rng.randint(0, 1), words))

    # strong perspective, every leading-one position
    for _ in range(1500):
        words = random_words(rng)
        words[6] = rng.randint(-(1 << 25), (1 << 25) - 1)
        words[7] = rng.randint(-(1 << 25), (1 << 25) - 1)
        cases.append((rng.randint(0, 8191), rng.randint(0, 8191), rng.randint(0, 1), words))

    # any words
    for _ in range(1000):
        cases.append((rng.randint(0, 8191), rng.randint(0, 8191), rng.randint(0, 1),
                      random_words(rng)))

    with open(sys.argv[1], "w") as out:
        for x, y, s, words in cases:
            ok, xq, yq = project(x, y, s, words)
            fields = [x, y, s] + [word & 0xFFFFFFFF for word in words]
            fields += [ok, xq & 0xFFFFFFF, yq & 0xFFFFFFF]
            out.write(" ".join(f"{field:x}" for field in fields) + "\n")


if __name__ == "__main__":
    main()
