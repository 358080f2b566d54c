SRAM port clock gates
=====================

The SRAMs' clock pins took 32.7 of release 1.1's 72.1 mW (record
"Workload power of releases 1.0 and 1.1"), because both pins ran on
every edge of the bank's gated clock. RTL commit 20f5ce8 gives each port
a gate of its own in ``agg_sram_1r1w``: ``rclk`` is enabled by stage B's
valid and ``wclk`` by stage W's, both registers, and both gates take the
core clock beside the bank gate. The trials below are of the 1.2 GHz
grade, whose loop has the least slack, each a ``make final GRADE=1200``
at 8 threads, with the skew report on the final DEF.

Power
-----

The power check alone (``signoff run ... --only power``) on the first
routed layout with the gates gave 57.78 mW, 14.3 mW below release 1.1.
The SRAMs' Liberty power fell from 32.73 to 18.29 mW, which is
16 x 2.69 pJ x 1.2 GHz x 0.348 = 18.0 mW for ports that run in 0.348 of
the cycles. The sixteen gates and their buffers cost 0.13 mW. Every
other group moved by less than 0.1 mW.

Where the SRAM clock pins arrive
--------------------------------

The plan puts each SRAM clock pin inside its bank's register spread at
SS and FF, because the read clock launches the accumulate loop and the
SRAM inputs need 50 ps of hold. The skew report now prints each pin
against its bank's registers, midway between early and late arrival.

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM clock branch
     - Pins outside at SS / FF
     - Worst
     - Setup at SS (flow)
   * - 1
     - Port gates left to the tree builder
     - 12 / 7
     - 8.4 ps late
     - +16.6 ps
   * - 2
     - Gate on the column's tap and one buffer, sized at the clock tree
       on estimated wires
     - 14 / 11
     - 5.2 ps late
     - +26.7 ps
   * - 3
     - As 2, sized again before the ECO and given flavors after it, by
       the flow's own timer on extracted wires
     - 4 / 1
     - 1.4 ps late
     - +26.9 ps
   * - 4
     - As 2, sized in one flavor before the ECO and given flavors after
       it, by the skew report's timer
     - 1 / 4
     - 0.6 ps early
     - +25.1 ps
   * - 5
     - As 4, with every pair of flavors on every pair of sizes, a lead
       of up to 1 ps allowed and no lag
     - 0 / 0 (4 pins lead by 0.3 to 0.9 ps)
     - none
     - +26.9 ps

In trial 1 the tree builder hung each port gate behind a leaf buffer of
its own and sized it up to ``ICGx8DC`` in SLVT. After routing the pins
trailed their banks by up to 8.4 ps, and the largest, fastest gate
could not bring them earlier. From trial 2 on, the clock tree stage keeps
the port gates off the tree, hangs them on the column's tap, as the bank
gates are, and drives each pin through a buffer (``sram_clock_BANK_PORT``)
that stands for the bank's leaf buffer.

Sizing on estimated wires left the pins late once routed (trial 2). The
flow's timer and the skew report's timer differ by 1 to 2 ps on these
pins, so sizing by the flow's timer still left pins outside (trial 3).
The sizes and flavors are now picked by the skew report's timer,
``scripts/sram_clock_trim.py``: on the routed DEF before the ECO, from 4
gate sizes, 5 buffer sizes and every pair of the R, L and SL flavors,
which the ECO then places and routes, and after the ECO from the flavors
alone, which moves no wire. The final stage times the trimmed layout and
stops on a hold miss.

Bank registers spread over only 2 to 6 ps. The branch of gate and buffer
runs 0.5 to 1 ps faster at FF than the bank's branch of gate and leaf
tree, and no pair of 7 gate sizes, 7 buffer sizes and all flavors put
bank 0 inside at both corners (0.2 ps early at FF at best). The report
therefore fails a pin that trails its bank's latest register at either
corner, and one that leads its earliest by more than 1 ps. A lead helps
the loop's setup and the SRAM inputs' hold, while a lag costs the loop.
On trial 5, two pins of bank 0 and one of bank 4 lead by 0.2 to 0.9 ps
at FF and one of bank 4 by 0.3 ps at SS. Skew over all sinks is 20.1 ps
at SS and 13.4 ps at FF. The 1.0625 GHz grade built the same way has no
pin outside, three leading by 0.5 to 0.7 ps at FF, and skew of 25.6 and
16.3 ps.

The report was seen to fail on a table of arrivals with bank 2's
``rclk`` moved 10 ps late::

  python3 scripts/clock_skew.py build/flow_1200/final/falakro_agg.def --arrivals BAD --out OUT
  bank 2 rclk   287.3 ps, its 221 flops 274.8 to 280.4 (mean 276.8): FAIL late by 6.9 ps
  0 of 2 corners over the skew limit, 1 fakeregfile_128x64 clock pins off their bank's flops

It exited with 1. A first version with no lead allowed failed trials 3
and 4 as the table shows.

Sign-off of the 1.2 GHz grade
-----------------------------

A whole sign-off of trial 5 passed every check but ``record``, whose
recorded power of release 1.1 (72.086 mW) the new figure (57.775 mW)
leaves. Setup was +28.2 ps at SS and hold +10.0 ps at FF. Its mutant
check drew survivors 9 (a bank gate's test enable stuck at 1) and 100
(bank 7's stage A valid not reset). Its mutant 12, bank 2's SRAM write
clock inverted, survived release 1.0's draw and is now caught by the
bench (``test=apb_reset``). How the port gate makes that run see it
was not traced. The 1.0625 GHz grade's power check alone
gave 51.66 mW, the SRAMs' Liberty power 16.64 mW.

Not checked
-----------

- The SRAMs' timing and power views are typical only. A compiled SRAM
  gates most of its internal clock with its enables, so the saving in
  silicon would be smaller than the kit's view shows.
- The pins are placed against registers at SS and FF only, and one set
  of RC rules serves both corners.
- Scan cannot observe a port gate that is stuck closed, since only the
  black-boxed macro sees its clock.
