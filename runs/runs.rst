..  --------------------------------------------------------------------
..  runs.rst: table of the tnr, tnr_l2 and tnr_1g2 runs
..  --------------------------------------------------------------------

=================
Runs of the block
=================

Each run that decided something is listed below. Placed runs give the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, and their hold figure
is the worst hold slack at that corner. Routed runs give sign-off's setup
slack at SS and hold slack at FF (0.77 V, 0 C), with propagated clocks and
extracted wires, or the flow's own extraction (``make path-classes``)
where the run was not signed off, marked "flow". Overflow is from the
global route. Router counts the detailed router's own markers at the end
of the route stage (its marker file, ``5_route_drc.rpt``), and DRC counts
the markers of the kit's deck that sign-off judges. The records are in
trial_netlist.rst, first_pass.rst, equivalence_placed.rst, notch_pins.rst,
port_paths.rst, outline.rst, tool_names.rst, mutants.rst and release.rst,
and for release 1.1 in l2_throughput.rst, l2_split.rst, l2_mutants.rst,
l2_layout.rst, dr16_relayout.rst and release_1_1.rst, and for release 1.2
in layout_1_2.rst, eco_hold_trial.rst, handoff_ff_model.rst,
weak_points_1_2.rst and release_1_2.rst, for release 1.3 in
eco_1_3.rst and release_1_3.rst, for release 1.4 in power_1_4.rst and
release_1_4.rst, and for release 1.5 in speed_1g2.rst and
release_1_5.rst.

======================= ======== ========== ======== ========== ========= ====== ===== ============
Run                     Stage    WNS ps     TNS ps   Hold ps    Overflow  Router DRC   Cell area um2
======================= ======== ========== ======== ========== ========= ====== ===== ============
first-synthesis-lanes2  synth    +1 est.    n/a      n/a        n/a       n/a    n/a   14,386
place-lanes2-partial    place    -37.1      -741.5   -12.9      0         n/a    n/a   10,248
place-lanes2            place    -34.0      -126.4   -9.8       0         n/a    n/a   8,578
place-lanes1            place    -37.6      -54.1    -12.7      0         n/a    n/a   7,352
place-freeze            place    -11.3      -11.3    -12.8      7 est.    n/a    n/a   7,273.7
signoff-209b02d         final    +43.9      0        +4.2       0         n/r    0     7,794.7
signoff-frozen          final    +23.9      0        +6.2       0         n/r    0     7,698.2
signoff-freeze          final    +10.8      0        +4.8       0         104    0     7,683.3
pockets-in-floorplan    final    +33.0 flow 0        +6.0 flow  0         0      n/a   7,818.2
port-buffers-held       route    n/a        n/a      n/a        1         n/a    n/a   n/a
upper-reserve           final    +17.3 flow 0        +5.5 flow  0         0      n/a   7,785.1
gates-raised            route    n/a        n/a      n/a        1         n/a    n/a   n/a
signoff-3ce1da8         final    +35.0      0        +5.5       0         0      0     7,691.5
signoff-v1.0            final    +35.0      0        +5.5       0         0      0     7,691.5
release-v1.0            final    +35.0      0        +5.5       0         0      0     7,691.5
place-l2-sizing         place    n/r        n/r      n/r        0 est.    n/a    n/a   8,595.7
place-l2-freeze         place    0.0        0        -11.7      0 est.    n/a    n/a   8,575.3
signoff-l2-first        final    +32.3      0        +3.6       0         0      0     9,090.8
signoff-tnr-dr16        final    +45.2      0        +5.7       0         0      0     7,848.9
place-l2-split          place    -30.4      -284.9   -17.1      0 est.    n/a    n/a   8,549.3
signoff-l2-split        final    +38.9      0        +4.0       0         0      0     9,108.9
signoff-1.1-tnr         final    +45.2      0        +5.7       0         0      0     7,848.9
signoff-1.1-tnr_l2      final    +38.9      0        +4.0       0         0      0     9,108.9
release-1.1-tnr         final    +45.2      0        +5.7       0         0      0     7,848.9
release-1.1-tnr_l2      final    +38.9      0        +4.0       0         0      0     9,108.9
spares-first            final    +30.5 flow 0        +5.3 flow  0         0      n/a   8,233.7
spares-first-l2         final    +33.0 flow 0        +5.1 flow  0         0      n/a   9,352.1
chains-by-leaf          final    +27.2 flow 0        +6.8 flow  0         0      n/a   8,019.9
balance-skew            final    +31.9 flow 0        +6.1 flow  0         0      n/a   n/r
balance-hold            final    +30.2 flow 0        +3.6 flow  0         0      n/a   n/r
register-region         route    n/a        n/a      n/a        1         n/a    n/a   n/a
signoff-spares-tnr      final    +38.2      0        +6.9       0         0      0     7,892.3
signoff-1.2-tnr         final    +38.2      0        +6.9       0         0      0     7,892.4
signoff-1.2-tnr_l2      final    +44.7      0        +6.1       0         0      0     9,247.8
release-1.2-tnr         final    +38.2      0        +6.9       0         0      0     7,892.4
release-1.2-tnr_l2      final    +44.7      0        +6.1       0         0      0     9,247.8
eco-1.3-tnr             eco      +26.9 flow 0        +7.4 flow  n/a       0      n/a   7,892.4
eco-1.3-tnr_l2          eco      +31.1 flow 0        +6.1 flow  n/a       0      n/a   9,247.8
eco-signoff-tnr         eco      +38.2      0        +6.9       n/a       0      0     7,892.4
eco-signoff-tnr_l2      eco      +44.7      0        +6.1       n/a       0      0     9,247.8
eco-equiv-tnr           equiv    n/a        n/a      n/a        n/a       n/a    n/a   n/a
eco-equiv-tnr_l2        equiv    n/a        n/a      n/a        n/a       n/a    n/a   n/a
signoff-1.3-tnr         final    +38.2      0        +6.9       0         0      0     7,892.4
signoff-1.3-tnr_eco     eco      +38.2      0        +6.9       n/a       0      0     7,892.4
signoff-1.3-tnr_l2      final    +44.7      0        +6.1       0         0      0     9,247.8
signoff-1.3-tnr_l2_eco  eco      +44.7      0        +6.1       n/a       0      0     9,247.8
release-1.3-tnr         final    +38.2      0        +6.9       0         0      0     7,892.4
release-1.3-tnr_eco     eco      +38.2      0        +6.9       n/a       0      0     7,892.4
release-1.3-tnr_l2      final    +44.7      0        +6.1       0         0      0     9,247.8
release-1.3-tnr_l2_eco  eco      +44.7      0        +6.1       n/a       0      0     9,247.8
power-1.4-before-tnr    final    +32.1 flow 0        +6.1 flow  0         0      n/a   7,991.6
power-1.4-before-tnr_l2 final    +28.3 flow 0        +7.5 flow  0         0      n/a   9,248.5
gates-first-tnr         final    +31.8 flow 0        +3.6 flow  0         n/r    n/a   7,976.0
signoff-1.4-tnr         final    +34.6      0        +5.9       0         0      0     7,814.4
signoff-1.4-tnr_l2      final    +40.9      0        +6.0       0         0      0     9,222.0
release-1.4-tnr         final    +34.6      0        +5.9       0         0      0     7,814.4
release-1.4-tnr_l2      final    +40.9      0        +6.0       0         0      0     9,222.0
trial-1g2               place    -74.6      -9,929.0 -10.0      0 est.    n/a    n/a   8,003.7
trial-1g2-final         final    -21.0      -1,767   +7.7 flow  0         0      n/a   8,744.6
nortl-1g2               final    +4.2       0        +6.9       0         0      0     8,368.0
signoff-1.5-tnr_1g2     final    +19.4      0        +7.3       0         0      0     8,858.3
signoff-1.5-tnr         final    +34.6      0        +5.9       0         0      0     7,814.4
signoff-1.5-tnr_l2      final    +40.9      0        +6.0       0         0      0     9,222.0
release-1.5-tnr_1g2     final    +19.4      0        +7.3       0         0      0     8,858.3
release-1.5-tnr         final    +34.6      0        +5.9       0         0      0     7,814.4
release-1.5-tnr_l2      final    +40.9      0        +6.0       0         0      0     9,222.0
trial-1.6-keep-tnr      place    -32.6      -34.4    -10.6      0 est.    n/a    n/a   7,597.4
trial-1.6-keep-1g2      place    -22.1      -451.0   -13.7      0 est.    n/a    n/a   8,248.0
signoff-1.6-tnr         final    +42.0      0        +4.2       0         0      0     7,954.9
signoff-1.6-tnr_1g2     final    +15.1      0        +5.9       0         0      0     8,712.1
trial-1.6-four-l2       place    -48.5      -921.2   -19.5      0 est.    n/a    n/a   9,941.3
trial-1.6-keep-l2       place    -10.1      -59.8    -15.8      0 est.    n/a    n/a   8,885.5
signoff-1.6b-tnr        final    +42.0      0        +4.2       0         0      0     7,954.9
signoff-1.6-tnr_l2      final    +27.0      0        +6.0       0         0      0     9,298.2
release-1.6-tnr         final    +42.0      0        +4.2       0         0      0     7,954.9
release-1.6-tnr_1g2     final    +15.1      0        +5.9       0         0      0     8,712.1
release-1.6-tnr_l2      final    +27.0      0        +6.0       0         0      0     9,298.2
signoff-1.6c-tnr_1g2    final    +15.0      0        +5.8       0         0      0     8,712.1
signoff-1.6c-tnr        final    +42.0      0        +4.2       0         0      0     7,954.9
signoff-1.6c-tnr_l2     final    +27.0      0        +6.0       0         0      0     9,298.2
release-1.6c-tnr_1g2    final    +15.0      0        +5.8       0         0      0     8,712.1
signoff-1.6d-tnr        final    +33.5      0        +6.2       0         0      0     7,931.8
signoff-1.6d-tnr_1g2    final    +19.4      0        +6.5       0         0      0     8,717.6
release-1.6d-tnr        final    +33.5      0        +6.2       0         0      0     7,931.8
release-1.6d-tnr_1g2    final    +19.4      0        +6.5       0         0      0     8,717.6
signoff-gate-tnr        final    +33.5      0        +6.2       0         0      0     7,931.8
signoff-gate-tnr_l2     final    +27.0      0        +6.0       0         0      0     9,298.2
signoff-gate-tnr_1g2    final    +19.4      0        +6.5       0         0      0     8,717.6
======================= ======== ========== ======== ========== ========= ====== ===== ============

The runs were made on these commits: first-synthesis-lanes2 and the placed
runs on the trees of trial_netlist.rst, place-lanes1 on 3daf83f,
signoff-209b02d on 209b02d, signoff-frozen on the outline of 62093d6 with
the RTL of 35bd69c, and place-freeze and signoff-freeze on e39d034. The
7 edges of place-freeze are over their adjusted capacity in the placed
design's route estimate, each with free tracks. The router's count was not
recorded for the first two routed runs (n/r). pockets-in-floorplan,
port-buffers-held, upper-reserve and gates-raised were built on working
trees between 16d1a62 and 3ce1da8, as notch_pins.rst and port_paths.rst
describe; the two that stopped at the global route's overflow check have
no timing. signoff-3ce1da8 is ``make signoff`` from a clean clone of
3ce1da8, and signoff-v1.0 and release-v1.0 are ``make signoff`` and the
release run from a clean clone of b8a1144 (runs/release.rst).
runs/signoff.csv holds the recorded figures of signoff-v1.0.

The runs from place-l2-sizing on belong to release 1.1. The place-l2 runs
are the placed ``tnr_l2`` (``make place DESIGN=tnr_l2``): place-l2-sizing
with the outline sized from its netlist (its slack was not recorded),
place-l2-freeze in the fixed outline on the RTL of 2387132, and
place-l2-split on that of b43d97d. Their cell area counts placement
buffers and their overflow is the placed route estimate. signoff-l2-first
is ``make signoff DESIGN=tnr_l2`` on the working tree of 9626bed,
signoff-tnr-dr16 ``make signoff`` on the same tree (runs/dr16_relayout.rst)
and signoff-l2-split ``make signoff DESIGN=tnr_l2`` on that of b43d97d with
the extra bench (runs/l2_layout.rst). signoff-1.1-tnr, signoff-1.1-tnr_l2
and the two release runs were made from clean clones of 89921b8
(runs/release_1_1.rst), and runs/signoff.csv holds their recorded figures.

The runs of the testbench's mutants, each ``signoff run --only
lock,design,bench,mutants,coverage`` with its own draw, are listed below
(runs/mutants.rst).

=============== ===== ========== ============ ============ ========= ======== =========
Run             Seed  Bench runs All mutants  Control      Check     Lines    Branches
=============== ===== ========== ============ ============ ========= ======== =========
mutants-old-1   def.  11         29 of 30     19 of 20     pass      99.0%    98.4%
mutants-old-2   2     11         26 of 30     13 of 20     fail      99.0%    98.4%
mutants-1       def.  12         29 of 30     19 of 20     pass      99.0%    98.4%
mutants-2       2     12         28 of 30     18 of 20     pass      99.0%    98.4%
bench-1.6-l2    def.  12 + 5     28 of 30     18 of 20     pass      99.1%    98.6%
=============== ===== ========== ============ ============ ========= ======== =========

The old runs were made at 3f44655 and the new ones on the bench of
125dda7, with the same RTL. The fourteen runs of release 1.1, on both
designs with three draws each and with the extra bench, are listed in
runs/l2_mutants.rst. bench-1.6-l2 is ``make bench DESIGN=tnr_l2`` at
a87c5c1, with the twelve locked runs and the five extra ones, and its
coverage is that of both benches (runs/release_1_6.rst section 5).

The runs from spares-first on belong to release 1.2 (runs/layout_1_2.rst).
spares-first, chains-by-leaf, balance-skew, balance-hold and
register-region are ``tnr`` (spares-first-l2 ``tnr_l2``) built on working
trees between 7724949 and c921bb4 in build folders of their own, with the
flow's own extraction, and their cell area is the final stage's placed
cell area with the spare cells. signoff-spares-tnr is ``make signoff`` on
the working tree of c921bb4, before the ECO stage held the register
file's hold reserve, which added one hold buffer. signoff-1.2-tnr,
signoff-1.2-tnr_l2 and the two release runs were made from a clean clone
of 14a08f2 (runs/release_1_2.rst), and runs/signoff.csv holds their
recorded figures.

The runs from eco-1.3-tnr on belong to release 1.3 (runs/eco_1_3.rst).
eco-1.3-tnr and eco-1.3-tnr_l2 are ``make eco-layout`` on the working tree
after e1672f8, with the flow's own extraction of the whole block; the
router column counts the markers that the ECO adds to the 1.2 layout.
eco-signoff-tnr and eco-signoff-tnr_l2 are ``make eco-signoff`` on the
same tree, whose equiv checks stay open as listed in signoff/pending;
runs/signoff.csv holds their figures under ``tnr_eco`` and
``tnr_l2_eco``. eco-equiv-tnr and eco-equiv-tnr_l2 are ``signoff run --only
equiv`` after the patched copy was synthesised with the 1.2 operator
choices (6 of 6 items in 112 s and 41 s). The runs from signoff-1.3-tnr on are
``make signoff`` and ``signoff run --release`` from clean clones of
6c067ce and ff1bf34 (runs/release_1_3.rst).

The runs from power-1.4-before-tnr on belong to release 1.4
(runs/power_1_4.rst, runs/release_1_4.rst). The two before runs are the
RTL of 6e978c6 without the SRAM gates, laid out by the 1.2 flow in a clean
clone at six threads, with the flow's own extraction and sign-off's power
check alone. gates-first-tnr is the first layout with the gates, in a
working tree, whose tree step fed two SRAM gate copies from the tap
fetch's own clock gate (3,404 hold cells, one port skew miss of the flow).
signoff-1.4-tnr, signoff-1.4-tnr_l2 and the two release runs were made
from clean clones of 8a70396 and ebba2c3 (runs/release_1_4.rst).

The runs from trial-1g2 on belong to release 1.5 (runs/speed_1g2.rst,
runs/release_1_5.rst) and have a clk period of 0.833 ns where they are of
``tnr_1g2``. trial-1g2 is the RTL of release 1.4 placed at 0.833 ns in LVT
alone, on the flow of commit 204d42c with ``VT_FLAVORS=LVT``, and its
overflow is the density report's route estimate. trial-1g2-final took the
same design to the final layout, and its slack figures are sign-off's
setup check of that layout (236 endpoints) and the flow's hold. nortl-1g2
is the RTL of release 1.4 with the SLVT steps of the flow, a whole
sign-off run in a working tree that failed only its record. The runs from
signoff-1.5-tnr_1g2 on are ``make signoff`` and ``signoff run --release``
from clean clones of b2f8594.

The runs from trial-1.6-keep-tnr on belong to the work of release 1.6
(runs/tap_latency.rst). The two trials are ``make place`` at eight threads
in a working tree with the RTL of commit bf1b722 before its last edit,
which rebuilt the two-lane rank and direction logic so that ``tnr_l2``
synthesizes to its netlist of release 1.5; the trial placements of the
first design of commit 6b0e99e are given in that record by utilization and
slack. signoff-1.6-tnr and signoff-1.6-tnr_1g2 are ``make signoff`` from
clean clones of bf1b722 at eight threads. trial-1.6-four-l2 is the first
design of 6b0e99e with four entries a bank at two lanes, and
trial-1.6-keep-l2 the RTL of 96803f9, each ``make check-floorplan`` at
eight threads in a working tree. signoff-1.6b-tnr and signoff-1.6-tnr_l2
are ``make signoff`` from clean clones of 9deb88b and 1658ef8 on another
machine, and the release runs were made in the same clones, the one of
``tnr_1g2`` on 9deb88b and that of ``tnr_l2`` on 2758112
(runs/release_1_6.rst).

The runs signoff-1.6c-tnr_1g2, signoff-1.6c-tnr and signoff-1.6c-tnr_l2
are ``make signoff`` from clean clones of 34bf8ef at eight threads, after
the extra bench gained the steep mirrored frame and the route stage the
move of far reset hold cells; release-1.6c-tnr_1g2 is
``signoff run --release`` in the clone of ``tnr_1g2`` on 5ff35e3, which
adds only the recorded figures and a model script (runs/release_1_6.rst
section 7).

The runs signoff-1.6d-tnr and signoff-1.6d-tnr_1g2 are ``make signoff``
from clean clones of 449b8a4 at eight threads, with the row start probe
at one lane (runs/tap_latency.rst section 4.2); release-1.6d-tnr and release-1.6d-tnr_1g2 are
``signoff run --release`` in the same clones on 5968470, which adds the
probe's bad copies and the recorded figures
(runs/release_1_6.rst section 8).

signoff-gate-tnr is ``make signoff`` from a clean clone of b8cdcf3 at eight
threads, with the project's checks judged against signoff/pending as it
stood when they began, and signoff-gate-tnr_l2 and signoff-gate-tnr_1g2
the same in a second clean clone, moved to 93a4612, which changes only
documents. Each built the DEF and GDS of its design's release 1.6
(runs/project_checks.rst).
