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
extracted wires. Overflow is from the global route, and DRC counts the
markers that sign-off judges. The records are in trial_netlist.rst,
first_pass.rst and equivalence_placed.rst.

======================= ======== ======== ======== ======== ========= ===== ============
Run                     Stage    WNS ps   TNS ps   Hold ps  Overflow  DRC   Cell area um2
======================= ======== ======== ======== ======== ========= ===== ============
first-synthesis-lanes2  synth    +1 est.  n/a      n/a      n/a       n/a   14,386
place-lanes2-partial    place    -37.1    -741.5   -12.9    0         n/a   10,248
place-lanes2            place    -34.0    -126.4   -9.8     0         n/a   8,578
place-lanes1            place    -37.6    -54.1    -12.7    0         n/a   7,352
place-freeze            place    -11.3    -11.3    -12.8    7 est.    n/a   7,273.7
signoff-209b02d         final    +43.9    0        +4.2     0         0     7,794.7
signoff-frozen          final    +23.9    0        +6.2     0         0     7,698.2
signoff-freeze          final    +10.8    0        +4.8     0         0     7,683.3
======================= ======== ======== ======== ======== ========= ===== ============

The runs were made on these commits: first-synthesis-lanes2 and the placed
runs on the trees of trial_netlist.rst, place-lanes1 on 3daf83f,
signoff-209b02d on 209b02d, signoff-frozen on the outline of 62093d6 with
the RTL of 35bd69c, and place-freeze and signoff-freeze on e39d034. The
7 edges of place-freeze are over their adjusted capacity in the placed
design's route estimate, each with free tracks. runs/signoff.csv holds
the recorded figures of signoff-freeze.
