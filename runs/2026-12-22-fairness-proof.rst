Fairness proof and derivative replay
====================================

The bank arbiters' fairness rule (interface document, "Where requests
meet") is now proved inside the project, on ``agg_xbar`` as ``rtl/``
holds it, at 8 and 16 banks. The model replay, which ran only on
``falakro_agg``, now also runs the bench's traced runs of
``falakro_agg_2k``. Both run in CI. The RTL is the frozen 518103a. The
last run of each target below was made at 95c9db1, the earlier ones with
the same harness, job and replay, and none used more than 4 threads.

The proof
---------

The harness is ``tb/formal/fairness_check.sv`` and the sby job
``tb/formal/fairness.sby`` (engine abc pdr, 300 s limit a task). It is
the harness that the record "Round-robin and clock-gate rules in the
bench" used outside the project, with the same environment and
assertion. It ties the lane buses to 0, lets each lane's head request
any one bank, keeps a head on its bank until it is granted, and asserts
for every bank and lane that no other lane is granted that bank twice
while the lane waits. ``tb/formal/prove.py`` runs the tasks side by
side in ``build/fairness_proof``, prints each stage as sby starts it,
and judges every task from its status file and log::

  make fairness-proof
  make fairness-proof-broken

``make fairness-proof`` passes only when both sizes end in PASS from
abc pdr. It fails on a missing tool (sby, yosys, yosys-abc,
yosys-smtbmc, yosys-witness), on any other status, on a missing or
unreadable status file, and on a task still running after 360 s, which
it kills.

.. list-table::
   :header-rows: 1

   * - Task
     - Banks
     - Result
     - Time, four runs
   * - ``prove8``
     - 8
     - PASS (abc pdr)
     - 10.2 to 12.0 s
   * - ``prove16``
     - 16
     - PASS (abc pdr)
     - 54.9 to 67.1 s
   * - both, side by side
     -
     -
     - 55 to 67 s wall clock, 65 to 79 s of CPU in three of them

The last run printed::

  prove8: PASS, proved by abc pdr, 12.0 s
  prove16: PASS, proved by abc pdr, 62.9 s
  2 of 2 tasks as expected, 62.9 s in all

The outside run took 13 s and 80 s. Both sizes together stay near one
minute, so ``fairness-proof`` is in ``CI_STEPS`` after ``assertions``,
and ``.ci/run`` now checks that sby and yosys-abc are installed.

The broken copy
---------------

``make fairness-proof-broken`` writes a copy of ``rtl/agg_xbar.sv`` to
``build/fairness_proof/broken`` with ``tb/formal/step_pointer.sed`` and
stops unless exactly one line changed::

  63c63
  <         priority_q <= granted_below;
  ---
  >         priority_q <= (priority_q == '0) ? ~LANES'(1) : priority_q << 1;

It then runs the same job on the copy, and passes only when both sizes
end in FAIL on ``no_second_grant`` with a trace. The trace is read back
from the VCD, the failure is checked again from its requests and grants,
and the failing bank's steps are printed and kept in
``broken8_trace.txt`` and ``broken16_trace.txt``. Both sizes failed in
bank 0 with lane 2 waiting, in 3.4 s and 10.0 s. Step 0 is in reset,
where ``priority_q`` still holds the solver's start value.

.. list-table:: 8 banks, fails at step 3
   :header-rows: 1

   * - Step
     - Reset
     - Lanes requesting bank 0
     - Granted
     - ``priority_q``
   * - 0
     - 1
     - none
     - none
     - 00000001
   * - 1
     - 0
     - none
     - none
     - 00000000
   * - 2
     - 0
     - 1, 2
     - 1
     - 00000000
   * - 3
     - 0
     - 1, 2, 5, 6
     - 1
     - 11111110

.. list-table:: 16 banks, fails at step 2
   :header-rows: 1

   * - Step
     - Reset
     - Lanes requesting bank 0
     - Granted
     - ``priority_q``
   * - 0
     - 1
     - none
     - none
     - 01111001
   * - 1
     - 0
     - 1, 2
     - 1
     - 00000000
   * - 2
     - 0
     - 0, 1, 2
     - 1
     - 11111110

In both, lane 1 wins at pointer 0, the pointer steps to lanes 1 and up
whoever won, and lane 1 wins again while lane 2 waits. The RTL loads the
lanes above the winner instead (``granted_below``), which gives lane 2
the next grant.

Checks on bad inputs
--------------------

Each case was run through ``tb/formal/prove.py`` with ``--out
build/fairness_proof/bad``. Every one printed ``FAILED`` for its task and
exited with 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Output
   * - Proof asked of the broken copy (``--expect proof broken8``)
     - ``broken8: not proved, sby status 'FAIL 2 3', 3.6 s, FAILED``
   * - Counterexample asked of the RTL (``--expect counterexample
       prove8``)
     - ``prove8: no counterexample, sby status 'PASS 0 10', 10.6 s,
       FAILED``
   * - ``PATH=/usr/bin:/bin``
     - ``missing tool: sby yosys yosys-abc yosys-smtbmc yosys-witness``
   * - ``--limit 5`` on ``prove16``
     - ``prove16: killed after 5 s``, then ``no status file ..., sby
       exit -9``
   * - A copy of the job with ``timeout 5``
     - ``prove16: not proved, sby status 'TIMEOUT 8 3'``
   * - A copy of the job naming a missing source
     - ``prove8: no status file ..., sby exit 1, 0.2 s, FAILED``
   * - A copy of the harness with a syntax error
     - ``prove8: not proved, sby status 'ERROR 16 0'``
   * - A status file reading ``PASS, most likely``
     - ``unparsed status 'PASS, most likely'``
   * - An edit that changes no line, or two
     - ``the edit must change one line``

The last two were run on the judging function and on the target's shell
lines by hand. No run gave UNKNOWN, which is judged like any status
other than PASS.

The derivative's replay
-----------------------

``make replay`` takes its design, runs, bank count and core_clk period
from the grade, so the derivative's replay is::

  make replay BLOCK=falakro_agg_2k

CI runs it as ``2k:replay`` (``GRADE=2k``). It runs the twelve runs of
``design_2k.json`` and ``+test=random`` with seeds 2 to 9 in the
four-state simulator with ``FALAKRO_BANKS=16`` at ``+period_ns=0.941``,
and writes to ``build/replay_2k``. ``model/replay.py --banks 16`` fails
any trace whose first line names the block. Both sizes passed.

.. list-table::
   :header-rows: 1

   * - Replay
     - ``falakro_agg``
     - ``falakro_agg_2k``
   * - Bench runs passed
     - 20 of 20
     - 20 of 20
   * - Traces matched by the model
     - 20 of 20
     - 20 of 20
   * - Row beats
     - 77,429
     - 78,471
   * - Drain beats (EMPTY, CAPPED)
     - 115,388 (85,473, 4,396)
     - 246,460 (211,772, 8,492)
   * - Counter reads (one value allowed)
     - 1,370 (1,205)
     - 1,410 (1,237)
   * - Other reads, writes
     - 306, 839
     - 306, 855
   * - Beats lost to a core reset
     - 9
     - 9
   * - Simulation of the 20 runs
     - 13.5 and 13.8 s (two targets)
     - 24.3 to 29.6 s (three targets)
   * - Whole target, three runs
     - 22 to 26 s
     - 34 to 40 s

The derivative's hot run took 28,096 cycles, as in Verilator. The
derivative's replay takes well under three minutes, so it is in
``CI_STEPS``.

A trace of the derivative with one drained sum changed, and one with bit
12 of a drained group cleared, each failed, as did a block trace given
as 16 banks::

  python3 model/replay.py --banks 16 build/replay_2k/bad/hot_sum.trace
  MISMATCH build/replay_2k/bad/hot_sum.trace: line 541, cycle 4467: drain beat gave group 99 count 0 sum 1152921504606846976 EMPTY 1 CAPPED 0 bits 15:13 0x0 tlast 0, the model group 99 count 0 sum 0 EMPTY 1 CAPPED 0 bits 15:13 0x0 tlast 0

  python3 model/replay.py --banks 16 build/replay_2k/bad/workload_bit12.trace
  MISMATCH build/replay_2k/bad/workload_bit12.trace: line 3466, cycle 5679: drain beat gave group 0 count 12 sum -4195755758 EMPTY 0 CAPPED 0 bits 15:13 0x0 tlast 0, the model group 1024 count 12 sum -4195755758 EMPTY 0 CAPPED 0 bits 15:13 0x0 tlast 0

  python3 model/replay.py --banks 16 build/replay/runs/test-hot_seed-1.trace
  MISMATCH build/replay/runs/test-hot_seed-1.trace: line 1: the trace names a design of 8 banks, not 16

Each exited with 1. ``model/test_replay.py`` now also checks that a trace
of either size replayed as the other fails (17 passed, 0 failed).

What was not checked
--------------------

- The proof holds only under the harness's assumptions: a lane's head
  requests one bank at a time, and a head that is not granted keeps its
  request until it is. The lane's request register is meant to keep
  both, but no proof or assertion on ``agg_lane`` shows it.
- The proof covers ``agg_xbar`` alone with 8 lanes, and nothing of the
  lanes, banks or slice around it. It shows that no lane is passed
  twice, not how long a lane waits.
- No cover property shows that the environment reaches deep states. The
  broken copy's counterexamples reach only 2 and 3 steps.
- Only the pointer fault was tried on the harness. The mutants of the
  record "Round-robin and clock-gate rules in the bench" were not.
- ``make ci`` as a whole was not run, so the CI time with both new steps
  was not measured. They add about 100 s.
- The derivative's 1.2 GHz grade was not replayed
  (``GRADE=2k_1200`` would run it at 0.833 ns).
