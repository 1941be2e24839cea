..  --------------------------------------------------------------------
..  power_1_4.rst: power of release 1.4, before and after the SRAM gates
..  --------------------------------------------------------------------

==========================
Power of release 1.4
==========================

1 Runs
======

Release 1.2 drew 40.6 mW (``tnr``) and 38.9 mW (``tnr_l2``) on the
locked workload at the typical corner, against the goals of release 1.4
of at most 34 mW and 35 mW on the same whole run. Most of it was SRAM
clock power: every macro clock pin takes about 2.7 pJ a rising edge, and
the two store SRAMs ran on the ungated core clock for the whole run and
the ten tile banks on the tap fetch's unit gate for the whole warp. Release
1.4 puts a clock gate of its own in front of each macro (specification
section 11.5), and the figures below compare the layouts before and after
that change.

The runs were these. All power figures are sign-off's power check on the
final netlist with extracted wires, at TT, and rest on the typical-only
SRAM views and on the 20 mW of macro power that the specification
assumes, so they are estimates.

=========================== ======================================================
Run                         What
=========================== ======================================================
power-1.4-before-tnr,       the RTL of commit 6e978c6 (the 1.3 register map in the
power-1.4-before-tnr_l2     source, no SRAM gates) laid out by the flow of release
                            1.2 in a clean clone, ``make final`` at six threads,
                            then ``signoff run --only power,ir``
warp-1.4-before-tnr,        the same layouts with ``signoff run --only power`` on
warp-1.4-before-tnr_l2      the study configurations signoff/study/tnr_warp.toml and
                            tnr_l2_warp.toml
signoff-1.4-tnr,            ``make signoff`` in clean clones of commit 8a70396, with
signoff-1.4-tnr_l2          the SRAM gates (runs/release_1_4.rst)
warp-1.4-after-tnr,         the study configurations on the layouts of
warp-1.4-after-tnr_l2       signoff-1.4-tnr and signoff-1.4-tnr_l2
=========================== ======================================================

The study configurations include the design's own configuration and add a
window to the power check. The workload's fit ends near 200,300 ns and its
last write beat lands near 249,500 ns (``tnr``) and 225,000 ns
(``tnr_l2``), so the windows from 201,000 ns to 249,000 ns and to
224,500 ns hold warp alone. In a 4K frame the warp is 99% of the time, so
the window's power is an estimate of the product's steady state. It is no
goal of the specification. The tables were written by flow/power_table.py
from each run's report.json, power/instances.tsv and activity table.

2 Power by group
================

The groups of sign-off's power check are listed below, in mW. The macro
group holds the Liberty power of the twelve macros and the assumed
20 mW (10 x 1.5 mW + 2 x 2.5 mW). In every run the Liberty power of the
macros and the assumed power add up to macro_power_mw to the last digit
(for example 12.32 + 20.0 = 32.32 mW in power-1.4-before-tnr), so the
assumed power is in power_mw.

================ ======== ======== ======== ======== ======== ======== ========
Group            tnr      tnr      tnr      tnr      tnr_l2   tnr_l2   tnr_l2
                 before   after    warp     warp     before   after    warp
                                   before   after                      before
================ ======== ======== ======== ======== ======== ======== ========
power_mw         40.53    31.94    61.24    31.37    38.82    32.84    66.55
macro            32.32    23.50    53.87    24.02    29.97    23.71    53.90
clock            1.69     1.96     2.71     2.70     1.71     2.00     3.42
sequential       2.32     2.31     2.24     2.23     2.49     2.48     3.75
combinational    4.21     4.18     2.42     2.42     4.64     4.64     5.48
leakage          1.62     1.62     1.62     1.62     1.63     1.63     1.63
================ ======== ======== ======== ======== ======== ======== ========

The warp window of ``tnr_l2`` after the change (run warp-1.4-after-tnr_l2)
reads 39.63 mW, of which 26.51 mW is macro power, 3.77 mW clock, 3.67 mW
sequential, 5.68 mW combinational and 1.64 mW leakage. The groups overlap:
leakage is also counted in the macro, clock, sequential and combinational
groups, so these do not add up to power_mw.

On the goals, ``tnr`` falls by 8.59 mW to 31.94 mW (goal 34 mW) and
``tnr_l2`` by 5.98 mW to 32.84 mW (goal 35 mW). The plan expected 32.7
and 33.5 mW. The stores save more than it expected, because a store SRAM
is accessed on 27% (``tnr``) and 30% (``tnr_l2``) of the run's cycles,
not on half of the fit's. In the
warp window the power falls from 61.2 to 31.4 mW (``tnr``) and from
66.6 to 39.6 mW (``tnr_l2``). The clock group grows by 0.27 and 0.29 mW
over the whole run. The clock gates' own power rises by 0.02 mW (0.118 to
0.136 mW in ``tnr``), and the rest of the rise was not broken down.

3 Power by macro
================

Each macro's clock edges, accesses and writes in the workload run, with
its Liberty internal power, are listed below for ``tnr``. An access is a
cycle with the chip enable high. Each macro's Liberty leakage is 0.129 mW
before and after.

================ ========= ======= ========= ========= ======== ========
Macro            Accesses  Writes  Edges     Edges     mW       mW
                                   before    after     before   after
================ ========= ======= ========= ========= ======== ========
corr_ram[0]         67,079     256   249,531    67,079    2.697    0.730
corr_ram[1]         67,137     256   249,531    67,137    2.697    0.731
chroma_bank[0]       2,408     867    49,748     2,408    0.537    0.026
chroma_bank[1]       2,391     867    49,748     2,391    0.537    0.026
chroma_bank[2]       2,322     835    49,748     2,322    0.537    0.025
chroma_bank[3]       2,289     831    49,748     2,289    0.537    0.025
cur_bank[0]          8,192   4,096    49,748     8,192    0.537    0.089
cur_bank[1]          8,192   4,096    49,748     8,192    0.537    0.089
luma_bank[0]         4,826   1,656    49,748     4,826    0.537    0.053
luma_bank[1]         4,820   1,656    49,748     4,820    0.537    0.052
luma_bank[2]         4,581   1,583    49,748     4,581    0.537    0.050
luma_bank[3]         4,555   1,579    49,748     4,555    0.537    0.050
================ ========= ======= ========= ========= ======== ========

The same for ``tnr_l2``:

================ ========= ======= ========= ========= ======== ========
Macro            Accesses  Writes  Edges     Edges     mW       mW
                                   before    after     before   after
================ ========= ======= ========= ========= ======== ========
corr_ram[0]         67,079     256   225,012    67,079    2.698    0.809
corr_ram[1]         67,137     256   225,012    67,137    2.698    0.810
chroma_bank[0]       2,407     867    25,230     2,407    0.302    0.029
chroma_bank[1]       2,388     867    25,230     2,388    0.302    0.029
chroma_bank[2]       2,321     835    25,230     2,321    0.302    0.028
chroma_bank[3]       2,288     831    25,230     2,288    0.302    0.028
cur_bank[0]          8,192   4,096    25,230     8,192    0.302    0.098
cur_bank[1]          8,192   4,096    25,230     8,192    0.302    0.098
luma_bank[0]         4,845   1,656    25,230     4,845    0.302    0.058
luma_bank[1]         4,845   1,656    25,230     4,845    0.302    0.058
luma_bank[2]         4,589   1,583    25,230     4,589    0.302    0.055
luma_bank[3]         4,556   1,579    25,230     4,556    0.302    0.055
================ ========= ======= ========= ========= ======== ========

After the change each macro is clocked on exactly its accesses, which is
the rule that the wrappers' assertions hold. The internal power per rising
edge is 2.70 pJ before and after (2.697 mW over 249,531 edges in
249.5 us, and 0.730 mW over 67,079 edges), so the macro's internal power
follows its clock alone, and its reads and writes add nothing in its
Liberty.

4 Timing of the gates
=====================

The figures below come from ``make gate-report`` on the final databases
(the layouts of runs signoff-1.4-tnr and signoff-1.4-tnr_l2, whose DEF
checksums equal those of the release record) and, for before, on the
layouts of power-1.4-before-tnr and power-1.4-before-tnr_l2. They are the
flow's own extraction and timer, in ps. Setup is at SS, hold at FF, and
hold cells are counted by the class of the worst hold path through each.

==================================== ======== ======== ======== ========
Figure                               tnr      tnr      tnr_l2   tnr_l2
                                     before   after    before   after
==================================== ======== ======== ======== ========
setup WNS, final stage               +32.1    +28.1    +28.3    +31.3
hold WNS, final stage                +6.1     +6.7     +7.5     +6.2
tile bank inputs, setup              66.7     72.8     57.9     50.0
tile bank gate enables, setup        n/a      88.7     n/a      61.9
store inputs, setup                  287.3    230.4    183.4    192.2
store gate enables, setup            n/a      160.9    n/a      124.8
register to tile bank, hold          17.4     15.6     15.2     17.4
register to store, hold              22.5     20.9     19.0     32.6
gate enables, hold (banks, store)    n/a      110.7,   n/a      107.5,
                                              114.9             124.0
macro clock pin slew at SS           26.1 to  32.3 to  36.1 to  32.3 to
                                     36.6     33.3     63.7     33.0
macro clock pin slew at TT           18.6 to  21.5 to  24.8 to  21.5 to
                                     25.2     22.5     42.3     22.3
driver delay at SS (leaf copy        35.2 to  34.4 to  47.6 to  34.2 to
before, gate after)                  54.2     37.0     73.9     37.2
hold cells, all                      2,651    2,676    3,243    3,180
hold cells, register to tile bank    154      222      591      498
hold cells, register to store        11       70       92       0
register file, worst hold at FF      10.7     10.7     10.4     10.2
==================================== ======== ======== ======== ========

The worst gate enable leaves 88.7 ps (``tnr``) and 61.9 ps (``tnr_l2``)
of setup, above the 43 and 21 ps that the plan derived from the worst
register-to-SRAM class, because the chip enable is not on the worst path
into an SRAM: the addresses and write data are. No enable had to come from
an earlier stage, so ``clock_enable`` is the exact access in every unit.
The macro pin's slew at SS is 32 to 33 ps in both designs, under the
macros' 227 ps table limit and sign-off's clock pin bar, and the gate's
delay there is 34 to 37 ps.

The tree step first feeds each gate's leaf copy where the macro pin's
latency comes nearest its leaf registers'. At the leaf's own feed the
macro pins were 25 to 49 ps late, which is the gate's delay, and one level
up (two for the store SRAMs of ``tnr``) put every macro pin within 20 ps
of its leaf. The raise loop then moved fewer tile banks than in release
1.2, because their inputs had less setup slack at that place, which is
where the extra tile bank hold cells of ``tnr`` come from. Over the
whole block the hold cells changed by +25 and -63. A first run of the step
let two current-tile copies climb onto the output of the tap fetch's own
ICGx1 gate, whose delay then rose from 29 to 86 ps with the load. The tap
fetch branch came about 57 ps late, which took 3,404 hold cells and broke
the flow's port skew item at 57.3 ps. Copies are since fed only from nets
that a tree buffer drives.

5 The logic's share
===================

The logic's power by kind of cell and by unit, from power/instances.tsv of
signoff-1.4-tnr, is listed below in mW, largest first. Fill and tap cells
draw nothing in the table and are left out.

================================= ======= ======== =========
Kind of cell                      Cells   Total    Leakage
================================= ======= ======== =========
buffers, inverters, delay cells   15,592  3.178    0.0158
logic gates                       28,659  2.823    0.0321
flip-flops and latches            7,546   2.307    0.0217
clock gates                       382     0.136    0.0011
================================= ======= ======== =========

================================= ======= ======== =========
Unit                              Cells   Total    Leakage
================================= ======= ======== =========
``u_scorer``                      12,080  3.114    0.0132
top level (tree, repair, ports)   9,856   2.723    0.0138
``u_hyp_gen``                     6,974   1.533    0.0093
``u_tap_fetch``                   12,484  0.661    0.0168
``u_tile_fetch``                  5,864   0.216    0.0088
``u_corr_store``                  252     0.070    0.0004
others                            4,669   0.127    0.0084
================================= ======= ======== =========

The scorer and the generator draw most of the logic's power, because they
work on every cycle of the fit, which is 80% of the workload, and the
clock tree, the repair buffers and the port buffers come next.

Leakage. Of the 1.62 mW of leakage, 1.55 mW is the macros' (12 x 0.129 mW)
and the logic's is 0.071 mW in ``tnr`` and 0.087 mW in ``tnr_l2``, at TT,
where the goal is judged. Moving LVT cells with setup slack to spare to
RVT would save a part of that 0.07 to 0.09 mW, at most 0.3% of power_mw,
against 2.1 mW of margin to the goals, and would cost a timing closure of
both designs. It was not done. Every cell stays LVT, with no SLVT.

Register enables. Synthesis puts a clock gate on every register enable of
4 to 16 bits. In ``tnr`` 362 gates hold 4,949 of the 4,994 register bits
that have an enable, and the 45 left are in sets of fewer than four bits.
In ``tnr_l2`` 405 gates hold 5,579 bits and 49 are left. No register group
with an enable and no gate is large enough to matter, so no gate was added
in the RTL. The other registers (2,446 and 2,443 bits) have no enable,
and capture on every edge of their unit's clock.

6 Not checked
=============

* Every power figure rests on the typical-only SRAM views and on the
  assumed 20 mW of macro power, which the limits give and which does not
  depend on activity. The macros' read and write energy is not in their
  Liberty at all.
* The activity comes from a run without cell delays, so glitch power is
  left out, as sign-off notes.
* The before layouts were built at six threads and the after layouts at
  eight, so cell placement differs beyond the gates. The before figures
  compare with release 1.2's 40.58 and 38.91 mW (runs signoff-1.2-tnr and
  signoff-1.2-tnr_l2) within 0.1 mW.
* The warp windows were placed from the workload's printed cycle counts,
  not from a figure that the run prints, so their edges are estimates
  within a few hundred cycles.
* No power was measured at SS or FF, where leakage is about seven times
  that at TT.
