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

Release 1.3 changed the register file of both designs in metal and vias
alone, on the base layers of release 1.2, and release 1.4 builds the same
function on new base layers with each SRAM clocked through its own gate.
Sections 10 and 11 list what each changed for the chip and what stayed.
The figures in sections 4, 6 and 7 are those of the layouts of release
1.4, and those of section 8 of release 1.2, as each names its run.

``make handoff`` writes the views of ``tnr`` into build/handoff/, and
``make handoff DESIGN=tnr_l2`` those of ``tnr_l2`` into
build/tnr_l2/handoff/, from the final layout that the checkout builds.
``make check-handoff``, with the same DESIGN, checks them against that
layout. The file names are the same in both folders, since the top cell is
the same. Each view stands alone: the SDC files source nothing, and nothing
outside the release is needed beyond the kit's cell Liberty and LEF files
and the SRAM views. The views are listed below.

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
netlist holds 52,191 instances for ``tnr`` and 63,271 for ``tnr_l2`` in release
1.4.

Both layouts hold groups of spare cells (specification section 12.5) that a
later metal-only change may use, 106 groups in ``tnr`` and 121 in
``tnr_l2``. Their instances are named ``spare_g<NNN>_*``, and each group
has its own tie cells, which hold every spare input at a constant level.
The chip needs to know nothing about them. They are included in the
hand-off netlist, the SPEF and the LEF, whose obstructions cover them, and
a timer that reads the netlist reports their flops as registers without a
clock (106 and 121 in ``make check-handoff``).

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

The ``cfg_clk`` tree has delay buffers at its root, 5 ``BUFx4_ASAP7_75t_L``
in ``tnr`` and 7 in ``tnr_l2``, which the clock tree stage adds for as long
as each lowers the hold margin that the paths between the two clocks lack
at FF. Its mean register arrival therefore lies after that of ``clk``, by
38 ps (``tnr``) and 39 ps (``tnr_l2``) at SS. The chip must not balance the
two trees again. The insertion delays of each final layout of release 1.4
are listed below. The mean is sign-off's mean register arrival, as the
port budgets count it, from runs signoff-1.4-tnr and signoff-1.4-tnr_l2.
The least and most are the rising clock tree arcs of the timing models of
the same layouts at a 10 ps transition at the port, derated early and
late. The shortest ``clk`` branch is that of the SRAM gates whose clock is
fed from nearer the root (section 7).

=========== =========== ========= ========= ========= ========= ========= =========
Design      Clock port  SS mean   SS least  SS most   FF mean   FF least  FF most
=========== =========== ========= ========= ========= ========= ========= =========
``tnr``     ``clk``     258.7 ps  182.8 ps  306.8 ps  154.9 ps  110.4 ps  181.6 ps
``tnr``     ``cfg_clk`` 296.7 ps  273.3 ps  318.8 ps  173.5 ps  161.2 ps  187.8 ps
``tnr_l2``  ``clk``     281.3 ps  186.4 ps  342.2 ps  167.7 ps  112.5 ps  203.1 ps
``tnr_l2``  ``cfg_clk`` 320.4 ps  294.3 ps  343.6 ps  185.7 ps  171.3 ps  200.1 ps
=========== =========== ========= ========= ========= ========= ========= =========

Sign-off finds every port register of ``clk`` within 28.1 ps (``tnr``) and
16.7 ps (``tnr_l2``) of the mean at SS, and every port register of
``cfg_clk`` within 3.2 ps and 2.7 ps, against limits of 50 ps and 100 ps.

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
sign-off's. The figures are from runs release-1.4-tnr and
release-1.4-tnr_l2 and are estimates, because most of the power is the
SRAMs' own from their typical-only views and the 20 mW that the
specification assumes for them. Over the warp of the workload, which is
99% of a 4K frame, the designs draw 31.4 mW and 39.6 mW, or 45 mA and
57 mA a rail (runs/power_1_4.rst). Without the SRAM gates (runs
power-1.4-before-tnr and power-1.4-before-tnr_l2) the designs drew 40.5 mW
and 38.8 mW on the workload and 61.2 mW and 66.6 mW over the warp, because
every SRAM was clocked on every edge of its unit's clock.

================================ ============ ============
Figure                           ``tnr``      ``tnr_l2``
================================ ============ ============
workload power                   31.9 mW      32.8 mW
of which SRAMs                   23.5 mW      23.7 mW
current a rail                   46 mA        47 mA
current a VDD site               6.5 mA       4.7 mA
current a VSS site               5.7 mA       4.7 mA
largest segment current          1.7 mA       2.4 mA
static IR drop, worst rail       1.48%        1.45%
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

From release 1.4 each SRAM is clocked through a clock gate of its own
(``ICGx8DC_ASAP7_75t_L``, instance ``u_gate.u_icg`` of its wrapper), which
passes an edge only in a cycle that accesses the macro, and in scan shift
on every edge. The gate stands next to the macro's clock pin and is its
only driver, and its own clock pin is fed from a copy of a register leaf
buffer, so the macro is clocked with the registers that it talks to. At
SS the macro clock pins see 32 to 34 ps of slew and the gates 34 to 37 ps
of delay. The gates draw their clock on every edge, and the macros only on
their accesses (runs/power_1_4.rst). Nothing of this is visible at the
ports, and no view changes for it but the netlist, GDS, SPEF and timing
models.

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
``tnr``     ``clk``     248.5 ps  299.6 ps  148.6 ps  175.6 ps
``tnr``     ``cfg_clk`` 294.5 ps  340.1 ps  172.7 ps  197.3 ps
``tnr_l2``  ``clk``     267.8 ps  321.2 ps  160.9 ps  190.0 ps
``tnr_l2``  ``cfg_clk`` 337.4 ps  388.1 ps  197.0 ps  224.3 ps
=========== =========== ========= ========= ========= =========

``make check-handoff`` places each model in a chip top of its own, timed
that way, and compares its port slacks with those of the netlist, SPEF and
SDC of the same corner. The check fails if they differ by more than 10 ps.
On the final layouts the models lie within 4.8 ps (``tnr``) and 3.7 ps
(``tnr_l2``) of the netlist at SS, and within 4.5 ps and 2.9 ps at FF
(runs/handoff_ff_model.rst). Every output group agrees within 0.8 ps. The
largest gaps lie on inputs. In ``tnr`` the model reads the setup slack of
the ``m_axi_rd_*`` inputs at SS and of the ``scan_in`` inputs at FF the
lower, and in ``tnr_l2`` the hold slack of the ``scan_in`` inputs the
higher.

The least slack of each port group, from the same check of each final
layout, is listed below for both designs as model / netlist in ps. The
netlist figures are timed as sign-off times the block. The figures of
``tnr`` are listed first.

==================== =============== =============== =============== ===============
Ports                Setup SS        Hold SS         Setup FF        Hold FF
==================== =============== =============== =============== ===============
``m_axi_rd_*`` in    59.0 / 63.8     55.9 / 55.6     273.8 / 276.3   21.6 / 21.5
``m_axi_wr_*`` in    74.7 / 74.2     57.9 / 57.6     283.4 / 283.1   23.2 / 23.1
``corr_*`` in        278.7 / 278.2   80.6 / 80.3     426.2 / 425.9   32.4 / 32.3
``s_axil_*`` in      636.8 / 636.8   28.6 / 28.5     793.4 / 793.3   10.0 / 9.9
``rst_n``            106.7 / 106.2   62.3 / 62.1     281.7 / 281.4   20.7 / 20.6
``cfg_rst_n``        1175.6 / 1175.4 38.5 / 38.4     1316.2 / 1316.1 13.5 / 13.3
``scan_in``          149.9 / 153.4   47.3 / 42.9     287.9 / 292.4   19.6 / 18.3
``m_axi_rd_*`` out   261.8 / 261.8   99.7 / 99.4     362.3 / 362.4   46.9 / 46.6
``m_axi_wr_*`` out   278.7 / 278.7   91.6 / 91.4     375.3 / 375.3   42.3 / 42.0
``corr_*`` out       403.4 / 403.6   141.4 / 141.2   483.4 / 483.5   70.2 / 70.0
``s_axil_*`` out     827.7 / 828.0   87.8 / 87.7     899.4 / 899.6   40.6 / 40.8
``irq``              250.0 / 250.2   192.6 / 192.4   360.7 / 360.9   92.2 / 92.0
``scan_out``         256.8 / 256.9   97.7 / 97.4     353.0 / 353.1   43.6 / 43.4
==================== =============== =============== =============== ===============

The figures of ``tnr_l2`` are listed below.

==================== =============== =============== =============== ===============
Ports                Setup SS        Hold SS         Setup FF        Hold FF
==================== =============== =============== =============== ===============
``m_axi_rd_*`` in    56.1 / 53.3     50.4 / 49.9     272.1 / 271.3   20.1 / 20.2
``m_axi_wr_*`` in    76.7 / 75.8     59.2 / 58.9     284.7 / 283.8   24.1 / 24.3
``corr_*`` in        280.5 / 279.5   46.1 / 45.5     430.1 / 429.3   18.0 / 18.2
``s_axil_*`` in      602.5 / 602.5   28.0 / 27.8     779.3 / 779.3   10.6 / 10.6
``rst_n``            116.5 / 115.6   74.2 / 73.8     280.4 / 279.7   29.8 / 29.7
``cfg_rst_n``        1137.2 / 1137.1 44.7 / 44.4     1299.8 / 1299.7 13.9 / 13.9
``scan_in``          127.0 / 127.0   28.9 / 25.2     283.1 / 283.4   10.7 / 7.8
``m_axi_rd_*`` out   228.2 / 228.1   117.5 / 116.7   348.8 / 349.3   55.8 / 55.1
``m_axi_wr_*`` out   262.7 / 262.6   98.4 / 97.7     366.1 / 366.6   47.8 / 47.1
``corr_*`` out       433.2 / 433.1   116.8 / 116.2   499.5 / 499.9   57.0 / 56.4
``s_axil_*`` out     829.7 / 830.1   82.9 / 83.0     896.2 / 896.5   39.4 / 39.4
``irq``              242.8 / 242.5   203.5 / 202.9   354.5 / 354.9   98.5 / 97.8
``scan_out``         246.3 / 246.4   119.5 / 118.8   346.2 / 346.4   57.4 / 56.7
==================== =============== =============== =============== ===============

Over the whole block, the hand-off netlist, SPEF and SDC give 27.1 ps of
setup at SS and 7.4 ps of hold for ``tnr``, where run signoff-1.2-tnr gave
+38.2 ps and +6.9 ps. For ``tnr_l2`` they give 31.4 ps and 6.1 ps, where
run signoff-1.2-tnr_l2 gave +44.7 ps and +6.1 ps. The hand-off setup
figures are the lower in both designs, by 11.1 and 13.3 ps, and the causes
of these differences were not looked into. At the ports the slimmest
margins are setup on the AXI4 read and write inputs at SS, and hold at FF
on the AXI4-Lite inputs and ``cfg_rst_n`` in ``tnr`` (9.9 and 13.3 ps) and
on the scan and AXI4-Lite inputs in ``tnr_l2`` (7.8 and 10.6 ps). These are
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

10 Release 1.3
==============

Release 1.3 added the register IRQ_MASK at 0x80 and the field
HW_CONFIG.REVISION, which reads 1 (Blanco-TNR ports and registers, sections
3 and 4). While MASK is set, ``irq`` stays low. The change was metal-only,
on the final layouts of release 1.2, and moved no cell, so every item that
the chip places or connects to stayed as it was. What changed and what
stayed is listed below.

=============================== ==================================================
Item                            Release 1.3
=============================== ==================================================
ports, pin names and order      as in release 1.2
pin shapes, layers, positions   as in release 1.2 (section 2.2)
outline and notch               as in release 1.2 (section 2.1)
LEF (``tnr.lef``)               the file of release 1.2, byte for byte
power grid and bump sites       as in release 1.2 (section 6)
SRAM macros                     as in release 1.2 (section 7)
clocks, resets, port budgets    as in release 1.2 (sections 4, 5 and 8.1)
register map                    IRQ_MASK at 0x80, HW_CONFIG[11:8] REVISION
GDS (``tnr.gds``)               new shapes on M1 to M4 and V1 to V3 only
netlist (``tnr.v``)             new connections, the same instances
SPEF (``tnr.spef``)             extracted from the layout of the change
Liberty (``tnr_ss.lib``,        written from the layout of the change
``tnr_ff.lib``)
SDC (``tnr_func.sdc``,          the same budgets, with reference registers chosen
``tnr_shift.sdc``)              again on the layout of the change
masks                           M1, V1, M2, V2, M3, V3 and M4 new, the rest reused
=============================== ==================================================

The views kept their file names. ``make eco-handoff`` wrote those of
release 1.3 from the layouts of the change into build/eco/handoff/
(build/tnr_l2/eco/handoff/ with DESIGN=tnr_l2), while ``make handoff``
wrote those of release 1.2. That target exists at commit 163c70e, from
which release 1.3 is rebuilt (README, section 3), and was removed after
it, so the views of later commits come from ``make handoff`` alone. The
LEF of release 1.3 equals that of release 1.2, and the release 1.3 record
gives the checksums of both. The hand-off netlist of release 1.3 held the
same instances as in release 1.2, because the change added and removed no
cell. In ``tnr_l2`` its SPEF listed one cell fewer, the tie cell
``spare_g006_tie_hi``, whose loads the change took and whose output net
therefore has no wire.

One spare flop of each design became the MASK register. It is clocked,
so a timer that reads the netlist of release 1.3 reports one spare flop
fewer without a clock than in section 1. It also joined the cfg_clk scan
chain, which grew by one flop, and scan patterns of a chip with release
1.3 must be generated from the netlist of release 1.3. The clock
insertion, the port slacks and the timing models changed with the new
wires and the one new clock sink, and their figures for release 1.3 stand
in the ECO run record of release 1.3. The chip's clock tree must still
align the two clocks at the block's ports and must not balance them
again.

11 Release 1.4
==============

Release 1.4 has the function of release 1.3 on new base layers, with the
register map of release 1.3 in its RTL and each SRAM clocked through its
own gate (section 7). What changed and what stayed for the chip is listed
below.

=============================== ==================================================
Item                            Release 1.4
=============================== ==================================================
ports, pin names and order      as in release 1.2 (section 2.2)
outline, notch, pin shapes      as in release 1.2 (sections 2.1 and 2.2)
LEF (``tnr.lef``)               the file of release 1.2, byte for byte
power grid and bump sites       as in release 1.2 (section 6)
register map                    as in release 1.3, REVISION 1
power and rail currents         lower (section 6)
clock insertion delays          new (section 4)
GDS, netlist, SPEF, Liberty,    written from the new layouts by ``make handoff``
SDC
masks                           all new
=============================== ==================================================

The LEF checksums are those of runs/release_1_3.rst, and runs/release_1_4.rst
gives the DEF and GDS checksums of both layouts.


12 Release 1.5
==============

Release 1.5 adds ``tnr_1g2``, the grade of ``tnr`` for a chip whose video
subsystem, NoC and encoder run at 1.2 GHz (specification section 16). It
has the ports, pins, outline, bump sites and register map of ``tnr``, and
its hand-off LEF is the file of ``tnr`` byte for byte, so the chip takes
either grade in the same place with no floorplan change. ``tnr`` and
``tnr_l2`` keep the layouts of release 1.4. The views that go with each
grade are listed below. Every view of a grade comes from ``make handoff``
with that grade's DESIGN, and the views of one grade must not be mixed
with those of the other.

=============================== ============================ ============================
View                            ``tnr``                      ``tnr_1g2``
=============================== ============================ ============================
LEF (``tnr.lef``)               build/handoff/               build/tnr_1g2/handoff/,
                                                             equal to that of ``tnr``
GDS, netlist, SPEF              build/handoff/               build/tnr_1g2/handoff/
Liberty at SS and FF            ``tnr_ss.lib``,              ``tnr_ss.lib``,
                                ``tnr_ff.lib`` of            ``tnr_ff.lib`` of
                                build/handoff/               build/tnr_1g2/handoff/
SDC of ``func``                 clk 1.0 ns, cfg_clk 2.0 ns   clk 0.833 ns, cfg_clk 1.666 ns
SDC of ``shift``                10 ns                        10 ns
=============================== ============================ ============================

Both files of a grade are named after the top module ``tnr``, so the
folder tells them apart. The hand-off check passes on the views of
``tnr_1g2`` at both corners, with the timing model within 7.1 ps of the
netlist at SS and 3.5 ps at FF, against its bar of 10 ps.

The clock port insertion delays of ``tnr_1g2`` are listed below, in the
form of section 4, from run signoff-1.5-tnr_1g2 and its timing models. The
cfg_clk tree lies after the clk tree by 32 ps at SS, as in ``tnr``, and
every port register lies within 13.6 ps (clk) and 5.2 ps (cfg_clk) of its
clock's mean at SS, against the 41.7 ps that 5% of 0.833 ns allows.

=========== =========== ========= ========= ========= ========= ========= =========
Design      Clock port  SS mean   SS least  SS most   FF mean   FF least  FF most
=========== =========== ========= ========= ========= ========= ========= =========
``tnr_1g2`` ``clk``     272.0 ps  225.5 ps  316.7 ps  160.6 ps  133.0 ps  186.8 ps
``tnr_1g2`` ``cfg_clk`` 304.4 ps  277.0 ps  329.8 ps  176.2 ps  161.2 ps  191.9 ps
=========== =========== ========= ========= ========= ========= ========= =========

The supply figures of ``tnr_1g2`` on the workload at 0.833 ns are listed
below, in the form of section 6, from run signoff-1.5-tnr_1g2. They are
estimates for the reasons given there.

================================ ============
Figure                           ``tnr_1g2``
================================ ============
workload power                   36.2 mW
of which SRAMs                   23.9 mW
current a rail                   52 mA
current a VDD site               7.4 mA
current a VSS site               6.5 mA
largest segment current          2.0 mA
static IR drop, worst rail       1.66%
================================ ============

The ports keep their outside delays of ``tnr`` in ns, so the chip's
interconnect and the link partner see the same budgets at either grade
(section 8.1). The NoC's round trip of about 150 ns is 180 cycles at
1.2 GHz, and the read master's own register slices add two cycles, so the
block sees about 182 cycles. Its 32 outstanding bursts cover that latency
at one lane: the extra bench's long_latency run keeps a lane use of
99.98% with the memory answering after 182 cycles. In ``tnr_1g2`` each of
the AR, R and AW channels has a register slice of two entries, which adds
one cycle on its channel and takes up to two read beats ahead of the
unit's buffer (interface section 5). W and B, the link and the AXI4-Lite
slave are as in ``tnr``.

The resets keep the rules of section 5, counted in cycles of each grade's
clocks: ``rst_n`` low for at least 8 clk cycles (6.7 ns at 1.2 GHz) and
``cfg_rst_n`` for at least 4 cfg_clk cycles (6.7 ns at 600 MHz). Each keeps
its 500 ps outside delay, so ``rst_n`` has 303 ps inside the block into
clk registers and 283 ps into cfg_clk registers. The port valid and ready
registers, the slices' among them, fall on the first edge that samples
``rst_n`` low, as in ``tnr``.


13 Release 1.6
==============

Release 1.6 builds all three designs on new base layers with the tap
window of specification section 11.4. Nothing changes at the ports: the
function, the register map (REVISION 1), the pins, the outlines, the bump
sites and the LEFs are those of release 1.5. What changed and what stayed
for the chip is listed below.

=============================== ==================================================
Item                            Release 1.6
=============================== ==================================================
ports, pin names and order      as in release 1.2 (section 2.2)
outline, notch, pin shapes      as in release 1.2 (sections 2.1 and 2.2)
LEF (``tnr.lef``)               the file of release 1.5 of each design, byte for
                                byte, and that of ``tnr_1g2`` equals that of ``tnr``
power grid and bump sites       as in release 1.2 (section 6)
register map                    as in release 1.3, REVISION 1
power and rail currents         within 1% of release 1.5 (below)
clock insertion delays          new (below)
GDS, netlist, SPEF, Liberty,    written from the new layouts by ``make handoff``
SDC
masks                           all new
=============================== ==================================================

The frame time of ``tnr_l2`` on the workload falls from 6,446.5 us to
6,421.1 us for a 4K frame, since fewer groups wait in the tap window. In
``tnr`` and ``tnr_1g2`` the row start probe costs one cycle for each
blended output row, so the workload's lane use falls from 100.02% to
96.99% and its 4K frame time rises from 12,638.6 us to 13,027.2 us, inside
the limits of 95% and 16,667 us (runs signoff-1.6d-tnr and
signoff-1.6d-tnr_1g2; the frame time is counted at 1.0 GHz in both). The supply figures on the workload
are listed below in the form of section 6, from runs signoff-1.6b-tnr,
signoff-1.6-tnr_l2 and release-1.6-tnr_1g2, and they are estimates for the reasons
given there.

================================ ============ ============ ============
Figure                           ``tnr``      ``tnr_l2``   ``tnr_1g2``
================================ ============ ============ ============
workload power                   31.96 mW     32.59 mW     36.26 mW
of which SRAMs                   23.6 mW      23.9 mW      24.1 mW
current a rail                   46 mA        47 mA        52 mA
current a VDD site               6.5 mA       4.7 mA       7.4 mA
current a VSS site               5.7 mA       4.7 mA       6.5 mA
largest segment current          1.7 mA       2.5 mA       2.1 mA
static IR drop, worst rail       1.46%        1.52%        1.85%
================================ ============ ============ ============

The mean clock arrival at the port registers is listed below from the same
runs. Every port register lies within 15.4 ps (``tnr``), 27.2 ps
(``tnr_l2``) and 21.8 ps (``tnr_1g2``) of its clock's mean at SS, within
the 5% of the period that section 4 allows (41.7 ps at 1.2 GHz). The chip must take the new
values from the hand-off Liberty of each design.

=========== =========== ========== ==========
Design      Clock port  SS mean    FF mean
=========== =========== ========== ==========
``tnr``     ``clk``     283.0 ps   170.7 ps
``tnr``     ``cfg_clk`` 333.2 ps   194.7 ps
``tnr_l2``  ``clk``     265.0 ps   157.5 ps
``tnr_l2``  ``cfg_clk`` 309.3 ps   179.8 ps
``tnr_1g2`` ``clk``     273.9 ps   161.5 ps
``tnr_1g2`` ``cfg_clk`` 303.3 ps   175.4 ps
=========== =========== ========== ==========

The hand-off check passes on the views of all three designs at both
corners, with each timing model within 2.6 ps (``tnr``), 2.4 ps
(``tnr_l2``) and 7.6 ps (``tnr_1g2``) of its netlist at SS and 3.1, 0.7 and
4.7 ps at FF, against its bar of 10 ps. The DEF and GDS checksums of the
three layouts are in runs/release_1_6.rst.

The layout of ``tnr_1g2`` was built again at commit 34bf8ef, with the one
hold cell of a far ``rst_n`` branch moved beside the pin (run
signoff-1.6c-tnr_1g2). The ports, LEF and power are unchanged (36.26 mW,
IR drop 1.85%, port register skew 21.9 ps). The figures of the tables
above for ``tnr_1g2`` are those of the first layout: the flow's port
report of the new layout moves the mean arrivals of the port registers at
SS by 0.1 ps (``clk``) and 0.5 ps (``cfg_clk``), and its hand-off models
are within 7.5 ps of the netlist at SS and 4.9 ps at FF. The chip takes
the values from the hand-off Liberty of the new layout.

The layouts of ``tnr`` and ``tnr_1g2`` were built again with the row start
probe at commit 449b8a4 (runs signoff-1.6d-tnr and signoff-1.6d-tnr_1g2).
The ports and LEF are unchanged (SHA-256 3c5d3058... in both). The tables
above keep the figures of the earlier layouts; the new ones differ as
follows. Workload power is 31.96 mW (SRAMs 23.7 mW) and 36.36 mW (SRAMs
24.1 mW), and the static IR drop of the worst rail 1.49% and 1.81%; the
rail and site currents were not computed again, and scale with the power.
The flow's port report gives the mean clock arrival at the port registers
at SS and FF as 280.0 and 166.2 ps (``clk``) and 315.8 and 181.5 ps
(``cfg_clk``) in ``tnr``, and 259.9 and 152.6 ps and 311.0 and 181.4 ps in
``tnr_1g2``, every port register within 13.8 ps and 32.7 ps of its clock's
mean at SS (allowances 50.0 and 41.7 ps). The hand-off check passes at both
corners with the timing models within 3.8 ps (``tnr``) and 1.3 ps
(``tnr_1g2``) of the netlist at SS and 3.1 and 6.3 ps at FF. The
chip takes the values from the hand-off Liberty of the new layouts.
