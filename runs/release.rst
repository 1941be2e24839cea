..  --------------------------------------------------------------------
..  release.rst: release 1.0 of tnr
..  --------------------------------------------------------------------

=================
Release 1.0
=================

1 Runs
======

Release 1.0 was built and judged from a clean clone of commit b8a1144,
with an empty build folder, on CPUs 0 to 7. The clone lay beside the
folder of the locked limits, so sign-off's lock check compared them. The
steps and their results were these:

============================== ============== ========================================
Step                           Result         Time
============================== ============== ========================================
``make signoff``               SIGNOFF PASS   18.4 minutes, every stage to GDS
                                              (run signoff-v1.0)
``make handoff``               all views      13 s
``make test-check-handoff``    passed         7.6 minutes, ten bad view sets failed
``signoff run --release``      SIGNOFF PASS   18 minutes (run release-v1.0)
``.ci/run``, empty HOME        10 of 10       7.4 minutes, CPUs 8 to 14
============================== ============== ========================================

The last lines of signoff-v1.0 read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_lane_util_pct=99.91 bench_frame_4k_us=12652 ... synth_cells=43753
     die_area_um2=29796 core_area_um2=29040 cell_area_um2=7691.5 wire_length_um=3.4016e+05
     power_mw=40.802 period_ns=1 setup_slack_ns=0.034998 hold_slack_ns=0.005471
     timed_endpoints=32548 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks passed in the same call: the layer check on the LEF
and GDS, the feed points against the grid's bump sites, the scan shift of
all 16 chains and the four-state reset check on the RTL and the final
netlist. ``--record`` left runs/signoff.csv as committed.

The release run read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.034998 hold_slack_ns=0.005471 ...
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report is marked as a release, with no check left out, and the record
check found every main figure within its bound of runs/signoff.csv.

2 Figures
=========

The main figures of the release are compared below with the run before
it (signoff-3ce1da8, same layout) and with the frozen layout's sign-off.

============================== ================ ================ ================
Figure                         signoff-freeze   signoff-3ce1da8  signoff-v1.0
============================== ================ ================ ================
setup, func, SS                +10.8 ps         +35.0 ps         +35.0 ps
hold, func, FF                 +4.8 ps          +5.5 ps          +5.5 ps
setup, shift, SS               +6,460.8 ps      +6,485.0 ps      +6,485.0 ps
placed cells, final            50,828           50,841           50,841
cell area                      7,683.3 um2      7,691.5 um2      7,691.5 um2
die area, bounding box         29,796.1 um2     29,796.1 um2     29,796.1 um2
wire                           339,568 um       340,159 um       340,159 um
router markers                 104              0                0
DRC faults (stock markers)     0 (57,379)       0 (56,985)       0 (56,985)
IR drop                        2.10%            2.10%            2.10%
power, TT                      40.8 mW          40.8 mW          40.8 mW
mutants, all and control       29/30, 19/20     29/30, 19/20     29/30, 19/20
coverage, lines and branches   99.0%, 98.4%     99.0%, 98.4%     99.0%, 98.4%
bench runs                     11               11               12
============================== ================ ================ ================

The layout of signoff-v1.0 is that of signoff-3ce1da8, since no layout
input changed between the two commits: both runs give the same figures to
the last digit. The bench gained its twelfth run after signoff-3ce1da8
(runs/mutants.rst), and the second draw of mutants, which sign-off does
not run, catches 28 of 30 and 18 of 20 with it.

3 Views
=======

``make handoff`` wrote the GDS, LEF, Liberty at SS and FF, netlist, SPEF
and the SDC of both modes, and ``make test-check-handoff`` checked them
and saw each of its ten bad view sets fail. The netlist and SPEF hold
50,853 instances, the final DEF's less its fill and tap cells, as the
integration notes state.

4 Not checked
=============

The documents of the release, this record and the README's status with
three mended tables, are in commits 8bb1ee3 and c7e856a. They change no
input of a build, so the runs above were made on b8a1144. No tag names
the release: it is named by these commits in the README's table of
releases. The limits of
the release are those of the README's status: estimates from the SRAMs'
typical-only views, no DRC or LVS inside the SRAMs, no device-level LVS,
no chip-level router against the LEF, and 619 compare points of the RTL
against the final netlist on random cycles.
