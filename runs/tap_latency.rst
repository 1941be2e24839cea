..  --------------------------------------------------------------------
..  tap_latency.rst: tap fetch counted from the coordinate register
..  --------------------------------------------------------------------

=========================================================
Tap fetch counted from the projected-coordinate register
=========================================================

1 The count
===========

The requirements fix the tap fetch at three cycles at most from the
projected-coordinate register to the tap register. Release 1.5 counted the
three cycles from the last forming of a group's word addresses. The count
is now the one of the specification, section 11.6: from the edge that loads
a lane's coordinates into the projected-coordinate register to the edge that
loads its taps, leaving out only cycles in which the writer holds every
stage of the warp pipeline. A second read of one bank, a split and the wait
of a group behind either one count.

``tests/latency/tnr_tap_latency_watch.sv`` counts that way. It reports the
spread of cycles, files each lane over three under the case of the group
that waited (the group behind it gets the same case), and fails on any lane
over three. ``make tap-latency`` binds it into every run of the locked bench
and of the extra bench, in every design. It is a project check of
``make signoff`` and a CI step of all three designs, and a miss stands in
signoff/pending under ``DESIGN_tap_latency``.

2 Trial on the RTL of release 1.5
=================================

On the RTL of release 1.5 the watch fails, which is its first bad input.
The table gives the lanes over three cycles by bench run, from
``make tap-latency`` at commit 6b0e99e's watch on the RTL of 54a9a74 (logs
kept outside the repository). Every lane over three took four cycles, but
232 lanes in large_footprint and 2 in border at two lanes, which took five.

======================= ======== ======== ========
Run                     tnr      tnr_l2   tnr_1g2
======================= ======== ======== ========
workload                102      436      102
large_footprint         474      1,396    474
border                  298      1,074    298
translation             0        0        0
pairs                   32       120      32
core_reset              110      396      110
cfg_reset               0        0        0
backpressure            0        0        0
errors                  22       80       22
registers               22       80       22
list_sync               60       216      60
stalls                  316      1,124    316
extra write_ahead       26       88       26
extra read_hold         26       88       26
extra turn              72       432      72
extra long_latency      not run  not run  22
total                   1,560    5,530    1,582
lanes followed          381,709  381,720  393,997
======================= ======== ======== ========

The cases of the specification's plan split the same lanes as follows. At
one lane 1,542 of the 1,560 are steps that cross a row and a word at once
and 18 are other steps. At two lanes, summed over the runs: pass starts 28,
row starts 356, steps that cross a row and a word 2,742, word steps over
three rows 1,820, steep steps (rows two apart between groups) 468 and other
steps 116. The watch of that commit filed a group that waited twice under
the case it had on leaving the coordinate register, which moved 80 lanes of
large_footprint at two lanes from steep steps to other steps; the cycle
model below gives the corrected split, and the watch was mended.

A cycle model of the window's bank reads (``model/tap_window.py``,
``ReleaseWindow``) replays the bench frames group by group and gives the
same counts by run and by case at one and two lanes. Over 3,000 random
legal tiles at each lane count (``--random 3000 --seed 1``, ``draw_tile``
of ``model/test_model.py`` and a draw of steep rotations from 60 to 90
degrees at zoom 0.55 to 0.72, mirrored maps and plane edges) it gives:

======================================= ========== ========== ========== ==========
Lanes over three cycles                 1 lane,    1 lane,    2 lanes,   2 lanes,
                                        draw_tile  steep      draw_tile  steep
======================================= ========== ========== ========== ==========
pass start (luma and chroma)            898        532        4,704      2,766
row start (luma and chroma)             12,554     5,746      54,602     25,590
step across a row and a word            140,047    11,420     172,162    16,624
word step over three rows               n/a        n/a        147,042    15,482
steep step                              n/a        n/a        98,304     12,808
other                                   34         26         5,734      8,136
total                                   153,533    17,724     482,548    81,406
lanes followed                          1,536,000  768,000    1,536,000  768,000
======================================= ========== ========== ========== ==========

At two lanes 8,302 of 32,000 ``draw_tile`` luma rows and 427 of 16,000
steep rows need more distinct words of one bank than the row has cycles (up
to 24 against 16), so no read ahead can serve them at two samples a cycle.

3 Mechanisms tried
==================

The first design (commit 6b0e99e) took every wait ahead of the
projected-coordinate register:

* a read ahead in the direction of travel, one word at one lane and two at
  two lanes;
* the next row's and the next pass's start projected one row ahead with
  the lanes' own divide and tap clamp (``tnr_start_project``,
  ``tnr_tap_place``), its words read ahead, one pass ahead into entries the
  current pass does not see, and only once their buffer was full;
* a wait at issue for a row's first group until all its words were present;
* five entries a bank at one lane and seven at two;
* at two lanes a steep mark from the tile's corners (more than 15.5 rows
  along its top or bottom row) and one sample a group for such a tile.

In simulation it left no lane over three cycles in any bench run of the
three designs, and its bad copies failed: the read ahead removed (a lane at
four cycles), the start projection one 1/32 row off (the watch's start check
at every row start) and a start projected and read before its buffer was
full (the extra bench with the memory at 400 cycles). Those bad copies ran
on a version before the last two edits of that commit, which registered the
start projection's operands and the steep mark.

Its trial placements at the design clocks missed the budgets:

============ ============== ================ ========== ==================
Design       Synthesized    Placed           Window     Placed WNS at SS
             area (um2)     utilization
============ ============== ================ ========== ==================
tnr          12,214.7       56.94%           52 +/- 2   0.0 ps
tnr_1g2      12,540.3       59.14%           57 +/- 2   -55.4 ps (LVT)
tnr_l2       13,918.1       59.21%           52 +/- 2   -329.3 ps
============ ============== ================ ========== ==================

Against release 1.5 at one lane the window grew by 392 um2, the start
projection's divide by 329 um2 and its own registers by 140 um2. At two
lanes the seven-entry lookup put the bank address at about 1.1 ns from the
coordinate register, and synthesis, unable to reach the clock, let other
paths slip as well.

A second trial (attempt 2) kept every mechanism of the first design and
cut the window at two lanes from seven entries a bank to four, the fewest
with which the cycle model leaves no lane over three cycles in its five
bench frames. Built from commit 6b0e99e with that one change, ``tnr_l2``
synthesized to 13,583.5 um2 (12,446.0 um2 in release 1.5) and placed at
57.01%, outside its window, with -48.5 ps before repair. Of the 1,137 um2
that it adds, the start projection takes 491 um2 (its divide 334 um2), the
window 457 um2 and the start entries in the tap fetch 373 um2. The window
of ``tnr_l2`` has about 1.6 points, some 350 um2 of synthesized area, above
release 1.5, so the start projection alone does not fit.

The design kept at one lane (commit bf1b722) is the read ahead in the
direction of travel, in the three-entry window of release 1.5. A step that
crosses a row and a word needs three new words, and the two that share a
bank are the next row's word in the leading column and the next column's
word in the lower row. The first is read ahead for every group and kept
from replacement. At one lane a group holds at most two entries of a bank,
so the read always finds an entry.

The design kept at two lanes (commit 96803f9, attempt 3) adds two
mechanisms of the plan that need no start projection, and keeps the
window of release 1.5:

* the read ahead in the direction of travel in both banks, the leading
  column's word in the group's edge row and in the next row, into an entry
  that neither the group nor a target holds;
* the steep mark of a tile from its luma corners, with its luma pass issued
  one sample a group.

Both are built only at two lanes, and ``tnr`` and ``tnr_1g2`` synthesize to
their netlists of commit bf1b722 byte for byte. ``tnr_l2`` synthesized to
12,583.8 um2 (+137.8 um2) and placed at 52.99% with -10.1 ps before repair.

4 Results
=========

``make tap-latency`` gives these lanes over three cycles by bench run. The
release 1.5 column is from section 2, the middle column from the read ahead
at two lanes without the steep mark (a working copy before commit 96803f9).
The last column is from the RTL of commit 96803f9, and the columns of
``tnr`` and ``tnr_1g2`` from that of commit 449b8a4, which adds the row
start probe at one lane (section 4.2), all with the extra bench of commit
3e4f154, which adds the steep mirrored frame (extra cover, section 4.1).
Before commit 449b8a4 the one-lane designs had 26 lanes over three cycles
in extra cover and none in any other run.

======================= ======== ======== =========== ===========
Run                     tnr,     tnr_1g2, tnr_l2,     tnr_l2,
                        449b8a4  449b8a4  1.5         96803f9
======================= ======== ======== =========== ===========
workload                0        0        436         36
large_footprint         0        0        1,396       32
border                  0        0        1,074       128
translation             0        0        0           0
pairs                   0        0        120         28
core_reset              0        0        396         48
cfg_reset               0        0        0           0
backpressure            0        0        0           0
errors                  0        0        80          8
registers               0        0        80          8
list_sync               0        0        216         24
stalls                  0        0        1,124       112
extra write_ahead       0        0        88          4
extra read_hold         0        0        88          4
extra turn              0        0        432         108
extra cover             0        0        not run     40
extra long_latency      not run  0        not run     not run
total                   0        0        5,530       580
lanes followed          384,779  397,067  381,720     384,794
======================= ======== ======== =========== ===========

The read ahead alone at two lanes gave 1,444 lanes, 936 of them in
large_footprint, whose steep steps the steep mark removes. The 580 lanes
left at two lanes are row starts (432), pass starts (24), steps that cross
a row and a word (68, 56 of them in the turned frame and 4 in the steep
mirrored frame) and word steps over three rows (56, 52 in the turned
frame). The 26 lanes at one lane before commit 449b8a4 were row starts of
the steep mirrored frame, 16 in its luma pass and 10 in its chroma pass.
The probe's cycles change the core reset run's count by one lane (49,163
lanes followed against 49,164), since the reset cuts a tile at another
place. Every run of the locked and the extra bench passes in every
design.

4.1 The steep mirrored frame
----------------------------

Control mutant 108 of ``tnr_l2`` inverts the compare of lane 0's
lower-right and lower-left tap words in the window's cover logic, so that
the lower-right word's read is taken to serve the lower-left tap. It is a
fault of function, reached only when lane 0 misses its upper-right,
lower-left and lower-right words with its upper-left word present, the
first two in one bank. ``model/cover_probe.py`` follows the window of the
``kept_steep`` policy and counts the groups whose wait rests on that
compare. Run with ``--case tests/cases/extra_cover`` (80 s), it finds no
such group in the five bench runs that the model replays and 57 in 500
random legal tiles at two lanes (seed 1), most of them steep mirrored maps
or strong perspective. Its search of affine 64x32 frames turned 55 to 90
degrees at zoom 0.55 to 0.75 finds such groups in 22 of 300 draws (seed
5), all mirrored. Each was fitted from four exact pairs, and of those
whose fit kept every tile blended the one with the most such groups,
turned about 77 degrees at zoom 0.62, became extra_cover
(tests/extra/gen_extra_cases.py). With its fitted words the model finds
three such groups, in tiles (1, 0) and (1, 1), at two lanes and none at
one lane.

The extra bench's run ``cover`` passes on the RTL of all three designs and
fails with mutant 108 in ``tnr_l2`` (``extra_cover: 3 output samples
differ from the model``), run alone in the simulator on a copy of the RTL
with the mutant written in (the copy and its command line were scratch
files and are not kept). Sign-off's own mutant run caught it with the
same run in signoff-1.6c-tnr_l2 (runs/release_1_6.rst section 5). The
probe counts the groups in which the same change acts, and the bench run
shows that the output is then wrong.

At one lane the frame's row starts lie outside the row-start read ahead,
which expects the next row two rows lower at the same word, and 13 of
them wait (26 lanes with the groups behind). This is the weakness that
section 5 gave for random legal tiles, in a bench run, so the tap counts of
``tnr`` and ``tnr_1g2`` were listed in signoff/pending as well until the
probe of section 4.2 removed the waits.

The cycle model's ``kept`` and ``kept_steep`` policies follow the RTL of
commit 96803f9. A trace of the window's reads in the simulator matched the
model on every cycle of the five bench frames that it replays, at one lane
and at two. The model's random test of legal tiles (``--random 3000
--seed 1``) gives:

======================================= ========== ========== ========== ==========
Lanes over three cycles                 1 lane,    1 lane,    2 lanes,   2 lanes,
                                        draw_tile  steep      draw_tile  steep
======================================= ========== ========== ========== ==========
release 1.5                             153,533    17,724     482,548    81,406
kept window, no steep mark              15,548     6,774      279,292    66,910
kept window with the steep mark         n/a        n/a        41,985     12,259
lanes followed                          1,536,000  768,000    1,536,000  768,000
======================================= ========== ========== ========== ==========

At one lane 13,068 of the 15,548 ``draw_tile`` lanes are row starts and
898 pass starts, and 1,582 are steps across a row and a word. Of those
steps' 791 waits, 759 are the first step after a row start and 32 come
later in the row, at the first step that crosses a row in a row whose row
direction differs from the one learned in the row before (section 4.2).
The steep draw has 72 and 3 such waits. The random draws are far steeper and
more zoomed than the bench: the steep mark catches 1,460 of the 2,000
``draw_tile`` tiles, and lane use at two lanes drops from 91.1% to 66.5% on
them. In the model's replay of the bench no workload tile is marked, and
5 of the 96 tiles of large_footprint are.

4.2 The row start probe at one lane (attempt 3 at one lane)
-----------------------------------------------------------

The one-lane waits left by the kept design were studied in the cycle
model for a third mechanism that needs neither a start projection unit
nor more entries, and then built in the RTL of commit 449b8a4 for
``tnr`` and ``tnr_1g2`` (``tnr_l2`` synthesizes to its netlist of commit
96803f9 byte for byte).

* Probe: at one lane the sequencer issues each row's first sample twice,
  first as a probe and then as the sample itself. The probe goes through
  the lanes' own arithmetic, so its taps are the sample's bit for bit. In
  the window it reads the first missing word of each bank and neither
  waits nor loads the tap register, and its lane makes no output. A lane's
  four taps need two words of each bank, so the sample, one cycle behind
  the probe, misses at most one word of each bank and does not wait. The
  probe's cycle lies ahead of the projected-coordinate register for the
  sample, so it is a wait at issue that the count leaves out. It costs one
  lane cycle for each of a blended tile's 24 rows, 3.1% of the tile's 768
  cycles.
* Both rows: the read ahead in the direction of travel takes, in the
  leading column, both the word below the lane's rows and the word above
  them. The two lie three rows apart, so in different banks, and each
  takes the one entry of its bank that the lane's taps leave free. A step
  that crosses a row and a word then finds one of its two words of the
  busier bank present in either row direction, and the row direction
  learned in the row before (the cause of the later waits of section 4)
  is no longer used. The word direction is still the learned one.

``model/tap_window.py`` holds the mechanisms as the policies
``kept_probe`` (probe alone), ``kept_both`` (both rows alone) and
``probe_both`` (both), and ``model/test_tap_window.py`` tests them on
constructed groups and on the cases: the kept window has 26 lanes over three
cycles in extra_cover and ``probe_both`` none, with one probe cycle a
row; a step against the learned row direction waits with the probe alone
and not with both rows. The both-rows read was chosen after reading the
waits that the probe alone left with seed 1. The draw of seed 2 was run
only after that choice, and nothing was changed after it.

======================================= ========== ========== ========== ==========
Lanes over three cycles, one lane       kept       kept_probe kept_both  probe_both
======================================= ========== ========== ========== ==========
five bench runs replayed, extra_cover   26         0          26         0
random, seed 1, 3,000 tiles             22,322     88         22,642     0
random, seed 2, 10,000 tiles            75,136     256        76,206     0
======================================= ========== ========== ========== ==========

The random draws follow 2,304,000 lanes (seed 1) and 7,680,000 lanes
(seed 2), two thirds from ``draw_tile`` and one third from the steep draw.

The probe alone leaves steps across a row and a word at the first row step
against the learned row direction (44 waits with seed 1, 128 with seed 2).
Both rows without the probe change nothing at row starts, and with the
row-start read ahead displaced they add a few waits. With both, no lane
waits over 7,680,000 lanes of seed 2. The model's lane use at one lane goes
to 96.97% on the workload (50,688 cycles for 49,152 lanes, from 100.00%)
and on the turned and steep mirrored frames; the probe is spent on blended
rows only. Scaled by the same 3.125% of cycles from the figures of run
signoff-1.6c-tnr (lane use 100.02%, 4K frame time 12,639 us), the
workload's lane use would be about 97.0% against the limit of 95% and its
4K frame time about 13.0 ms against 16.7 ms. These are estimates from the
model's cycles, not bench runs.

The study is no argument over the legal geometry: the word direction is
the one learned in the row before, and a row whose source columns run the
other way would meet its first word step with the wrong leading column.
The random draws found no such wait. At two lanes the same probe costs one
group cycle a row, 6.25% of a tile, which with the workload's 99.57%
leaves about 93.6%, under the 95% limit, so it is built at one lane only.

In the RTL (commit 449b8a4) the sequencer issues the probe with its own
flag, which runs beside the group through the projection to the window.
The probe reads the first missing word of each bank, never waits, reads
nothing ahead and loads no taps, and it leaves the window as an empty
cycle. At a pass start it empties the window and the group behind it does
not. The model's probe was then made to follow the RTL's choice of entry
(its own read-ahead targets rank the entries, and the entries it finds
are marked used); the figures above are from that model. The tap watch
leaves probes out of its count and compares each probe's projected
coordinates with those of the row start behind it (96 probes in the
cover run, 1,536 in the workload). ``make test-fixed-latency`` runs three
bad copies on the cover run, each after the unchanged RTL has passed it:
the probe removed and the probe that waits like a group give a lane at
four cycles, and a probe that steps on from the row before instead of
loading the row start gives the watch's coordinate error.

With the RTL of commit 449b8a4 every run of both benches meets the count in
``tnr`` and ``tnr_1g2`` (section 4). Run signoff-1.6d-tnr gives lane use
96.99% on the workload (100.02% before), 98.34% on large_footprint and a
4K frame time of 13,027.2 us (12,638.6 us before), the estimates above
within 0.1 points and 0.1 ms. The synthesized netlist of ``tnr`` has
45,149 cells and 11,372.5 um2 against 45,889 and 11,440.6 um2 at commit
5ff35e3, and 7,453 registers against 7,452. Where synthesis saved the
area was not looked into.

5 Not met or not checked
========================

* At one lane the count is met in every bench run with the probe of
  section 4.2, and the cycle model finds no wait in 13,000 random legal
  tiles. The argument over the legal geometry is not complete: the leading
  column follows the word direction learned in the row before until a
  row's first word step, and it is not written as a proof. The probe costs
  3% of lane use at one lane (96.99% on the workload).
* The window without the probe failed at row and pass starts, and, by the
  model's random test, also at the first row step of a row whose row
  direction differs from the one learned in the row before (32 of the 791
  waits of steps across a row and a word with seed 1); the read ahead of
  both rows removed the second.
* ``tnr_l2`` does not meet the count: 580 bench lanes over three cycles,
  listed in signoff/pending. Three designs were tried: the first design
  (59.21%, -329 ps), the same with four entries a bank (57.01%), and the
  kept one. The cause of the remaining lanes is the start projection,
  which takes 491 um2 against some 350 um2 of room in the window.
* At two lanes the tap watch fails on the unchanged RTL, so a bad copy of
  the new logic cannot be told from it by its verdict. Its effect is shown
  by the counts above instead (5,530 without either mechanism, 1,444
  without the steep mark).
* The watch runs on RTL only. It binds to ``tnr_tap_fetch``, which the
  netlists flatten, and the equivalence proof of each netlist against the
  RTL is what carries the count to the netlists.
