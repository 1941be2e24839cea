..  --------------------------------------------------------------------
..  integration.rst: Blanco-TNR chip integration notes
..  --------------------------------------------------------------------

===============================
Blanco-TNR integration notes
===============================

1 Block
=======

``tnr`` is one flat hard block on ASAP7 with the metal stack cut to M7. It
uses every layer from M1 to M7 for signals and supply, so nothing of the
chip may be routed over it. The motion-search block that drives the
correspondence link sits in the notch of its outline, and the block is fed
from bumps above its M7 landing shapes.

Two designs are built from the one RTL. ``tnr`` has one warp lane and
serves 4K60, and ``tnr_l2`` has two and serves 4K120. Both have the top
cell ``tnr``, with the same ports, clocks, resets, port budgets and
memories, and only one of them is placed on a chip. They differ in the
outline, the pin positions, the clock insertion, the bump sites and the
supply currents, which are given for each below.

``make handoff`` writes the views of ``tnr`` into build/handoff/, and
``make handoff DESIGN=tnr_l2`` those of ``tnr_l2`` into build/tnr_l2/handoff/,
from the final layout. ``make check-handoff``, with the same DESIGN, checks
them against that layout. The file names are the same in both folders, since
the top cell is the same. Each view stands alone: the SDC files source
nothing, and nothing outside the release is needed beyond the kit's cell
Liberty and LEF files and the SRAM views. The views are listed below.

==================== ============================================================
File                 Contents
==================== ============================================================
``tnr.gds``          the signed-off GDS, byte for byte
``tnr.lef``          abstract: bounding box, pins, obstructions on M1 to M7
``tnr.v``            netlist of the final layout without fill and tap cells
``tnr.spef``         parasitics extracted from the final layout
``tnr_ss.lib``       timing model at SS, 0.63 V, 100 C, functional mode
``tnr_ff.lib``       timing model at FF, 0.77 V, 0 C, functional mode
``tnr_func.sdc``     functional mode constraints of the block, flat
``tnr_shift.sdc``    scan shift constraints of the block, flat
==================== ============================================================

The netlist leaves out the fill and tap cells (``FILLER_ASAP7_75t_L``,
``FILLERxp5_ASAP7_75t_L`` and ``TAPCELL_ASAP7_75t_L``), which have no
Liberty view and no signal pin. Every other instance of the final DEF is in
it and in the SPEF, and the check compares the counts master by master. The
netlist holds 52,644 instances for ``tnr`` and 62,414 for ``tnr_l2``.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is the notched polygon below, with the origin at the
southwest corner. The bounding box of ``tnr`` is 211.410 x 140.940 um with
a notch of 84.564 x 63.450 um, and that of ``tnr_l2`` is
222.372 x 148.230 um with a notch of 88.938 x 66.690 um.

======= =========== =========== =========== ===========
Vertex  ``tnr``     ``tnr``     ``tnr_l2``  ``tnr_l2``
        x (um)      y (um)      x (um)      y (um)
======= =========== =========== =========== ===========
1       0.000       0.000       0.000       0.000
2       211.410     0.000       222.372     0.000
3       211.410     77.490      222.372     81.540
4       126.846     77.490      133.434     81.540
5       126.846     140.940     133.434     148.230
6       0.000       140.940     0.000       148.230
======= =========== =========== =========== ===========

The seven-layer technology has no OVERLAP layer, because it is made from
the kit by removing layers only, so the LEF gives the bounding box as its
SIZE. The notch carries no obstruction. The motion-search block placed in
the notch therefore overlaps the LEF's SIZE, and a chip placement check
reports that overlap, which is expected.

2.2 Pins
--------

Signal pins are 0.4 um deep shapes that touch their edge, on the layers
listed below, taken from the LEF of each final layout. Both designs keep
every pin on the same edge, and only the positions differ. The link control
pins are ``corr_valid``, ``corr_ready``, ``corr_last`` and ``corr_empty``.
Each chain has one ``scan_in`` pin, and its ``scan_out`` pin lies beside
it. ``make check-handoff`` fails if any pin
leaves the edge given here or lies under an obstruction.

============== ===== ============ ======== ========================== ==========================
Pins           Count Edge         Layers   ``tnr`` (um)               ``tnr_l2`` (um)
============== ===== ============ ======== ========================== ==========================
``m_axi_rd_*`` 175   south        M3, M5   x 1.224 to 50.418          x 1.224 to 55.890
``m_axi_wr_*`` 177   south        M3, M5   x 50.688 to 99.882         x 56.196 to 110.862
``corr_data``  64    notch, south M3, M5   x 162.324 to 175.944       x 171.108 to 184.728
link control   4     notch, west  M4, M6   y 78.720 to 80.224         y 82.800 to 84.320
``scan_in``    16    west         M6       y 4.928 to 135.008         y 5.120 to 142.112
``scan_out``   16    west         M6       y 5.888 to 136.032         y 6.144 to 143.072
``rst_n``      1     west         M4       y 65.952                   y 69.600
``cfg_clk``    1     west         M4       y 66.960                   y 70.608
``cfg_rst_n``  1     west         M4       y 67.968                   y 71.616
``scan_en``    1     west         M4       y 68.976                   y 72.624
``clk``        1     west         M4       y 70.464                   y 74.112
``s_axil_*``   98    west         M4       y 72.576 to 91.224         y 76.176 to 94.824
``irq``        1     west         M4       y 91.392                   y 94.992
============== ===== ============ ======== ========================== ==========================

The notch's south inner edge lies at y 77.490 in ``tnr`` and y 81.540 in
``tnr_l2``, and its west inner edge at x 126.846 and x 133.434.

3 Layers and obstructions
=========================

The block holds shapes on M1 to M7 and on no layer above, which the
layer check confirms on the GDS and the LEF. In the LEF every
layer from M1 to M7 is obstructed over the notched outline only. Each pin is
cleared by one track pitch of its layer on every side, so that a chip router
reaches it from outside the block and the link pins from the notch. The
obstructions cover between 97.7% and 100% of the outline on each layer.
The least is on M7, where the supply landing shapes are cleared (98.0% in
``tnr`` and 97.7% in ``tnr_l2``).

The abstract that the router writes blocks every layer over the whole
bounding box, the notch included, and covers the link pins. ``make
handoff`` keeps its pins and writes the obstructions anew.

4 Clocks
========

``clk`` (1.0 GHz) and ``cfg_clk`` (500 MHz) must come from one source, with
``cfg_clk`` divided so that its rising edges coincide with every other
rising edge of ``clk``. Paths between the two clocks are timed as
synchronous. The chip's clock tree must align the two clocks at the block's
ports, not at its registers, and their rising edges at the two ports may
differ by at most 20 ps at every corner. The block's constraints add these
20 ps to the setup and hold uncertainty of every path between the clocks,
so a skew within the limit is covered by the block's own timing.

The ``cfg_clk`` tree has delay cells at its root that bring its mean
register arrival to that of ``clk``, and the chip must not balance the two
trees again. The insertion delays of each final layout are listed below.
The mean is sign-off's mean register arrival, as the port budgets count
it, from runs signoff-1.1-tnr and signoff-1.1-tnr_l2. The least and most
are the clock tree arcs of the timing models of the same layouts at a 10 ps
transition at the port, derated early and late. The shortest ``clk`` branch
is that of the SRAMs whose clock is fed from nearer the root.

=========== =========== ========= ========= ========= ========= ========= =========
Design      Clock port  SS mean   SS least  SS most   FF mean   FF least  FF most
=========== =========== ========= ========= ========= ========= ========= =========
``tnr``     ``clk``     260.9 ps  169.7 ps  325.6 ps  154.9 ps  105.4 ps  192.4 ps
``tnr``     ``cfg_clk`` 262.1 ps  237.0 ps  282.6 ps  151.3 ps  138.6 ps  165.0 ps
``tnr_l2``  ``clk``     298.3 ps  184.6 ps  366.7 ps  179.4 ps  116.5 ps  218.5 ps
``tnr_l2``  ``cfg_clk`` 310.2 ps  284.5 ps  332.8 ps  180.9 ps  167.8 ps  195.0 ps
=========== =========== ========= ========= ========= ========= ========= =========

Sign-off finds every port register of ``clk`` within 21.4 ps (``tnr``) and
14.3 ps (``tnr_l2``) of the mean at SS, and every port register of
``cfg_clk`` within 4.0 ps and 5.5 ps, against limits of 50 ps and 100 ps.

In scan shift both clocks run at 100 MHz with the same waveform, and
``scan_en`` is held high. Every input, the clocks included, must be driven
by a cell no weaker than ``BUFx2_ASAP7_75t_L``, and every output may carry
up to 10 fF (``corr_ready`` 5 fF).

5 Resets
========

Both resets are active low and synchronous to their own clock, and each
port carries a budget of 500 ps from its clock. The limits are listed
below.

=============== ========== ================ =====================================
Reset           Clock      Minimum width    Partners reset with it
=============== ========== ================ =====================================
``rst_n``       clk        8 clk cycles     AXI4 interconnect, motion search
``cfg_rst_n``   cfg_clk    4 cfg_clk cycles AXI4-Lite master
=============== ========== ================ =====================================

After a core reset the register file keeps its values, and software must
write CTRL.START again for a frame that the reset aborted.

6 Supply
========

The supply pins are 16 um landing shapes on M7 at the bump sites that fall
inside the outline, three M7 straps to a site. Each rail has its bumps on a
50 um pitch, and the two rails are staggered by 25 um. The block must be
fed at these sites only, since its IR drop analysis feeds the grid there.
The sites of each design are listed below by the centre of their landing
shapes.

=========== ====== ======= ============================================================
Design      Rail   Sites   Centres (x, y) in um
=========== ====== ======= ============================================================
``tnr``     VDD    7       (18, 50), (18, 100), (68, 50), (68, 100), (118, 50),
                           (118, 100), (168, 50)
``tnr``     VSS    8       (43, 25), (43, 75), (43, 125), (93, 25), (93, 75),
                           (93, 125), (143, 25), (193, 25)
``tnr_l2``  VDD    10      (50, 15), (50, 65), (50, 115), (100, 15), (100, 65),
                           (100, 115), (150, 15), (150, 65), (200, 15), (200, 65)
``tnr_l2``  VSS    10      (25, 40), (25, 90), (25, 140), (75, 40), (75, 90),
                           (75, 140), (125, 40), (125, 90), (125, 140), (175, 40)
=========== ====== ======= ============================================================

The currents below follow from the power of the workload at the typical
corner, divided by the 0.70 V supply and shared evenly between the sites of
a rail. The largest current in one grid segment and the static IR drop are
sign-off's. The figures are from runs signoff-1.1-tnr and signoff-1.1-tnr_l2
and are estimates, because most of the power is the SRAMs' own from their
typical-only views.

================================ ============ ============
Figure                           ``tnr``      ``tnr_l2``
================================ ============ ============
workload power                   40.5 mW      39.2 mW
of which SRAMs                   32.3 mW      30.0 mW
current a rail                   58 mA        56 mA
current a VDD site               8.3 mA       5.6 mA
current a VSS site               7.2 mA       5.6 mA
largest segment current          2.6 mA       3.6 mA
static IR drop, worst rail       2.11%        1.84%
================================ ============ ============

7 SRAM macros
=============

Both designs hold the same twelve SRAM macros of the kit, whose views are
typical only. The constraints derate their cell delays by 10% early and late, and
every timing figure of a path that starts or ends at an SRAM pin, the
block's power and its IR drop are estimates.

==================== ===== ============================================
Macro                Count Use
==================== ===== ============================================
``fakeram7_128x64``  10    tile buffers: four luma, four chroma, two
                           current-tile banks
``fakeram_256x64``   2     correspondence pair store
==================== ===== ============================================

No port path passes through an SRAM, since every port is registered at
the boundary.

8 Port timing
=============

8.1 Budgets
-----------

The block's constraints give each port an external delay in the
functional mode, counted from the mean register arrival of its clock
(section 4) at each corner. The minimum delay is 0 ps from the same point.
In scan shift every port has 3000 ps each way. The chip must meet these
budgets, with the clock at the block's port as it comes out of the chip's
tree. The budgets are listed below.

================ ========= ========== ===========
Ports            Clock     Input      Output
================ ========= ========== ===========
``m_axi_rd_*``   clk       450 ps     500 ps
``m_axi_wr_*``   clk       450 ps     500 ps
``corr_*``       clk       380 ps     400 ps
``s_axil_*``     cfg_clk   1000 ps    1000 ps
``irq``          clk                  500 ps
``rst_n``        clk       500 ps
``cfg_rst_n``    cfg_clk   500 ps
``scan_*``       clk       500 ps     500 ps
================ ========= ========== ===========

In the SDC each delay names a register clock pin near the mean
(``-reference_pin``), chosen after the parasitics were read and over both
corners. It stands for the mean-arrival procedure of the sign-off
installation that the source constraints read. The SDC keeps the
``BUFx2_ASAP7_75t_L`` driving cell on every input and the output loads of
section 4, so that it times the block alone as sign-off did.

8.2 Reading the timing models
-----------------------------

The models are written from the functional mode at one corner each, with
the SPEF above and without the port drivers, so the chip's own driver and
wire come on top in its timing. Every arc holds the block's 5% derates,
early and late, so the chip must not derate the block's cell again. The
models hold no clock uncertainty. The pins are read as follows.

* An input's ``setup_rising`` value S and ``hold_rising`` value H are
  taken against the rising edge of the named clock at the block's clock
  port. Data must arrive no later than the next edge less S and the chip's
  uncertainty, and must be held until H after the edge. Both values include
  the block's clock insertion, so S is often negative.
* An output's two ``rising_edge`` arcs are the delay from the clock edge
  at the port to the output, insertion included. The one with an
  ``sdf_cond`` holds the early delays and the other the late ones, and a
  timer takes the lesser for hold and the greater for setup.
* A clock pin carries the shortest and longest insertion delay
  (``min_clock_tree_path``, ``max_clock_tree_path``, derated early and
  late), the pulse width and the minimum period of the registers behind
  it.

The SDC counts each budget from the clock arrival at the reference
register that it names, late for setup and early for hold, as the timer
takes a ``-reference_pin``. With the chip's clock ideal at the block's
port, data at an input with a budget B arrives B + L after the edge for
setup and E after it for hold, where L and E are the late and early
arrivals listed below. The block's own setup margin at an input is then
the period, less the uncertainty, less B + L, less S, and its hold margin
is E less H and the uncertainty. At an output the data is required by the
next edge plus L less B, and must not change before E. The arrivals were
measured by ``make check-handoff`` on each final layout, from the clock
port driven by ``BUFx2_ASAP7_75t_L`` as the SDC drives it.

=========== =========== ========= ========= ========= =========
Design      Clock port  SS early  SS late   FF early  FF late
=========== =========== ========= ========= ========= =========
``tnr``     ``clk``     237.3 ps  286.0 ps  141.9 ps  167.6 ps
``tnr``     ``cfg_clk`` 243.8 ps  283.4 ps  141.2 ps  162.1 ps
``tnr_l2``  ``clk``     272.6 ps  325.2 ps  164.7 ps  193.2 ps
``tnr_l2``  ``cfg_clk`` 287.6 ps  333.1 ps  168.7 ps  193.2 ps
=========== =========== ========= ========= ========= =========

``make check-handoff`` places each model in a chip top of its own, timed
that way, and compares its port slacks with those of the netlist, SPEF and
SDC of the same corner. The check fails if they differ by more than 10 ps.
On the final layouts the models lie within 4.7 ps (``tnr``) and 1.2 ps
(``tnr_l2``) of the netlist at SS, and within 2.4 ps and 0.9 ps at FF
(runs/handoff_ff_model.rst). Every output group agrees within 1.1 ps. The
largest gap is the setup slack of the ``m_axi_rd_*`` inputs of ``tnr``,
which the model reads the lower.

The least slack of each port group, from the same check of each final
layout, is listed below for both designs as model / netlist in ps. The
netlist figures are timed as sign-off times the block. The figures of
``tnr`` are listed first.

==================== =============== =============== =============== ===============
Ports                Setup SS        Hold SS         Setup FF        Hold FF
==================== =============== =============== =============== ===============
``m_axi_rd_*`` in    75.2 / 79.9     36.6 / 36.3     286.0 / 288.4   11.9 / 11.7
``m_axi_wr_*`` in    86.8 / 86.4     56.6 / 56.2     290.6 / 290.2   22.5 / 22.3
``corr_*`` in        274.2 / 273.8   53.7 / 53.3     423.9 / 423.6   24.5 / 24.3
``s_axil_*`` in      719.0 / 719.0   34.1 / 33.8     838.5 / 838.5   11.8 / 11.8
``rst_n``            71.0 / 70.6     75.5 / 75.3     261.3 / 261.0   23.3 / 23.3
``cfg_rst_n``        1247.2 / 1247.2 45.3 / 45.1     1355.1 / 1355.0 14.6 / 14.5
``scan_in``          214.5 / 214.3   31.2 / 30.9     319.3 / 319.3   11.7 / 11.6
``m_axi_rd_*`` out   214.4 / 214.4   105.0 / 104.8   339.9 / 340.1   50.8 / 50.6
``m_axi_wr_*`` out   291.3 / 291.3   89.5 / 89.3     379.9 / 379.9   42.6 / 42.3
``corr_*`` out       404.8 / 404.8   140.9 / 140.8   487.3 / 487.4   66.5 / 66.4
``s_axil_*`` out     845.5 / 845.8   83.4 / 83.3     902.9 / 903.0   39.3 / 39.4
``irq``              312.6 / 312.6   134.5 / 134.2   388.6 / 388.6   65.9 / 65.7
``scan_out``         244.6 / 245.0   116.6 / 116.4   349.0 / 349.3   54.5 / 54.2
==================== =============== =============== =============== ===============

The figures of ``tnr_l2`` are listed below.

==================== =============== =============== =============== ===============
Ports                Setup SS        Hold SS         Setup FF        Hold FF
==================== =============== =============== =============== ===============
``m_axi_rd_*`` in    42.3 / 41.2     39.3 / 39.1     263.7 / 262.9   13.5 / 13.7
``m_axi_wr_*`` in    84.9 / 83.8     53.7 / 53.4     287.1 / 286.2   22.2 / 22.4
``corr_*`` in        240.1 / 238.9   48.5 / 48.3     411.2 / 410.4   16.7 / 16.9
``s_axil_*`` in      713.7 / 713.6   28.8 / 28.7     833.2 / 833.1   10.1 / 10.0
``rst_n``            114.7 / 114.5   59.0 / 58.9     266.6 / 266.6   23.8 / 24.0
``cfg_rst_n``        1224.9 / 1224.8 51.4 / 51.3     1337.8 / 1337.7 22.5 / 22.4
``scan_in``          198.6 / 198.5   40.8 / 40.6     315.0 / 314.9   17.2 / 17.4
``m_axi_rd_*`` out   266.1 / 266.6   95.4 / 94.4     364.3 / 364.7   44.3 / 43.5
``m_axi_wr_*`` out   287.0 / 287.3   94.3 / 93.3     378.5 / 379.1   43.5 / 42.6
``corr_*`` out       446.5 / 447.0   106.6 / 105.6   505.9 / 506.3   51.1 / 50.4
``s_axil_*`` out     843.2 / 843.7   82.1 / 81.9     902.2 / 902.3   39.3 / 39.4
``irq``              318.3 / 318.5   127.7 / 126.6   393.1 / 393.6   62.6 / 62.0
``scan_out``         232.2 / 232.7   107.1 / 106.1   352.4 / 352.9   48.9 / 48.1
==================== =============== =============== =============== ===============

Over the whole block, the hand-off netlist, SPEF and SDC give 32.2 ps of
setup at SS and 4.5 ps of hold for ``tnr``, where run signoff-1.1-tnr gave
+45.2 ps and +5.7 ps. For ``tnr_l2`` they give 29.8 ps and 5.6 ps, where
run signoff-1.1-tnr_l2 gave +38.9 ps and +4.0 ps. The hand-off setup
figures are the lower in both designs, and the causes of these
differences were not looked into. At the ports the slimmest margins are
setup on the AXI4 read inputs at SS (and on ``rst_n`` in ``tnr``), and
hold at FF on the scan, AXI4 read and AXI4-Lite inputs in ``tnr`` (11.6 to
11.8 ps) and on the AXI4-Lite inputs in ``tnr_l2`` (10.0 ps). These are
the ports where the chip's own clock skew to the block counts most.

The Liberty has no arc at 126 ports: ``scan_en``, which the functional
mode holds low, and the unread inputs and constant outputs that the
sign-off configuration lists with their reasons (``m_axi_rd_rdata`` and
``m_axi_wr_wdata`` bits 15:10 of each sample, the low address bits, the
constant burst fields and the OKAY bit of the responses). The scan shift
mode has no model, and its SDC serves for timing the block alone.

9 What was not checked
======================

* DRC and LVS of the SRAMs' insides. The kit has no layout for them, so
  the GDS holds them as empty cells and the checks take them as their LEF
  pins.
* LVS at device level. Sign-off compares the layout with the netlist at
  cell level.
* The scan shift mode in a plain timer. A clock gate whose test enable is
  held at 1 passes no clock there, so with ``scan_en`` held high the gated
  registers and the ports that they drive come out unconstrained (13,381
  endpoints in ``tnr`` and 14,685 in ``tnr_l2``). The hand-off check reads
  the shift SDC with ``scan_en`` free to show that no port or register
  lacks a constraint. Sign-off times the shift mode in full.
