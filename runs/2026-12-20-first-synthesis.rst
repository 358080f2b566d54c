First synthesis of the RTL
==========================

The first synthesis of the RTL (commit 62c0dc2, constraints f9518df)
was run with ``make synth`` at the SS corner, with LVT, RVT and SLVT
cells, registers kept by name and polarity, and the unit modules kept in
place so that every cell carries its unit's path. It took 8 s on 8
threads. The netlist has 19,747 cells, 4,782 of them registers, and an
area of 5,154.8 um2 with the eight SRAMs. By synthesis's own estimate of
the layout, the 941 ps clock is met with 17 ps to spare.

Count by unit
-------------

The count comes from the netlist that keeps the modules
(``scripts/count_cells.py``). The plan's estimate is its first count by
unit, before scan, hold repair and the clock tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Share
     - Plan estimate
   * - Lanes (8)
     - 8,726
     - 44.2%
     - 12,000
   * - Crossbar
     - 2,068
     - 10.5%
     - 6,000
   * - Banks (8)
     - 5,780
     - 29.3%
     - 14,400
   * - Drain
     - 1,373
     - 7.0%
     - 1,500
   * - Control
     - 566
     - 2.9%
     - 2,000 with registers and crossings
   * - Registers
     - 868
     - 4.4%
     -
   * - APB slave
     - 279
     - 1.4%
     -
   * - Wrappers
     - 60
     - 0.3%
     -
   * - Top level
     - 27
     - 0.1%
     -
   * - Total
     - 19,747
     -
     - about 36,000

The threshold mix is 3,336 LVT, 14,918 RVT and 1,485 SLVT cells, so
SLVT is 7.5% of cells against the limit of 28%.

Findings
--------

The design is 55% of the plan's estimate before scan, and about 40% of
the requirement's 50,000 cells once scan, the tree and repair add their
usual 20 to 30%. Lanes come to about 1,090 cells each and banks to about
720, against 1,500 and 1,800 in the estimate. ``LANES`` is already at its
largest allowed value of 8, so the count cannot be raised by lanes.

The strip sized from this synthesis at 54% is 198.7 by 49.7 um (core
197.6 by 48.6 um), smaller than the plan's 255 by 64 um. Each lane
column is 24.7 um wide, and the rows left between two SRAMs and their
1.08 um halos are 14.15 um wide, just above the 14 um that a row needs
for taps. A smaller netlist would break that rule, which
``make check-floorplan`` then reports.

Unchecked
---------

The estimate's slack rests on synthesis's model of the layout. Placed
timing is in the placement record of the same day.
