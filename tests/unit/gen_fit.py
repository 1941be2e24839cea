#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_fit.py: fit engine vectors from the reference model
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases
import tnr_model as model

CASES = os.path.join(REPOSITORY, "tests", "cases")


# ----------------------------------------------------------------------
# Pair lists
# ----------------------------------------------------------------------

def random_pairs(rng, count):
    return [tuple(rng.randrange(1 << 16) for _ in range(4)) for _ in range(count)]


def motion_pairs(rng, count, outliers):
    motion = gen_cases.Motion(pan=(rng.uniform(-12, 12), rng.uniform(-12, 12)),
                              degrees=rng.uniform(-3, 3), scale=rng.uniform(0.97, 1.03),
                              perspective=(rng.uniform(-4e-5, 4e-5), rng.uniform(-4e-5, 4e-5)),
                              centre=(rng.uniform(0, 512), rng.uniform(0, 256)))
    return gen_cases.motion_pairs(motion, 512, 256, count, rng, outliers=outliers)


def extreme_pairs(rng, count):
    """Coordinates at the ends of 12.4, where the products are widest."""
    ends = (0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF)
    return [tuple(rng.choice(ends) if rng.random() < 0.6 else rng.randrange(1 << 16)
                  for _ in range(4)) for _ in range(count)]


def stored_case(name):
    """Pairs and parameters of a case in tests/cases."""
    folder = os.path.join(CASES, name)
    with open(os.path.join(folder, "case.hex")) as handle:
        config = [int(line, 16) for line in handle if line.strip()]
    with open(os.path.join(folder, "pairs.hex")) as handle:
        beats = [int(line, 16) for line in handle if line.strip()]
    count, empty = config[16], config[17]
    beats = beats[:count] if not empty else []
    return {"name": name, "beats": beats, "hypotheses": config[9] & 0x3FF,
            "threshold": (config[9] >> 16) & 0xFF, "seed": config[10],
            "collinear_min": config[11] & 0xFFFF,
            "expected": {"inliers": config[20], "solved": config[21] & 0x7FF,
                         "draws": config[21] >> 16, "words": config[23:31]}}


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def fit_case(name, pairs, hypotheses, threshold, seed, collinear_min):
    return {"name": name, "beats": [model.pack_pair(pair) for pair in pairs],
            "hypotheses": hypotheses, "threshold": threshold, "seed": seed,
            "collinear_min": collinear_min}


def build(full, randoms):
    rng = random.Random(2027)
    cases = []

    # degenerate lists
    square = [(512, 512, 560, 480), (1024, 512, 1072, 480),
              (1024, 1024, 1072, 992), (512, 1024, 560, 992)]
    cases.append(fit_case("empty", [], 16, 16, 1, 64))
    cases.append(fit_case("three_pairs", square[:3], 16, 16, 1, 64))
    cases.append(fit_case("hypotheses_0", square, 0, 16, 1, 64))
    cases.append(fit_case("square_4", square, 8, 16, 0x1234, 64))
    line = [(40 * n, 24 * n, 40 * n + 48, 24 * n - 32 if n > 2 else 24 * n) for n in range(64)]
    cases.append(fit_case("collinear_64", line, 8, 16, 5, 64))
    three = [(100, 200, 130, 210), (3000, 900, 3050, 880), (1500, 2500, 1490, 2470)]
    cases.append(fit_case("duplicates_16", [three[n % 3] for n in range(16)], 8, 16, 7, 64))
    cases.append(fit_case("duplicates_area_0", [three[n % 3] for n in range(16)], 8, 16, 7, 0))
    cases.append(fit_case("threshold_0", motion_pairs(rng, 32, 0.2), 16, 0, 9, 64))

    # small fits
    for count, hypotheses in ((4, 8), (16, 8), (16, 32), (64, 16), (64, 32)):
        for seed in (1, 0xACE1, 0xDEADBEEF):
            cases.append(fit_case(f"motion_{count}_{hypotheses}_{seed:x}",
                                  motion_pairs(rng, count, 0.25), hypotheses,
                                  rng.choice((8, 16, 24)), seed, rng.choice((16, 64))))
    cases.append(fit_case("random_32", random_pairs(rng, 32), 32, 255, 3, 1))
    cases.append(fit_case("extreme_32", extreme_pairs(rng, 32), 32, 255, 11, 1))

    # cases of the project
    for name in sorted(os.listdir(CASES)):
        if os.path.exists(os.path.join(CASES, name, "case.hex")):
            case = stored_case(name)
            if full or len(case["beats"]) * case["hypotheses"] <= 64 * 64:
                cases.append(case)

    # full size
    if full:
        cases.append(fit_case("full_512_256", motion_pairs(rng, 512, 0.3), 256, 16,
                              0x2F6B19C3, 64))

    # many short fits over random and extreme lists, which reach every
    # failure of the solve
    for number in range(randoms):
        count = rng.randrange(4, 24)
        kind = rng.randrange(3)
        pairs = (random_pairs(rng, count) if kind == 0 else extreme_pairs(rng, count)
                 if kind == 1 else motion_pairs(rng, count, 0.4))
        cases.append(fit_case(f"short_{number}", pairs, rng.randrange(1, 6),
                              rng.randrange(256), rng.randrange(1, 1 << 32),
                              rng.choice((0, 1, 16, 64, 4000))))
    return cases


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def write(path, cases):
    with open(path, "w") as out:
        for case in cases:
            pairs, _ = model.store(case["beats"])
            result = model.fit(pairs, case["hypotheses"], case["threshold"], case["seed"],
                               case["collinear_min"])
            expected = case.get("expected")
            if expected and (expected["inliers"], expected["solved"], expected["draws"]) != \
                    (result.inliers, result.solved, result.draws):
                sys.exit(f"{case['name']}: the model disagrees with tests/cases")
            fields = [len(case["beats"]), case["hypotheses"], case["threshold"], case["seed"],
                      case["collinear_min"], int(result.fail), result.inliers, result.solved,
                      result.draws] + [word & 0xFFFFFFFF for word in result.words]
            out.write(f"{case['name']} " + " ".join(f"{field:x}" for field in fields) + "\n")
            for beat in case["beats"]:
                out.write(f"{beat:016x}\n")
            print(f"{case['name']:24s} pairs {len(case['beats']):3d} K {case['hypotheses']:3d}"
                  f" solved {result.solved:3d} draws {result.draws:4d} inliers {result.inliers:3d}"
                  f"{' fail' if result.fail else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--full", action="store_true", help="add the 512-pair cases")
    parser.add_argument("--randoms", type=int, default=200)
    arguments = parser.parse_args()
    write(arguments.output, build(arguments.full, arguments.randoms))


if __name__ == "__main__":
    main()
