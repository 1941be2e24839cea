..  --------------------------------------------------------------------
..  trial_netlist.rst: records of the trial netlist runs
..  --------------------------------------------------------------------

==========================
Trial netlist run records
==========================

1 First synthesis
=================

The first synthesis of the whole RTL at LANES = 2, before the tile fetch
took its own corner projection and before synthesis inferred clock gates,
gave 69,381 cells with 8,929 registers and 14,386 um2, with the clock met
by 1 ps on the synthesis estimate. The tile fetch then carried a full
pipelined projection for eight corners a tile (about 9,100 cells). It was
replaced by a sequenced corner projection on one shared multiplier (about
2,300 cells), and synthesis was set to infer clock gates on register
enables, with every gate's test enable moved onto ``scan_en`` in the scan
stage.

2 Cell counts and LANES
=======================

The counts at each LANES, from ``make counts`` and from placement of each
netlist with ``make place``, are listed below. Placed cells exclude taps
and include the twelve macros.

====== ================= ========== ============ =============
LANES  Synthesized cells Registers  Placed cells Placed WNS ps
====== ================= ========== ============ =============
1      44,346            7,442      46,676       -37.6
2      54,023            8,070      56,266       -34.0
3      64,230            8,828      not placed   not placed
====== ================= ========== ============ =============

One lane comes nearest 50,000 placed cells, so LANES is 1. At one lane the
workload of the testbench gives lane_util_pct 99.91 and frame_4k_us 12,652
(``signoff run --only lock,design,bench``), inside the 16,667 us of 4K60.
Three lanes would also miss the lane use goal (specification section 10).

3 Placement at one lane
=======================

The floorplan sizes the notched outline for 52% utilization of the
scan-mapped cells and macros. At one lane the outline is 209.41 x 139.59 um
with a notch of 83.75 x 62.91 um, a notched core area of 23,213.7 um2. The
placed design, with taps, the ``scan_en`` tree and repair buffers, reads
53.28% (7,352.1 um2 of cells and 5,016.0 um2 of macros). Placed timing at
the slow corner with ideal clocks is WNS -37.6 ps and TNS -54.1 ps in
``func``, inside the 50 ps bar. The region densities are listed below.

================= ========== ========== =======
Region            Rows um2   Cells um2  Density
================= ========== ========== =======
register strip    1,906.6    445.9      23.4%
lane channel      4,791.7    2,572.1    53.7%
south strip       1,902.0    1,030.4    54.2%
fit strip         3,421.1    1,346.2    39.3%
store channel     277.6      79.0       28.5%
under the notch   2,533.4    1,365.1    53.9%
beside the store  818.8      503.9      61.5%
east of store     725.5      9.3        1.3%
================= ========== ========== =======

No 10 um bin is above 80%, and the global route estimate on M2 to M7 finds
no gcell edge over its capacity. The static IR estimate there (activity
0.2, slow corner, ideal clocks, 55.5 mW) reads 2.61% worst on VDD and 2.44%
on VSS, at clock gates that drive their flops without a tree yet. This is
an estimate of the flow, not the sign-off drop.

4 Open after these runs
=======================

* The equivalence proof of the placed netlist against the RTL ended
  INCONCLUSIVE in CI (no relation found between the registers without a
  named reset). A run with the resets named is the next step.
* The testbench's mutant run (7 survivors of 50, both bars met) and its
  coverage (99.1% of lines, 98.0% of branches) were measured at LANES = 2,
  not yet at 1.
* Clock tree, routing and sign-off have not been run on this netlist.

Each of these was taken up later. The proof concludes since the tap
window's reads were bounded (equivalence_placed.rst), the mutants and
coverage were run again at LANES = 1, and the clock tree, routing and
sign-off are in first_pass.rst.
