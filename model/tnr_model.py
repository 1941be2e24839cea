#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tnr_model.py: bit-exact reference model of tnr
# ----------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass

LIST_LIMIT = 512
TILE_WIDTH = 32
TILE_HEIGHT = 16

LFSR_TAPS = 0x80200003
STEPS_PER_INDEX = 16

WORD_NAMES = "ABCDEFGH"
WORD_FRACTION = (22, 22, 24, 22, 22, 24, 26, 26)
WORD_WIDTH = (26, 26, 30, 26, 26, 30, 26, 26)
IDENTITY = (1 << 22, 0, 0, 0, 1 << 22, 0, 0, 0)

LUMA_MAX = (48, 24)
CHROMA_MAX = (28, 14)

DEFAULT_CURVE = (0x80, 0x70, 0x60, 0x50, 0x40, 0x30, 0x20, 0x10,
                 0, 0, 0, 0, 0, 0, 0, 0)

TRIANGLES = ((0, 1, 2), (0, 1, 3), (0, 2, 3), (1, 2, 3))


# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------

def signed_length(value):
    return value.bit_length() if value >= 0 else (-value - 1).bit_length()


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def shift_down(value, amount):
    return value >> amount if amount > 0 else value << -amount


def clamp(value, low, high):
    return min(max(value, low), high)


# ----------------------------------------------------------------------
# Pairs and the pair store
# ----------------------------------------------------------------------

def pack_pair(pair):
    sx, sy, dx, dy = pair
    return sx | sy << 16 | dx << 32 | dy << 48


def unpack_pair(beat):
    return tuple((beat >> (16 * field)) & 0xFFFF for field in range(4))


def store(beats):
    """Stored pairs of a list of beats, and whether the list overflowed."""
    return [unpack_pair(beat) for beat in beats[:LIST_LIMIT]], len(beats) > LIST_LIMIT


# ----------------------------------------------------------------------
# Closed-form solve
# ----------------------------------------------------------------------

def norm(values):
    """Block normalization: the largest value ends with L = 31."""
    amount = max(signed_length(value) for value in values) - 31
    return [shift_down(value, amount) for value in values]


def square_to_quad(points):
    (x0, y0), (x1, y1), (x2, y2), (x3, y3) = points
    dx1, dx2, dx3 = x1 - x2, x3 - x2, x0 - x1 + x2 - x3
    dy1, dy2, dy3 = y1 - y2, y3 - y2, y0 - y1 + y2 - y3

    d, g, h = norm([dx1 * dy2 - dx2 * dy1,
                    dx3 * dy2 - dx2 * dy3,
                    dx1 * dy3 - dx3 * dy1])

    return norm([(x1 - x0) * d + g * x1, (x3 - x0) * d + h * x3, x0 * d,
                 (y1 - y0) * d + g * y1, (y3 - y0) * d + h * y3, y0 * d,
                 g << 12, h << 12, d << 12])


def adjugate(s):
    s00, s01, s02, s10, s11, s12, s20, s21, s22 = s
    return [s11 * s22 - s12 * s21, s02 * s21 - s01 * s22, s01 * s12 - s02 * s11,
            s12 * s20 - s10 * s22, s00 * s22 - s02 * s20, s02 * s10 - s00 * s12,
            s10 * s21 - s11 * s20, s01 * s20 - s00 * s21, s00 * s11 - s01 * s10]


def multiply(a, b):
    return [sum(a[3 * row + k] * b[3 * k + column] for k in range(3))
            for row in range(3) for column in range(3)]


def solve(source, destination):
    """Words A..H from four source and destination points, or None and why."""
    aj = norm(adjugate(square_to_quad(source)))
    product = multiply(square_to_quad(destination), aj)
    if product[8] < 0:
        product = [-value for value in product]
    h = norm(product)
    if h[8] <= 0:
        return None, "h8 not positive"

    # homography words
    n = 31 - h[8].bit_length()
    scale = (1 << 62) // (h[8] << n)
    words = []
    for k in range(8):
        word = shift_down(h[k] * scale, 62 - n - WORD_FRACTION[k])
        if not fits(word, WORD_WIDTH[k]):
            return None, f"word {WORD_NAMES[k]} out of range"
        words.append(word)
    return tuple(words), None


# ----------------------------------------------------------------------
# Draw and collinearity test
# ----------------------------------------------------------------------

def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def draw_index(state, count):
    for _ in range(STEPS_PER_INDEX):
        state = lfsr_step(state)
    return state, ((state >> 16) * count) >> 16


def draw(state, count):
    """LFSR state after one draw, and the four indices in draw order."""
    indices = []
    for _ in range(4):
        state, index = draw_index(state, count)
        indices.append(index)
    return state, indices


def doubled_area(a, b, c):
    return (b[0] - a[0]) * (c[1] - a[1]) - (c[0] - a[0]) * (b[1] - a[1])


def collinear(points, collinear_min):
    """True if any of the four triangles has a doubled area below the minimum."""
    limit = 256 * collinear_min
    return any(abs(doubled_area(points[i], points[j], points[k])) < limit
               for i, j, k in TRIANGLES)


# ----------------------------------------------------------------------
# Residual test and fit
# ----------------------------------------------------------------------

def residual_ok(words, pair, threshold):
    a, b, c, d, e, f, g, h = words
    sx, sy, dx, dy = pair
    u = a * sx + b * sy + (c << 10)
    v = d * sx + e * sy + (f << 10)
    w = g * sx + h * sy + (1 << 38)
    limit = threshold * abs(w)
    return abs((u << 16) - dx * w) <= limit and abs((v << 16) - dy * w) <= limit


def count_inliers(words, pairs, threshold):
    return sum(residual_ok(words, pair, threshold) for pair in pairs)


@dataclass
class Draw:
    number: int
    indices: list
    outcome: str
    words: tuple = None
    inliers: int = None


@dataclass
class FitResult:
    words: tuple
    inliers: int
    solved: int
    draws: int
    fail: bool


def fit(pairs, hypotheses, threshold, seed, collinear_min, trace=None):
    """Best hypothesis over the stored pairs; trace collects every draw."""
    count = len(pairs)
    state = seed if seed else 1
    best_words, best_inliers = None, -1
    solved = draws = 0

    while count >= 4 and solved < hypotheses and draws < 4 * hypotheses:
        state, indices = draw(state, count)
        draws += 1
        chosen = [pairs[index] for index in indices]
        source = [(pair[0], pair[1]) for pair in chosen]
        destination = [(pair[2], pair[3]) for pair in chosen]

        if collinear(source, collinear_min) or collinear(destination, collinear_min):
            if trace is not None:
                trace.append(Draw(draws, indices, "collinear"))
            continue

        words, reason = solve(source, destination)
        if words is None:
            if trace is not None:
                trace.append(Draw(draws, indices, reason))
            continue

        solved += 1
        inliers = count_inliers(words, pairs, threshold)
        if trace is not None:
            trace.append(Draw(draws, indices, "solved", words, inliers))
        if inliers > best_inliers:
            best_words, best_inliers = words, inliers

    # A failed fit leaves the words and the inlier count at zero.
    if best_words is None:
        return FitResult((0,) * 8, 0, solved, draws, True)
    return FitResult(best_words, best_inliers, solved, draws, False)


# ----------------------------------------------------------------------
# Projection
# ----------------------------------------------------------------------

def reciprocal_seed(i):
    return ((1 << 21) + 257 + 2 * i) // (2 * (257 + 2 * i))


def reciprocal(w):
    """Exponent p and reciprocal r1 of a valid w, r1 near 2^16 / mantissa."""
    p = w.bit_length() - 1
    m = w >> (p - 23)
    r0 = reciprocal_seed((m >> 16) & 127)
    t = (m * r0) >> 19
    r1 = (r0 * ((1 << 17) - t)) >> 12
    return p, r1


def project(words, x, y, s):
    """Reference position (xq, yq) in 1/32 units, or None where w is invalid."""
    a, b, c, d, e, f, g, h = words
    w = g * x + h * y + (1 << 34)
    if not (1 << 32) <= w < (1 << 37):
        return None
    u = a * x + b * y + (c << 6)
    v = d * x + e * y + (f << 6)
    p, r1 = reciprocal(w)
    half = 1 << (p - 2 + s)
    return (u * r1 + half) >> (p - 1 + s), (v * r1 + half) >> (p - 1 + s)


# ----------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------

@dataclass
class Footprint:
    reason: str
    luma: tuple = None
    chroma: tuple = None


def bound(words, corners, s):
    """Unclamped (x0, x1, y0, y1) of projected corners, or None."""
    columns, rows = [], []
    for x, y in corners:
        position = project(words, x, y, s)
        if position is None:
            return None
        columns.append(position[0] >> 5)
        rows.append(position[1] >> 5)
    return min(columns), max(columns) + 1, min(rows), max(rows) + 1


def oversized(box, limit):
    x0, x1, y0, y1 = box
    return x1 - x0 + 1 > limit[0] or y1 - y0 + 1 > limit[1]


def outside(box, width, height):
    x0, x1, y0, y1 = box
    return x1 < 0 or x0 > width - 1 or y1 < 0 or y0 > height - 1


def clamp_box(box, width, height):
    x0, x1, y0, y1 = box
    return max(x0, 0), min(x1, width - 1), max(y0, 0), min(y1, height - 1)


def footprint(words, tx, ty, width, height):
    """Clamped luma and chroma footprints of a tile, or the unblended reason."""
    x, y = TILE_WIDTH * tx, TILE_HEIGHT * ty
    luma = bound(words, [(x, y), (x + 31, y), (x, y + 15), (x + 31, y + 15)], 0)
    if luma is None:
        return Footprint("w invalid")

    # chroma corners at their co-sited luma positions
    chroma = bound(words, [(x, y), (x + 30, y), (x, y + 14), (x + 30, y + 14)], 1)
    if chroma is None:
        return Footprint("w invalid")

    if oversized(luma, LUMA_MAX):
        return Footprint("luma too large")
    if oversized(chroma, CHROMA_MAX):
        return Footprint("chroma too large")
    if outside(luma, width, height):
        return Footprint("luma outside")
    if outside(chroma, width // 2, height // 2):
        return Footprint("chroma outside")
    return Footprint(None, clamp_box(luma, width, height),
                     clamp_box(chroma, width // 2, height // 2))


# ----------------------------------------------------------------------
# Taps, bilinear and blend
# ----------------------------------------------------------------------

def taps(position, box):
    xq, yq = position
    x0, x1, y0, y1 = box
    xi, yi = xq >> 5, yq >> 5
    return (clamp(xi, x0, x1), clamp(xi + 1, x0, x1),
            clamp(yi, y0, y1), clamp(yi + 1, y0, y1), xq & 31, yq & 31)


def bilinear(p00, p10, p01, p11, fx, fy):
    top = p00 * (32 - fx) + p10 * fx
    bottom = p01 * (32 - fx) + p11 * fx
    return (top * (32 - fy) + bottom * fy + 512) >> 10


def blend(current, warped, curve):
    k = curve[abs(current - warped) >> 6]
    return (current * (256 - k) + warped * k + 128) >> 8


def curve_registers(entries):
    """CURVE0..CURVE3 holding sixteen curve entries."""
    return tuple(sum(entries[4 * index + n] << (8 * n) for n in range(4))
                 for index in range(4))


# ----------------------------------------------------------------------
# Warp
# ----------------------------------------------------------------------

@dataclass
class Frame:
    width: int
    height: int
    ref_luma: list
    ref_chroma: list
    cur_luma: list
    cur_chroma: list


def warp_tile(frame, words, curve, tx, ty, box, out_luma, out_chroma):
    x_first, y_first = TILE_WIDTH * tx, TILE_HEIGHT * ty
    ref = frame.ref_luma
    for y in range(y_first, y_first + TILE_HEIGHT):
        for x in range(x_first, x_first + TILE_WIDTH):
            xa, xb, ya, yb, fx, fy = taps(project(words, x, y, 0), box.luma)
            warped = bilinear(ref[ya][xa], ref[ya][xb], ref[yb][xa], ref[yb][xb], fx, fy)
            out_luma[y][x] = blend(frame.cur_luma[y][x], warped, curve)

    # Cb and Cr share the taps and weights of their position.
    ref = frame.ref_chroma
    for yc in range(y_first // 2, (y_first + TILE_HEIGHT) // 2):
        for xc in range(x_first // 2, (x_first + TILE_WIDTH) // 2):
            xa, xb, ya, yb, fx, fy = taps(project(words, 2 * xc, 2 * yc, 1), box.chroma)
            for component in (0, 1):
                a, b = 2 * xa + component, 2 * xb + component
                warped = bilinear(ref[ya][a], ref[ya][b], ref[yb][a], ref[yb][b], fx, fy)
                column = 2 * xc + component
                out_chroma[yc][column] = blend(frame.cur_chroma[yc][column], warped, curve)


def copy_tile(frame, tx, ty, out_luma, out_chroma):
    columns = slice(TILE_WIDTH * tx, TILE_WIDTH * (tx + 1))
    for y in range(TILE_HEIGHT * ty, TILE_HEIGHT * (ty + 1)):
        out_luma[y][columns] = frame.cur_luma[y][columns]
    for yc in range(TILE_HEIGHT * ty // 2, TILE_HEIGHT * (ty + 1) // 2):
        out_chroma[yc][columns] = frame.cur_chroma[yc][columns]


def warp_frame(frame, words, curve, unblend_all, footprints=None):
    """Output planes and the unblended tile count; footprints collects each tile's."""
    out_luma = [[0] * frame.width for _ in range(frame.height)]
    out_chroma = [[0] * frame.width for _ in range(frame.height // 2)]
    unblended = 0

    for ty in range(frame.height // TILE_HEIGHT):
        for tx in range(frame.width // TILE_WIDTH):
            if unblend_all:
                box = Footprint("fit failed")
            else:
                box = footprint(words, tx, ty, frame.width, frame.height)
            if footprints is not None:
                footprints.append(((tx, ty), box))
            if box.reason:
                copy_tile(frame, tx, ty, out_luma, out_chroma)
                unblended += 1
            else:
                warp_tile(frame, words, curve, tx, ty, box, out_luma, out_chroma)

    return out_luma, out_chroma, unblended


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_plane(path, width):
    values = read_hex(path)
    return [values[row:row + width] for row in range(0, len(values), width)]


def fit_registers(pairs, config):
    """Fit of a case and its expected registers, from case.hex words 9..11 and 19..30."""
    trace = []
    result = fit(pairs, config[9] & 0x3FF, (config[9] >> 16) & 0xFF, config[10],
                 config[11] & 0xFFFF, trace)
    model_values = [len(pairs), result.inliers, result.solved | result.draws << 16]
    model_values += [word & 0xFFFFFFFF for word in result.words]
    expected = config[19:22] + config[23:31]
    return result, trace, model_values == expected


def main():
    parser = argparse.ArgumentParser(description="Trace the fit and footprints of a case.")
    parser.add_argument("case", help="folder of a case")
    parser.add_argument("--draws", action="store_true", help="print every draw")
    parser.add_argument("--tiles", action="store_true", help="print every footprint")
    arguments = parser.parse_args()

    config = read_hex(os.path.join(arguments.case, "case.hex"))
    beats = read_hex(os.path.join(arguments.case, "pairs.hex"))
    pairs, _ = store([] if config[17] else beats[:config[16]])
    result, trace, matches = fit_registers(pairs, config)

    if arguments.draws:
        for record in trace:
            line = f"draw {record.number:4d} {record.indices} {record.outcome}"
            if record.words:
                line += f" inliers {record.inliers} words {list(record.words)}"
            print(line)

    if arguments.tiles:
        width, height = config[0], config[1]
        for ty in range(height // TILE_HEIGHT):
            for tx in range(width // TILE_WIDTH):
                box = Footprint("fit failed")
                if not result.fail:
                    box = footprint(result.words, tx, ty, width, height)
                detail = box.reason or f"luma {box.luma} chroma {box.chroma}"
                print(f"tile {tx} {ty} {detail}")

    print(f"pairs {len(pairs)} inliers {result.inliers} solved {result.solved} "
          f"draws {result.draws} fail {int(result.fail)} words {list(result.words)}")
    if not matches:
        print("fit differs from case.hex")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
