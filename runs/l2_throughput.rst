..  --------------------------------------------------------------------
..  l2_throughput.rst: lane use and frame time of tnr_l2
..  --------------------------------------------------------------------

=====================================
Lane use and frame time of tnr_l2
=====================================

At two lanes a tile takes 384 lane cycles, so the tile fetch, and not the
lanes, can set the tile rate. The fetch of a tile reads its 96 current
beats and its footprint rows through one 128-bit read port, and the
unpacker takes one beat a cycle, or two cycles for a beat that closes a
word with no slot (a second current word, or a third footprint word at a
row end). The corner projection of the next tile starts only once the
last read request of the tile before has gone out. The design review
estimated both effects from the RTL (DR-13 and DR-14). The runs below
measure them on the released RTL, before the outline is fixed.

1 Runs
======

Two runs were made. The top-level run is the locked testbench, and the
unit run is the tile fetch bench, whose lanes hold each tile for
``lane_cycles`` (384 at two lanes) before they release its buffer.

============================================ ===================================================
Run                                          Command
============================================ ===================================================
bench at LANES = 2 on the released RTL       ``signoff run signoff/tnr_l2.toml --only lock,design,bench``
tile fetch bench, seed 1                     ``UNIT_CPUS=12-14 tests/unit/run_axi.sh``
============================================ ===================================================

The unit bench was rerun with seeds 2 and 3, and its new case gave the
same figures to the last digit, since that case has no stalls.

The memory models take the first beat of a burst 150 cycles after its
AR at both levels. The unit bench had taken it after 151 cycles, because
its registered beat was driven once the latency had passed. It now drives
the beat a cycle earlier, and prints the distance for the first burst of
each case (``first beat 150 cycles after its AR``). Every existing case
still passes.

2 Bench at LANES = 2
====================

The workload and large-footprint runs of the bench read:

.. code-block:: text

   workload: 2 lanes, fit 199073 cycles, 49152 samples in 24681 W cycles, up to 32 bursts outstanding
   FIGURE lane_util_pct 99.57
   FIGURE frame_4k_us 6446.5
   large_footprint: 2 lanes, fit 32701 cycles, 49152 samples in 25065 W cycles, up to 32 bursts outstanding
   FIGURE large_lane_util_pct 98.05

The bench does not print the cycles in which the lanes waited for a tile.
They are derived as the W cycles less the samples over two lanes: 105
cycles for the workload's 64 tiles (1.6 a tile) and 489 for the large
footprint case. The large footprint case mixes footprints up to 48x24
with tiles over the limit and outside the plane, so it is not a frame of
largest footprints.

3 Largest fill
==============

The largest footprint that a blended tile can have is smaller than the
review assumed. A 48-sample luma row at a column offset of 1 to 7 takes 7
beats. A CbCr footprint is bounded at corners that lie one sample inside
the luma corners, so it spans at most 30/31 of the luma extent (45.5
samples, or 22.7 positions) and is at most 25 positions wide, which is 7
beats at any offset. It reaches 14 rows only where the luma and CbCr
roundings of the shared corner fall on either side of a row boundary, and
13 rows otherwise. A footprint row closes three words in its last beat
only at widths of 13, 19, 25, 31, 37 and 43 samples, each at one offset,
and such a row has at most 6 beats. A tile therefore reads at most 96 +
24 x 7 + 14 x 7 = 362 beats, and its fill takes at most 362 + 32 = 394
port cycles.

The new case ``largest footprints at the worst offsets`` maps every tile
by x' = 1.25x + 0.5y + 3.6 and y' = 23x/32 + 0.6. The tile steps of 40
and 8 samples keep each luma footprint at 48 samples and offset 3, so its
24 rows take 7 beats each, and every CbCr footprint at 25 positions. The
step of 23/32 row a sample keeps the CbCr footprint at 13 rows. Each of
the 111 tiles whose footprint lies inside the plane reads 355 beats. The
tiles mapped beyond the plane are unblended, and one or two tiles in each
row are cut at the plane's right edge. Lane use is therefore also given
over the 81 tiles that follow two tiles of 355 beats, where neither
buffer holds slack from a smaller tile. The bench prints:

.. code-block:: text

   case 18: 180 tiles, 51 unblended, 48360 beats in 9183 bursts, 152 split at 4 KB, lane use 93.47%, 4828 cycles waiting, first beat 150 cycles after its AR
   case 18: 81 tiles of 355 beats after two others, fill 387.0 port cycles a tile, lane use 88.82%, 48.4 cycles waiting a tile

The fill takes 387 port cycles, which is the 355 beats and 32 second
current words, and no third word. Yet the lanes wait 48.4 cycles a tile,
not 3, so the tile period of 432.4 cycles is set by the loop of DR-14
(last request, corner projection and round trip) and not by the port.
The existing case ``largest footprints`` (341 beats, 373 port cycles)
gives 92.98% over its 10 such tiles, and ``24 and 25 rows`` (276 beats,
308 port cycles) gives 91.60%, which confirms that the port is not the
limit. With the old memory latency of 151 cycles the new case gave
88.61% and 49.4 cycles waiting a tile, one cycle more, as a loop that
holds the round trip should. The two workload cases of the unit bench
give 99.74%, with one cycle of hand-over a tile.

4 Frame of largest footprints
=============================

A 4K frame of largest footprints takes the fit of the workload run (256
hypotheses over 512 pairs) and 12,441,600 samples at two lanes and the
measured lane use, at 1.0 GHz:

.. code-block:: text

   199,073 + 12,441,600 / (2 x 0.8882) = 199,073 + 7,003,828 = 7,202,901 cycles = 7,202.9 us

This is inside 8,333 us with 1,130 us to spare. A frame of tiles at the
reachable maximum of 394 port cycles (14 CbCr rows) has not been
measured. If each added beat lengthened the period by one cycle, its
lane use would be about 87.4% and its frame about 7.32 ms, still inside
the target. The workload's 99.57% is above the 95% bar.

5 Estimates and measurements
============================

The figures of the design review are compared below with the runs.

=================================== ================== ====================== ======================
Figure                              Estimate           Measured               Run
=================================== ================== ====================== ======================
largest tile, read beats            376                355 (362 reachable)    tile fetch bench
largest tile, fill port cycles      about 446          387 (394 reachable)    tile fetch bench
largest tile, period                about 447 cycles   432.4 cycles           tile fetch bench
lane use, largest footprints        about 86%          88.82%                 tile fetch bench
4K frame, largest footprints        about 7.4 ms       7.20 ms                derived (section 4)
workload, period                    about 390 cycles   385.6 cycles           bench at LANES = 2
workload, lane use                  near 98%           99.57%                 bench at LANES = 2
workload, cycles waiting            about 380 (6 a     105 (derived)          bench at LANES = 2
                                    tile)
large footprint case, lane use      none given         98.05%                 bench at LANES = 2
large footprint case, waiting       none given         489 (derived)          bench at LANES = 2
=================================== ================== ====================== ======================

The review's 376 beats and 446 cycles assumed a CbCr footprint of 28
positions at 8 beats a row and a third word at the end of every row,
neither of which a blended tile can have. Its period of about 447 cycles
for the largest tiles was close to the measured 432.4, and its workload
estimate erred the other way, since the workload waits 1.6 cycles a tile
rather than about 6.

6 Decision
==========

No change to the fetch is needed. The workload is at 99.57% against the
95% bar, and a frame of largest footprints takes 7.20 ms against 8.33 ms.
Neither the overlap of the next tile's projection with the fetch nor a
second current word a cycle is taken.

7 Not checked
=============

The frame time of section 4 rests on the unit bench, whose lanes hold a
tile for exactly 384 cycles and whose memory has no refresh or other
traffic. The 394-cycle tile was not run, and its figure is an estimate.
No top-level run measures a frame of largest footprints, because the
testbench is locked.
