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

Bound assertions
----------------

The three survivors were then given assertions bound into the design's
own modules by ``tb/assertions.sv`` (the bench guide lists them). Each
states what its module must do, not what the mutant changes.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Survivor caught
   * - ``no_edge_while_idle``
     - ``agg_clock_gate``
     - 8
   * - ``clocks_in_phase_at_read_edge``, ``clocks_in_phase_at_write_edge``
     - ``agg_sram_1r1w``
     - 12
   * - ``stages_empty_after_reset``
     - ``agg_bank``
     - 100
   * - ``valids_clear_after_reset``, ``queue_empty_after_reset``
     - ``agg_lane``
     - none of the three, seen to fail on two lane changes below

Each mutant was applied by hand to a copy of the RTL under
``build/assert``, never to ``rtl/``. To put it in one bank only, as
sign-off does, the copy gives ``agg_bank`` a parameter ``BANK``, set from
the generate index in ``falakro_agg``, and the mutated line tests it::

  8    agg_clock_gate.sv  .SE  (SE_STUCK ? 1'b1 : scan_en),        SE_STUCK set to BANK == 2
  12   agg_sram_1r1w.sv   .wclk     (WCLK_INVERTED ? ~clk : clk),  WCLK_INVERTED set to BANK == 2
  100  agg_bank.sv        if (reset && BANK != 7) begin              (the reset of a_valid_q)

The lane assertions were tried on two more copies, one with the reset of
``bus_valid_q`` taken out of every lane and one without the reset of
``count_q``. Verilator built each copy as ``tb/run.sh`` does, with the
copy's file list and its own build folder::

  verilator --binary --timing -Wno-fatal -j 4 --x-initial unique --x-assign unique \
    --top-module falakro_agg_tb -f build/assert/m8.f -o falakro_agg_tb --Mdir build/assert/m8/obj
  build/assert/m8/obj/falakro_agg_tb +test=workload +seed=1 +period_ns=0.941

The four-state runs used the traced-run command of the model replay (tools
guide) with simulator seed 1 and the copy's file list in place of
``tb/bench.f``. Each copy ran 19 runs in each simulator: the ten runs of
``design.json`` and the random run with seeds 2 to 10.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench without the assertions
     - With the assertions, Verilator
     - With the assertions, four states
   * - c8c259b as it stands
     - 19 of 19 pass in each simulator
     - 19 of 19 pass
     - 19 of 19 pass
   * - Mutant 8
     - 19 of 19 pass in each simulator
     - 19 of 19 fail, at 141 ns
     - 19 of 19 fail
   * - Mutant 12
     - 19 of 19 pass in each simulator
     - 19 of 19 fail, at 0 ns
     - 19 of 19 fail
   * - Mutant 100
     - 19 of 19 pass in each simulator
     - 19 of 19 fail, at 2 ns
     - 19 of 19 fail
   * - Lane ``bus_valid_q`` not reset
     - not run
     - 6 of 19 fail
     - 19 of 19 fail
   * - Lane ``count_q`` not reset
     - not run
     - 6 of 19 fail
     - 19 of 19 fail

The first failing line of each, from Verilator (the repeated instance
path is cut)::

  [141.0 ns] %Fatal: assertions.sv:13: Assertion failed in falakro_agg_tb.dut.g_bank[2].u_bank.u_gate.u_assertions.no_edge_while_idle: ... gated clock rose in functional mode with its enable low
  [0.0 ns] %Fatal: assertions.sv:26: Assertion failed in falakro_agg_tb.dut.g_bank[2].u_bank.u_sram.u_assertions.clocks_in_phase_at_read_edge: ... write clock differs from read clock at a read clock edge
  [2.0 ns] %Fatal: assertions.sv:47: Assertion failed in falakro_agg_tb.dut.g_bank[7].u_bank.u_assertions.stages_empty_after_reset: ... stage valids B, A and W are 010 after a reset edge
  [1005.0 ns] %Fatal: assertions.sv:68: Assertion failed in falakro_agg_tb.dut.g_lane[0].u_lane.u_assertions.valids_clear_after_reset: ... row and bus valids are 01 after a reset edge

Bank 2's gate under mutant 8 first opens while idle at the end of the
128-cycle clear that follows power-on. Under mutant 12 the two clock pins
differ from time zero. Under mutant 100 stage A takes stage B's valid on
the first reset edge after power-on, which is 1 in Verilator and unknown
in four states, so every run fails there. The check does not rest on the
power-on state alone: a first version of the file, which reported with
``$error`` and ran on, failed the four-state core_reset run a second time
after the core reset that it gives while rows flow, again with A's valid
at 1. In Verilator the lane changes fail only in the runs with a core
reset in mid-traffic (core_reset and the random run with seeds 1, 2, 6,
9 and 10), because Verilator starts both registers at 0. In four states
they fail at power-on.

No assertion failed on the RTL as it stands. In the first version of the
file, every failure in the four-state runs of a mutant came from that
mutant's own assertion in its own instance (``g_bank[2]`` for 8 and 12,
``g_bank[7]`` for 100), so none fires on another mutant.

Bound assertions in sign-off
----------------------------

The file was added to the bench list of ``design.json`` and the function
checks were run::

  signoff run signoff/falakro_agg.toml --only lock,design,bench,coverage,mutants --out build/signoff/h_assert -j 4

::

  PASS  lock         2 of 2 items passed, 0 s
  FAIL  design       13 of 14 items passed, 30 s
          fail bench/inside: 4 places where the bench reaches inside the design: tb/assertions.sv:77 bind agg_clock_gate, tb/assertions.sv:78 bind agg_sram_1r1w, tb/assertions.sv:79 bind agg_bank, tb/assertions.sv:80 bind agg_lane
  PASS  bench        14 of 14 items passed, 118 s
  PASS  coverage     5 of 5 items passed, 120 s
  PASS  mutants      2 of 2 items passed, 263 s
          note: survivor 8 (all): rtl/agg_clock_gate.sv:10: g_bank[0].u_bank.u_gate.scan_en stuck at 1 at pin SE of g_bank[2].u_bank.u_gate.u_icg
          note: survivor 12 (all): rtl/agg_sram_1r1w.sv:13: g_bank[2].u_bank.u_gate.gated_clk inverted at pin wclk of g_bank[2].u_bank.u_sram.u_macro
          note: survivor 100 (control): rtl/agg_bank.sv:79: core_reset stuck at 0 as the condition of 'a_valid_q <= 1'b0;', in the logic of g_bank[7].u_bank.a_valid_q
  SIGNOFF FAIL falakro_agg (not signed off): 4 passed; failed: design; ...

Sign-off refuses a bench that binds into the design, as it refused the
probe of mutant 8. Even in that run the assertions could not catch a
mutant. The mutant runs compile the RTL modules, but the slice under the
bench is a flattened copy (``mutants/mutated.v``, one module
``falakro_agg`` with a select for each mutant), in which none of the four
bound modules is instantiated. The binds therefore have nothing to attach
to, and the mutant check gave 28 of 30 and 19 of 20 as before.

The file was taken out of ``design.json`` again and stays in
``tb/bench.f``. The same command then gave PASS for lock, design (14 of
14), bench (14 of 14), coverage and mutants (28 of 30 and 19 of 20, with
the same three survivors), and SIGNOFF PARTIAL. For sign-off, mutants 8,
12 and 100 remain survivors. The assertions catch them in the project's
own runs, which are ``make replay`` (part of ``make ci``) and
``tb/run.sh``.

Seeds in the four-state simulator
---------------------------------

The bench seeded its random generator with ``$urandom(seed)`` in its
run-control process alone. Verilator keeps one generator for all
processes, so that call set every draw. The four-state simulator keeps
one for each process, seeded from the simulator's own seed, so the test
process and the two drivers on the falling edge of core_clk drew the same
values for every ``+seed``. Each of these processes now seeds its own
generator from ``+seed`` when it starts (commit 8da6ed3). Verilator
skips that call, because there it would reseed the shared generator and
change every Verilator run.

.. list-table::
   :header-rows: 1

   * - Runs
     - Bench cd23d6b
     - Bench 8da6ed3
   * - Four-state random run, ``+seed`` 1 to 3, simulator seed 1
     - 3 identical traces
     - 3 different traces
   * - Four-state random run, ``+seed`` 1 to 10
     - not run
     - 10 different traces, 10,699 to 28,978 cycles, all pass and all
       replay through the model
   * - Four-state random run, one ``+seed`` under different simulator
       seeds
     - 3 different traces for ``+seed=2`` under simulator seeds 1, 2
       and 3
     - identical traces for each of ``+seed`` 2 to 9 under simulator
       seed 1 and under a simulator seed equal to ``+seed``
   * - Verilator, ten runs of ``design.json`` and the random run with
       seeds 2 to 10
     - 19 of 19 pass
     - 19 of 19 pass, with logs identical to those of cd23d6b apart
       from Verilator's closing report

Not checked
-----------

- The assertions do not run in sign-off, so its mutant figures are
  unchanged. They were not run on the netlists either, where the bound
  modules are flattened away.
- The mutants were applied by hand through a parameter. Sign-off's own
  mutated copy was not run with the assertions, because its slice has no
  bound module.
- The clock gate assertion does not judge an unknown enable, and the SRAM
  assertion compares the pins only in a simulation without delays.
- Only the bank stage valids and the lane valids and queue state are held
  to their reset. The registers with a reset in the crossbar, drain,
  control and APB logic have no such assertion.
