..  --------------------------------------------------------------------
..  release_1_2.rst: release 1.2 of tnr and tnr_l2
..  --------------------------------------------------------------------

=================
Release 1.2
=================

1 Runs
======

Release 1.2 holds both designs with their spare cells (specification
section 12.5), the chains ordered by clock leaf, the register clock's root
set by the hold between the clocks, the register file's hold reserve and
the hand-off model mended at FF. The RTL and its function are those of
release 1.1, with the tap fetch's assertion judged only after reset. Both
designs were built and judged from one clean clone of commit 14a08f2 with
an empty build folder, on CPUs 0 to 7, one design after the other. The
clone lay beside the folder of the locked limits, so sign-off's lock check
compared it. The steps and their results were these:

=================================== ============== ==========================================
Step                                Result         Time
=================================== ============== ==========================================
``make signoff``                    SIGNOFF PASS   17.9 minutes, every stage to GDS
                                                   (run signoff-1.2-tnr)
``make test-check-handoff``         pass, 12 bad   10.3 minutes; model within 4.8 ps
                                    sets failed    at SS and 4.5 ps at FF
``signoff run --release``           SIGNOFF PASS   16.2 minutes (run release-1.2-tnr)
``make signoff DESIGN=tnr_l2``      SIGNOFF PASS   17.2 minutes (run signoff-1.2-tnr_l2)
``make test-check-handoff``         pass, 12 bad   10.1 minutes; model within 3.7 ps
``DESIGN=tnr_l2``                   sets failed    at SS and 2.9 ps at FF
``signoff run --release``,          SIGNOFF PASS   15.8 minutes (run release-1.2-tnr_l2)
``tnr_l2``
``.ci/run``, empty HOME             20 of 20       7.5 minutes, both designs side by side,
                                                   from a fresh clone of 9066b66
=================================== ============== ==========================================

The last lines of the two sign-off runs read:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_lane_util_pct=99.91 bench_frame_4k_us=12652 ... synth_cells=44079
     die_area_um2=29796 core_area_um2=29040 cell_area_um2=7892.4 wire_length_um=3.6224e+05
     power_mw=40.584 period_ns=1 setup_slack_ns=0.038199 hold_slack_ns=0.006867
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_lane_util_pct=99.57 bench_frame_4k_us=6446.5 ... synth_cells=53535
     die_area_um2=32962 core_area_um2=32166 cell_area_um2=9247.8 wire_length_um=4.0345e+05
     power_mw=38.911 period_ns=1 setup_slack_ns=0.044676 hold_slack_ns=0.006076
   SIGNOFF PASS tnr_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release runs read, for ``tnr`` and then ``tnr_l2``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report is marked as a release, with no check left out, and the
record check found every main figure within its bound of runs/signoff.csv.
The clone's working tree was clean after every step.

The project's checks passed in the same calls: the layer check on the LEF
and GDS, the feed points against the grid's bump sites, the scan shift of
all 16 chains against the chain list of the tree stage, and the four-state
reset check on the RTL and the final netlist. ``--record`` left
runs/signoff.csv as committed, with the rows of both designs, which
``make signoff`` on the working tree had written just before commit
14a08f2 from the same build inputs, with every figure the same. None of sign-off's
checks flagged a spare cell, so neither configuration lists one.

2 Figures
=========

The main figures of the release are listed below beside those of release
1.1.

============================== ================ ================ ================ ================
Figure                         signoff-1.1-tnr  signoff-1.2-tnr  signoff-1.1-l2   signoff-1.2-l2
============================== ================ ================ ================ ================
setup, func, SS                +45.2 ps         +38.2 ps         +38.9 ps         +44.7 ps
hold, func, FF                 +5.7 ps          +6.9 ps          +4.0 ps          +6.1 ps
setup, shift, SS               +6,533.0 ps      +6,520.5 ps      +6,491.2 ps      +6,512.0 ps
placed cells, final            52,632           52,414           62,402           63,048
of them spare cells            none             1,378            none             1,573
cell area                      7,848.9 um2      7,892.4 um2      9,108.9 um2      9,247.8 um2
wire                           352,644 um       362,237 um       385,863 um       403,454 um
hold cells                     3,268            2,562            4,405            2,894
clock skew                     41.7 ps          36.5 ps          44.1 ps          50.5 ps
router markers                 0                0                0                0
DRC faults (stock markers)     0 (56,942)       0 (57,409)       0 (62,433)       0 (63,278)
IR drop, worst rail            2.11%            2.17%            1.84%            1.83%
power, TT                      40.5 mW          40.6 mW          39.2 mW          38.9 mW
mutants, all and control       28/30, 19/20     28/30, 19/20     29/30, 19/20     29/30, 19/20
coverage, lines and branches   99.2%, 98.6%     99.2%, 98.6%     99.0%, 98.6%     99.0%, 98.6%
============================== ================ ================ ================ ================

The mutant figures are those of sign-off's default draw with the extra
bench, whose run ``turn`` now holds the turned frame. By the locked bench
alone, as a release counts them, they are 28/30 and 19/20 for both
designs. The hold cells are those of ``make path-classes`` at FF, which
counts the delay cells and the hold buffers of repair (runs/layout_1_2.rst);
the ECO stage's one hold buffer in ``tnr`` and two in ``tnr_l2`` for the
register file's reserve come on top. IR drop, power and SRAM timing rest
on the typical-only SRAM views and are estimates.

3 Spare cells and the start of a later ECO
==========================================

The floorplan check holds the spare cells on the placed and final
layouts of both designs. Its figures are listed below, from
``make check-floorplan`` on the placed layouts of the release.

=================================== ================ ================
Item                                ``tnr``          ``tnr_l2``
=================================== ================ ================
complete groups, each kind once     106 of 106       121 of 121
spare flops exempted from chains    106              121
spares off their ties, on a chain   0, 0, 0          0, 0, 0
or scan_en, on a clock net
worst reach (limit 30 um)           15.1 um          18.7 um
register words short of spares      0 of 36          0 of 36
worst word, its margin              u_regs.aw_full,  u_regs.ar_full,
                                    0 (5 flops)      0 (4 flops)
=================================== ================ ================

The check's four bad layouts of the spares each failed with their miss on
both designs (``make test-check-floorplan``, 13 cases). The hole case
could not be a single group, because with the 14 um grid no one group
leaves a cell more than about 21 um from the rest, so it takes out the
groups round the grid group nearest the mean of the logic cells ring by
ring until a cell lies beyond 30 um: 10 groups within 35 um of
``spare_g057`` in ``tnr`` (41.2 um) and 7 within 28 um of ``spare_g060`` in
``tnr_l2`` (32.3 um). The strip case left 13 of 36 register words short in
``tnr`` and 20 in ``tnr_l2``. The stitcher's two bad databases failed with their
messages (``make test-stitch``), and the hand-off check's two new bad view
sets failed with their check_setup miss, while its func and shift parts
passed 106 and 121 spare flops.

The final layouts are the start of a later metal-only ECO. Their
checksums are listed below. The clean clone of this release on CPUs 0 to
7, a second clean clone of 14a08f2 that built the layouts alone on CPUs
7 to 14 (``make gds`` for each design), and the working tree's own build
gave the same DEF and GDS of both designs, since the GDS merge now writes
without time stamps (review finding DR-20). The DEF checksum is the test
that an ECO starts from this layout.

=========== ======================== ==================================================================
Design      File                     sha256
=========== ======================== ==================================================================
``tnr``     6_final.def              97751f18adbb1661d7c02843d92340d8f1e884705767fdb35d138b222e4c2d21
``tnr``     6_final.gds              6ff802e2907b4dbfcda288c4ba002292aa1f4e0172d6eb19e8c776d2b3df947a
``tnr_l2``  6_final.def              4e41c5561746b8d4094fb6988952d7b3c1f9b96386b1d4aaf2657467b5aa5e58
``tnr_l2``  6_final.gds              360a1ae679c29c3a7118435471ca74ba5bb49fc80cf5c6fc05ce734c1cff2e7c
=========== ======================== ==================================================================

4 Not checked
=============

The documents of the release are in the commits after 14a08f2. Of those,
9cd711c adds the stitcher test and its make target, which no stage or
sign-off input depends on. No tag names the release. Its limits are those
of the README's status: estimates from the SRAMs' typical-only views, no
DRC or LVS inside the SRAMs, no device-level LVS, no chip-level router
against the LEFs, the split argument for planes of up to 2,448 rows only,
620 and 739 compare points of the RTL against the final netlists on random
cycles, and a spare flop trial that hung clock pins alone. The hand-off
check's timer reads the AXI4-Lite inputs' hold at FF into the register
file of ``tnr`` as 9.9 ps, 0.1 ps under the reserve of 10.0 ps that the
flow's timer holds (10.3 ps worst over the register file). The cause was
not looked into. A likely one is that the hand-off SDC fixes one
reference register for both corners, which the block's own constraints
choose at each corner. The reserve's own margin of 1.0 ps holds 0.5 ps for
a difference between timers. The random-start runs of the RTL and
the stitcher test are no CI step.
