Workload power of releases 1.0 and 1.1
======================================

Sign-off's power check simulates the bench's uniform run (``test=workload``,
seed 1) on the final netlist at the grade's period, and analyses it at TT
with extracted wires. It lists every instance in ``power/instances.tsv``
and adds an estimate for each SRAM macro from the limits (3.0 mW at
1.0625 GHz, 3.4 mW at 1.2 GHz). ``scripts/power_by_unit.py`` sums that
table by group and by unit, adds the estimate, and stops unless the sum
equals the run's figure within 0.01 mW. ``make signoff`` runs it as
``make power-report``, which also fails above the grade's target.

The script was run on the two release runs, which are kept from their
clean checkouts::

  python3 scripts/power_by_unit.py RUN --limits signoff/falakro_agg.limits.toml
  python3 scripts/power_by_unit.py RUN --limits signoff/falakro_agg_1200.limits.toml

Groups are counted by cell (SRAM macro, ICG, flip-flop or latch) or by
the name that the flow gives a cell (clock tree buffers, hold buffers).
Each group holds internal and switching power, and leakage is summed
apart over every instance.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.0, 1.0625 GHz (run release-1.0)
     - Release 1.1, 1.2 GHz (run release-1.1)
   * - SRAMs, Liberty
     - 29.79
     - 32.73
   * - SRAMs, estimate added by sign-off
     - 24.00
     - 27.20
   * - Registers
     - 5.38
     - 5.95
   * - Clock gates
     - 0.19
     - 0.19
   * - Clock tree
     - 1.92
     - 2.16
   * - Combinational
     - 2.28
     - 2.54
   * - Hold cells
     - 0.25
     - 0.27
   * - Leakage (1.03 mW of it in the SRAMs)
     - 1.04
     - 1.05
   * - Total
     - 64.85
     - 72.09

.. list-table:: Registers and combinational cells by unit, release 1.1 (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Combinational
   * - Lanes (8)
     - 2.75
     - 0.70
   * - Banks (8)
     - 2.43
     - 0.68
   * - Drain
     - 0.45
     - 0.07
   * - Crossbar
     - 0.10
     - 0.44
   * - Control, registers, APB
     - 0.21
     - 0.05

Almost all of the SRAMs' Liberty power is internal power on ``rclk`` and
``wclk``. The kit's view charges 1.345 pJ for each transition of either
pin, whatever the enables, so a clock pin costs 2.69 pJ for each cycle
that it runs. Both pins took the bank's gated clock, which the workload
opens in 0.645 of its cycles at 1.0625 GHz and 0.628 at 1.2 GHz:
16 x 2.69 pJ x 1.2 GHz x 0.628 = 32.4 mW, against 32.73 mW reported.
Each port reads or writes in only about 0.35 of the cycles.

The report was seen to fail twice on bad input. With the instance table
cut to its first 1,000 lines and the SRAMs, it stopped with ``the groups
add up to 46.525 mW and the run's figure is 57.777 mW``. With a power
field replaced by a letter, it stopped with ``instances.tsv:5 has a power
that is not a number``. Both exited with 1. Given ``--max 50`` on a run
of 57.78 mW, it printed ``FAIL workload power 57.78 mW, target at most
50.00 mW`` and exited with 1.

Not checked
-----------

- The SRAMs' power rests on their typical-only view and on the estimate
  of the limits, so more than 80% of each total is an estimate.
- The activity comes from a simulation without delays, so glitches are
  not counted.
