First synthesis of the 2,048-group derivative
=============================================

The first synthesis of ``falakro_agg_2k`` (RTL 518103a) was run with
``make synth BLOCK=falakro_agg_2k`` at the SS corner, with the block's
synthesis settings: LVT, RVT and SLVT cells, registers kept by name and
polarity, and the units kept in place. The netlist has 29,746 cells,
7,163 of them registers, and an area of 8,820.1 um2 with the sixteen
SRAMs. By synthesis's own estimate of the layout, the 941 ps clock is
met with 1 ps to spare, on lane 4's index unit (``wide01_q`` to
``queue_entry_q[4]``).

Count by unit
-------------

The count comes from the netlist that keeps the modules
(``scripts/count_cells.py``). The block's column is the synthesis of the
same RTL with eight banks, in the rebuild of release 2.0.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``falakro_agg_2k``
     - Share
     - ``falakro_agg``
     - Plan
   * - Lanes (8)
     - 10,652
     - 35.8%
     - 9,617
     -
   * - Crossbar
     - 3,944
     - 13.3%
     - 1,946
     - doubled selects and arbiters
   * - Banks
     - 11,424 (16)
     - 38.4%
     - 5,862 (8)
     - doubled
   * - Drain
     - 1,756
     - 5.9%
     - 1,454
     -
   * - Control
     - 516
     - 1.7%
     - 495
     -
   * - Registers
     - 1,027
     - 3.5%
     - 894
     -
   * - APB slave
     - 282
     - 0.9%
     - 282
     -
   * - Wrappers
     - 120
     - 0.4%
     - 80
     -
   * - Top level
     - 25
     - 0.1%
     - 25
     -
   * - Total
     - 29,746
     -
     - 20,655
     - about 29,500

The derivative is 9,091 cells larger than the block. The banks and the
crossbar account for 7,560 of them, as the plan expected. The lanes grow
by 1,035 cells, because each queue entry carries a fourth bank bit and
the index unit forms 11 bits with a 6-bit multiplier, and the drain by
302 cells for its 16:1 read select and its sixteen zero tests. SLVT is
6.2% of the cells (1,854).

The plan's figure of about 37,000 placed cells stands: at the first
placement the layout has 37,242 instances with the taps, spare cells and
macros. The specification's limits cap the derivative at 74,000 cells.
