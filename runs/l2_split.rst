..  --------------------------------------------------------------------
..  l2_split.rst: the tap window's split path at two lanes
..  --------------------------------------------------------------------

======================================
Tap window split path at two lanes
======================================

The tap window holds three entries for each of the two banks of a
footprint, six words in all. A group of lanes whose taps span more than
three footprint rows or more than two words needs more entries than
that. The window finds such a group in its first cycle and then serves
its lanes one at a time. The test in ``rtl/tnr_tap_window.sv`` is made
over the active lanes' taps, with rows and words counted from the
footprint's origin:

.. code-block:: text

   split_now = (row_high - row_low > 2) || (word_high - word_low > 1)

Commit 2387132 built the split logic (blocks ``split`` and ``split_state``)
for LANES of 3 or more, on the argument below that no legal tile reaches
the split at two lanes. Checked against the reference model and the
specification (Projection and Footprint, sections 6.2 and 6.3), the
argument holds for every reference plane of up to 2,448 rows, which
includes the 4K plane of 2,160 rows, but not for the taller planes of up
to 4,096 rows that the specification allows. A group that needs a split
and gets none would need four words of one bank in a window of three, so
the split is built again for two lanes and more, and left out at one lane
alone, where a lane's taps never span more than two rows and two words.

1 Taps of a group
=================

In the CbCr pass every lane of a two-lane group takes the same position,
one lane Cb and the other Cr, so the group's taps are those of one lane.
A lane's taps lie on rows ``clamp(yi)`` and ``clamp(yi + 1)`` and in the
words of columns ``clamp(xi)`` and ``clamp(xi + 1)``, so they span at most
two rows and two words. The CbCr pass never splits.

In the luma pass the lanes take adjacent samples x and x + 1 of one
output row, and a row of 32 samples makes 16 full groups. Clamping to the
footprint never widens a span. The rows split only if the two lanes'
``yi`` differ by 2 or more, which needs yq to step by at least 33 (in
1/32 row). The words split only if the lanes' ``xi`` differ by 6 or more,
since columns c and c + 6 are the nearest that lie two words apart, which
needs xq to step by at least 161 (5.03 samples).

2 Steps of the map along a row
==============================

Along an output row, x' = u/w with u and w affine in the sample index t,
so the step from t to t + 1 is K / (w_t w_t+1) with K constant, and the
31 steps sum to 31K / (w_0 w_31). Each step is therefore the row's span
times w_0 w_31 / (31 w_t w_t+1). w changes by g = abs(G) / 2^34 a sample,
at most 2^-9 for the 26-bit word G. The footprint check requires
2^32 <= w at the four luma corners, so w is at least 0.25 over the whole
tile. The largest step lies next to the sample of least w, w_s, and is at
most the span times

.. code-block:: text

   f = (w_s + 31 g) / (31 (w_s + g)) <= 0.03976     (w_s = 0.25, g = 2^-9)

The looser bound (1 + 30g / 0.25) / 31 = 0.03982 also holds. Because w > 0 on the tile, its image lies in the
convex hull of the corner images, so a row spans no more than the
corners do. The footprint limit (x1 - x0 + 1 <= 48, with x1 the largest
corner column plus 1) allows the corners' columns to differ by 46 and
their rows by 22, so the corners' xq span at most 1,503 and their yq at
most 735. Steps of the exact map are therefore at most 1.87 samples and
0.913 rows, measured against the quantized corners.

3 Rounding of the projection
============================

xq and yq are the exact position times (1 + e)(1 + d), rounded to the
nearest 1/32, where d < 2^-23 comes from cutting w to its 24-bit mantissa
and e from the reciprocal r1. Over all 2^23 mantissas e lies between
-3.39e-5 and +1.53e-5, and two samples of a row, whose mantissas are at
most 2^16 apart, differ in e by at most 4.9e-5. The error of a step is
therefore at most 32 abs(y') times that difference, plus 1 for the two
roundings. The corners' own errors also widen the exact span that their
quantized bound allows.

For columns this changes nothing. On a plane 4,096 samples wide the step
is at most 60.2 + 6.5 + 1 = 67.7 units of xq (2.12 samples), far from 161.

For rows the margin is small. A row split between samples t and t + 1
needs their ``yi`` two apart, while the corners' ``yi`` differ by at most
22, so the other 30 steps of the row span at most 702 units of yq (21
rows and 30 units). The step is f / (1 - f) times that rest, and so

.. code-block:: text

   step <= f / (1 - f) x (702 + 9.84e-5 Y + 2) + Y x (e_t - e_t+1) + 1,   Y = 32 (HEIGHT + 23)

where HEIGHT + 23 bounds abs(y') of a tile whose footprint is not wholly
below the plane. This was evaluated at every mantissa of w_s from 0.25 to
1.0, and for abs(G) in 32 bands up to 2^25, each band taken at its
largest f and its largest difference in e. A row split needs a step of
33, and the step is an integer, so a bound below 33 excludes it. The
bound is listed below by the height of the reference plane.

================ ============ ========================================
HEIGHT, rows     Bound        Largest at
================ ============ ========================================
2,160            32.61        w_s 0.2557, abs(G) near 2^25
2,304            32.78        w_s 0.2557, abs(G) near 2^25
2,448            32.95        w_s 0.2557, abs(G) near 2^25
2,560            33.09        w_s 0.2557, abs(G) near 2^25
4,096            35.11        w_s 0.2522, abs(G) 0.84 to 0.87 x 2^25
================ ============ ========================================

Where w_s is 1 or more, f is at most 0.0341 and the bound stays at 32.54
even at 4,096 rows. The split is therefore excluded by this argument for
planes of up to 2,448 rows. For taller planes the bound leaves open the
tiles that map below reference row 2,448 with w below 1 at a row end. A
search aimed at the worst pairs of the
bound at 4,096 rows, whose script is not kept, found 43,347 pairs of
adjacent samples two rows apart, and every one lay in a tile over the
footprint limit.

The argument was first made on the exact map alone, with the bound
1 + 30g / 0.25 and spans of 47 samples and 23 rows, which gives steps of
at most 1.87 samples and 0.916 rows against a split at 5 samples and 1
row. It was corrected in four points. A split needs quantized steps of 33
units of yq or 161 of xq, and the reciprocal's error takes up to 6.5
units of the row margin on a 4,096-row plane, so the exact steps alone
do not decide it. The spans below 47 samples and 23 rows, which count
the footprint's +1 correctly, hold for the quantized corners, and the
exact corners may lie a few units further out. The CbCr pass was
missing, and needs no bound because both lanes share a position.
Clamping only narrows a span, so the clamped taps need no bound of their
own.

4 Test
======

``TapWindow.test_two_lanes_never_split`` in ``model/test_model.py``
draws legal words and tiles from the model and, for every tile that
passes the footprint and w checks, projects every pair of adjacent luma
samples of every output row. It asserts the window's condition on the
two lanes' taps (at most three rows and two words from the footprint's
origin), that over 2,000 tiles were checked, and that footprints of 48
columns and 24 rows were reached. Most draws aim at the limits. G is
zero in a tenth of them and otherwise within 1/64 of its largest
magnitude four times in five, and H is zero in a fifth and near its
limit in half of the rest. The tile is chosen so that w at its lowest
corner lies just above 0.25. The map is scaled so that the corners span
45 to 47 samples and 21 to 23 rows, and in 60% of the draws the row
direction carries 90 to 100% of the rows. Half the draws map the tile
next to the plane's last row, on planes of 3840 x 2160, 4096 x 4096 and
1920 x 1088. A tenth of the draws are random words. The file runs in 18 s
on one CPU with ``python3 model/test_model.py``, and all ten tests pass.

The test's seed and two others gave these figures, each from 40,000
draws. Steps are in units of 1/32 of a row or a sample.

====== ========== ========== ================ ================ ================
Seed   Tiles      Largest    Largest yq step  Largest xq step  Largest tap
                  footprint                                    span
====== ========== ========== ================ ================ ================
13     7,314      48 x 24    31 (0.969 row)   60 (1.875)       3 rows, 2 words
14     7,275      48 x 24    31 (0.969 row)   60 (1.875)       3 rows, 2 words
15     7,356      48 x 24    31 (0.969 row)   60 (1.875)       3 rows, 2 words
====== ========== ========== ================ ================ ================

The test was seen to fail once on a bad input, in a copy of the file
outside the repository whose draws allowed a 30-bit G. It failed at the
first such tile:

.. code-block:: text

   AssertionError: ((-28063503, 2208559, -12971895, -11736806, -157226, 11491360, -529078167, 16705103),
   (0, 64), (1920, 1088), 1028, (4243, 1573), (4163, 1533)) is not None

There the two lanes' yq are 1573 and 1533, rows 49 and 47, so their taps
span four rows. Over all 40,000 draws of that copy the largest steps were
75 units of yq (2.34 rows) and 132 of xq (4.1 samples).

5 Decision
==========

The specification allows planes of up to 4,096 rows, and the argument
covers 2,448. The plane height of ``tnr_l2`` was not limited, since its
function is that of ``tnr``, and the random test is no proof, so the split
stays in the two-lane build. At two lanes it is therefore logic that no
tile of a plane up to 2,448 rows reaches, and that taller planes were not
shown to reach or to miss. It is not excluded from coverage or mutants,
and its branches stay uncovered (runs/l2_mutants.rst). At one lane the
split and its registers are left out, and the count compare of a lane is
built for three lanes alone, since every group of one or two lanes is
full. The bound of section 3 and the search were computed by scripts that
are not kept in the repository.
