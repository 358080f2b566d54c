Bench runs replayed through the reference model
===============================================

Until this run the bench's scoreboard and the reference model had never
been compared. The bench now carries a trace module (``tb/trace.sv``),
bound to ``falakro_agg``, that writes every row beat and drain beat
taken, every APB setup phase and completed access, and every reset edge,
each with its ``core_clk`` edge count. It writes only when the run is
given ``+trace=FILE``. Sign-off compiles the bench from ``design.json``,
which does not list the trace module, so its bench runs are unchanged.

``model/replay.py`` reads a trace and feeds the row beats, commands and
resets in order to the model in ``model/falakro_model.py``. It compares
every drained beat with the model's, every register read with the
model's value, and the refusal of every write with the model's. The
model needed nothing new, because it already had START, CLOSE, the core
reset and the ends of CLEAR and FLUSH. What the ports cannot show is
handled in the replay:

- A write acts in the core somewhere between its setup phase and the
  end of the access. A START is applied early when a row beat shows that
  the batch is open, and a CLOSE when a drain beat shows that it closed.
- A read may return any value that the model held from 4 cycles before
  the setup phase to the end of the access, since the counters follow
  the rows a few cycles late (interface document, Registers).
- STATUS may show FLUSH or DRAIN from CLOSE to the first drain beat.
  CLEAR may end from 128 to 140 cycles after the core reset is released.
  The RTL left CLEAR 136 cycles after the release in the core_reset run.
- A beat taken on the edge that first sees a core reset is lost
  (interface document, Resets). A beat taken later than that fails.
- An access that meets a core reset may end refused and then changes
  nothing. A write cut by an APB reset may or may not have acted, so the
  replay follows both outcomes until a later read or beat decides.

``make replay`` runs the replay's own tests, then every bench run of
``design.json`` and ``+test=random`` with seeds 2 to 9 in the project's
four-state simulator, and then the replay. It fails on a bench run that
does not pass, on a missing, empty, unfinished or unparsed trace, on a
mismatch, and on a trace with no drain beat or no counter read. It is in
``CI_STEPS`` after the model tests.

Results
-------

``make replay`` on a clean clone of commit 80c9054 with the Makefile of
commit 5db06cf (RTL c8c259b, bench 0fea390) took 14.9 s and printed
``replay: 18 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Run
     - Row beats
     - Drain beats
     - Counter reads (one value allowed)
     - Writes
   * - workload
     - 3,300
     - 2,048
     - 22 (21)
     - 10
   * - cap
     - 24,630
     - 3,072
     - 42 (41)
     - 15
   * - commands
     - 1,236
     - 13,312
     - 140 (110)
     - 161
   * - core_reset
     - 510
     - 3,472
     - 198 (173)
     - 41
   * - apb_reset
     - 600
     - 2,048
     - 26 (25)
     - 11
   * - the other 13 runs
     - 12,205
     - 63,488
     - 717 (632)
     - 444
   * - all 18 runs
     - 42,481
     - 87,440
     - 1,145 (1,002)
     - 682

Every drained beat, counter read and write outcome agreed. Five row
beats in the random runs were taken on the edge that first saw a core
reset and were dropped as the interface document states.

Simulator time
--------------

The same 18 runs were timed with Verilator and with the four-state
simulator, on this machine with 4 threads.

.. list-table::
   :header-rows: 1

   * - Simulator
     - Build
     - 18 runs
     - Total
   * - Verilator 5.046
     - 43.9 s
     - 5.3 s
     - 49 s
   * - Four-state simulator
     - with each run
     - 8.2 s (0.28 s to 0.64 s a run)
     - 8.2 s

The four-state simulator is used, since it compiles the bench in well
under a second. The Verilator traces of the same runs were replayed as
well and also matched (18 passed). Their random runs differ from the
four-state ones, because the two simulators draw different numbers.

The check on bad inputs
-----------------------

Three traces were changed by hand from the run ``+test=random +seed=4``:
one drained sum raised by 1, one row beat deleted, and the file cut
short at 100,000 bytes::

  T=build/replay/runs/test-random_seed-4.trace
  sed '98s/ drain ffffffff9ab15d6400020000 / drain ffffffff9ab15d6500020000 /' $T > build/replay/bad/sum.trace
  sed '2448d' $T > build/replay/bad/dropped_row.trace
  head -c 100000 $T > build/replay/bad/cut_short.trace
  python3 model/replay.py build/replay/bad/*.trace

The replay printed (paths shortened) and exited with 1::

  MISMATCH sum.trace: line 98, cycle 1414: drain beat gave group 0 count 2 sum -1699652251 tlast 0, the model group 0 count 2 sum -1699652252 tlast 0
  MISMATCH dropped_row.trace: line 2623, cycle 6135: the read of ROWS begun at cycle 6093 gave 0x6d4 at cycle 6135, the model allows 0x6cf
  MISMATCH cut_short.trace: line 1971: cannot parse '4650 drain 0000000000000000000'
  replay: 0 passed, 3 failed

With the simulator replaced by ``false`` (``make replay
TRACE_SIMULATOR=false``), every run printed ``exit 1, no verdict``, the
replay printed ``MISMATCH ...: the trace is missing`` for each of the 18
traces, and make stopped with exit 2. ``model/test_replay.py`` also
builds traces from the model and checks that an altered sum, a deleted
beat, an altered ERRORS read, a refused START, an unparsed or unknown
value, a missing end line, an empty or absent file, a trace with nothing
to compare, a beat three cycles into a core reset and a STATUS read of
IDLE before 128 cycles of CLEAR each fail (11 passed, 0 failed).

Weaknesses and what was not checked
-----------------------------------

- The replay runs the bench's own stimulus, so it adds no case that the
  bench does not drive.
- Reads while rows flow are loose. An access spans about 40 to 70
  ``core_clk`` cycles, and any model value within it is accepted. 143 of
  the 1,145 counter reads allowed more than one value.
- FLUSH and DRAIN cannot be told apart from the ports before the first
  drain beat, and the end of CLEAR is judged only within 128 to 140
  cycles of the release.
- A write that meets a core reset is accepted as taken or refused, so
  long as the model takes it before the reset. Its effect is not
  checked, since the reset clears it.
- In the four-state simulator, ``+seed=N`` alone gives the same random
  run for every N (seeds 1, 2 and 3 gave identical traces), because the
  bench reseeds only the process that reads the plusarg. ``make replay``
  sets the simulator's own seed as well. Verilator's runs do differ with
  ``+seed``.
- In the core_reset run, Verilator's trace has one row beat on the edge
  that first sees a core reset and the four-state simulator's has none.
  Both are allowed, and the cause was not traced further.
- The scan ports are not traced. ``make ci`` as a whole was not run
  here. Only ``make replay``, on the clean clone, was run.
