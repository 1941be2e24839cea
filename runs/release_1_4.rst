..  --------------------------------------------------------------------
..  release_1_4.rst: release 1.4 of tnr and tnr_l2
..  --------------------------------------------------------------------

=================
Release 1.4
=================

1 Runs
======

Release 1.4 builds both designs on new base layers, with the register map
of release 1.3 in the RTL and each SRAM clocked through a gate of its own
(runs/power_1_4.rst). Each design was built and judged from a clean clone
of its own at commit 8a70396, beside the folder of the locked limits, with
an empty build folder. The ``tnr`` clone ran on CPUs 0 to 7 and the
``tnr_l2`` clone on CPUs 7 to 14, both at eight threads, with one whole
sign-off run at a time. ``--record`` then changed the figures of
runs/signoff.csv that the release moves, which commit ebba2c3 holds with
the final pictures and nothing else, and both clones were brought to
ebba2c3 for the release runs. A second pair of clean clones of 8a70396
built the layouts again, wrote the hand-off views and ran the hand-off
checks. CI ran alone after them, from a fresh clone of b7c7d93. The steps
and their results were these:

=================================== ============== ==========================================
Step                                Result         Time
=================================== ============== ==========================================
``make signoff``, ``tnr``           SIGNOFF PASS   21.1 minutes, every stage to GDS and the
                                                   whole sign-off run (run signoff-1.4-tnr)
``make signoff DESIGN=tnr_l2``      SIGNOFF PASS   2.0 minutes to GDS, then 26.2 minutes
                                                   (run signoff-1.4-tnr_l2)
``signoff run --release``, ``tnr``  SIGNOFF PASS   17.4 minutes (run release-1.4-tnr)
``signoff run --release``,          SIGNOFF PASS   19.2 minutes (run release-1.4-tnr_l2)
``tnr_l2``
``signoff lock``, both clones       LOCK PASS      the locked files unchanged, tb/ as locked
``make gds``, second clones         same DEF and   about 2 minutes each
                                    GDS
``make handoff``, ``tnr``           pass           0.3 minutes
``make test-check-handoff``,        pass, 13 bad   11.6 minutes; model within 3.2 ps at SS
``tnr``                             sets failed    and 2.7 ps at FF
``make handoff``, ``tnr_l2``        pass           0.6 minutes
``make test-check-handoff``,        pass, 13 bad   16.4 minutes; model within 1.6 ps at SS
``tnr_l2``                          sets failed    and 0.8 ps at FF
``.ci/run``, empty HOME             22 of 22       11.4 minutes, from a fresh clone of b7c7d93
=================================== ============== ==========================================

The last lines of the two runs of ``make signoff`` read:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tnr_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release runs read:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report is marked as a release, with no check left out, and nothing
is open: signoff/pending is empty and tb/ has no pending list. The four
goals of each design are the outline, the two throughput figures and the
new power goal. The project's checks passed in the same ``make signoff``
calls: the layer check of the LEF and GDS, the feed points, the scan shift
through all 16 chains with every macro clock on every shift edge, and the
four-state reset check with 16 control outputs and 12 macro clocks known
after reset, on the RTL and the final netlist. ``make check-floorplan``
passes on the placed and final DEF of both designs, with every macro clock
on its own gate (12 of 12).

2 Figures
=========

The main figures are listed below beside those of release 1.2, from the
runs of ``make signoff``.

============================== ================ ================ ================ ================
Figure                         signoff-1.2-tnr  signoff-1.4-tnr  signoff-1.2-l2   signoff-1.4-
                                                                                  tnr_l2
============================== ================ ================ ================ ================
setup, func, SS                +38.2 ps         +34.6 ps         +44.7 ps         +40.9 ps
hold, func, FF                 +6.9 ps          +5.9 ps          +6.1 ps          +6.0 ps
setup, shift, SS               +6,520.5 ps      +6,484.6 ps      +6,512.0 ps      +6,508.0 ps
placed cells, final            52,414           52,179           63,048           63,259
cell area                      7,892.4 um2      7,814.4 um2      9,247.8 um2      9,222.0 um2
wire                           362,237 um       349,874 um       403,454 um       404,406 um
synthesised cells              44,079           43,958           53,535           53,114
IR drop, worst rail            2.17%            1.48%            1.83%            1.45%
power, TT (goal at most)       40.6 mW          31.9 mW (34)     38.9 mW          32.8 mW (35)
============================== ================ ================ ================ ================

The power and IR figures rest on the typical-only SRAM views and the
assumed macro power, and are estimates. The outline, the pins, the power
grid and the spare groups (1,378 cells in 106 groups and 1,573 in 121) are
those of release 1.2, and the hand-off LEF of both designs equals that of
release 1.2 byte for byte.

3 Checksums
===========

Both clean builds of each design gave the same final DEF and GDS, whose
checksums are listed below as the start of a later metal-only change on
release 1.4. The layouts built earlier in a working tree with the same
RTL and scripts gave the same DEF files.

=========== ======================== ================================================================
Design      File                     SHA-256
=========== ======================== ================================================================
``tnr``     6_final.def              5cfcd3045ace95a780f57858f2ff2d2016f10915ae921568fbe53c69f27a1a75
``tnr``     6_final.gds              2ddfa8bcbbfb78a97c0624f43c8c208d7364bfc14f27b263003b82172592f226
``tnr_l2``  6_final.def              7462739aab36c483feb3d2aa248841091bdc6555bdafce16448c515cffaee061
``tnr_l2``  6_final.gds              f9a463db06b6ae2f1a62fd7a5ec231ea14ae245674163907807b1c1ccc40d0be
``tnr``     tnr.lef, 1.2 to 1.4      3c5d30583fbe809578a2a0d986bab48bd45f488cce1e38ca66407a40b46aeb99
``tnr_l2``  tnr.lef, 1.2 to 1.4      852304c85d289dd37445a47a54d1df087c662024a15100f88b8d4df40b0b20ca
=========== ======================== ================================================================

4 Continuous integration
========================

``.ci/run`` from a fresh clone of b7c7d93 with an empty HOME passed 22 of
22 steps in 11.4 minutes, both designs side by side, with no listed miss.

5 Not checked
=============

* The commits after ebba2c3 change documents, runs/ records and the
  project's own gate check (the unit gate watch of ``make test-sram-gates``,
  commit d11d641), none of which is an input of the layouts or of the
  sign-off runs. The release runs were not repeated on them.
* The figures rest on the kit's typical-only SRAM views, and the power on
  the 20 mW that the specification assumes for the macros.
* DRC and LVS of the SRAMs' insides, LVS at device level, and a chip-level
  router against the LEF, as in release 1.2.
* The sign-off mutant runs leave assertions out, so the tap fetch gate's
  survivor stays one there (runs/mutants.rst section 5.1).
