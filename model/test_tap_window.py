#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_tap_window.py: checks of the tap window cycle model
# ----------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tap_window
import tnr_model as model
from tap_window import Group, Lane

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOAD = os.path.join(REPOSITORY, "tests", "cases", "workload")


def lane(row, word_a, word_b):
    return Lane(row, row + 1, word_a, word_b, 0, 0)


class Groups(unittest.TestCase):

    def setUp(self):
        self.words, self.width, self.height, _ = tap_window.read_case(WORKLOAD)

    def test_order_and_flags(self):
        for lanes, luma, chroma in ((1, 512, 256), (2, 256, 128)):
            groups = tap_window.tile_groups(self.words, self.width, self.height, lanes, 2, 3)
            self.assertEqual(len(groups), luma + chroma)
            self.assertTrue(groups[0].pass_first and not groups[0].chroma)
            self.assertTrue(groups[luma].pass_first and groups[luma].chroma)
            self.assertEqual(sum(group.row_first for group in groups), 24)
            self.assertEqual(sum(group.pass_first for group in groups), 2)
            self.assertTrue(all(len(group.lanes) == lanes for group in groups))

        # at one lane Cr repeats the taps of Cb
        groups = tap_window.tile_groups(self.words, self.width, self.height, 1, 2, 3)
        for cb, cr in zip(groups[512::2], groups[513::2]):
            self.assertEqual((cb.lanes[0].row_a, cb.lanes[0].word_a, cb.lanes[0].place_a),
                             (cr.lanes[0].row_a, cr.lanes[0].word_a, cr.lanes[0].place_a))

    def test_clamp(self):
        box = (100, 120, 40, 50)
        left = tap_window.lane_taps((32 * 97, 32 * 38), box, False)
        self.assertEqual((left.row_a, left.row_b, left.word_a, left.place_a, left.word_b, left.place_b),
                         (0, 0, 0, 0, 0, 0))
        right = tap_window.lane_taps((32 * 120 + 5, 32 * 50), box, False)
        self.assertEqual((right.row_a, right.row_b, right.word_a, right.place_a, right.word_b, right.place_b),
                         (10, 10, 3, 2, 3, 2))
        luma = tap_window.lane_taps((32 * 105, 32 * 44), box, False)
        self.assertEqual((luma.row_a, luma.row_b, luma.word_a, luma.place_a, luma.word_b, luma.place_b),
                         (4, 5, 0, 5, 1, 0))
        chroma = tap_window.lane_taps((32 * 102, 32 * 44), box, True)
        self.assertEqual((chroma.word_a, chroma.place_a, chroma.word_b, chroma.place_b), (0, 2, 1, 0))


class Window(unittest.TestCase):

    def test_fill_readable_next_cycle(self):
        window = tap_window.ReleaseWindow(1)
        first = Group((0, 0), False, 0, 0, (lane(0, 0, 0),), 23, 7)
        second = Group((0, 0), False, 0, 1, (lane(0, 0, 0),), 23, 7)
        self.assertTrue(window.form(first))
        self.assertEqual(len(window.read_log), 2)
        self.assertTrue(window.form(second))
        demand = [fill for fill in window.read_log if not fill[3]]
        self.assertEqual(demand, [])

    def test_second_word_of_a_bank_waits(self):
        groups = [Group((0, 0), False, 0, 0, (lane(0, 0, 1),), 23, 7),
                  Group((0, 0), False, 0, 1, (lane(0, 1, 1),), 23, 7)]
        counts = tap_window.replay(tap_window.ReleaseWindow(1), groups)
        self.assertEqual(counts.latency, {4: 2})
        self.assertEqual(counts.lanes_by_case, {"pass start (luma)": 2})
        self.assertEqual(counts.cycles, 3)


class Workload(unittest.TestCase):

    # Figures of the RTL's latency watch on the workload run
    def test_one_lane_matches_watch(self):
        counts = tap_window.case_counts([WORKLOAD], 1)
        self.assertEqual(counts.latency, {3: 49050, 4: 102})
        self.assertEqual((counts.lanes_waited, counts.lanes_behind), (51, 51))

    def test_two_lanes_matches_watch(self):
        counts = tap_window.case_counts([WORKLOAD], 2)
        self.assertEqual(counts.latency, {3: 48716, 4: 436})
        self.assertEqual(counts.lanes_by_case, {
            "pass start (luma)": 4, "row start (luma)": 32, "row and word step": 180,
            "word step over three rows": 216, "other step": 4})

    def test_read_ahead_saves_waits(self):
        for lanes in (1, 2):
            release = tap_window.case_counts([WORKLOAD], lanes)
            plain = tap_window.case_counts([WORKLOAD], lanes, tap_window.NoReadAhead)
            self.assertGreater(plain.wait_cycles, release.wait_cycles)
            self.assertEqual(plain.ahead_reads, 0)

    def test_entry_wait_moves_waits(self):
        release = tap_window.case_counts([WORKLOAD], 1)
        early = tap_window.case_counts([WORKLOAD], 1, tap_window.EntryWait)
        self.assertEqual(early.lanes_over, 0)
        self.assertEqual(early.entry_waits, release.wait_cycles)
        self.assertEqual(early.cycles, release.cycles)


class TravelStart(unittest.TestCase):

    # Figures of the RTL's latency watch on the workload run
    def test_one_lane_workload_within_three_cycles(self):
        counts = tap_window.case_counts([WORKLOAD], 1, tap_window.TravelStart)
        self.assertEqual(counts.latency, {3: 49152})
        self.assertEqual(counts.issue_waits, 0)

    def test_two_lanes_matches_watch(self):
        counts = tap_window.case_counts([WORKLOAD], 2, tap_window.TravelStart)
        self.assertEqual(counts.latency, {3: 49148, 4: 4})
        self.assertEqual(counts.lanes_by_case, {"row and word step": 4})
        self.assertEqual((counts.lanes_waited, counts.lanes_behind), (2, 2))

    def test_window_without_travel_reads_fails(self):
        counts = tap_window.case_counts([WORKLOAD], 1, NoTravel)
        self.assertGreater(counts.lanes_over, 0)

    def test_row_and_word_step_after_row_start_waits(self):
        # A row start of one word reads both banks on demand, so its step
        # into the next row and word misses two words of bank 0
        groups = [Group((0, 0), False, 0, position, (lane(0, 0, 0),), 23, 7) for position in range(32)]
        groups.append(Group((0, 0), False, 1, 0, (lane(3, 1, 1),), 23, 7))
        groups += [Group((0, 0), False, 1, position, (lane(4, 1, 2),), 23, 7) for position in range(1, 32)]
        counts = tap_window.replay(tap_window.TravelStart(1), groups)
        self.assertEqual(counts.latency[4], 2)
        self.assertEqual(counts.lanes_by_case, {"row and word step": 2})
        self.assertEqual(counts.wait_cycles, 1)


class NoTravel(tap_window.TravelStart):
    """The travel window with its read ahead in the direction of travel removed."""

    def evaluate(self, group, coords, last_row, last_word):
        state = super().evaluate(group, coords, last_row, last_word)
        state["fills"] = [fill if fill is None or fill[2] != "travel" else None for fill in state["fills"]]
        return state


class Kept(unittest.TestCase):

    # Figures of the RTL's latency watch on the workload run
    def test_one_lane_workload_within_three_cycles(self):
        counts = tap_window.case_counts([WORKLOAD], 1, tap_window.KeptWindow)
        self.assertEqual(counts.latency, {3: 49152})

    def test_row_and_word_step_served_by_travel_read(self):
        # The step from rows 0-1, words 2-3 to rows 1-2, words 3-4 needs
        # (1, 4) and (2, 3) of bank 1. The second is read ahead while the
        # group before it repeats its words.
        words = [(0, 0), (0, 0), (0, 1), (1, 1), (1, 2), (2, 2), (2, 3), (2, 3)]
        groups = [Group((0, 0), False, 0, position, (lane(0, word_a, word_b),), 23, 7)
                  for position, (word_a, word_b) in enumerate(words)]
        groups.append(Group((0, 0), False, 0, len(words), (lane(1, 3, 4),), 23, 7))

        window = tap_window.KeptWindow(1)
        reads = []
        for group in groups:
            self.assertTrue(window.form(group))
            reads.append(window.read_log)
        self.assertEqual([(bank, tag, ahead) for bank, _, tag, ahead in reads[7]], [(1, (2, 3), True)])
        self.assertEqual(sorted((bank, tag) for bank, _, tag, ahead in reads[8] if not ahead),
                         [(0, (2, 4)), (1, (1, 4))])

        kept = tap_window.replay(tap_window.KeptWindow(1), groups)
        self.assertEqual((kept.latency, kept.wait_cycles), ({3: 9}, 0))
        release = tap_window.replay(tap_window.ReleaseWindow(1), groups)
        self.assertEqual((release.lanes_by_case, release.wait_cycles), ({"row and word step": 1}, 1))

    def test_two_lane_targets_on_both_banks(self):
        # Rows 0-1 and word 0 lead to word 1 in rows 1 and 2, one word of
        # each bank. The groups follow no row start, so no row-start read
        # can stand in for either target.
        groups = [Group((0, 0), False, 0, position, (lane(0, 0, 0), lane(0, 0, 0)), 23, 7)
                  for position in (1, 2)]
        window = tap_window.KeptWindow(2)
        self.assertTrue(window.form(groups[0]))
        self.assertTrue(window.form(groups[1]))
        self.assertEqual(sorted((bank, tag, ahead) for bank, _, tag, ahead in window.read_log),
                         [(0, (1, 1), True), (1, (2, 1), True)])

    def test_two_lane_target_not_read_over_needed_entry(self):
        # Rows 0-2 and words 0-1 need all three entries of each bank
        groups = [Group((0, 0), False, 0, position, (lane(0, 0, 1), lane(1, 0, 1)), 23, 7)
                  for position in range(2)]
        window = tap_window.KeptWindow(2)
        while not window.form(groups[0]):
            pass
        self.assertTrue(window.form(groups[1]))
        self.assertEqual(window.read_log, [])


COVER = os.path.join(REPOSITORY, "tests", "cases", "extra_cover")


class Probe(unittest.TestCase):

    def test_cover_closed_at_one_lane(self):
        # The kept window, without the probe and the read ahead of both
        # rows, is the bad input: 13 row starts wait, 26 lanes
        kept = tap_window.case_counts([COVER], 1, tap_window.KeptWindow)
        self.assertEqual(kept.lanes_over, 26)
        probe = tap_window.case_counts([COVER], 1, tap_window.ProbeBothWindow)
        self.assertEqual(probe.latency, {3: 3072})
        # one probe cycle for each of the 24 rows of its four tiles
        self.assertEqual((probe.entry_waits, probe.cycles), (96, 3072 + 96))

    def test_one_probe_cycle_a_row(self):
        counts = tap_window.case_counts([WORKLOAD], 1, tap_window.ProbeBothWindow)
        self.assertEqual(counts.latency, {3: 49152})
        self.assertEqual((counts.entry_waits, counts.wait_cycles), (64 * 24, 0))
        self.assertEqual(counts.cycles, 49152 + 64 * 24)

    def test_no_probe_at_two_lanes(self):
        self.assertEqual(tap_window.ProbeWindow(2).entry_wait(
            Group((0, 0), False, 1, 0, (lane(0, 0, 1), lane(0, 1, 1)), 23, 7)), 0)

    def test_both_rows_in_two_banks(self):
        window = tap_window.BothRowsWindow(1)
        targets = window.travel_targets((lane(4, 2, 3),), 23, 7)
        self.assertEqual(targets, [(6, 3), (3, 3)])
        self.assertEqual(sorted((row ^ word) & 1 for row, word in targets), [0, 1])

    def test_step_against_the_learned_row_direction(self):
        # Row 0 steps down and right, so the window learns "down". Row 1
        # starts at rows 5-6 and steps up and right to rows 4-5, words 3-4,
        # which needs (4, 3) and (5, 4) of bank 1: with the learned
        # direction alone one of them is read on demand after the other.
        first = [(0, 0, 0), (0, 0, 1), (1, 1, 1), (1, 1, 2)]
        groups = [Group((0, 0), False, 0, position, (lane(*taps),), 23, 7)
                  for position, taps in enumerate(first)]
        groups += [Group((0, 0), False, 1, 0, (lane(5, 2, 3),), 23, 7),
                   Group((0, 0), False, 1, 1, (lane(5, 2, 3),), 23, 7),
                   Group((0, 0), False, 1, 2, (lane(4, 3, 4),), 23, 7)]
        learned = tap_window.replay(tap_window.ProbeWindow(1), groups)
        self.assertEqual(learned.lanes_by_case, {"row and word step": 1})
        both = tap_window.replay(tap_window.ProbeBothWindow(1), groups)
        self.assertEqual(both.latency, {3: len(groups)})
        self.assertEqual(both.entry_waits, 2)

class RandomTiles(unittest.TestCase):

    def test_every_lane_counted(self):
        results, tiles, _ = tap_window.random_counts(30, 5, 2)
        lanes = sum(sum(counts.latency.values()) for counts in results.values())
        self.assertEqual(lanes, 30 * (model.TILE_WIDTH * model.TILE_HEIGHT * 3 // 2))
        self.assertEqual(sum(tile[5] is not None for tile in tiles), 10)


if __name__ == "__main__":
    unittest.main()
