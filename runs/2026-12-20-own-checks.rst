Own checks on the placed design
===============================

The four own checks were run with ``make check-own`` on the placed design
of the flow at commit d587c1e. There is no final netlist yet, so the
scan, reset and SLVT checks read a netlist written from
``build/flow/3_4_place.odb`` (taps and end caps left out), and the
utilization check reads ``build/flow/2_1_floorplan.def``. The whole run
took about 5 s once the netlist was written. To check another netlist, give ``CHECK_NETLIST=FILE``, and
for another floorplan ``CHECK_FLOORPLAN=FILE``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
     - Simulation time
   * - ``check-scan``
     - 16 chains of 5,178 flops, 0 bits wrong
     - every chain intact
     - pass
     - 0.7 to 1.3 s
   * - ``check-reset``, RTL
     - 493 samples, none unknown
     - no unknown control output
     - pass
     - 0.1 to 0.2 s
   * - ``check-reset``, netlist
     - ``scan_out`` bits 4, 5, 7, 8, 9, 10 and 15 unknown in 451 of
       493 samples
     - no unknown control output
     - fail
     - 0.4 to 0.6 s
   * - ``check-slvt``
     - 1,385 of 22,535 cells, 6.15%
     - 28%
     - pass
     -
   * - ``check-util``
     - 54.0% of a 9,818 um2 core
     - 54%, within 1 point
     - pass
     -

The scan check shifted 681 random bits into each chain, with both
clocks at 10 ns, ``scan_en`` and ``test_mode`` high and the resets
released. Every chain returned its bits after exactly its length in the
stitch's table (339 or 340 flops on core_clk, 89 on apb_clk), inverted
where the length is odd, because each scan flop has only a QN output::

  SCAN chain 3 length 340 inverting 0 compared 341 errors 0
  SCAN chain 15 length 89 inverting 1 compared 592 errors 0
  SCAN PASS

The SLVT count takes every standard cell of the netlist, tie cells
included, and leaves out taps, end caps, fillers and decaps. The
utilization figure comes from the floorplan check's own outline step,
which also holds the die to its 4:1 aspect.

Unknown scan outputs in functional mode
---------------------------------------

The reset check passes on the RTL, where ``scan_out`` is tied low. In the
netlist, seven of the 16 ``scan_out`` bits stay unknown from the first
sample in reset to the end of the run, 400 core_clk cycles after the
release. Every other control output is known from the first sample on::

  35.796 ns in reset: scan_out is x1111xxxx1xx1111
  RESET output scan_out unknown 451 bits 1000011110110000
  RESET output row_ready unknown 0 bits 0000000000000000
  RESET FAIL

Each ``scan_out`` bit is the QN of the last flop of its chain, and in
functional mode it follows that flop. The seven chains end on data
registers that no reset clears, such as ``u_regs.read_data_q[28]``
(chain 4), ``g_lane[0].u_lane.bus_measure_q[0]`` (chain 7) and
``u_apb.address_q[3]`` (chain 15), and these hold unknown data until
rows or APB accesses pass through them. The other nine end on registers
that held a known value in this run. The netlist therefore shows an unknown value where the RTL shows 0, so a
four-state simulation of the chip sees X on these ports after reset.
The fix belongs to the stitch, which can either gate each ``scan_out``
with ``scan_en`` or end each chain on a flop that is reset. Until then
the miss stands, with the figure above.

Checks on bad inputs
--------------------

Each check was run once on a bad input, made by hand in
``build/checks/bad``, and failed with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Good input
     - Bad input result
   * - ``check-scan``
     - Netlist copy with the SI of ``g_bank[7].u_bank.w_entry_q[4]``
       (chain 5, position 170) tied to 0
     - 0 broken chains
     - chain 5 broken, 182 of 342 bits wrong
   * - ``check-reset``
     - RTL copy without the reset of ``out_last_q`` in ``agg_drain``
     - RTL pass
     - ``drain_tlast`` unknown in 50 samples
   * - ``check-slvt``
     - Netlist copy with every cell renamed to its SLVT twin
     - 6.15%
     - 100.00%
   * - ``check-util``
     - Floorplan DEF copy without the rows above y = 44 um
     - 54.0%
     - 61.1% of an 8,685 um2 core

The lines that they printed::

  make check-scan CHECK_NETLIST=build/checks/bad/cut_link.v
  chain 5 cycle 339: scan_out 1, expected 0
  SCAN chain 5 length 339 inverting 1 compared 342 errors 182
  scan shift: 16 of 16 chains reported, 1 broken [5], 5178 flops, 1.0 s

  python3 scripts/check_reset.py --rtl build/checks/bad/rtl/agg_pkg.sv ...
  35.796 ns in reset: drain_tlast is x
  reset rtl: FAIL, 50 unknown control outputs, exit 1, verdict ['RESET FAIL']

  make check-slvt CHECK_NETLIST=build/checks/bad/all_slvt.v
  SLVT 22535 of 22535 standard cells, 100.00% (limit 28%)

  make check-util CHECK_FLOORPLAN=build/checks/bad/short_core.def
  FAIL starting utilization 61.1% of a 8685 um2 core (target 54%)

A missing netlist, chain table, floorplan or simulator ends each check
with an error and exit 1.

Unchecked
---------

The simulations use the kit's RVT cell models with zero delay, and the
LVT and SLVT cells are renamed to their RVT twins in a copy of the
netlist, because the kit ships Verilog for RVT only. Shift timing, hold
in shift mode and capture are not simulated. Chain lengths come from the
stitch's table, and a chain whose links invert an odd number of times
would be reported as broken. The reset check holds every input at 0 and
releases both resets together, so it does not cover one reset alone or
traffic, which the bench covers. The checks have not yet run on the
final netlist.
