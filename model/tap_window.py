#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tap_window.py: cycle model of the tap window's bank reads
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import sys
import time
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tnr_model as model
import test_model

LUMA_WORD = 6
CHROMA_WORD = 3
LATENCY = 3

CASES = ("pass start (luma)", "pass start (chroma)", "row start (luma)", "row start (chroma)",
         "row and word step", "word step over three rows", "steep step (two rows a group)",
         "other step", "split")

# Frames of each bench run that warps, in the order the testbench runs them
BENCH_RUNS = {
    "workload": ("workload",),
    "large_footprint": ("large_footprint", "shear"),
    "border": ("border", "narrow", "perspective"),
    "stalls": ("reset_frame", "border", "pairs_4"),
    "turn": ("extra_turn",),
}


# ----------------------------------------------------------------------
# Groups issued by the warp sequencer
# ----------------------------------------------------------------------

class Lane:
    """Clamped taps of one lane, from the footprint's origin."""
    __slots__ = ("row_a", "row_b", "word_a", "word_b", "place_a", "place_b")

    def __init__(self, row_a, row_b, word_a, word_b, place_a, place_b):
        self.row_a, self.row_b = row_a, row_b
        self.word_a, self.word_b = word_a, word_b
        self.place_a, self.place_b = place_a, place_b

    def taps(self):
        return ((self.row_a, self.word_a), (self.row_a, self.word_b),
                (self.row_b, self.word_a), (self.row_b, self.word_b))


class Group:
    """One cycle of lanes. An unblended tile's groups have no lanes."""
    __slots__ = ("tile", "chroma", "row", "position", "row_first", "pass_first",
                 "lanes", "last_row", "last_word", "samples")

    def __init__(self, tile, chroma, row, position, lanes, last_row=0, last_word=0, samples=None):
        self.tile = tile
        self.chroma = chroma
        self.row = row
        self.position = position
        self.row_first = position == 0
        self.pass_first = position == 0 and row == 0
        self.lanes = lanes
        self.last_row = last_row
        self.last_word = last_word
        self.samples = len(lanes) if samples is None else samples

    @property
    def name(self):
        return "chroma" if self.chroma else "luma"


def lane_taps(position, box, chroma):
    # Same clamp as the lane: a column left of the footprint reads word 0
    # twice, one at or past its right edge reads the edge twice.
    xa, xb, ya, yb, _, _ = model.taps(position, box)
    x0, _, y0, _ = box
    size = CHROMA_WORD if chroma else LUMA_WORD
    word_a, place_a = divmod(xa - x0, size)
    word_b, place_b = divmod(xb - x0, size)
    return Lane(ya - y0, yb - y0, word_a, word_b, place_a, place_b)


class IssueRule:
    """When a two-lane tile's luma pass is issued one sample a group."""

    def __init__(self, steep_span=None, wide_columns=None):
        self.steep_span = steep_span
        self.wide_columns = wide_columns

    def steep(self, words, tx, ty):
        # Rows of the luma corners in 1/32 row, in the order of the corner
        # projection: top left, top right, bottom left, bottom right. A
        # corner with w out of range gives no row, and the tile is taken as
        # not steep.
        if self.steep_span is None:
            return False
        x, y = model.TILE_WIDTH * tx, model.TILE_HEIGHT * ty
        rows = []
        for corner_x, corner_y in ((x, y), (x + 31, y), (x, y + 15), (x + 31, y + 15)):
            position = model.project(words, corner_x, corner_y, 0)
            if position is None:
                return False
            rows.append(position[1])
        top, bottom = rows[1] - rows[0], rows[3] - rows[2]
        return abs(top) > self.steep_span or abs(bottom) > self.steep_span

    def single(self, words, tx, ty, box, lanes, unblend_all=False):
        # An unblended tile is never marked, so its groups keep both lanes
        if lanes != 2 or unblend_all or box.reason:
            return False
        if self.steep(words, tx, ty):
            return True
        if self.wide_columns is not None and not box.reason:
            return box.luma[1] - box.luma[0] + 1 > self.wide_columns
        return False


def tile_groups(words, width, height, lanes, tx, ty, box=None, rule=None, unblend_all=False):
    """Groups of one tile in issue order: luma rows, then chroma rows."""
    if box is None:
        box = model.footprint(words, tx, ty, width, height)
    tile = (tx, ty)
    groups = []
    chroma_positions = 2 * model.TILE_WIDTH // 2 if lanes == 1 else model.TILE_WIDTH // 2

    # one sample a group for the luma pass of a single-sample tile
    single = rule is not None and rule.single(words, tx, ty, box, lanes, unblend_all)
    luma_lanes = 1 if single else lanes

    # unblended tile
    if box.reason:
        for row in range(model.TILE_HEIGHT):
            for position in range(model.TILE_WIDTH // luma_lanes):
                groups.append(Group(tile, False, row, position, (), samples=luma_lanes))
        for row in range(model.TILE_HEIGHT // 2):
            for position in range(chroma_positions):
                groups.append(Group(tile, True, row, position, (), samples=1 if lanes == 1 else 2))
        return groups

    # luma pass
    x0, x1, y0, y1 = box.luma
    last_row, last_word = y1 - y0, (x1 - x0) // LUMA_WORD
    for row in range(model.TILE_HEIGHT):
        y = model.TILE_HEIGHT * ty + row
        for position in range(model.TILE_WIDTH // luma_lanes):
            x = model.TILE_WIDTH * tx + luma_lanes * position
            taps = tuple(lane_taps(model.project(words, x + lane, y, 0), box.luma, False)
                         for lane in range(luma_lanes))
            groups.append(Group(tile, False, row, position, taps, last_row, last_word))

    # chroma pass: at one lane Cb and Cr are two groups, at two lanes one
    x0, x1, y0, y1 = box.chroma
    last_row, last_word = y1 - y0, (x1 - x0) // CHROMA_WORD
    for row in range(model.TILE_HEIGHT // 2):
        yc = model.TILE_HEIGHT // 2 * ty + row
        for position in range(chroma_positions):
            xc = model.TILE_WIDTH // 2 * tx + (position // 2 if lanes == 1 else position)
            lane = lane_taps(model.project(words, 2 * xc, 2 * yc, 1), box.chroma, True)
            groups.append(Group(tile, True, row, position, (lane,) * lanes, last_row, last_word))
    return groups


def frame_groups(words, width, height, lanes, unblend_all=False, rule=None):
    """Groups of every tile of a frame, in raster order."""
    for ty in range(height // model.TILE_HEIGHT):
        for tx in range(width // model.TILE_WIDTH):
            box = model.Footprint("fit failed") if unblend_all else None
            yield from tile_groups(words, width, height, lanes, tx, ty, box, rule, unblend_all)


def read_case(folder):
    """Homography words, plane size and fit outcome of a case folder."""
    with open(os.path.join(folder, "case.hex")) as handle:
        config = [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]
    words = tuple(word - (1 << 32) if word >> 31 else word for word in config[23:31])
    fit_failed = bool(config[18] & 2)
    return words, config[0], config[1], fit_failed


# ----------------------------------------------------------------------
# Case of a wait
# ----------------------------------------------------------------------

def wait_case(waiting, previous):
    """Case of a group that waits, against the group formed before it."""
    lanes = waiting.lanes
    if waiting.pass_first:
        return "pass start (chroma)" if waiting.chroma else "pass start (luma)"
    row_low = min(lane.row_a for lane in lanes)
    row_high = max(lane.row_b for lane in lanes)
    word_low = min(lane.word_a for lane in lanes)
    word_high = max(lane.word_b for lane in lanes)
    if row_high - row_low > 2 or word_high - word_low > 1:
        return "split"
    if waiting.row_first:
        return "row start (chroma)" if waiting.chroma else "row start (luma)"

    # word_a and word_b both count, since a step of word_b alone is new
    if previous is None or not previous.lanes:
        return "other step"
    previous_row = min(lane.row_a for lane in previous.lanes)
    previous_low = min(lane.word_a for lane in previous.lanes)
    previous_high = max(lane.word_b for lane in previous.lanes)
    word_moved = word_low != previous_low or word_high != previous_high
    if abs(row_low - previous_row) >= 2:
        return "steep step (two rows a group)"
    if row_high - row_low == 2 and word_moved:
        return "word step over three rows"
    if row_low != previous_row and word_moved:
        return "row and word step"
    return "other step"


# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------

class Counts:
    def __init__(self, lanes):
        self.lanes = lanes
        self.latency = Counter()
        self.lanes_by_case = Counter()
        self.groups_by_case = Counter()
        self.lanes_waited = 0
        self.lanes_behind = 0
        self.cycles = 0
        self.groups = 0
        self.unblended_groups = 0
        self.samples = 0
        self.single_tiles = 0
        self.replaced = Counter()
        self.wait_cycles = 0
        self.entry_waits = 0
        self.demand_reads = 0
        self.ahead_reads = 0
        self.start_reads = 0
        self.issue_waits = 0
        self.issue_wait_groups = {}
        self.watch_by_case = Counter()
        self.rows = []

    @property
    def lanes_over(self):
        return sum(count for cycles, count in self.latency.items() if cycles > LATENCY)

    def spread(self):
        return " ".join(f"{cycles}: {count}" for cycles, count in sorted(self.latency.items()))

    def report(self, out=sys.stdout):
        total = sum(self.latency.values())
        print(f"lanes by cycles from the coordinate register: {self.spread()} "
              f"({self.lanes_waited} after a wait in the window, {self.lanes_behind} held behind one)",
              file=out)
        print(f"lanes over three cycles: {self.lanes_over} of {total}", file=out)
        for name in CASES:
            if self.lanes_by_case[name] or self.groups_by_case[name]:
                print(f"  {name:32s} {self.lanes_by_case[name]:7d} lanes {self.groups_by_case[name]:6d} waits",
                      file=out)
        lane_cycles = self.lanes * self.cycles
        use = 100.0 * total / lane_cycles if lane_cycles else 0.0
        print(f"cycles {self.cycles}: {self.groups} groups ({self.unblended_groups} of unblended tiles), "
              f"{self.wait_cycles} waits in the window, {self.entry_waits} waits before the coordinate register",
              file=out)
        print(f"lane cycles {lane_cycles}, blended lanes {total}, lane use {use:.2f}%", file=out)
        if self.samples != total:
            print(f"samples of every group {self.samples}, "
                  f"{100.0 * self.samples / lane_cycles if lane_cycles else 0.0:.2f}% of lane cycles", file=out)
        if self.single_tiles:
            print(f"tiles issued one sample a group: {self.single_tiles}", file=out)
        if self.replaced:
            print("reads into a kept or needed entry: " + ", ".join(
                f"{kind} over rank {rank} {number}" for (kind, rank), number in sorted(self.replaced.items())),
                file=out)
        print(f"bank reads: {self.demand_reads} on demand, {self.ahead_reads} ahead", file=out)
        if self.start_reads or self.issue_waits:
            print(f"start reads {self.start_reads}, issue waits {self.issue_waits} cycles before "
                  f"{len(self.issue_wait_groups)} row starts ({self.lanes * self.issue_waits} lane cycles)", file=out)
        if self.watch_by_case and self.watch_by_case != self.lanes_by_case:
            print("  as the watch files them: " + ", ".join(
                f"{name} {self.watch_by_case[name]}" for name in CASES if self.watch_by_case[name]), file=out)
        if self.rows:
            self.report_rows(out)

    def report_rows(self, out):
        # A row whose taps need more words of one bank than it has groups
        # must wait with any window that reads only while the row runs.
        over = [row for row in self.rows if row[0] > row[1]]
        largest = max(row[0] for row in self.rows)
        print(f"luma rows: {len(self.rows)}, {len(over)} need more words of one bank than "
              f"their {self.rows[0][1]} groups (largest {largest})", file=out)
        buckets = Counter(min(row[0], 40) // 4 for row in self.rows)
        print("  words of the busier bank   rows   mean cycles   mean reads of the busier bank", file=out)
        for bucket in sorted(buckets):
            chosen = [row for row in self.rows if min(row[0], 40) // 4 == bucket]
            label = f"{4 * bucket} to {4 * bucket + 3}" if bucket < 10 else "40 or more"
            cycles = sum(row[2] for row in chosen) / len(chosen)
            reads = sum(row[3] for row in chosen) / len(chosen)
            print(f"  {label:24s} {len(chosen):7d}   {cycles:11.2f}   {reads:11.2f}", file=out)


# ----------------------------------------------------------------------
# Window of the current release
# ----------------------------------------------------------------------

class ReleaseWindow:
    """Tap window as built: three entries a bank, read-ahead of row start + 2."""

    slots = 3
    rule = None

    def __init__(self, lanes):
        self.lanes = lanes
        self.valid = [[False] * self.slots for _ in range(2)]
        self.future = [[False] * self.slots for _ in range(2)]
        self.tag = [[None] * self.slots for _ in range(2)]
        self.fresh = True
        self.split_mode = False
        self.split_lane = 0
        self.start = None
        self.read_log = []

    # ------------------------------------------------------------------
    # Policy hooks
    # ------------------------------------------------------------------

    def entry_wait(self, group):
        """Cycles that a group waits before it enters the coordinate register."""
        return 0

    def ahead_words(self, group):
        """Words to read ahead in a cycle, as (row, word), first choice first."""
        if self.start is None:
            return []
        row, word = self.start
        return [(row + 2, word), (row + 2, word + 1)]

    def rank(self, bank, slot, needed):
        """Replacement rank of an entry, lowest first."""
        if (bank, slot) in needed:
            return 3
        if not self.valid[bank][slot]:
            return 0
        return 2 if self.future[bank][slot] else 1

    def ahead_allowed(self, rank):
        return rank <= 1

    def idle(self):
        """A cycle with no group in the window's first stage."""
        self.read_log = []

    # ------------------------------------------------------------------
    # One cycle of the first stage
    # ------------------------------------------------------------------

    def find(self, bank, row, word):
        for slot in range(self.slots):
            if self.valid[bank][slot] and self.tag[bank][slot] == (row, word):
                return slot
        return None

    def best_slot(self, bank, needed):
        ranks = [self.rank(bank, slot, needed) for slot in range(self.slots)]
        best = ranks.index(min(ranks))
        return best, ranks[best]

    def write(self, fills):
        for bank, slot, tag, read_ahead in fills:
            self.valid[bank][slot] = True
            self.future[bank][slot] = read_ahead
            self.tag[bank][slot] = tag
        self.read_log = fills

    def form(self, group):
        """Form a group for one cycle; True when its taps leave for the tap register."""
        self.read_log = []
        invalidate = group.pass_first and self.fresh
        if invalidate:
            for bank in (0, 1):
                self.valid[bank] = [False] * self.slots

        # split of a group whose taps span over three rows or two words
        lanes = group.lanes
        detect = False
        if self.lanes >= 2 and lanes and not self.split_mode:
            row_low = min(lane.row_a for lane in lanes)
            row_high = max(lane.row_b for lane in lanes)
            word_low = min(lane.word_a for lane in lanes)
            word_high = max(lane.word_b for lane in lanes)
            detect = row_high - row_low > 2 or word_high - word_low > 1
        served = lanes
        if self.split_mode:
            served = lanes[self.split_lane:self.split_lane + 1]

        # lookup and demand reads, the first missing word of each bank
        needed = set()
        demand = [None, None]
        waiting = False
        for lane in served:
            for row, word in lane.taps():
                bank = (row ^ word) & 1
                slot = self.find(bank, row, word)
                if slot is not None:
                    needed.add((bank, slot))
                elif demand[bank] is None:
                    demand[bank] = (row, word)
                elif demand[bank] != (row, word):
                    waiting = True

        # read-ahead candidates, on the footprint
        ahead = [None, None]
        if lanes and not invalidate:
            for row, word in self.ahead_words(group):
                bank = (row ^ word) & 1
                if (ahead[bank] is None and self.find(bank, row, word) is None
                        and row <= group.last_row and word <= group.last_word):
                    ahead[bank] = (row, word)

        # entries to fill
        fills = []
        if not detect:
            for bank in (0, 1):
                best, rank = self.best_slot(bank, needed)
                if demand[bank] is not None:
                    fills.append((bank, best, demand[bank], False))
                elif ahead[bank] is not None and self.ahead_allowed(rank):
                    fills.append((bank, best, ahead[bank], True))

        # progress
        done = not waiting and not detect
        last = not self.split_mode or self.split_lane == len(lanes) - 1
        taken = done and last
        if taken:
            self.split_mode, self.split_lane = False, 0
        else:
            if detect:
                self.split_mode = True
            if self.split_mode and done:
                self.split_lane += 1

        # entry state
        for bank, slot in needed:
            self.future[bank][slot] = False
        self.write(fills)

        if lanes and group.row_first and self.fresh:
            self.start = (lanes[0].row_a, lanes[0].word_a)
        self.fresh = taken
        return taken


class NoReadAhead(ReleaseWindow):
    """The release window without its next-row read-ahead."""

    def ahead_words(self, group):
        return []


class FourSlots(ReleaseWindow):
    """The release window with four entries a bank."""

    slots = 4


class EntryWait(ReleaseWindow):
    """The release window, with a group that would wait in the window held
    before the coordinate register instead while its extra words are read."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.early = []
        self.target = None

    def missing(self, group):
        words = ([], [])
        for lane in group.lanes:
            for row, word in lane.taps():
                bank = (row ^ word) & 1
                if self.find(bank, row, word) is None and (row, word) not in words[bank]:
                    words[bank].append((row, word))
        return words

    def entry_wait(self, group):
        # A pass start empties the window as it forms, so an early read
        # would be lost. Its waits stay in the window.
        if group.pass_first or not group.lanes:
            return 0
        words = self.missing(group)
        self.early = [words[0][:-1], words[1][:-1]]
        self.target = group
        return max(len(words[0]), len(words[1])) - 1 if any(self.early) else 0

    def idle(self):
        self.read_log = []
        needed = set()
        for lane in self.target.lanes:
            for row, word in lane.taps():
                bank = (row ^ word) & 1
                slot = self.find(bank, row, word)
                if slot is not None:
                    needed.add((bank, slot))
        fills = []
        for bank in (0, 1):
            if self.early[bank]:
                slot, _ = self.best_slot(bank, needed)
                fills.append((bank, slot, self.early[bank].pop(0), False))
        self.write(fills)


# ----------------------------------------------------------------------
# Window as kept: release window and read ahead in the direction of travel
# ----------------------------------------------------------------------

class KeptWindow(ReleaseWindow):
    """Release window with the next row's word in the leading column read ahead."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.down = True
        self.right = True
        self.seen = False
        self.last_step = (0, 0)
        self.held = []

    def travel_targets(self, lanes, last_row, last_word):
        """Words to read ahead in the direction of travel, one per bank."""
        row_low = min(lane.row_a for lane in lanes)
        row_high = max(lane.row_b for lane in lanes)
        word_low = min(lane.word_a for lane in lanes)
        word_high = max(lane.word_b for lane in lanes)
        down = row_high < last_row if self.down else row_low == 0
        edge_row = row_high if down else row_low
        lead_row = (row_high + 1) % 32 if down else (row_low - 1) % 32
        row_bounded = row_high < last_row if down else row_low != 0

        if self.lanes == 1:
            word = word_high if self.right else word_low
            return [(lead_row, word)] if row_bounded else []

        # At two lanes the leading column lies past the group's words
        word = (word_high + 1) % 16 if self.right else (word_low - 1) % 16
        word_bounded = word_high < last_word if self.right else word_low != 0
        if not word_bounded:
            return []
        targets = [(edge_row, word)]
        if row_bounded:
            targets.append((lead_row, word))
        return targets

    def rank(self, bank, slot, needed):
        if (bank, slot) in needed:
            return 4
        if not self.valid[bank][slot]:
            return 0
        if self.tag[bank][slot] in self.held:
            return 3
        return 2 if self.future[bank][slot] else 1

    def form(self, group):
        self.read_log = []
        invalidate = group.pass_first and self.fresh
        if invalidate:
            for bank in (0, 1):
                self.valid[bank] = [False] * self.slots

        # split of a group whose taps span over three rows or two words
        lanes = group.lanes
        detect = False
        if self.lanes >= 2 and lanes and not self.split_mode:
            row_low = min(lane.row_a for lane in lanes)
            row_high = max(lane.row_b for lane in lanes)
            word_low = min(lane.word_a for lane in lanes)
            word_high = max(lane.word_b for lane in lanes)
            detect = row_high - row_low > 2 or word_high - word_low > 1
        served = lanes
        if self.split_mode:
            served = lanes[self.split_lane:self.split_lane + 1]

        # lookup and demand reads
        needed = set()
        demand = [None, None]
        waiting = False
        for lane in served:
            for row, word in lane.taps():
                bank = (row ^ word) & 1
                slot = self.find(bank, row, word)
                if slot is not None:
                    needed.add((bank, slot))
                elif demand[bank] is None:
                    demand[bank] = (row, word)
                elif demand[bank] != (row, word):
                    waiting = True

        # row-start read ahead
        ahead = [None, None]
        if lanes and not invalidate:
            for row, word in self.ahead_words(group):
                bank = (row ^ word) & 1
                if (ahead[bank] is None and self.find(bank, row, word) is None
                        and row <= group.last_row and word <= group.last_word):
                    ahead[bank] = (row, word)

        # read ahead in the direction of travel
        self.held = []
        travel = [None, None]
        if lanes and not self.split_mode:
            self.held = self.travel_targets(lanes, group.last_row, group.last_word)
            for row, word in self.held:
                bank = (row ^ word) & 1
                if demand[bank] != (row, word) and self.find(bank, row, word) is None:
                    travel[bank] = (row, word)

        # entries to fill: demand, then travel, then row start
        fills = []
        if not detect:
            for bank in (0, 1):
                best, rank = self.best_slot(bank, needed)
                if demand[bank] is not None:
                    fills.append((bank, best, demand[bank], False))
                elif travel[bank] is not None and (self.lanes == 1 or rank <= 2):
                    fills.append((bank, best, travel[bank], True))
                elif ahead[bank] is not None and travel[bank] is None and self.ahead_allowed(rank):
                    fills.append((bank, best, ahead[bank], True))

        # progress
        done = not waiting and not detect
        last = not self.split_mode or self.split_lane == len(lanes) - 1
        taken = done and last
        if taken:
            self.split_mode, self.split_lane = False, 0
        else:
            if detect:
                self.split_mode = True
            if self.split_mode and done:
                self.split_lane += 1

        # direction of travel, from lane 0's steps within a row
        if taken and lanes:
            row, word = lanes[0].row_a, lanes[0].word_a
            if self.seen and not group.row_first:
                if row != self.last_step[0]:
                    self.down = row > self.last_step[0]
                if word != self.last_step[1]:
                    self.right = word > self.last_step[1]
            self.seen = True
            self.last_step = (row, word)

        # entry state
        for bank, slot in needed:
            self.future[bank][slot] = False
        self.write(fills)

        if lanes and group.row_first and self.fresh:
            self.start = (lanes[0].row_a, lanes[0].word_a)
        self.fresh = taken
        return taken


class ProbeWindow(KeptWindow):
    """Kept window at one lane, with each row's first sample issued twice:
    first as a probe that only reads, then as the sample itself.

    The probe goes through the lanes' own arithmetic one cycle ahead of the
    row's first sample, so its taps are those of that sample bit for bit.
    In its cycle it reads the first missing word of each bank, and the
    sample, one cycle behind it, finds at most one missing word a bank.
    The probe makes no output and is not a lane of the count. Its cycle
    is a wait before the coordinate register, one lane cycle a row."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.probe = None
        self.probe_emptied = False

    def entry_wait(self, group):
        if self.lanes == 1 and group.row_first and group.lanes:
            self.probe = group
            return 1
        return 0

    def idle(self):
        # As in the RTL, the probe passes the window's first stage as a
        # group: its own read-ahead targets rank its entries, and the
        # entries it finds are marked used, but it reads only on demand
        self.read_log = []
        group = self.probe
        if group.pass_first and self.fresh:
            for bank in (0, 1):
                self.valid[bank] = [False] * self.slots
            self.probe_emptied = True
        self.held = self.travel_targets(group.lanes, group.last_row, group.last_word)
        needed = set()
        demand = [None, None]
        for lane in group.lanes:
            for row, word in lane.taps():
                bank = (row ^ word) & 1
                slot = self.find(bank, row, word)
                if slot is not None:
                    needed.add((bank, slot))
                elif demand[bank] is None:
                    demand[bank] = (row, word)
        fills = []
        for bank in (0, 1):
            if demand[bank] is not None:
                slot, _ = self.best_slot(bank, needed)
                fills.append((bank, slot, demand[bank], False))
        for bank, slot in needed:
            self.future[bank][slot] = False
        self.write(fills)

    def form(self, group):
        # The probe emptied the window at a pass start, so the sample
        # behind it must not empty it again
        if group is self.probe and self.probe_emptied:
            self.probe_emptied = False
            group.pass_first = False
            try:
                taken = super().form(group)
            finally:
                group.pass_first = True
            return taken
        return super().form(group)


class BothRowsWindow(KeptWindow):
    """Kept window whose read ahead at one lane takes, in the leading
    column, both the row below the lane's rows and the row above them.

    The two words lie three rows apart, so in different banks, and each
    takes the one entry of its bank that the lane's four taps leave free.
    A step that moves a row and a word at once then needs at most one new
    word of each bank in either row direction, and the learned row
    direction is no longer used at one lane."""

    def travel_targets(self, lanes, last_row, last_word):
        if self.lanes != 1:
            return super().travel_targets(lanes, last_row, last_word)
        lane = lanes[0]
        word = lane.word_b if self.right else lane.word_a
        targets = []
        if lane.row_b < last_row:
            targets.append((lane.row_b + 1, word))
        if lane.row_a != 0:
            targets.append((lane.row_a - 1, word))
        return targets


class ProbeBothWindow(ProbeWindow, BothRowsWindow):
    """The probe at row starts and the read ahead of both rows."""


# ----------------------------------------------------------------------
# Window with read ahead in the direction of travel and start entries
# ----------------------------------------------------------------------

FRONT_STAGES = 6


class Start:
    """Taps of a row's first group, as the start projection gives them."""
    __slots__ = ("group", "pass_first", "blend", "taps")

    def __init__(self, group):
        self.group = group
        self.pass_first = group.pass_first
        self.blend = bool(group.lanes)
        self.taps = [tap for lane in group.lanes for tap in lane.taps()]


class TravelStart(ReleaseWindow):
    """Entries by lanes, travel read ahead, start entries and the wait at issue."""

    rule = None
    ahead_needs_free = True
    request_delay = 7

    def __init__(self, lanes):
        self.lanes = lanes
        self.slots = self.slots_by_lanes(lanes)
        entries = 2 * self.slots
        self.valid = [False] * entries
        self.future = [False] * entries
        self.next = [False] * entries
        self.tag = [(0, 0)] * entries
        self.fresh = True
        self.split_mode = False
        self.split_lane = 0
        self.read_log = []

        # learned direction, from reset
        self.down = True
        self.right = True
        self.seen = False
        self.travel_row = 0
        self.travel_word = 0

        # start entries and the projection
        self.start = None
        self.next_valid = False
        self.next_done = False
        self.projection = None
        self.projection_due = None
        self.claimed = False
        self.stale = None

    @staticmethod
    def slots_by_lanes(lanes):
        return 4 if lanes == 1 else 6

    # ------------------------------------------------------------------
    # One cycle of the first stage, on a group or a bubble
    # ------------------------------------------------------------------

    def start_entries(self, start, entries):
        """Start reads of this cycle, kept entries and the ready rule."""
        next_read = [None, None]
        entry_start = set()
        ready_now = True
        if start is not None and start.blend:
            distinct = []
            for tag in start.taps:
                if tag not in distinct:
                    distinct.append(tag)
            present = {}
            counts = [0, 0]
            missing_counts = [0, 0]
            for tag in distinct:
                bank = (tag[0] ^ tag[1]) & 1
                present[tag] = [e for e in range(bank, entries, 2)
                                if self.valid[e] and self.next[e] == start.pass_first and self.tag[e] == tag]
                counts[bank] += 1
                if not present[tag]:
                    missing_counts[bank] += 1
            kept = [0, 0]
            for tag in distinct:
                bank = (tag[0] ^ tag[1]) & 1
                if self.next_valid and present[tag] and kept[bank] + 1 < counts[bank]:
                    kept[bank] += 1
                    entry_start.update(present[tag])
            for tag in distinct:
                bank = (tag[0] ^ tag[1]) & 1
                if self.next_valid and not present[tag] and missing_counts[bank] >= 2 and next_read[bank] is None:
                    next_read[bank] = tag
            ready_now = all(count < 2 for count in missing_counts)
        return next_read, entry_start, ready_now, None

    def evaluate(self, group, coords, last_row, last_word):
        lanes = self.lanes
        valid = group is not None
        blend = valid and bool(group.lanes)
        active = [blend and l < len(group.lanes) for l in range(lanes)]
        mask = [blend and (not self.split_mode or self.split_lane == l) for l in range(lanes)]

        def bounds(lanes_used):
            row_low, row_high = coords[0].row_a, coords[0].row_b
            word_low, word_high = coords[0].word_a, coords[0].word_b
            for l in range(1, lanes_used):
                if active[l]:
                    row_low, row_high = min(row_low, coords[l].row_a), max(row_high, coords[l].row_b)
                    word_low, word_high = min(word_low, coords[l].word_a), max(word_high, coords[l].word_b)
            return row_low, row_high, word_low, word_high

        row_low, row_high, word_low, word_high = bounds(lanes)
        split_now = lanes >= 2 and (row_high - row_low > 2 or word_high - word_low > 1)
        detect = split_now and not self.split_mode and any(active)

        # lookup
        invalidate = valid and group.pass_first and self.fresh
        entries = 2 * self.slots
        lookup = [self.valid[e] and (self.next[e] if invalidate else not self.next[e]) for e in range(entries)]
        taps = []
        for l in range(lanes):
            for row, word in coords[l].taps():
                taps.append((row, word, mask[l]))
        needed = set()
        missing = []
        for row, word, on in taps:
            if not on:
                continue
            bank = (row ^ word) & 1
            hits = [e for e in range(bank, entries, 2) if lookup[e] and self.tag[e] == (row, word)]
            needed.update(hits)
            if not hits:
                missing.append((bank, (row, word)))

        # demand reads, the first missing tap of each bank
        demand = [None, None]
        demand_wait = False
        for bank, tag in missing:
            if demand[bank] is None:
                demand[bank] = tag
            elif demand[bank] != tag:
                demand_wait = True

        # start entries
        start = self.start
        start_blend = start is not None and start.blend
        next_read, entry_start, ready_now, candidate = self.start_entries(start, entries)

        # read ahead in the direction of travel
        if self.down:
            down_now = row_high < last_row
        else:
            down_now = row_low == 0
        edge_row = row_high if down_now else row_low
        lead_row = (row_high + 1) % 32 if down_now else (row_low - 1) % 32
        lead_row_bounded = row_high < last_row if down_now else row_low != 0
        if lanes == 1:
            lead_word = word_high if self.right else word_low
            lead_word_bounded = True
            targets = [(lead_row, lead_word, lead_row_bounded), (lead_row, lead_word, False)]
        else:
            lead_word = (word_high + 1) % 16 if self.right else (word_low - 1) % 16
            lead_word_bounded = word_high < last_word if self.right else word_low != 0
            targets = [(edge_row, lead_word, lead_word_bounded),
                       (lead_row, lead_word, lead_row_bounded and lead_word_bounded)]
        travel = []
        for row, word, bounded in targets:
            bank = (row ^ word) & 1
            present = demand[bank] == (row, word) or any(
                lookup[e] and self.tag[e] == (row, word) for e in range(bank, entries, 2))
            travel.append(active[0] and not self.split_mode and bounded and not present)
        entry_target = {e for e in range(entries) for row, word, bounded in targets
                        if bounded and self.tag[e] == (row, word)}

        # replacement ranks
        best = [0, 0]
        free = [False, False]
        ranks = [0] * entries
        for bank in (0, 1):
            for e in range(bank, entries, 2):
                if e in needed:
                    rank = 4
                elif not self.valid[e]:
                    rank = 0
                elif e in entry_target or e in entry_start:
                    rank = 3
                elif not lookup[e] and not self.next[e]:
                    rank = 0
                elif self.future[e]:
                    rank = 2
                else:
                    rank = 1
                ranks[e] = rank
            chosen = min(range(bank, entries, 2), key=lambda e: (ranks[e], e))
            best[bank] = chosen
            free[bank] = ranks[chosen] <= 2 or not self.ahead_needs_free

        # fills: demand, then travel targets in order, then start reads
        fills = [None, None]
        if not detect:
            for bank in (0, 1):
                if demand[bank] is not None:
                    fills[bank] = (best[bank], demand[bank], "demand")
            for k, (row, word, _) in enumerate(targets):
                bank = (row ^ word) & 1
                if travel[k] and fills[bank] is None and free[bank]:
                    fills[bank] = (best[bank], (row, word), "travel")
            for bank in (0, 1):
                if next_read[bank] is not None and fills[bank] is None and free[bank]:
                    fills[bank] = (best[bank], next_read[bank], "start")

        done = not demand_wait and not detect
        count = len(group.lanes) if blend else lanes
        last = not self.split_mode or self.split_lane == count - 1
        take = valid and done and last
        return dict(valid=valid, blend=blend, take=take, done=done, detect=detect, invalidate=invalidate,
                    lookup=lookup, needed=needed, fills=fills, demand=demand, missing=missing,
                    targets=targets, travel=travel, next_read=next_read, ready_now=ready_now,
                    start_blend=start_blend, ranks=ranks, best=best, free=free, low=(row_low, word_low),
                    candidate=candidate)

    def update(self, group, state):
        entries = 2 * self.slots
        if state["invalidate"]:
            self.valid = list(state["lookup"])
        for e in state["needed"]:
            self.future[e] = False
        if state["invalidate"]:
            self.next = [False] * entries
        self.read_log = []
        for bank, fill in enumerate(state["fills"]):
            if fill is None:
                continue
            e, tag, kind = fill
            self.valid[e] = True
            self.future[e] = kind != "demand"
            self.next[e] = kind == "start" and self.start.pass_first
            self.tag[e] = tag
            self.read_log.append((bank, e // 2, tag, kind != "demand"))

        take = state["take"]
        if state["valid"]:
            self.fresh = take
            if take:
                self.split_mode, self.split_lane = False, 0
            else:
                if self.split_mode and state["done"]:
                    self.split_lane += 1
                if state["detect"]:
                    self.split_mode = True

        # learned direction
        if take and state["blend"]:
            row_low, word_low = state["low"]
            if self.seen and not group.row_first:
                if row_low != self.travel_row:
                    self.down = row_low > self.travel_row
                if word_low != self.travel_word:
                    self.right = word_low > self.travel_word
            self.seen = True
            self.travel_row, self.travel_word = row_low, word_low

    def clock_start(self, state, start_take, consume):
        """Registers of the start reads, at the edge."""

    def contents(self):
        return " ".join(
            f"{'n' if self.next[e] else ''}{'f' if self.future[e] else ''}{self.tag[e]}" if self.valid[e] else "-"
            for e in range(2 * self.slots))

    # ------------------------------------------------------------------
    # Issue, projection front and first stage, cycle by cycle
    # ------------------------------------------------------------------

    def run(self, groups, counts, trace=None):
        lanes = self.lanes
        groups = list(groups)
        firsts = [index for index, group in enumerate(groups) if group.row_first]
        following = {firsts[k]: groups[firsts[k + 1]] for k in range(len(firsts) - 1)}
        front = [None] * FRONT_STAGES
        registered = [None] * FRONT_STAGES
        skid = None
        skid_held = None
        pointer = 0
        cycle = 0
        started = None
        previous = None
        hold_cause = None
        pending_group = groups[0] if groups else None
        self.recent = deque(maxlen=6)

        # frame start: the request made at the start of the frame
        self.claimed = False
        self.projection = Start(groups[0]) if groups else None
        self.projection_due = cycle + 6 + 2 * lanes

        while pointer < len(groups) or any(held is not None for held in front) or skid is not None:
            # issue, held while the skid register holds a group
            front_enable = skid is None
            issued = None
            row_start_issue = False
            if front_enable and pointer < len(groups):
                candidate = groups[pointer]
                start_ready = self.next_valid and self.next_done
                if not candidate.row_first or (start_ready and not self.claimed):
                    issued = Held(candidate, None)
                    issued.cause = None
                    row_start_issue = candidate.row_first
                    pointer += 1
                elif pointer > 0:
                    counts.issue_waits += 1
                    counts.issue_wait_groups[id(candidate)] = candidate
                    if trace is not None:
                        trace.append(("issue wait", cycle, candidate, self.issue_snapshot()))
                if pointer < len(groups):
                    pending_group = groups[pointer]

            # first stage
            from_skid = skid is not None
            current = skid if from_skid else front[-1]
            group = current.group if current is not None else None
            if group is not None and group.lanes:
                self.stale = group.lanes + (group.lanes[0],) * (lanes - len(group.lanes))
            coords = self.stale if self.stale is not None else (Lane(0, 0, 0, 0, 0, 0),) * lanes
            reference = group if group is not None else pending_group
            last_row = reference.last_row if reference is not None else 0
            last_word = reference.last_word if reference is not None else 0
            state = self.evaluate(group, coords, last_row, last_word)
            if started is None and group is not None:
                started = cycle
            if started is not None:
                counts.cycles += 1
            take = state["take"]

            if group is not None and not from_skid:
                current.cause, hold_cause = hold_cause, None
                current.load_cause = current.cause

            for fill in state["fills"]:
                if fill is not None:
                    kind = fill[2]
                    if state["ranks"][fill[0]] >= 3:
                        counts.replaced[(kind, state["ranks"][fill[0]])] += 1
                    if kind == "demand":
                        counts.demand_reads += 1
                    elif kind == "travel":
                        counts.ahead_reads += 1
                    else:
                        counts.start_reads += 1

            if group is not None:
                if take:
                    counts.groups += 1
                    counts.samples += group.samples
                    if group.pass_first and not group.chroma and group.samples < lanes:
                        counts.single_tiles += 1
                    if not group.lanes:
                        counts.unblended_groups += 1
                    latency = cycle - current.registered + LATENCY
                    # The watch files a group that waits twice under the case
                    # it had when it left the coordinate register.
                    watch_cause = current.cause if current.waits == 1 else current.load_cause or "other step"
                    for _ in group.lanes:
                        counts.latency[latency] += 1
                        if latency > LATENCY:
                            counts.lanes_by_case[current.cause] += 1
                            counts.watch_by_case[watch_cause] += 1
                            if current.waited:
                                counts.lanes_waited += 1
                            else:
                                counts.lanes_behind += 1
                    if trace is not None:
                        trace.append(("form", cycle, group, current.waited))
                    previous = group
                else:
                    counts.wait_cycles += 1
                    current.waits += 1
                    if not current.waited:
                        current.waited = True
                        if group.lanes:
                            current.cause = wait_case(group, previous)
                            counts.groups_by_case[current.cause] += 1
                        hold_cause = current.cause
                        if trace is not None:
                            trace.append(("wait", cycle, group, (current.cause, self.wait_snapshot(state, previous),
                                                              (self.down, self.right))))

            self.recent.append((cycle, [fill and (fill[1], fill[2]) for fill in state["fills"]]))

            # start entries and projection, at the edge
            consume = take and group.row_first
            start_valid = self.projection is not None and cycle >= self.projection_due
            start_take = start_valid and (not self.next_valid or consume)
            ready_now = state["ready_now"]
            next_valid = self.next_valid
            self.update(group, state)
            self.clock_start(state, start_take, consume)
            if start_take:
                self.start = self.projection
                self.projection = None
                self.next_valid = True
                self.next_done = False
            else:
                self.next_done = next_valid and ready_now
                if consume:
                    self.next_valid = False
            if consume:
                self.claimed = False
            elif row_start_issue:
                self.claimed = True
            if row_start_issue:
                after = following.get(pointer - 1)
                if after is not None:
                    self.projection = Start(after)
                    self.projection_due = cycle + self.request_delay + 2 * lanes

            # skid and the projection front
            if group is not None and not take and skid is None:
                skid = current
            elif take and from_skid:
                skid = None
            if front_enable:
                front = [issued] + front[:-1]
                if front[-1] is not None:
                    front[-1].registered = cycle + 1
            cycle += 1
        return counts

    def issue_snapshot(self):
        start = self.start.taps if self.start is not None else None
        reads = "; ".join(f"{cycle}: {fills}" for cycle, fills in self.recent)
        return (f"start {start} valid {self.next_valid} done {self.next_done}\n      entries {self.contents()}\n"
                f"      reads of the cycles before (bank 0, bank 1): {reads}")

    def wait_snapshot(self, state, previous):
        fills = [fill and (fill[1], fill[2]) for fill in state["fills"]]
        blocked = [tag for bank, tag in state["missing"] if tag != state["demand"][bank]]
        targets = [(row, word) for (row, word, _), on in zip(state["targets"], state["travel"]) if on]
        start = self.start.taps if self.start is not None and self.next_valid else None
        reads = "; ".join(f"{cycle}: {fills}" for cycle, fills in self.recent)
        return (f"entries {self.contents()}\n      reads now {fills}, second word of a bank {blocked}, "
                f"travel targets {targets}, down {self.down} right {self.right}, next start {start}\n"
                f"      reads of the cycles before (bank 0, bank 1): {reads}")


# ----------------------------------------------------------------------
# Window with every start word read ahead and steep tiles at one sample
# ----------------------------------------------------------------------

STEEP_SPAN = 496


class SteepStart(TravelStart):
    """Travel window with five or seven entries a bank, every missing start
    word read ahead from a registered choice, and a steep tile's luma pass
    issued one sample a group at two lanes."""

    rule = IssueRule(STEEP_SPAN)
    ahead_needs_free = False

    # The sequencer sends the next row's request in the cycle of the row
    # start's issue, a cycle earlier than the travel window's.
    request_delay = 6

    def __init__(self, lanes):
        super().__init__(lanes)
        self.next_read = [None, None]

    @staticmethod
    def slots_by_lanes(lanes):
        return 5 if lanes == 1 else 7

    def start_entries(self, start, entries):
        next_read = list(self.next_read)
        entry_start = set()
        candidate = [None, None]
        if start is None or not start.blend:
            return next_read, entry_start, True, candidate
        distinct = []
        for tag in start.taps:
            if tag not in distinct:
                distinct.append(tag)
        missing = [0, 0]
        for tag in distinct:
            bank = (tag[0] ^ tag[1]) & 1
            present = [e for e in range(bank, entries, 2)
                       if self.valid[e] and self.next[e] == start.pass_first and self.tag[e] == tag]
            if not present:
                missing[bank] += 1
                if self.next_valid and candidate[bank] is None:
                    candidate[bank] = tag
            elif self.next_valid:
                entry_start.update(present)
        return next_read, entry_start, missing == [0, 0], candidate

    def clock_start(self, state, start_take, consume):
        # A bank that made a start read this cycle skips the next one,
        # because the candidate was chosen before that read was seen.
        if start_take or consume:
            self.next_read = [None, None]
            return
        self.next_read = [None if fill is not None and fill[2] == "start" else tag
                          for tag, fill in zip(state["candidate"], state["fills"])]


def steep_policy(span, wide_columns=None):
    """The steep window with another steep span or a footprint width rule."""
    return type("SteepStartVariant", (SteepStart,), {"rule": IssueRule(span, wide_columns)})


class KeptSteep(KeptWindow):
    """Kept window, with a steep tile's luma pass one sample a group at two lanes."""

    rule = IssueRule(STEEP_SPAN)


POLICIES = {"release": ReleaseWindow, "no_ahead": NoReadAhead, "four_slots": FourSlots,
            "entry_wait": EntryWait, "kept": KeptWindow, "kept_steep": KeptSteep,
            "travel_start": TravelStart, "steep_start": SteepStart,
            "kept_probe": ProbeWindow, "kept_both": BothRowsWindow, "probe_both": ProbeBothWindow}


# ----------------------------------------------------------------------
# Replay of groups, one a cycle, no writer back-pressure
# ----------------------------------------------------------------------

class Held:
    """A group in the coordinate register or the skid register."""
    __slots__ = ("group", "registered", "cause", "waited", "waits", "load_cause")

    def __init__(self, group, registered):
        self.group = group
        self.registered = registered
        self.cause = None
        self.waited = False
        self.waits = 0
        self.load_cause = None


class RowTrack:
    __slots__ = ("key", "groups", "first", "last", "need", "reads")

    def __init__(self, key, cycle):
        self.key = key
        self.groups = 0
        self.first = cycle
        self.last = cycle
        self.need = (set(), set())
        self.reads = [0, 0]


def replay(window, groups, counts=None, trace=None):
    """Run groups through the window; counts by latency and case."""
    if counts is None:
        counts = Counts(window.lanes)
    if isinstance(window, TravelStart):
        return window.run(groups, counts, trace)
    source = iter(groups)
    entry_wait = 0

    def load(cycle):
        nonlocal entry_wait
        group = next(source, None)
        if group is None:
            return None
        entry_wait = window.entry_wait(group)
        return Held(group, cycle + entry_wait)

    coord = load(0)
    skid = None
    cycle = 0
    hold_cause = None
    previous = None
    row = None

    while coord is not None or skid is not None:
        counts.cycles += 1

        # wait before the coordinate register, not counted as latency
        if skid is None and entry_wait > 0:
            entry_wait -= 1
            counts.entry_waits += 1
            window.idle()
            counts.demand_reads += len(window.read_log)
            cycle += 1
            continue

        from_skid = skid is not None
        current = skid if from_skid else coord
        group = current.group
        if not from_skid:
            current.cause, hold_cause = hold_cause, None

        # luma row in progress
        if group.lanes and not group.chroma:
            key = (group.tile, group.row)
            if row is None or row.key != key:
                if row is not None:
                    finish_row(counts, row)
                row = RowTrack(key, cycle)
            if not from_skid:
                row.groups += 1
                for lane in group.lanes:
                    for tap_row, word in lane.taps():
                        row.need[(tap_row ^ word) & 1].add((tap_row, word))

        taken = window.form(group)
        for bank, _, _, read_ahead in window.read_log:
            if read_ahead:
                counts.ahead_reads += 1
            else:
                counts.demand_reads += 1
            if row is not None and group.lanes and not group.chroma:
                row.reads[bank] += 1

        if taken:
            counts.groups += 1
            counts.samples += group.samples
            if not group.lanes:
                counts.unblended_groups += 1
            latency = cycle - current.registered + LATENCY
            for _ in group.lanes:
                counts.latency[latency] += 1
                if latency > LATENCY:
                    counts.lanes_by_case[current.cause] += 1
                    if current.waited:
                        counts.lanes_waited += 1
                    else:
                        counts.lanes_behind += 1
            if trace is not None:
                trace.append(("form", cycle, group, current.waited))
            if row is not None and group.lanes and not group.chroma:
                row.last = cycle
            previous = group
        else:
            counts.wait_cycles += 1
            if not current.waited:
                current.waited = True
                if group.lanes:
                    current.cause = wait_case(group, previous)
                    counts.groups_by_case[current.cause] += 1
                hold_cause = current.cause
                if trace is not None:
                    trace.append(("wait", cycle, group, current.cause))

        # the coordinate register loads while the skid is empty
        if not from_skid:
            coord = load(cycle + 1)
        skid = None if taken else current
        cycle += 1

    if row is not None:
        finish_row(counts, row)
    return counts


def finish_row(counts, row):
    need = max(len(row.need[0]), len(row.need[1]))
    counts.rows.append((need, row.groups, row.last - row.first + 1, max(row.reads)))


# ----------------------------------------------------------------------
# Bench cases
# ----------------------------------------------------------------------

def case_counts(folders, lanes, policy=ReleaseWindow, trace=None):
    """Counts over the frames of one bench run, with one window throughout."""
    window = policy(lanes)
    counts = Counts(lanes)
    for folder in folders:
        words, width, height, fit_failed = read_case(folder)
        replay(window, frame_groups(words, width, height, lanes, fit_failed, policy.rule), counts, trace)
    return counts


# ----------------------------------------------------------------------
# Random legal tiles
# ----------------------------------------------------------------------

def steep_tile(rng):
    """A legal tile of a map turned 60 to 90 degrees, zoomed in, often mirrored."""
    width, height = rng.choice(test_model.PLANES)
    degrees = rng.uniform(60.0, 90.0) * rng.choice((-1, 1)) + rng.choice((0.0, 180.0))
    scale = rng.uniform(0.55, 0.74)
    mirror = rng.random() < 0.5
    cosine, sine = scale * math.cos(math.radians(degrees)), scale * math.sin(math.radians(degrees))
    jacobian = [[cosine, -sine], [sine, cosine]]
    if mirror:
        jacobian[0] = [-value for value in jacobian[0]]

    # small perspective, and a place near an edge in half the draws
    g = rng.randrange(-(1 << 16), 1 << 16) if rng.random() < 0.5 else 0
    h = rng.randrange(-(1 << 16), 1 << 16) if rng.random() < 0.5 else 0
    tile = (rng.randrange(width // 32), rng.randrange(height // 16))
    if rng.random() < 0.5:
        target = (rng.choice((rng.uniform(-20, 10), rng.uniform(width - 10, width + 20))),
                  rng.choice((rng.uniform(-20, 10), rng.uniform(height - 10, height + 20))))
    else:
        target = (rng.uniform(0, width), rng.uniform(0, height))
    words = test_model.mapped_words(g, h, tile, target, jacobian)
    if not all(model.fits(word, n) for word, n in zip(words, model.WORD_WIDTH)):
        return None
    turn = abs(degrees) % 180
    return words, tile, width, height, (min(turn, 180 - turn), scale, mirror)


def random_tiles(count, seed):
    """Legal tiles, two from draw_tile for each one from the steep draw."""
    rng = random.Random(seed)
    tiles = []
    rejected = Counter()
    while len(tiles) < count:
        steep = len(tiles) % 3 == 2
        if steep:
            drawn = steep_tile(rng)
        else:
            drawn = test_model.draw_tile(rng, model.WORD_WIDTH)
            if drawn is not None:
                drawn = drawn + (None,)
        if drawn is None:
            continue
        words, (tx, ty), width, height, shape = drawn
        box = model.footprint(words, tx, ty, width, height)
        if box.reason:
            rejected["steep" if steep else "draw_tile"] += 1
            continue
        tiles.append((words, (tx, ty), width, height, box, shape))
    return tiles, rejected


def random_counts(count, seed, lanes, policy=ReleaseWindow, traces=None):
    """Counts over random legal tiles, by draw, each draw with its own window."""
    tiles, rejected = random_tiles(count, seed)
    results = {}
    for draw in ("draw_tile", "steep"):
        chosen = [tile for tile in tiles if (tile[5] is not None) == (draw == "steep")]
        groups = (group for words, (tx, ty), width, height, box, _ in chosen
                  for group in tile_groups(words, width, height, lanes, tx, ty, box, policy.rule))
        results[draw] = replay(policy(lanes), groups, trace=traces[draw] if traces else None)
    return results, tiles, rejected


def describe_tiles(tiles, rejected, out=sys.stdout):
    steep = [tile for tile in tiles if tile[5] is not None]
    for draw, chosen in (("draw_tile", [tile for tile in tiles if tile[5] is None]), ("steep", steep)):
        sizes = [(box.luma[1] - box.luma[0] + 1, box.luma[3] - box.luma[2] + 1)
                 for _, _, _, _, box, _ in chosen]
        print(f"{draw}: {len(chosen)} legal tiles ({rejected[draw]} draws not legal), footprints up to "
              f"{max(size[0] for size in sizes)} columns and {max(size[1] for size in sizes)} rows", file=out)
    if steep:
        turns = [tile[5][0] for tile in steep]
        scales = [tile[5][1] for tile in steep]
        mirrored = sum(tile[5][2] for tile in steep)
        planes = Counter(f"{tile[2]}x{tile[3]}" for tile in steep)
        print(f"steep: {min(turns):.1f} to {max(turns):.1f} degrees from the rows, scale "
              f"{min(scales):.3f} to {max(scales):.3f}, {mirrored} mirrored, planes "
              + ", ".join(f"{plane} {number}" for plane, number in sorted(planes.items())), file=out)


# ----------------------------------------------------------------------
# Examples of waits, by the steps before them
# ----------------------------------------------------------------------

def span(group):
    lanes = group.lanes
    rows = (min(lane.row_a for lane in lanes), max(lane.row_b for lane in lanes))
    words = (min(lane.word_a for lane in lanes), max(lane.word_b for lane in lanes))
    return rows, words


def step(before, after):
    (rows_before, words_before), (rows_after, words_after) = span(before), span(after)
    return rows_after[0] - rows_before[0], words_after[0] - words_before[0], words_after[1] - words_after[0] + 1


class Examples:
    """Trace sink that keeps the last groups formed and a few waits of each pattern."""

    def __init__(self, limit):
        self.limit = limit
        self.formed = deque(maxlen=4)
        self.patterns = Counter()
        self.examples = {}

    def pattern(self, group, direction=None):
        recent = [formed for formed in self.formed if formed.lanes and formed.tile == group.tile
                  and formed.chroma == group.chroma]
        if not group.lanes or not recent:
            return "pass or tile start"
        previous = recent[-1]
        parts = []
        if group.row_first:
            parts.append("row start")
        elif previous.row_first:
            parts.append(f"first step after a row start of {span(previous)[1][1] - span(previous)[1][0] + 1} word(s)")
        elif len(recent) >= 2:
            rows, words, width = step(recent[-2], previous)
            parts.append(f"after step (row {rows:+d}, word {words:+d}) to {width} word(s)")
        rows, words, width = step(previous, group)
        parts.append(f"step (row {rows:+d}, word {words:+d}) to {width} word(s)")
        if direction is not None and rows:
            parts.append("learned row direction " + ("agrees" if direction[0] == (rows > 0) else "stale"))
        return ", ".join(parts)

    def append(self, event):
        kind, cycle, group, detail = event
        if kind == "form":
            self.formed.append(group)
            return
        key = (kind, detail[0] if kind == "wait" else "start words not ready",
               self.pattern(group, detail[2] if kind == "wait" else None))
        self.patterns[key] += 1
        if self.patterns[key] > self.limit:
            return
        lines = [f"    {'row' if formed.row_first else '   '} row {formed.row:2d} pos {formed.position:2d}: "
                 f"rows {span(formed)[0]} words {span(formed)[1]}" for formed in self.formed if formed.lanes]
        lines.append(f"    {kind} at {cycle}: tile {group.tile} {group.name} row {group.row} pos {group.position}: "
                     + (f"rows {span(group)[0]} words {span(group)[1]}" if group.lanes else "unblended"))
        snapshot = detail[1] if kind == "wait" else detail
        lines.append(f"      {snapshot}")
        self.examples.setdefault(key, []).append("\n".join(lines))

    def report(self, out=sys.stdout):
        for key, number in sorted(self.patterns.items(), key=lambda item: -item[1]):
            print(f"{number:7d}  {key[0]}, {key[1]}: {key[2]}", file=out)
        for key, texts in self.examples.items():
            print(f"\n{key[0]}, {key[1]}: {key[2]}", file=out)
            for text in texts:
                print(text, file=out)


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count tap window waits over bench cases or random tiles.")
    parser.add_argument("--case", nargs="+", help="case folders, replayed in order with one window")
    parser.add_argument("--run", choices=sorted(BENCH_RUNS), help="the frames of one bench run")
    parser.add_argument("--random", type=int, help="number of random legal tiles")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random tiles")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1)
    parser.add_argument("--policy", choices=sorted(POLICIES), default="release")
    parser.add_argument("--trace", action="store_true", help="print each group formed and each wait")
    parser.add_argument("--examples", type=int, default=0, help="waits of each pattern to print")
    arguments = parser.parse_args()

    policy = POLICIES[arguments.policy]
    started = time.time()
    if arguments.random:
        traces = {draw: Examples(arguments.examples) for draw in ("draw_tile", "steep")} if arguments.examples else None
        results, tiles, rejected = random_counts(arguments.random, arguments.seed, arguments.lanes, policy, traces)
        print(f"{arguments.random} random legal tiles, seed {arguments.seed}, {arguments.lanes} lane(s), "
              f"policy {arguments.policy}")
        describe_tiles(tiles, rejected)
        for draw, counts in results.items():
            print(f"\n{draw} tiles")
            counts.report()
            if traces:
                print(f"\n{draw} waits by pattern")
                traces[draw].report()
    else:
        folders = arguments.case or []
        if arguments.run:
            cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
            folders += [os.path.join(cases, name) for name in BENCH_RUNS[arguments.run]]
        if not folders:
            parser.error("give --case, --run or --random")
        trace = [] if arguments.trace else None
        counts = case_counts(folders, arguments.lanes, policy, trace)
        for kind, cycle, group, detail in trace or []:
            rows = [(lane.row_a, lane.row_b) for lane in group.lanes]
            words = [(lane.word_a, lane.word_b) for lane in group.lanes]
            print(f"{kind} {cycle}: tile {group.tile} {group.name} row {group.row} position "
                  f"{group.position} rows {rows} words {words} {detail}")
        counts.report()
    print(f"time {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
