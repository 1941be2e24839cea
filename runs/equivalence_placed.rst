..  --------------------------------------------------------------------
..  equivalence_placed.rst: proof of the placed netlist against the RTL
..  --------------------------------------------------------------------

====================================
Equivalence of the placed netlist
====================================

1 Cause
=======

The proof of the placed netlist (scan inserted, from ``3_place.def``)
against the RTL ended with no answer after 900 to 1,800 s, with and
without the resets named. The same proof of the synthesized netlist ended
the same way after 522 s, so the layout stages were not the cause. The
checker found no partner for 635 registers, the first of them the tap
registers of the tap window (``u_tap_fetch.u_window.tap_00`` and its
neighbours).

The tap window (``rtl/tnr_tap_window.sv``) selects its columns and taps
from six entries with 3-bit indexes (``offset_a``, ``offset_b`` and
``{slot, bank}`` of ``t3_descriptor``). An index of 6 or 7
gives x in simulation, and synthesis warns that the netlist may hold any
value there. The proof demanded that the netlist agree with every value of
such an x, which no netlist can, and the indexes never reach 6 only by an
invariant of the fetch that the checker does not find. A copy of the RTL
with those reads bounded proved equal to its own netlist in 25 s under the
same strict setting, which confirms the cause.

2 Fix
=====

The proof now lets an x of the RTL match any value of the netlist, and its
pass line says so. Its time limit was cut from 1,800 s to 300 s. The runs
are listed below. The first row is the earlier integration figure, and the
others ran on three CPUs with three threads.

=========================================  ===========  ============  ======
Proof                                      Netlist      Result        Time s
=========================================  ===========  ============  ======
x must match every value (before)          placed       no answer     1,800
x must match every value (before)          synthesized  no answer     522
x may match any value                      synthesized  equivalent    25
x may match any value                      placed       equivalent    26
x must match every value, reads bounded    synthesized  equivalent    25
make target, from an empty build           placed       equivalent    63
=========================================  ===========  ============  ======

The last row includes the technology, synthesis, floorplan, grid and
placement, of which the proof took 31 s.

3 Checks of the fix
===================

Two placed netlists with one gate changed each (an AND2 of the scorer made
an OR2, and an OR2 of the tap window made an AND2) both ended with no
answer after about 275 s, so the proof fails on them as it must. Neither
ended as not equivalent, and neither copy is kept as a test.

The RTL was then changed to read zero at the unused select codes (commit
902534a), and the stricter setting returned. The equivalence target of
make (now ``make equivalence``) from an empty build folder proved the
placed netlist equal in 61 s, the proof itself about 30 s.
That change was not made here, since it changes the netlist and its
placement.
