..  --------------------------------------------------------------------
..  l2_layout.rst: floorplan and closure of tnr_l2
..  --------------------------------------------------------------------

=================================
Floorplan and closure of tnr_l2
=================================

``tnr_l2`` is the RTL of ``tnr`` built at LANES = 2 (``make ... DESIGN=tnr_l2``,
layout settings in flow/tnr_l2.tcl). It uses the same layout scripts as
``tnr``. Only the lane channel, the tile path's east edge and the outline
differ.

1 Outline
=========

The first placement (run place-l2-sizing) sized the outline from the
scan-mapped netlist at 52%, which gave 219.51 x 146.34 um. Placement
repair then added 329 um2 of buffers, and the placed design stood at
53.27%. The outline was scaled by the square root of the ratio, to 541 rows
of 4,078 sites, and placed again at 51.81% (run place-l2-freeze). That
outline was fixed at the RTL freeze of ``tnr_l2``. The RTL that builds the
tap window's split at two lanes again (commit b43d97d) places at 51.71% in
it (run place-l2-split). The figures are listed below beside those of
``tnr``.

============================== ===================== =====================
Item                           tnr                   tnr_l2
============================== ===================== =====================
rows x sites                   514 x 3,875           541 x 4,078
outline                        211.41 x 140.94 um    222.37 x 148.23 um
notch                          84.56 x 63.45 um      88.94 x 66.69 um
bounding box (die_area_um2)    29,796.1 um2          32,962.2 um2
notched core                   23,674.1 um2          26,235.1 um2
scan-mapped cells              7,019.0 um2           8,236.2 um2
placed cells                   7,342.0 um2           8,549.3 um2
placed utilization             52.20 %               51.71 %
lane channel                   45 um                 56 um
tile path east edge            100 um                111 um
============================== ===================== =====================

The bounding box is the goal on ``die_area_um2`` in signoff/tnr_l2.toml
(at most 32,963 um2), as review finding DR-15 asks. The ``tnr`` column
gives its frozen outline with the placement of its current RTL (run
signoff-tnr-dr16, runs/dr16_relayout.rst), which grew from 51.91% to 52.20%
when the RTL change of commit 2387132 moved the whole placement.

2 Floorplan
===========

The topology is that of ``tnr``. The ten tile banks stand in two columns of
five, the west column mirrored, with the channel between them widened by
11 um for the second lane and the wider tap fetch. The store SRAMs keep
their place under the notch's south inner edge with a 10 um channel, and
the pins keep their edges. Each rail has 10 bump sites inside the outline
(7 and 8 in ``tnr``). The power straps take 22.2% of the M6 tracks and
19.6% of M7 (``2_pdn.rpt``). The macro places are listed below.

============================== ====== ========== ==========
Macro                          Orient x (um)     y (um)
============================== ====== ========== ==========
cur_bank[0], cur_bank[1]       MY, R0 19.440,    30.240
                                      92.448
luma_bank[0], luma_bank[1]     MY, R0 same       54.000
luma_bank[2], luma_bank[3]     MY, R0 same       77.760
chroma_bank[0], chroma_bank[1] MY, R0 same       101.520
chroma_bank[2], chroma_bank[3] MY, R0 same       125.280
corr_ram[0], corr_ram[1]       MY, R0 155.952,   36.720
                                      183.168
============================== ====== ========== ==========

The placed picture is runs/placed_l2.png and the routed one
runs/final_l2.png. The region densities of the placed design (run
place-l2-split, ``make picture DESIGN=tnr_l2``) are listed below, with the
final layout's beside them.

================== ======================= ========= =========
Region             Box (um)                Placed    Final
================== ======================= ========= =========
register strip     1.1 30.2 19.4 147.2     14.6%     17.1%
lane channel       36.2 30.2 92.4 147.2    50.3%     54.0%
south strip        1.1 1.1 109.2 30.2      50.6%     56.8%
fit strip          109.2 1.1 132.4 147.2   40.8%     42.7%
store channel      172.7 36.7 183.2 80.5   55.4%     64.9%
under the notch    132.4 1.1 221.3 36.7    53.0%     56.0%
beside the store   132.4 36.7 156.0 80.5   60.4%     65.4%
east of store      199.9 36.7 221.3 80.5   1.1%      1.1%
================== ======================= ========= =========

No 10 um bin of the placed design passes 80%, and its route estimate
leaves no gcell edge over its adjusted capacity, so its congestion map
has no entry to show. No picture of it was made. The placement's static
IR estimate (activity 0.2, ideal clocks) reads 2.77% on VDD and 2.94% on
VSS, against 1.54% and 1.84% at sign-off.

3 Closure
=========

The clock tree, routing, ECO and final stages ran as they do for ``tnr``,
with no setting of their own. Each stage's slack with propagated clocks
(the flow's own extraction after routing) is listed below in ps.

==================== ============ ============ ============
Stage                Setup SS     Hold SS      Hold FF
==================== ============ ============ ============
clock tree           +26.3        +21.3        +5.2
global route         +6.4         -0.3         -21.1
routed, repaired     +29.6        +19.0        +4.7
final                +29.6        +19.0        +4.7
==================== ============ ============ ============

The global route's figures are from before its repair. The router left
0 markers, 0 pin markers at the notch and 0 antenna nets, and the ECO
stage found no endpoint under zero slack, so it changed nothing.

Sign-off of the working tree of commit b43d97d with the extra bench
(run signoff-l2-split) ended in SIGNOFF PASS with 28 checks passed:

.. code-block:: text

   figures: bench_lane_util_pct=99.57 bench_frame_4k_us=6446.5 bench_large_lane_util_pct=98.05
            synth_cells=53535 die_area_um2=32962 core_area_um2=32166 cell_area_um2=9108.9
            wire_length_um=3.8586e+05 power_mw=39.21 setup_slack_ns=0.038859 hold_slack_ns=0.004007
   SIGNOFF PASS tnr_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The build without the split at two lanes (commit 2387132, run
signoff-l2-first) had also passed, with setup +32.3 ps at SS and hold
+3.6 ps at FF.

4 Path classes
==============

The worst slack of each path class of the final layout
(``make path-classes DESIGN=tnr_l2``, the flow's extraction, one corner a
session) is listed below in ps. No path runs from an SRAM to an output
port.

======================== ========= ========= ========= =========
Class                    SS setup  SS hold   FF setup  FF hold
======================== ========= ========= ========= =========
input to register        42.9      37.2      266.5     9.3
register to output       199.8     55.9      322.3     25.2
register to register     29.6      19.0      464.6     5.6
register to clock gate   52.6      87.8      476.5     37.9
input to clock gate      133.7     28.4      310.1     11.2
register to SRAM         70.1      53.7      463.1     4.7
SRAM to register         452.8     103.3     584.7     134.1
======================== ========= ========= ========= =========

Hold repair placed 4,405 cells, 435 of them behind 217 of the 281 input
ports. The cause is that of ``tnr`` (runs/port_paths.rst): the budgets
count from the mean register arrival with a minimum external delay of
zero, and the derates act on about 180 ps of tree at FF with no
common-path credit.

5 Not checked
=============

The SRAM timing, the power and the IR drop rest on the kit's typical-only
SRAM views and are estimates. Nothing was changed in the layout scripts
for ``tnr_l2``, so no stage was tried in another form.
