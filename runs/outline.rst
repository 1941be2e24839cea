..  --------------------------------------------------------------------
..  outline.rst: the frozen outline judged by sign-off
..  --------------------------------------------------------------------

=========================
Outline against its goal
=========================

1 Cause
=======

The specification's limits now hold the outline as a goal:
``die_area_um2`` of at most 29,797 um2, the bounding box of the outline
fixed at RTL freeze (211.41 x 140.94 um). Until then sign-off reported the
die area as a figure only. The outline is set in the floorplan stage by
``frozen_rows`` (514) and ``frozen_sites`` (3,875) in the layout settings,
and no other setting sizes it.

2 Run
=====

``make signoff`` was run from a clean clone of commit 3ce1da8, with an empty
build folder, on CPUs 0 to 7 (run signoff-3ce1da8, 16 minutes). It rebuilt
the technology, synthesis and every layout stage, ran the project's checks
and the whole sign-off, and ended in SIGNOFF PASS with the goal judged:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 46 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=29796 core_area_um2=29040 cell_area_um2=7691.5 ...
   SIGNOFF PASS tnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goal's item reads ``die_area_um2: 29796 (at most 29797)``.

3 Result
========

The outline figures of the frozen layout and of this run are compared
below.

=============================== =================== ===================
Figure                          signoff-freeze      signoff-3ce1da8
=============================== =================== ===================
outline (bounding box)          211.41 x 140.94 um  211.41 x 140.94 um
die_area_um2 (bounding box)     29,796.1            29,796.1
notched die area                24,430.8 um2        24,430.8 um2
notched core area               23,674.1 um2        23,674.1 um2
die_area_um2 goal               not judged          met (at most 29,797)
=============================== =================== ===================

Sign-off measures the die by its bounding box, so the goal leaves the notch
inside the figure. The clone lay outside the folder that holds the locked
limits, so that run's lock check had nothing to compare and is listed as
not applicable. The lock was compared in the release run (runs/release.rst).
