..  --------------------------------------------------------------------
..  layout_1_2.rst: spare cells and hold cells of release 1.2
..  --------------------------------------------------------------------

=====================================
Layouts of release 1.2
=====================================

1 Spare cells
=============

Both designs were laid out again with the spare groups of specification
section 12.5, inserted fixed in the floorplan stage. The first layouts
(run spares-first) came through every stage unchanged in slack, with no
router marker, and the spare area stayed at its inserted figure to the
end, so no repair had touched a spare. The floorplan check then missed
its reach item in both designs:

.. code-block:: text

   MISS spare reach, worst cell            35.2 um, 258 cells over      at most 30 um

Every cell over the limit lay in the store channel between the two store
SRAMs (x 166.2 to 172.0 um, y 54.7 to 75.2 um in ``tnr``), which held 177
cells of the hypothesis generator and 69 of the store. The insertion had
kept the whole channel free as a link-pin channel. Only its top lies under
the link data pins, so the keep-out was cut to the top 10 um of the
channel, and the channel takes groups below it. The worst cell then lies
15.1 um (``tnr``) and 18.7 um (``tnr_l2``) from a complete group.

The register file of ``tnr`` lies only partly in the strip (91 of 484
flops), so one trial kept it there by an inclusive region over the strip
(run register-region). Its global route left one gcell edge over capacity
and the run stopped there, so the region was dropped, and the 14 um core
grid carries the capacity at the rest of the register file instead.

2 Hold cells
============

The hold cells of release 1.1 were counted by the class of the worst
hold path through each, at FF (``make path-classes``). The largest class
in both designs was the link from one scan flop to the next: 1,398 cells
in ``tnr`` and 1,733 in ``tnr_l2``. The chains were stitched by location
after the first placement, before the tree existed, so most links joined
flops on different leaves. Before repair, 3,027 links of ``tnr`` joined
flops of one leaf and none of them missed hold, while 391 of the 3,812
links between leaves did. The clock tree stage now orders each chain by
leaf, keeping its flops and ports and taking its leaves in the order in
which the placed chain first met them. The links between leaves fell from
4,176 to 1,046 in ``tnr`` and from 4,339 to 1,150 in ``tnr_l2`` (run
chains-by-leaf), and the scan shift test passed all 16 chains of the
final netlist against the new chain list.

The next class was the register file into the core, 783 and 739 cells.
Its paths carry the SoC's 20 ps of port skew between the two clock ports
on top of the hold uncertainty, and their capture registers, the frame
copy, sit on a gated branch. The cfg_clk root had taken buffers until its
mean register arrival matched clk's. Two other rules were tried. Matching
the mean skew of the crossing paths themselves took 3 buffers and left
1,293 cells in the class (run balance-skew), because a mean skew of zero
still leaves the 30 ps of uncertainty uncovered. Adding buffers for as
long as each lowers the sum of what the crossing paths lack of the hold
margin at FF, in both directions, took 6 buffers in the trial layout and
left 117 ps of 25,765 ps missing (run balance-hold). That rule is kept.
In the final layouts it placed 7 and 9 buffers.

The hold cells by class are listed below, before (the final layouts of
release 1.1) and after (the final layouts of release 1.2, the same as
those of runs signoff-1.2-tnr and signoff-1.2-tnr_l2).

=================================== ========== ========== ========== ==========
Class at FF, start to end           ``tnr``    ``tnr``    ``tnr_l2`` ``tnr_l2``
                                    1.1        1.2        1.1        1.2
=================================== ========== ========== ========== ==========
register clk to scan input          1,398      409        1,733      549
register cfg_clk to register clk    783        366        739        220
register clk to register clk        469        759        661        970
input clk to register clk           333        485        318        399
register clk to SRAM                162        359        790        549
input cfg_clk to register cfg_clk   74         90         106        108
input clk to scan input             35         44         39         45
register clk to register cfg_clk    1          38         2          34
other                               13         12         17         20
total                               3,268      2,562      4,405      2,894
=================================== ========== ========== ========== ==========

A cell takes the class of the worst path through it, so a cell that
serves several paths moves between classes when their slacks change. The
classes inside clk grew, while the totals fell by 22% and 34%. The
paths from the register clock into the core pay for the later register
clock, 38 and 34 cells. The inputs still take hold cells behind 215 and
217 of 281 ports, since their budgets count from the mean clock arrival
with a minimum delay of zero (runs/port_paths.rst).

3 Path classes
==============

The worst slack by path class of the final layouts is listed below, from
the flow's extraction in sessions of one corner (``make path-classes``).

======================== ========== ========== ========== ========== ========== ========== ========== ==========
Class                    tnr SS     tnr SS     tnr FF     tnr FF     l2 SS      l2 SS      l2 FF      l2 FF
                         setup      hold       setup      hold       setup      hold       setup      hold
======================== ========== ========== ========== ========== ========== ========== ========== ==========
input to register        53.9       30.2       273.0      11.2       56.7       25.0       267.3      13.0
register to output       223.4      46.9       328.0      20.5       187.9      61.0       323.6      21.7
register to register     26.9       22.5       460.5      7.4        31.1       24.0       462.0      6.1
register to clock gate   75.6       126.1      480.6      59.9       63.3       108.2      482.6      52.4
input to clock gate      103.5      36.7       293.7      18.5       149.5      28.4       315.7      11.1
register to SRAM         77.3       63.3       459.1      16.3       55.0       57.0       455.4      12.4
SRAM to register         522.4      115.8      618.1      141.7      417.3      102.6      569.1      138.9
======================== ========== ========== ========== ========== ========== ========== ========== ==========

The register file's worst hold at FF in a session of the fast corner
alone was 8.4 ps in ``tnr`` (``u_regs.core_reset_tail`` SI) and 8.6 ps in
``tnr_l2`` (the test enable of ``u_regs.clockgate$_7``) before the ECO
stage held the register file's reserve of 10.0 ps (runs/eco_hold_trial.rst,
section 5). The ECO stage then put one hold buffer before each endpoint
under it, one in ``tnr`` and two in ``tnr_l2``, and the worst register
file hold became 10.3 ps in both. The table above is of the final layouts
with those buffers.

4 Runs
======

============================ ======================================================
Run                          Layout
============================ ======================================================
spares-first                 ``tnr`` and ``tnr_l2`` with the store channel kept
                             free; setup +30.5 and +33.0 ps at SS, hold +5.3 and
                             +5.1 ps at FF (flow), reach missed
chains-by-leaf               chains ordered by leaf; 2,834 and 3,152 hold cells
balance-skew                 ``tnr``, cfg_clk root by the crossing paths' mean
                             skew; 3,093 hold cells
balance-hold                 ``tnr``, cfg_clk root by the crossing paths' hold
                             deficit; 2,740 hold cells
register-region              ``tnr``, register file in a region over the strip;
                             one gcell edge over capacity, stopped at global route
============================ ======================================================

These runs were made on working trees between commits 7724949 and
c921bb4 in build folders of their own, and were not signed off. Not
checked on them: sign-off's DRC and LVS, and the hand-off views.
