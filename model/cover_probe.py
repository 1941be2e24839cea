#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cover_probe.py: groups whose lower-left tap waits on a second bank read
# ----------------------------------------------------------------------

# The tap window serves each missing tap from the first missing word of
# its bank, and a tap of another word in that bank waits for a second read.
# This probe follows the window of the cycle model (policy kept_steep) and
# counts the groups in which that wait rests on one compare of the cover
# logic: lane 0's lower-left tap missing behind its upper-right tap in one
# bank, with its lower-right word the first miss of the other bank. If the
# compare of lane 0's lower-right and lower-left words is inverted, those
# groups leave without the lower-left word. It counts them over the frames
# of the bench runs that the model replays, over random legal tiles, and
# over a search of affine 64x32 frames that the extra bench can run.

import argparse
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import tap_window  # noqa: E402
import tnr_model as model  # noqa: E402


class CoverProbe(tap_window.KeptSteep):
    """Kept window with two lanes' cover logic, as the RTL forms it, counted."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.found = []

    def waits(self, taps, miss, first, inverted):
        for t in range(len(taps)):
            covered = False
            for u in range(len(taps)):
                same = taps[u] == taps[t]
                if inverted and (u, t) == (3, 2):
                    same = not same
                if first[u] and same:
                    covered = True
            if miss[t] and not covered:
                return True
        return False

    def form(self, group):
        lanes = group.lanes
        if lanes:
            invalidate = group.pass_first and self.fresh
            detect = False
            if self.lanes >= 2 and not self.split_mode:
                rows = max(lane.row_b for lane in lanes) - min(lane.row_a for lane in lanes)
                words = max(lane.word_b for lane in lanes) - min(lane.word_a for lane in lanes)
                detect = rows > 2 or words > 1
            taps, miss, first, seen = [], [], [], [False, False]
            for index, lane in enumerate(lanes):
                active = not self.split_mode or index == self.split_lane
                for row, word in lane.taps():
                    bank = (row ^ word) & 1
                    missing = active and (invalidate or self.find(bank, row, word) is None)
                    taps.append((row, word))
                    miss.append(missing)
                    first.append(missing and not seen[bank])
                    seen[bank] = seen[bank] or missing
            if not detect and self.waits(taps, miss, first, False) != self.waits(taps, miss, first, True):
                self.found.append((group.tile, "chroma" if group.chroma else "luma", group.row, group.position))
        return super().form(group)


def frame_count(words, width, height, lanes):
    probe = CoverProbe(lanes)
    tap_window.replay(probe, tap_window.frame_groups(words, width, height, lanes, rule=probe.rule))
    return probe.found


def motion_words(motion):
    a, b, c, d, e, f, g, h = motion.matrix()
    return (round(a * 2 ** 22), round(b * 2 ** 22), round(c * 2 ** 16),
            round(d * 2 ** 22), round(e * 2 ** 22), round(f * 2 ** 16),
            round(g * 2 ** 34), round(h * 2 ** 34))


def search(draws, seed, width=64, height=32):
    """Affine frames turned 55 to 90 degrees from an axis, zoom 0.55 to 0.75."""
    rng = random.Random(seed)
    found = []
    for _ in range(draws):
        degrees = rng.uniform(55, 90) * rng.choice((-1, 1)) + rng.choice((0, 180))
        scale = rng.uniform(0.55, 0.75)
        mirror = rng.random() < 0.5
        motion = gen_cases.Motion(pan=(rng.uniform(-width / 2, width / 2), rng.uniform(-height / 2, height / 2)),
                                  degrees=degrees, scale=scale, centre=(width / 2, height / 2))
        if mirror:
            a, b, c, d, e, f, g, h = motion.matrix()
            motion = gen_cases.Projective(coefficients=(-a, -b, width - c, d, e, f, g, h))
        words = motion_words(motion)
        if not all(model.fits(word, n) for word, n in zip(words, model.WORD_WIDTH)):
            continue
        groups = frame_count(words, width, height, 2)
        if groups:
            found.append((degrees, scale, mirror, [round(value, 4) for value in motion.matrix()], groups))
    return found


def main():
    parser = argparse.ArgumentParser(description="Count the groups that reach one compare of the cover logic.")
    parser.add_argument("--random", type=int, default=500, help="random legal tiles at two lanes")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random tiles")
    parser.add_argument("--search", type=int, default=300, help="affine 64x32 frames to draw")
    parser.add_argument("--search-seed", type=int, default=5)
    parser.add_argument("--case", nargs="*", default=[], help="case folders to count, at one and two lanes")
    arguments = parser.parse_args()
    started = time.time()

    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    for run, folders in tap_window.BENCH_RUNS.items():
        count = 0
        for folder in folders:
            words, width, height, failed = tap_window.read_case(os.path.join(cases, folder))
            if not failed:
                count += len(frame_count(words, width, height, 2))
        print(f"bench run {run}: {count} groups at two lanes")
    for folder in arguments.case:
        words, width, height, failed = tap_window.read_case(folder)
        for lanes in (1, 2):
            groups = [] if failed else frame_count(words, width, height, lanes)
            print(f"case {folder}, {lanes} lane(s): {len(groups)} groups {groups}")

    if arguments.random:
        tiles, _ = tap_window.random_tiles(arguments.random, arguments.seed)
        probe = CoverProbe(2)
        tap_window.replay(probe, (group for words, (tx, ty), width, height, box, _ in tiles
                                  for group in tap_window.tile_groups(words, width, height, 2, tx, ty, box,
                                                                      probe.rule)))
        print(f"{arguments.random} random legal tiles, seed {arguments.seed}: {len(probe.found)} groups at two lanes")
    if arguments.search:
        found = search(arguments.search, arguments.search_seed)
        for degrees, scale, mirror, matrix, groups in found:
            print(f"  {degrees:7.2f} degrees, zoom {scale:.3f}, mirrored {mirror}: {len(groups)} groups, map {matrix}")
        print(f"{len(found)} of {arguments.search} affine 64x32 frames, seed {arguments.search_seed}, "
              f"hold such groups at two lanes")
    print(f"time {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
