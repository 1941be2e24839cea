..  --------------------------------------------------------------------
..  l2_mutants.rst: surviving mutants of tnr and tnr_l2, extra bench
..  --------------------------------------------------------------------

=======================================
Surviving mutants and the extra bench
=======================================

``tnr_l2`` is ``tnr`` built at LANES = 2 with the release 1.0 testbench,
which stays locked and runs only its twelve named tests. The extra bench
``tnr_extra_tb`` is listed in the sign-off configurations of both designs,
so the mutant and coverage checks of ``tnr`` and ``tnr_l2`` count its
runs. The first runs were made on the RTL of commit 2387132, and the runs
with the turned frame on commit b43d97d, which builds the tap window's
split at two lanes. At one lane the two commits elaborate the same RTL.
Each run was made with the command below, on four CPUs, with no
``--seed`` for the default draw.

.. code-block:: text

   signoff run signoff/DESIGN.toml --only lock,design,bench,mutants,coverage [--seed N] -j 4

The runs are listed below.

========================= ====== ======= ======= ===============================================
Run                       Design Seed    RTL     Benches
========================= ====== ======= ======= ===============================================
mutants-l2-seed1          tnr_l2 1       2387132 release 1.0 testbench, 12 runs
mutants-l2-seed2          tnr_l2 2       2387132 release 1.0 testbench, 12 runs
mutants-l2-extra-seed1    tnr_l2 1       2387132 the same, and ``tnr_extra_tb`` with 4 runs
mutants-l2-extra-seed2    tnr_l2 2       2387132 the same, and ``tnr_extra_tb`` with 4 runs
mutants-l2-extra-default  tnr_l2 default 2387132 the same, and ``tnr_extra_tb`` with 4 runs
mutants-tnr-extra-default tnr    default 2387132 the same, and ``tnr_extra_tb`` with 4 runs
mutants-tnr-extra-seed1   tnr    1       2387132 the same, and ``tnr_extra_tb`` with 4 runs
mutants-tnr-extra-seed2   tnr    2       2387132 the same, and ``tnr_extra_tb`` with 4 runs
mutants-l2-turn-default   tnr_l2 default b43d97d the same, write_ahead with the turned frame
mutants-l2-turn-seed1     tnr_l2 1       b43d97d the same, write_ahead with the turned frame
mutants-l2-turn-seed2     tnr_l2 2       b43d97d the same, write_ahead with the turned frame
mutants-tnr-turn-default  tnr    default b43d97d the same, write_ahead with the turned frame
mutants-tnr-turn-seed1    tnr    1       b43d97d the same, write_ahead with the turned frame
mutants-tnr-turn-seed2    tnr    2       b43d97d the same, write_ahead with the turned frame
========================= ====== ======= ======= ===============================================

1 Survivors
===========

Both draws passed their bars before the extra bench, the first with no
margin on all mutants:

.. code-block:: text

   mutants-l2-seed1  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
                     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   mutants-l2-seed2  all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
                     control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The nine survivors are listed below with what became of each.

====== ==== ======= ==================================================== ===========================
Seed   No.  Draw    Change                                               Outcome
====== ==== ======= ==================================================== ===========================
1      11   all     scorer residual ``error_x`` bit 14 at 0 in the       caught, inlier_edge
                    compare against ``-limit``
1      18   all     ``ar_take`` at 0 in the ARREADY register's input     caught, lite_back_to_back
1      21   all     write master ``aw_ahead`` bit 2 inverted             caught, write_ahead and
                                                                         read_hold
1      28   all     fill state ignores ``warp_start``                    no legal input (3.1)
1      93   control corner projector slot bit 2 at 1 while idle          no legal input (3.2)
1      97   control chroma bank 2 written by fills of every region       no legal input (3.3)
2      15   all     tile fetch clock gate enable at 1                    power only (3.4)
2      101  control reset value of ``multiply_count`` 14, not 12         no legal input (3.5)
2      107  control RREADY compare ``open_beats > 1`` made ``> 0``       caught, read_hold
====== ==== ======= ==================================================== ===========================

The default draw of both designs and the draws of ``tnr`` were run with
the extra bench of four runs. The survivors are listed below. The first
three tnr draws are the same mutants at one lane as in the tnr_l2 draws of
the same seed, and each that the extra bench answers at two lanes it also
caught at one lane (seed 1 numbers 11, 18 and 22, seed 2 number 105).
Seed 2 number 105 is the survivor of section 3.5 of Surviving mutants of
the testbench, which read_hold now catches at one lane too.

====== ======= ==== ======= ================================================ =========================
Design Seed    No.  Draw    Change                                           Outcome
====== ======= ==== ======= ================================================ =========================
tnr_l2 default 0    all     pair store's reset of ``beat_valid`` lost        no legal input (3.6)
tnr_l2 default 30   all     lane 1's upper-left tap always taken as covered  caught, write_ahead
tnr_l2 default 105  control read-ahead flag of tap window entry 5 cleared    timing only (3.7)
                            when the entry is not in use
tnr_l2 2       104  control lane 1's tap mask at 1 for idle and              timing only (3.11)
                            unblended groups (new draw on b43d97d)
tnr    default 0    all     as tnr_l2 default 0                              no legal input (3.6)
tnr    default 11   all     read ahead of a start's second word tests bank   timing only at one lane
                            1 for a free entry, whatever its bank            (3.8)
tnr    default 107  control as tnr_l2 default 105                            timing only (3.7)
tnr    1       28   all     as tnr_l2 seed 1 number 28                       no legal input (3.1)
tnr    1       93   control as tnr_l2 seed 1 number 93                       no legal input (3.2)
tnr    1       97   control as tnr_l2 seed 1 number 97                       no legal input (3.3)
tnr    2       15   all     tile fetch clock gate enable at 1                power only (3.4)
tnr    2       26   all     tap window entry 4 always in use                 timing only at one lane
                                                                             (3.9)
tnr    2       99   control reset value of ``multiply_count`` 14, not 12     no legal input (3.5)
tnr    2       108  control ``multiply_chroma`` without its state term       no effect (3.10)
====== ======= ==== ======= ================================================ =========================

2 Extra bench
=============

The five reachable survivors change what the ports show, but only in
conditions that no locked run creates. The extra bench (tests/extra) adds
a run or a frame for each, with its own cases written by the model. Its
runs take under 60,000 cycles each.

* inlier_edge fits one hypothesis over 22 pairs. Four exact pairs of a
  mild perspective map sit at the indices of the first draw, and the
  other 18 lie within 2^14 of the limit T * abs(w), inside or outside it,
  low or high, in x or y. Four of them are just inside the low x limit
  with bit 14 of the residual set, which the mutant clears. FIT_INLIERS is
  checked against the model.
* lite_back_to_back offers 12 reads and 12 writes back to back, each
  request raised in the cycle after the one before is taken, with the
  responses held off 0, 1, 2 or 5 cycles. The interface handles one read
  and one write at a time, so no request may be taken while one of its
  kind awaits its response, and each response must carry its own value.
  The locked master drops its valid for a cycle after each transfer, so
  ARREADY in the cycle after a take was never tested.
* write_ahead holds W off in stretches of 150 to 400 cycles with AWREADY
  high, and a port monitor in every run counts the bursts whose AWVALID
  and whose first WVALID have been raised. W may not lead, and AW may lead
  by 4 at most. The mutant's lead reaches 5.
* read_hold holds W from the start of the frame, so the lanes stop in
  tile 0, whose buffer tile 2 needs next. After the read beats of tiles 0
  and 1 (462, from the footprints of the model) RREADY must stay low.
* write_ahead then runs the turned frame (extra_turn, 64x32, 4 tiles),
  whose reference is the current frame turned by 174 degrees. Its output
  planes and registers are checked against the model. The sign-off
  configurations name the four runs above, so the frame has no run of
  its own.

2.1 Two missing words of one bank
---------------------------------

A lane's four taps lie in at most two words of each of two rows, and the
word at row r and column j is in bank (r + j) % 2. A lane at the last
sample of a word therefore needs two words of each bank, its upper left
and lower right in one, and they miss together when the lane steps into a
new row and a new word column at once. Only the first missing tap of a
bank is read in a cycle, and every other missing tap must be of the same
word, or the group waits a cycle for its second read. At one lane this
happens in the locked runs, and the mutant that holds the flag of tap 2
(the lower-left tap of lane 0) at 1 was caught by the locked border run
in mutants-tnr-extra-seed2 (number 92).

Mutant 30 holds this flag at 1 for tap 4, the upper-left tap of lane 1,
so the group goes on and that tap takes the entry being filled with the
bank's first missing word. The mutant differs from the design only in a
cycle where tap 4 is the one missing tap that is not covered, which needs
a word of lane 0 in the same bank to miss as well. Lane 1 lies one sample
to the right of lane 0 in the output. Where the map keeps that order in
the reference, lane 1's upper-left word is mostly one of lane 0's own or
was read by the group before. A monitor bound into a copy of the tap
window outside the repository counted these cycles. On 90 frames of
128x64 with turns up to 24 degrees either way and scales of 0.5 to 1.4,
and 78 zoomed-in frames of 64x32, the case arose in 26 frames, all of
them zoomed in by 0.5 to 0.7 at least horizontally, at most 8 times a
frame. A copy of the RTL with the change made by hand changed 1 to 3
output samples in 12 of them and none in the other 14.

A map that reverses the order makes the case common. With the reference
turned by 170 to 178 degrees, each output row runs leftwards in the
reference, lane 1 lies left of lane 0, and a group that enters a new word
column while it moves down a row misses lane 0's lower-right word and
lane 1's upper-left word of one bank. The monitor counted 33 such cycles
in the 174-degree frame of extra_turn at two lanes, and the hand-made copy
changed 33 output samples. The frame is legal input. Its footprints are
at most 35x21 samples before clamping, inside the 48x24 limit, and all
four tiles are blended. At one lane it passes, with 36 waits for a second
word of one bank.

The mutant of read_hold was left without a test at one lane (Surviving
mutants of the testbench, section 3.5), because RREADY is tied to the
lanes' use of a buffer, which the ports do not show. read_hold takes as
its premise that the block holds less than one tile of output (96 beats)
outside its tile buffers, so that with no W beat taken the lanes are still
in tile 0. A design that buffered a whole tile of output could fail this
run without breaking the specification.

The first failing lines of the caught mutants in the extra runs are
listed below.

==== ======================== ===================== ======================================================================
No.  Run                      Test                  First failing line
==== ======================== ===================== ======================================================================
11   mutants-l2-extra-seed1   inlier_edge           FIT_INLIERS reads 0000000b, expected 0000000f (bits ffffffff)
18   mutants-l2-extra-seed1   lite_back_to_back     AXI4-Lite AR to 38 taken while an earlier read awaits its response
21   mutants-l2-extra-seed1   read_hold             AWVALID of write burst 5 raised 5 bursts ahead of W, above 4
107  mutants-l2-extra-seed2   read_hold             RREADY high after 462 beats, while the buffer of the next beat is in
                                                    use
30   mutants-l2-turn-default  write_ahead           extra_turn: 33 output samples differ from the model
==== ======================== ===================== ======================================================================

Mutant 21 fails write_ahead with the same line. Run by hand with the
command beside its log, mutant 107 ends ``BENCH FAIL: 2 errors in test
read_hold`` after 464 beats against 462. Mutant 30 run again with the
command beside its log ended ``BENCH FAIL: 1 errors in test write_ahead``
with the same line, the first sample wrong being luma (41, 4), 01c0
against 01bd. The four runs without the turned frame all passed on the
hand-made copy of mutant 30. The generator's ``--check`` failed on a copy
of the cases with one pair changed (``pairs.hex: differs``), and again
with one word of extra_turn's case.hex changed (``case.hex: differs``).

3 Survivors without a test
==========================

The five survivors below change no port in any legal sequence. None is
excluded from the mutant check.

3.1 Fill state and warp_start
-----------------------------

The warp_start branch of the fill sequence sets the fill buffer, the
finished flag and the descriptor flag, and leaves ``fill_state`` as it
is. The mutant lets ``fill_state`` take the case statement in that cycle.
``warp_start`` is raised one cycle after a fit ends, and a fit starts only
from an idle engine, after the previous frame's last write response. That
response follows the last tile's fill, which returned the fill state to
FILL_IDLE, and that tile's release returned the setup state to
SETUP_IDLE. A core reset puts both in their idle states too. In FILL_IDLE
the case statement changes ``fill_state`` only on ``fill_start``, which
needs SETUP_READY, so at every ``warp_start`` the state is FILL_IDLE under
either branch.

3.2 Corner projector slot while idle
------------------------------------

The mutant sets bit 2 of ``slot`` on the hold path of the counter, taken
while the projector is idle. A projection ends with ``busy`` falling as
``slot`` steps to 2, so the idle slot becomes 6 instead of 2. The slot
only selects the operands and sums of the schedule, and
``out_x_valid`` and ``out_y_valid`` need ``busy``. ``start`` clears
``slot`` and ``corner``, and comes only in SETUP_PROJECT, after the
previous projection has ended. Slots 0 and 1 after it store no sum, slot 2
loads ``sum_w`` from the product of slot 0's operands, and slot 4 loads
``sum_uv``, ``shift`` and ``w_ok``. Every value that a result depends on is
therefore rewritten from the new tile before it is read.

3.3 Chroma bank 2 write enable
------------------------------

Chroma bank 2 is bank 0 of buffer 1. With its region term at 1 it is also
written by the current-tile and luma-footprint writes of buffer 1, at
chroma address 5r + c/2 of their row and column. A fill writes the current
tile, the luma footprint and the chroma footprint in that order, and hands
the buffer to the lanes only after the last chroma write. The chroma fill
writes every word of rows 0 to the last row and columns 0 to the last
word of the footprint, which are the only words that the lanes' chroma
reads can use, so each of them is rewritten after any stray write. Words
outside the footprint hold stale data in the design as well, and the taps
are clamped to the footprint. Buffer 1 is never filled while the lanes
read it, so a stray write never meets a read of the bank.

3.4 Tile fetch clock gate
-------------------------

This is the mutant of section 3.3 of Surviving mutants of the testbench,
at two lanes. The gate is closed only while the fetcher is idle, with
``busy`` and ``warp_start`` low and out of reset. Every register behind it
then either holds because its condition is false (setup and fill state
machines, queue, outstanding count, ``ar_held``, the finished multiplier,
``buffer_full``) or is a data register read only beside a valid that is
low (the fill port beside ``wr_valid``, the corner projector as in 3.2).
The extra edges change power only, which a bench does not see.

3.5 Reset value of multiply_count
---------------------------------

With a reset value of 14 the footprint row multiplier is not done after a
core reset. When the fetcher's clock next runs it counts 15, 0, 1 and on
to 12, shifting ``product`` and ``multiplier``. ``multiply_done`` is read
only by ``start_ready`` at sequence indexes 2 and 3 and by
``multiply_chroma``, all in SETUP_READY. Every tile passes SETUP_DERIVE
first, where ``multiply_luma`` loads the count with 0, ``product`` with 0
and the multiplier with the tile's y0, ahead of the count. What the reset
value leaves is thus overwritten before it is read.

3.6 Pair store reset of beat_valid
----------------------------------

This is the mutant of section 3.1 of Surviving mutants of the testbench,
in the default draw of both designs. The pair store, its reset register
and the core reset pipeline have not changed since release 1.0 (the RTL
since then differs only in the lane define and the tap window), and none
depends on the lane count. The mutant differs only after a reset of one
or two cycles, which is not legal stimulus, so the reasoning holds at one
lane and at two.

3.7 Read-ahead flag of tap window entry 5
-----------------------------------------

This is the mutant of section 3.2 of Surviving mutants of the testbench.
The flag only ranks an entry for replacement and decides whether a read
ahead may take it, and taps are served by tag match. A fill takes an entry
that the group in T1 needs only if every entry of its bank is needed. At
two lanes a group needs at most three words of a bank, because two lanes
whose taps span more than three rows or two words are split and served
one at a time, so a demand fill never takes a needed entry, and a read
ahead takes only an empty or used one. Entries used by the groups in T2
and T3 are safe, since a fill's data is written one advance after its
read, when those groups have taken their samples. The mutant thus moves
only the choice of entry, and with it the cycle of a later wait. A copy
of the RTL with the change made by hand passed every frame that the
design passed, 181 frames at one lane and at two (the scans of 2.1, the
turned frames and extra_stall).

3.8 Read ahead of a start's second word
---------------------------------------

The mutant tests bank 1 for a free entry before the read ahead of the
start's second word, whatever the word's bank. Where the word lies in
bank 0, the read ahead can go ahead while bank 0 has no empty or used
entry, or be held while it has one. In the first case it takes bank 0's
best entry. One lane needs at most two words of a bank, so that entry is
an unused read ahead rather than one that the group needs, and the
mutant only changes which word is kept, so timing alone moves. At two
lanes a group can need all three entries of bank 0, and the read ahead
then overwrites one of them. The hand-made copy passed all 181 frames at
one lane, and failed one at two lanes, a 128x64 frame zoomed in by 0.6
and turned by 18 degrees, with 3 luma samples wrong. The mutant was not
drawn for tnr_l2 in any of the runs, so the extra bench has no frame for
it.

3.9 Tap window entry 4 always in use
------------------------------------

This is the mutant of section 3.4 of Surviving mutants of the testbench,
and its reasoning holds at one lane, where bank 0 works with two entries
and no fill takes an entry that the group needs. At two lanes the same
change makes a demand fill overwrite a needed entry when the group needs
three words of bank 0. The hand-made copy passed all 181 frames at one
lane and failed 132 of them at two, so at two lanes the locked runs would
catch it.

3.10 Chroma footprint multiply
------------------------------

This is the mutant of section 3.6 of Surviving mutants of the testbench.
The footprint multiplier is in the tile fetcher, which does not depend on
the lane count, and the reasoning there holds unchanged.

3.11 Lane 1 tap mask
--------------------

In mutants-l2-turn-seed2 the term ``lane_active[1]`` of lane 1's tap mask
is held at 1, so lane 1's taps also look up, miss and fill for groups that
are idle or unblended. A stray read during a fill becomes the fill's
write, because the bank port gives the write priority, so no buffer word
changes. The stray entries are invalidated at the next pass start, an
unblended sample takes the current sample and no tap, and an idle group
writes nothing. Only the window's contents and the cycle of a wait move.
The hand-made copy passed all 181 frames at two lanes.

4 Results
=========

The figures of every run are listed below. All and Control count the
extra bench; Own bench gives the percentages of all and control mutants
that sign-off gives for the design's own bench alone, which is what binds
at a release. Every run passed its mutant check, its 12 locked bench runs
and the extra runs without a mutant.

========================= ======== ======== ========== =========== ======= ======== =====
Run                       All      Control  Equivalent Own bench % Lines % Branch % Time
========================= ======== ======== ========== =========== ======= ======== =====
mutants-l2-seed1          26 of 30 18 of 20 1          86.7 / 90.0 99.205  98.753   328 s
mutants-l2-extra-seed1    29 of 30 18 of 20 1          86.7 / 90.0 99.205  98.753   266 s
mutants-l2-seed2          29 of 30 18 of 20 2          96.7 / 90.0 99.205  98.753   349 s
mutants-l2-extra-seed2    29 of 30 19 of 20 2          96.7 / 90.0 99.205  98.753   266 s
mutants-l2-extra-default  28 of 30 19 of 20 0          93.3 / 95.0 99.205  98.753   274 s
mutants-tnr-extra-default 28 of 30 19 of 20 0          93.3 / 95.0 99.206  98.639   262 s
mutants-tnr-extra-seed1   29 of 30 18 of 20 0          86.7 / 90.0 99.206  98.639   222 s
mutants-tnr-extra-seed2   28 of 30 18 of 20 0          93.3 / 85.0 99.206  98.639   269 s
mutants-l2-turn-default   29 of 30 19 of 20 0          93.3 / 95.0 99.01   98.557   294 s
mutants-l2-turn-seed1     29 of 30 18 of 20 1          86.7 / 90.0 99.01   98.557   243 s
mutants-l2-turn-seed2     29 of 30 18 of 20 2          96.7 / 85.0 99.01   98.557   258 s
mutants-tnr-turn-default  28 of 30 19 of 20 0          93.3 / 95.0 99.206  98.639   272 s
mutants-tnr-turn-seed1    29 of 30 18 of 20 0          86.7 / 90.0 99.206  98.639   222 s
mutants-tnr-turn-seed2    28 of 30 18 of 20 0          93.3 / 85.0 99.206  98.639   272 s
========================= ======== ======== ========== =========== ======= ======== =====

The line and branch figures of tnr_l2 fell from 99.205% and 98.753% to
99.01% and 98.557% with commit b43d97d, whose split logic at two lanes
(rtl/tnr_tap_window.sv lines 456 and 459) no run reaches. The extra runs
reach no line or branch that the locked runs miss. Gate-level simulation
was not run, and the extra bench is not part of it. The counts of 2.1 and
the hand-made copies of sections 3.7 to 3.11 come from simulations outside
sign-off, on the RTL of b43d97d.
