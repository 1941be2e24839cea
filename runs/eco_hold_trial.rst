..  --------------------------------------------------------------------
..  eco_hold_trial.rst: hold cost of spare flops on register clock leaves
..  --------------------------------------------------------------------

==============================================
Hold cost of spare flops on register clocks
==============================================

1 Trial
=======

A metal-only ECO on the register file hangs a spare flop on the clock
branch of the register word that it joins. The new pin and its wire load
the leaf, so every register already on that leaf sees a later and slower
clock edge, and its hold slack at FF falls. No delay cell can be added
once the base layers are frozen, so the register file's endpoints must
keep a reserve of hold slack for this. The trial measures that loss on
the final layouts of both designs.

On a copy of each design's final database, the clock pin of every spare
flop in the register strip column (13 groups, ``spare_g000`` to
``spare_g012``) was moved from its group's tie net to the gated cfg_clk
leaf whose driver lies nearest to it (Manhattan distance between the
instance centres). D, SI and SE stayed on the ties. The touched leaves and
tie nets lost their wire and were routed again as the ECO stage does
(incremental global route, then the detailed router), and the copy was
extracted and timed one corner a session as in the path class report.
The endpoints are the data pins of every ``u_regs`` flop and of every
flop in the core that a ``u_regs`` flop drives (1,844 pins, of which the
484 SE pins are untimed under the case analysis on ``scan_en``).

The runs are eco-trial-tnr and eco-trial-tnr_l2, made at commit 0d312ca
on layouts built with ``make gds CPUS=12-14 THREADS=3`` (and
``DESIGN=tnr_l2``) from commit 802d08b, by this command::

   make -f Makefile -f tests/eco_trial/eco_trial.mk eco-hold-trial CPUS=12-14 THREADS=3 [DESIGN=tnr_l2]

The report is build/eco_trial/eco_hold_trial.rpt (build/tnr_l2/eco_trial/
for ``tnr_l2``), with the hold paths of the three largest losses before
and after in the ``*_paths.rpt`` files beside it. The final databases
themselves were only copied. In both designs the global route had no
overflow, the router left no marker, and no net other than the touched
ones changed its wire length.

2 Results
=========

Five strip flops fall to one leaf in each design, because no gated leaf
has its driver further north than that leaf's, so the five northernmost
strip flops all pick it, at 11 to 56 um from its driver. That leaf is the
12-flop ``w_data`` word behind a clock gate, driven by a BUFx12f.
The other leaves took one to three pins. The touched leaves of ``tnr`` at
FF are listed below (wire in um, capacitance in fF, times in ps, before
and after).

=========================== ===== ===== ============= ============= ============ ============= =============
Leaf                        Sinks Added Wire          Wire cap      Driver delay Driver slew   Sink arrival
=========================== ===== ===== ============= ============= ============ ============= =============
clknet_leaf_0_u_regs__0054_ 23    2     27.05, 56.49  4.87, 8.15    21.44, 22.56 18.07, 21.91  +1.15 to +2.23
clknet_leaf_2_u_regs__0055_ 3     3     17.97, 41.10  2.01, 5.08    11.54, 12.60 5.49, 8.38    +1.23 to +1.74
clknet_leaf_0_u_regs__0056_ 4     1     34.40, 35.62  3.85, 4.05    11.53, 11.71 6.87, 7.31    +0.20 to +0.34
clknet_leaf_1_u_regs__0055_ 9     1     8.15, 10.09   1.01, 1.29    12.19, 12.42 6.75, 7.21    +0.17 to +0.31
clknet_0_u_regs__0057_      12    1     12.47, 18.56  1.93, 2.90    13.59, 14.06 8.64, 9.43    +0.31 to +0.50
clknet_0_u_regs__0059_      12    5     8.78, 64.65   1.63, 7.60    13.83, 15.33 8.22, 13.45   +2.17 to +2.46
=========================== ===== ===== ============= ============= ============ ============= =============

In ``tnr_l2`` the five-pin leaf is ``clknet_0_u_regs__0058_``: wire 6.72 to
63.34 um, wire capacitance 1.29 to 7.68 fF, driver delay 13.87 to
15.52 ps, slew 8.06 to 13.35 ps and sink arrivals +1.84 to +2.28 ps. Its
other six leaves took one or two pins each and moved their sinks by
-0.38 to +1.38 ps.

The worst slack of each endpoint class before and after, with the largest
loss, is listed below for ``tnr`` (hold at FF, setup at SS, in ps).

=================== ===== ============ ============ ========== =================================
Class               Timed Worst before Worst after  Largest    Endpoint of the largest loss
                                                    loss
=================== ===== ============ ============ ========== =================================
u_regs D, hold      484   15.41        14.17        3.58       u_regs.w_data[31]/D
u_regs SI, hold     484   7.61         7.61         3.81       u_regs.w_data[30]/SI
core D, hold        391   26.48        26.48        0.04       u_ctrl.frame_ref_luma[27]/D
core SI, hold       1     17.75        18.10        gain       u_cfg_reset.stage_n/SI
all, setup at SS    1,360 166.46       166.73       4.61       u_regs.cfg_out_chroma[31]/SI
=================== ===== ============ ============ ========== =================================

The same figures for ``tnr_l2`` are listed below.

=================== ===== ============ ============ ========== =================================
Class               Timed Worst before Worst after  Largest    Endpoint of the largest loss
                                                    loss
=================== ===== ============ ============ ========== =================================
u_regs D, hold      484   11.54        9.20         3.38       u_regs.w_data[9]/D
u_regs SI, hold     484   8.00         8.00         3.14       u_regs.w_data[17]/SI
core D, hold        391   26.11        26.11        0.21       u_ctrl.frame_cur_luma[18]/D
core SI, hold       1     28.98        29.67        gain       u_cfg_reset.stage_n/SI
all, setup at SS    1,360 122.84       122.86       2.35       u_regs.cfg_out_luma[19]/SI
=================== ===== ============ ============ ========== =================================

The worst register file endpoint is an SI pin in both designs
(``u_regs.core_reset_tail/SI`` at 7.61 ps, ``u_regs.aw_index[2]/SI`` at
8.00 ps), and neither lies on a touched leaf, so the worst slack did not
move. Core flops lose almost nothing, because only their launch clock
moves, later, which helps hold. The added flops also move the mean
cfg_clk arrival, and with it the AXI4-Lite port delays, by +0.19 ps at FF
and +0.33 to +0.34 ps at SS. The figures above include that.

3 Cause
=======

Every loss over 2 ps sits on a leaf that took at least two pins and over
20 um of new wire. One added pin cost 0.48 to 0.92 ps in these runs, and
1.57 ps at one leaf of an earlier build of ``tnr_l2`` (commit c70a8fe). The path of the
largest loss of ``tnr`` before and after is shown below (capacitance,
slew, delay, time).

.. code-block:: text

   before
      8.08    8.22   14.14  173.09 ^ clkbuf_0_u_regs__0059_/Y (BUFx12f_ASAP7_75t_L)
              8.38    0.63  173.71 ^ u_regs.w_data[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                      3.58  170.07   library hold time
                             21.00   slack (MET)
   after
     16.74   13.45   15.64  174.59 ^ clkbuf_0_u_regs__0059_/Y (BUFx12f_ASAP7_75t_L)
             13.82    1.30  175.89 ^ u_regs.w_data[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                      5.21  173.87   library hold time
                             17.19   slack (MET)

The loss splits into three nearly equal parts, listed below for the
largest loss of each design in ps.

=============================================== =================== ===================
Part                                            ``tnr``             ``tnr_l2``
                                                w_data[30]/SI       w_data[9]/D
=============================================== =================== ===================
driver delay, from the added load               +1.50               +1.66
wire delay from the driver to the sink          +0.67               +0.60
library hold time, from the slower clock edge   +1.63               +1.11
data arrival                                    -0.02               +0.01
loss of hold slack                              3.81                3.38
=============================================== =================== ===================

The load is mostly wire. Of the 8.7 fF added to the ``tnr`` leaf, 2.7 fF
are the five clock pins and 6.0 fF the 56 um of new wire, so wire length
sets both the first part and the second. The clock slew at the sinks
rises by up to 5.6 ps (``tnr``) and 5.4 ps (``tnr_l2``) on the five-pin
leaves, and the flop's hold time
grows with it, which is as large a part as the later edge.

4 Reserve
=========

The reserve proposed for every register file endpoint is 5.0 ps of hold
slack at FF on the final extracted layout. It is the largest loss, 3.81
ps, plus a margin of 1.0 ps, rounded up. The margin has two parts:

* 0.5 ps for the timer. Sign-off read hold at FF 0.4 ps below the flow's
  own extraction on both layouts compared in Input port paths and hold
  cells, section 3.
* 0.5 ps for the routing of the leaf. The trial routes each leaf once, and
  the wire part of the largest loss was 0.60 to 0.98 ps over three runs
  (both designs built from 802d08b, and ``tnr`` built from c70a8fe),
  while the largest loss itself moved by 0.23 ps between the two builds
  of ``tnr``.

The trial's five-pin leaf stands for a register word of four flops
(the spare word size of the layout settings) with one more flop on the
same leaf. A word of more flops, or longer wire on one leaf, is not
covered.

The untouched layouts keep the reserve. Their smallest hold slack over
the register file's endpoints at FF is listed below, in ps.

============ ================== ================== =====================
Design       Worst, any pin     Worst, D pins      Over the reserve
============ ================== ================== =====================
``tnr``      7.61               15.41              2.61
``tnr_l2``   8.00               11.54              3.00
============ ================== ================== =====================

No setting of the flow holds this reserve. Hold repair aims at 5 ps on
estimated wires at the tree and global route stages, and the extracted
slack can end below that (sign-off's hold at FF of release 1.1 was
+4.0 ps in ``tnr_l2``, README section 1). The layouts of commit c70a8fe,
before the scan chains were ordered by clock leaf, had 5.27 ps (``tnr``)
and 7.49 ps (``tnr_l2``) on SI pins, with largest losses of 3.58 and
3.36 ps, so ``tnr`` then kept only 0.27 ps over the reserve.

5 Not checked
=============

* Sign-off was not run on a trial layout. Every figure here is the flow's
  own extraction and timer, and the DEF and GDS of the trial were not
  written.
* The ECO flop's own paths. D, SI and SE stayed on the ties and QN was
  left open, so the data wiring of a real ECO, its routing beside the
  leaf and the new flop's hold were not tried.
* Ungated leaves with a recirculating mux. In ``tnr`` those leaves hold
  1 to 6 registers each and may lose more from one pin.
* The core grid groups, the TT corner and the shift mode constraints.
  SI hold was read under the functional constraints, where the shift
  paths are still timed.
* DRC and LVS beyond the detailed router's own markers.
* The trial compare was seen to stop, as it must, on a dump without its
  end line and on a trial dump with one endpoint removed.
