Mutants on the RTL, second run
==============================

The function checks of sign-off were run on RTL c8c259b with the bench
of commit cd23d6b::

  signoff run signoff/falakro_agg.toml --only lock,design,bench,coverage,mutants,goals -j 4

Sign-off drew, with its default seed, the same 50 mutants as in the
first mutant run (record "Mutants on the RTL"). Of its four survivors, mutant 28 is
now caught. Mutants 8, 12 and 100 survive, because none of them changes
an output of the slice in functional mode in a simulation without
delays.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 36 s
  PASS  bench        14 of 14 items passed, 150 s
  PASS  coverage     5 of 5 items passed, 151 s
        pass lines: 100 % (at least 90), 315 of 315 covered
        pass branches: 100 % (at least 90), 158 of 158 covered
  PASS  mutants      2 of 2 items passed, 256 s
        pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
        pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
        note: survivor 8 (all): rtl/agg_clock_gate.sv:10: g_bank[0].u_bank.u_gate.scan_en stuck at 1 at pin SE of g_bank[2].u_bank.u_gate.u_icg
        note: survivor 12 (all): rtl/agg_sram_1r1w.sv:13: g_bank[2].u_bank.u_gate.gated_clk inverted at pin wclk of g_bank[2].u_bank.u_sram.u_macro
        note: survivor 100 (control): rtl/agg_bank.sv:79: core_reset stuck at 0 as the condition of 'a_valid_q <= 1'b0;', in the logic of g_bank[7].u_bank.a_valid_q
  ERROR goals        2 of 3 items passed, 0 s
        error die_area_um2: this run measured no figure die_area_um2; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench 0fea390
     - Bench cd23d6b
   * - Mutants caught over all modules
     - 27 of 30
     - 28 of 30
   * - Mutants caught in control logic
     - 19 of 20
     - 19 of 20
   * - Lines covered
     - 100% (315 of 315)
     - 100% (315 of 315)
   * - Branches covered
     - 100% (158 of 158)
     - 100% (158 of 158)
   * - Verilator build of the bench, 4 threads
     - 47 s
     - 46 to 49 s (three builds)
   * - Cycles of the single_row run
     - 17,607
     - 28,590

The mutant figures of bench 0fea390 are those of the first mutant run,
which was made with that bench at commit cafce7d.
Its coverage was measured again with the present configuration, which
leaves out three points with their reasons (the default item of the
batch state and the reset bypass of test mode), by the coverage check
alone with that bench in place.

Mutant 28, caught
-----------------

Without stage A in bank 7's busy flag, FLUSH ends while bank 7 holds the
last update in stage A, two edges before its write-back. This only
happens when that update is the only one in flight, so the earlier
stimulus, which closed behind full lanes or long after the last row,
never left such a cycle.

The bench now holds every STATUS read that shows DRAIN against the last
row that updated a group. By the pipeline table of the plan, that row is
written back six edges after its beat at the earliest, and the core
reads STATUS on an edge before ``apb_pready``. The single_row run sends,
for each bank, one row of that bank every other beat on the 100 ns
core_clk and closes while they flow, so that CLOSE lands on the edge
that takes a row. The STATUS read that follows is answered on the sixth
edge after that row and shows FLUSH. Under the mutant it shows DRAIN::

  28,all,caught,"test=single_row,seed=1",rtl/agg_bank.sv:132: g_bank[7].u_bank.a_valid_q stuck at 0 in 'b_valid_q | a_valid_q', in the logic of g_bank[7].u_bank.busy
  STATE is DRAIN in a read answered 6 edges after the last row was taken, before its write-back

Mutant 8, survivor
------------------

Bank 2's clock runs in every cycle. While the gate would be closed, every
valid bit of the bank (the crossbar update, the sweep step and stages B,
A and W) is 0 and reloads 0. The data registers then change, but each is
read only behind a valid bit or a forward select, and a select needs an
update that has loaded them again. The SRAM reads only with stage B's
valid and writes only with stage W's. No output changes, and only the
power of bank 2 rises.

A check that no gated clock toggles in an idle window would show it,
but it must watch a net inside the design. Sign-off's design check
refuses such a bench. A probe of one line,
``always @(posedge dut.g_bank[2].u_bank.bank_clk)``, failed it::

  fail bench/inside: 1 places where the bench reaches inside the design: tb/falakro_agg_tb.sv:118 dut.g_bank

The probe was removed, and the survivor stays listed.

Mutant 12, survivor
-------------------

Bank 2's SRAM writes the word of stage W on the falling edge after W is
loaded, instead of the next rising edge. Only a read issued on that
rising edge for the same entry can see the difference, and such a read
comes from stage B while W holds that entry.

- For an update, the compare from B to A selects the copy in W2, and
  the read data is not used.
- A drain step reaches one bank at most once in eight cycles, each time
  at the next entry, and DRAIN starts only once every bank pipeline is
  empty. A clear step writes the entry after the one before it.
- A core reset leaves the write itself in place, because W's valid is
  cleared only by the edge that follows, and CLEAR then writes every
  entry.

The ports therefore cannot show it in a simulation without delays. A
check of the write clock at the SRAM (for example, that ``wclk`` rises
only with ``rclk``) would, but the bench cannot reach the macro's pins
for the reason given under mutant 8.

Mutant 100, survivor
--------------------

Bank 7's stage A valid is not reset. In functional mode, every core
reset reaches the bank logic on at least two ``core_clk`` edges. The
reset synchronizer is cleared at once and releases on the second edge
after the port rises, and the logic reset is one register behind it, so
even a pulse that no edge samples gives two reset edges. On the first,
stage A takes the old valid of stage B and B is cleared. On the second,
A takes B's cleared valid. Stage W's valid is reset on both edges, so
the stale update never reaches W or the SRAM, and after the second edge
the bank holds what it holds without the mutant. The power-on reset is
the same case.

Only with ``test_mode`` at 1, where the synchronizer is bypassed, can a
reset last one edge. The stale update is then written into bank 7 on the
second edge after the reset, and CLEAR writes that entry later, because
its first write lands two edges after it. The interface holds
``test_mode`` at 0 for every functional test, so the bench does not try
this.

Side-by-side comparison
-----------------------

To test these arguments, a comparison that is not kept in the project
ran the RTL and each mutant side by side under the same stimulus, and
compared every output on every cycle. It ran the bench of commit
cd23d6b with its ten runs and the random run with seeds 2 to 20. Two
more runs gave 80 core reset pulses each while rows of bank 7's first
four entries were in flight. One had ``test_mode`` at 0 and pulses of
one to four cycles, asserted up to 0.3 ns after a rising edge. The other
had ``test_mode`` at 1 and pulses over exactly one edge. These two ran
with seed 1 for every mutant, and with seeds 1 to 4 for mutant 100.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outputs that differed
   * - 8
     - none
   * - 12
     - none
   * - 28
     - 1,027, all in the single_row run (the STATUS read and the drain
       starting two cycles early)
   * - 100
     - none

Seen to fail
------------

Mutant 28 fails the single_row run, as shown above. For the radix
writes of the range run, a copy of the RTL that checks only bits 10:0 of
the write value failed it with
``RADIX0 = 0x00000805: write of 0x008 was taken, expected refused``.

Unchecked
---------

- The goals check gave an error, because the die area goal needs a
  layout figure that this selection of checks does not measure. Its two
  throughput goals passed (0.5525 rows a lane a cycle and 1 row a
  cycle).
- The gate-level runs of the bench (gatesim) were not run.
- The bound on DRAIN rests on the pipeline table of the plan (grant two
  edges after the beat at the earliest, and write-back four edges after
  the grant). A design with a shorter pipeline would have to change it.
- The four-state simulator ran the ten runs of ``design.json`` with seed
  1, and all passed. Verilator also ran the random run with seeds 1 to
  20, and all passed. Other seeds were not run.
