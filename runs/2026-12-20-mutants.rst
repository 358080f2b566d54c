Mutants on the RTL
==================

The mutant check of sign-off was run on RTL c8c259b with the bench of
commit 379eff5 and again on a clean clone at commit cafce7d
(``make bench``, 125 s of the mutant check on 4 cores). Both runs drew
the same mutants and gave the same verdicts.

::

  PASS  mutants      2 of 2 items passed, 125 s
        note: survivor 8 (all): rtl/agg_clock_gate.sv:10: g_bank[0].u_bank.u_gate.scan_en stuck at 1 at pin SE of g_bank[2].u_bank.u_gate.u_icg
        note: survivor 12 (all): rtl/agg_sram_1r1w.sv:13: g_bank[2].u_bank.u_gate.gated_clk inverted at pin wclk of g_bank[2].u_bank.u_sram.u_macro
        note: survivor 28 (all): rtl/agg_bank.sv:132: g_bank[7].u_bank.a_valid_q stuck at 0 in 'b_valid_q | a_valid_q', in the logic of g_bank[7].u_bank.busy
        note: survivor 100 (control): rtl/agg_bank.sv:79: core_reset stuck at 0 as the condition of 'a_valid_q <= 1'b0;', in the logic of g_bank[7].u_bank.a_valid_q

The bench caught 27 of the 30 mutants drawn over all modules (bar 26)
and 19 of the 20 drawn in control logic (bar 14).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Tests added or tried
     - State
   * - 8, bank 2's clock gate test enable stuck at 1
     - Bank 2's clock runs every cycle. Every register behind the gate
       takes the value it would hold anyway, so only power changes.
     - None can show it at the ports. The power figure of sign-off would
       show it, but is not a bench check.
     - Open, listed
   * - 12, bank 2's SRAM write clock inverted
     - The write of stage W lands half a cycle early. The next read of
       that entry is forwarded from W or W2 in either case, so the
       results do not change in a simulation without delays.
     - None found.
     - Open, listed
   * - 28, stage A left out of bank 7's busy flag
     - FLUSH can end one cycle early while bank 7 still holds an update
       in stage A. The drain reaches bank 7 several cycles later, after
       the write-back, so no drained group changes.
     - A CLOSE while the lanes are full, and single rows to the groups
       that the drain reads first (bench commit 379eff5). The mutant
       still survived.
     - Open, listed
   * - 100, bank 7's stage A valid not reset
     - A stage A valid left over from power-up or from traffic before a
       core reset writes once into bank 7, and the 128-cycle clear then
       overwrites that entry.
     - The core reset runs reset the slice in mid-traffic, and the bench
       runs from random starts in sign-off's gate-level simulation. No
       run showed it.
     - Open, listed

Unchecked
---------

The project ran no proof of its own that these mutants change no
output. Sign-off replaces a mutant that it proves changes no output, and
it did not replace these four, so they count as survivors.

The record "Mutants on the RTL, second run" follows these survivors up.
Mutant 28 is caught there, and mutants 8, 12 and 100 stay listed with
the reasons why no output shows them.
