..  --------------------------------------------------------------------
..  interface.rst: Blanco-TNR ports and registers
..  --------------------------------------------------------------------

==============================
Blanco-TNR ports and registers
==============================

1 Ports
=======

Every port is registered at the block boundary, and no path runs from an
input port to an output port. The ports are listed below.

======================== ===== ====== ======= ==========================================
Port                     Dir   Width  Clock   Function
======================== ===== ====== ======= ==========================================
``clk``                  in    1              core clock, 1.0 GHz (1.2 GHz in ``tnr_1g2``)
``cfg_clk``              in    1              register clock, 500 MHz (600 MHz in ``tnr_1g2``)
``rst_n``                in    1      clk     core reset, active low, synchronous
``cfg_rst_n``            in    1      cfg_clk register reset, active low, synchronous
``m_axi_rd_araddr``      out   32     clk     read address, 16-byte aligned
``m_axi_rd_arlen``       out   8      clk     burst length minus 1 (0 to 7)
``m_axi_rd_arvalid``     out   1      clk
``m_axi_rd_arready``     in    1      clk
``m_axi_rd_rdata``       in    128    clk
``m_axi_rd_rresp``       in    2      clk
``m_axi_rd_rlast``       in    1      clk
``m_axi_rd_rvalid``      in    1      clk
``m_axi_rd_rready``      out   1      clk
``m_axi_wr_awaddr``      out   32     clk     write address, 64-byte aligned
``m_axi_wr_awlen``       out   8      clk     always 3 (four beats)
``m_axi_wr_awvalid``     out   1      clk
``m_axi_wr_awready``     in    1      clk
``m_axi_wr_wdata``       out   128    clk
``m_axi_wr_wlast``       out   1      clk
``m_axi_wr_wvalid``      out   1      clk
``m_axi_wr_wready``      in    1      clk
``m_axi_wr_bresp``       in    2      clk
``m_axi_wr_bvalid``      in    1      clk
``m_axi_wr_bready``      out   1      clk
``corr_valid``           in    1      clk     pair beat valid
``corr_ready``           out   1      clk     pair beat accepted
``corr_data``            in    64     clk     pair (doc spec section 4.1)
``corr_last``            in    1      clk     last beat of the frame's list
``corr_empty``           in    1      clk     with ``corr_last``: the beat holds no pair
``s_axil_awaddr``        in    8      cfg_clk byte address, bits 1:0 ignored
``s_axil_awvalid``       in    1      cfg_clk
``s_axil_awready``       out   1      cfg_clk
``s_axil_wdata``         in    32     cfg_clk
``s_axil_wstrb``         in    4      cfg_clk byte enables
``s_axil_wvalid``        in    1      cfg_clk
``s_axil_wready``        out   1      cfg_clk
``s_axil_bresp``         out   2      cfg_clk OKAY or SLVERR
``s_axil_bvalid``        out   1      cfg_clk
``s_axil_bready``        in    1      cfg_clk
``s_axil_araddr``        in    8      cfg_clk byte address, bits 1:0 ignored
``s_axil_arvalid``       in    1      cfg_clk
``s_axil_arready``       out   1      cfg_clk
``s_axil_rdata``         out   32     cfg_clk
``s_axil_rresp``         out   2      cfg_clk OKAY or SLVERR
``s_axil_rvalid``        out   1      cfg_clk
``s_axil_rready``        in    1      cfg_clk
``irq``                  out   1      clk     level, high while an enabled event is set and MASK is 0
``scan_en``              in    1              scan shift enable
``scan_in``              in    16             scan chain inputs
``scan_out``             out   16             scan chain outputs
======================== ===== ====== ======= ==========================================

The AXI4 masters leave out the optional signals whose defaults apply: ARSIZE
and AWSIZE are the full 16 bytes, ARBURST and AWBURST are INCR, WSTRB is all
ones, and IDs, caches, protection and QoS are left to the interconnect. Both
masters use one ID each, so responses return in order.

2 Handshakes
============

Every channel follows the AXI4 valid and ready rules. A valid, once high,
stays high with its payload unchanged until the transfer. The block never
waits for a ready before raising a valid.

The read master has at most 32 bursts outstanding, counted from the AR
transfer to the last R beat. The write master raises a burst's first
WVALID only after that burst's AWVALID has been raised, in a later cycle,
and never waits for AWREADY to do so. AW runs at most 4 bursts ahead of W,
counted from the raising of AWVALID to the raising of the burst's first
WVALID, and at most 32 write bursts await their response, counted from the
raising of AWVALID to the B transfer.

On the AXI4-Lite slave, AW and W may arrive in either order or together, and
a write completes when both have been taken. One write and one read are
handled at a time, each with its own channels. A read and a write taken in
the same cycle proceed independently. If they address the same register, the
read returns the value from before the write. A write's effect is visible to
a read taken in the cycle after its response is raised. A read taken at that
edge may return either value.

On the correspondence link, ``corr_ready`` is high while the store is open
(doc spec section 4.2) and the core is out of reset. It does not depend on
``corr_valid``.

3 Registers
===========

The registers are 32 bits wide, at byte offsets that are multiples of 4. The
register map of revision 1 (releases 1.3 to 1.6) is listed below.
Revision 0 (release 1.2 and before) has the same map without IRQ_MASK, and
its REVISION field reads 0 (section 4). Fields not listed read as 0 and
ignore writes. Writes honour WSTRB byte by byte.

======= =================== ====== =============== ==========================================
Offset  Register            Access Reset           Fields
======= =================== ====== =============== ==========================================
0x00    CTRL                W      0               0 START, 1 DISCARD (write 1; read 0)
0x04    IRQ_ENABLE          RW     0               5:0 enable of each EVENTS bit
0x08    STATUS              R      0               0 BUSY (START to DONE), 1 WAITING (START
                                                   to the start of the fit), 2 LIST_READY
                                                   (a complete list is stored, until its fit
                                                   ends or DISCARD drops it)
0x0C    EVENTS              RW1C   0               0 DONE, 1 FIT_FAIL, 2 START_IGNORED,
                                                   3 READ_ERROR, 4 WRITE_ERROR, 5 LIST_OVERFLOW
0x10    PAIR_COUNT          R      0               9:0 pairs in the list of the last fit
0x14    FIT_INLIERS         R      0               9:0 inlier count of the best hypothesis
0x18    FIT_COUNTS          R      0               10:0 solved hypotheses, 27:16 draws
0x1C    FIT_UNBLENDED       R      0               15:0 unblended tiles of the last frame
0x20    FRAME_SIZE          RW     0               12:0 WIDTH, 28:16 HEIGHT, in samples
0x24    STRIDE              RW     0               15:6 line stride in bytes
0x28    REF_LUMA            RW     0               31:6 base address
0x2C    REF_CHROMA          RW     0               31:6 base address
0x30    CUR_LUMA            RW     0               31:6 base address
0x34    CUR_CHROMA          RW     0               31:6 base address
0x38    OUT_LUMA            RW     0               31:6 base address
0x3C    OUT_CHROMA          RW     0               31:6 base address
0x40    FIT_CONFIG          RW     0x0010_0100     9:0 HYPOTHESES, 23:16 THRESHOLD (1/16 sample)
0x44    SEED                RW     0x0000_0001     31:0 LFSR seed (0 loads 1)
0x48    COLLINEAR_MIN       RW     0x0000_0040     15:0 minimum doubled area, square samples
0x4C    HW_CONFIG           R      see fields      1:0 LANES, 11:8 REVISION (section 4)
0x50    CURVE0              RW     0x5060_7080     entries 0 to 3, entry n in bits 8n+7:8n
0x54    CURVE1              RW     0x1020_3040     entries 4 to 7
0x58    CURVE2              RW     0               entries 8 to 11
0x5C    CURVE3              RW     0               entries 12 to 15
0x60    H_A                 R      0               homography word A of the last fit, sign-extended
0x64    H_B                 R      0               word B
0x68    H_C                 R      0               word C
0x6C    H_D                 R      0               word D
0x70    H_E                 R      0               word E
0x74    H_F                 R      0               word F
0x78    H_G                 R      0               word G
0x7C    H_H                 R      0               word H
0x80    IRQ_MASK            RW     0               0 MASK (revision 1 only)
======= =================== ====== =============== ==========================================

FRAME_SIZE holds WIDTH in bits 12:0 and HEIGHT in bits 28:16, each in
samples, with WIDTH bits 4:0 and HEIGHT bits 19:16 reading 0, so a read
returns the size that the engine uses.

Registers of the core domain (STATUS, EVENTS, the counts and the homography)
are held by ``tnr_ctrl`` and read through ``tnr_regs``. The counts and words
of a frame are valid once its fit has ended and stay until the next fit ends.
FIT_UNBLENDED is updated when the frame ends and holds the previous frame's
count until then.
EVENTS bits are set by the core and cleared by writing 1. A write of 1 to a
bit in the same cycle as the core sets it leaves it set.

``irq`` is a register of the core clock. At every clk edge it takes
``!MASK & |(EVENTS & IRQ_ENABLE[5:0])``, where MASK is bit 0 of IRQ_MASK
(0 in revision 0). A write of IRQ_ENABLE or of IRQ_MASK reaches ``irq`` at
the first clk edge after the cfg_clk edge at which the register takes the
write, which is the edge that raises BVALID. While MASK is 1, ``irq`` is
low, and EVENTS and IRQ_ENABLE keep their values and their function: events
are still set by the core and cleared by writes, and the enables can be
read and written. Once MASK is cleared with an enabled event set, ``irq``
rises after the same delay.

MASK is written from WDATA[0] by a write of IRQ_MASK with WSTRB[0] set. A
write with WSTRB[0] clear leaves MASK as it is, and bits 31:1 read 0 and
ignore writes, so a byte copied onto every lane sets MASK from bit 0 alone.
Every write of IRQ_MASK answers OKAY, whatever its strobes.

A reset of the register domain alone clears MASK with IRQ_ENABLE and the
other registers, so ``irq`` stays low until software enables an event
again. A write whose response has not been raised before the first cfg_clk
edge that samples ``cfg_rst_n`` low sends nothing to the core, so a START
among them starts no frame. A reset of the core domain alone leaves MASK and the enables as they
are and clears EVENTS, ``irq``, the counts and the homography words. No port accepts a transfer while the
logic behind it is in reset (specification, section 8.2), and IRQ_MASK is
reached only through the AXI4-Lite port, like every other register.

A write of CTRL with both START and DISCARD set discards first, then starts.
DISCARD drops a complete stored list while the engine is idle and has no
effect otherwise. A DISCARD that meets the last beat of a list may drop it
or leave it stored, and STATUS.LIST_READY shows which.

Addresses from 0x84 up (0x84 to 0xFC) are unmapped. Reads there answer
SLVERR with read data 0, and writes answer SLVERR and have no effect. In
revision 0 the same holds from 0x80 up.

4 Revisions
===========

The designs ``tnr`` and ``tnr_l2`` exist in two revisions. Revision 0 is
release 1.2 and the releases before it, whose register file is the same.
Revision 1 adds IRQ_MASK and the REVISION field. It is the revision of
release 1.3, which made the change in metal on the base layers of release
1.2, of release 1.4, which has the same function on new base layers, and
of releases 1.5 and 1.6. The 1.2 GHz grade ``tnr_1g2`` of release 1.5 has the ports,
registers and revision of ``tnr``, and exists in revision 1 only (section
5). REVISION counts changes of the programming interface, so releases 1.3
to 1.6 all read 1, and software cannot tell them apart by it. The ports, the
handshakes, the reset rules and every other register are the same in both
revisions. The differences are listed below.

=========================== ============================ ====================================
Item                        Revision 0 (release 1.2)     Revision 1 (releases 1.3 to 1.6)
=========================== ============================ ====================================
HW_CONFIG[11:8] REVISION    0 (reserved field)           1
HW_CONFIG, whole word       LANES                        0x100 + LANES (0x101 in ``tnr``
                                                         and ``tnr_1g2``, 0x102 in
                                                         ``tnr_l2``)
read of 0x80                SLVERR, read data 0          OKAY, MASK in bit 0
write of 0x80               SLVERR, no effect            OKAY, MASK from WDATA[0] with WSTRB[0]
0x84 to 0xFC                SLVERR, read data 0          SLVERR, read data 0
``irq``                     ``|(EVENTS & IRQ_ENABLE)``   ``!MASK & |(EVENTS & IRQ_ENABLE)``
=========================== ============================ ====================================

A driver tells the revisions apart by HW_CONFIG.REVISION, and takes LANES
from bits 1:0 alone. A part that reads REVISION 0 has no IRQ_MASK.

REVISION is the one difference that a driver written for revision 0 can
see, in a field that revision 0 reserved. Such a driver does not use 0x80,
because revision 0 answers SLVERR there, so on revision 1 MASK stays 0 and
``irq`` behaves as before. Reserved bits of the mapped registers still read
0 and ignore writes in revision 1. All ones written into IRQ_ENABLE, for
example, enable the six events and nothing else. Software that writes
unmapped addresses on purpose, such as a register test, sets MASK on a
revision 1 part when it writes 0x80 with bit 0 set, and must clear it
again.

5 The 1.2 GHz grade
===================

``tnr_1g2`` runs clk at 1.2 GHz and cfg_clk at 600 MHz, divided from clk
as before. Its ports, handshake rules, registers and reset rules are those
of ``tnr``. A register slice of two entries stands on each of the AR, R and
AW channels of the AXI4 masters, and changes only the cycle in which things
happen there. The channels are listed below.

================= ====== ======== ===================================================
Channel           Slice  Cycles   At the port
                         added
================= ====== ======== ===================================================
AR                yes    1        ARVALID rises one cycle later than in ``tnr``
R                 yes    1        a beat is used one cycle later than in ``tnr``,
                                  and RREADY comes from a flop of the slice
AW                yes    1        AWVALID rises one cycle later than in ``tnr``
W, B              no     0        unchanged
link, AXI4-Lite   no     0        unchanged
================= ====== ======== ===================================================

The read round trip inside the block is therefore two cycles longer than
the memory's latency at the port, and each write address leaves one cycle
later. Because RREADY comes from the slice, the port takes up to two beats
beyond those that the tile buffer can take, and the slice holds them until
the buffer is free (specification, section 6.8).

W still never leads its AW at the port. The write master counts the
AWVALIDs raised at the port, and raises a burst's first WVALID only after
that burst's AWVALID has been raised there, never waiting for AWREADY. The
limits of section 2 (32 read bursts, 32 write bursts, AW 4 bursts ahead of
W) are counted where requests and beats enter and leave the slices on the
block's side. A count there is never below that at the port, so the limits
hold at the port.

Reset behaves as in ``tnr``. The slices take ``rst_n`` with no register on
the path, so their valid and ready are low from the first edge that samples
``rst_n`` low, no port accepts a transfer while the logic behind it is in
reset, and the beats held in a slice are dropped (specification, section
16.3).
