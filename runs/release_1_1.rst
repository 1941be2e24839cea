..  --------------------------------------------------------------------
..  release_1_1.rst: release 1.1 of tnr and tnr_l2
..  --------------------------------------------------------------------

=================
Release 1.1
=================

1 Runs
======

Release 1.1 holds ``tnr`` after the tap window change of review finding
DR-16 and the two-lane design ``tnr_l2``. Each design was built and judged
from its own clean clone of commit 89921b8, with an empty build folder,
``tnr`` on CPUs 0 to 7 and ``tnr_l2`` on CPUs 7 to 14 at the same time.
The clones lay beside the folder of the locked limits, so sign-off's lock
check compared them. The steps and their results were these:

=================================== ============== ==========================================
Step                                Result         Time
=================================== ============== ==========================================
``make signoff``                    SIGNOFF PASS   19.6 minutes, every stage to GDS
                                                   (run signoff-1.1-tnr)
``make signoff DESIGN=tnr_l2``      SIGNOFF PASS   21.8 minutes (run signoff-1.1-tnr_l2)
``make test-check-handoff``, both   views written, 3.2 and 3.5 minutes; the model at FF
                                    check failed   misses by 0.3 and 0.6 ps (section 3)
``signoff run --release``, both     SIGNOFF PASS   19.3 and 20.5 minutes (runs
                                                   release-1.1-tnr and release-1.1-tnr_l2)
``.ci/run``, empty HOME             20 of 20       9.7 minutes, both designs side by side
                                                   (commit a32b978); 18.2 minutes one
                                                   after the other (commit f7de572)
=================================== ============== ==========================================

The last lines of the two sign-off runs read:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_lane_util_pct=99.91 bench_frame_4k_us=12652 ... synth_cells=44079
     die_area_um2=29796 core_area_um2=29040 cell_area_um2=7848.9 wire_length_um=3.5264e+05
     power_mw=40.504 period_ns=1 setup_slack_ns=0.045216 hold_slack_ns=0.005678
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_lane_util_pct=99.57 bench_frame_4k_us=6446.5 ... synth_cells=53535
     die_area_um2=32962 core_area_um2=32166 cell_area_um2=9108.9 wire_length_um=3.8586e+05
     power_mw=39.21 period_ns=1 setup_slack_ns=0.038859 hold_slack_ns=0.004007
   SIGNOFF PASS tnr_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks passed in the same calls: the layer check on the LEF
and GDS, the feed points against the grid's bump sites, the scan shift of
all 16 chains and the four-state reset check on the RTL and the final
netlist. ``--record`` left runs/signoff.csv as committed, with the rows of
both designs. Each layout is the one of the working-tree runs before it
(signoff-tnr-dr16 and signoff-l2-split), with every figure the same.

The release runs read, for ``tnr`` and then ``tnr_l2``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report is marked as a release, with no check left out, and the
record check found every main figure within its bound of runs/signoff.csv.

2 Figures
=========

The main figures of the release are listed below beside those of release
1.0.

============================== ================ ================ ==================
Figure                         signoff-v1.0     signoff-1.1-tnr  signoff-1.1-tnr_l2
============================== ================ ================ ==================
lanes                          1                1                2
setup, func, SS                +35.0 ps         +45.2 ps         +38.9 ps
hold, func, FF                 +5.5 ps          +5.7 ps          +4.0 ps
setup, shift, SS               +6,485.0 ps      +6,533.0 ps      +6,491.2 ps
placed cells, final            50,841           52,632           62,402
cell area                      7,691.5 um2      7,848.9 um2      9,108.9 um2
die area, bounding box         29,796.1 um2     29,796.1 um2     32,962.2 um2
wire                           340,159 um       352,644 um       385,863 um
router markers                 0                0                0
DRC faults (stock markers)     0 (56,985)       0 (56,942)       0 (62,433)
IR drop, worst rail            2.10%            2.11%            1.84%
power, TT                      40.8 mW          40.5 mW          39.2 mW
4K frame                       12,652 us        12,652 us        6,446.5 us
lane use, workload             99.91%           99.91%           99.57%
mutants, all and control       29/30, 19/20     28/30, 19/20     29/30, 19/20
coverage, lines and branches   99.0%, 98.4%     99.2%, 98.6%     99.0%, 98.6%
============================== ================ ================ ==================

The mutant figures are those of sign-off's default draw with the extra
bench. By the locked bench alone, as a release counts them, they are
28/30 and 19/20 for both designs of 1.1. The other draws are in
runs/l2_mutants.rst. IR drop, power and SRAM timing rest on the
typical-only SRAM views and are estimates.

3 Views
=======

``make handoff`` wrote the GDS, LEF, Liberty at SS and FF, netlist, SPEF
and the SDC of both modes for each design. ``make check-handoff`` passed
every item but the model at FF, whose port slacks lie 10.3 ps (``tnr``)
and 10.6 ps (``tnr_l2``) from the netlist's on the output groups, against
the check's 10 ps (runs/dr16_relayout.rst, section 3). Because the check
failed, ``make test-check-handoff`` stopped before its bad view sets. Run
again in each clone with the check taken as done
(``make test-check-handoff -o check-handoff``, 6.2 minutes each), all ten
bad view sets of each design failed with the miss that they were made for.
The netlist and SPEF hold 52,644 and 62,414 instances, the final DEFs'
less their fill and tap cells. The miss at FF was mended at release 1.2
(runs/handoff_ff_model.rst).

4 Not checked
=============

The documents of the release are in the commits after 89921b8 and change
no input of a build. Of those commits, a32b978 also changes how
``make ci`` runs its steps (both designs side by side), which no sign-off
input depends on. No tag names the release. The limits of the release
are those of the README's status: estimates from the SRAMs' typical-only
views, the hand-off model's miss at FF, no DRC or LVS inside the SRAMs,
no device-level LVS, no chip-level router against the LEFs, the split
argument for planes of up to 2,448 rows only, and 619 and 739 compare
points of the RTL against the final netlists on random cycles.
