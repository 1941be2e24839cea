..  --------------------------------------------------------------------
..  first_pass.rst: clock trees, routing and the first sign-off runs
..  --------------------------------------------------------------------

===========================================
First pass: clock trees, routing, sign-off
===========================================

These runs took the LANES = 1 design from placement to GDS and through the
whole sign-off in both modes. Every layout ran with 8 threads on CPUs 0 to
7. Slacks are sign-off's unless a stage report is named.

1 Hold cells after the clock tree
=================================

The first build of the clock tree, routing and ECO stages (commit ed11d1e)
met setup after routing, but hold repair after the tree found 1,860
failing endpoints at the fast corner and added 6,581 hold buffers. Grouped
by start and end before repair, the misses were these:

================================== ========= ============ ==================
Paths                              Endpoints Worst ps     Cause
================================== ========= ============ ==================
register file to core control      391       -80          cfg_clk early
tile fetch to current-tile banks   134       -42          SRAM hold 50 ps
pair store to store SRAMs          148       -48          SRAM hold 50 ps
AXI4 read data to the fetch queue  160       -35          input min delay 0
link data to the pair store        64        -44          input min delay 0
================================== ========= ============ ==================

The worst slacks of the last four rows come from the same grouping after
the cfg_clk change below, which does not touch those paths.

The cfg_clk tree has 486 registers against clk's 6,956 and was built about
110 ps shallower, so the paths from the register file into the core, which
the two related clocks time together, needed that much hold delay. The
SRAM clock copies, hung behind a register leaf, added a stage after it and
clocked each SRAM later than its registers, on top of its 50 ps hold
requirement. And hold repair had only full buffers of about 10 ps each,
since the kit's delay cells are barred with the fractional sizes.

Three changes followed in the clock tree stage (commit 209b02d). Delay
buffers at the cfg_clk root bring its mean register arrival to clk's (five
BUFx4, 109 ps before, within 10 ps after). An SRAM's clock copy is fed from
up to three levels nearer the root while the setup slack into that SRAM
stays above 60 ps, which moved the store SRAMs and the current-tile banks.
Hold repair may use the HB1 to HB4 delay cells. The results were these:

============================== ================ ================
Figure                         ed11d1e          209b02d
============================== ================ ================
hold endpoints repaired        1,860            1,507
hold cells added at the tree   6,581            2,312
setup WNS, SS, after routing   met              +32.9 ps
hold WNS, FF, after routing    met              +4.6 ps
============================== ================ ================

The inputs with a minimum delay of zero still take one or two delay cells
each, as their capture registers sit behind clock gates and are clocked up
to 40 ps after the mean that the port delays refer to. Only the valid and
ready registers at the ports are on ungated clocks (all 11 were traced on
the final layout), and synthesis gives the data registers at the ports
clock gates like any other. This is left as it is, since the port skew
check passes.

2 First sign-off run
====================

``make signoff`` on that layout failed two checks and passed 27:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 30 s
           fail constant_output: 73 constant outputs not listed under [[allow]] ...
           fail unread_input: 52 unread inputs not listed under [[allow]] ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tnr: run once with --record, and commit it
   SIGNOFF FAIL tnr (not signed off): 27 passed; failed: structure, record

The constant outputs are the low address bits of both masters, ARLEN[7:3],
AWLEN, bits 15:10 of every write sample container and bit 0 of the
AXI4-Lite responses. The unread inputs are bits 15:10 of every read sample
container and the byte offset of the AXI4-Lite addresses. Each group is
what the interface specification states, so each is listed under
``[[allow]]`` with its reason, and ``make signoff`` now records its figures.

The router reported 104 markers between the link pins and the notch, which
it counts as an obstruction on every layer. Sign-off's routing check, which
runs the router's checker afresh, and its DRC found nothing there.

3 Checks of the project's own
=============================

The bench's mutants and coverage were run again at LANES = 1 with
``signoff run --only lock,design,bench,mutants,coverage``: 29 of 30
mutants caught (19 of 20 control mutants), 99.0% of lines and 98.4% of
branches, after a one-tile-wide frame case and checks of SEED 0 and frames
of zero width or height were added. Two mutants survive. One removes the
pair store's reset of ``beat_valid``, which only a reset shorter than the
specification's 8 cycles could show, since ``corr_ready`` is low through
the store's reset. The other inverts the read-ahead flag of one tap
window entry, which changes which entry a new read replaces but never a
tap, and no run showed a change in any port's timing. Neither has a test,
and neither is excluded. Both were taken up again with a second draw of
mutants in runs/mutants.rst.


The scan shift simulation shifted all 16 chains of the final netlist at
their listed lengths and polarity, in flop order. The four-state reset
check found ``m_axi_wr_wlast`` unknown after reset on the RTL and the
netlist, and the bench's pairs run hung in four states on unknown tap
coordinates before the first tile. Both causes were in the RTL and were
fixed (commit 35bd69c). The equivalence proof of the placed netlist then
ended without an answer because of the tap window's reads past its six
entries (runs/equivalence_placed.rst), which commit 902534a removed.

4 Outline fixed and sign-off passed
===================================

The outline sized from the netlist placed at 53.20%, since placement adds
buffers and taps to the netlist's area. It was fixed at 514 rows and 3,875
sites (211.41 x 140.94 um), which placed at 51.98% (commit 62093d6). The
whole sign-off then passed on that layout (run signoff-frozen), and again
on the frozen RTL of commit 902534a, whose tap window reads zero at its
unused select codes (run signoff-freeze, at commit e39d034):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 775 s
           note: 57379 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 852 s
   figures: ... synth_cells=43753 die_area_um2=29796 core_area_um2=29040 cell_area_um2=7683.3
     wire_length_um=3.3957e+05 power_mw=40.79 period_ns=1 setup_slack_ns=0.010809
     hold_slack_ns=0.004812 timed_endpoints=32548 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of both runs are listed below.

============================== =================== ===================
Figure                         signoff-frozen      signoff-freeze
============================== =================== ===================
setup WNS, func, SS            +23.9 ps            +10.8 ps
hold WNS, func, FF             +6.2 ps             +4.8 ps
setup WNS, shift, SS           +6,474 ps           +6,461 ps
static IR drop, worst rail     2.11% (14.8 mV)     2.10% (14.7 mV)
power, workload, TT            40.5 mW             40.8 mW
of it in the SRAMs             32.3 mW             32.3 mW
placed cells, final            51,138              50,828
hold cells at the tree         2,313               2,239
utilization, placed / final    51.98% / 54.14%     51.91% / 54.17%
wire                           341,300 um          339,568 um
router markers, DRC faults     0, 0                0, 0
mutants caught (control)       96.7% (95.0%)       96.7% (95.0%)
coverage, lines / branches     99.0% / 98.4%       99.0% / 98.4%
============================== =================== ===================

Setup fell by 13 ps between the two runs. The worst path of the frozen
layout runs from ``m_axi_rd_arready`` (450 ps input budget) through a
delay cell, which hold repair chose as the port's buffer, and five full
adders of the read master's burst count to ``ar_valid``. It stays above
zero, and no further repair was made. In the frozen layout four delay buffers sit at the
cfg_clk root (five before), with the clocks' means within 11 ps.

The frozen RTL still synthesizes at every LANES value of the plan
(``make counts`` in a build folder of its own):

======= ========== ========== ============
LANES   Cells      Registers  Area um2
======= ========== ========== ============
1       43,765     7,442      11,254.9
2       53,464     8,069      12,454.0
3       62,017     8,828      13,631.6
======= ========== ========== ============

``make signoff`` in one call from a clean clone at commit faf71c0, with an
empty HOME, rebuilt every result from the technology to the GDS, ran the
project's checks and gave SIGNOFF PASS in about 19 minutes, with the same
figures as signoff-freeze, setup and hold slack to the last digit. The
lock comparison found nothing to compare with in that clone and was not
applicable. CI from a clean clone ran its
10 steps in 5.6 minutes, all passed.

Not checked by these runs: the SRAMs have no layout in the kit, so DRC and
LVS took them as their LEF pins, and their power and timing rest on the
typical-only views (estimates). The kit has no LVS deck, so LVS traced the
metal to the cell pins and extracted no devices. The DRC deck ran on 66 of
the die's 330 windows, as sign-off draws them. The equivalence of the
final netlist with the RTL rests for 620 of 23,474 compare points on
20,000 random cycles, as sign-off's note says.

5 Region densities
==================

Cell density by region, placed (``make picture``) against final
(``make picture-final``), on the frozen outline, is listed below. Cell
area is over the free row area of the region, fill left out. The final
figures hold the clock tree, hold cells and repair buffers.

================== ========= ========= =============================
Region             Placed    Final     Box (um)
================== ========= ========= =============================
register strip     18.7%     20.9%     1.1 21.6 19.4 139.9
lane channel       50.6%     54.1%     36.2 21.6 81.2 139.9
south strip        49.8%     55.7%     1.1 1.1 97.9 21.6
fit strip          42.6%     45.3%     97.9 1.1 125.8 139.9
store channel      27.5%     37.5%     164.0 32.4 174.5 76.4
under the notch    53.3%     55.2%     125.8 1.1 210.3 32.4
beside the store   60.8%     65.1%     125.8 32.4 147.3 76.4
east of store      1.3%      1.3%      191.2 32.4 210.3 76.4
================== ========= ========= =============================

No 10 um bin is above 80% at either stage. The densest final bins lie in
the lane channel (75.3%) and beside the store (74.2%). The global route
estimate of the placed design leaves 7 gcell edges over their adjusted
capacity, each with free tracks, and the routed design has no overflow.
The strip east of the store SRAMs holds almost no logic, since the fit
engine's cells gather toward the scorer and the pins under the notch.
