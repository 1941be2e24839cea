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

The runs eco-trial-tnr and eco-trial-tnr_l2 were made at commit 7bf8cdc,
whose flow is that of commit 6babc9c, on layouts built there with
``make gds CPUS=12-14 THREADS=3`` (and ``DESIGN=tnr_l2``), by this
command::

   make -f Makefile -f tests/eco_trial/eco_trial.mk eco-hold-trial CPUS=12-14 THREADS=3 [DESIGN=tnr_l2]

The report is build/eco_trial/eco_hold_trial.rpt (build/tnr_l2/eco_trial/
for ``tnr_l2``), with the hold paths of the three largest losses before
and after in the ``*_paths.rpt`` files beside it. The final databases
themselves were only copied. In both designs the global route had no
overflow, the router left no marker, and no net other than the touched
ones changed its wire length. The same trial was also run on the layouts
of two earlier commits, c70a8fe and 802d08b (section 4).

2 Results
=========

Five strip flops fall to one leaf in each design, because no gated leaf
has its driver further north than that leaf's, so the five northernmost
strip flops all pick it, at 11 to 56 um from its driver. That leaf is the
12-flop ``w_data`` word behind a clock gate, driven by a BUFx12f. The
other leaves took one to three pins. The touched leaves of ``tnr`` at FF
are listed below (wire in um, capacitance in fF, times in ps, before and
after).

=========================== ===== ===== ============= ============= ============ ============= =============
Leaf                        Sinks Added Wire          Wire cap      Driver delay Driver slew   Sink arrival
=========================== ===== ===== ============= ============= ============ ============= =============
clknet_leaf_0_u_regs__0054_ 23    2     26.13, 57.49  4.51, 8.84    21.30, 22.83 17.81, 22.27  +1.56 to +2.76
clknet_leaf_2_u_regs__0055_ 3     3     11.89, 38.26  1.42, 4.65    11.38, 12.51 5.21, 8.08    +1.34 to +1.67
clknet_leaf_0_u_regs__0056_ 4     1     33.85, 34.80  3.76, 3.78    11.53, 11.67 6.81, 7.13    +0.13 to +0.16
clknet_leaf_1_u_regs__0055_ 9     1     7.51, 9.89    1.03, 1.25    12.22, 12.42 6.74, 7.17    +0.20 to +0.28
clknet_0_u_regs__0057_      12    1     12.98, 17.95  2.02, 2.58    13.62, 13.90 8.69, 9.35    +0.36 to +0.36
clknet_0_u_regs__0059_      12    5     8.78, 63.76   1.59, 7.52    13.82, 15.40 8.20, 13.28   +1.66 to +2.48
=========================== ===== ===== ============= ============= ============ ============= =============

In ``tnr_l2`` the five-pin leaf is ``clknet_0_u_regs__0058_``: wire 6.71 to
63.49 um, wire capacitance 1.32 to 7.68 fF, driver delay 13.87 to
15.49 ps, slew 8.08 to 13.40 ps and sink arrivals +1.79 to +2.27 ps. Its
other six leaves took one or two pins each and moved their sinks by
-0.72 to +1.62 ps.

The worst slack of each endpoint class before and after, with the largest
loss, is listed below for ``tnr`` (hold at FF, setup at SS, in ps).

=================== ===== ============ ============ ========== =================================
Class               Timed Worst before Worst after  Largest    Endpoint of the largest loss
                                                    loss
=================== ===== ============ ============ ========== =================================
u_regs D, hold      484   11.47        11.50        3.58       u_regs.w_data[31]/D
u_regs SI, hold     484   6.93         4.22         3.24       u_regs.w_data[30]/SI
core D, hold        391   26.37        26.37        0.02       u_ctrl.frame_ref_luma[27]/D
core SI, hold       1     18.46        18.63        gain       u_cfg_reset.stage_n/SI
all, setup at SS    1,360 143.74       143.74       7.15       u_regs.cfg_ref_luma[27]/D
=================== ===== ============ ============ ========== =================================

The same figures for ``tnr_l2`` are listed below.

=================== ===== ============ ============ ========== =================================
Class               Timed Worst before Worst after  Largest    Endpoint of the largest loss
                                                    loss
=================== ===== ============ ============ ========== =================================
u_regs D, hold      484   9.42         9.28         3.40       u_regs.w_data[9]/D
u_regs SI, hold     484   7.86         7.86         3.10       u_regs.w_data[17]/SI
core D, hold        391   28.41        28.41        0.52       u_ctrl.frame_stride[8]/D
core SI, hold       1     28.49        29.38        gain       u_cfg_reset.stage_n/SI
all, setup at SS    1,360 150.97       151.28       3.41       u_ctrl.frame_height_tiles[3]/D
=================== ===== ============ ============ ========== =================================

The worst register file endpoint is an SI pin in both designs. In
``tnr`` it is ``u_regs.cfg_cur_chroma[31]/SI``, which lies on the
two-pin leaf ``clknet_leaf_0_u_regs__0054_`` and falls from 6.93 to
4.22 ps. In ``tnr_l2`` it is ``u_regs.aw_index[2]/SI`` at 7.86 ps, on an
untouched leaf. Core flops lose little, because only their launch clock
moves, later, which helps hold. The added flops also move the mean
cfg_clk arrival, and with it the AXI4-Lite port delays, by +0.19 ps at FF
and +0.34 ps at SS. The figures above include that.

3 Cause
=======

Every loss over 2 ps sits on a leaf that took at least two pins and over
15 um of new wire. One added pin cost 0.35 to 0.78 ps in these runs, and
up to 1.57 ps in the earlier runs. The path of the largest loss of
``tnr`` before and after is shown below (capacitance, slew, delay, time).

.. code-block:: text

   before
      8.04    8.20   14.14  187.86 ^ clkbuf_0_u_regs__0059_/Y (BUFx12f_ASAP7_75t_L)
              8.26    0.38  188.25 ^ u_regs.w_data[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                      4.00  202.24   library hold time
                             17.46   slack (MET)
   after
     16.66   13.28   15.72  189.44 ^ clkbuf_0_u_regs__0059_/Y (BUFx12f_ASAP7_75t_L)
             13.66    1.28  190.72 ^ u_regs.w_data[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                      5.10  205.83   library hold time
                             13.88   slack (MET)

The loss splits into three parts of similar size, listed below for the
largest loss of each design in ps.

=============================================== =================== ===================
Part                                            ``tnr``             ``tnr_l2``
                                                w_data[31]/D        w_data[9]/D
=============================================== =================== ===================
driver delay, from the added load               +1.58               +1.63
wire delay from the driver to the sink          +0.90               +0.64
library hold time, from the slower clock edge   +1.10               +1.12
data arrival                                    0.00                0.00
loss of hold slack                              3.58                3.40
=============================================== =================== ===================

The load is mostly wire. Of the 8.6 fF added to the ``tnr`` leaf, 2.7 fF
are the five clock pins and 5.9 fF the 55 um of new wire, so wire length
sets both the first part and the second. The clock slew at the sinks
rises by up to 5.4 ps (``tnr``) and 5.5 ps (``tnr_l2``) on the five-pin
leaves, and the flop's hold time grows with it by 1.1 ps, more than the
wire delay itself.

4 Reserve
=========

The same trial on the layouts of three commits gave the figures below
(hold at FF, in ps). The flow changed between them (chain order by clock
leaf at 802d08b, the register clock balanced by hold at f3df825), and the
strip groups and leaves stayed the same.

========= ============== ============== ================ ================
Layouts   Largest loss   Largest loss   Worst before     Worst before
          ``tnr``        ``tnr_l2``     ``tnr``          ``tnr_l2``
========= ============== ============== ================ ================
c70a8fe   3.58           3.36           5.27             7.49
802d08b   3.81           3.38           7.61             8.00
7bf8cdc   3.58           3.40           6.93             7.86
========= ============== ============== ================ ================

The reserve first proposed for every register file endpoint was 5.0 ps
of hold slack at FF on the final extracted layout, the largest loss of
these runs, 3.81 ps, plus a margin of 1.0 ps, rounded up. Section 5
raises it to 10.0 ps on the layouts of the release. The margin has two
parts:

* 0.5 ps for the timer. Sign-off read hold at FF 0.4 ps below the flow's
  own extraction on both layouts compared in Input port paths and hold
  cells, section 3.
* 0.5 ps for the routing of the leaf. The trial routes each leaf once.
  The wire part of the largest loss was 0.60 to 0.98 ps over the runs
  whose paths were read, and the largest loss of ``tnr`` moved by 0.23 ps
  between builds with the same leaves and pins.

The five-pin leaf stands for a register word of four flops (the spare
word size of the layout settings) with one more flop on the same leaf.
A word of more flops, or more wire on one leaf, is not covered.

The untouched layouts of commit 7bf8cdc kept that reserve. Their smallest
hold slack over the register file's endpoints at FF is listed below, in
ps.

============ ================== ================== =====================
Design       Worst, any pin     Worst, D pins      Over the reserve
============ ================== ================== =====================
``tnr``      6.93               11.47              1.93
``tnr_l2``   7.86               9.42               2.86
============ ================== ================== =====================

No setting of the flow held this reserve at first. Hold repair aims at
5 ps on estimated wires at the tree and global route stages, and the
extracted slack can end below that (sign-off's hold at FF of release 1.1
was +4.0 ps in ``tnr_l2``, README section 1). The layouts of c70a8fe kept
only 0.27 ps over the reserve in ``tnr``.

5 Release 1.2
=============

The trial was run again on the final layouts of commit c921bb4, the
layouts that release 1.2 signs off but for the ECO stage's reserve
(``make eco-hold-trial`` and ``make eco-hold-trial DESIGN=tnr_l2``). The
same thirteen strip flops went to six leaves in ``tnr``, five of them to
the 12-sink leaf of the ``w_data`` word, whose wire grew from 9.4 to
64.5 um. The router left no marker and changed no other net.

.. code-block:: text

   class       count    before     after      loss  endpoint of the largest loss
   u_regs D      484     11.23      3.47      8.53  u_regs.w_data[19]$_DFFE_PP_/D
   u_regs SI     484      8.44      8.54      3.22  u_regs.w_data[12]$_DFFE_PP_/SI

The largest loss was 8.53 ps in ``tnr`` and 3.40 ps in ``tnr_l2``. The
path of ``w_data[19]`` shows two parts. The capture edge came 2.8 ps later
with 5.9 ps more slew, and the hold time grew with the slew, about 4 ps in
all. The input's arrival moved 4.46 ps earlier (input external delay
173.98 ps before, 169.52 ps after), because the port budgets count from a
reference register at the mean cfg_clk arrival, the mean moved from
184.98 to 185.12 ps, and the register nearest to it became
``u_regs.w_data[20]``, whose early edge lies 4.46 ps before the old one's.
Every AXI4-Lite input path lost that much, which is why ``w_strb[2]`` on a
leaf with one more pin lost 4.96 ps. Sign-off times the port budgets the
same way, so a real ECO meets the same shift.

The reserve is therefore 10.0 ps: the largest loss, 8.53 ps, with the
1.0 ps margin of section 4, rounded up. Before the ECO stage held it,
one endpoint of each design lay under it in a session of the fast corner
alone: ``u_regs.core_reset_tail`` SI at 8.44 ps in ``tnr`` and the test
enable of ``u_regs.clockgate$_7`` at 8.6 ps in ``tnr_l2``. The ECO stage
now repairs every register file endpoint under the reserve with a hold
buffer, and the final stage fails if one is left under it.

6 Not checked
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
