..  --------------------------------------------------------------------
..  eco_1_3.rst: the metal-only change of release 1.3
..  --------------------------------------------------------------------

==============================
Metal-only change, release 1.3
==============================

1 Change
========

Release 1.3 adds IRQ_MASK at 0x80 and HW_CONFIG REVISION to both designs
(interface section 4, specification section 15) as a change of metal and
vias only on the final layouts of release 1.2. The RTL change is
eco/rtl.patch and the testbench change eco/bench.patch. The ECO stage
(eco/eco.tcl, eco/splice_def.py, eco/eco_finish.tcl) runs on the rebuilt
1.2 final DEF after its checksum has matched runs/release_1_2.rst. The
figures below are from the working tree on CPUs 0 to 7 (runs eco-1.3-tnr
and eco-1.3-tnr_l2), unless a row names another run.

2 Cone difference
=================

eco/cones.py compares the next state of every register of the 1.2
synthesis with that of the patched copy's synthesis, on 256 random words
of every register output and input with ``scan_en`` held at 0. Both
designs gave the same list:

======================== ======= ==============================================
Register                 Change  Cause
======================== ======= ==============================================
u_regs.cfg_irq_mask      added   MASK
u_ctrl.irq               changed held low while MASK is 1
u_regs.write_error       changed SLVERR from 0x84 up, not from 0x80
u_regs.read_error        changed the same on reads
u_regs.s_axil_rdata[0]   changed MASK read at 0x80
u_regs.s_axil_rdata[8]   changed REVISION bit 0 read at 0x4C
======================== ======= ==============================================

Every other register (7,439 in ``tnr``, 8,070 in ``tnr_l2``) keeps its
next state. eco/map_spares.py then maps these cones onto spare cells and
existing nets, and checks the mapped 1.2 netlist against the patched
synthesis by the same signatures on 4,096 words (7,440 and 8,071 registers
equal). ``make check-eco-map`` runs it again and fails when the committed
map differs from its output.

3 Mapping
=========

The new logic is 34 gates and the MASK flop in ``tnr`` and 35 gates and
the flop in ``tnr_l2``, where the write error's next-state gate takes the
complement of the address bit and so needs one more inverter. Existing
signals are found in the 1.2 netlist by their signatures: the address and
strobe flops' outputs, ``write_do`` inverted, the register domain's reset
and its complement, and the D nets of the three changed data registers.
The address decodes are built from the flops' outputs, because the only
existing decode net lay 45 um away. A gate that drives a register is
placed by that register, others amid their inputs. A NAND2 or NOR2 may
take an OAI22 or AOI22 with two inputs on its group's tie, and an inverter
an XOR2 with one input tied high. The table for ``tnr`` is below, and both
tables with every connection are eco/tnr_map.tcl and eco/tnr_l2_map.tcl.
The distance is the longest from the cell to a pin that it connects.

================ ====== ================ ===== ===========
Function         Cell   Spare            Group Distance um
================ ====== ================ ===== ===========
aw_low01_n       NAND2  spare_g006_nand0 006   7.6
aw_low23_n       NAND2  spare_g006_nand1 006   10.0
aw_low4_zero     NOR2   spare_g006_nor0  006   2.6
aw_low_nonzero   NAND2  spare_g006_oai   006   9.2
aw_low_zero      INV    spare_g006_inv1  006   1.2
write_unmapped   NOR2   spare_g006_nor1  006   11.9
aw_mask_hit      NOR2   spare_g006_aoi   006   9.9
write_strb0      NOR2   spare_g007_nor0  007   14.5
mask_write_n     NAND2  spare_g007_nand0 007   11.7
mask_write       INV    spare_g007_inv0  007   0.2
mask_hold        AOI22  spare_g007_aoi   007   13.2
mask_hold_n      INV    spare_g007_inv1  007   2.6
mask_next        NOR2   spare_g005_nor0  005   24.8
ar_low01_n       NAND2  spare_g005_nand0 005   18.4
ar_low23_n       NAND2  spare_g007_nand1 007   20.7
ar_low4_zero     NOR2   spare_g005_nor1  005   22.2
ar_low_nonzero   NAND2  spare_g005_nand1 005   21.5
ar_low_zero      INV    spare_g005_inv1  005   0.3
read_unmapped    NOR2   spare_g007_nor1  007   22.5
ar_mask_hit      NOR2   spare_g005_aoi   005   20.7
mask_live        NOR2   spare_g007_oai   007   17.4
rdata0_hit_n     NAND2  spare_g005_oai   005   21.9
rdata0_old_n     INV    spare_g004_inv0  004   5.6
rdata0_next      NAND2  spare_g004_nand0 004   13.2
ar_low01_one     NOR2   spare_g008_nor0  008   29.8
ar_low23_zero    INV    spare_g007_xor   007   1.8
ar_high_one      NOR2   spare_g008_nor1  008   29.3
ar_hw_low_n      NAND2  spare_g008_nand0 008   12.3
ar_hw_high_n     NAND2  spare_g008_nand1 008   27.3
ar_hw_hit        NOR2   spare_g008_oai   008   2.1
rdata8_next_n    NOR2   spare_g008_aoi   008   22.0
rdata8_next      INV    spare_g006_inv0  006   23.0
irq_held_n       NAND2  spare_g004_nand1 004   26.4
irq_next         INV    spare_g004_inv1  004   7.9
MASK register    SDFHx1 spare_g006_flop  006   
================ ====== ================ ===== ===========

The MASK flop takes its next state from its own recirculating mux
(``mask_hold``), selected by a write of 0x80 with WSTRB[0], and a reset
term (``mask_next``). It is clocked from the ungated ``cfg_clk`` leaf of
its chain neighbours (``clknet_leaf_7_cfg_clk`` in ``tnr``,
``clknet_leaf_6_cfg_clk`` in ``tnr_l2``), which the specification allows
beside ``regs_clk``. It joins chain 6 between ``u_regs.core_reset_tail``
and ``u_regs.s_axil_arready`` (``tnr``) or ``u_regs.read_error`` and
``u_regs.aw_full`` (``tnr_l2``), both on that leaf, and the chain grows
from 486 to 487 flops.

The spares used and left were these:

=========== ==================== =============================== =========================
Design      Used                 Groups used                     Complete groups left
=========== ==================== =============================== =========================
``tnr``     35 cells             004, 005, 006, 007, 008         101 of 106
``tnr_l2``  36 cells             005 to 009, 043, 067            114 of 121
=========== ==================== =============================== =========================

On the groups left, the floorplan check reports a worst reach of 40.9 um
(``tnr``) and 40.7 um (``tnr_l2``) and 16 and 23 of the 36 register words
short of a further change of their size. The bars of 30 um and no word
short stay held on the 1.2 layouts only.

4 Nets and wiring
=================

The stage moves 112 pins in ``tnr`` and creates 35 nets. The nets that it
cuts are the irq flop's D net, the input of the write and read response
gates that carried the top address bit, the D nets of read data bits 0 and
8, the tie nets of the used groups and the scan link between the two chain
neighbours. The nets that gain loads are the address and strobe flops'
outputs, the data bit 0 flop's output, ``write_do`` inverted, the register
domain's reset nets, the scan enable at the leaf and the clock leaf.

Routing is done in a scratch copy of the database. Every existing wire is
held there as fixed metal of its own net, and only the new connections
are routed, on M2 to M4 with the pins reached from M1. A touched net whose
wire lies wholly on M1 to M4 with vias V1 to V3 is routed again whole. A
touched net with any shape from V4 up keeps its wire, loses only the vias
that landed on a pin that left it, and is joined to its new pins from the
nearest point of that wire. eco/splice_def.py puts the new pieces into the
edited DEF and leaves out pieces that would only overlap the old wire.

=============================== ============ ============
Figure                          ``tnr``      ``tnr_l2``
=============================== ============ ============
New nets                        35           36
Nets routed again whole         28           22
Nets extended, wire kept        7            13
Stub vias removed               2            2
New wire pieces                 1,296        1,505
nets_rerouted (frozen check)    70           71
=============================== ============ ============

The router's own check (``drt::check_drc``) finds on both ECO layouts the
same 104 markers as on the 1.2 layouts, all at ports against the notch
obstruction, and no other. ``check_wiring`` finds no open, dead end or
overlap, and ``check_antennas`` no violation. The masks with changed
geometry are M1 to M4 and V1 to V3. Sign-off's frozen check holds V4, M5,
V5, M6, V6 and M7, the base layers, ports, pins, pin order, outline and
clock tree, with the MASK flop the one new clock sink.

5 Timing of the new paths
=========================

No delay cell can be added, so every new or lengthened path was timed with
its real wiring before the change was kept: setup at SS and hold at FF,
extracted by the flow's own rules, on the 1.2 final layout and on the ECO
layout (``7_eco_trial.rpt`` of ``make eco-layout``). The path from MASK to
``irq`` crosses from ``cfg_clk`` to ``clk`` and carries the constraints'
hold uncertainty between the clocks. The table gives ``tnr`` (slack in
ps), where "-" is a path that 1.2 lacks.

========================================== ===== ========= ======== ========= ========
Path                                       Mode  1.2 setup 1.2 hold ECO setup ECO hold
========================================== ===== ========= ======== ========= ========
MASK to irq (cfg_clk to clk)               func  -         -        702.2     26.7
MASK next state                            func  -         -        1619.0    51.7
irq                                        func  596.5     35.2     563.3     26.7
write response error                       func  1618.3    34.1     1552.8    34.0
read response error                        func  1648.1    35.5     1585.2    35.8
read data bit 0                            func  464.7     26.9     434.1     39.2
read data bit 8                            func  532.0     29.8     454.5     60.4
leaf sink u_regs.read_error                func  1648.1    35.5     1585.2    35.8
leaf sink u_regs.aw_full                   func  758.1     16.4     760.0     15.3
leaf sink u_regs.s_axil_awready            func  154.2     33.9     155.8     32.8
leaf sink u_regs.s_axil_arready            func  156.9     33.3     159.0     32.2
leaf sink u_regs.ar_full                   func  785.7     15.5     788.0     14.1
leaf sink u_regs.core_reset_tail           func  689.5     28.2     691.3     26.9
scan link into MASK                        shift -         -        9874.4    16.6
scan link out of MASK                      shift 9876.5    16.0     9827.8    32.9
========================================== ===== ========= ======== ========= ========

In ``tnr_l2`` the crossing path holds 83.1 ps at FF, the scan links 15.7
and 40.6 ps, and the worst leaf sink 13.6 ps (14.4 ps before). The clock
leaf lost at most 1.4 ps of hold at its other sinks. The register file's
worst hold is 10.3 ps in both designs before and after, with no endpoint
under the 10 ps reserve. Every new path met hold with its wiring alone, so
no spare buffer or inverter was spent on delay, and the spare buffers of
groups 004 and 005 by the irq flop stay free. The worst slacks of the
whole block did not move at the flow's extraction (setup 26.9 ps at SS,
hold 7.4 ps at FF in ``tnr``).

6 Not checked or not met
========================

* The hold of the new paths rests on the flow's extraction and sign-off's
  timing run, and the SRAM paths among them on the typical-only SRAM
  views, as in 1.2.
* The cone signatures of eco/cones.py and eco/map_spares.py are random
  simulation, not a proof. Sign-off's equiv and rtl checks judge the ECO
  netlist (sections 7 and 8).
* A later change on this layout has less reach and capacity than 1.2 had
  (section 3).

7 Sign-off
==========

``make eco-signoff`` on the working tree (run eco-signoff-tnr, CPUs 0 to
7) passed 28 checks of ``tnr_eco`` and failed one, equiv. The project's
checks passed before it: the layer check of the ECO GDS, the feed points,
the map check, the scan shift through all 16 chains with the ECO's chain
list (chain 6 of 487 flops), the reset check on the patched RTL and the
ECO netlist, and the floorplan check with the used spares as working
cells. Sign-off's figures equal those of 1.2 where the change leaves them:
setup +38.2 ps at SS, hold +6.9 ps at FF, cell area 7,892.4 um2, power
40.6 mW.

================= =================================================================
Check             Result on ``tnr_eco``
================= =================================================================
frozen            13 of 13: ports, base layers, pins, pin order, outline and clock
                  tree kept, V4 to M7 unchanged, the MASK flop the one new sink
goals             cells added, removed, moved and resized 0; nets_rerouted 70
rtl               7 of 7, 621 of 23,468 compare points on 20,000 random cycles
bench, gatesim    16 of 16 and 24 of 24, the extra bench with the seven new runs
mutants           2 of 2 bars
equiv             5 of 6: 272 next states undecided (scorer, tile fetcher, tap
                  fetch), the same with patience 4
================= =================================================================

``make eco-signoff DESIGN=tnr_l2`` (run eco-signoff-tnr_l2) ended in
SIGNOFF OPEN with 28 checks passed and equiv open: 306 of 8,072 next
states undecided (222 in the scorer, 45 in the tile fetcher, 39 in the
hypothesis generator). Its frozen check passed 13 of 13 items with
nets_rerouted 71 and no cell added, removed, moved or resized. In
``tnr_eco`` the undecided points were 186 in the scorer, 46 in the tile
fetcher and 40 in the tap fetch.

8 Equivalence with the 1.2 operators
====================================

The undecided points lay in logic that the change does not touch. The
patched copy's synthesis, which equiv takes as its reference, had built
the multipliers and adders of the unchanged units anew, because any edit
of the text draws the whole flat build again (the cell counts of the
scorer went from 12,334 to 12,700, of the warp sequencer from 2,496 to
2,294). The ECO netlist keeps the 1.2 structure, so the prover compared
two independent multiplier forms and left those products undecided, also
with patience 4. The rows first stood in signoff/pending as a limit of
the command. The cause was the reference, not the command.

The fix keeps the frozen synthesis script and its settings, and gives
its one build step the operator choices of the 1.2 build. ``make
eco-synth`` now runs the 1.2 RTL through the frozen script once more to
record those choices, checks that this run gives the 1.2 netlist byte for
byte (seen to fail on a copy of the 1.2 netlist with one cell name
changed), and then synthesises the patched copy with them. The spare map
does not change with the new reference (``make check-eco-map``), nor does
the ECO layout: the rebuilt 7_eco.def of both designs has the same
checksum as before, also built on CPUs 0 to 7 where the earlier ``tnr``
layout was built on CPUs 8 to 14. The figures before and after the fix
are these.

===================================== ============== ==============
Figure                                ``tnr``        ``tnr_l2``
===================================== ============== ==============
operators built as in 1.2             119 of 124     149 of 155
equiv before (runs eco-signoff)       272 undecided  306 undecided
equiv now (runs eco-equiv)            6 of 6, 112 s  6 of 6, 41 s
===================================== ============== ==============

Runs eco-equiv-tnr and eco-equiv-tnr_l2 are ``signoff run --only equiv``
on the working tree after the fix, against the rebuilt patched synthesis,
which is byte for byte the one that ``make eco-synth`` writes. The two
pending rows are removed. The release runs of runs/release_1_3.rst judge
every check again from clean clones.
