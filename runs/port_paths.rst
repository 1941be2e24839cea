..  --------------------------------------------------------------------
..  port_paths.rst: input port paths and their hold cells
..  --------------------------------------------------------------------

===============================
Input port paths and hold cells
===============================

1 Cause
=======

The worst setup path of the frozen layout (run signoff-freeze, +10.8 ps at
SS) ran from ``m_axi_rd_arready`` through the port buffer, which hold
repair had resized to an HB2xp67 delay cell (67 ps at SS), and five full
adders of the read master's burst count to ``ar_valid``. The delay served a
short path of the same port to ``ar_held`` and the outstanding count, and
sat on the one net that every path of the port shares.

Port budgets count from the mean register clock arrival, with a minimum
external delay of zero, so an input port still needs about 35 ps of
minimum delay at FF. The worst input hold path of the frozen layout shows
why:

.. code-block:: text

   140.3   reference register, early clock arrival (mean 151.3)
   182.3   data at u_regs.ar_full/D, after the port buffer and two gates
   162.8   capture register, late clock arrival
    10.0   clock uncertainty
     3.8   library hold time
     5.7   slack

The 5% derates on about 150 ps of tree move the reference arrival 11 ps
early and the capture arrival 8 ps late, and no common path is credited
between a port's reference register and its capture register. The capture
register also sits about 4 ps after the mean. With the uncertainty and the
hold time, a port path needs about 36 ps, against the 15 to 25 ps of a
port buffer, its wire and a gate. Port data registers behind clock gates
arrive 10 to 25 ps after the mean, and need more.

2 Attempts
==========

Each attempt below was built to GDS from the frozen placement and timed by
``make path-classes`` (the flow's own extraction, one corner a session).

The first run held the port buffers during hold repair, so that repair
could not resize one. Its global route left one gcell edge over capacity
by one track, over the current-tile SRAM at x = 80.4 to 84.4 um and y = 36
to 37.6 um, and the route stage stopped. There the frame parameter wires
from ``u_ctrl`` (x = 100 um) to the tile path cross the SRAM, and M6 is the
only horizontal layer over it. M6 and M7 hold no pins, so their routing
reserve went from 0.15 to 0.10, which cleared the edge in every later run.
With that, repair put its delay cell right after the ``arready`` buffer,
on the shared net, because all five of the port's hold-critical endpoints
lay behind it, and the worst input setup path rose only to +17.3 ps.

The second run fed the clock gates of the port data registers from nearer
the root. Twenty gates whose registers all take input ports were raised by
one or two levels, while the registers stayed within 25 ps of the mean.
Hold cells at the tree rose from 2,279 to 2,371, because the paths from
those registers into the core and into the SRAM write data then needed the
delay instead, so this was not taken. An earlier form, with copies of the
leaf buffers for the port registers, put one group outside the port skew
allowance and was not taken either.

The third run, which was taken (commit 3ce1da8), held the port buffers
and had hold repair keep 40 ps of setup in hand. The delay on the
``arready`` net moved in front of the short paths' loads, off the burst
count path.

3 Result
========

The worst slack of each path class before and after, at SS and FF, is
listed below in ps (``make path-classes``). No path runs from an SRAM to
an output port.

======================== ========= ========= ========= ========= ========= ========= ========= =========
Class                    SS setup  SS setup  SS hold   SS hold   FF setup  FF setup  FF hold   FF hold
                         e39d034   3ce1da8   e39d034   3ce1da8   e39d034   3ce1da8   e39d034   3ce1da8
======================== ========= ========= ========= ========= ========= ========= ========= =========
input to register        9.9       34.7      27.8      27.7      253.3     258.7     5.7       8.5
register to output       218.7     217.5     57.1      56.7      328.1     327.1     24.3      24.1
register to register     31.6      34.1      22.8      21.9      465.0     466.0     5.2       5.9
register to clock gate   77.7      71.3      118.9     117.7     486.6     480.4     59.0      58.4
input to clock gate      82.1      121.6     34.6      32.8      287.4     304.0     15.9      15.3
register to SRAM         30.0      63.4      70.8      73.7      444.4     462.4     14.9      16.9
SRAM to register         520.1     515.9     103.4     103.3     615.8     614.1     136.5     136.3
======================== ========= ========= ========= ========= ========= ========= ========= =========

The hold cells counted by the same report are these:

===================================== ========== ==========
Figure                                e39d034    3ce1da8
===================================== ========== ==========
input ports with hold cells           221 of 281 217 of 281
hold cells behind input ports         470        487
hold cells in the block               3,298      3,307
===================================== ========== ==========

Sign-off's timing checks on the new layout (``--only``
slack, electrical, clocks, sdc, constrained, parasitics and corners, all
passed) gave these slacks, against signoff-freeze:

================== ============ ============ ============ ============
Mode and corner    setup before setup after  hold before  hold after
================== ============ ============ ============ ============
func, SS           +10.8        +35.0        +21.5        +21.2
func, TT           +167.8       +181.3       +10.4        +10.6
func, FF           +253.2       +257.3       +4.8         +5.5
shift, SS          +6,460.8     +6,485.0     +21.5        +21.2
================== ============ ============ ============ ============

The whole sign-off from a clean clone of 3ce1da8 (run signoff-3ce1da8,
runs/outline.rst) gave the same slacks. Hold at SS fell by 0.3 ps, on a
path that is not binding. Hold at FF,
which binds, rose by 0.7 ps.

4 What remains
==============

Input ports still need hold cells, since the cause lies in the derates and
the zero minimum delay that the budgets give, not in the repair. The
count behind the ports rose by 17, as the delay now goes before each load
that needs it instead of on the shared net. The tree change that would
remove the need moved the same delay into the core, so it was not taken.
The figures above rest on the flow's extraction and on sign-off's timing
checks alone, and paths that touch the SRAMs rest on their typical-only
views.
