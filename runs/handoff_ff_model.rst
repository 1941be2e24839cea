..  --------------------------------------------------------------------
..  handoff_ff_model.rst: hand-off timing model against the netlist
..  --------------------------------------------------------------------

====================================
Hand-off timing model at FF
====================================

1 Miss
======

On the final layouts of release 1.1, ``make check-handoff`` placed each
timing model in a chip top of its own and found its port slacks up to
10.3 ps (``tnr``) and 10.6 ps (``tnr_l2``) from those of the netlist at
FF, against its bar of 10 ps, and within 6.8 and 6.1 ps at SS. Every gap
above 7 ps lay on an output group.

Each gap of an output group is split below into a shift and a spread. The
shift is the mean of the hold gap and the negated setup gap, so a shift of
+1 ps means that the model puts the data 1 ps later than the netlist. The
spread is the part that setup and hold have in common, so a spread of
-1 ps means that the model reads both slacks 1 ps lower. In 1.1 the
output groups at FF were shifted 4.4 to 8.5 ps later with spreads within
2.3 ps, and at SS shifted within 3.5 ps with spreads of -1.4 to -5.9 ps.
The shift at FF was the miss, and it did not grow with the clock
insertion, which is longer at SS.

2 Cause
=======

Three faults lay under the gaps. The check had one of its own, and two
more cancelled each other in part.

The check's netlist figures at FF were wrong. Its functional part read the
SPEF once in a timer session of two corners, and the timer then gave the
fast corner other parasitics. With the file read for each corner, the
mean ``clk`` arrival at FF is 154.7 ps (``tnr``) and 179.0 ps
(``tnr_l2``), where sign-off's runs signoff-1.1-tnr and signoff-1.1-tnr_l2
give 154.9 and 179.4 ps. Read once, it was 147.4 and 171.5 ps. SS was the
same either way. The path to ``m_axi_wr_wdata[16]`` at FF, without derates
or port driver and with a 10 ps clock transition, arrives as follows:

.. code-block:: text

   sessions of two corners, SPEF read once    min 192.69 ps   max 203.95 ps
   sessions of two corners, SPEF per corner   min 201.14 ps   max 211.84 ps
   session of FF alone, as the model is made  min 201.14 ps   max 211.84 ps
   FF model, tables at 10 fF and 9.7/10.9 ps  min 201.04 ps   max 212.19 ps

The netlist therefore read the FF outputs about 8 ps early, which was the
shift at FF. The model's tables at the 10 fF load and the 10 ps clock
transition of the chip top stand within 0.4 ps of the netlist.

The model holds no derate on its output arcs. The writer puts the 5%
derates into the setup and hold checks of the inputs and into the pulse
width, but leaves the clock-to-output arcs and the clock tree arcs at
their plain delays. A model written at SS without the derate lines has
the same clock-to-output and clock tree tables as the handed-off one, and
its hold check of ``m_axi_wr_wready`` starts at 141.90 ps, against
160.95 ps with them. At SS the model reads the worst setup path of
``m_axi_wr_awaddr[6]`` 435.28 ps from the clock pin, and the netlist
456.48 ps from the clock port, which is 434.7 ps times 1.05. The worst
hold path of ``m_axi_wr_wdata[2]`` reads 348.11 ps in the model and
330.65 ps, 348.05 ps times 0.95, in the netlist. The check's top leaves
the derates out, on the ground that the model already holds them, so the
model read each output's setup and hold slack too high by about 5% of
its arc, 18 to 26 ps at SS and 10 to 14 ps at FF.

The check moved an output delay by the mean of the reference register's
early and late arrivals, on the ground that the timer takes that mean.
The timer takes the late arrival for setup and the early one for hold, as
it does at an input. The netlist's worst ``m_axi_wr`` setup path at FF
(1.1, SPEF read once) reads its reference clock late:

.. code-block:: text

   1159.83 ^ u_tile_fetch.queue_samples[40]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   -30.00 1129.83   clock uncertainty
   -500.00  629.83   output external delay

and its worst hold path early, at 134.75 ps. The chip top of the model
set the delay to 500 less 147.3 ps, the mean, and so required the data
12.5 ps earlier for setup and 12.5 ps later for hold. At SS the rule gave
24 ps. This lowered both slacks by about as much as the missing derates raised
them, and left the spreads of -1.4 to -5.9 ps at SS. An earlier attempt
that read the derates into the check's top without mending the rule
therefore widened the gaps (runs/dr16_relayout.rst, section 3).

3 Fix
=====

The check's functional and shift parts read the SPEF for each corner.
The model's writing (flow/handoff.tcl) scales the clock-to-output and
clock tree tables of each model by the mode's early and late derates,
the early arc of an output being the group with an ``sdf_cond``. This is
exact, since every cell and net on a port path has the one 5% derate and
no port path passes through an SRAM. The check's top moves every port
delay by the reference arrival that the timer takes, late for setup and
early for hold. The tolerance stays at 10 ps.

The worst gaps are listed below for the state of 1.1, for the SPEF read
per corner alone, for the changed rule with models left without derates,
and for the whole fix, from ``make check-handoff`` on the final layouts of
1.1 and from the same check script run on views with one change each.

=================================== ========== ========== ========== ==========
State                               ``tnr`` SS ``tnr`` FF tnr_l2 SS  tnr_l2 FF
=================================== ========== ========== ========== ==========
release 1.1                         6.8 ps     10.3 ps    6.1 ps     10.6 ps
SPEF per corner                     6.8 ps     2.5 ps     6.1 ps     2.8 ps
and late/early rule, no derate      25.5 ps    13.7 ps    25.6 ps    13.7 ps
and derated model (the fix)         4.7 ps     2.4 ps     1.2 ps     0.9 ps
=================================== ========== ========== ========== ==========

The shift and spread of each output group before and after the fix are
listed below, in ps, as SS shift and spread, then FF shift and spread.

================== ======= ======================= =======================
Ports              Design  1.1                     fix
================== ======= ======================= =======================
``m_axi_rd_*`` out tnr     -3.5 -2.4, +6.1 +0.2    +0.1 +0.1, +0.2 -0.0
``m_axi_wr_*`` out tnr     -2.1 -4.7, +8.3 -2.1    +0.1 +0.1, +0.2 +0.2
``corr_*`` out     tnr     -0.5 -3.7, +6.9 -1.1    +0.0 +0.0, +0.1 +0.0
``s_axil_*`` out   tnr     -0.7 -1.4, +4.9 -0.1    +0.2 -0.1, +0.0 -0.1
``irq``            tnr     -0.3 -4.0, +5.8 -1.1    +0.2 +0.2, +0.1 +0.1
``scan_out``       tnr     -1.9 -3.4, +6.3 +1.0    +0.3 -0.1, +0.3 -0.0
``m_axi_rd_*`` out tnr_l2  -1.9 -4.2, +7.0 -0.2    +0.8 +0.2, +0.6 +0.2
``m_axi_wr_*`` out tnr_l2  -1.5 -4.6, +8.5 -2.1    +0.7 +0.3, +0.8 +0.1
``corr_*`` out     tnr_l2  +0.3 -5.9, +6.5 -2.3    +0.8 +0.2, +0.6 +0.1
``s_axil_*`` out   tnr_l2  -0.6 -2.1, +4.4 -0.3    +0.3 -0.2, -0.0 -0.1
``irq``            tnr_l2  +0.1 -4.4, +4.9 -1.7    +0.6 +0.5, +0.6 +0.1
``scan_out``       tnr_l2  -2.4 -3.1, +6.3 +0.7    +0.8 +0.2, +0.6 +0.1
================== ======= ======================= =======================

The check's report now reads, for ``m_axi_wr_*`` of ``tnr`` (model /
netlist, setup then hold):

.. code-block:: text

        model/netlist m_axi_wr_out SS        291.3/291.3 89.5/89.3
   ok   model against netlist, SS            4.7 ps apart at most           within 10 ps
        model/netlist m_axi_wr_out FF        379.9/379.9 42.6/42.3
   ok   model against netlist, FF            2.4 ps apart at most           within 10 ps

``make handoff`` wrote the netlist, SPEF, LEF and both SDC files byte for
byte as in 1.1, and only the two models changed. ``make check-handoff``
passed in both designs, and ``make test-check-handoff`` failed each of
its bad view sets with its miss. The figures of the integration notes
(their sections 4 and 8) are those of these runs.

4 Layouts with spare cells
==========================

The same steps ran on the later final layouts that hold spare cells
(106 groups in ``tnr`` and 121 in ``tnr_l2``, copied into a build folder
of their own). ``make check-handoff`` passed in both designs. The models
lie within 4.8 ps at SS and 4.5 ps at FF of the netlist for ``tnr``, and
within 3.7 and 2.9 ps for ``tnr_l2``, with every output group within
0.8 ps. The largest gaps are on the ``scan_in`` and ``m_axi_rd_*``
inputs. The check's functional and shift parts passed the spare flops,
106 and 121, as registers without a clock whose inputs are all tied
within their group, and ``make test-check-handoff`` failed all twelve bad
view sets with their miss.

5 Not checked
=============

The largest gaps left are on input groups: the setup slack of the
``m_axi_rd_*`` inputs of ``tnr``, which the model reads 4.7 ps low at SS
and 2.4 ps low at FF, and on the spare layouts the ``scan_in`` inputs
(4.5 ps). They lie in the writer's setup and hold tables and were not
looked into. Why the timer gave the fast corner other parasitics from a
single SPEF was not looked into either. The netlist's worst hold slack of
``tnr_l2`` over the whole block now reads 5.6 ps at FF, where sign-off
gave +4.0 ps. The models were not tried in another timer, and no chip top
with the chip's own derates was timed.
