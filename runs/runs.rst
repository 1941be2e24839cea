..  --------------------------------------------------------------------
..  runs.rst: table of the tnr runs
..  --------------------------------------------------------------------

=========
tnr runs
=========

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
port_paths.rst, outline.rst, tool_names.rst, mutants.rst and release.rst.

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

The runs of the testbench's mutants, each ``signoff run --only
lock,design,bench,mutants,coverage`` with its own draw, are listed below
(runs/mutants.rst).

=============== ===== ========== ============ ============ ========= ======== =========
Run             Seed  Bench runs All mutants  Control      Check     Lines    Branches
=============== ===== ========== ============ ============ ========= ======== =========
mutants-old-1   1     11         29 of 30     19 of 20     pass      99.0%    98.4%
mutants-old-2   2     11         26 of 30     13 of 20     fail      99.0%    98.4%
mutants-1       1     12         29 of 30     19 of 20     pass      99.0%    98.4%
mutants-2       2     12         28 of 30     18 of 20     pass      99.0%    98.4%
=============== ===== ========== ============ ============ ========= ======== =========

The old runs were made at 3f44655 and the new ones on the bench of
125dda7, with the same RTL.
