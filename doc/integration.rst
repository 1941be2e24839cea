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

``make handoff`` writes the views below into build/handoff/ from the final
layout, and ``make check-handoff`` checks them against that layout. Each
view stands alone: the SDC files source nothing, and nothing outside the
release is needed beyond the kit's cell Liberty and LEF files and the SRAM
views.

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
it and in the SPEF, and the check compares the counts master by master.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is the notched polygon below, with the origin at the
southwest corner. Its bounding box is 211.410 x 140.940 um, and the notch
is 84.564 x 63.450 um.

======= =========== ===========
Vertex  x (um)      y (um)
======= =========== ===========
1       0.000       0.000
2       211.410     0.000
3       211.410     77.490
4       126.846     77.490
5       126.846     140.940
6       0.000       140.940
======= =========== ===========

The seven-layer technology has no OVERLAP layer, because it is made from
the kit by removing layers only, so the LEF gives the bounding box as its
SIZE. The notch carries no obstruction. The motion-search block placed in
the notch therefore overlaps the LEF's SIZE, and a chip placement check
reports that overlap, which is expected.

2.2 Pins
--------

Signal pins are 0.4 um deep shapes that touch their edge, on the layers
listed below, taken from the LEF of the final layout. The link control
pins are ``corr_valid``, ``corr_ready``, ``corr_last`` and ``corr_empty``.
``make check-handoff`` fails if any pin leaves the edge given here or lies
under an obstruction.

============== ===== ================ ======== ====================================
Pins           Count Edge             Layers   Position along the edge (um)
============== ===== ================ ======== ====================================
``m_axi_rd_*`` 175   south            M3, M5   x 1.224 to 50.418
``m_axi_wr_*`` 177   south            M3, M5   x 50.688 to 99.882
``corr_data``  64    notch, south     M3, M5   x 162.324 to 175.944, at y 77.490
link control   4     notch, west      M4, M6   y 78.720 to 80.224, at x 126.846
``scan_in``    16    west             M6       y 4.928 to 135.008, one per chain
``scan_out``   16    west             M6       y 5.888 to 136.032, beside its input
``rst_n``      1     west             M4       y 65.952
``cfg_clk``    1     west             M4       y 66.960
``cfg_rst_n``  1     west             M4       y 67.968
``scan_en``    1     west             M4       y 68.976
``clk``        1     west             M4       y 70.464
``s_axil_*``   98    west             M4       y 72.576 to 91.224
``irq``        1     west             M4       y 91.392
============== ===== ================ ======== ====================================

3 Layers and obstructions
=========================

The block holds shapes on M1 to M7 and on no layer above, which the
layer check confirms on the GDS and the LEF. In the LEF every
layer from M1 to M7 is obstructed over the notched outline only. Each pin is
cleared by one track pitch of its layer on every side, so that a chip router
reaches it from outside the block and the link pins from the notch. The
obstructions cover between 98.0% (M7, with the supply landing shapes
cleared) and 100% of the outline.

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
trees again. The insertion delays of the final layout are listed below.
The mean is sign-off's mean register arrival, as the port budgets count
it, from run signoff-3ce1da8. The least and most are the clock tree arcs of
the timing models of the same layout (commit 3ce1da8) at a 10 ps transition
at the port, derated early and late. The shortest ``clk`` branch is that of
the SRAMs whose clock is fed from nearer the root.

=========== ========== ========== ========== ========== ========== ==========
Clock port  SS mean    SS least   SS most    FF mean    FF least   FF most
=========== ========== ========== ========== ========== ========== ==========
``clk``     248.8 ps   163.3 ps   267.7 ps   147.2 ps   98.7 ps    160.1 ps
``cfg_clk`` 256.5 ps   246.9 ps   265.7 ps   150.0 ps   145.6 ps   154.8 ps
=========== ========== ========== ========== ========== ========== ==========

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
The sites are listed below by the centre of their landing shapes.

====== ======= ============================================================
Rail   Sites   Centres (x, y) in um
====== ======= ============================================================
VDD    7       (18, 50), (18, 100), (68, 50), (68, 100), (118, 50),
               (118, 100), (168, 50)
VSS    8       (43, 25), (43, 75), (43, 125), (93, 25), (93, 75),
               (93, 125), (143, 25), (193, 25)
====== ======= ============================================================

The workload draws 40.8 mW at the typical corner, so each rail carries
58 mA at 0.70 V, about 8.3 mA a VDD site and 7.3 mA a VSS site. The largest
current in one grid segment is 2.5 mA, and the static IR drop is 2.10% of
the supply. These figures are from run signoff-3ce1da8 and are estimates,
because 32.3 mW of the power is the SRAMs' own from their typical-only
views.

7 SRAM macros
=============

The block holds twelve SRAM macros of the kit, whose views are typical
only. The constraints derate their cell delays by 10% early and late, and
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
the SPEF above and the 5% derates, and without the port drivers, so the
chip's own driver and wire come on top in its timing. They hold no clock
uncertainty. The pins are read as follows.

* An input's ``setup_rising`` value S and ``hold_rising`` value H are
  taken against the rising edge of the named clock at the block's clock
  port. Data must arrive no later than the next edge less S and the chip's
  uncertainty, and must be held until H after the edge. Both values include
  the block's clock insertion, so S is often negative.
* An output's ``rising_edge`` arc is the delay from the clock edge at the
  port to the output, insertion included.
* A clock pin carries the shortest and longest insertion delay
  (``min_clock_tree_path``, ``max_clock_tree_path``), the pulse width and
  the minimum period of the registers behind it.

With the chip's clock ideal at the block's port, a budget B counted from
the mean arrival L means that data launched B + L after the edge must be
captured. The block's own margin at an input is then the period, less the
uncertainty, less B + L, less S. ``make check-handoff`` places each model
in a chip top of its own, timed that way from the arrivals of the SDC's
reference registers, and compares its port slacks with those of the
netlist, SPEF and SDC of the same corner. The check fails if they differ by
more than 10 ps. The least slack of each port group is listed below, from the same
check of the layout of commit 3ce1da8. The model and the netlist
agree within 4.0 ps at SS and 8.4 ps at FF, where the model is up to 6.7 ps
pessimistic on input hold and up to 8 ps optimistic on output hold.

==================== ========== ========== ========== ==========
Ports                Setup SS   Setup SS   Hold FF    Hold FF
                     model      netlist    model      netlist
==================== ========== ========== ========== ==========
``m_axi_rd_*`` in    36.2 ps    35.9 ps    24.4 ps    30.7 ps
``m_axi_wr_*`` in    40.3 ps    39.7 ps    23.6 ps    26.9 ps
``corr_*`` in        302.4 ps   301.9 ps   14.7 ps    19.5 ps
``s_axil_*`` in      755.5 ps   755.4 ps   3.8 ps     7.0 ps
``rst_n``            101.9 ps   101.4 ps   22.2 ps    25.7 ps
``cfg_rst_n``        1241.2 ps  1241.1 ps  9.3 ps     10.8 ps
``scan_in``          173.9 ps   173.7 ps   21.1 ps    27.8 ps
``m_axi_rd_*`` out   266.7 ps   265.8 ps   55.8 ps    47.8 ps
``m_axi_wr_*`` out   284.8 ps   284.8 ps   44.3 ps    38.8 ps
``corr_*`` out       405.5 ps   406.5 ps   73.8 ps    67.4 ps
``s_axil_*`` out     812.5 ps   812.1 ps   46.2 ps    40.9 ps
``irq``              311.6 ps   312.8 ps   71.4 ps    65.8 ps
``scan_out``         247.9 ps   246.3 ps   53.9 ps    46.1 ps
==================== ========== ========== ========== ==========

The netlist column is timed as sign-off times the block. Over the whole
block, the hand-off netlist, SPEF and SDC give 35.8 ps of setup at SS and
5.1 ps of hold at FF, where run signoff-3ce1da8 gave +35.0 ps and +5.5 ps.
On the layout of run signoff-freeze they gave 10.2 ps of setup at SS,
where sign-off's report shows 10.8 ps on a path from ``m_axi_rd_arready``,
and 22.8 ps of hold at SS against 21.5 ps. The
slimmest margins at the ports are setup on the AXI4 read and write inputs
and hold on the AXI4-Lite inputs at FF, so these are the ports where the
chip's own clock skew to the block counts most.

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
  registers and the ports that they drive come out unconstrained (13,384
  endpoints). The hand-off check reads the shift SDC with ``scan_en`` free
  to show that no port or register lacks a constraint. Sign-off times the
  shift mode in full.
