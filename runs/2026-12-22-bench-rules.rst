Round-robin and clock-gate rules in the bench
=============================================

Release 2.2 puts two rules into the specification and holds the frozen
RTL (518103a) to both in every bench run of ``falakro_agg`` and
``falakro_agg_2k``. Before this, mutants of the bank arbiters and of the
lane and bank clock gates survived, because the interface document left
the order of grants free and said nothing about when a gated clock may
run.

The rules
---------

Fairness, in the interface document under "Where requests meet": while
a lane's head requests a bank and is not granted, no other lane is
granted that bank twice. The results stay free of the order.

Gate rule, in the plan under "When a gated clock may run": in functional
mode a lane clock may rise at an edge only if, just before it, the lane
is in reset, a beat is taken on that edge, or the input register, the
queue or the lane bus holds a row. A bank clock may rise only if the
bank is in reset, an update or sweep step is at its input, or stage B,
A or W holds a valid entry. The rule does not apply in scan shift, in
CLEAR, or to the banks in DRAIN.

The lane enable of the RTL opens on ``row_ready & row_valid``, the beat
taken, and not on ``row_ready`` alone. Review row H3's case (queues
empty, ``row_ready`` high and ``row_valid`` low for 20 cycles) therefore
gives the correct lane no edge, and the rule needs no wider term.

REVISION is now given as the revision of the block's function (review
row H4). It stays 0x0200, which releases 2.1 and 2.2 read.

The RTL's arbiter against the fairness rule
-------------------------------------------

Each bank's ``priority_q`` in ``agg_xbar`` loads ``granted_below``, the
lanes above the one just granted, and the next grant goes to the first
requester in that mask, or else to the first requester. While lane w
waits, the grants therefore climb from the last winner towards w, wrap
at most once to the lowest requester, which is at or below w, and climb
to w again. No lane is passed twice, so the rule holds.

This was also proved outside the project, on ``agg_xbar`` alone, with a
harness that lets every head request any one bank, keeps a head on its
bank until it is granted, and asserts the rule for every bank and lane.
The proof (sby, abc pdr) passed with 8 banks in 13 s and with 16 banks
in 80 s. The same harness around a pointer that steps by one a grant
fails at its second step. With lanes 1 and 7 requesting and the pointer
at 0, lane 1 wins at pointers 0 and 1 while lane 7 waits.
The proof now runs in the project (record "Fairness proof and derivative replay").

Runs on the RTL
---------------

The checks are bound assertions in ``tb/assertions.sv``:
``no_second_grant_while_waiting`` in ``agg_xbar``, and
``lane_clock_only_with_work`` and ``bank_clock_only_with_work`` in
``agg_lane`` and ``agg_bank``. They judge nothing unknown before the
first reset edge. The hot run also gives each bank a stretch of 120
beats into one of its groups, which must take 1 row a cycle (see
Survivors below).

.. list-table::
   :header-rows: 1

   * - Runs at 7b7d1c0
     - ``falakro_agg``
     - ``falakro_agg_2k``
   * - ``tb/run.sh``, Verilator
     - 12 of 12 pass, 4.8 to 5.6 s
     - 12 of 12 pass, 9.4 to 11.1 s
   * - ``make replay``, four states
     - 20 of 20 pass and match the model, 12 s
     - not run
   * - Hot run, cycles
     - 17,416 (was 7,990)
     - 28,096 (was 10,030)

Every stretch of the hot run took its 80 measured beats in exactly 640
cycles on both sizes.

Broken copies
-------------

Each fault was put into a copy of the RTL and bench under
``/var/cache/falakro/bench_copies/NAME``, never into ``rtl/``, and the
copy ran ``tb/run.sh`` and ``BANKS=16 tb/run.sh`` there with its own
build folder::

  BANKS=16 OUT=build/tb_16 tb/run.sh

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs failed (8 and 16 banks)
     - First message
   * - (a) ``priority_q`` steps by one lane a grant, every bank
     - 10 and 9 of 12
     - ``g_bank[3].g_lane[7].no_second_grant_while_waiting: bank 3
       granted lane(s) 00100000 again while lane 7 waits for it``
       (workload, 864 ns)
   * - (b) lane ``gate_enable`` stuck at 1, every lane
     - 12 and 12
     - ``g_lane[0].u_lane.u_gate_assertions.lane_clock_only_with_work:
       lane clock ran in functional mode with no reset, beat, held or
       queued row, or bus update (clearing 0, may run 0)`` (141.6 ns)
   * - (b) bank ``gate_enable`` stuck at 1, every bank
     - 12 and 12
     - ``g_bank[0].u_bank.u_gate_assertions.bank_clock_only_with_work:
       bank clock ran in functional mode with no reset, update, sweep
       step or stage in flight (clearing 0, draining 0, may run 0)``
       (141.6 ns)
   * - (c) lane gate's ``scan_en`` tied to 1
     - 12 and 12
     - as (b) for the lane
   * - (c) bank gate's ``scan_en`` tied to 1
     - 12 and 12
     - as (b) for the bank

The gate faults fail at the first idle edge after CLEAR, which every run
has before its first START (the workload run starts its batch at
608 ns). Verilator prints that edge as 142 ns. The pointer fault passes
the hot and single_row runs on both sizes and the cap run on the
derivative. In the hot run every lane requests at once, where a pointer
that steps by one is fair, and in single_row no two lanes wait for one
bank. The existing ``no_edge_while_idle`` does not see (b) or (c),
because it trusts the enable and ``scan_en`` at the gate's own pins.

The four-state simulator ran the workload run of each copy of the block
with the traced-run command of the model replay (tools guide). Each
failed on the rule that failed it in Verilator, the pointer fault at
853 ns and the gate faults at 141.6 ns::

  FATAL: tb/assertions.sv:137: falakro_agg_tb.dut.u_xbar.u_assertions.g_bank[6].g_lane[0].no_second_grant_while_waiting: bank 6 granted lane(s) 00000100 again while lane 0 waits for it

Mutant draws
------------

Sign-off's function checks ran four draws before the change, on a
worktree of dc5c28d under ``/var/cache/falakro/bench_before`` with its
own build folder, and four after, on the committed bench::

  signoff run signoff/falakro_agg.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/rules_agg_s1
  signoff run signoff/falakro_agg.toml --only lock,design,bench,coverage,mutants -j 4 --seed 3 --out build/signoff/rules_agg_s3

and the same for ``signoff/falakro_agg_2k.toml``. Design, bench and
coverage passed in all eight (328 of 328 lines and 166 of 166 branches
after). The lock check was not applicable in the worktree, which has no
lock folder beside it, and passed after.

.. list-table::
   :header-rows: 1

   * - Design, seed
     - Before: all, control
     - After: all, control
     - Survivors after, with cause
   * - ``falakro_agg``, 1
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 9, 21, 100: see below
   * - ``falakro_agg``, 3
     - 25 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 11 (bank 2 gate's SE)
   * - ``falakro_agg_2k``, 1
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 9, 24, 105: as the block's 9, 21 and 100
   * - ``falakro_agg_2k``, 3
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 11 as above, 26 (bank 11's gate enable stuck at 1)

The bars are 26 of 30 and 14 of 20 at the default seed (1). Both sizes
meet them before and after. With seed 3 the block was under the first
bar before (25) and is over it after.

Each draw after the change held the same mutants as its draw before,
except that in three of the four one caught mutant was replaced by
another that was caught. Only the block's draw with seed 1 was the same
to the mutant.

Survivors
---------

Port-level test. Seven survivors before the change were arbiter
mutants: bank 3's ``masked_below[6]`` stuck at 1 (block and derivative,
seed 3), bank 3's ``granted_below[7]`` stuck at 0, bank 7's priority
reset held on, bank 0's priority never loaded (block, seed 3), and bank
14's priority never loaded or loaded only without requests (derivative).
Each gives the order a bank's grants take, which the results do not
show, but each also starves or skips a lane when every lane requests
one bank. The bank then loses cycles, and the interface document
requires 1 row a cycle when every row hits one group. The hot run
measured only bank 5 (bank 15 on the derivative), so the run now gives
every bank a stretch of its own. On copies with each mutant and without
the bound assertions, as sign-off runs the bench, the hot run failed
on the mutant's bank. The block has no bank 14, and the copies with a
bank 14 mutant passed every run on it::

  throughput into group 3 of bank 3 is 0.8889 rows a cycle, below 1     (masked_below[6], both sizes)
  throughput into group 3 of bank 3 is 0.9892 rows a cycle, below 1     (granted_below[7], both sizes)
  throughput into group 7 of bank 7 is 0.9892 rows a cycle, below 1     (priority reset held)
  throughput into group 0 of bank 0 is 0.9892 rows a cycle, below 1     (bank 0 priority never loaded)
  throughput into group 14 of bank 14 is 0.9892 rows a cycle, below 1   (both bank 14 mutants, derivative)

Only the hot run failed on these copies, and all of these mutants are
caught in the draws after. With the bound assertions the fairness rule
fails on each of them first, in 6 to 11 of the 12 runs of a size that
has the mutant's bank, for example on ``granted_below[7]``::

  bank 3 granted lane(s) 00000001 again while lane 7 waits for it

Bound rules only. Bank 2's gate with its ICG's SE pin stuck at 1 (9 in
the draws with seed 1 and 11 in those with seed 3, on both sizes) and, on the derivative with seed 3, bank 11's gate
enable stuck at 1 only clock an idle bank, which no port shows. On
copies with these mutations every run of each size that has the bank
failed at 141.6 ns. For the SE mutant ``no_edge_while_idle`` fires
first, since the gate's own ``scan_en`` pin stays low. With that bind
taken out of the copy, ``bank_clock_only_with_work`` failed all 12 runs
of both sizes at the same edge, as it did for bank 11::

  g_bank[11].u_bank.u_gate_assertions.bank_clock_only_with_work: bank clock ran in functional mode with no reset, update, sweep step or stage in flight (clearing 0, draining 0, may run 0)

Not seen in any defined state. EMPTY's reset value (21 on the block, 24
on the derivative) changes ``drain_tdata[10]`` only while
``drain_tvalid`` is low, where EMPTY has no meaning. Bank 7's stage A
valid without reset (100 on the block, 105 on the derivative) reloads 0
inside the reset window, which lasts at least two edges in functional
mode (record "Mutants on the RTL, second run"). Both stay listed with
these reasons. ``stages_empty_after_reset`` catches the second.

Not run
-------

- ``make replay`` runs only ``falakro_agg``, so the derivative's runs
  of both rules are in Verilator alone. The broken copies ran in four
  states only for the block's workload run.
- The gate rule is not judged in scan shift, CLEAR or, for the banks,
  DRAIN, and no copy with a fault that opens a gate only there was run.
- No copy showed an unknown value after reset failing the new rules.
- Sign-off cannot see the bound assertions, so its figures count only
  the hot run's new stretches. The gate mutants (9, 11 and, on the
  derivative with seed 3, 26) stay survivors there.
- The fairness proof is not kept in the project. It rests on the
  harness's assumptions of one bank a head and a head that stays until
  granted, which the lane's request register keeps.
- Gate-level runs of the bench and the whole sign-off were not run.
