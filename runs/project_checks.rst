..  --------------------------------------------------------------------
..  project_checks.rst: the gate of the project's own checks
..  --------------------------------------------------------------------

=============================
Gate of the project's checks
=============================

1 The fault and the mend
========================

``make signoff`` runs the project's own checks (``make project-checks``:
the scan shift through every chain, the four-state reset check and the tap
count) before the sign-off run. Up to commit 34324ed, each check
that failed wrote its own row into signoff/pending and then failed, and
``project-checks`` let a failure through when the check's key stood in
signoff/pending. It found the row that the check had just written, so
``project-checks`` passed whatever the checks found, a compile error or a
crash of the shift or reset simulation included, and ``make signoff`` went
on to SIGNOFF PASS.

Commit b8cdcf3 mends the gate (Makefile, tests/latency/latency.mk):

* Each check writes a verdict for ``project-checks``: pass, miss (it ran to
  its report and counted a miss) or stopped (no report).
* A miss updates the figure of the check's row if that row is listed, and
  adds no row. A stop leaves the list as it is. A pass removes the row, as
  before.
* ``project-checks`` copies signoff/pending when it begins and judges each
  check against that copy. A miss passes only under a row that stood there
  then. A miss with no row fails, and so does a check that stopped, listed
  or not, and a check that wrote no verdict.

What the checks simulate and count, the flow and the design are unchanged.

2 Runs
======

All runs were made at commit b8cdcf3, in clean clones beside the folder of
the locked limits with empty build folders, at eight threads.

================================================ ============= ==========================================
Run                                              Result        Record
================================================ ============= ==========================================
``make signoff``, ``tnr``, CPUs 0 to 7           SIGNOFF PASS  scan-shift, reset-known and tap-latency
(run signoff-gate-tnr)                                         passed (0 of 384,779 lanes over three);
                                                               28 passed, setup +33.5 ps, hold
                                                               +6.2 ps, 31.96 mW; DEF 5e85a704...
                                                               and GDS 1ba55766..., those of
                                                               signoff-1.6d-tnr, and runs/signoff.csv
                                                               unchanged
``make project-checks DESIGN=tnr_l2``            exit 0        scan-shift and reset-known passed;
                                                               tap-latency 580 of 384,794 lanes over
                                                               three, a miss listed as
                                                               ``tnr_l2_tap_latency`` before the run
``make project-checks DESIGN=tnr_1g2``           exit 0        all three passed (0 of 397,067 lanes)
``make signoff DESIGN=tnr_l2``, CPUs 0 to 7      SIGNOFF PASS  the tap count a miss listed before the
(run signoff-gate-tnr_l2)                                      run; 28 passed, setup +27.0 ps, hold
                                                               +6.0 ps, 32.59 mW; DEF 1ea98681...
                                                               and GDS d8bb8917..., those of release
                                                               1.6, and runs/signoff.csv unchanged
``make signoff DESIGN=tnr_1g2``, CPUs 0 to 7     SIGNOFF PASS  all three checks passed; 28 passed,
(run signoff-gate-tnr_1g2)                                     setup +19.4 ps, hold +6.5 ps,
                                                               36.36 mW; DEF 641cd63b... and GDS
                                                               b6adf860..., those of release 1.6, and
                                                               runs/signoff.csv unchanged
================================================ ============= ==========================================

The two ``make signoff`` runs of ``tnr_l2`` and ``tnr_1g2`` were made one
after the other in the clone of the ``project-checks`` runs, moved to
commit 93a4612, which changes only documents.

The gate was then run on the layout of ``tnr_1g2`` in its clone, CPUs 8 to
14, with the list and the netlist given on the command line
(``PENDING=`` and ``FINAL_NETLIST=``), so that the committed files stayed
as they were. The bad netlist is ``chain_broken`` of
``make test-scan-shift``, which breaks chain 9, and the cut netlist is the
first 2,000 lines of the real one:

==== ================================= ================== ====== ===============================================
Case Pending list at the start         Netlist            Exit   ``project-checks``
==== ================================= ================== ====== ===============================================
A    empty                             chain_broken       2      scan-shift FAILED, a miss not listed before
                                                                 this run; reset-known and tap-latency passed;
                                                                 the list stays empty
B    ``tnr_1g2_scan_shift`` listed     cut                2      scan-shift and reset-known FAILED, stopped
                                                                 before their report; the row keeps its
                                                                 figure
C    ``tnr_1g2_scan_shift`` listed     chain_broken       0      scan-shift FAILED, a miss listed before this
                                                                 run; its row now reads "1 of 16 chains fail
                                                                 the shift on the final netlist (9)"
D    committed (no ``tnr_1g2`` row)    real               0      all three passed
==== ================================= ================== ====== ===============================================

Case A is the gate's first bad input. The same case run at commit 34324ed
in the same clone, before the mend, printed "scan-shift FAILED, listed in
... as tnr_1g2_scan_shift", exited 0 and left that row behind with the
figure of the broken chain. Case B shows that a listed key does not let a
stopped check through.

CI from a fresh clone of 35dc3e3 with an empty HOME (``.ci/run``) passed
39 of 39 steps in 1,009 s (16.8 minutes), with ``tap-latency`` passing
in ``tnr`` and ``tnr_1g2`` and failing as a listed miss in ``tnr_l2``,
as before the mend.

The tap count's stop was shown on the layout of ``tnr_l2``, in the same
clone at 93a4612, with the committed list (``tnr_l2_tap_latency`` listed)
and an empty file given as the tap watch (``TAP_WATCH=``): each of the 18
bench runs ended without a count from the watch, ``tap-latency`` stopped
before its report, and ``project-checks`` failed with exit status 2 and
left the row's figure as it was.
