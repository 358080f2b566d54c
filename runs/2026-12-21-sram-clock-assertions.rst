SRAM port clock assertions
==========================

The SRAM wrapper ``agg_sram_1r1w`` now clocks each port of the macro
through its own clock gate, fed by the bank's ungated core clock. The
read clock (``u_macro.rclk``) is ``clk`` gated by ``read_enable`` in
``u_read_gate``, and the write clock (``u_macro.wclk``) is ``clk`` gated
by ``write_enable`` in ``u_write_gate``. Both gates take ``scan_en`` as
test enable. All runs below are on the RTL of commit 20f5ce8, which
made this change, and the bench of that commit with the new
``tb/assertions.sv``.

The bound check from the record "Mutants on the RTL, second run"
required the two clock pins to be equal just before every edge of either
pin. That held while both pins were the bank's gated clock. With a gate
for each port the pins differ in every cycle that reads without writing
or writes without reading, so the check stopped every run of the new
RTL, first in bank 0 (18.8 ns into each four-state run, and
2 ns into each Verilator run, where the enables start at random values).

The check was replaced by a checker for one port, bound twice into
``agg_sram_1r1w`` (``u_read_assertions`` on ``read_enable`` and
``u_macro.rclk``, ``u_write_assertions`` on ``write_enable`` and
``u_macro.wclk``). With ``scan_en`` low, its four assertions require
that:

- the port clock rises only on an edge before which the enable was high
  (``no_rise_while_idle``);
- every change of the port clock comes with a change of ``clk`` in the
  same direction (``edges_with_core_clock``);
- the port clock is low just before every rising edge of ``clk``
  (``low_before_core_rise``);
- in each high phase of ``clk`` the port clock equals the enable sampled
  before that phase's rising edge (``high_after_enabled_edge``).

An unknown enable is not judged, as in ``no_edge_while_idle``, because
the enables are unknown until the first reset edge. An unknown port
clock fails ``low_before_core_rise`` on the next rising edge, and
``high_after_enabled_edge`` in any high phase after a known enable. The
other assertions of ``tb/assertions.sv`` are unchanged.

Runs
----

The design as it stands was run with ``make replay``, which runs the
model tests, the ten runs of ``design.json`` and the random run with
seeds 2 to 9 in four states, and replays every trace through the
reference model. The same 18 runs were made in Verilator with the
commands of ``tb/run.sh`` and a build folder outside ``build/`` (``$work``
below is a folder outside the checkout)::

  make replay
  verilator --binary --timing -Wno-fatal -j 4 --x-initial unique --x-assign unique \
    --top-module falakro_agg_tb -f tb/bench.f -o falakro_agg_tb --Mdir $work/tb/obj
  $work/tb/obj/falakro_agg_tb +test=workload +seed=1 +period_ns=0.941

::

  11 passed, 0 failed
  +test=cap +seed=1: 1314 ms, exit 0, BENCH PASS
  +test=random +seed=9: 750 ms, exit 0, BENCH PASS
  replay: 18 passed, 0 failed

All 18 runs gave ``BENCH PASS`` in Verilator as well, with
``uniform_rows_per_lane_cycle`` 0.5525 and ``hot_rows_per_cycle`` 1.0000.

Mutants
-------

Each mutant was applied by hand to a copy of the RTL outside the
checkout, never to ``rtl/``. As in the record "Mutants on the RTL, second
run", the copy gives ``agg_bank`` a parameter ``BANK``, set from the
generate index in ``falakro_agg``, and the mutated line is selected by a
parameter set to ``BANK == 2`` (``BANK != 7`` for f)::

  a  agg_clock_gate.sv  .SE   (SE_STUCK ? 1'b1 : scan_en)          on u_gate of agg_bank
  b  agg_sram_1r1w.sv   .wclk (WCLK_INVERTED ? ~write_clk : write_clk)
  c  agg_sram_1r1w.sv   .rclk (RCLK_INVERTED ? ~read_clk : read_clk)
  d  agg_sram_1r1w.sv   .wclk (WCLK_STUCK ? 1'b0 : write_clk), and the same for .rclk
  e  agg_clock_gate.sv  .SE   (SE_STUCK ? 1'b1 : scan_en)          on u_write_gate, and on u_read_gate
  f  agg_bank.sv        if (reset && BANK != 7) begin              (the reset of a_valid_q)
  g  agg_sram_1r1w.sv   .wclk (1'bx)
  h  agg_sram_1r1w.sv   .wclk from write_clk through assign #0.2
  i  agg_sram_1r1w.sv   .wclk (write_clk | (clk & ~late_clk)), late_clk is clk through assign #0.1

a is mutant 8 and f is mutant 100 of the earlier runs, and b is mutant 12
on the new write clock. g, h and i test the rules on an unknown, a late
and a 100 ps pulsed write clock. Each copy ran the 18 runs of ``make
replay`` in Verilator (built as above with the copy's file list) and in
four states (the traced-run command of the model replay with the copy's
file list in place of ``tb/bench.f``), with ``tb/assertions.sv`` and
without it. Every run of a copy failed first at the same time, in the
same assertion and instance, which the table gives for the four-state
runs. Verilator named the same assertion in each case but g, and its
times (printed in whole nanoseconds) differ where the enables matter
before the first reset edge. They start at random known values there, so
it fails the read clock of d at about 2 ns, e and i on the first edge
(0.471 ns), and the first late write clock edge of h only at 20 ns. In
four states h fails on the first edge, where the late clock leaves 0 for
an unknown value 200 ps after ``clk`` rises.

.. list-table::
   :header-rows: 1

   * - RTL
     - First assertion to fail
     - With the assertions, each simulator
     - Bench without the assertions, each simulator
   * - As it stands, previous assertion file
     - ``clocks_in_phase_at_read_edge`` in ``g_bank[0]``, 18.8 ns
     - 18 of 18 fail
     - 18 of 18 pass
   * - As it stands
     - none
     - 18 of 18 pass
     - 18 of 18 pass
   * - a, bank gate SE stuck at 1
     - ``no_edge_while_idle`` in ``g_bank[2].u_bank.u_gate``, 140.7 ns
     - 18 of 18 fail
     - 18 of 18 pass
   * - b, write clock inverted
     - ``edges_with_core_clock`` in ``u_write_assertions``, 0.471 ns
     - 18 of 18 fail
     - 17 of 18 fail, hot passes
   * - c, read clock inverted
     - ``edges_with_core_clock`` in ``u_read_assertions``, 0.471 ns
     - 18 of 18 fail
     - 17 of 18 fail, hot passes
   * - d, write clock stuck at 0
     - ``high_after_enabled_edge`` in ``u_write_assertions``, 20.7 ns
     - 18 of 18 fail
     - 17 of 18 fail, hot passes
   * - d, read clock stuck at 0
     - ``high_after_enabled_edge`` in ``u_read_assertions``, 18.8 ns
     - 18 of 18 fail
     - 17 of 18 fail, hot passes
   * - e, write gate SE stuck at 1
     - ``no_edge_while_idle`` in ``u_sram.u_write_gate``, 2.353 ns
     - 18 of 18 fail
     - 18 of 18 pass
   * - e, read gate SE stuck at 1
     - ``no_edge_while_idle`` in ``u_sram.u_read_gate``, 2.353 ns
     - 18 of 18 fail
     - 18 of 18 pass
   * - f, bank 7 stage A valid not reset
     - ``stages_empty_after_reset`` in ``g_bank[7]``, 2.353 ns
     - 18 of 18 fail
     - 18 of 18 pass
   * - g, write clock unknown
     - ``low_before_core_rise`` in ``u_write_assertions``, 0.471 ns
     - 18 of 18 fail
     - 17 of 18 fail, hot passes
   * - h, write clock 200 ps late
     - ``edges_with_core_clock`` in ``u_write_assertions``, 0.671 ns
     - 18 of 18 fail
     - 17 of 18 fail, hot passes
   * - i, 100 ps write clock pulse on every edge
     - ``no_rise_while_idle`` in ``u_write_assertions``, 2.353 ns
     - 18 of 18 fail
     - 18 of 18 pass

Every failure was in bank 2 (bank 7 for f), in the instance named. The
hot run sends its rows to group 517 in bank 5 and then to group 0 in
bank 0, so no row reaches bank 2 there. In Verilator, ``--x-assign
unique`` turns the ``1'bx`` of g into a constant 1, which fails
``edges_with_core_clock`` on the first edge.

Under e the gate's own assertion fires first. To see the SRAM checks
alone, a file with only the SRAM checker and its two binds was run on
some copies, in both simulators:

.. list-table::
   :header-rows: 1

   * - RTL
     - SRAM checks alone, each simulator
   * - As it stands, a, f
     - 18 of 18 pass
   * - b
     - 18 of 18 fail, ``edges_with_core_clock`` (four states) or
       ``no_rise_while_idle`` (Verilator), both at 0.471 ns
   * - d, write clock
     - 18 of 18 fail, ``high_after_enabled_edge``
   * - e, write gate and read gate
     - 18 of 18 fail, ``no_rise_while_idle``
   * - i
     - 18 of 18 fail, ``no_rise_while_idle``

First failing lines of b, d (write clock), g and i, from the four-state
runs of the workload test, with the file's path cut to the checkout::

  FATAL: tb/assertions.sv:33: falakro_agg_tb.dut.g_bank[2].u_bank.u_sram.u_write_assertions.edges_with_core_clock: port clock changed from 1 with the core clock at 0, not on a core edge of the same direction
  FATAL: tb/assertions.sv:46: falakro_agg_tb.dut.g_bank[2].u_bank.u_sram.u_write_assertions.high_after_enabled_edge: port clock is 0 in a core clock high phase after an edge with enable 1
  FATAL: tb/assertions.sv:39: falakro_agg_tb.dut.g_bank[2].u_bank.u_sram.u_write_assertions.low_before_core_rise: port clock is x just before a rising core clock edge
  FATAL: tb/assertions.sv:28: falakro_agg_tb.dut.g_bank[2].u_bank.u_sram.u_write_assertions.no_rise_while_idle: port clock rose in functional mode with its enable low

Function checks of sign-off
---------------------------

The function checks were run on the same RTL with their own output
folder::

  signoff run signoff/falakro_agg.toml --only lock,design,bench,coverage,mutants --out $work/func -j 4

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 40 s
  PASS  bench        14 of 14 items passed, 168 s
  PASS  coverage     5 of 5 items passed, 169 s
          note: 1 of 215 points left out, in agg_ctrl: the batch state register holds only the five coded states, so no input reaches the default item
          note: 2 of 215 points left out, in agg_reset_sync: the reset bypass acts only with test_mode at 1, which every functional run holds at 0; the scan shift check runs with it
  PASS  mutants      2 of 2 items passed, 279 s
          note: survivor 9 (all): rtl/agg_clock_gate.sv:10: g_bank[0].u_bank.u_sram.u_read_gate.scan_en stuck at 1 at pin SE of g_bank[2].u_bank.u_gate.u_icg
          note: survivor 100 (control): rtl/agg_bank.sv:79: core_reset stuck at 0 as the condition of 'a_valid_q <= 1'b0;', in the logic of g_bank[7].u_bank.a_valid_q
  SIGNOFF PARTIAL falakro_agg (not signed off): 5 passed; ...

The items of the report (``report.json``) give the figures::

  lines: 100 % (at least 90), 315 of 315 covered
  branches: 100 % (at least 90), 158 of 158 covered
  all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second mutant run
     - This run
   * - Lines covered
     - 315 of 315
     - 315 of 315
   * - Branches covered
     - 158 of 158
     - 158 of 158
   * - Mutants caught over all modules
     - 28 of 30
     - 29 of 30
   * - Mutants caught in control logic
     - 19 of 20
     - 19 of 20

The draw changed with the RTL. Survivor 9 is mutant a, the SE pin of
bank 2's bank gate stuck at 1 (the note names the ``scan_en`` net by one
of its hierarchical names). Survivor 100 is mutant f. Mutant 12 now
inverts the gated clock of ``u_write_gate`` at the ``wclk`` pin, and the
bench catches it without help, in the apb_reset run. The inverted pin
rises half a cycle after each write edge, when the write inputs already
hold the next cycle's values, so writes are lost or land with the wrong
data. No survivor lies outside mutants a to f, so no further check was
written.

Not checked
-----------

- The assertions do not run in sign-off, whose design check refuses a
  bench that binds into the design and whose mutant runs have no bound
  module. Survivors 9 and 100 remain survivors there and are caught only
  in ``make replay`` and ``tb/run.sh``.
- The SRAM checks hold only in a simulation without delays, since they
  require the port clock to change in the same instant as ``clk``. They
  were not run on a netlist.
- Scan mode is not checked. Every check is off while ``scan_en`` is
  high, and no run of this bench raises it.
- An unknown enable is not judged at any time, not only before the first
  reset edge, so a port clock that follows an enable that stays unknown
  would pass.
- Mutant e was applied to each port gate, but g, h and i only to the
  write clock, and every mutant to one bank only.
- A glitch of zero width, within one time step, in the high phase after
  an edge whose enable was high passes every check, because the sampled
  values of that step do not show it.
- The Verilator runs used the 18 runs of ``make replay``, not only the
  ten runs that ``tb/run.sh`` makes by default.
