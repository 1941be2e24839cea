..  --------------------------------------------------------------------
..  mutants.rst: surviving mutants of the testbench
..  --------------------------------------------------------------------

==================================
Surviving mutants of the testbench
==================================

The testbench's mutants were run with
``signoff run signoff/tnr.toml --only lock,design,bench,mutants,coverage``
on the frozen RTL at LANES = 1, with the default draw (named seed 1 below, though ``--seed 1`` draws
another set) and with
``--seed 2``. The RTL was not changed. The RTL and the testbench were the
same at commits 3f44655 and b9b754e. The first two runs below were made at
3f44655 and the last two on b9b754e with the bench changes of section 2,
which landed as commit 125dda7.

============== ===== =============================================
Run            Seed  Bench
============== ===== =============================================
mutants-old-1  def.  11 runs, as committed
mutants-old-2  2     11 runs, as committed
mutants-1      def.  12 runs, section 2
mutants-2      2     12 runs, section 2
============== ===== =============================================

1 Survivors
===========

The default draw left the two survivors that runs/first_pass.rst lists.
The second draw caught 26 of 30 mutants (bar 26) but only 13 of 20 in
control logic (bar 14), so the mutant check failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 345 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent, 1 set aside)

Every survivor of both draws is listed below, with the place of the
change and what became of it.

====== ==== ======= ================================================== ==========================
Seed   No.  Draw    Change                                             Outcome
====== ==== ======= ================================================== ==========================
def.   0    all     pair store's reset of ``beat_valid`` lost          no legal input (3.1)
def.   107  control read-ahead flag of tap window entry 5 inverted     timing only (3.2)
2      13   all     address bit 6 of chroma bank 3 stuck at 1          caught, large_footprint
2      15   all     tile fetch clock gate enable stuck at 1            power only (3.3)
2      25   all     bit 16 of the scorer's ``word_a * pair_sx`` at 0   caught, pairs
2      26   all     tap window entry 4 always in use                   timing only (3.4)
2      94   control tap window entry tags written while held           caught, stalls
2      97   control tap window entry data written while held           caught, stalls
2      98   control read enable of current-tile bank 1 inverted        caught, stalls
2      103  control tile fetch ``corners_w_ok`` reset inverted         caught, border
2      105  control RREADY compare ``open_beats > 1`` made ``> 0``      timing only (3.5)
2      106  control last-AW guard of ``aw_raise`` stuck at 0           caught, stalls
2      108  control ``multiply_chroma`` without its state term         no effect (3.6)
====== ==== ======= ================================================== ==========================

2 New tests
===========

Most survivors of the second draw act only when the lanes or the write
master are held, or when a tile waits for its fill, and the bench had no
run in which that happens. A twelfth run, ``stalls``, has three frames.
The first runs the reset_frame case against a memory with 1,500 cycles of
read latency, so every tile starts on an empty buffer and the current-tile
reader issues two reads back to back. The second runs the border case with
the slaves ready in about one cycle of eight, below the lanes' rate, so the
write master stops the lanes every few samples and the tap window holds
with reads in flight. The third holds the frame's last AW until all of the
frame's W beats have gone out, which the interface allows because W never
waits for AWREADY. For this the memory model holds AWREADY low once a
given number of AW transfers have been taken.

Three cases were added to the generator. ``threshold`` has 64 pairs without
outliers, scored at a THRESHOLD of 2 (1/8 sample), which is near their
matching noise, so that many residuals lie within a few LSB of the limit
and the low bits of the scorer's products decide inliers. Its pair seed was
picked by running the model's fit with and without the product bit of
mutant 25. ``perspective`` is a 512x32 frame whose w falls from 1 to 0.03
across the width, so tile 12 of each tile row has a footprint of 27x16
inside the plane while its right corners have a w below 0.25. It is
unblended for w alone, and 8 of its 32 tiles are unblended that way.
``shear`` is a 128x128 frame in which y' follows x at -0.73 and hardly
depends on y, so the footprints are thin diagonal bands and the chroma
bounds of some tiles reach the full 14 rows. Chroma bank 1 then holds
words of row 13 at addresses 64 and above, and the taps of tile 9 read
words of row 0 at the addresses 64 below them. Its homography was picked
by a search of the model over maps of this kind, for one whose fitted words
give such a tile in the second buffer. The bench took frames of at most
256x128 samples before, and now takes any frame of at most that many
samples. The pairs run takes the threshold case, the border run the
perspective case and the large footprint run the shear case.

The core reset run also drops rst_n for 8 cycles in each phase of a link
transfer: with a beat waiting at the closed store, with a middle beat and
with the last beat taken on the edge that samples the reset and on the
edge before it, and with the beat of an empty list at the same two edges.
Each reset is followed by a whole list and frame, which are checked against
the model. This adds no catch (section 3.1) but covers the link phases
that the earlier mid-list reset met only by chance.

The failing lines of the caught mutants in mutants-2 are listed below.

==== =============== ====================================================================================
No.  Run             First failing line
==== =============== ====================================================================================
13   large_footprint shear: 0 of 16384 luma and 3 of 8192 CbCr samples differ from the model
25   pairs           FIT_INLIERS reads 0000001d, expected 0000001c (bits ffffffff) [case threshold]
94   stalls          border: 18 of 32768 luma and 7 of 16384 CbCr samples differ from the model
97   stalls          border: 5 of 32768 luma and 1 of 16384 CbCr samples differ from the model
98   stalls          reset_frame: 46 of 8192 luma and 0 of 4096 CbCr samples differ from the model
103  border          perspective: 2998 of 16384 luma and 1469 of 8192 CbCr samples differ from the model
106  stalls          AW at 00109000 with AWLEN 3 writes 00109000, outside the output planes
==== =============== ====================================================================================

Mutants 13 and 97 are caught by 3 and 6 samples only. Mutant 13 depends on
the fitted words of the shear case and mutant 97 on where the holds fall
in the border frame, so a change to the generator or to the bench's random
draws can lose either.

3 Survivors without a test
==========================

The survivors below are listed as weaknesses of the bench. None is
excluded.

3.1 Pair store reset of beat_valid
----------------------------------

``corr_ready`` takes ``rst_n`` directly, while the store's own
``reset_n`` comes through the two-register reset pipeline and one more
register in the store. With rst_n sampled low first at edge 0 and high
again at edge R, the registers hold the values below after each edge.

================== ====== ====== ====== ============ ====== ====== ====== ======
After edge         0      1      2      3 to R-1     R      R+1    R+2    R+3
================== ====== ====== ====== ============ ====== ====== ====== ======
rst_n sampled      0      0      0      0            1      1      1      1
``rst_n_core``     old    0      0      0            0      1      1      1
store ``reset_n``  old    old    0      0            0      0      1      1
``corr_ready``     0      0      0      0            0      0      0      1
================== ====== ====== ====== ============ ====== ====== ====== ======

``beat_valid`` takes its reset at edges 3 to R+2, where ``reset_n`` from
the edge before is low. The mutant loads ``corr_valid & corr_ready`` there
instead of 0, and ``corr_ready`` from the edge before is low at every one
of those edges, so both load 0. A beat can still be taken on edge 0, since
``corr_ready`` was high before it. It is written at edge 1, before the
reset reaches the store, in the design and in the mutant alike, and the
list is cleared with the rest of the store. In general the mutant differs
at edge k only if rst_n is sampled high at k-4 and k-1 and low at k-3, that
is for a reset of one or two cycles. Any reset of three cycles or more
hides it, and the specification asks for 8. The seven link phases of
section 2 ran with the mutant on and passed. A reset shorter than 8 cycles
is not legal stimulus, and the bench's own port checks fail on one.

3.2 Read-ahead flag of tap window entry 5
-----------------------------------------

``entry_future`` marks an entry filled by a read ahead and not yet used.
It only ranks the entries of a bank for replacement (an unused read ahead
above a used entry) and decides whether a read ahead may take an entry.
Taps are served by tag match, and a fill never takes an entry that the
group in T1 needs, so no tap value can change. Only the choice of the
entry to replace can, and with it whether a later tap misses and waits a
cycle. The mutant clears entry 5's flag one cycle after its read ahead
unless the entry is used in that cycle, and keeps it set while the entry
is used.

A monitor bound into the unmutated tap window (outside the repository)
tracked the mutant's flag and the replacement decision. In the runs on the
reset_frame case (core_reset, errors, registers, list_sync, stalls) the
decision differs a few times a frame: with entry 5 and another entry of
bank 1 both holding unused read aheads, the mutant replaces entry 5
instead of the other. A hash of the cycle of every W and R transfer of the
checked frames was the same with and without the mutant in all twelve
runs of the final bench, so none of these choices cost a cycle. A tap sequence in which the
kept read ahead is used at the next row start would cost one cycle there,
and the specification fixes no cycle count for the lanes other than lane
use of at least 95% over the workload. A check could only compare with
this implementation's own count, so none was added.

3.3 Tile fetch clock gate
-------------------------

The gate is closed only while the fetcher is idle (``busy`` low, no
``warp_start``, out of reset). Every register behind it then either holds
because its condition is false (setup and fill state machines in their idle
states, queue, outstanding counts, ``ar_held``, the finished multiplier,
``buffer_full``) or is a data register that is read only with a valid that
is low (the ``wr_`` fill port beside ``wr_valid``, the corner projection
with ``start`` low). The extra edges change only power.

3.4 Tap window entry 4 always in use
------------------------------------

With ``entry_needed[4]`` at 1, entry 4 ranks as in use and is never chosen
for a fill while another entry of bank 0 is free or used, so bank 0 works
with two entries. A group of one lane needs at most two words of a bank
and never splits, so a fill never takes an entry that the group needs and
no tap changes. Only timing moves: the last W beat of most checked frames
comes 1 to 7 cycles later (7 in the shear frame), and that of the later
frames of list_sync up to 16 cycles earlier, since the memory's random
latencies then fall differently. As in 3.2, the specification fixes no
such count.

3.5 Read ready late to fall
---------------------------

After the last beat of a tile's fill is taken, the mutant keeps RREADY high
for another cycle, and a beat of the next tile taken then also takes the
fill's count of open beats past zero, so RREADY can stay high until the
two-beat queue is full. Beats of the next tile are thus taken before its
buffer is free. They wait in the queue in order, and the unpacker counts
rows and beats from the footprint, so every buffer is written as before,
and every output matched in all twelve runs. The specification ties
RREADY to the lanes' use of the buffer, which the ports do not show. A W
beat shows that samples were made, but not that the lanes have finished
with a buffer, unless the write master's buffering is assumed, and the
specification gives no figure for it.

3.6 Chroma footprint multiply
-----------------------------

Without its state term, ``multiply_chroma`` also starts the footprint row
multiplier outside SETUP_READY while ``sequence_start`` is set with
``sequence_index`` at 2 and the multiplier idle. That happens only after
an unblended tile, whose read sequence ends at index 2, until the next
SETUP_DERIVE. SETUP_DERIVE starts the luma multiply, which takes priority,
and resets the sequence to index 0, and ``product`` is read only in
SETUP_READY at indexes 2 and 3 once the multiplier is done. The extra
multiplies are overwritten before anything reads them, so no input
reaches this mutant.

4 Results
=========

The figures of the runs are listed below. Bench time is the sum of the
runs' wall times in sign-off's bench logs, which vary with the load of the
machine (the same bench took 3.9 s and 4.7 s).

=============================== ============== ============== ============== ==============
Figure                          mutants-old-1  mutants-1      mutants-old-2  mutants-2
=============================== ============== ============== ============== ==============
mutants caught, all             29 of 30       29 of 30       26 of 30       28 of 30
mutants caught, control         19 of 20       19 of 20       13 of 20       18 of 20
mutant check                    pass           pass           fail           pass
coverage, lines                 99.0%          99.0%          99.0%          99.0%
coverage, branches              98.4%          98.4%          98.4%          98.4%
bench runs                      11             12             11             12
bench time                      2.7 s          3.9 s          2.9 s          4.7 s
=============================== ============== ============== ============== ==============

The lines of mutants-2 read:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 280 s
           note: survivor 15 (all): rtl/tnr_clock_gate.sv:12: u_tile_fetch.u_gate.enable stuck at 1 ...
           note: survivor 26 (all): rtl/tnr_tap_window.sv:220: bit 4 of the value after 'entry_needed[e] = 1'b1;' stuck at 1 ...
           note: survivor 105 (control): rtl/tnr_tile_fetch.sv:639: bit 0 of a constant inverted in 'open_beats > 9'd1' ...
           note: survivor 108 (control): rtl/tnr_tile_fetch.sv:422: 'setup_state == SETUP_READY' stuck at 1 ...
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

The workload figures did not move (lane use 99.91%, 4K frame 12,652 us).
The bench's twelve runs also pass in the four-state simulator
(``make bench-four-state``, 13.9 s). ``model/gen_cases.py --check``
finds every case file as generated.

Not checked: the new runs were not simulated on the synthesized or final
netlist (sign-off's gatesim check), and no draw other than seeds 1 and 2
was run. The claims of 3.2 and 3.4 rest on the runs of the bench and a
monitor kept outside the repository, and those of 3.1, 3.3, 3.5 and 3.6 on
reading the RTL, which the runs with those mutants on agree with but do
not prove.

5 Release 1.4
=============

Release 1.4 clocks each SRAM macro through a gate of its own in its
wrapper, enabled by the bank's exact access, and the pair store and the
tap fetch connect their SRAMs to it (Blanco-TNR architecture, section 13).
The tap fetch's unit gate, which clocks the unit's registers and the ten
tile-bank gates, is unchanged. The default draw moved with these files. It
was run on both designs with the command below, on CPUs 12 to 14, on the
RTL of commit 883748a, with the twelve locked runs and the five runs of
the extra bench.

.. code-block:: text

   signoff run signoff/DESIGN.toml --only lock,design,bench,mutants,coverage -j 2

The figures of both designs are listed below. The extra bench has the same
five runs as before.

============================ ============ ============
Figure                       tnr          tnr_l2
============================ ============ ============
mutants caught, all          27 of 30     28 of 30
mutants caught, control      19 of 20     19 of 20
set aside, all and control   1 and 1      1 and 1
mutant check                 pass         pass
mutant check time            749 s        664 s
coverage, lines              99.214%      99.020%
coverage, branches           98.656%      98.575%
============================ ============ ============

The ECO configurations of release 1.3, on the 1.3 RTL without the gates,
caught 28 of 30 and 19 of 20 (tnr) and 29 of 30 and 19 of 20 (tnr_l2) in
the default draw (Release 1.3, section 2), so each design has lost one
mutant of all, number 15 below. Every mutant count equals the count by the
locked bench alone, which is what binds at a release.

The mutant set aside in control logic is chroma bank 3's chip enable stuck
at 1 (``write | read``). The same change was caught at release 1.3, by
backpressure in tnr and by errors in tnr_l2, where a stray read replaces
the read data that the bank holds through a stall. The bank's gate now
clocks the macro only on an access, so the stuck enable never meets an
edge.

The survivors are listed below with what became of each.

====== ==== ======= ================================================== ==============================
Design No.  Draw    Change                                             Outcome
====== ==== ======= ================================================== ==============================
both   0    all     pair store's reset of ``beat_valid`` lost          no legal input (3.1)
tnr    11   all     read ahead of a start's second word tests bank 1   timing only at one lane
                    for a free entry, whatever its bank                (Surviving mutants and the
                                                                       extra bench, section 3.8)
both   15   all     tap fetch unit clock gate enable stuck at 1        power only (5.1)
tnr    107  control read-ahead flag of tap window entry 5 inverted     timing only (3.2)
tnr_l2 105  control as tnr 107                                         timing only (3.2)
====== ==== ======= ================================================== ==============================

Only mutant 15 is new. Mutants 0, 11 and 107 of tnr and 0 and 105 of
tnr_l2 were drawn with the same text in both sign-off configurations of
release 1.3, where number 15 was a test-enable mutant of the controller's
clock gates that list_sync caught. Mutant 107 is the mutant of section
3.2. Its statement moved from line 479 to line 499 of
rtl/tnr_tap_window.sv with the split logic of commit 2387132, and the tap
window has not changed since commit b43d97d. The chip enables stay exact,
and a bank keeps its read data through a stall with its gate closed as it
did with the unit clock held, so the gates move no cycle of the tile path
and the reasoning of 3.2 and of section 3.8 of Surviving mutants and the
extra bench holds.

Each survivor's runs were repeated with the commands beside its logs, and
all 17 passed. Copies of the RTL with mutants 11, 15 and 107 made by hand
were also run in the four-state simulator, with the wrappers' assertions
on, through the twelve locked runs and all twelve tests of the extra
bench, at one lane and at two. A monitor bound into the design outside the
repository hashed every output port of ``tnr`` at every clk edge, with 1,
0 and unknown told apart, and counted the edges of the tap fetch's unit
clock and of each tile bank's macro clock. Every run passed with no
assertion failing. The RTL of commit 6e978c6, before the gates, gave the
port hashes of the 1.4 RTL in all 24 runs at both lane counts. The port
hashes of the copies are compared with the design's below.

========== ====== ================ ===================================================
Mutant     Design Runs unchanged   Runs that differ
========== ====== ================ ===================================================
11         tnr    24 of 24         none
11         tnr_l2 24 of 24         none
15         tnr    24 of 24         none
15         tnr_l2 24 of 24         none
107        tnr    22 of 24         read_hold (ends 2 cycles later), write_ahead
107        tnr_l2 22 of 24         read_hold, write_ahead (both end on the same cycle)
========== ====== ================ ===================================================

Both runs that mutant 107 moves hold the write channel off over the
extra_stall frame. A count of the cycles in which the tap window holds a
group, added to the monitor for these two runs and turn, shows one wait
more than the design in each of the two (14 against 13 at one lane, 23
against 22 at two) and the same count in turn. At one lane the W beats of
read_hold fall one cycle behind from clk edge 18,938 on, and the run ends
two cycles later. Every output still matched the model, so only the cycle
of a wait moves, as section 3.2 expected. Mutant 11 changed no port in any
cycle of these runs.

5.1 Tap fetch clock gate
------------------------

The tap fetch's unit gate is enabled by ``busy``, ``warp_start``, a fill
write or the unit's reset. ``busy`` rises with ``warp_start`` and is held
for 24 advancing cycles more (``DRAIN_CYCLES``) once the sequencer has
issued the frame's last group. That group needs about 14 of them, with its
waits, to pass the lanes' six front stages, the window's three and the
five back stages and to release its buffer. The gate is therefore closed
only while the unit is idle, between frames and through the fit. The
mutant holds it open, so the unit's registers also see every edge of that
time.

While the unit is idle, the sequencer has no pending frame and no active
tile and issues no group, so every valid of the pipeline stays low (the
front, skid, T2, select and back groups, ``delay_valid``, the window's
``data_pending`` and ``tile_done``). Registers with a condition hold: the
sequencer's state, the window's entries and row start, and the
current-tile reader and queue, whose reads also need ``buffer_full``,
which is low once the last tile is done. The others are data registers
loaded whenever the pipeline advances or on every edge (the lanes' stages,
the window's tap descriptors, the footprint geometry), which are read only
beside a low valid and are reloaded by each group before it reads them. At
the next ``warp_start`` the sequencer loads its origins, the reader and
queue clear, and the first group of each pass empties the window, under
either gate.

Since release 1.4 the unit's gated clock feeds the ten tile-bank gates,
each enabled by that bank's own write or read. An idle unit makes neither,
so the bank gates stay closed and every macro sees the edges that it sees
in the design. The wrappers' assertions compare each macro clock edge with
the bank's access and not with the unit's clock, so they hold with the
mutant as well, and would not catch it even in a run that kept them. The
runs of section 5 agree: every macro clock count and every port hash was
that of the design, while the unit's clock ran on every edge. A copy with
the tile banks' test enable tied high failed the translation run in the
same setup with ``macro clocked in a cycle without an access``, so the
assertions were active.

The unit's clock edges in the workload run and over all 24 runs are listed
below.

========================== ========= ========= ========== ==========
Clock edges                tnr       tnr_l2    tnr, 24    tnr_l2, 24
                           workload  workload  runs       runs
========================== ========= ========= ========== ==========
clk                        249,524   225,006   1,655,630  1,444,772
unit clock, design         49,748    25,230    545,571    334,666
unit clock, mutant         249,524   225,006   1,655,630  1,444,772
========================== ========= ========= ========== ==========

The extra edges reach the unit's registers and the gates that synthesis
infers inside it, and change only power. No bench can see them, because a
bench may not reach inside the design, and only a power figure of the
netlist would count them. This is the kind of mutant of section 3.3, in
the other unit. No bench test was added. The project's own check
``make test-sram-gates`` now binds a watch to every unit clock gate
(tests/sram_gates/tnr_clock_gate_watch.sv), which fails a gated clock edge
after a low phase with the gate's enable and test enable both low. On a
copy with the enable of every unit gate tied high it fails with
``u_regs.u_regs_gate.u_watch: unit clock edge without its enable`` on both
designs, and it passes the unchanged RTL. Sign-off's mutant runs leave
assertions out, so the mutant stays a survivor there.

5.2 Results
-----------

No survivor of the 1.4 draw changes what the ports show in a way that the
specification fixes, so the extra bench keeps its five sign-off runs and
the figures above stand. Not checked: no draw other than the default was
run on the 1.4 RTL, no copy was simulated as a netlist, the hand-made
copies follow the mutants' text rather than sign-off's own mutated design,
and the claims of 5.1 rest on reading the RTL and on the runs of both
benches, which agree with them but do not prove them.

6 Release 1.5
=============

Release 1.5 adds ``tnr_1g2``, whose RTL at grade 1 holds the register
slices of the AR, R and AW channels (specification section 16.3). The RTL
of ``tnr`` and ``tnr_l2`` is that of release 1.4 at grade 0, so their
draws did not move. The default draw of ``tnr_1g2`` was made in its
sign-off run (signoff-1.5-tnr_1g2), with the twelve locked runs and the
six runs of the extra bench, long_latency among them. Its figures are
listed below.

============================ ============
Figure                       tnr_1g2
============================ ============
mutants caught, all          27 of 30
mutants caught, control      19 of 20
set aside, all and control   1 and 1
mutant check                 pass
============================ ============

One mutant of the draw falls in a slice. Number 12 holds bit 20 of an
entry of the AW slice at 1, and backpressure catches it, since the write
address that the slice hands on then differs. The survivors are those of
``tnr`` in release 1.4, by the same text, so their answers stand. They are
listed below.

==== ======= ================================================== ==============================
No.  Draw    Change                                             Outcome
==== ======= ================================================== ==============================
0    all     pair store's reset of ``beat_valid`` lost          no legal input (3.1)
11   all     read ahead of a start's second word tests bank 1   timing only at one lane (5)
                for a free entry, whatever its bank
16   all     tap fetch unit clock gate enable stuck at 1        power only (5.1), and
                                                                ``make test-sram-gates``
                                                                fails it
107  control read-ahead flag of tap window entry 5 inverted     timing only (3.2)
==== ======= ================================================== ==============================

Number 16 is number 15 of release 1.4, whose place in the draw moved with
the slice's file. ``make test-sram-gates`` runs in CI for ``tnr_1g2`` too,
and its watch on the unit gates fails a copy with every unit gate's
enable tied high at grade 1 as at grade 0. Not checked: no draw other than
the default was run at grade 1, so the slices met one mutant only, and
the slice's own bench and its six bad copies (``make test-slice-bad``)
stand in for a wider draw.
