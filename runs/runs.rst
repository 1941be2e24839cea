..  --------------------------------------------------------------------
..  runs.rst: table of the tnr runs
..  --------------------------------------------------------------------

=========
tnr runs
=========

Each run that decided something is listed below. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, before the clock tree, and
the hold figure is the worst hold slack at that corner. Overflow is from
the global route estimate on the placed design. No run has reached
detailed routing, so the DRC column is empty. The records are in
trial_netlist.rst.

======================= ======== ======== ======== ======== ========= ===== ============
Run                     Stage    WNS ps   TNS ps   Hold ps  Overflow  DRC   Cell area um2
======================= ======== ======== ======== ======== ========= ===== ============
first-synthesis-lanes2  synth    +1 est.  n/a      n/a      n/a       n/a   14,386
place-lanes2-partial    place    -37.1    -741.5   -12.9    0         n/a   10,248
place-lanes2            place    -34.0    -126.4   -9.8     0         n/a   8,578
place-lanes1            place    -37.6    -54.1    -12.7    0         n/a   7,352
======================= ======== ======== ======== ======== ========= ===== ============
