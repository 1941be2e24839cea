#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py: test inputs and expected outputs for tnr
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import sys
import time
from dataclasses import dataclass, field

import tnr_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

EVENT_DONE = 1 << 0
EVENT_FIT_FAIL = 1 << 1
EVENT_LIST_OVERFLOW = 1 << 5

PAGE = 4096


# ----------------------------------------------------------------------
# Camera motion
# ----------------------------------------------------------------------

@dataclass
class Motion:
    """Map from current to reference positions, in samples."""
    pan: tuple = (0.0, 0.0)
    degrees: float = 0.0
    scale: float = 1.0
    perspective: tuple = (0.0, 0.0)
    centre: tuple = (0.0, 0.0)

    def matrix(self):
        cosine = self.scale * math.cos(math.radians(self.degrees))
        sine = self.scale * math.sin(math.radians(self.degrees))
        cx, cy = self.centre
        c = cx + self.pan[0] - cosine * cx + sine * cy
        f = cy + self.pan[1] - sine * cx - cosine * cy
        return (cosine, -sine, c, sine, cosine, f) + self.perspective

    def apply(self, x, y):
        a, b, c, d, e, f, g, h = self.matrix()
        w = g * x + h * y + 1.0
        return (a * x + b * y + c) / w, (d * x + e * y + f) / w


@dataclass
class Projective(Motion):
    """Map given by its eight coefficients, A to H."""
    coefficients: tuple = (1.0, 0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0)

    def matrix(self):
        return self.coefficients


# ----------------------------------------------------------------------
# Synthetic scene
# ----------------------------------------------------------------------

def lattice(ix, iy, salt):
    value = (ix * 0x27D4EB2D ^ iy * 0x165667B1 ^ salt * 0x9E3779B1) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    value = (value * 0x297A2D39) & 0xFFFFFFFF
    value ^= value >> 15
    return value & 0x3FF


def value_noise(x, y, period, salt):
    gx, gy = x / period, y / period
    ix, iy = math.floor(gx), math.floor(gy)
    fx, fy = gx - ix, gy - iy
    fx, fy = fx * fx * (3 - 2 * fx), fy * fy * (3 - 2 * fy)
    top = lattice(ix, iy, salt) * (1 - fx) + lattice(ix + 1, iy, salt) * fx
    bottom = lattice(ix, iy + 1, salt) * (1 - fx) + lattice(ix + 1, iy + 1, salt) * fx
    return top * (1 - fy) + bottom * fy


def scene_luma(x, y):
    value = (90 + 0.45 * value_noise(x, y, 48, 1) + 0.25 * value_noise(x, y, 12, 2)
             + 0.08 * value_noise(x, y, 6, 3))
    # a few hard edges so that misregistration shows
    if (math.floor(x / 40) + math.floor(y / 28)) % 5 == 0:
        value += 110
    return value


def scene_chroma(x, y, component):
    salt = 10 + 4 * component
    return (512 + 0.30 * (value_noise(x, y, 24, salt) - 512)
            + 0.10 * (value_noise(x, y, 6, salt + 1) - 512))


def sample(value, rng, noise):
    return min(max(round(value) + rng.randint(-noise, noise) + rng.randint(-noise, noise), 0), 1023)


@dataclass
class Scene:
    """Reference and current planes of one frame pair."""
    width: int
    height: int
    motion: Motion
    mover: tuple = None
    mover_shift: tuple = (7.0, 4.0)
    noise: int = 3
    seed: int = 1

    def inside_mover(self, x, y):
        if not self.mover:
            return False
        x0, y0, x1, y1 = self.mover
        return x0 <= x < x1 and y0 <= y < y1

    def current_position(self, x, y):
        rx, ry = self.motion.apply(x, y)
        if self.inside_mover(x, y):
            rx, ry = rx + self.mover_shift[0], ry + self.mover_shift[1]
        return rx, ry

    def planes(self):
        rng = random.Random(self.seed)
        ref_luma = [[sample(scene_luma(x, y), rng, self.noise) for x in range(self.width)]
                    for y in range(self.height)]
        ref_chroma = [[sample(scene_chroma(x // 2, y, x % 2), rng, self.noise)
                       for x in range(self.width)] for y in range(self.height // 2)]

        cur_luma = []
        for y in range(self.height):
            row = []
            for x in range(self.width):
                rx, ry = self.current_position(x, y)
                row.append(sample(scene_luma(rx, ry), rng, self.noise))
            cur_luma.append(row)

        # chroma position (xc, yc) sits at luma (2xc, 2yc)
        cur_chroma = []
        for yc in range(self.height // 2):
            row = []
            for x in range(self.width):
                rx, ry = self.current_position(2 * (x // 2), 2 * yc)
                row.append(sample(scene_chroma(rx / 2, ry / 2, x % 2), rng, self.noise))
            cur_chroma.append(row)

        return model.Frame(self.width, self.height, ref_luma, ref_chroma, cur_luma, cur_chroma)


# ----------------------------------------------------------------------
# Correspondence pairs
# ----------------------------------------------------------------------

def to_fixed(value):
    return round(16 * value)


def motion_pairs(motion, width, height, count, rng, outliers=0.0, jitter=0.12, margin=4):
    """Pairs of a motion with matching noise, outliers replaced at random."""
    pairs = []
    while len(pairs) < count:
        sx = rng.randrange(16 * margin, 16 * (width - margin))
        sy = rng.randrange(16 * margin, 16 * (height - margin))
        rx, ry = motion.apply(sx / 16, sy / 16)
        if rng.random() < outliers:
            rx += rng.choice((-1, 1)) * rng.uniform(3, 24)
            ry += rng.choice((-1, 1)) * rng.uniform(3, 24)
        else:
            rx += rng.gauss(0, jitter)
            ry += rng.gauss(0, jitter)
        dx, dy = to_fixed(rx), to_fixed(ry)
        if 0 <= dx < 16 * (width - 1) and 0 <= dy < 16 * (height - 1):
            pairs.append((sx, sy, dx, dy))
    return pairs


def translation_pairs(offset, width, height, count, rng):
    ox, oy = to_fixed(offset[0]), to_fixed(offset[1])
    pairs = []
    while len(pairs) < count:
        sx = rng.randrange(0, 16 * (width - 1))
        sy = rng.randrange(0, 16 * (height - 1))
        if 0 <= sx + ox < 16 * width and 0 <= sy + oy < 16 * height:
            pairs.append((sx, sy, sx + ox, sy + oy))
    return pairs


def line_pairs(width, height, count):
    """Pairs whose sources and destinations lie on one diagonal."""
    step_x = 16 * width // count
    step_y = 16 * height // count
    return [(step_x * n, step_y * n, step_x * n + 16, step_y * n + 16) for n in range(count)]


def duplicate_pairs(distinct, count):
    return [distinct[n % len(distinct)] for n in range(count)]


# ----------------------------------------------------------------------
# Memory layout
# ----------------------------------------------------------------------

PLANES = ("ref_luma", "ref_chroma", "cur_luma", "cur_chroma", "out_luma", "out_chroma")


def packed_layout(stride, height, start=0x0010_0000):
    """Planes one after another, each on its own 4 KB page."""
    bases, address = {}, start
    for name in PLANES:
        bases[name] = address
        rows = height if name.endswith("luma") else height // 2
        address = (address + rows * stride + 2 * PAGE - 1) // PAGE * PAGE
    return bases


def page_crossings(bases, stride, footprints):
    """Footprint rows whose beats cross a 4 KB boundary."""
    crossings = rows = 0
    for _, box in footprints:
        if box.reason:
            continue
        for base, (x0, x1, y0, y1), step in ((bases["ref_luma"], box.luma, 1),
                                             (bases["ref_chroma"], box.chroma, 2)):
            for y in range(y0, y1 + 1):
                first = (base + y * stride + 2 * step * x0) // 16 * 16
                last = base + y * stride + 2 * (step * x1 + step - 1)
                rows += 1
                crossings += first // PAGE != last // PAGE
    return crossings, rows


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

@dataclass
class Case:
    name: str
    scene: Scene
    beats: list
    hypotheses: int = 256
    threshold: int = 16
    seed: int = 1
    collinear_min: int = 64
    curve: tuple = model.DEFAULT_CURVE
    stride: int = None
    bases: dict = None
    empty: bool = False
    files: dict = field(default_factory=dict)


def frame_scene(width, height, motion, seed, **options):
    motion.centre = (width / 2, height / 2)
    return Scene(width, height, motion, seed=seed, **options)


def build_cases():
    cases = []

    # workload
    rng = random.Random(101)
    motion = Motion(pan=(2.7, -1.8), degrees=0.7, scale=1.006, perspective=(1.5e-5, -1.0e-5))
    scene = frame_scene(256, 128, motion, 102, mover=(150, 40, 200, 80))
    beats = motion_pairs(motion, 256, 128, 512, rng, outliers=0.25)
    cases.append(Case("workload", scene, beats, seed=0x2F6B_19C3))

    # large footprint
    rng = random.Random(201)
    motion = Motion(pan=(1.0, 0.5), degrees=0.3, scale=1.40, perspective=(-6.0e-5, -1.2e-4))
    scene = frame_scene(256, 128, motion, 202)
    beats = motion_pairs(motion, 256, 128, 128, rng, outliers=0.1)
    cases.append(Case("large_footprint", scene, beats, hypotheses=64, seed=0x0005_A17E))

    # border, with a stride of one page so that every footprint row starts at
    # the same page offset and rows over the boundary column cross a page
    rng = random.Random(301)
    motion = Motion(pan=(10.0, -20.0), degrees=2.0)
    scene = frame_scene(256, 128, motion, 302)
    beats = motion_pairs(motion, 256, 128, 256, rng, outliers=0.1)
    bases = {"ref_luma": 0x0010_0F00, "ref_chroma": 0x0020_0E40,
             "cur_luma": 0x0030_0FC0, "cur_chroma": 0x0040_0000,
             "out_luma": 0x0050_0FC0, "out_chroma": 0x0060_0F80}
    cases.append(Case("border", scene, beats, hypotheses=64, seed=0x7A3C_0D15,
                      stride=PAGE, bases=bases))

    # translation
    rng = random.Random(401)
    offset = (3.0, -2.0)
    scene = frame_scene(128, 64, Motion(pan=offset), 402)
    beats = translation_pairs(offset, 128, 64, 64, rng)
    cases.append(Case("translation", scene, beats, hypotheses=32, seed=0x0000_4D2B))

    # pair count and degenerate lists, in frames small enough that the default
    # collinear minimum would reject most draws
    motion = Motion(pan=(-1.5, 1.0), degrees=0.5, scale=0.995)
    rng = random.Random(501)
    small = frame_scene(64, 32, motion, 502)
    good = motion_pairs(motion, 64, 32, 600, rng, outliers=0.15, margin=2)
    corners = [(8, 6), (56, 5), (54, 27), (9, 26)]
    exact = [(16 * x, 16 * y) + tuple(map(to_fixed, motion.apply(x, y))) for x, y in corners]
    cases.append(Case("pairs_0", small, [], hypotheses=32, collinear_min=16, seed=0x11, empty=True))
    cases.append(Case("pairs_3", small, good[:3], hypotheses=32, collinear_min=16, seed=0x13))
    cases.append(Case("pairs_4", small, exact, hypotheses=32, collinear_min=16, seed=0x14))
    cases.append(Case("collinear_512", small, line_pairs(64, 32, 512), hypotheses=32,
                      collinear_min=16, seed=0x15))
    cases.append(Case("duplicates", small, duplicate_pairs(good[:3], 512), hypotheses=32,
                      collinear_min=16, seed=0x16))
    cases.append(Case("over_512", small, good, hypotheses=32, collinear_min=16, seed=0x17))

    # no outliers, and a threshold of 1/8 sample near the matching noise, so
    # that many residuals lie within a few LSB of u of the inlier limit
    rng = random.Random(9016)
    tight = motion_pairs(motion, 64, 32, 64, rng, margin=2)
    cases.append(Case("threshold", small, tight, hypotheses=32, threshold=2, collinear_min=16,
                      seed=0x19))

    # one tile wide, so every tile is the last of its row
    rng = random.Random(801)
    motion = Motion(pan=(1.8, -1.2), degrees=0.6, scale=1.01)
    scene = frame_scene(32, 48, motion, 802)
    beats = motion_pairs(motion, 32, 48, 64, rng, outliers=0.15, margin=2)
    cases.append(Case("narrow", scene, beats, hypotheses=32, collinear_min=16, seed=0x18))

    # w falls from 1 at the left edge to 0.03 at the right, so the tile
    # whose right corners pass below 0.25 has a small footprint inside the
    # plane and is unblended for w alone
    rng = random.Random(1101)
    motion = Projective(coefficients=(0.1, 0.0, -28.0, 0.0, 0.2, 0.5, -0.0019, 0.0))
    scene = Scene(512, 32, motion, seed=1102)
    beats = motion_pairs(motion, 512, 32, 64, rng, margin=2)
    cases.append(Case("perspective", scene, beats, hypotheses=32, collinear_min=16, seed=0x1A))

    # y' follows x at -0.73 and hardly y, so footprints are thin diagonal
    # bands whose chroma bounds reach the full 14 rows
    rng = random.Random(1470)
    motion = Projective(coefficients=(0.56, -0.092, 4.5, -0.732, 0.013, 108.8, 0.0, 0.0))
    scene = Scene(128, 128, motion, seed=1471)
    beats = motion_pairs(motion, 128, 128, 64, rng, jitter=0.03, margin=2)
    cases.append(Case("shear", scene, beats, hypotheses=32, collinear_min=16, seed=0x1B))

    # reset tests
    rng = random.Random(601)
    motion = Motion(pan=(-2.3, 1.6), degrees=-0.4, scale=0.995, perspective=(-2.0e-5, 1.0e-5))
    scene = frame_scene(128, 64, motion, 602, mover=(20, 10, 60, 40))
    beats = motion_pairs(motion, 128, 64, 128, rng, outliers=0.2)
    cases.append(Case("reset_frame", scene, beats, hypotheses=64, seed=0x6E01_3A5D))

    # non-default curve, stronger at large differences than the default
    rng = random.Random(701)
    motion = Motion(pan=(1.2, 2.4), degrees=0.3, scale=1.004)
    scene = frame_scene(128, 64, motion, 702, mover=(70, 20, 110, 52), noise=6)
    beats = motion_pairs(motion, 128, 64, 128, rng, outliers=0.2)
    curve = (0xE0, 0xC8, 0xB0, 0x98, 0x80, 0x68, 0x50, 0x40,
             0x30, 0x24, 0x18, 0x10, 0x08, 0x04, 0x02, 0x01)
    cases.append(Case("curve", scene, beats, hypotheses=64, seed=0x0C0F_FEE1, curve=curve))

    return cases


# ----------------------------------------------------------------------
# Expected results and files
# ----------------------------------------------------------------------

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def plane_lines(plane):
    return hex_lines([value for row in plane for value in row], 4)


def run_case(case):
    width, height = case.scene.width, case.scene.height
    stride = case.stride or 2 * width
    bases = case.bases or packed_layout(stride, height)
    frame = case.scene.planes()

    pairs, overflow = model.store([model.pack_pair(pair) for pair in case.beats])
    result = model.fit(pairs, case.hypotheses, case.threshold, case.seed, case.collinear_min)
    footprints = []
    out_luma, out_chroma, unblended = model.warp_frame(frame, result.words, case.curve,
                                                       result.fail, footprints)

    events = EVENT_DONE
    if result.fail:
        events |= EVENT_FIT_FAIL
    if overflow:
        events |= EVENT_LIST_OVERFLOW
    tiles = (width // model.TILE_WIDTH) * (height // model.TILE_HEIGHT)

    config = [width, height, stride] + [bases[name] for name in PLANES]
    config += [case.hypotheses | case.threshold << 16, case.seed, case.collinear_min]
    config += list(model.curve_registers(case.curve))
    config += [len(case.beats), int(case.empty)]
    config += [events, len(pairs), result.inliers, result.solved | result.draws << 16, unblended]
    config += [word & 0xFFFFFFFF for word in result.words]
    config += [tiles]

    beats = [model.pack_pair(pair) for pair in case.beats] or [0]
    case.files = {
        "case.hex": hex_lines(config, 8),
        "pairs.hex": hex_lines(beats, 16),
        "ref_luma.hex": plane_lines(frame.ref_luma),
        "ref_chroma.hex": plane_lines(frame.ref_chroma),
        "cur_luma.hex": plane_lines(frame.cur_luma),
        "cur_chroma.hex": plane_lines(frame.cur_chroma),
        "out_luma.hex": plane_lines(out_luma),
        "out_chroma.hex": plane_lines(out_chroma),
    }
    crossings = page_crossings(bases, stride, footprints)
    return result, unblended, tiles, footprints, crossings


def reasons(footprints):
    counts = {}
    for _, box in footprints:
        if box.reason:
            counts[box.reason] = counts.get(box.reason, 0) + 1
    return ", ".join(f"{reason} {count}" for reason, count in sorted(counts.items()))


def largest(words, footprints):
    """Widest and tallest unclamped luma footprint of the blended tiles."""
    widths, heights = [0], [0]
    for (tx, ty), box in footprints:
        if box.reason:
            continue
        x, y = model.TILE_WIDTH * tx, model.TILE_HEIGHT * ty
        x0, x1, y0, y1 = model.bound(words, [(x, y), (x + 31, y), (x, y + 15), (x + 31, y + 15)], 0)
        widths.append(x1 - x0 + 1)
        heights.append(y1 - y0 + 1)
    return max(widths), max(heights)


def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    for name, text in case.files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def differences(folder, case):
    found = []
    for name, text in case.files.items():
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            found.append(f"{path}: missing")
            continue
        with open(path) as handle:
            if handle.read() != text:
                found.append(f"{path}: differs")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the tnr test cases.")
    parser.add_argument("--out", default=CASES, help="folder of the cases")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the folder instead of writing")
    parser.add_argument("cases", nargs="*", help="cases to run (default all)")
    arguments = parser.parse_args()

    cases = build_cases()
    known = {case.name for case in cases}
    unknown = set(arguments.cases) - known
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    failures = []
    for case in cases:
        if arguments.cases and case.name not in arguments.cases:
            continue
        started = time.time()
        result, unblended, tiles, footprints, crossings = run_case(case)
        folder = os.path.join(arguments.out, case.name)
        if arguments.check:
            failures += differences(folder, case)
        else:
            write_case(folder, case)

        words = " ".join(str(word) for word in result.words)
        print(f"{case.name:16s} pairs {len(case.beats):3d} inliers {result.inliers:3d} "
              f"solved {result.solved:3d} draws {result.draws:4d} "
              f"fail {int(result.fail)} unblended {unblended:2d}/{tiles:<2d} "
              f"time {time.time() - started:5.2f} s")
        print(f"{'':16s} words {words}")
        print(f"{'':16s} largest luma footprint {largest(result.words, footprints)}, "
              f"page crossings {crossings[0]}/{crossings[1]} rows"
              + (f", unblended: {reasons(footprints)}" if unblended else ""))

    for line in failures:
        print(line)
    if arguments.check:
        print(f"check: {len(failures)} files differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
