Hold repair with the kit's hold cells
=====================================

Hold repair added 3,523 buffers to the signed-off layout of commit
12c22e1, 13% of its 26,294 placed cells, and most of the growth from
synthesis to routing. Every one was a BUFx2 or BUFx4, because the
inherited barred-cell pattern ``*xp*_ASAP7*`` also bars the kit's hold
cells HB1xp67 to HB4xp67. The hold paths of each group were read at
the clock-tree stage of that layout, before any repair, in the
functional mode at FF.

Causes by group
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack before repair
     - Cause
   * - Row inputs (``row_data``, ``row_valid``), 2,245 buffers
     - -32.8 ps (``row_data[587]``)
     - The row budgets count from the mean clock arrival at the port
       registers. The port path shares no clock path with that
       reference, so the 5% early and late derates of the whole
       insertion (147.6 ps early to the reference, 178.7 ps late to the
       lane register) count in full, with 8 ps of hold uncertainty and
       6.5 ps of register hold, against a minimum input delay of 0 and a
       path of one input buffer (12.2 ps).
   * - SRAM write data, addresses and enables, 641 buffers
     - -9.2 ps (``w_sum_q[24]`` to ``wdata_in[40]``)
     - The SRAM view asks for 50 ps of hold at every corner, against a
       launch from the bank's own registers on the same gated clock.
   * - Shift-mode scan inputs, 176 buffers
     - -5.0 ps (``scan_in[15]`` to ``prdata_q[27]``)
     - Chain neighbours with no logic between them, on leaf clusters a
       few picoseconds apart.

The lane row registers are not late against the reference. On the
routed tree at FF their early arrival averages 147.3 ps against a mean
of 146.5 ps over all 5,104 sinks. What they need is set by the budgets
and the derates, so the delay at these inputs belongs there, and the
fix is to build it from fewer and smaller cells.

Fix
---

Commit 7441d6f frees the four RVT hold cells for hold repair alone, at
the clock tree, at global routing and in the ECO, and bars them again
for every other step (``repair_hold`` in ``flow/lib.tcl``, the list in
``flow/settings.tcl``). RVT is the slowest flavor, so it gives the most
delay for its area and adds no SLVT.

Trials at the clock tree
------------------------

Both trials started from the clock-tree database of 12c22e1 and ran the
repair stage with the signed-off margins (10 ps setup and hold).

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells
     - Area (um2)
     - Utilization
     - Setup at SS (ps)
     - Result
   * - As signed off
     - 3,138
     - 6,228
     - 63.7%
     - 29.4
     - Baseline
   * - Hold cells freed
     - 1,696
     - 6,092
     - 62.3%
     - 30.7
     - Taken
   * - Hold cells freed, and each SRAM clocked straight from its bank's
       clock gate
     - 1,545 (SRAM pins 234 in place of about 630)
     - 6,074
     - 62%
     - 29.8
     - Dropped. The SRAMs then led their banks' registers by 51 ps at
       SS, and the skew over all ``core_clk`` sinks rose to 91.7 ps on
       the placement estimate, over the 80 ps target.

Moving the lane row registers early by useful skew was not tried. It
would take the port registers off the mean arrival that the budgets
count from, and that the chip must balance its neighbours' clocks to.

Before and after
----------------

Before is the run signoff-pass (commit 12c22e1). After is the run
hold-cells, a whole ``make signoff`` from a fresh clone of commit
aee8ecf with an empty build folder, 8 threads. Its final DEF is
identical to that of the same flow run in the working tree. Sign-off
passed every check of that run but ``record``, which failed only
because the cell area had moved (3,802.7 um2 against the recorded
3,944.9), and the figures were then recorded again.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-pass
     - hold-cells
   * - Hold cells in the final layout
     - 3,523 (1,770 BUFx2, 1,753 BUFx4)
     - 2,025 (709 HB1, 649 HB2, 355 HB3, 310 HB4, 2 BUFx2)
   * - Their area (um2)
     - 307.9
     - 151.5
   * - Row inputs, SRAM inputs, scan inputs
     - 2,245, 641, 176
     - 1,175, 629, 175
   * - Placed cells (sign-off's count)
     - 26,294
     - 24,777
   * - Cell area without SRAMs (um2)
     - 3,962.0
     - 3,802.7
   * - Utilization after routing
     - 64.0%
     - 62.3%
   * - Power on the workload (estimate)
     - 65.13 mW
     - 64.85 mW
   * - Leakage
     - 1.045 mW
     - 1.044 mW
   * - Setup slack, func at SS, TT, FF (ps)
     - 26.5, 184.4, 250.0
     - 25.0, 189.5, 253.1
   * - Hold slack, func at SS, TT, FF (ps)
     - 31.1, 19.1, 10.1
     - 30.8, 20.0, 10.6
   * - SLVT share (own check)
     - 2.91%
     - 2.74%
   * - Skew at SS and FF (own check, ps)
     - 28.3 and 18.1
     - 28.5 and 17.4
   * - Global routing, edges over the held-back share after repair
     - 11
     - 8
   * - Detailed routing, iterations to no violation
     - 14
     - 11

The hold cells' pins were reached by the router. The first iteration of
detailed routing met 4,327 violations against 4,210, and the last none.
The routing, DRC and LVS checks of sign-off passed.

Not checked
-----------

The SRAM figures rest on the macro's typical-only view. The row inputs
still take 1,175 cells, about 1.8 for each input, because the budgets
and derates above ask for about 40 ps at each.

.. image:: ../doc/routed.png
