Model and bench of release 2.0
==============================

The reference model and the bench were brought to release 2.0 from the
interface document, for both sizes, by an engineer who did not write
the RTL. The model takes the bank count (``--banks 8`` or ``16``). The
bench instantiates ``falakro_agg`` or ``falakro_agg_2k`` by the define
``FALAKRO_BANKS`` that each design description gives its bench, and
sizes its expectations from it, without overriding a parameter. It
takes release 1.4's flag checks as they were (the 2^k batch and the row
over it, all-empty, 10x10x10, holds on every flag combination, a core
reset in a capped drain), keeps every released check with bits 15:13 in
place of 15:10 and REVISION 0x0200, and adds:

- on both sizes, CAPPED at 0 in every cycle from the first after a core
  reset in a capped drain, GROUPS reads and refused writes, and 0x020
  still refused;
- on the derivative, groups 1,024 to 2,047 with index bit 10 in bit 12,
  radixes and products up to 2,048 and the refusals of 2,049 and of a
  product of 2,050, a hot run on group 2,047, the 2,048 beats with
  ``drain_tlast`` on the last, and the flags on a beat of each of the
  sixteen banks.

The new checks went into the existing runs, so each design description
keeps twelve runs, sign-off's limit (review row G8). The four-state
reset check counts ``drain_tdata[11]``, and the scan and four-state
benches pick their top by the same define.

Throughput
----------

The cycle model gives 0.702 rows a lane a cycle (5.620 rows a cycle) on
uniformly spread groups for the derivative, 28% more than the block's
0.550, and 1 row a cycle on one hot group (``runs/model_throughput.rst``).
The bench measured 0.6988 and 1.000 on the RTL, and the block's
0.5525 and 1.000 as before.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (seed 1)
     - ``falakro_agg``, cycles
     - ``falakro_agg_2k``, cycles
   * - workload
     - 10,285
     - 11,050
   * - hot
     - 7,990
     - 10,030
   * - drain
     - 17,565
     - 31,528
   * - range
     - 24,663
     - 33,781
   * - cap
     - 31,539
     - 34,600
   * - commands
     - 36,240
     - 52,437
   * - core_reset
     - 27,979
     - 30,880
   * - apb_reset
     - 7,862
     - 10,434
   * - single_row
     - 33,983
     - 74,378
   * - random
     - 17,958
     - 32,804
   * - empty_flag
     - 40,423
     - 44,089
   * - capped_flag
     - 62,899
     - 68,776
   * - All runs, simulation time
     - 4.2 s
     - 8.1 s

Sign-off's design, bench, coverage and mutant checks passed on both
sizes: 328 of 328 lines and 166 of 166 branches, and 28 of 30 mutants
with 19 of 20 in control logic on the block, 28 of 30 and 18 of 20 on
the derivative. The draw put 12 and 11 mutants in the drain, 6 and 8 in
the crossbar (among them the arbiters of banks 12 and 14, which only
the derivative has), EMPTY's zero test and register, CAPPED's load
enable, and 5 in the registers, among them the START product limit. No
mutant fell in the GROUPS decode in seeds 1 to 4, so GROUPS rests on the
broken copies below. ``make replay`` matched all 20 traced runs, and
four traced runs of the derivative, replayed by hand, matched too.

Survivors
---------

Four survivors of the draws got a new check, each seen failing on a
copy with that mutant:

- a lane's wide-radix flag stuck at 0 (derivative): ``range`` also runs
  64 x 32 x 1 and 512 x 2 x 2 (32 x 32 x 1 and 256 x 2 x 2 on the block);
- CLOSE also taken at STATUS (seed 2): ``commands`` writes 2 to STATUS
  and expects it refused in every state;
- RADIX0 written again after a core reset (seed 3): ``core_reset``
  writes RADIX0, resets the core with no access until CLEAR ends, and
  expects 1;
- FLUSH not waiting for rows in the lanes (seed 3): ``single_row``
  sends one row of group 0 into an idle slice with CLOSE at once, at
  four alignments.

These survive, because the interface document gives nothing to check:
a clock gate's enable or test enable stuck at 1 (power only), EMPTY's
reset value (EMPTY has no meaning while ``drain_tvalid`` is low, review
row G6), stage-valid resets of one bank and one lane (the flop reloads
0 inside the reset window, which lasts at least three cycles), and the
crossbar's round-robin pointer and mask (the order in which lanes win a
bank is free). With seed 3 the block's draw reaches 20 of 20 in control
logic but 25 of 30 in all, under the bar of 26, with four crossbar
order mutants and a clock gate among the five survivors. Sign-off's
default draw is seed 1.

Broken copies
-------------

Each new check was seen failing on a copy of the RTL with one fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - Size
     - Failing runs, first message
   * - Flag registers without reset
     - both
     - capped_flag: "CAPPED (drain_tdata[11]) is 1 in cycle 1 after a
       core reset, expected 0"; the four-state check: 451 unknown
       samples on ``drain_tdata[11]``
   * - EMPTY from count bits 14:0
     - both
     - empty_flag, capped_flag: "drain group 15: EMPTY is 1 with count
       32768"
   * - EMPTY not held on a stall
     - both
     - 7 runs: "drain_tdata or drain_tlast changed while group N was
       stalled"
   * - CAPPED from the row-cap pulse, not the capped register
     - both
     - cap, capped_flag: "drain group 0: CAPPED is 0, expected 1"
   * - Bit 12 from index bit 9
     - both
     - all 12: "drain group 512: bit 12 is 1, expected index bit 10"
   * - ``drain_tlast`` on group 1,023
     - 2,048
     - all 12: "drain group 1023: tlast is 1"
   * - GROUPS write taken
     - both
     - range, commands: "write of 0x029 was taken, expected refused"
   * - GROUPS reads 1,024
     - 2,048
     - range, commands: "read of 0x02b gave 0x400, expected 0x800"
   * - Radix 2,049 taken
     - 2,048
     - range, commands, core_reset: "RADIX0 = 2049: write of 0x008 was
       taken, expected refused"
   * - START taken for a product of 2,050
     - 2,048
     - range: "row_ready is high while no batch is open"
   * - Drain bank select off by one
     - both
     - all 12: "drain group 0: count 21, expected count 19"
   * - REVISION 0x0104
     - both
     - range, commands, empty_flag, capped_flag: "read of 0x024 gave
       0x104, expected 0x200"

The START fault shows first as the open batch, since ``row_ready``
rises before the refused write completes. The bench found no fault in
the RTL. Gate-level runs are sign-off's, and the scan bench was only
elaborated here, since it needs a stitched netlist.
