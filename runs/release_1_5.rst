..  --------------------------------------------------------------------
..  release_1_5.rst: release 1.5 of tnr, tnr_l2 and tnr_1g2
..  --------------------------------------------------------------------

=================
Release 1.5
=================

1 Runs
======

Release 1.5 adds ``tnr_1g2``, the grade of ``tnr`` at 1.2 GHz
(runs/speed_1g2.rst), and keeps the layouts of ``tnr`` and ``tnr_l2`` of
release 1.4. Each design was built and judged from a clean clone of its
own at commit b2f8594, beside the folder of the locked limits, with an
empty build folder, at eight threads, with one whole sign-off run at a
time on CPUs 0 to 7. The layouts of ``tnr`` and ``tnr_l2`` were built on
CPUs 8 to 14 while the sign-off run of ``tnr_1g2`` went on. ``--record``
found the figures of runs/signoff.csv unchanged in all three clones, so
the release runs were made on the same commit. A further clean clone of
b2f8594 built ``tnr_1g2`` again for its checksums. The hand-off views of
``tnr_1g2`` and ``tnr`` were written and checked in a working tree of the
same sources, whose layouts had the same DEF and GDS. CI ran alone after
them, from fresh clones with an empty HOME. Its first run, from commit
64a4bff, passed 33 of 33 steps but left out the latency watches and the
slice bench, because the Makefile named each design's own steps after
the list that used them. Commit d6b8138 mended that, and its run counts
them. The steps and their results were these:

=================================== ============== ==========================================
Step                                Result         Time
=================================== ============== ==========================================
``make signoff DESIGN=tnr_1g2``     SIGNOFF PASS   22.0 minutes, every stage to GDS and the
                                                   whole sign-off run (run signoff-1.5-tnr_1g2)
``make signoff``, ``tnr``           SIGNOFF PASS   layout beforehand, then 20.6 minutes
                                                   (run signoff-1.5-tnr)
``make signoff DESIGN=tnr_l2``      SIGNOFF PASS   layout beforehand, then 22.6 minutes
                                                   (run signoff-1.5-tnr_l2)
``signoff run --release``,          SIGNOFF PASS   19.5 minutes (run release-1.5-tnr_1g2)
``tnr_1g2``
``signoff run --release``, ``tnr``  SIGNOFF PASS   19.1 minutes (run release-1.5-tnr)
``signoff run --release``,          SIGNOFF PASS   20.5 minutes (run release-1.5-tnr_l2)
``tnr_l2``
``signoff lock``                    LOCK PASS      the locked files unchanged, tb/ as locked
``make gds DESIGN=tnr_1g2``,        same DEF and   about 2 minutes
second clean clone                  GDS
``make handoff DESIGN=tnr_1g2``     pass           LEF equal to that of ``tnr``
``make test-check-handoff``,        pass, 13 bad   model within 7.1 ps at SS and 3.5 ps at FF
``tnr_1g2``                         sets failed
``make check-handoff``, ``tnr``     pass           4.0 minutes; model within 3.2 ps at SS and
                                                   2.7 ps at FF
``.ci/run``, empty HOME             37 of 37       14.5 minutes, from a fresh clone of d6b8138,
                                                   the three designs side by side on five
                                                   CPUs each
=================================== ============== ==========================================

The last lines of the runs of ``make signoff`` read:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnr_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tnr_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release runs read:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each release report is marked as a release, with no check left out, and
nothing is open: signoff/pending is empty and tb/ has no pending list. The
four goals of each design are the outline, the two throughput figures and
the power goal (38 mW for ``tnr_1g2``). The project's checks passed in the
same ``make signoff`` calls: the layer check of the LEF and GDS, the feed
points, the scan shift through all 16 chains with every macro clock on
every shift edge (1,050 of 1,050 edges each in ``tnr_1g2``), and the
four-state reset check with 16 control outputs and 12 macro clocks known
after reset, on the RTL and the final netlist. ``make check-floorplan``
passes on the placed DEF of ``tnr_1g2`` with its window of 57% (57.00%),
an SLVT share of 0.2% at placement and every macro clock on its own gate,
and ``make test-check-floorplan`` passes its fourteen bad layouts there.
On the final DEF the same check counts 3.0% SLVT cells of 60,959, and its
utilization item, which holds the placed design, reads 59.13% there with
the tree and repair cells.

2 Figures
=========

The main figures of ``tnr_1g2`` are listed below beside those of ``tnr``,
from the runs of ``make signoff``.

============================== ==================== ====================
Figure                         signoff-1.5-tnr      signoff-1.5-tnr_1g2
============================== ==================== ====================
clk period                     1.0 ns               0.833 ns
setup, func, SS                +34.6 ps             +19.4 ps
hold, func, FF                 +5.9 ps              +7.3 ps
setup, shift, SS               +6,484.6 ps          +6,591.9 ps
port skew, clk, SS             28.1 ps (50 max)     13.6 ps (41.7 max)
placed cells, final            52,179               60,959
cell area                      7,814.4 um2          8,858.3 um2
wire                           349,874 um           380,352 um
synthesised cells              43,958               51,536
SLVT share, final              0%                   3.0%
IR drop, worst rail            1.48%                1.66%
power, TT (goal at most)       31.9 mW (34)         36.2 mW (38)
============================== ==================== ====================

The power and IR figures rest on the typical-only SRAM views and the
assumed macro power, and are estimates. The figures of ``tnr`` and
``tnr_l2`` equal those of release 1.4 (runs/release_1_4.rst), since their
layouts are the same.

3 Checksums
===========

The final DEF and GDS of the three designs are listed below. Those of
``tnr`` and ``tnr_l2``, built from the head in the clean clones, equal the
checksums of release 1.4. Two clean builds of ``tnr_1g2`` gave the same
files, as did the working tree of the same sources.

=========== ======================== ================================================================
Design      File                     SHA-256
=========== ======================== ================================================================
``tnr``     6_final.def              5cfcd3045ace95a780f57858f2ff2d2016f10915ae921568fbe53c69f27a1a75
``tnr``     6_final.gds              2ddfa8bcbbfb78a97c0624f43c8c208d7364bfc14f27b263003b82172592f226
``tnr_l2``  6_final.def              7462739aab36c483feb3d2aa248841091bdc6555bdafce16448c515cffaee061
``tnr_l2``  6_final.gds              f9a463db06b6ae2f1a62fd7a5ec231ea14ae245674163907807b1c1ccc40d0be
``tnr_1g2`` 6_final.def              115fcb8d8fca9a1a0297dd7b43dd9db9a80021977190dce40ea3aa9a7bbe7fed
``tnr_1g2`` 6_final.gds              85fbbf871258f9d90cbbefe501779586e99b34c01f3adb9a4be18d230288487c
=========== ======================== ================================================================

The hand-off LEF of ``tnr_1g2`` equals that of ``tnr`` byte for byte
(SHA-256 3c5d30583fbe8095...), which is that of releases 1.2 and 1.4.

4 Not checked
=============

* The release runs were not repeated on the commits after b2f8594, which
  change documents, records and the list of CI steps only.
* The hand-off views and their checks ran in a working tree, not in the
  clean clones, on layouts with the same DEF and GDS.
* The figures that touch the SRAMs rest on their typical-only views.
