..  --------------------------------------------------------------------
..  integration.rst: Blanco-TNR chip integration notes
..  --------------------------------------------------------------------

===============================
Blanco-TNR integration notes
===============================

1 Block
=======

``tnr`` is one flat hard block on ASAP7 with routing and supply on M1 to M7
only. Its outline is a 1.5:1 rectangle with the northeast corner notched by
40% of the width and 45% of the height, and the motion-search block that
drives the correspondence link sits in the notch. The outline, fixed at
RTL freeze, is 211.41 x 140.94 um with a notch of 84.56 x 63.45 um, and the
notch's inner edges lie at x = 126.85 um and y = 77.49 um.

2 Clocks
========

The block takes ``clk`` (1.0 GHz) and ``cfg_clk`` (500 MHz) on separate
west-edge ports. cfg_clk must be divided from the same source as clk so that
its rising edges coincide with every other rising edge of clk. The SoC clock
tree must align the two clocks at the block's ports, not at its leaves. The
rising edges at the two ports may differ by at most 20 ps at every corner.
The block's constraints add these 20 ps to the setup and hold uncertainty of
every path between the two clocks, so a skew within the limit is covered by
the sign-off.

The insertion delay of each clock port, from the port to the mean register
clock pin, is listed below from the final layout of the first full pass
(runs/first_pass.rst). The cfg_clk tree carries delay cells at its root so
that the two means agree within about 15 ps, and the SoC tree must not
balance them again.

====================== ================== ==================
Clock port             Insertion at SS    Insertion at FF
====================== ================== ==================
``clk``                248.8 ps           146.6 ps
``cfg_clk``            259.4 ps           151.3 ps
====================== ================== ==================

In scan shift both clocks run at 100 MHz and ``scan_en`` is held high.

3 Resets
========

``rst_n`` and ``cfg_rst_n`` are active low and synchronous to clk and
cfg_clk. ``rst_n`` must be held low for at least 8 clk cycles and
``cfg_rst_n`` for at least 4 cfg_clk cycles. The NoC port and the link
partner take their reset with ``rst_n``, and the AXI4-Lite master with
``cfg_rst_n``. After a core reset, software programs nothing again (the
register file keeps its values) but must write CTRL.START again for a frame
that was aborted.

4 Port timing
=============

The port budgets of the specification are external delays at the slow
corner, counted from the mean clock arrival at the block's registers. They
are listed below.

================ ========= ========== ===========
Group            Clock     Input      Output
================ ========= ========== ===========
``m_axi_rd_*``   clk       450 ps     500 ps
``m_axi_wr_*``   clk       450 ps     500 ps
``corr_*``       clk       380 ps     400 ps
``s_axil_*``     cfg_clk   1000 ps    1000 ps
``irq``          clk                  500 ps
resets           own       500 ps
================ ========= ========== ===========

5 Pins and supply
=================

The AXI4 masters leave on the south edge under the tile path on M3 and M5.
The correspondence link runs along the notch's inner edges, and the
AXI4-Lite port, the interrupt, the clocks, the resets and the scan ports are
on the west edge. The supply pins are M7 landing shapes at the VDD and VSS
bump sites, each rail on a 50 um pitch with the two rails staggered by
25 um. The block must be fed at those sites only.

6 Hand-off views
================

``make handoff`` builds the GDS, the LEF abstract, the Liberty timing model
at SS and FF, the netlist, the SPEF and the SDC of each mode under
build/handoff/. Each timing model is written in a session that loads only
its own corner, from constraints without the port driving cells, since the
chip drives the ports with its own cells. The SRAM macros have typical-only timing views, so every
timing figure that passes through an SRAM is an estimate.
