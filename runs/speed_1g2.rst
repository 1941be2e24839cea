..  --------------------------------------------------------------------
..  speed_1g2.rst: trial and closure of tnr_1g2 at 1.2 GHz
..  --------------------------------------------------------------------

==============================
tnr_1g2 at 1.2 GHz
==============================

1 Runs
======

``tnr_1g2`` is ``tnr`` at one lane, closed with clk at 0.833 ns and
cfg_clk at 1.666 ns on the outline, pins and power grid of ``tnr``
(specification section 16). The port budgets keep their values in ns, so
the time left inside falls with the period, and a stage has about 645 ps
of logic and wire at SS against 805 ps at 1.0 GHz. The runs that decided
something are listed below. Placed figures are at SS with ideal clocks and
estimated wires. Final figures are the flow's own extraction
(``make path-classes``, ``make endpoint-bands``) unless a sign-off run is
named.

=========================== ==========================================================
Run                         What
=========================== ==========================================================
trial-1g2                   the RTL of release 1.4 synthesized and placed at 0.833 ns,
                            LVT only, scan flops, clock gates, OCV and uncertainty in;
                            ``make DESIGN=tnr_1g2 VT_FLAVORS=LVT place`` at commit
                            204d42c with the RTL of 0a66bc1, seven threads (the same
                            placed DEF came out twice)
trial-1g2-final             the same design taken on to the final layout, LVT only,
                            and ``signoff run --only slack,clocks,electrical,sdc,power``
nortl-1g2                   the RTL of release 1.4 with the SLVT steps of the flow,
                            a whole ``signoff run`` in a working tree, which passed
                            every check but its record (setup +4.2 ps against
                            +19.4 ps with the slices, hold +6.9 ps, power
                            34.70 mW)
signoff-1.5-tnr_1g2         ``make signoff DESIGN=tnr_1g2`` with the port slices and
                            the SLVT steps, from a clean clone of commit b2f8594 at
                            eight threads (runs/release_1_5.rst); a working tree of
                            the same sources gave the same DEF, GDS and figures
=========================== ==========================================================

2 Trial
=======

The failing endpoints of trial-1g2 are listed below by unit, path class
and band of setup slack at SS, with the worst endpoint of each row. The
clock is missed by 74.6 ps at worst and by 9.93 ns in all, on 461
endpoints, none of them by more than 100 ps.

================ ===================== ======== ========= ======= ======= ===================================================
Unit             Class                 0 to -50 -50 to    below   worst   Worst endpoint
                                                -100      -100    ps
================ ===================== ======== ========= ======= ======= ===================================================
u_scorer         register to register  228      5         0       -55.3   ``error_x[49]``, residual product
u_tap_fetch      register to register  114      0         0       -49.8   ``lane[0].u_lane.u_divide.s3_reciprocal[1]``
u_tile_fetch     register to register  39       0         0       -42.1   ``u_corners.product[50]``, corner projection
u_hyp_gen        register to register  36       0         0       -31.7   ``product[41]``, shared multiplier
u_tap_fetch      register to SRAM      31       0         0       -28.8   ``luma_bank[1]`` ``addr_in[1]``, read address
u_write_out      input to register     2        2         0       -74.6   ``outstanding[5]``, from ``m_axi_wr_awready``
u_tile_fetch     input to register     2        1         0       -50.3   ``ar_valid``, from ``m_axi_rd_rvalid``
u_write_out      register to register  1        0         0       -2.4    ``row_address[31]``
================ ===================== ======== ========= ======= ======= ===================================================

Input to clock gate, the cfg_clk endpoints and the rst_n endpoints have no
failing endpoint at SS. Their worst slacks and those of the other port
groups are listed below, with the port paths by AXI4 channel.

=============== ================ ============= =============================================
Group           Input to         Input to      Worst path
                register ps      gate ps
=============== ================ ============= =============================================
AXI4 read AR    -11.3            +96.7         ``m_axi_rd_arready`` to ``ar_valid``
AXI4 read R     -50.3            +130.8        ``m_axi_rd_rvalid`` to ``ar_valid``
AXI4 write AW   -74.6            +165.5        ``m_axi_wr_awready`` to ``outstanding[5]``
AXI4 write W    +14.3            +164.5        ``m_axi_wr_wready`` to ``aw_ahead[2]``
AXI4 write B    +286.4           none          ``m_axi_wr_bvalid`` to ``b_valid``
link            +233.8           +291.8        ``corr_valid`` to ``corr_ready``
AXI4-Lite       +488.2           +550.4        ``s_axil_wvalid`` to ``s_axil_wready`` (cfg_clk)
rst_n           +52.2            none          ``rst_n`` to ``u_write_out.w_valid``
cfg_rst_n       +937.9           none          ``cfg_rst_n`` to ``u_regs.clear_mask[5]``
scan_in         +193.6           none          ``scan_in[9]`` to a chain's first flop
=============== ================ ============= =============================================

The tile bank inputs by branch are listed below, setup at SS and hold at
FF with ideal clocks.

============== ========== ========= ===========================================
Branch         Setup ps   Hold ps   Worst setup path
============== ========== ========= ===========================================
read address   -28.8      -2.2      ``u_window.skid_group[9]`` to ``addr_in``
fill address   +342.4     +9.3      ``u_tile_fetch.wr_buffer`` to ``addr_in``
fill data      +206.2     +1.5      ``u_tile_fetch.write_row[0]`` to ``wd_in``
write enable   +252.0     +22.9     ``u_tile_fetch.write_row[0]`` to ``we_in``
chip enable    +21.4      +9.4      ``u_window.skid_group[9]`` to ``ce_in``
============== ========== ========= ===========================================

Placed utilization was 55.00% (54.36% without the spare cells), and the
global route estimate of the density report found no gcell edge over its
capacity. The density map is runs/placed_1g2_trial.png. Taken on to the
final layout in LVT (trial-1g2-final), the design missed by 32.0 ps in the
flow and 21.0 ps in sign-off, on 236 endpoints, all in the four arithmetic
units, while every port group met after the flow's repair (AXI4 read R
+20.0 ps, write W +29.6 ps, rst_n +16.3 ps).

3 Decisions
===========

Each class got the decision below. The cut that the plan held ready for a
stage was kept for one that SLVT could not close, and none needed it.

====================================== ===================================================
Class                                  Decision
====================================== ===================================================
scorer, divider, corner projection,    SLVT by the swap steps: each misses by at most
generator multiplier                   55 ps, under the 15 to 20% that SLVT gives a
                                       645 ps stage. No RTL cut, so the generator's
                                       cycles per hypothesis stay the same
tile bank read address and chip enable SLVT, and the tree move that clocks a bank's gate
                                       later where its inputs still miss
fill address, fill data, write enable  none: over 200 ps of setup at placement, so they
                                       are not cut, and hold repair pads them
AXI4 AR, R and AW inputs               register slices (RTL, grade 1): the AW path is a
                                       carry chain of 395 ps from ``awready`` that the
                                       swap step could not move (it stayed at -56.0 ps
                                       through eight rounds after the tree)
AXI4 W, B, link, AXI4-Lite             none: they meet at placement
rst_n                                  its own far branches on M5 to M7, no register
scan_in                                each chain starts beside its pin
cfg_clk endpoints                      none: over 900 ps to spare
====================================== ===================================================

4 RTL change
============

The only RTL change is a two-entry register slice on the AR, R and AW
channels, behind the design parameter SPEED_GRADE (specification section
16). At grade 0 the RTL elaborates that of release 1.4, and ``tnr`` and
``tnr_l2`` synthesize to the same netlists byte for byte. A slice's
outputs come from flops and its loads are registered conditions, so a
port input reaches only mux selects and D pins. In the synthesized netlist
of grade 0, ``m_axi_rd_arready``, ``m_axi_rd_rvalid`` and
``m_axi_wr_awready`` reach the enables of 6, 11 and 11 clock gates, and at
grade 1 none, which the placed report shows as "none" in the gate column.
The figures before and after are listed below.

=================================== ============== ==============
Figure                              Grade 0        Grade 1
=================================== ============== ==============
AR input at placement               -11.3 ps       +50.7 ps
R input at placement                -50.3 ps       +149.0 ps
AW input at placement               -74.6 ps       +56.8 ps
synthesized cells at 0.833 ns       48,633         51,548
slice cells (R, AR, AW)             none           533, 198, 164
read round trip                     150 + 0        150 + 2 cycles
workload fit cycles                 199,073        199,074
generator cycles a hypothesis       620.9          620.9
lane use, workload                  99.91%         99.91%
lane use at 182 cycles (extra run)  99.98%         99.98%
=================================== ============== ==============

Synthesis sized the untouched units differently at grade 1 (the scorer
grew by 1,209 cells), which is most of the difference in cells. The
generator needs 620.9 cycles of its own for each solved hypothesis
(658 draws for 256 hypotheses, about 241 cycles a draw) against the
scorer's 512 cycles a pass, so the fit is set by the generator at both
grades (``make test-fixed-latency`` prints the figure). The R slice raises
RREADY from its own flop, so the port takes up to two beats ahead of the
unit's buffer. The extra bench's read_hold run allows exactly those two
beats at grade 1, and the specification's section 6.8 says so.

5 Closure
=========

The SLVT swap after placement moved 117 cells (cap 10%) and the one after
the tree 2,411 (cap 15%), before timing repair. The tree move that clocks
a bank's gate later was tried on the one bank whose inputs still missed
10 ps after the tree, and its guard undid the step, because the hold at FF
of that bank's read address would have fallen to 2.6 ps. The read
address then closed with SLVT and repair. The final figures of
signoff-1.5-tnr_1g2 by class are listed below, from the flow's own
extraction at SS (setup) and FF (hold).

===================== =========== ========== ===========================================
Class                 Setup ps    Hold ps    Worst setup endpoint
===================== =========== ========== ===========================================
input to register     +31.6       +11.1      ``u_write_out.aw_ahead[2]``
register to output    +32.7       +20.7      ``scan_out[8]``
register to register  +12.8       +8.2       ``lane[0].u_lane.u_divide.out_x[1]``
register to gate      +47.4       +55.5      ``u_tile_fetch`` gate enable
input to gate         +94.8       +17.0      ``u_write_out`` gate enable
register to SRAM      +39.3       +12.8      ``chroma_bank[2]`` ``addr_in[1]``
SRAM to register      +344.4      +171.8     ``u_window.entry_data[308]``
===================== =========== ========== ===========================================

The ports, reset and scan inputs at the final layout are listed below.

=============== ============ ============ =============================================
Group           Setup ps     Hold ps      Note
=============== ============ ============ =============================================
AXI4 read AR    +37.9        +29.8        input into the slice's output register
AXI4 read R     +63.2        +24.5        input into the slice
AXI4 write AW   +35.7        +27.8        input into the slice's output register
AXI4 write W    +31.6        +22.9        ``wready`` to ``aw_ahead[2]``
AXI4 write B    +136.0       +29.8
link            +140.0       +25.4
AXI4-Lite       +249.8       +11.1        cfg_clk
rst_n           +43.7        +19.0        into the port registers, no register between
scan_in         +47.0        +19.6        chains start 2.5 to 26.5 um from their pin
=============== ============ ============ =============================================

The distribution of ``rst_n`` is its port buffer, the gates that combine
it with each unit's reset, and the buffers that repair put on them. Its
one branch over 50 um (about 100 um, from the west edge to the write-out
and its AW slice) was routed on M5 to M7. Of the eleven hold cells on the
distribution, nine stand within 13 um of the pin, on the near branches,
and two hold buffers stand about 120 um away, in front of port registers
of the write-out, against the plan's rule of hold cells on the near
branches only. The setup of ``rst_n`` keeps 43.7 ps with them.

The tile bank inputs by branch at the final layout are listed below.

============== ========== =========
Branch         Setup ps   Hold ps
============== ========== =========
read address   +39.3      +37.7
fill address   +142.7     +20.2
fill data      +155.9     +12.8
write enable   +232.3     +25.6
chip enable    +55.0      +28.9
============== ========== =========

The SRAM gate enables keep at least 57.8 ps (tile banks) and 90.4 ps
(store) of setup at SS and 72.7 ps of hold at FF. Every macro is clocked
through its own wrapper's gate, with a clock pin slew of 32.3 to 33.8 ps at
SS and 21.6 to 22.9 ps at TT. No superset enable was needed, so every
wrapper keeps its exact enable and the assertion of release 1.4.

6 Threshold voltage and hold cells
==================================

The SLVT share by unit at the final layout (``make vt-mix``) is listed
below. Cells that the flow added at the top count under their name's
prefix (rebuffer, hold, clkbuf).

================ ========== ========== ========
Unit             Cells      SLVT       Share
================ ========== ========== ========
u_scorer         15,938     1,052      6.6%
u_tap_fetch      14,133     396        2.8%
u_tile_fetch     7,418      284        3.8%
u_hyp_gen        7,475      61         0.8%
u_write_out      1,557      22         1.4%
rebuffer         3,957      32         0.8%
top              916        11         1.2%
input buffers    212        1          0.5%
all others       9,353      0          0%
total            60,959     1,859      3.0%
================ ========== ========== ========

The repair after the tree took back some of the 2,411 cells of the swap
step when it resized them, since SLVT is barred from repair. The hold
cells by the class of the worst hold path through them are listed below,
against ``tnr`` of release 1.4 built from the head.

================================ ============= =========
Class                            ``tnr_1g2``   ``tnr``
================================ ============= =========
register to register (clk)       1,127         726
register to scan input           543           408
register to SRAM                 524           292
register cfg_clk to register clk 403           604
input to register (clk)          361           429
input to register (cfg_clk)      85            113
register clk to register cfg_clk 65            37
others                           68            67
total                            3,176         2,676
================================ ============= =========

The faster cells shorten hold paths at FF, most of all into the SRAMs and
between registers. The register file keeps 10.4 ps of hold at FF against
its reserve of 10 ps.

7 Power, IR drop and utilization
================================

The power of signoff-1.5-tnr_1g2 on the whole workload run at 0.833 ns
at TT is listed below by group, in mW, beside that of ``tnr`` in run
signoff-1.4-tnr (runs/power_1_4.rst). The workload takes 208,110 ns at
1.2 GHz against about 249,800 ns at 1.0 GHz, with the same cycles, so the
switching power scales by about 1.2.

================ =============== ============== =============
Group            ``tnr_1g2``     ``tnr``        Ratio
================ =============== ============== =============
power_mw         36.21           31.94          1.13
macro            23.89           23.50          1.02
clock            2.48            1.96           1.27
sequential       3.62            2.31           1.57
combinational    6.22            4.18           1.49
leakage          1.65            1.62           1.02
================ =============== ============== =============

The macro group holds the 20 mW that the specification assumes and 3.89 mW
of the macros' Liberty power (3.50 mW in ``tnr``). Each macro sees the
same clock edges as in ``tnr``, since each is clocked on its accesses
alone, and its internal power rises with the clock by 1.2, as listed
below for one macro of each kind.

==================== ========= ============= =============
Macro                Edges     ``tnr_1g2``   ``tnr``
                               mW            mW
==================== ========= ============= =============
corr_ram[0]          67,079    0.875         0.730
cur_bank[0]          8,192     0.106         0.089
luma_bank[0]         4,826     0.063         0.053
==================== ========= ============= =============

The logic draws 12.32 mW against 8.44 mW. Beyond the factor of 1.2, the
sequential group holds the slices' 442 more flops, 393 of them in the R
slice, whose entries and output register load on every cycle that they
are free, and the combinational group the larger arithmetic of the grade-1
synthesis and 500 more hold cells. The 1,859 SLVT cells add about
0.03 mW of leakage (1.65 against 1.62 mW). Power stays 1.79 mW under the goal of 38 mW.
The figures rest on the typical-only SRAM views and on the assumed macro
power, so they are estimates.

Sign-off's static IR drop is 1.66% (11.6 mV) against 1.48% in ``tnr``,
under the 3% per rail. Placed utilization is 57.00% (56.36% without the
spare cells) on the fixed core of 23,674.1 um2, inside the window of 57%
plus or minus 2 points, and 59.13% at the final layout with tree and
repair cells. The global route had no overflow, and the router left no
marker. Sign-off counted 60,959 placed cells, 51,536 synthesized, against
the ceiling of 112,000.

8 Not checked
=============

* The tap watch counts three cycles from the last forming of a group's word
  addresses. Counted from the projected-coordinate register, 102 of 49,152
  lanes of the workload took four, held one cycle behind a group whose bank
  needed two reads (the wait that section 11.4 of the specification
  allows). This is so at both grades and in release 1.4.
* The trial ran at placement only for the RTL of release 1.4. The table of
  the grade-1 RTL at placement is not a trial, since the SLVT step after
  placement had run.
* Two hold buffers of the ``rst_n`` distribution stand on its far branch,
  about 120 um from the pin, where the plan asks for hold cells on the
  near branches only (section 5). The hold repair places them, and the
  flow has no rule that keeps them near the pin.
* Figures that touch the SRAMs rest on their typical-only views.
