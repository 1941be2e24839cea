..  --------------------------------------------------------------------
..  notch_pins.rst: router markers at the link pins
..  --------------------------------------------------------------------

===============================
Router markers at the link pins
===============================

1 Cause
=======

The detailed router of the frozen layout (run signoff-freeze, commit
e39d034) ended with 104 markers, all between a ``corr_`` pin and the notch.
The route stage counted them apart as pin markers at the notch, and its
report gave 0 detailed route violations beside them, which is where the
runs table took its 0. Sign-off's routing check and DRC found nothing
there, since the notch holds no metal. The router's own count was 104.

The notched outline is written as a polygon, and the database turns the
notch into an obstruction on every routing layer, from the notch's inner
edges outward. The link pins are 0.4 um deep and end exactly on those
edges, so every pin touches the obstruction. The router's marker file
(``5_route_drc.rpt``) gave two markers a pin:

.. code-block:: text

   violation type: Short
           srcs: net:corr_data[0] obstruction:
           bbox = (162.3240, 77.4890) - (162.3420, 77.4910) on Layer M3
   violation type: Lef58SpacingEndOfLine
           srcs: net:corr_data[1] obstruction:
           bbox = (162.4880, 77.4900) - (162.5920, 77.4900) on Layer M5

Of the 104, 68 were shorts (every one of the 64 data pins on M3 and M5 and
the four control pins on M4 and M6) and 36 were end-of-line spacings. No
wire could mend them, since the pin shape itself meets the obstruction.

2 Fix
=====

At the start of the route stage, the notch obstruction on each pin layer is
cut back around each link pin by a pocket of 0.08 um on every side
(``notch_pin_pocket``). That is more than the end-of-line keep-out of any
pin layer (0.05 um on M6), and less than a wire of M2 or M4 with its spacing
on both sides (0.054 and 0.072 um), so no wire can run in a pocket. The pins
stay where the floorplan puts them, on the notch's inner edges. Every router
marker now counts in the route and ECO stages, which fail on any.

The cut was first made in the floorplan stage. The placer reads the
obstruction's shape too, and that run placed every cell anew, with 31 more
cells and a clock tree whose mean arrival rose from 248.8 to 278.5 ps at SS.
The cut was therefore moved to the route stage, and the placed DEF stays
byte for byte that of the frozen layout.

3 Result
========

The router's count before and after the fix is compared below, from the
same placed database.

============================== ================== ==================
Figure                         e39d034            3ce1da8
============================== ================== ==================
router markers, all            104                0
at the notch's inner edges     104                0
shorts, end-of-line spacings   68, 36             0, 0
sign-off routing and DRC       passed             passed (signoff-3ce1da8)
============================== ================== ==================

The route stage's report after the fix reads:

.. code-block:: text

   detailed route violations             0
   pin markers at the notch              0

The pockets were checked only by the router's count and by sign-off's
routing and DRC checks on the final layout. Whether a chip-level router
reaches the pins from the notch depends on the block's abstract, which the
integration notes describe.
