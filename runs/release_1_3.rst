..  --------------------------------------------------------------------
..  release_1_3.rst: release 1.3 of tnr and tnr_l2
..  --------------------------------------------------------------------

=================
Release 1.3
=================

1 Runs
======

Release 1.3 adds the IRQ_MASK register and the REVISION field of
HW_CONFIG to both designs as a metal-only change on the 1.2 layouts
(runs/eco_1_3.rst). Each design was built and judged from a clean clone
of its own, beside the folder of the locked limits, with an empty build
folder, on CPUs 0 to 7. The ``tnr`` clone ran ``make signoff`` at commit
6c067ce. It was then brought to commit ff1bf34, which changes only the
hand-off check, its bad view sets and pictures, for the hand-off targets
and the release runs. The ``tnr_l2`` clone ran everything at ff1bf34. The
hand-off targets ran on CPUs 7 to 14 beside the sign-off runs, and CI
ran alone after them. The steps and their results were these:

=================================== ============== ==========================================
Step                                Result         Time
=================================== ============== ==========================================
``make signoff``                    SIGNOFF PASS   36.3 minutes, 1.2 and ECO to GDS, both
                                    for ``tnr``    sign-off runs (runs signoff-1.3-tnr,
                                    and            signoff-1.3-tnr_eco)
                                    ``tnr_eco``
``make eco-handoff``,               pass           0.5 minutes; the LEF equals that of 1.2
``make eco-check-lef``
``make eco-test-check-handoff``     pass, 13 bad   10.0 minutes; model within 4.8 ps at SS
                                    sets failed    and 4.6 ps at FF
``signoff run --release``, ``tnr``  SIGNOFF PASS   14.0 minutes (run release-1.3-tnr)
``signoff run --release``,          SIGNOFF PASS   15.0 minutes (run release-1.3-tnr_eco)
``tnr_eco``
``make signoff DESIGN=tnr_l2``      SIGNOFF PASS   37.8 minutes (runs signoff-1.3-tnr_l2,
                                    for both       signoff-1.3-tnr_l2_eco)
``make eco-handoff``,               pass           0.5 minutes; the LEF equals that of 1.2
``make eco-check-lef``, ``tnr_l2``
``make eco-test-check-handoff``,    pass, 13 bad   10.7 minutes; model within 3.7 ps at SS
``tnr_l2``                          sets failed    and 2.9 ps at FF
``signoff run --release``,          SIGNOFF PASS   17.3 minutes (run release-1.3-tnr_l2)
``tnr_l2``
``signoff run --release``,          SIGNOFF PASS   20.5 minutes (run release-1.3-tnr_l2_eco)
``tnr_l2_eco``
``signoff lock``, both clones       LOCK PASS      139 locked files unchanged, tb/ as locked
``.ci/run``, empty HOME             26 of 26       13.3 minutes, both designs side by side,
                                                   from a fresh clone of 5c83c7b
=================================== ============== ==========================================

The last lines of the four sign-off runs of ``make signoff`` read:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       13 of 13 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  rtl          7 of 7 items passed, 863 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 70, with no bound
   SIGNOFF PASS tnr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tnr_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       13 of 13 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  rtl          7 of 7 items passed, 920 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 71, with no bound
   SIGNOFF PASS tnr_l2_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release runs read:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 187 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       13 of 13 items passed, 266 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_l2_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report is marked as a release, with no check left out, and nothing
is open: signoff/pending is empty.

In both clones ``make signoff`` rebuilt the 1.2 layouts with the DEF and
GDS checksums of runs/release_1_2.rst, so the start check passed, and
the ECO stage wrote the same 7_eco.def and 7_eco.gds as the working tree.
The project's checks passed in the same calls, for 1.2 and then for the
ECO: the layer check of the LEF and GDS, the feed points, the scan shift
through all 16 chains, the four-state reset check, and on the ECO the
spare map check and the floorplan check with the used spares as working
cells. ``make eco-synth`` reported that its run of the 1.2 RTL gave the
1.2 netlist byte for byte.

``--record`` changed one figure of runs/signoff.csv in each design,
``synth_cells`` of the ECO configuration, because the patched copy is now
synthesised with the 1.2 operator choices (44,376 to 44,265 in ``tnr``,
53,786 to 54,386 in ``tnr_l2``). That change is committed with this record, and
the release runs compared against it. The clones' trees held no other
change.

2 Figures
=========

The main figures of the two ECO configurations are listed below beside
those of release 1.2, from the runs of ``make signoff`` in the clones.

============================== ================ ================ ================ ================
Figure                         signoff-1.2-tnr  signoff-1.3-     signoff-1.2-l2   signoff-1.3-
                                                tnr_eco                           tnr_l2_eco
============================== ================ ================ ================ ================
setup, func, SS                +38.2 ps         +38.2 ps         +44.7 ps         +44.7 ps
hold, func, FF                 +6.9 ps          +6.9 ps          +6.1 ps          +6.1 ps
setup, shift, SS               +6,520.5 ps      +6,520.5 ps      +6,512.0 ps      +6,512.0 ps
placed cells, final            52,414           52,414           63,048           63,048
cells added, removed, moved,   n/a              0, 0, 0, 0       n/a              0, 0, 0, 0
resized
nets_rerouted                  n/a              70               n/a              71
cell area                      7,892.4 um2      7,892.4 um2      9,247.8 um2      9,247.8 um2
wire                           362,237 um       362,848 um       403,454 um       404,182 um
synthesised cells              44,079           44,265           53,535           54,386
DRC faults (stock markers)     0 (57,409)       0 (57,409)       0 (63,278)       0 (63,282)
IR drop, worst rail            2.17%            2.17%            1.83%            1.83%
power, TT                      40.6 mW          40.6 mW          38.9 mW          38.9 mW
mutants, all and control       28/30, 19/20     28/30, 19/20     29/30, 19/20     29/30, 19/20
coverage, lines and branches   99.2%, 98.6%     99.2%, 98.8%     99.0%, 98.6%     99.0%, 98.7%
============================== ================ ================ ================ ================

The ECO columns are those of the patched copy with its extra bench. By
the locked bench alone, as a release counts them, mutants are 28/30 in
both ECO configurations, and coverage is 99.2% and 98.7% (``tnr_eco``)
and 98.9% and 98.5% (``tnr_l2_eco``). The 1.2 figures of
signoff-1.3-tnr and signoff-1.3-tnr_l2 equal those of release 1.2.

The change costs the masks M1 to M4 and V1 to V3 only. Timing, power and
IR drop of the ECO layouts equal those of 1.2 within the reports'
rounding, since the new wires are short and lie on nets of the register
file (runs/eco_1_3.rst section 5). Power, IR drop and the SRAM paths rest
on the typical-only SRAM views and are estimates.

3 Hand-off
==========

``make eco-handoff`` wrote the 1.3 views of both designs from the ECO
layouts. The LEF of each equals that of 1.2 by checksum
(``make eco-check-lef``).

The hand-off check passed at SS and FF in both clones, with these
figures.

=================================== ================ ================
Item                                ``tnr``          ``tnr_l2``
=================================== ================ ================
LEF of 1.3 against 1.2              equal, section 4 equal, section 4
instances in netlist and SPEF       52,426, 52,426   63,060, 63,059
cells without a wire                none             spare_g006_tie_hi
model against netlist, SS and FF    4.8 ps, 4.6 ps   3.7 ps, 2.9 ps
bad view sets failed                13 of 13         13 of 13
=================================== ================ ================

``make handoff`` still writes the 1.2 views from the 1.2 layouts, since
the 1.2 scripts are frozen. The 1.3 views are those of
``make eco-handoff`` under build/eco/handoff/ (build/tnr_l2/eco/handoff/).

The first run of ``make eco-check-handoff`` on ``tnr_l2``, on the working
tree, missed one cell in the SPEF: the tie cell ``spare_g006_tie_hi``,
whose loads the ECO took for the new logic, now drives a net with no
wire, so the SPEF lists none of its pins. The check now expects no
SPEF entry for a cell whose every signal net has no wire, and names such
cells in its report. A new bad view set, a SPEF with the pins of one
buffer taken out, fails it on both designs, so the check still sees a
missing instance.

4 Checksums
===========

The ECO layouts and the LEF of release 1.3 have the checksums below. The
clean clones and the working tree gave the same files, and the working
tree's ``tnr`` layout gave the same DEF on CPUs 0 to 7 and on CPUs 8 to 14.

=========== ======================== ==================================================================
Design      File                     sha256
=========== ======================== ==================================================================
``tnr``     7_eco.def                f05550b0eb3edf5dc8a83d70d2184d32c31d4a6d295bb3438233c1d3f302021b
``tnr``     7_eco.gds                409025caab2ba2a216fad4001d95de24a134b7874711f64a4c8579792d9acde4
``tnr_l2``  7_eco.def                a5f40d1069004650962457bc19e311c8c468d7d5837c982679bcd408a917cc80
``tnr_l2``  7_eco.gds                46cba1f9c59f60574e599560ef248d5e4bc8afd75da601a88895fa84c2a5bbb6
``tnr``     tnr.lef, 1.2 and 1.3     3c5d30583fbe809578a2a0d986bab48bd45f488cce1e38ca66407a40b46aeb99
``tnr_l2``  tnr.lef, 1.2 and 1.3     852304c85d289dd37445a47a54d1df087c662024a15100f88b8d4df40b0b20ca
=========== ======================== ==================================================================

5 Not checked
=============

The documents of the release are in the commits after ff1bf34: the
recorded ``synth_cells`` of the two ECO configurations in 5c83c7b, which
the release runs compared against, and this record. No tag names the
release. Its limits are those of the README's status: estimates from the
SRAMs' typical-only views (timing of the SRAM paths, power and IR drop),
no DRC or LVS inside the SRAMs, no device-level LVS, no chip-level router
against the LEFs, and 621 and 738 compare points of the patched RTL
against the ECO netlists on random cycles in sign-off's rtl check. The
hold of the new paths rests on the flow's extraction and on sign-off's
timing of the whole block. The ECO's spare map was derived by random
signatures, and its function is proved by sign-off's equiv and rtl
checks. The hand-off check's change was made after the first ECO
hand-off missed, and the 1.2 hand-off views were not checked again with
it in this release.
