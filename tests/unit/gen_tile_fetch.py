#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_tile_fetch.py: frames and footprints for the tile fetch testbench
# ----------------------------------------------------------------------

import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import tnr_model as model  # noqa: E402

HEADER_WORDS = 20
TILE_WORDS = 9


def homography_words(matrix):
    """Words A to H of a 3x3 map whose bottom-right entry is 1."""
    scale = (1 << 22, 1 << 22, 1 << 16, 1 << 22, 1 << 22, 1 << 16, 1 << 34, 1 << 34)
    entries = [matrix[0][0], matrix[0][1], matrix[0][2],
               matrix[1][0], matrix[1][1], matrix[1][2],
               matrix[2][0], matrix[2][1]]
    words = [round(entry * factor) for entry, factor in zip(entries, scale)]
    for value, width in zip(words, model.WORD_WIDTH):
        assert model.fits(value, width), (words, width)
    return words


def rotation(degrees, centre, pan, scale=(1.0, 1.0)):
    """Rotation and scale about a centre, then a pan, in reference units."""
    angle = math.radians(degrees)
    cos, sin = math.cos(angle), math.sin(angle)
    cx, cy = centre
    a, b = scale[0] * cos, -scale[0] * sin
    d, e = scale[1] * sin, scale[1] * cos
    return [[a, b, cx - a * cx - b * cy + pan[0]],
            [d, e, cy - d * cx - e * cy + pan[1]],
            [0.0, 0.0, 1.0]]


def case(name, width_tiles, height_tiles, matrix, unblend_all=False, stride=None,
         ref_luma=0x0100_0000, ref_chroma=0x0200_0000, stall_percent=10,
         lane_cycles=384, min_use_percent=0, expect_split=0):
    width, height = 32 * width_tiles, 16 * height_tiles
    stride = stride or 2 * width
    words = homography_words(matrix)
    header = [width_tiles, height_tiles, stride, ref_luma, ref_chroma,
              0x0300_0000, 0x0400_0000, int(unblend_all)] + words + \
             [stall_percent, lane_cycles, min_use_percent, expect_split]
    assert len(header) == HEADER_WORDS
    tiles = []
    reasons = {}
    for ty in range(height_tiles):
        for tx in range(width_tiles):
            box = model.Footprint("fit failed") if unblend_all else \
                model.footprint(words, tx, ty, width, height)
            reasons[box.reason] = reasons.get(box.reason, 0) + 1
            if box.reason:
                tiles.append([1] + [0] * 8)
            else:
                tiles.append([0] + list(box.luma) + list(box.chroma))
    print(f"{name}: {width_tiles}x{height_tiles} tiles, "
          + ", ".join(f"{reason or 'blended'} {count}" for reason, count in sorted(
              reasons.items(), key=lambda item: str(item[0]))))
    return header + [value for tile in tiles for value in tile]


def main():
    identity = [[1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]]
    cases = [
        case("translation", 4, 3, rotation(0.0, (0, 0), (3.3, -2.6))),
        case("rotation with border tiles", 6, 4, rotation(3.0, (96, 32), (-40.0, 6.0))),
        case("rows across 4 KB", 8, 2, rotation(0.5, (128, 16), (2.5, 1.5)),
             stride=4096 + 512, ref_luma=0x0100_0F00, ref_chroma=0x0200_0F40,
             expect_split=1),
        case("perspective and oversize", 32, 1,
             [[1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [-0.0009, 0.0, 1.0]]),
        case("fit failed", 3, 2, identity, unblend_all=True),
        case("zoom out", 6, 3, rotation(1.0, (96, 24), (0.7, 0.3), (0.3, 0.3))),
        case("rows ending with three words", 8, 4, rotation(0.0, (128, 32), (0.0, 0.2), (1.13, 1.0))),
        case("one sample inside the top left", 3, 2, rotation(0.0, (0, 0), (-32.0, -16.0))),
        case("one sample outside the top left", 3, 2, rotation(0.0, (0, 0), (-33.0, -17.0))),
        case("one sample inside the bottom right", 3, 2, rotation(0.0, (0, 0), (31.0, 15.0))),
        case("one sample outside the bottom right", 3, 2, rotation(0.0, (0, 0), (32.0, 16.0))),
        case("24 and 25 rows", 8, 6, rotation(0.0, (128, 48), (0.3, 0.6), (1.0, 1.48))),
        case("48 and 49 columns", 8, 6, rotation(0.0, (128, 48), (0.3, 0.6), (1.49, 1.0))),
        case("largest footprints", 12, 10, rotation(0.0, (192, 80), (0.3, 0.6), (1.45, 1.4)),
             stall_percent=0),
        case("lanes faster than the fetch", 6, 3, rotation(-1.5, (96, 24), (-1.2, 2.7)),
             stall_percent=20, lane_cycles=90),
        case("workload", 12, 6, rotation(0.5, (192, 48), (2.3, -1.7), (1.005, 1.005)),
             stall_percent=0, min_use_percent=95),
        case("workload at the 4K stride", 12, 6, rotation(-0.4, (192, 48), (-3.1, 2.2), (0.995, 0.995)),
             stride=7680, ref_luma=0x0100_0A40, ref_chroma=0x0200_0D80, stall_percent=0,
             min_use_percent=95, expect_split=1),
        # Tile steps of 40 and 8 samples hold every footprint at 48 samples
        # from offset 3 (7 beats a row) and at 25 CbCr positions, and 23/32
        # row a sample holds 24 luma and 13 CbCr rows
        case("largest footprints at the worst offsets", 12, 15,
             [[1.25, 0.5, 3.6], [23 / 32, 0.0, 0.6], [0.0, 0.0, 1.0]], stall_percent=0),
    ]
    with open(sys.argv[1], "w") as out:
        out.write(f"{len(cases):08x}\n")
        for words in cases:
            for value in words:
                out.write(f"{value & 0xFFFFFFFF:08x}\n")


if __name__ == "__main__":
    main()
