..  --------------------------------------------------------------------
..  dr16_relayout.rst: tnr laid out again after the tap window change
..  --------------------------------------------------------------------

======================================
tnr after the tap window change
======================================

1 Cause
=======

Review finding DR-16 asked that logic which no legal input reaches at two
lanes be built only where it serves. At one lane a lane's taps never span
more than two rows and two words, and every group is full, so the tap
window's split (``split_mode``, ``split_lane`` and the span compare) and
the compare of a lane with the group's count serve no input of ``tnr``.
Synthesis could not find that out, since the spans come from registers,
and the release 1.0 netlist held them. Commit 2387132 leaves them out at
one lane. Commit b43d97d builds the split again at two lanes
(runs/l2_split.rst) and does not change the one-lane netlist, which was
checked to be byte for byte the same.

The netlist of ``tnr`` lost three registers (7,442 to 7,439), and
synthesis gave 326 cells more (43,765 to 44,091 on the same tools), since
the change moved the mapping of the tap window. Every layout stage was
then redone from the frozen outline with unchanged scripts.

2 Result
========

``make signoff`` on the working tree of commit 9626bed (RTL of 2387132,
run signoff-tnr-dr16) ended in SIGNOFF PASS with 28 checks passed. The
figures are listed below beside those of release 1.0.

=============================== ================ ================
Figure                          signoff-v1.0     signoff-tnr-dr16
=============================== ================ ================
setup slack, SS                 +35.0 ps         +45.2 ps
hold slack, FF                  +5.5 ps          +5.7 ps
hold slack, SS                  +21.2 ps         +15.6 ps
scan shift setup, SS            +6,485 ps        +6,533 ps
synthesized cells               43,753           44,079
cell area                       7,691.5 um2      7,848.9 um2
placed utilization              51.91%           52.20%
wire length                     340,159 um       352,644 um
static IR drop, worst rail      2.10%            2.11% (VSS)
power, workload at TT           40.8 mW          40.5 mW
netlist instances               50,853           52,644
hold cells (behind inputs)      3,307 (487)      3,268 (420)
=============================== ================ ================

The cell area moved by 2.05% and the wire length by 3.7%, over the 2% of
the record check, so runs/signoff.csv was written again from this layout.
Power, IR drop and SRAM timing rest on the typical-only SRAM views and
are estimates.

3 Hand-off views
================

``make test-check-handoff`` on this layout wrote every view, and its
check passed every item but one. The timing model at FF read the setup
slack of ``m_axi_wr_out`` 10.3 ps below the netlist's (371.7 against
382.0 ps), against the check's 10 ps, so the check failed and its bad view
sets were not run. They ran on the first layout of ``tnr_l2``, whose
models lay within 6.8 ps at SS and 8.6 ps at FF, and later on both final
layouts with the check taken as done (runs/release_1_1.rst), and each
failed as it should. The final layout of ``tnr_l2`` misses in the same way, by
10.6 ps at FF (6.1 ps at SS). The output groups at FF all read
5 to 10 ps lower setup slack and 5 to 8 ps higher hold slack in the model
than in the netlist, which points to how the model or the check refers
output delays to the clock, not to one path. The cause was not found, and
the tolerance was left as it is. Reading the derates into the model's
chip top as well, tried once, widened the gaps to over 22 ps, so that was
not the cause. The miss was listed in the README of release 1.1, and
release 1.2 found its cause and mended it (runs/handoff_ff_model.rst).
