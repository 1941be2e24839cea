..  --------------------------------------------------------------------
..  spec.rst: Blanco-TNR specification, floorplan and clocking
..  --------------------------------------------------------------------

=====================================
Blanco-TNR temporal noise reduction
=====================================

1 Design
========

Blanco-TNR is the temporal noise reduction engine of an action camera SoC.
For each frame it fits a homography that maps positions in the current frame
to positions in the previous denoised frame (the reference), warps the
reference by that homography and blends the warped reference into the current
frame. Samples are 10-bit, 4:2:0. The block is one flat level, ``tnr``, on
ASAP7 with the metal stack cut to M7, clocked at 1.0 GHz, or at 1.2 GHz in
its speed grade ``tnr_1g2`` (section 16).

A frame runs in two phases.

* Fit. The encoder's motion search sends up to 512 matched corner pairs over
  the correspondence link into the pair store. The hypothesis generator draws
  four pairs, rejects near-collinear sets and solves a homography in closed
  form. The consensus scorer tests every stored pair against each solved
  hypothesis, one pair per cycle, and keeps the hypothesis with the most
  inliers.
* Warp. For each 32x16 output tile the tile fetcher bounds the reference
  footprint, reads it and the current tile over the AXI4 read master into the
  tile buffers, and the warp lanes produce one output sample per lane per
  cycle. The writer sends the blended tile over the AXI4 write master.

The units are listed below.

=================== ========= ====================================================
Unit                Clock     Function
=================== ========= ====================================================
``tnr_regs``        cfg_clk   AXI4-Lite slave, register file, blend curve
``tnr_ctrl``        clk       frame sequencing, parameter copy, status, interrupt
``tnr_corr_store``  clk       link receiver, pair store (two 256x64 SRAMs)
``tnr_hyp_gen``     clk       LFSR draw, collinearity test, closed-form solve
``tnr_scorer``      clk       projective residual test, inlier count, best keep
``tnr_tile_fetch``  clk       footprint bound, AXI4 read master, unpack to banks
``tnr_tap_fetch``   clk       bank reads, row windows, tap select
``tnr_warp_lane``   clk       projection, reciprocal, bilinear, blend (LANES)
``tnr_write_out``   clk       pack, AXI4 write master
=================== ========= ====================================================

LANES is a parameter of ``tnr`` (1 to 3). It takes its default from the
define TNR_LANES, and is 1 where no define is given. Three designs are
built from the one RTL. ``tnr`` and ``tnr_l2`` each have an outline of
their own, and ``tnr_1g2``, the 1.2 GHz grade of ``tnr`` from release 1.5,
is laid out on the outline of ``tnr`` (section 16). All three have the top
module ``tnr`` with the same ports, registers, memories and testbench, and
only one of them is placed on a chip. The designs are listed below.

============ ====== ================== ======== ======= ================= ==========================================
Design       LANES  Define             clk      Serves  4K frame, limit   Build and build folder
============ ====== ================== ======== ======= ================= ==========================================
``tnr``      1      none               1.0 GHz  4K60    16,667 us         ``make``, build/
``tnr_l2``   2      TNR_LANES=2        1.0 GHz  4K120   8,333 us          ``make DESIGN=tnr_l2``, build/tnr_l2/
``tnr_1g2``  1      TNR_SPEED_GRADE=1  1.2 GHz  4K60    16,667 us         ``make DESIGN=tnr_1g2``, build/tnr_1g2/
============ ====== ================== ======== ======= ================= ==========================================

The description of each design gives its defines, and the build passes them
to synthesis, the simulator and the equivalence check. The testbench reads
LANES from HW_CONFIG, so it runs unchanged on every design. Three lanes are
not built (section 10).

The register file of every design holds the interrupt mask IRQ_MASK and
the field HW_CONFIG.REVISION, which are part of the RTL from release 1.4
on. The releases of the register file are listed below.

=========== ========================== ============================================ ========
Release     Base layers                Register file                                REVISION
=========== ========================== ============================================ ========
1.0 to 1.2  their own                  without IRQ_MASK                             0
1.3         those of 1.2               IRQ_MASK added by a metal-only change        1
                                       (section 15)
1.4         new                        the function of 1.3, in the RTL (section 14) 1
1.5         those of 1.4, and new      the function of 1.4 (section 16)             1
            ones for ``tnr_1g2``
1.6         new                        the function of 1.5                          1
=========== ========================== ============================================ ========

REVISION counts changes of the programming interface, and releases 1.4 to
1.6 have the interface of release 1.3, so all four read 1. The stepping of a part
is identified at the chip level, not by REVISION.

2 Number formats
================

All arithmetic in this specification is on integers of unlimited width unless
a width is stated. ``a >> n`` is an arithmetic shift right (floor division by
2^n), ``a << n`` a shift left, ``floor`` rounds toward minus infinity and
``bitlen(v)`` is the number of bits of a non-negative integer (``bitlen(0)``
is 0). A value "fits sN" when it lies in [-2^(N-1), 2^(N-1)).

Coordinates of correspondence pairs are unsigned 12.4 fixed point (units of
1/16 sample). Sample centres lie at integer positions, so the top-left sample
of a plane is at (0, 0).

3 Frames in memory
==================

A frame is a luma plane and an interleaved CbCr plane. Each sample sits in a
16-bit container, with the sample in bits 9:0. Bits 15:10 are ignored on
reads and written as zero. A 128-bit beat carries eight samples, the sample
at the lowest address in bits 15:0.

The luma plane has WIDTH x HEIGHT samples. The CbCr plane has HEIGHT/2 rows
of WIDTH samples, holding WIDTH/2 chroma positions a row as Cb, Cr pairs (Cb
at the even sample). Chroma is co-sited with luma: chroma position (xc, yc)
lies at luma position (2xc, 2yc).

The sample at column x of row y of a plane starts at byte
``BASE + y * STRIDE + 2 * x``. Every plane of a frame (reference, current and
output, luma and CbCr) uses the one STRIDE. STRIDE is at least 2 x WIDTH,
and no output plane overlaps another plane. Bases and STRIDE are multiples of
64 bytes. WIDTH is a multiple of 32 and HEIGHT of 16, at most 4096 each, and
the frame holds WIDTH/32 x HEIGHT/16 tiles.

4 Correspondence link and pair store
====================================

4.1 Pairs
---------

A pair is one 64-bit beat, fields from the least significant up.

========== ======= ======================================
Bits       Field   Meaning
========== ======= ======================================
15:0       sx      source x, current frame, 12.4
31:16      sy      source y, current frame, 12.4
47:32      dx      destination x, reference frame, 12.4
63:48      dy      destination y, reference frame, 12.4
========== ======= ======================================

The source lies in the current frame and the destination in the reference,
so a fitted homography maps current positions to reference positions. A
camera pan of three samples to the right moves scene content three samples to
the left in the current frame, so a pair is then (sx, sy) = (x, y) and
(dx, dy) = (x + 3, y).

4.2 List lifetime
-----------------

The pairs of one frame form a list. Beats are numbered from 0 in arrival
order. Pairs 0 to 511 are kept, in ``corr_ram[0]`` for even and ``corr_ram[1]``
for odd index at address index/2, and later pairs are accepted and dropped,
and each sets event LIST_OVERFLOW. A beat with ``corr_last`` ends the list.
A beat with both ``corr_last`` and ``corr_empty`` ends the list with the
pairs before it, if any, and is not stored itself. ``corr_empty`` without ``corr_last`` is ignored.

The store is open from reset. Once a list is complete, ``corr_ready`` stays
low until the fit that uses the list ends, so a later list never overwrites
pairs that are being scored. The list is released when that fit ends, and the
store opens again for the next list during the warp phase. A complete list
that no frame will use is dropped by a write of 1 to CTRL.DISCARD while the
engine is idle.

5 Fit
=====

5.1 Sequence
------------

The fit starts when a frame has been started and the stored list is complete.
N is the number of stored pairs (0 to 512) and K the programmed hypothesis
count FIT_CONFIG.HYPOTHESES. A draw is a choice of four pairs. The fit
repeats draws until K hypotheses have been solved or 4K draws have been made,
whichever comes first. A draw whose set is near-collinear (5.3) or whose solve
fails (5.4) counts as a draw but not as a solved hypothesis. Every solved
hypothesis is scored over all N pairs (5.5).

If N < 4 no draw is made. If no hypothesis is solved, or N < 4, the fit fails:
the whole frame is written unblended (section 6.7) and event FIT_FAIL is set.

5.2 Draw
--------

The generator holds a 32-bit Galois LFSR, loaded from SEED when the frame
starts (a SEED of 0 loads 1). One step is::

    s = (s >> 1) ^ (s[0] ? 0x80200003 : 0)

which is the maximal-length polynomial x^32 + x^22 + x^2 + x + 1. One index
takes 16 steps, after which ``r = s[31:16]`` and the index is
``(r * N) >> 16``. A draw takes four indices i0, i1, i2, i3 in that order, so
64 steps. The state runs on from draw to draw through the frame.

5.3 Collinearity test
---------------------

Let p0 to p3 be the source points of the draw (sx, sy, in 1/16 units) and q0
to q3 the destination points. For each of the triangles (0,1,2), (0,1,3),
(0,2,3) and (1,2,3) of each set the doubled signed area is::

    c = (xb - xa) * (yc - ya) - (xc - xa) * (yb - ya)

The draw is rejected if ``|c| < 256 * COLLINEAR_MIN`` for any of the eight
triangles. COLLINEAR_MIN is in square samples. A draw with a repeated index
has a zero area and is rejected whenever COLLINEAR_MIN is above 0.

5.4 Closed-form solve
---------------------

The solve composes two square-to-quad maps, with a block normalization after
each step so that every stored value fits s32.

Normalization ``norm(V)`` of a list V of integers: let
``L(v) = bitlen(v)`` for v >= 0 and ``bitlen(-v - 1)`` for v < 0, and
``m = max L(v)`` over V. With ``k = m - 31``, every value becomes ``v >> k``
if k > 0 and ``v << -k`` if k <= 0. The largest value then has L = 31, and an
all-zero list stays zero.

Square-to-quad map of four points (x0, y0) to (x3, y3), in 1/16 units:

1. ``dx1 = x1 - x2``, ``dx2 = x3 - x2``, ``dx3 = x0 - x1 + x2 - x3``, and dy1,
   dy2, dy3 likewise from y.
2. ``den = dx1*dy2 - dx2*dy1``, ``gn = dx3*dy2 - dx2*dy3``,
   ``hn = dx1*dy3 - dx3*dy1``, then ``(D, G, Hn) = norm(den, gn, hn)``.
3. The matrix, then ``norm`` over its nine entries::

       S = | (x1-x0)*D + G*x1   (x3-x0)*D + Hn*x3   x0*D    |
           | (y1-y0)*D + G*y1   (y3-y0)*D + Hn*y3   y0*D    |
           |  G << 12            Hn << 12            D << 12 |

   The bottom row is scaled by 2^12 so that it keeps its precision beside
   the top rows, whose entries grow with the coordinates. This is the map in
   coordinates of 2^12 units (256 samples), and step 6 undoes it.

Ss is the map of the source points and Sd that of the destination points.
The solve then forms:

4. The adjugate ``Aj = adj(Ss)``, ``Aj[i][j] = (-1)^(i+j) * minor(Ss, j, i)``,
   written out as::

       Aj00 = s11*s22 - s12*s21   Aj01 = s02*s21 - s01*s22   Aj02 = s01*s12 - s02*s11
       Aj10 = s12*s20 - s10*s22   Aj11 = s00*s22 - s02*s20   Aj12 = s02*s10 - s00*s12
       Aj20 = s10*s21 - s11*s20   Aj21 = s01*s20 - s00*s21   Aj22 = s00*s11 - s01*s10

   then ``norm`` over its nine entries.
5. The product ``M = Sd * Aj``. If M22 < 0 every entry is negated. Then
   ``(h0 .. h8) = norm(M)`` in row-major order. The solve fails if h8 <= 0.
6. The homography words. With ``e = bitlen(h8)``, ``n = 31 - e`` and
   ``R = floor(2^62 / (h8 << n))``, each word k of 0 to 7 is::

       P = h_k * R
       q = 62 - n - f_k
       word_k = P >> q   if q >= 0,   P << -q   if q < 0

   with f_k and the word's width from the table below. The solve fails if a
   word does not fit its width.

The eight words form the homography in sample units, with the ninth entry 1.

====== ====== ======= ======== ===============================================
Word   From   f_k     Width    Meaning
====== ====== ======= ======== ===============================================
A      h0     22      s26      x' coefficient of x, 22 fraction bits
B      h1     22      s26      x' coefficient of y
C      h2     24      s30      x' offset, samples, 16 fraction bits
D      h3     22      s26      y' coefficient of x
E      h4     22      s26      y' coefficient of y
F      h5     24      s30      y' offset
G      h6     26      s26      w coefficient of x, 34 fraction bits
H      h7     26      s26      w coefficient of y
====== ====== ======= ======== ===============================================

Reference position (x', y') of current position (x, y), both in samples, is
``x' = (A x + B y + C) / (G x + H y + 1)`` and ``y'`` likewise with D, E, F.

5.5 Residual test
-----------------

For a pair (sx, sy, dx, dy) and a hypothesis with words A to H::

    u  = A*sx + B*sy + (C << 10)
    v  = D*sx + E*sy + (F << 10)
    w  = G*sx + H*sy + 2^38
    ex = (u << 16) - dx*w
    ey = (v << 16) - dy*w

The pair is an inlier if ``|ex| <= T*|w|`` and ``|ey| <= T*|w|``, with T the
threshold FIT_CONFIG.THRESHOLD in 1/16 samples. This is the test
``|x' - dx| <= T`` multiplied by w, so it needs no divide.

5.6 Best hypothesis
-------------------

The inlier count of a hypothesis is the number of its inliers among the N
stored pairs. The best hypothesis is the first one, in order of solving, with
the highest count. Its words go to the warp phase and are readable in H_A to
H_H, and its count in FIT_INLIERS. After a failed fit, H_A to H_H and
FIT_INLIERS read 0, and FIT_COUNTS holds the draws made.

6 Warp
======

6.1 Tile order
--------------

Tiles are processed and written in raster order, tile row ty from 0 and tile
column tx from 0 within it. Tile (tx, ty) covers luma columns 32tx to
32tx + 31 and rows 16ty to 16ty + 15, and chroma positions 16tx to 16tx + 15
of chroma rows 8ty to 8ty + 7.

6.2 Projection
--------------

The projection of an integer luma position (x, y), with shift s = 0 for luma
and s = 1 for chroma, is::

    u  = A*x + B*y + (C << 6)
    v  = D*x + E*y + (F << 6)
    w  = G*x + H*y + 2^34

It is valid if ``2^32 <= w < 2^37`` (w from 0.25 to 8). For a valid w::

    p  = bitlen(w) - 1
    m  = w >> (p - 23)
    i  = (m >> 16) & 127
    r0 = floor((2^21 + 257 + 2i) / (2 * (257 + 2i)))
    t  = (m * r0) >> 19
    r1 = (r0 * (2^17 - t)) >> 12
    xq = (u * r1 + 2^(p - 2 + s)) >> (p - 1 + s)
    yq = (v * r1 + 2^(p - 2 + s)) >> (p - 1 + s)

r0 is a 128-entry seed table (4080 down to 2052) and r1 one Newton step of
the reciprocal of w's mantissa. r1 lies slightly below the true reciprocal,
so the final shift rounds to nearest. The identity map gives ``xq = 32x``
up to x = 1024, ``32x - 1`` up to 3072 and ``32x - 2`` above, and yq
likewise. xq and yq are the reference position in 1/32
of a luma sample (s = 0) or of a chroma position (s = 1). The integer parts
are ``xi = xq >> 5`` and ``yi = yq >> 5``, and the bilinear weights
``fx = xq & 31`` and ``fy = yq & 31``. A chroma position (xc, yc) is
projected at the luma position (2xc, 2yc) with s = 1.

Because w is affine in (x, y), a tile whose four corners are valid is valid
throughout.

6.3 Footprint
-------------

The luma footprint of a tile is bounded from its four corner samples
(32tx, 16ty), (32tx + 31, 16ty), (32tx, 16ty + 15) and (32tx + 31, 16ty + 15),
and the chroma footprint from its four corner positions (16tx, 8ty),
(16tx + 15, 8ty), (16tx, 8ty + 7) and (16tx + 15, 8ty + 7)::

    x0 = min xi          x1 = max xi + 1
    y0 = min yi          y1 = max yi + 1

The tile is written unblended (6.7) and counted if any of these holds:

* a luma corner is not valid,
* the luma footprint is wider than 48 or taller than 24 samples
  (``x1 - x0 + 1 > 48`` or ``y1 - y0 + 1 > 24``),
* the chroma footprint is wider than 28 or taller than 14 positions,
* either footprint lies wholly outside its plane (``x1 < 0``,
  ``x0 > WIDTH - 1``, ``y1 < 0`` or ``y0 > HEIGHT - 1`` for luma, and the
  same against WIDTH/2 and HEIGHT/2 for chroma).

Otherwise each footprint is clamped to its plane, ``x0 = max(x0, 0)``,
``x1 = min(x1, WIDTH - 1)`` and so on, and only the clamped footprint is read.

6.4 Taps
--------

Each output sample takes four taps at columns ``xa = clamp(xi)``,
``xb = clamp(xi + 1)`` and rows ``ya = clamp(yi)``, ``yb = clamp(yi + 1)``,
where clamp limits a column to [x0, x1] and a row to [y0, y1] of the clamped
footprint. This replicates the plane's edge, and it also holds a tap to the
footprint where the reciprocal's rounding puts an inner sample a fraction
beyond the corners' bound. Luma taps are luma samples. Chroma taps at
position (xa, ya) are the samples at columns 2xa (Cb) and 2xa + 1 (Cr) of
CbCr row ya.

6.5 Bilinear interpolation
--------------------------

With taps p00 = (xa, ya), p10 = (xb, ya), p01 = (xa, yb) and p11 = (xb, yb)::

    top    = p00 * (32 - fx) + p10 * fx
    bottom = p01 * (32 - fx) + p11 * fx
    warped = (top * (32 - fy) + bottom * fy + 512) >> 10

6.6 Blend
---------

With c the current sample at the output position and k the curve entry
(CURVE0 to CURVE3, 8 bits each)::

    d   = |c - warped|
    k   = curve[d >> 6]
    out = (c * (256 - k) + warped * k + 128) >> 8

Cb and Cr are each blended against their own current sample with the same
curve. The curve of a frame is the one programmed when the frame started.

6.7 Unblended tiles
-------------------

An unblended tile is the current tile written unchanged. Every tile of a
frame whose fit failed is unblended. FIT_UNBLENDED counts the unblended tiles
of the last frame.

6.8 Memory traffic
------------------

Each tile reads its current luma rows (16 bursts of 4 beats), current CbCr
rows (8 bursts of 4 beats) and, unless unblended, the footprint rows. A
footprint row reads the beats that hold its clamped columns, from the
16-byte-aligned beat holding x0 to the one holding x1. No burst crosses a
4 KB boundary: a row that would cross is split into two bursts at the
boundary. Each tile writes 16 luma and 8 CbCr rows of 4 beats each. The order
of read requests, and of the writes within a tile, is free, and every read
lies inside the planes. Reads use one ID and are returned in order. The read master keeps up
to 32 bursts outstanding and issues the requests of the next tiles before
their tile buffer is free, so the memory latency is hidden. It holds RREADY
low while the buffer that the next beat belongs to is still in use by the
lanes. A tile starts only when its buffer holds the whole tile, so the lanes
never read a buffer that is being written.

In ``tnr_1g2`` the R channel passes through a register slice of two entries
(section 16.3), and RREADY comes from a flop of the slice. The port
therefore takes up to two beats beyond those that the buffer can take, and
the slice holds them until the buffer is free. The rule above then holds
between the slice and the buffer.

7 Frame sequencing
==================

A write of 1 to CTRL.START while the engine is idle starts a frame. At that
moment ``tnr_ctrl`` copies every frame parameter (sizes, STRIDE, bases,
FIT_CONFIG, SEED, COLLINEAR_MIN and the curve) into the core domain, and the
frame uses only that copy, so later register writes or a register-domain
reset do not change it. START while a frame runs is ignored and sets event
START_IGNORED. A START that meets the end of a frame either starts the next
frame or is ignored with START_IGNORED, never both. A frame that has been started waits for a complete list
(STATUS.WAITING), fits, then warps every tile. It ends when the last write
response has been received. The engine then sets event DONE and is idle.

Software that skips a frame while its list is already stored (for example
after START_IGNORED) writes CTRL.DISCARD before the next START, so every
later frame is fitted with its own list.

The events of a frame are held in EVENTS in the core domain, and ``irq`` is
a register of clk that takes ``!MASK & |(EVENTS & IRQ_ENABLE[5:0])`` at
every edge. MASK, bit 0 of IRQ_MASK, is a register of the register file
from release 1.3 on. While it is 1, ``irq`` is low, and the events and
their enables keep their values and their function. It reaches ``irq`` by
the same path and delay as IRQ_ENABLE, one clk edge after the cfg_clk edge
that writes it. The registers, byte lanes and revisions are specified in
Blanco-TNR ports and registers, sections 3 and 4.

8 Clocks and resets
===================

8.1 Clocks
----------

The block has two clocks, each on its own port, and no asynchronous crossing.

========= ========= ============ ============ ==============================
Clock     Port      Functional   Scan shift   Domain
========= ========= ============ ============ ==============================
clk       clk       1.0 GHz      100 MHz      every unit but the register file
cfg_clk   cfg_clk   500 MHz      100 MHz      AXI4-Lite port and register file
========= ========= ============ ============ ==============================

In ``tnr_1g2`` clk runs at 1.2 GHz and cfg_clk at 600 MHz (section 16.1).

cfg_clk is divided from the core clock outside the block. Its rising edges
coincide at the ports with every other rising edge of clk, and paths between
the domains are timed as synchronous. The integration notes state the
insertion delay of each clock port and the allowed skew between the two
ports, which the SoC tree must hold.

8.2 Resets
----------

``rst_n`` (clk) and ``cfg_rst_n`` (cfg_clk) are active low and synchronous.
``rst_n`` must stay low for at least 8 clk cycles and ``cfg_rst_n`` for at
least 4 cfg_clk cycles. The valid and ready registers at the ports take their
port's reset directly, so they are low from the first edge at which the reset
is sampled low and stay low until it is sampled high. In ``tnr_1g2`` the
valid and ready registers of the port slices (section 16.3) are among them.
Each slice takes ``rst_n`` combined with its unit's reset by a gate, with no
register between, and is clocked by the ungated clk. The rest of each domain
takes its reset through two registers and a reset register in each unit.
Every clock gate is open while its unit is in reset, and the reset
registers and the valid and ready registers at the ports are on ungated
clocks. Data registers at the ports may sit behind clock gates, since the
reset opens those gates. The tap fetch's simulation check that the
current-tile reader runs a word ahead of the select stage judges only
after the unit's reset register has been seen low, because a random start
state can hold a group in flight until reset reaches the unit. The check
and its flag are left out of synthesis, so the netlist does not depend on
them.

A reset of the core domain alone aborts the frame, empties the pair store and
clears the engine, both AXI4 masters, the events, the interrupt, the counts
and the homography words. The
register file keeps its values, IRQ_ENABLE and MASK included. ``tnr_regs`` samples ``rst_n`` itself and
holds AWREADY, WREADY and ARREADY low from the first cfg_clk edge at which
``rst_n`` is low, for as long as the core's internal reset lasts and for one
cfg_clk cycle after, so no access reaches the core in reset. Responses
already owed are still returned. A START accepted on the cfg_clk edge at
which ``rst_n`` is first sampled low is cleared by the reset and starts no
frame. A read accepted on that edge may return the values from before or
after the reset.

A reset of the register domain alone returns the registers to their reset
values and idles the AXI4-Lite channels. A frame in progress runs to its end
on its parameter copy, and its events are kept. IRQ_ENABLE and MASK return
to 0 with the other registers, so ``irq`` stays low until software enables
an event again. The first AXI4-Lite access is taken on the fourth cfg_clk edge after
``cfg_rst_n`` is sampled high.

9 Errors and limit cases
========================

The cases below are handled as stated.

=============================================== ==============================================
Case                                            Outcome
=============================================== ==============================================
RRESP other than OKAY on a read beat            data used as returned, event READ_ERROR
BRESP other than OKAY                           event WRITE_ERROR, frame continues
0, 1, 2 or 3 pairs                              FIT_FAIL, frame unblended
every draw collinear or failed                  FIT_FAIL after 4K draws, frame unblended
HYPOTHESES of 0                                 FIT_FAIL, frame unblended
more than 512 pairs                             first 512 kept, event LIST_OVERFLOW
START while busy                                ignored, event START_IGNORED
START with no complete list                     frame waits for ``corr_last``
footprint over 48x24, outside, or w invalid     tile unblended and counted
WIDTH or HEIGHT field of 0                      fit runs, no tile is written
unmapped address, 0x84 up (0x80 up in 1.2)      SLVERR, read data 0
write of IRQ_MASK with WSTRB[0] clear           OKAY, MASK unchanged
write to a read-only register                   OKAY, no effect
=============================================== ==============================================

10 Throughput
=============

Each lane makes one sample a cycle. A tile holds 512 luma and 256 chroma
samples. The lanes first produce the luma rows, then the chroma rows, in
which lane 0 computes Cb and lane 1 Cr of one position (LANES = 1 computes Cb
then Cr). At two lanes a tile takes 256 + 128 = 384 cycles. At three lanes
the third lane idles in the chroma pass, so a tile takes 171 + 128 = 299
cycles and lane use cannot exceed 86%. Three lanes are therefore not used.

A 4K frame (3840x2160, 12,441,600 samples) at two lanes takes 6.22 ms of
warp plus 131,072 cycles (0.13 ms) of fit for 256 hypotheses over 512 pairs.

The workload figures are defined at the ports:

* lane_util_pct is 100 times the output samples of the frame, divided by
  LANES times the cycles from the first to the last W beat of the frame.
* frame_4k_us is the fit cycles (from the START write to the frame's first
  read request) for 256 hypotheses over 512 pairs, plus 12,441,600 times the
  measured cycles per output sample, in microseconds at 1.0 GHz.

At two lanes the tile fetch, and not the lanes, can set the tile rate. A
tile reads its 96 current beats and its footprint rows through the one read
port. A beat that closes a second current word or a third footprint word
takes two cycles. The corner projection of the next tile starts only once
the last read request of the tile before has gone out. A blended tile reads
at most 362 beats, so its fill takes at most 394 port cycles against 384
lane cycles.

The testbench's workload and large_footprint runs give the figures below,
from runs signoff-1.1-tnr and signoff-1.1-tnr_l2.

=============================== ============= ============= ============================
Figure                          ``tnr``       ``tnr_l2``    Limit
=============================== ============= ============= ============================
lane_util_pct, workload         99.91%        99.57%        at least 95%
frame_4k_us, workload           12,651.6 us   6,446.5 us    16,667 us and 8,333 us
lane use, large_footprint       99.98%        98.05%        none
=============================== ============= ============= ============================

At one lane the row start probe of section 11.4 adds a cycle for each
blended output row, 24 a tile. Run signoff-1.6d-tnr gives lane use 96.99%
on the workload and 98.34% on large_footprint, and a 4K frame time of
13,027.2 us; ``tnr_1g2`` gives the same at its own clock, with the frame
time counted at 1.0 GHz.

The large_footprint run mixes footprints up to 48x24 with tiles that are
unblended, so it is not a frame of the largest footprints. For ``tnr_l2``
that frame is derived from the tile fetch unit bench, whose lanes hold each
tile for 384 cycles (runs/l2_throughput.rst). Tiles of 355 beats, each
footprint 48 samples wide at the worst offset, give 88.82% lane use, and the
tile period of 432.4 cycles is set by the loop of last request, corner
projection and memory round trip rather than by the port. With the
workload's fit of 199,073 cycles, a 4K frame of such tiles takes 7,202.9 us,
inside 8,333 us. A tile at the reachable maximum of 362 beats was not run.
If each added beat lengthened the period by one cycle, its frame would take
about 7.32 ms.

11 Implementation
=================

11.1 Tile buffers
-----------------

Tile buffers pack six 10-bit samples into a 64-bit word, sample j in bits
10j + 9 to 10j. A buffer is either being filled or being read by the lanes,
never both. The ping buffer is ``luma_bank[0:1]``, ``chroma_bank[0:1]`` and
``cur_bank[0]``, and the pong buffer the others.

========================= ========================= ======================= ==============
Region                    Word (row r, column j)    Bank                    Address
========================= ========================= ======================= ==============
luma footprint            samples x0 + 6j to + 5    luma_bank (r + j) % 2   4r + j/2
chroma footprint          CbCr samples 2x0 + 6j     chroma_bank (r + j) % 2 5r + j/2
current tile              tile samples 6k to 6k + 5 cur_bank                k
========================= ========================= ======================= ==============

A luma footprint row of up to 48 samples takes eight words, so the largest
footprint (48x24) takes 192 words, 96 in each bank of a pair. A chroma row
of up to 28 positions (56 samples) takes ten words, so the largest chroma
footprint takes 140 words, 70 in each bank. The current tile's 768 samples
(512 luma, then 256 CbCr) take 128 words when packing runs on across rows,
exactly one bank. Vertically adjacent footprint words never share a bank.

11.2 Fit engine
---------------

The scorer reads the store in pair order, one pair a cycle from alternate
SRAMs, so each store SRAM is free every other cycle and the generator's reads
use those slots. The generator shares one pipelined multiplier and solves a
hypothesis while the scorer tests the previous one. At 512 pairs the scorer
spends 512 cycles on a hypothesis, so 256 hypotheses take 131,072 cycles.

11.3 Stage budget
-----------------

At the slow corner a stage has about 800 ps of logic and wire after 30 ps of
uncertainty, the scan flop's 99 ps clock-to-output and 25 ps setup, and 5%
derate on data and clock paths. Pipeline cuts are chosen against 800 ps. The
SRAM clock-to-output is 218 ps, or 252 ps with its 10% derate, which rests
on the typical-only SRAM view.

11.4 Tap window
---------------

The tap window holds three words of each bank of the footprint pair, six
entries in all, and serves the taps of one group of lanes a cycle. A group
whose active lanes' taps span more than three footprint rows or more than
two words of a row needs more entries. The window finds such a group in its
first cycle, which makes no read, and then serves its lanes one at a time
(a split).

A bank gives one word a cycle, so a group that finds two of its words of
one bank missing is formed again from the skid register in the next cycle
for the second read, and the group behind it waits a cycle in the
projected-coordinate register. Section 11.6 counts both. Two reads ahead
keep most of those words in the window, each on a bank that has no demand
read in that cycle:

* The first group of each output row gives the rows and word where the
  next row will start, and the lower row there is read ahead, so that most
  row starts find one of their words per bank.
* At one lane a step that crosses a row and a word at once needs three new
  words, and two of them share a bank: the next row's word in the leading
  column and the next column's word in the lane's other row. Both rows next
  to the lane's rows are read ahead in the leading column, the one below
  and the one above, and kept from replacement, so that such a step finds
  one of the two present in either row direction. The two words lie three
  rows apart, so in different banks, and a lane holds at most two of the
  three entries of a bank, so each finds an entry. Where the lane's two
  rows are one, at the footprint's top or bottom row, both can fall in one
  bank, and the word above is then read first. The leading column is taken
  from the last word step, since the map is monotonic along a row. A
  window that read only the row of the learned row direction waited at the
  first row step of a row whose source rows run the other way (35 waits in
  the cycle model's random test of 3,000 legal tiles).
* At one lane each blended output row's first group is issued twice: first
  as a probe, then as the group itself. Both load the row start, so the
  lanes project the probe with the group's own arithmetic and its taps are
  the group's bit for bit. In the window's first stage the probe reads the
  first missing word of each bank and leaves, whether or not more are
  missing; it reads nothing ahead, loads no taps and leaves the pipeline as
  an empty cycle, so it never reaches the writer or the current-sample
  queue. A lane's four taps lie in two words of each bank, so the group, one
  cycle behind, misses at most one word of each bank and never waits. At a
  pass start the probe empties the window and the group behind it does not.
  The probe costs one cycle for each of a blended tile's 24 rows, 3.1% of
  its 768 cycles, and it is taken ahead of the projected-coordinate
  register, so the count of section 11.6 leaves it out.
* At two lanes a group spans up to three rows, and a word step can need a
  new word of each bank in its leading column. The leading column is the
  word past the group's last word in the direction of travel, and its words
  in the group's edge row and in the next row are read ahead. Their rows
  differ by one, so each bank has one target. A group can hold all three
  entries of a bank at two lanes, so this read is made only into an entry
  that neither the group nor a target holds, and the row start is then not
  read ahead on that bank.

At two lanes a tile whose source rows advance more than half a row a
sample along its top or bottom output row is marked steep, and its luma
pass is issued one sample a group. Such a row touches up to 24 rows in two
words, more reads of a bank than its 16 cycles at two samples a cycle give.
The tile fetch compares the rows of the tile's projected luma corners, in
1/32 row, against 15.5 rows over the row's 31 samples, and hands the mark
over with the tile's other descriptor fields. An unblended tile is never
marked.

One lane's taps lie on two rows and in two words, so one lane never splits.
At two lanes the CbCr pass gives both lanes one position (Cb and Cr), which
again spans two rows and two words. In the luma pass the lanes take
adjacent samples of one output row. Their rows split only if yq steps by at
least 33 (in 1/32 row) between them, and their words only if xq steps by at
least 161, since columns c and c + 6 are the nearest that lie two words
apart. A tile within the footprint limit of section 6.3, with w at least
0.25, steps by at most 1.87 samples and 0.913 rows on the exact map, so the
words never split. The rounding of the reciprocal adds to the row step an
error that grows with the plane's height. The bound of the quantized row
step stays below 33 on planes of up to 2,448 rows (32.61 at 2,160 rows) and
passes it above (35.11 at 4,096 rows). On taller planes the absence of a
split at two lanes rests on the model's random test of legal tiles, which
found none. The argument and its test are in runs/l2_split.rst.

A group that needed a split and got none would need four words of one
bank in a window of three, so the split is built for two lanes and more,
and left out at one lane alone. At two lanes it is logic that no tile of a
plane up to 2,448 rows reaches, and its branches stay uncovered. A lane is
active when its index is below the group's count at two and three lanes,
since a steep tile's luma groups hold one sample at two lanes and the last
group of a row holds two at three lanes.

11.5 SRAM clock gates
---------------------

Each SRAM wrapper clocks its macro through a clock gate of its own, which
passes a clock edge only in a cycle that the wrapper's ``clock_enable``
input marks. ``enable`` stays the macro's chip enable and is exact, because
a chip enable in a cycle without an access would be a real read, and the
tap window and the current-tile queue rely on a bank holding its read data
through a stall. ``clock_enable`` may mark more cycles than ``enable`` but
never fewer, so a unit may make it from an earlier stage where its timing
asks for that. In release 1.4 every unit gives its exact access as
``clock_enable``: a store SRAM is clocked on a score, a draw or a pair
write, and a tile bank on a read or a fill write. No cycle is added, so the
tap fetch still reads and selects a bank in the cycle after its word
address, and the scorer still takes one decision a cycle. In scan shift
``scan_en`` holds every gate open, and the macros stay off the chains.

The gate is the kit's ICGx8DC. The macro clock pin is 25 fF, at which the
ICGx1 of the unit gates gives 144 ps of delay and 291 ps of slew at SS,
above the macros' 227 ps table limit, and the flow never resizes a clock
gate, so the strength is chosen in the RTL. The ICGx8DC gives about 36 ps
of delay at SS there. Two assertions in each wrapper fail a cycle with
``enable`` high and ``clock_enable`` low, and a macro clock edge in a cycle
without an access while ``scan_en`` is low.

11.6 Fixed latencies
--------------------

Two latencies are fixed in every design. A lane's tap fetch takes at most
three cycles, counted from the edge that loads its coordinates into the
projected-coordinate register to the edge that loads its taps into the
tap register, and the bank read and its bank select share one of them.
Only cycles in which the writer's back-pressure (``out_ready`` low) holds
every stage of the warp pipeline are left out, because that hold comes
from outside the fetch and holds the fetch's own stages with it. A second
read of one bank, a split, and the wait of a group behind either one all
count.

The scorer takes one inlier decision a cycle, and each decision is added
to the running count in the next cycle.

The one-lane designs meet the tap count in every run of the locked and the
extra bench, with the probe and the read ahead of both rows of section
11.4. The reasons are these. A row or pass start misses at most two words
of a bank, one of which its probe reads. A step within a row moves at most
1.87 samples and 0.913 rows on a legal tile (section 11.4), so at most one
word and one row, and only a step of both needs two new words of one bank,
one of which the read ahead of both rows holds when the learned word
direction is the step's. This is no proof: the word direction is the one
learned in the row before until the row's first word step, and a row whose
source columns run the other way would meet that step with the wrong
leading column. The cycle model's random test of 13,000 legal tiles at one
lane found no lane over three cycles (runs/tap_latency.rst section 4.2).
At two lanes the count is not met: row and pass starts need their words
read ahead from an exact start position, which takes a start projection
that the two-lane placement has no room for (a probe would cost 6.25% of a
tile's cycles at two lanes), and a few steps of a turned frame still wait.
It is listed in the README with its count.

12 Floorplan
============

12.1 Outline
------------

The outline is a 1.5:1 rectangle with its northeast corner notched by 40%
of the width and 45% of the height for the motion-search block. It is sized
so that the placed cells (scan flops in, before the clock tree) and the
macros fill 52% of the notched core, and each design's outline was fixed at
its own RTL freeze (section 14) from the placed design of that freeze. The
core is inset by 1.08 um (four rows) on every edge, the notch's inner edges
included. The sizes of both designs are listed below, with the placed and
final figures of runs signoff-1.2-tnr and signoff-1.2-tnr_l2, without the
spare cells of section 12.5 and in brackets with them.

=========================== ============================== ==============================
Item                        ``tnr``                        ``tnr_l2``
=========================== ============================== ==============================
die                         211.41 x 140.94 um             222.37 x 148.23 um
sites and rows              3,875 sites, 514 rows          4,078 sites, 541 rows
notch                       84.56 x 63.45 um               88.94 x 66.69 um
notch sites and rows        1,566 sites, 235 rows          1,647 sites, 247 rows
die area                    24,430.5 um2                   27,030.9 um2
bounding box                29,796.1 um2                   32,962.2 um2
notched core area           23,674.1 um2                   26,235.1 um2
macros                      5,016.0 um2                    5,016.0 um2
placed cells                7,347.6 um2 (7,499.1 um2)      8,545.0 um2 (8,717.9 um2)
placed utilization          52.22% (52.86%)                51.69% (52.35%)
final utilization           54.41% (55.05%)                54.21% (54.87%)
=========================== ============================== ==============================

The macros are two 256x64 and ten 128x64 SRAMs in both designs, and the
placed cells include taps and placement buffers. The required core follows
from the placed area A over the target u, with aspect a, notch shares w and
h and inset m, as the positive root of
a (1 - w h) H^2 - 2 m (a + 1) H + 4 m^2 = A / u, rounded up to whole rows.
For ``tnr`` the placed area of the netlist just before its freeze,
A = 12,305.2 um2, gives H = 140.9 um. For ``tnr_l2`` the placed area of the
RTL of commit 2387132, A = 13,591.3 um2, gives H = 148.0 um, so 541 rows,
and the width of 1.5 H gives 4,078 sites. That netlist placed at 51.81%
in the fixed outline. Both designs were laid out again in their fixed
outlines after the changes of section 14, and again with the spare cells
of release 1.2. Without them ``tnr`` places at 52.22% and ``tnr_l2``, with
its final RTL of commit b43d97d, at 51.69%.

12.2 Regions and macros
-----------------------

The tile path takes the west part of the die over its full height. Its ten
banks stand in two columns of five with a channel between them, the west
column mirrored so that both columns face the channel, where the tap fetch
and the warp lanes sit. The channel is 45 um wide in ``tnr`` and 56 um in
``tnr_l2``, which holds the second lane and the wider tap fetch, and the
tile path with the AXI4 pins below it ends at most 100 um and 111 um from
the west edge. The fetcher and writer lie in the strip along the south edge
next to the AXI4 pins, and the register file in the 16 um strip along the
west edge and the west end of the south strip. The two store SRAMs stand side by side under the notch's south
inner edge, facing each other across a 10 um channel that holds the store
logic, and the scorer and generator fill the rest of the fit region below
the notch. Macros keep a 2 um halo.

The cell density of each region (cell area over row area, fill left out) is
listed below, after global placement and on the final layout.

=================== ============ ============ ============ ============
Region              ``tnr``      ``tnr``      ``tnr_l2``   ``tnr_l2``
                    placed       final        placed       final
=================== ============ ============ ============ ============
register strip      14.1%        15.7%        18.5%        21.8%
lane channel        55.2%        58.7%        51.6%        55.2%
south strip         46.0%        50.9%        49.1%        53.0%
fit strip           46.2%        48.8%        41.9%        44.4%
store channel       56.1%        69.7%        56.3%        64.6%
under the notch     50.5%        53.3%        54.2%        58.5%
beside the store    58.8%        62.1%        58.3%        60.5%
east of store       6.0%         6.0%         2.2%         2.2%
=================== ============ ============ ============ ============

No 10 um bin of the placed designs is above 80%. The global route
estimate after placement has no edge over its capacity in ``tnr`` and two
in ``tnr_l2``, each with free tracks. On the final layouts 3 bins of each
design are above 80%. In ``tnr`` two of them lie in the store channel,
whose spare groups fill its short rows (at most 103.2%, since cells are
counted by their centres), and one on the west edge of the lane channel.
In ``tnr_l2`` two lie on the west edge of the lane channel and one in the
store channel (at most 98.2%). The densities are those of release 1.2,
from the placement stage and the final layout.

12.3 Pins
---------

The AXI4 masters take the south edge under the tile path on M3 and M5. The
link's data pins run along the notch's south inner edge above the store,
and its control pins along the notch's west inner edge next to the inside
corner. The AXI4-Lite port, the interrupt, the clocks, the resets and the
scan ports are on the west edge, with ``clk`` within 5% of its middle.

12.4 Power grid
---------------

The grid has M1 and M2 rails, M5 vertical straps, M6 horizontal straps and
M7 vertical straps, with M5 straps across each macro to its M4 supply pins.
VDD and VSS bumps each lie on a 50 um pitch, staggered by 25 um, and the
supply pins are 16 um landing shapes on M7 at the sites that fall inside
the outline. The M7 straps are laid through the bump sites, seven pairs to
a bump pitch. The strap shares stay under the 25% of the tracks that leaves
room for the AXI4 buses and the scorer. The IR analysis feeds each rail at
its landing shapes only. The grid of each design is listed below.

=========================== ============== ==============
Item                        ``tnr``        ``tnr_l2``
=========================== ============== ==============
VDD bump sites              7              10
VSS bump sites              8              10
M6 tracks taken by straps   22.8%          22.2%
M7 tracks taken by straps   20.2%          19.6%
static IR drop, worst rail  2.11% (VSS)    1.84% (VSS)
=========================== ============== ==============

The IR drop is sign-off's, from runs signoff-1.1-tnr and signoff-1.1-tnr_l2
against the limit of 3%. It is an estimate, because most of the power is
the SRAMs' own from their typical-only views.

12.5 Spare cells
----------------

Both designs carry groups of spare cells from release 1.2 on, so that a
later logic fix can be made in metal and vias alone on frozen base
layers. A group stands in one row and is about 1.43 um2 (98 sites). Its
cells are listed below, all LVT as the rest of the design.

============ ======================= ====== ==========================================
Kind         Cell                    Count  Use in a fix
============ ======================= ====== ==========================================
flop         SDFHx1_ASAP7_75t_L      1      a new register bit, of the registers' kind
inv0, inv1   INVx1_ASAP7_75t_L       2      Q from QN, or an inverted enable
nand0, 1     NAND2x1_ASAP7_75t_L     2      synchronous reset or decode
nor0, 1      NOR2x1_ASAP7_75t_L      2      synchronous reset or decode
aoi          AOI22x1_ASAP7_75t_L     1      with an inverter, a recirculating mux
oai          OAI22x1_ASAP7_75t_L     1      the same in the other polarity
xor          XOR2x1_ASAP7_75t_L      1      compare or parity
buf          BUFx2_ASAP7_75t_L       1      drive for a long repair wire
tie_lo       TIELOx1_ASAP7_75t_L     1      the group's 0
tie_hi       TIEHIx1_ASAP7_75t_L     1      the group's 1
============ ======================= ====== ==========================================

Every input of a group is tied through its own tie cells, the NAND2, AOI22
and OAI22 inputs high and the rest low, so that every output is at a
constant level. The outputs are left open. The flop's CLK, D, SI and SE
are tied, so it is on no scan chain and no clock tree. Instances are named
``spare_g<NNN>_<kind>`` and their tie nets ``spare_g<NNN>_lo`` and
``spare_g<NNN>_hi``, and a fix uses that prefix to find them.

The groups are inserted in the floorplan stage, before the power grid and
placement, as fixed instances that the placer works round. The instances
and tie nets are marked don't-touch, so that repair, resizing, buffering
and hold repair leave them as they are, and the tree builder never meets
them because no spare pin is on a clock net. The scan stitcher leaves a
spare flop off the chains only when its name starts with ``spare_`` and
every input is on its own group's ties, and stops on any other flop whose
clock comes from a tie. The floorplan check and the hand-off check exempt
spares by the same rule and print the count. Sign-off reads the spares in
the final netlist and layout, and none of its checks flagged them in runs
signoff-1.2-tnr and signoff-1.2-tnr_l2 (structure, equivalence with the
synthesized netlist and with the RTL, gate-level simulation, power and the
rest), so its configurations list nothing for them.

A core grid of 14 um covers the core east of the register strip, and a
column at an 11 um pitch runs along the middle of the strip. A grid point
takes the nearest free place in the rows within 7 um, clear of the macro
halos, the notch, the top 10 um of the store channel under the link data
pins and the 10 um corner below the link control pins. A point with no
such place, on a macro for instance, gets no group. The target for the
whole core is reach: every placed standard cell lies within 30 um
(Manhattan, centre to centre) of a complete group. A 30 um grid alone would
meet it with about 25 groups. The target that sets the pitch is the
capacity at the register file, which a register change needs: within
30 um of every register-file flop there must be four spare flops, each
with an inverter for Q, a NAND2 or NOR2 for the synchronous reset and an
AOI22 for the recirculating enable mux, and a further twelve gates. The
register file of ``tnr`` lies only partly in the strip (91 of its 484
flops, with 198 in the south strip and 195 at the south end of the lane
channel), and that of ``tnr_l2`` mostly there (359 of 484). The strip is
walled off from the lane channel by the west bank column, so its own
column must hold the capacity alone, and the 11 um pitch gives four to
five groups within 30 um of a flop at the west edge. The 14 um grid gives
at least six groups to the rest of the register file and leaves every
cell within 19 um of a group. The spare cells are about 2% of the placed
cell area, inside the 1% to 3% that a production block usually spends,
and a change of a few flops and a dozen gates takes four groups near the
register file while the rest of the block keeps its spares for a later fix.

The figures of the layouts of release 1.2 are listed below, from the
floorplan check on the placed layouts of runs signoff-1.2-tnr and
signoff-1.2-tnr_l2.

=============================== ================= =================
Item                            ``tnr``           ``tnr_l2``
=============================== ================= =================
groups, strip and core grid     13 + 93           13 + 108
spare cell area                 151.5 um2         172.9 um2
share of placed cell area       2.0%              2.0%
worst reach                     15.1 um           18.7 um
worst register word             u_regs.aw_full    u_regs.ar_full
spare flops at it               5                 4
further gates at it             28                28
=============================== ================= =================

A spare flop that a fix uses takes the gated clock branch of the register
word that it joins. Where it joins none, it takes an ungated branch of its
clock with a recirculating mux built from spares, an AOI22 with an
inverter. The change of release 1.3 could use the register file's own clock
or an ungated leaf, and took an ungated leaf (section 15.4). The new pin
and up to 30 um of wire on a leaf delay the sinks already on it, and a
metal-only fix can add no delay cell, so the register file's endpoints keep
a hold reserve of 10.0 ps at FF. It was sized by a trial on copies of the
final databases of release 1.2, with the spare flop of each strip group
hung on its nearest gated cfg_clk leaf. Its largest loss was 8.53 ps in
``tnr``, at the ``w_data`` word, whose 12-sink leaf took five of the flops
and 55 um of wire. About 4 ps of that came from the leaf (a later and
slower edge, and with it a longer hold time), and about 4.5 ps from the
port budgets, whose reference register moved to another flop with an
earlier edge once the mean cfg_clk arrival had changed, so that every
AXI4-Lite input arrived earlier. The reserve adds 1.0 ps for sign-off's
timer and the leaf's routing, rounded up. The ECO stage repairs register
file endpoints under the reserve, and the final stage fails under it.

13 Clock trees and scan
=======================

Each clock has its own tree, built after placement with M5 wire estimates
and a skew target of 30 ps at the registers. The clock pins of the SRAM
gates (section 11.5) are taken off the tree before it is built and hung on
copies of register leaf buffers afterwards, so that an SRAM is clocked with
the registers that it talks to, and each macro clock pin stays on its own
gate alone. A copy stands next to its gate and the gate next to its macro
pin. Each copy is first fed from the level of the tree at which the macro
pin's latency at SS comes nearest that of its leaf registers, which puts
the gate's clock pin earlier by about the gate's delay. Where the setup
slack into the SRAM and at the gate's enable both stay above 60 ps, the
copy is then fed from up to three levels nearer the root, which saves hold
cells on the write data against the macro's 50 ps hold time. A copy is
fed only from a net that a tree buffer drives, never from a clock gate's
output, whose delay would grow with the load. The stage stops if a macro
clock pin is driven by anything but its own gate, and the floorplan check
holds the same rule.

The cfg_clk tree has 486 registers, against several thousand on clk, and
comes out 100 to 150 ps shallower. Because the clocks are related, every
path from the register file into the core would then need that much hold
delay, on top of the 20 ps of port skew between the clocks that the SDC
adds to their uncertainty. The frame copy registers that capture these
paths sit on a gated branch well after clk's mean. The cfg_clk root
therefore takes delay buffers for as long as each one lowers the sum of
what the paths between the two clocks, in both directions, lack of the
hold margin at FF. Setup between the clocks has most of a cycle, so the
register clock ends later than clk's mean. Sign-off's figures of the final
layouts (runs signoff-1.2-tnr and signoff-1.2-tnr_l2) are listed below.

============ =========== ============ ============ ============ ===================
Design       Clock       Registers    Mean at SS   Mean at FF   Root delay cells
============ =========== ============ ============ ============ ===================
``tnr``      clk         6,953        271.8 ps     161.4 ps     none
``tnr``      cfg_clk     486          315.4 ps     184.3 ps     7 x BUFx4
``tnr_l2``   clk         7,584        297.1 ps     177.5 ps     none
``tnr_l2``   cfg_clk     486          361.4 ps     210.2 ps     9 x BUFx4
============ =========== ============ ============ ============ ===================

Port registers lie within max(5% of the period, 30 ps) of their clock's
mean arrival. The final stage finds the clk port registers at most
27.9 ps (``tnr``) and 8.6 ps (``tnr_l2``) from the mean at SS, and the
cfg_clk port registers at most 5.5 ps and 6.3 ps, and sign-off's worst
port skew is 28.1 ps and 8.7 ps. Hold repair holds the port buffers and
keeps 40 ps of setup in hand, so that its delay cells go before the loads
that need them and not on a port's shared net.

Scan flops replace every flop after the floorplan, and 16 chains of at
most 700 flops are stitched by location after the first global placement.
One chain is on cfg_clk (486 flops), and 15 are on clk, with 463 or 464
flops in ``tnr`` and 505 or 506 in ``tnr_l2``. Every clock gate's test
enable is driven from ``scan_en``. Once the tree stands, each chain is
ordered again by clock leaf. It keeps its flops and ports, and takes its
leaves in the order in which the placed chain first met them, each leaf's
flops in their old order, because a link between flops of one leaf meets
hold at FF with no delay cell. The links between leaves fall from 4,176 to
1,046 in ``tnr`` and from 4,339 to 1,150 in ``tnr_l2``. The tree stage
writes the final chain list, which the scan shift test reads. The spare
flops stay off the chains (section 12.5).

14 RTL freeze
=============

The RTL of ``tnr`` was frozen at commit 902534a, after the first whole
sign-off run and the four-state and equivalence checks had called for their
changes. A later RTL change needs a reason from a report, a review or a
failing test, and the outline stays fixed in the floorplan settings.

Two of the changes since were made for review finding DR-16 (design
review, section 2). At commit 2387132 the tap window's split and
its lane-count compare were built for three lanes alone, and LANES took its
default from the define TNR_LANES. At one lane ``tnr`` lost the split's
three registers, and it was laid out again in its frozen outline. At commit
b43d97d the split was built again for two lanes and more, because the
argument that two lanes never split holds only for planes of up to 2,448
rows (section 11.4). The one-lane netlist is unchanged by that commit.

The outline of ``tnr_l2`` was sized from its own placement of the RTL of
commit 2387132 (section 12.1) and fixed at its RTL freeze, where that RTL
placed at 51.81%. The RTL of commit b43d97d was laid out again in the same
outline and places at 51.71%. The bounding box is the goal on die_area_um2
(at most 32,963 um2) in the locked limits of ``tnr_l2``.

Release 1.3 left the RTL as it was and made its change on a patched copy
(section 15.2). For release 1.4, whose base layers are new, commit d0decf0
moves that change into the RTL, the testbench and the extra and unit
benches. At that commit these files equal those of the patched copy of
release 1.3, so the locked testbench of release 1.4 is that of release
1.3.

Release 1.5 changes the RTL only behind the design parameter SPEED_GRADE,
whose default elaborates the RTL of release 1.4 (section 16.1).

15 Release 1.3: metal-only change of the register file
=======================================================

15.1 Function
-------------

Release 1.3 added two things to the register file of both designs. The
register IRQ_MASK at 0x80 holds a bit MASK that keeps ``irq`` low while the
events and their enables keep their values, and HW_CONFIG[11:8] holds
REVISION, which reads 1. Both are specified, with what parts of release 1.2
answer, in Blanco-TNR ports and registers, sections 3 and 4. Section 7
gives the interrupt. In release 1.3 the change was made in metal and vias
alone on the base layers of release 1.2, so that its parts were built from
the base masks of release 1.2. Release 1.4 has the same function in its
RTL (section 14), and this section records how release 1.3 was made.
Section 12.5 gives the spare cells that a later metal-only change would
use.

15.2 Sources and build
----------------------

The RTL, testbench, constraints and layout scripts of release 1.2 were not
edited for release 1.3, and make still rebuilt the databases of release
1.2 from them. The change was held in eco/, as patches and a script. The
patches changed the RTL and the benches where they see the registers or
``irq``. make applied them to a copy in the design's build folder and
synthesized the patched copy with the frozen synthesis script, whose
netlist served the equivalence check. The script then made the change on
the final database of release 1.2, fill included, as a step of its own,
apart from the flow's timing ECO stage of section 12.5. Before it started,
it checked that the final DEF of the rebuilt layout had the sha256
recorded at release 1.2, and it stopped on any other checksum. Its bad
input was a DEF with one byte changed, on which the check failed.

For release 1.4 this build was removed from the head of the repository
(commit 6e978c6). Release 1.3 is rebuilt from commit 163c70e, as the
README describes (section 3).

15.3 Edit rules
---------------

The change cut and extended existing nets and rewired spare cells and
their ties. No cell was added, removed, moved or resized, fill included.
The nets that it was allowed to touch are listed below, and the script
held the same list.

=================================================== ========== ==================================
Net                                                 Change     Needed for
=================================================== ========== ==================================
D of the ``irq`` flop                               cut        the term ``!MASK``
next state of the write response                    cut        OKAY at 0x80
next state of the read response                     cut        OKAY at 0x80
next state of read data bit 0                       cut        MASK read at 0x80
next state of read data bit 8                       cut        REVISION read at 0x4C
scan link between two flops of MASK's clock leaf    cut        MASK on the chain
a leaf of the register clock                        extended   MASK's clock pin
scan enable at that leaf                            extended   MASK's scan enable pin
address, strobe, data and reset nets of the file    extended   decode, write select, reset term
tie nets of the spare groups used                   cut        spare inputs taken off their ties
=================================================== ========== ==================================

Every existing shape on V4 and above kept its geometry. Only the new
pieces of wire were routed, on M1 to M4 with V1 to V3, the clock branch
included. The clock tree is routed from M4 up and makes its vertical runs
on M5, so the new clock branch went below that floor where it ran
vertically. A cut net kept the rest of its wire as it was, and the held
wiring was kept out of the router's reach, because a router that routes a
touched net again takes it up to M7 and moves its neighbours. The masks
that changed were M1, V1, M2, V2, M3, V3 and M4, and every other mask of
release 1.2 was used again.

15.4 Spare cells
----------------

The logic to build was the set of cones that differ between the netlist
of the patched copy and the netlist of release 1.2. Each function of it
was mapped to a cell of a spare group (section 12.5) near its loads, and
the script held the mapping as a table of function, spare instance, group
and distance.

MASK was the spare flop (SDFHx1) of a group within reach of the register
file. It had a recirculating mux of its own, an AOI22 with an inverter,
selected by a write of IRQ_MASK with WSTRB[0], and a synchronous reset term
from the register domain's reset, so that it took WDATA[0] on that write
alone and cleared with IRQ_ENABLE. It could be clocked from ``regs_clk``,
the register file's gated clock, which runs on every write and in reset,
or from an ungated leaf of cfg_clk, and the change took the ungated leaf
of its chain neighbours. The gated branch of a register word was not
used, because its gate opens on every write of that word whatever the
strobes (review finding DR-23).

The other functions followed the patched RTL. The ``irq`` flop took its
old term and MASK through a spare gate. The write and read responses left
0x80 out of the unmapped decode, read data bit 0 took MASK at 0x80, and
read data bit 8 took 1 at 0x4C.

MASK joined the cfg_clk chain between two flops of its own leaf, so that
full scan held and its two links met hold at FF without a delay cell, as
the links within a leaf do (section 13). That chain grew from 486 to 487
flops, well inside 700. The script wrote the chain list of the changed
netlist, and the scan shift simulation ran through every chain with it.
A spare cell that the change used became a working cell. It is on a chain
if it is a flop, it is clocked, and no check exempts it.

15.5 Timing
-----------

The change could add no delay cell. Every new or lengthened path was
therefore timed with its real wiring on a copy of each final database of
release 1.2, at SS and FF, before the change was fixed. These paths are
listed below.

=============================================== ================ ==========================
Path                                            Clocks, mode     Hold uncertainty at FF
=============================================== ================ ==========================
MASK to the ``irq`` flop                        cfg_clk to clk   30 ps (10 ps + 20 ps skew)
scan link into MASK                             cfg_clk, shift   10 ps
scan link out of MASK                           cfg_clk, shift   10 ps
the other sinks of MASK's clock leaf            cfg_clk          10 ps
register file endpoints under the 10 ps reserve cfg_clk          10 ps
=============================================== ================ ==========================

The 20 ps are the skew allowed between the two clock ports, which the
constraints add to every path between the clocks. The register file
endpoints are those that the new loads and the new clock pin took under
the reserve of section 12.5, the decode, write select and reset paths
into MASK and the next state of the responses and of read data bits 0 and
8 among them. Hold at FF on all of these was closed with the wiring and
with spare buffers and inverters alone. The spare buffers nearest the
``irq`` flop were kept for the path between the clocks, which the delay at
the cfg_clk root (section 13) helps but does not by itself cover. Every
path kept the limits of the specification in both modes at both corners.

The hold of each path at SS and FF, from the trial to sign-off, the nets
cut and extended, the spare cells used and left, and the number of nets
rerouted stand in the ECO run record of release 1.3.

15.6 Sign-off
-------------

Each design had a sign-off configuration of its own for the change,
``signoff/tnr_eco.toml`` and ``signoff/tnr_l2_eco.toml`` (at commit
163c70e, and removed from the head with the ECO build). Each included the
same locked limits as its base design and pointed at the patched copy and
at the netlist, DEF and GDS of the change. Its [frozen] table held the
items listed below.

======================= ===============================================================
Item                    Setting
======================= ===============================================================
start                   the final DEF of release 1.2
keep                    ports, base_layers, pins, pin_order, outline, clock_tree
clock tree exception    MASK's clock pin, the one new sink, with its reason
layers held             V4, M5, V5, M6, V6, M7
goals                   cells_added, cells_removed, cells_moved, cells_resized at most 0
recorded                nets_rerouted
======================= ===============================================================

The equivalence check compared the netlist of the change with the
resynthesized patched copy (``equiv``) and with the patched RTL itself
(``rtl``). The patched copy was synthesised by the frozen script with the
operator choices of the 1.2 build, so that the multipliers and adders of
the units that the change left alone kept their 1.2 form and the proof
could pair them. The configurations of release 1.2 stayed as they were,
and the locked testbench kept passing on them, so release 1.3 signed off
four configurations. At commit 163c70e ``make signoff`` rebuilds a design
from a clean checkout to GDS, the change included, and runs both of its
configurations, and CI applies the patch and runs the lock, design,
bench, mutant and coverage checks on both configurations of the change,
with the bad input of the start check. The hand-off views of
release 1.3 were written from the layouts of the change.

The project's own scripts ran on the layouts of the change as on those of
release 1.2: the layer check, the feed points, the scan shift through
every chain, the four-state reset check (``irq`` among the control
outputs), the floorplan check and the hand-off check. The floorplan check
reported the reach and the register-file capacity that the complete
groups left still gave. Its 30 um and capacity bars were held on the
layouts of release 1.2, because the change used part of that capacity.

15.7 Verification
-----------------

The patched copies of the benches tested the change from the interface.
The cases are listed below. From release 1.4 they are runs of the extra
bench itself (tests/extra/README.rst).

=================================== ==========================================================
Case                                Checked
=================================== ==========================================================
IRQ_MASK reset, access, byte lanes  MASK and bits 31:1 after writes with every WSTRB value,
                                    the byte copied onto every lane
MASK held                           ``irq`` low while MASK is 1 with an enabled event set,
                                    EVENTS and IRQ_ENABLE unchanged through it
MASK cleared                        ``irq`` rising within the enables' delay
all ones into IRQ_ENABLE            ``irq`` working, MASK still 0
unmapped addresses                  SLVERR with read data 0 from 0x84 up, reads and writes
REVISION                            reads 1, the rest of HW_CONFIG as before
register-domain reset               alone, in mid-traffic with MASK set, clears MASK, and an
                                    access to IRQ_MASK in the first cycle after each reset
=================================== ==========================================================

The locked register test of release 1.2 wrote all ones to 0x80 and
expected SLVERR there, and expected HW_CONFIG bits 31:2 to read 0. Both
expectations change with the function, so the patch changed them in the
copy, and the ECO run record of release 1.3 lists each change with its
reason. No locked test was dropped, and the mutant and coverage bars held
on the patched copy. The locked testbench of release 1.4 holds these two
changes (section 14).

16 Release 1.5: the 1.2 GHz grade
=================================

16.1 Design and grade parameter
-------------------------------

``tnr_1g2`` is ``tnr`` closed at 1.2 GHz, for a SoC whose video
subsystem, NoC and encoder run at that clock. It is the top module ``tnr``
at one lane, with the ports, register map and function of ``tnr``, and
HW_CONFIG.REVISION still reads 1. It is laid out on the outline, pins, bump
sites and power grid of ``tnr``, so its hand-off LEF equals that of
``tnr`` and a chip can take either grade in the same place. Its clocks are
listed below.

=========== ========= ========== ==================================================
Clock       Period    Frequency  Relation
=========== ========= ========== ==================================================
clk         0.833 ns  1.2 GHz    core clock
cfg_clk     1.666 ns  600 MHz    clk divided by two, synchronous, edges coinciding
scan shift  10 ns     100 MHz    both clocks in the shift mode, as in ``tnr``
=========== ========= ========== ==================================================

The top module has the design parameter SPEED_GRADE beside LANES. It takes
its default from the define TNR_SPEED_GRADE, and is 0 where no define is
given. Grade 0 elaborates the RTL of release 1.4 exactly, and ``tnr`` and
``tnr_l2`` synthesize to their netlists of release 1.4, byte for byte.
``tnr_1g2`` sets grade 1, which adds the port slices of section 16.3 and
nothing else. ``tnr`` and ``tnr_l2`` are laid out again from the head in
runs release-1.5-tnr and release-1.5-tnr_l2.

The functional constraints are one file for every design. The core period
comes from the variable CLOCK_PERIOD_PS, which synthesis and the layout
read from their environment and sign-off from the variables of the
functional mode in its configuration. It is 1000 by default and 833 in
``tnr_1g2``, and cfg_clk has twice the core period. The grade has its own
sign-off configuration (signoff/tnr_1g2.toml), description
(designs/tnr_1g2.json) and layout settings (flow/tnr_1g2.tcl).

The outside delays of the ports keep their values in ns. The delay of the
AXI4 masters is mostly the wire across the die to the NoC, which does not
speed up with the clock, and the other ports are held the same way so that
the block's side does not depend on how its neighbours are rebuilt. The
time left inside the block at SS is the period less the outside delay and
the 30 ps of uncertainty. Paths from ``rst_n`` into cfg_clk registers also
lose the 20 ps of skew between the clock ports. The budgets are listed
below.

=================== ========== ============== ===============================================
Ports               Direction  Outside delay  Time left inside at SS
=================== ========== ============== ===============================================
AXI4 masters        in         450 ps         353 ps
AXI4 masters        out        500 ps         303 ps
correspondence link in         380 ps         423 ps
correspondence link out        400 ps         403 ps
AXI4-Lite           in         1.0 ns         636 ps
AXI4-Lite           out        1.0 ns         636 ps
``irq``             out        500 ps         303 ps
``rst_n``           in         500 ps         303 ps into clk, 283 ps into cfg_clk registers
``cfg_rst_n``       in         500 ps         1,136 ps
``scan_in``         in         500 ps         303 ps in the functional mode
=================== ========== ============== ===============================================

frame_4k_us counts cycles at 1 ns (section 10), so its limit of 16,667 us
is met as in ``tnr``. At 1.2 GHz a 4K frame takes about 10.5 ms. The goal
on power_mw is at most 38 mW on the whole workload run at 0.833 ns at TT.

At the slow corner a stage at 0.833 ns has about 645 ps of logic and wire
after the allowances of section 11.3. SLVT cells are 15 to 20% faster than
LVT there.

16.2 Trial and decisions
------------------------

Run trial-1g2 synthesized and placed the RTL of release 1.4 at 0.833 ns
with LVT cells only, at SS, with scan flops, clock gates, OCV and
uncertainty in. It placed with a WNS of -74.6 ps and 461 failing setup
endpoints. Of these, 453 missed by less than 50 ps, 8 by 50 to 100 ps and
none by more. The worst setup slack of each class at placement is listed
below with the decision taken for it.

=========================== ========== ==========================================
Class                       Slack, ps  Decision
=========================== ========== ==========================================
AXI4 AR, input              -11.3      port slice (section 16.3)
AXI4 R, input               -50.3      port slice
AXI4 AW, input              -74.6      port slice
AXI4 W                      +14.3      none
AXI4 B                      +286.4     none
correspondence link         +233.8     none
AXI4-Lite                   +488.2     none
``rst_n``                   +52.2      far branches on M5 to M7 (section 16.4)
``scan_in``                 +193.6     chains start at their pins (section 16.4)
scorer                      -55.3      SLVT (section 16.5)
warp lane divider           -49.8      SLVT
hypothesis generator        -31.7      SLVT
corner projection           -42.1      SLVT
tile bank read address      -28.8      SLVT and a later gate clock (section 16.6)
tile bank fill address      +342.4     none
tile bank fill data         +206.2     none
tile bank write enable      +252.0     none
=========================== ========== ==========================================

A stage would be cut in the RTL only if it missed by more than SLVT can
give, which is 15 to 20% of a 645 ps stage, or about 97 to 129 ps. The
worst stage, the scorer, misses by 55.3 ps, so no stage is cut and the
corner projection stays as it is. The fill paths are not cut either,
because they keep over 200 ps of setup at placement and over 120 ps after
routing.

The generator is unchanged, and so are its cycles per hypothesis. The
workload's fit of 256 hypotheses over 512 pairs takes 199,073 cycles at
grade 0 and 199,074 at grade 1. The fit is counted up to the frame's first
read request at the port (section 10), which the AR slice delays by one
cycle.

Synthesis at 0.833 ns gives 48,633 cells at grade 0 (trial-1g2) and
51,536 at grade 1 (signoff-1.5-tnr_1g2). The slices are 895 cells of the
difference, and synthesis sized the rest of the logic differently.

16.3 Port slices
----------------

At grade 1 a register slice of two entries (``tnr_axi_slice``) stands on
three AXI4 channels. They are AR and R of the read master, inside
``tnr_tile_fetch``, and AW of the write master, inside ``tnr_write_out``.
W and B, the link and the AXI4-Lite slave have no slice, because their port
paths met in the trial.

The slice drives in_ready, out_valid and out_data from flops. An entry
loads the input on every edge while its full flag, itself a flop, is clear.
The output register reloads on every edge from the entry that heads the
slice, or from the input while that entry is empty. A port input therefore reaches only
mux selects and D pins, and no clock gate enable (review finding DR-33).
The R slice carries only the bits that the unit uses, which are bits 9:0 of
each sample, RRESP and RLAST.

Each slice adds one cycle on its channel, as listed below.

========= ============================================== ==============
Channel   Path                                           Cycles added
========= ============================================== ==============
AR        from the unit's request to ARVALID             1
R         from the port to the unit                      1
AW        from the unit's address to AWVALID             1
W, B      unchanged                                      0
========= ============================================== ==============

The read round trip as the unit sees it is therefore two cycles longer, and
each write address leaves one cycle later. RREADY comes from a flop of the
R slice, so the port takes up to two beats beyond those that the buffer can
take (section 6.8).

W still never leads its AW at the port. The writer counts the AWVALIDs
raised at the port in a register, and raises the first WVALID of a burst
only after that burst's AWVALID has been raised at the port, never waiting
for AWREADY. The limits of 32 outstanding read bursts, 32 outstanding write
bursts and 4 write addresses ahead of W are counted on the unit side, where
a count is never below that at the port, so they also hold at the port.

Each slice takes ``rst_n`` combined with its unit's reset by a gate, with
no register on the path. Its valid and ready flops fall on the first edge
that samples ``rst_n`` low (section 8.2), and the beats that it holds are
dropped.

16.4 Reset and scan
-------------------

``rst_n`` keeps 303 ps into the clk registers and 283 ps into the cfg_clk
registers at SS. No register may stand on it, because the port valid and
ready registers must fall on the first edge that samples it low. Its
distribution is the port buffer and the gates in each unit that combine it
with the unit's reset. Branches of 50 um or more are routed on M5 to M7,
and run signoff-1.5-tnr_1g2 has one such branch, of about 98 um. Hold
cells stand on the near branches only. Hold repair puts its delay in front
of the load that needs it, so after repair on global routes each hold cell
whose input lies on a far branch is moved beside that branch's driver, and
its output, now the long wire, takes M5 to M7 in its turn. In release 1.6
``tnr_1g2`` has one such cell, in front of the core reset synchronizer's
first flop, moved from 58 um to 4 um from the pin.

``scan_in`` keeps 303 ps in the functional mode. Each chain therefore
starts at its flop nearest its scan_in pin, 2.5 to 26.5 um away in run
signoff-1.5-tnr_1g2, and that
flop's clock leaf comes first when the chain is ordered by leaf (section
13). There are 16 chains of at most 700 flops, as in ``tnr``.

16.5 Threshold voltage
----------------------

LVT is the base, and the targets allow SLVT on at most 25% of the cells.
Synthesis maps LVT only. The layout reads LVT and SLVT, but SLVT is barred
from repair and taken only by two swap steps. The first runs after
placement on the paths with negative slack and stops at 10% of the cells.
The second runs after the clock tree on the paths under the 10 ps setup
margin and stops at 15%. Each step ranks the cells of those paths by the
slack that SLVT is estimated to give them, 18% of the cell's delay up to
what each path lacks, and swaps the best first until the cap is reached.
Spare cells, hold cells and clock gates keep their masters. The fillers
include those of both threshold voltages, and the floorplan check fails a
layout with more than 25% SLVT cells.

16.6 Clock tree
---------------

The clock trees are built as in release 1.4 (section 13), with each macro
on its own gate. One move is added. Where the inputs of a macro or its
gate's enable still miss 10 ps of setup after the raise, the gate's clock
is made later by one BUFx2 delay at a time, up to three. A step stands only
while the paths out of the macro keep 60 ps of setup at SS, and while the
hold at FF of every input with less than 100 ps of setup stays over the
5 ps hold margin. Otherwise it is undone. The read address and the gate
enables must keep their hold without delay cells, since they have no setup
to spare. The fill inputs have setup to spare, and hold repair pads them.

Sign-off's port skew bar for clk is 5% of 0.833 ns, 41.7 ps.

16.7 Utilization window
-----------------------

``tnr_1g2`` is placed in the frozen outline of ``tnr`` (514 rows of 3,875
sites) by the same floorplan, grid and pin scripts, so its placed
utilization follows from its cells. In run signoff-1.5-tnr_1g2 the placed
cells take 8,479.0 um2 with the spares, and the macros 5,016.0 um2. On the notched core of
23,674.1 um2 this gives::

    (8,479.0 + 5,016.0) / 23,674.1 = 57.0%

The RTL of release 1.4, without the slices, placed at 55.0% in trial-1g2.
The floorplan check of ``tnr_1g2`` therefore holds its placed utilization
to 57% plus or minus 2 points, where that of ``tnr`` holds 52%.

16.8 Verification
-----------------

The benches and checks of the grade are listed below.

=============================== ========= ==================================================
Bench or check                  Grades    Content
=============================== ========= ==================================================
locked testbench                0 and 1   all 12 runs, on the RTL and the netlists
extra bench                     0 and 1   its runs, with the new run long_latency
``make test-slice``             1         the slice alone, with out_ready low for 300
                                          cycles while both entries are full, bursts
                                          back to back, resets in mid-traffic and an
                                          access in the first cycle after each reset
``make test-slice-bad``         1         six bad copies of the slice, each of which
                                          must fail
``make test-fixed-latency``     0 and 1   watches on the two fixed latencies (section
                                          11.6), and four bad copies, each of which
                                          must fail
sign-off                        1         run signoff-1.5-tnr_1g2
=============================== ========= ==================================================

In long_latency the memory answers after 182 cycles. That is the NoC's
150 ns round trip at 1.2 GHz (180 cycles) and the two cycles of the read
slices. On its frame of 16 tiles the lane use is 99.98% at both grades. At
grade 1 the extra bench's read_hold run allows exactly the two beats that
the R slice takes beyond the buffer.
