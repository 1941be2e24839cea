..  --------------------------------------------------------------------
..  release_1_6.rst: release 1.6 of tnr, tnr_l2 and tnr_1g2
..  --------------------------------------------------------------------

=================
Release 1.6
=================

1 Runs
======

Release 1.6 counts the tap fetch from the projected-coordinate register
and builds all three designs on new base layers with the tap window of
runs/tap_latency.rst: the read ahead in the direction of travel at one
lane, and at two lanes the read ahead in both banks and the steep mark.
The ports, register map and LEFs are those of release 1.5.

Each design was built and judged from a clean clone of its own beside the
folder of the locked limits, with an empty build folder, at eight threads,
one whole sign-off run at a time on CPUs 0 to 7. ``tnr`` was judged on
commit 9deb88b, whose sources for it are those of bf1b722. ``tnr_1g2`` was
signed off from a clean clone of bf1b722 in run signoff-1.6-tnr_1g2, and
its release run was made on 9deb88b after a clean build there gave the same
DEF and GDS. ``tnr_l2`` was judged on 1658ef8 and, for its release run, on
2758112, which adds only its recorded figures. ``tnr`` and ``tnr_1g2`` synthesize to the same
netlists at every later commit, since their RTL changed only in logic built
at two lanes (checked byte for byte at 96803f9). The hand-off views were
written and checked in the clean clones of ``tnr`` and ``tnr_1g2`` and in a
working tree for ``tnr_l2``, whose layout had the DEF and GDS of its clean
clone. The steps and their results were these:

=================================== ============== ==========================================
Step                                Result         Time
=================================== ============== ==========================================
``make signoff``, ``tnr``           SIGNOFF PASS   every stage to GDS, then 37 minutes of
                                                   sign-off (run signoff-1.6b-tnr)
``make signoff DESIGN=tnr_l2``      SIGNOFF PASS,  every stage and 39 minutes of sign-off
                                    tap count      (run signoff-1.6-tnr_l2); the project's
                                    listed         tap check failed and stands in
                                                   signoff/pending
``make gds DESIGN=tnr_1g2``         same DEF and   the layout of run signoff-1.6-tnr_1g2
                                    GDS            (commit bf1b722, another machine)
``signoff run --release``, ``tnr``  SIGNOFF PASS   32.4 minutes (run release-1.6-tnr)
``signoff run --release``,          SIGNOFF PASS   32.2 minutes (run release-1.6-tnr_1g2)
``tnr_1g2``
``signoff run --release``,          SIGNOFF PASS   36.8 minutes (run release-1.6-tnr_l2)
``tnr_l2``
``signoff lock``                    LOCK PASS      140 locked files unchanged
``make test-check-handoff``, each   pass, 13 bad   model within 2.6, 2.4 and 7.6 ps at SS
design                              sets failed    and 3.1, 0.7 and 4.7 ps at FF (``tnr``,
                                    in each        ``tnr_l2``, ``tnr_1g2``)
``.ci/run``, empty HOME             39 of 39       29.2 minutes, from a fresh clone of
                                    passed         7bbf272 beside the lock, the three
                                                   designs side by side on five CPUs each
=================================== ============== ==========================================

The last lines of the runs of ``make signoff`` read:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   project-checks: tap-latency FAILED, listed in signoff/pending as tnr_l2_tap_latency
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tnr_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In the same calls the project's checks passed: the layer check of the LEF
and GDS, the feed points, the scan shift through all 16 chains with every
macro clock on every shift edge, and the four-state reset check, on the RTL
and the final netlist. ``tnr_l2``'s tap check reads 540 of 381,722 bench
lanes over three cycles. ``--record`` found the figures of ``tnr`` unchanged
against runs/signoff.csv, and wrote new ones for ``tnr_l2``.

The release runs read:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each release report is marked as a release, with no check left out. The
release run judges sign-off's own checks, not the project's, so the tap
count of ``tnr_l2``, which signoff/pending lists under its own key, is not
among them and stays open.

2 Figures
=========

The main figures of the three designs are listed below. Those of ``tnr``
are from run signoff-1.6b-tnr (the same as signoff-1.6-tnr), those of
``tnr_1g2`` from run signoff-1.6-tnr_1g2 and those of ``tnr_l2`` from run
signoff-1.6-tnr_l2, with release 1.5 in brackets.

============================== ===================== ===================== =====================
Figure                         ``tnr``               ``tnr_l2``            ``tnr_1g2``
============================== ===================== ===================== =====================
setup, func, SS                +42.0 (+34.6) ps      +27.0 (+40.9) ps      +15.1 (+19.4) ps
hold, func, FF                 +4.2 (+5.9) ps        +6.0 (+6.0) ps        +5.9 (+7.3) ps
setup, shift, SS               +6,497.7 ps           +6,488.9 ps           +6,507 ps
port skew, clk, SS             15.4 (28.1) ps        27.2 ps               21.8 (13.6) ps
placed cells, final            53,978 (52,179)       64,031 (63,259)       60,049 (60,959)
cell area                      7,954.9 (7,814.4) um2 9,298.2 (9,222.0) um2 8,712.1 (8,858.3) um2
synthesized cells              45,889 (43,958)       54,169 (53,114)       50,147 (51,536)
placed utilization, spares in  53.33% (52.63%)       52.99% (52.40%)       56.10% (57.00%)
SLVT share, final              0%                    0%                    7.5% (3.0%)
IR drop, worst rail            1.46% (1.48%)         1.52% (1.45%)         1.85% (1.66%)
power, TT (goal at most)       31.96 (31.94) mW (34) 32.59 (32.84) mW (35) 36.26 (36.21) mW (38)
lane use, workload             100.02% (99.91%)      99.98% (99.57%)       100.02% (99.91%)
4K frame time                  12,638.6 us           6,421.1 (6,446.5) us  12,638.6 us
longest scan chain             487 flops             513 (506) flops       494 flops
hold cells                     2,706 (2,676)         2,968 (3,180)         3,251 (3,176)
register file hold, FF         10.2 ps               10.3 ps               11.0 ps
============================== ===================== ===================== =====================

The power and IR figures rest on the typical-only SRAM views and the
assumed macro power, and are estimates. The lane use of ``tnr_l2`` rose,
because the read ahead takes most of the waits that held its lanes. Its
port skew and longest chain come from the new layout, and stay within 50
ps and 700 flops. The release 1.5 figures of ``tnr`` and ``tnr_l2`` are
those of release 1.4, whose layouts release 1.5 kept.

The power by group is listed below in mW, against release 1.5 (runs
power-1.4-after-tnr and power-1.4-after-tnr_l2 of runs/power_1_4.rst, and
signoff-1.5-tnr_1g2). The macro group holds the 20 mW that the
specification assumes for the macros.

================ ============ ============ ============ ============ ============ ============
Group            ``tnr``      ``tnr``      ``tnr_l2``   ``tnr_l2``   ``tnr_1g2``  ``tnr_1g2``
                 1.5          1.6          1.5          1.6          1.5          1.6
================ ============ ============ ============ ============ ============ ============
power_mw         31.94        31.96        32.84        32.59        36.21        36.26
macro            23.50        23.64        23.71        23.87        23.89        24.05
clock            1.96         1.78         2.00         1.63         2.48         2.55
sequential       2.31         2.32         2.48         2.50         3.62         3.63
combinational    4.18         4.23         4.64         4.59         6.22         6.03
leakage          1.62         1.62         1.63         1.63         1.65         1.66
================ ============ ============ ============ ============ ============ ============

The reads ahead add macro power, 0.14 mW in ``tnr`` and 0.16 mW in
``tnr_l2`` and ``tnr_1g2``, and the new clock trees of ``tnr`` and
``tnr_l2`` draw less. Every power goal is met.

3 Read address, hold cells and spares
=====================================

The read address from the window into the tile banks is the branch that
the read ahead could lengthen. The flow's path classes (``make
path-classes``) give its setup at SS on the final layouts as follows.

=========== ============== ============== ===========================================
Design      Setup at SS    Release 1.5    Endpoint
=========== ============== ============== ===========================================
``tnr``     +54.3 ps       not measured   ``luma_bank[0]`` ``addr_in[1]``
``tnr_l2``  +34.9 ps       +50.0 ps       ``luma_bank[0]`` ``addr_in[3]``
``tnr_1g2`` +26.2 ps       +39.3 ps       ``luma_bank[0]`` ``addr_in[3]``, at 0.833 ns
=========== ============== ============== ===========================================

At both lane counts the read ahead is chosen in the same cycle as the
demand read, from the coordinate register, and its address is one more
input of the bank address select. The plan's budget of no added logic on
the demand read address is therefore not held. The branch lost 13 ps at SS
in ``tnr_1g2`` and 15 ps in ``tnr_l2``, and it meets its clock in every
design.

The hold cells by the class of the worst hold path through them are listed
below, against release 1.5.

================================ ======== ======== ======== ======== ======== ========
Class at FF                      ``tnr``  ``tnr``  tnr_l2   tnr_l2   tnr_1g2  tnr_1g2
                                 1.5      1.6      1.5      1.6      1.5      1.6
================================ ======== ======== ======== ======== ======== ========
register to register (clk)       726      810      910      980      1,127    1,113
register to scan input           408      425      449      456      543      403
register to SRAM                 292      323      498      475      524      440
register cfg_clk to register clk 604      575      643      533      403      575
input to register (clk)          429      361      390      335      361      515
input to register (cfg_clk)      113      103      100      103      85       110
register clk to register cfg_clk 37       48       38       33       65       35
others                           67       61       152      53       68       60
total                            2,676    2,706    3,180    2,968    3,176    3,251
================================ ======== ======== ======== ======== ======== ========

The release 1.5 columns of ``tnr`` and ``tnr_1g2`` are those of
runs/speed_1g2.rst section 6. That of ``tnr_l2`` is from its layout rebuilt
from commit 54a9a74 in a clean clone, which gave the DEF and GDS checksums
of release 1.4. A cell takes the class of the worst hold path through it,
so cells move between classes when the slacks change. The totals moved by
+1.1%, -6.7% and +2.4%.

Each design keeps its spare groups: 106 complete groups in ``tnr`` and
``tnr_1g2`` and 121 in ``tnr_l2``, every cell within 30 um of one (19.6 um
at worst in ``tnr_l2``), and no register word short of spares. The register
file keeps its 10 ps hold reserve at FF in all three.

The two hold buffers that release 1.5 left on the far branch of ``rst_n``
in ``tnr_1g2`` stood there because hold repair puts its delay in front of
the load that needs it. Commit 34bf8ef adds a step to the routing stage:
after repair on global routes, each hold cell whose input lies on a far
branch of ``rst_n`` is moved beside that branch's driver, and its output,
now the long wire, takes M5 to M7. The 1.6 layout of commit 9deb88b had one
such cell, ``hold80392``, in front of the core reset synchronizer's first
flop ``u_core_reset.stage_n``, 58 um from the pin at the end of a branch
that also feeds ``u_corr_store`` 104 um away. The step moved it from
(51.5, 72.9) to (1.5, 69.1) um, 4 um from the pin, and the final layout of
run signoff-1.6c-tnr_1g2 has no hold cell on a far branch of ``rst_n``
(traced from the pin through its buffers in the final DEF). From
``rst_n`` to that flop, setup at SS went from +270.8 to +241.7 ps and hold
at FF from +17.2 to +24.7 ps (a timing query on the final databases of
both layouts, with the flow's libraries, constraints and extraction). The
step runs only where a design routes its far reset branches apart
(``tnr_1g2``); ``tnr`` and ``tnr_l2`` ran the same commands as before, and
their clean builds at the head gave their release 1.6 DEF and GDS.

4 Checksums
===========

The final DEF and GDS of the three designs are listed below. Two clean
builds of each gave the same files: ``tnr`` in runs signoff-1.6-tnr and
signoff-1.6b-tnr, on two machines, ``tnr_1g2`` in run signoff-1.6-tnr_1g2
and in a clean clone of 9deb88b, and ``tnr_l2`` in run signoff-1.6-tnr_l2
and in a working tree of the same sources. They are the start of a later
metal-only change.

=========== ======================== ================================================================
Design      File                     SHA-256
=========== ======================== ================================================================
``tnr``     6_final.def              2531e1a281b49e4fc4f103bdf6dad1331cfecc8d0058b7f4b357b02ae2222a87
``tnr``     6_final.gds              734a4b06d3a4651e38db647badc7127672014a97d70a732295ab0d45ba32f541
``tnr_l2``  6_final.def              1ea98681ecbabda1c13d7d86504790940646b1c34b3113965a4f25a7a494e648
``tnr_l2``  6_final.gds              d8bb89171ab676989a7c52d7ca3e97b9f858f04affa4de569b3729dc55688957
``tnr_1g2`` 6_final.def              94b21635a963a183c028a67cf1d67449b96292af03644f5d3b146e853a1f726f
``tnr_1g2`` 6_final.gds              a71082b00847b4b8b5dc62446deaa153957b08647c15ed7e2e52287700fade52
``tnr``,    tnr.lef, 1.2 to 1.6      3c5d30583fbe809578a2a0d986bab48bd45f488cce1e38ca66407a40b46aeb99
``tnr_1g2``
``tnr_l2``  tnr.lef, 1.2 to 1.6      852304c85d289dd37445a47a54d1df087c662024a15100f88b8d4df40b0b20ca
=========== ======================== ================================================================

The hand-off LEF of each design equals its LEF of release 1.5 byte for
byte, and that of ``tnr_1g2`` equals that of ``tnr``. Commit 34bf8ef
changes the layout of ``tnr_1g2`` (its hold cell on the far ``rst_n``
branch), and section 7 gives its new DEF and GDS checksums; those of
``tnr`` and ``tnr_l2`` above hold at the head.

5 Mutants
=========

Sign-off's default draw reached the new logic of ``tnr_l2`` once. Mutant 5
sets bit 19 of the steep mark's bottom-row rise, so that nearly every tile
is marked steep and issued one sample a group. It changes only throughput,
and it survived run signoff-1.6-tnr_l2. The turned frame of the extra bench
now fails under 95% lane use over its warp (98.52% in ``tnr_l2``, 100.26%
at one lane, 60.19% on a copy that marks every tile steep), and
``make bench DESIGN=tnr_l2`` at commit a87c5c1 catches mutant 5 there:
28 of 30 of all mutants and 18 of 20 control mutants, against 27 and 18.

Two control mutants of ``tnr_l2`` survive in the tap window:

* Mutant 105 inverts entry 5's need as the condition that clears its read
  ahead mark, which changes only which entry a later read replaces. It
  changes latency alone: the border run has 124 lanes over three cycles
  with it, against 128. At two lanes the tap watch fails on the unchanged
  RTL as well, so its verdict cannot tell the two apart.
* Mutant 108 inverts one compare of lane 0's lower-right and lower-left
  tap words in the cover logic. It is reached only when lane 0 misses its
  upper-right, lower-left and lower-right words with its upper-left word
  present, the first two in one bank, and it then lets the group go
  without its second read, which is a fault of function. No run of the
  benches at commit 7bbf272 reached that case. The extra bench's steep
  mirrored frame (``+test=cover``, commit 3e4f154, runs/tap_latency.rst
  section 4.1) holds three such groups and catches it with three output
  samples that differ from the model. In run signoff-1.6c-tnr_l2 sign-off
  caught it with ``tnr_extra_tb.test=cover``, and counts 28 of 30 of all
  mutants and 19 of 20 control mutants in ``tnr_l2``; mutant 105 is the
  control mutant left. ``tnr`` and ``tnr_1g2`` also catch 28 of 30 and 19
  of 20 in runs signoff-1.6c-tnr and signoff-1.6c-tnr_1g2. Their control
  mutant left (107 and 106) is the change of ``tnr_l2``'s mutant 105, which
  alters only which entry a later read replaces; it was not run alone at
  one lane, and since the tap watch now fails there on the unchanged RTL
  too, its verdict could not tell the two apart.
  The two mutants of all modules left in each design are the pair store's
  lost reset of ``beat_valid`` (no legal input, runs/mutants.rst section
  3.1) and the tap fetch gate held open (power alone, caught by
  ``make test-sram-gates``, runs/mutants.rst section 5.1).

The one-lane designs' default draw reaches no line of the read ahead. The
read ahead changes latency alone, and the bad copy without it
(``travel_ahead_removed`` of ``make test-fixed-latency``) fails the
workload with a lane at four cycles.

6 Not checked or not met
========================

* The tap count is not met in any design: 580 of 384,794 bench lanes over
  three cycles in ``tnr_l2`` and 26 in ``tnr`` and ``tnr_1g2`` (the steep
  mirrored frame's row starts), listed in signoff/pending after three
  designs (runs/tap_latency.rst sections 3 to 5).
* At one lane the count also fails for other legal tiles: the model's
  random test finds row and pass starts that wait.
* No start projection is built, so the unit test of the projection and the
  bad copies of the plan's start entries have nothing to run on.
* The read ahead adds an input to the bank address select on the demand
  read path, against the plan's budget (section 3), though every design
  meets its clock there.
* The hand-off views of ``tnr_l2`` were written and checked in a working
  tree whose layout had the DEF and GDS of its clean clone.
* CI took 29.2 minutes against the aim of 20. Its longest steps are the
  sign-off bench runs with their mutants (about 12.5 minutes in each
  design) and the floorplan check's bad layouts (5.4 to 7.2 minutes). In
  ``tnr_l2`` its two latency steps fail as listed misses, the fixed-latency
  step on the unchanged RTL's workload run and the tap count with 540 of
  381,722 lanes, and every other step passes. Section 7 gives the CI run
  of the second sign-off.
* The figures that touch the SRAMs rest on their typical-only views.

7 Second sign-off
=================

Two changes followed the release runs above. Commit 3e4f154 adds the
steep mirrored frame to the extra bench of all three designs
(runs/tap_latency.rst section 4.1): it catches control mutant 108 of
``tnr_l2``, and its row starts wait at one lane, so the tap counts of
``tnr`` and ``tnr_1g2`` are listed too. Commit 34bf8ef moves the hold
cell of ``tnr_1g2``'s far ``rst_n`` branch beside the pin (section 3).
The RTL is unchanged. Each design was judged again from a clean clone of
34bf8ef beside the folder of the locked limits, with an empty build
folder, at eight threads, one whole sign-off at a time on CPUs 0 to 7
(the layouts of the next clone were built on CPUs 8 to 14 meanwhile).

=================================== ============== ==========================================
Step                                Result         Run and figures
=================================== ============== ==========================================
``make signoff DESIGN=tnr_1g2``     SIGNOFF PASS,  signoff-1.6c-tnr_1g2; new layout, setup
                                    tap count      +15.0 ps at SS, hold +5.8 ps at FF,
                                    listed         36.26 mW, 60,048 placed cells; mutants
                                                   28 of 30, control 19 of 20
``make signoff``, ``tnr``           SIGNOFF PASS,  signoff-1.6c-tnr; the DEF and GDS of
                                    tap count      release 1.6 and its figures; mutants 28
                                    listed         of 30, control 19 of 20
``make signoff DESIGN=tnr_l2``      SIGNOFF PASS,  signoff-1.6c-tnr_l2; the DEF and GDS of
                                    tap count      release 1.6 and its figures; mutants 28
                                    listed         of 30, control 19 of 20 (108 caught by
                                                   the extra bench's ``cover`` run)
``signoff run --release`` tnr_1g2   SIGNOFF PASS   release-1.6c-tnr_1g2 on 5ff35e3 in the same
                                                   clone, 29 passed, record 17 of 17, about
                                                   26 minutes
hand-off of ``tnr_1g2``             pass, 13 bad   ``make handoff``, ``make check-handoff``
                                    sets failed    and ``make test-check-handoff``; LEF equal
                                                   to that of ``tnr`` and of release 1.5
                                                   (3c5d3058...), model within 7.5 ps at SS
                                                   and 4.9 ps at FF
``signoff lock``                    LOCK PASS      140 locked files unchanged (head)
``.ci/run``, empty HOME             37 of 37       15.5 minutes (928 s), from a fresh clone
                                    passed, 4      of c0974aa beside the lock, the three
                                    listed misses  designs side by side on five CPUs each
=================================== ============== ==========================================

In each ``make signoff`` call the project's checks passed but the tap
count, which failed and is listed in signoff/pending: the layer check of
the LEF and GDS, the feed points, the scan shift through all 16 chains and
the four-state reset check on the RTL and the final netlist. The release
runs of ``tnr`` and ``tnr_l2`` (release-1.6-tnr, release-1.6-tnr_l2) were
not repeated: their layouts are unchanged byte for byte, the locked bench
is unchanged, and a release run does not count the extra bench.

The CI run counts the tap step of ``tnr`` and ``tnr_1g2`` as listed
misses beside the two of ``tnr_l2``, so it passes 37 steps where section 6
passed 39, and fails none. It took 15.5 minutes, within the aim of 20,
against 29.2 minutes for the run of section 6 with the same steps. Its
longest steps were the sign-off bench runs with their mutants (399 to 449
s in each design), the floorplan check's bad layouts (157 to 193 s) and
the early sign-off run (121 to 135 s). The cause of the difference
between the two runs was not looked into.

The final layout of ``tnr_1g2`` differs from that of section 4 only by the
moved hold cell and what legalization and routing did around it. Its
figures against section 2: setup at SS +15.0 ps (+15.1), hold at FF +5.8
ps (+5.9), 36.26 mW (36.26), placed cells 60,048 (60,049), port skew 21.9
ps (21.8), IR drop 1.85% (1.85%), read-address branch +24.3 ps (+26.2),
hold cells 3,251 by the same classes, register file hold at FF 10.1 ps
(11.0) against its 10 ps reserve. Its final DEF and GDS, the same in run
signoff-1.6c-tnr_1g2 and in a working tree of 34bf8ef, replace the
``tnr_1g2`` rows of section 4:

=========== ======================== ================================================================
Design      File                     SHA-256
=========== ======================== ================================================================
``tnr_1g2`` 6_final.def              a4fbc29a798f85e432b69b72a9d79bdbb04e05da5da949c350893bdb299ad9b8
``tnr_1g2`` 6_final.gds              abcd5b234d59b89189280dde96d6c36c075766f6d8fc99e89909719a14daa350
=========== ======================== ================================================================

The clean clones of ``tnr`` and ``tnr_l2`` at 34bf8ef gave the DEF and GDS
checksums of section 4. Their figures, and those of ``tnr_l2``'s mutants,
are in the table above. The power, IR drop and SRAM path figures rest on
the typical-only SRAM views.

8 Third sign-off: the row start probe at one lane
==================================================

Commit 449b8a4 adds the row start probe and the read ahead of both rows at
one lane (specification section 11.4, runs/tap_latency.rst section 4.2).
``tnr`` and ``tnr_1g2`` get new layouts; ``tnr_l2`` synthesizes to its
netlist of commit 96803f9 byte for byte and keeps its layout. Commit
19eff46 adds the probe's bad copies and the watch's coordinate compare,
and commit 5968470 the recorded figures. The steps and their results
were these, in clean clones beside the lock at eight threads:

=================================== ============== ==========================================
Step                                Result         Run and figures
=================================== ============== ==========================================
``make signoff``, ``tnr``           SIGNOFF PASS,  signoff-1.6d-tnr on 449b8a4; tap count
                                    nothing listed 0 of 384,779 lanes over three cycles;
                                                   setup +33.5 ps at SS, hold +6.2 ps at
                                                   FF, 31.96 mW, lane use 96.99%, 4K frame
                                                   13,027.2 us; mutants 28 of 30, control
                                                   19 of 20
``make signoff DESIGN=tnr_1g2``     SIGNOFF PASS,  signoff-1.6d-tnr_1g2 on 449b8a4; tap
                                    nothing listed count 0 of 397,067; setup +19.4 ps at
                                                   SS (0.833 ns), hold +6.5 ps, 36.36 mW,
                                                   lane use 96.99%; mutants 28 of 30,
                                                   control 19 of 20
``signoff run --release``, ``tnr``  SIGNOFF PASS   release-1.6d-tnr on 5968470 in the same
                                                   clone, 29 passed, record 17 of 17, 18.3
                                                   minutes
``signoff run --release``,          SIGNOFF PASS   release-1.6d-tnr_1g2 on 5968470 in the
``tnr_1g2``                                        same clone, 29 passed, record 17 of 17,
                                                   19.9 minutes
hand-off of ``tnr``                 pass, 13 bad   ``make handoff``, ``make check-handoff``
                                    sets failed    and ``make test-check-handoff``; LEF
                                                   equal to that of release 1.5
                                                   (3c5d3058...), model within 3.8 ps at SS
                                                   and 3.1 ps at FF
hand-off of ``tnr_1g2``             pass, 13 bad   the same three commands; LEF equal to
                                    sets failed    that of ``tnr`` and of release 1.5, model
                                                   within 1.3 ps at SS and 6.3 ps at FF
``make gds``, second clean clone    same DEF and   ``tnr`` and ``tnr_1g2`` built again in
of each                             GDS            clean clones of 5968470 (checksums
                                                   below)
``signoff lock``                    LOCK PASS      140 locked files unchanged, no pending
                                                   row off the locked list
``.ci/run``, empty HOME             39 of 39       15.5 minutes (931 s), from a fresh clone
                                    passed, 2      of 4c92f56 beside the lock; the tap count
                                    listed misses  passes in ``tnr`` and ``tnr_1g2``, and
                                                   ``tnr_l2``'s two latency steps are listed
=================================== ============== ==========================================

Against the layouts of section 7 the figures moved as follows (``tnr``,
then ``tnr_1g2``): setup at SS +42.0 to +33.5 ps and +15.0 to +19.4 ps,
hold at FF +4.2 to +6.2 ps and +5.8 to +6.5 ps, power 31.96 to 31.96 mW
and 36.26 to 36.36 mW, sign-off's placed cells 53,978 to 53,466 and
60,048 to 59,824, placed utilization 52.69% to 52.49% and 55.46% to
55.66% without spares (53.13% and 56.30% with them), IR drop 1.46% to
1.49% and 1.85% to 1.81%, port skew by sign-off 13.3 and 31.8 ps
(allowances 50.0 and 41.7 ps), scan chains of at most 487 and 494
flops, and the register file's hold at FF 10.4 and 10.1 ps against its
10 ps reserve. The SLVT cells of ``tnr_1g2`` after the tree are 3,365 of
56,531 (6.0%, cap 15%); ``tnr`` has none. The synthesized netlists have
45,149 and 50,700 cells. The workload's lane use falls from 100.02% to
96.99% and its 4K frame time rises from 12,638.6 to 13,027.2 us in both
designs, the probe's cycle a row; large_footprint's lane use is 98.34%.

The read-address branch (``make path-classes``, register to SRAM at SS)
keeps +57.1 ps in ``tnr`` (+54.3 ps in section 3) and +25.5 ps in
``tnr_1g2`` (+24.3 ps in section 7). The probe's flag joins the choice
between a read ahead and the demand address, and the second target at
one lane adds an input to the read-ahead address; the branch keeps the
read ahead's extra select input of section 3 and meets its clock.

Hold cells, by the flow's class of the worst hold path through each at
FF (``make path-classes``), number 2,680 in ``tnr`` and 2,781 in
``tnr_1g2``, against 2,706 and 3,251 in section 3 and 7 (-1.0% and
-14.5%). The flow's classes at FF are these:

=========================================== ======== ===========
Class at FF, with its clocks                ``tnr``  ``tnr_1g2``
=========================================== ======== ===========
register clk to register clk                892      1,052
input clk to register clk                   421      495
register clk to SRAM clk                    173      479
register clk to scan input clk              468      417
register cfg_clk to register clk            505      137
input cfg_clk to register cfg_clk           86       92
register clk to register cfg_clk            62       47
input clk to scan input clk                 44       49
others                                      29       13
total                                       2,680    2,781
=========================================== ======== ===========

The route stage of ``tnr_1g2`` found three branches of ``rst_n`` over
50 um, put them on M5 to M7, and found no hold cell on them to move.

Mutants: sign-off's draw gives 28 of 30 and control 19 of 20 in both
designs, with the survivors of section 5: mutant 0 (the reset of
``beat_valid``), mutant 15 or 16 (the tap fetch's unit gate left open) and
control mutant 107 (``tnr``) or 106 (``tnr_1g2``), which inverts entry 5's
"needed" where it clears the entry's read-ahead mark. That mutant was run
again by hand in ``tnr`` with the tap watch bound to every run of both
benches: no lane took over three cycles and every run passed, as with the
unchanged RTL, so it changes only which entry a later read replaces, and
no test was found that fails it.

The project's checks in each ``make signoff`` call passed, the tap count
included: the layer check of the LEF and GDS, the feed points, the scan
shift through all 16 chains and the four-state reset check on the RTL and
the final netlist. ``make test-fixed-latency`` fails each of the probe's
three bad copies on the extra bench's cover run (runs/tap_latency.rst
section 4.2). The power, IR drop and SRAM path figures rest on the
typical-only SRAM views.

The final DEF and GDS of the two new layouts, the same in both clean
builds of each design, replace the ``tnr`` and ``tnr_1g2`` rows of
sections 4 and 7:

=========== ======================== ================================================================
Design      File                     SHA-256
=========== ======================== ================================================================
``tnr``     6_final.def              5e85a704edc50c1e3519d134ec1febfaebc9ef8a229443b2b054a3aaba18b89f
``tnr``     6_final.gds              1ba55766f0cbca2297911be845a828297d075779b3453ca8633c05c7a60b9186
``tnr_1g2`` 6_final.def              641cd63b656cefc54301c08a559b02db8e105a5262644c302e42e6d429afdc3a
``tnr_1g2`` 6_final.gds              b6adf860e45dc90f8abb8bf1f4c5a8e02a02ef1c4bed2b4c03d52636fa83b1f1
=========== ======================== ================================================================

