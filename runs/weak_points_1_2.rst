..  --------------------------------------------------------------------
..  weak_points_1_2.rst: random-start assertion and the turned-frame run
..  --------------------------------------------------------------------

===============================================
Random-start assertion and the turned-frame run
===============================================

Release 1.1 left two weak points in its verification. The current-sample
assertion of the tap fetch could fire from a random start state before
reset reached the unit, and the turned frame of the extra bench ran inside
its write_ahead run. Both are closed in ``tnr`` and ``tnr_l2``. The runs
below were made on the RTL of commit 9618665 and the benches of commit
7dd292e, on three CPUs.

1 Current-sample assertion
==========================

1.1 Cause
---------

The assertion checks that the current-tile reader runs at least one word
ahead of the select stage. It judged every cycle in which the unit's reset
register ``reset_n`` was high and a group took its current samples. From a
random start state ``reset_n`` can start high, with a valid group in the
select stage and an empty queue, so the assertion fired at one of the
first three clk edges (500 ps to 2,500 ps), while the core reset was still
on its way through the reset pipeline. Sign-off's RTL runs start from a fixed
state and never showed it.

1.2 Fix
-------

A flag ``reset_seen`` with a start value of 0 stands beside the
assertion. It is set at the first edge at which ``reset_n`` is low, and the
assertion judges only while it is set. The flag and the assertion are
kept together in one block that synthesis leaves out, and sign-off's
design check counts no tool switch outside assertions
(``rtl/tool_switches``, 0). A declared start value survives the
simulator's random start, as the notes of the tools folder record.

Both designs were synthesized with ``make synth`` and
``make synth DESIGN=tnr_l2``, before (RTL of 317d243, with the netlists
copied from the release build removed first) and after (9618665). Each
synthesis took 11 to 15 s. The netlists are the same byte for byte, and
the same as the copies from the release build. Their checksums are listed
below.

======== ================ ==================================================================
Design   RTL              SHA-256 of the synthesized netlist
======== ================ ==================================================================
tnr      317d243, before  0dfdb0d65a6daa4f727f419b4264cbe559a52a54e99359ed56c6eb6d1c6c82b2
tnr      9618665, after   0dfdb0d65a6daa4f727f419b4264cbe559a52a54e99359ed56c6eb6d1c6c82b2
tnr_l2   317d243, before  541943becc23bb56ed903fa3eb620c3171d8168ef7d782dcb006d39717b93055
tnr_l2   9618665, after   541943becc23bb56ed903fa3eb620c3171d8168ef7d782dcb006d39717b93055
======== ================ ==================================================================

1.3 Random-start runs
---------------------

``make bench-random-start`` runs the twelve runs of the locked testbench
and the five of the extra bench with ``tnr`` started from a random state,
once for each seed in ``RANDOM_SEEDS``, and fails on any run that does not
end in BENCH PASS or that reports an error. The seeds 10, 16, 22, 30, 39
and 40 are those at which the translation run of the RTL before the fix
fired the assertion, out of seeds 1 to 40, in both designs alike. The
results before and after the fix are listed below. The runs before were
made on a copy of the RTL with the old tap fetch, passed to the same
target as ``RTL_FILES``.

======== ====== ======== ====== ======
Design   RTL    Runs     Passed Failed
======== ====== ======== ====== ======
tnr      before 102      20     82
tnr      after  102      102    0
tnr_l2   before 102      20     82
tnr_l2   after  102      102    0
======== ====== ======== ====== ======

Every run that failed before ended in BENCH PASS, and its one error was
the assertion's message at 500 ps (130 runs), 1,500 ps (10) or 2,500 ps
(24). The 20 that passed are the
extra bench's runs from seeds 10 to 30, whose bench draws another start
state from the same seed. Seeds 39 and 40 fired it under both benches.

1.4 Fault run
-------------

The assertion guards against a reader that falls behind, so that a group
takes samples from a queue word whose read has not returned.
``make test-bench-random-start`` makes a copy of the RTL with
``tests/random_start/bad_rtl.tcl``, whose case ``reader_one_word`` changes
line 434 of the tap fetch to

.. code-block:: text

   assign reader_issue = advance && stored == 2'b00 && buffer_full[reader_buffer];

so that the reader fills only an empty queue, and runs translation on it
from seed 10. The run must fail with the assertion's message. In both
designs it did:

.. code-block:: text

   bad_rtl: reader_one_word, line 434 of rtl/tnr_tap_fetch.sv now reads: ...
   ok   reader_one_word: seed 10, ... current sample read before its word arrived

The message first came at 11,495.5 ns in ``tnr`` and 11,492.5 ns in
``tnr_l2``, in the first tile of the warp, and then again through the
frame. The bench failed as well (``BENCH FAIL: 2 errors in test
translation``), with 1,196 of 7,380 interior luma samples wrong in ``tnr``.

2 Turned-frame run
==================

The turned frame (extra_turn) is now the run ``turn`` of
``tnr_extra_tb``, and the ``[[extra_bench]]`` entries of
signoff/tnr.toml and signoff/tnr_l2.toml list it as a fifth run. The case
is unchanged (``gen_extra_cases.py --check``: 0 files differ).
write_ahead runs extra_stall alone and still checks all that it checked
on that frame: no first WVALID before its AWVALID, an AW lead of 4 bursts
and never more, the W beat count, the output planes and the registers. The
port and handshake monitors that watched the turned frame inside
write_ahead watch it in ``turn``. A second frame after a first in one run
without a reset, which write_ahead gave as a side effect, is still run by
the locked border run, which runs three frames.

Run in four states on the simulator, both runs passed in both designs.
The clk cycles to the end of each run are listed below, against 60,000
for every extra run.

============ ======== ========
Run          tnr      tnr_l2
============ ======== ========
write_ahead  36,869   32,725
turn         17,021   15,557
============ ======== ========

3 Sign-off runs
===============

Each design was run once, one after the other, with the command below
(``-j 3``, pinned with ``taskset -c 12-14``). Its unmutated runs of both
benches all passed in Verilator, ``turn`` among them.

.. code-block:: text

   signoff run signoff/DESIGN.toml --only lock,design,bench,mutants --out /var/cache/wp-build/so-DESIGN -j 3

The results are listed below beside the default draws of Surviving
mutants and the extra bench (section 4), which were made with the turned
frame inside write_ahead.

=========================== ======== ======== ======== =========== =====
Run                         Design   All      Control  Own bench % Time
=========================== ======== ======== ======== =========== =====
mutants-tnr-turn-default    tnr      28 of 30 19 of 20 93.3 / 95.0 272 s
so-tnr                      tnr      28 of 30 19 of 20 93.3 / 95.0 471 s
mutants-l2-turn-default     tnr_l2   29 of 30 19 of 20 93.3 / 95.0 294 s
so-tnr_l2                   tnr_l2   29 of 30 19 of 20 93.3 / 95.0 451 s
=========================== ======== ======== ======== =========== =====

Both designs keep their counts. The survivors of ``tnr`` are numbers 0,
11 and 107, and those of ``tnr_l2`` numbers 0 and 105, the same mutants as
in the earlier default draws, which Surviving mutants and the extra bench
answers in sections 3.6, 3.8 and 3.7. In ``tnr_l2`` the run ``turn`` kills
number 30, lane 1's upper-left tap always taken as covered
(``'tap_first[u] && tap_same[u][t]'`` stuck at 1 in
rtl/tnr_tap_window.sv line 272). That mutant survived the twelve locked
runs and the four extra runs without the turned frame in run
mutants-l2-extra-default:

.. code-block:: text

   30,all,caught,tnr_extra_tb.test=turn,"rtl/tnr_tap_window.sv:272: 'tap_first[u] && tap_same[u][t]' stuck at 1, ..."
   extra_turn: 33 output samples differ from the model
   BENCH FAIL: 1 errors in test turn

In the default draw of ``tnr`` no caught mutant is listed against an
extra run.

4 Not checked
=============

* Coverage, gate-level simulation and the draws of seeds 1 and 2 were not
  run. The extra bench is not part of the gate-level check.
* The random start covers the RTL of ``tnr`` alone, from six seeds, in the
  project's simulator. The benches stay in four states, and Verilator's
  own random start was not tried.
* Only one fault was run against the assertion. At two lanes it can miss
  either the first queue word or the second, and the run does not tell
  which term fired first.
* Neither new make target is a CI step.
