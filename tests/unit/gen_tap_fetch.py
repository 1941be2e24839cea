#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_tap_fetch.py: tile buffers and expected samples for the warp bench
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import tnr_model as model  # noqa: E402

LUMA_ROWS, LUMA_WORDS = 24, 8
CHROMA_ROWS, CHROMA_WORDS = 14, 10

# name: tiles across, tiles down, rotation (degrees), scale x, scale y,
# shear of y along x, pan x, pan y, perspective g and h
CASES = {
    "identity":    (4, 2, 0.0, 1.0, 1.0, 0.0, 0.0, 0.0, 0.0, 0.0),
    "translation": (4, 3, 0.0, 1.0, 1.0, 0.0, 2.5, -1.75, 0.0, 0.0),
    "rotation":    (6, 4, 0.8, 1.004, 1.004, 0.0, 1.3, -0.7, 2e-6, -1e-6),
    "large":       (4, 4, 0.3, 1.45, 1.40, 0.0, 0.4, 0.2, 0.0, 0.0),
    "unblended":   (4, 2, 0.5, 1.0, 1.0, 0.0, 70.0, 3.0, 0.0, 0.0),
    "shear":       (4, 4, 0.0, 1.0, 0.25, 0.6, 0.0, 2.0, 0.0, 0.0),
    "workload":    (12, 8, 0.6, 0.996, 0.996, 0.0, 2.2, 1.4, 1e-6, 1e-6),
}


def homography_words(width, height, degrees, scale_x, scale_y, shear, pan_x, pan_y, g, h):
    """Words A..H of a rotation, scale and shear about the frame centre."""
    angle = math.radians(degrees)
    centre_x, centre_y = (width - 1) / 2, (height - 1) / 2
    a, b = scale_x * math.cos(angle), -scale_x * math.sin(angle)
    d, e = scale_y * math.sin(angle) + shear, scale_y * math.cos(angle)
    c = centre_x + pan_x - a * centre_x - b * centre_y
    f = centre_y + pan_y - d * centre_x - e * centre_y
    words = [round(a * 2 ** 22), round(b * 2 ** 22), round(c * 2 ** 16),
             round(d * 2 ** 22), round(e * 2 ** 22), round(f * 2 ** 16),
             round(g * 2 ** 34), round(h * 2 ** 34)]
    for word, width_bits in zip(words, model.WORD_WIDTH):
        assert model.fits(word, width_bits)
    return tuple(words)


def make_planes(rng, width, height):
    """Reference planes with structure, and a noisy current frame near them."""
    def plane(rows, columns, phase):
        return [[max(0, min(1023, int(512 + 300 * math.sin((x + phase) / 5.3)
                                      * math.cos((y - phase) / 3.7) + rng.randint(-60, 60))))
                 for x in range(columns)] for y in range(rows)]

    ref_luma = plane(height, width, 0.0)
    ref_chroma = plane(height // 2, width, 1.7)
    cur_luma = [[max(0, min(1023, value + rng.randint(-200, 200))) for value in row]
                for row in ref_luma]
    cur_chroma = [[max(0, min(1023, value + rng.randint(-200, 200))) for value in row]
                  for row in ref_chroma]
    return model.Frame(width, height, ref_luma, ref_chroma, cur_luma, cur_chroma)


def pack(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= sample << (10 * index)
    return word


def footprint_words(plane, box, row_limit, word_limit, samples_per_word, first_sample):
    """Words of a clamped footprint, row-major over the full bank layout."""
    x0, x1, y0, y1 = box
    words = []
    for row in range(row_limit):
        for column in range(word_limit):
            samples = [0] * 6
            if y0 + row <= y1:
                for index in range(6):
                    sample = first_sample(x0) + samples_per_word * column + index
                    if sample < len(plane[0]):
                        samples[index] = plane[y0 + row][sample]
            words.append(pack(samples))
    return words


def tile_record(frame, words, curve, tx, ty, out_luma, out_chroma):
    box = model.footprint(words, tx, ty, frame.width, frame.height)
    x, y = model.TILE_WIDTH * tx, model.TILE_HEIGHT * ty
    if box.reason:
        model.copy_tile(frame, tx, ty, out_luma, out_chroma)
        descriptor = [1] + [0] * 8
        luma = [0] * (LUMA_ROWS * LUMA_WORDS)
        chroma = [0] * (CHROMA_ROWS * CHROMA_WORDS)
    else:
        model.warp_tile(frame, words, curve, tx, ty, box, out_luma, out_chroma)
        descriptor = [0] + list(box.luma) + list(box.chroma)
        luma = footprint_words(frame.ref_luma, box.luma, LUMA_ROWS, LUMA_WORDS, 6,
                               lambda x0: x0)
        chroma = footprint_words(frame.ref_chroma, box.chroma, CHROMA_ROWS, CHROMA_WORDS, 6,
                                 lambda x0: 2 * x0)

    current = [row[x:x + 32] for row in frame.cur_luma[y:y + 16]]
    current += [row[x:x + 32] for row in frame.cur_chroma[y // 2:y // 2 + 8]]
    current = [sample for row in current for sample in row]
    expected = [row[x:x + 32] for row in out_luma[y:y + 16]]
    expected += [row[x:x + 32] for row in out_chroma[y // 2:y // 2 + 8]]
    expected = [sample for row in expected for sample in row]
    current_words = [pack(current[6 * k:6 * k + 6]) for k in range(128)]
    return box, descriptor + luma + chroma + current_words + expected


def write_case(folder, name, seed):
    across, down, degrees, scale_x, scale_y, shear, pan_x, pan_y, g, h = CASES[name]
    width, height = 32 * across, 16 * down
    rng = random.Random(seed)
    frame = make_planes(rng, width, height)
    words = homography_words(width, height, degrees, scale_x, scale_y, shear, pan_x, pan_y, g, h)
    curve = (0xC0, 0xA0, 0x80, 0x70, 0x60, 0x50, 0x40, 0x30,
             0x20, 0x18, 0x10, 0x08, 0x04, 0x02, 0x01, 0x00)

    out_luma = [[0] * width for _ in range(height)]
    out_chroma = [[0] * width for _ in range(height // 2)]
    records = []
    reasons = {}
    largest = (0, 0)
    for ty in range(down):
        for tx in range(across):
            box, record = tile_record(frame, words, curve, tx, ty, out_luma, out_chroma)
            records += record
            reasons[box.reason or "blended"] = reasons.get(box.reason or "blended", 0) + 1
            if not box.reason:
                x0, x1, y0, y1 = box.luma
                largest = max(largest, (x1 - x0 + 1, y1 - y0 + 1))

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.hex"), "w") as out:
        for value in [across, down, across * down] + [word & 0xFFFFFFFF for word in words]:
            out.write(f"{value:x}\n")
        for entry in curve:
            out.write(f"{entry:x}\n")
    with open(os.path.join(folder, "tiles.hex"), "w") as out:
        for value in records:
            out.write(f"{value:x}\n")
    summary = ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items()))
    print(f"{name}: {across}x{down} tiles ({summary}), widest luma footprint {largest[0]}x{largest[1]}")


def main():
    parser = argparse.ArgumentParser(description="Write the warp bench cases.")
    parser.add_argument("folder", help="output folder, one subfolder a case")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="case names")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for name in arguments.cases:
        write_case(os.path.join(arguments.folder, name), name, arguments.seed)


if __name__ == "__main__":
    main()
