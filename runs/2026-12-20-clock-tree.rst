Clock tree
==========

The clock tree was built on the placed design of the second placement
(RTL 5f592bf), timed with the placement's wire estimate at SS and FF in
the functional mode and at FF in the shift mode. Four structures were
tried before the one in ``flow/cts.tcl`` was kept. Each took under
20 s.

Trials
------

The tree builder alone, rooted at the ``core_clk`` pin with a skew
limit of 40 ps, put one buffer at the pin and a second at (84.6, 27.0),
near the middle of the strip, and branched from there. Its own estimate
was 236 to 252 ps of insertion, but the branches came out of its
clustering, not from a plan with equal taps.

The second trial drew a trunk and a spine by script and had the tree
builder build only below the eight taps and the 16 clock gate outputs
(``-clk_nets``). The tree builder then left every ``ICGx1`` where
placement had put it. Lane 0's gate stood at x = 88 um while its 354
registers spread from x = 0.6 to 94.7 um, so the clock ran from tap 0
to the gate and back::

  source latency g_lane[0].u_lane.bus_bank_q[1]/CLK   501.60
  By the timer the registers of core_clk lie 257.1 ps apart

That trial was dropped. In the third and fourth the drawn cells were
held (``dont_touch``) and the tree builder was run without a net list,
so that it balanced the gated and ungated branches itself below the
last held cell.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion at SS, on estimated wires (ps)
     - Skew at SS, skew report (ps)
     - Spread by the timer, with derates (ps)
   * - Tree builder alone from the pin
     - 236 to 252
     - not run
     - 57.7
   * - Drawn trunk and spine, builder below the taps and gates only
     - up to 502
     - not run
     - 257.1
   * - Drawn trunk held, builder below the root
     - 299 to 313
     - not run
     - 65.4
   * - Drawn trunk and spine held, builder below the taps
     - 321 to 340
     - 37.2 (FF 33.2)
     - 73.2

The fourth structure is the one the plan asks for, and it was kept.
Its trunk of three buffers every 50 um took 126 ps to the root's output.
A single ``BUFx16f`` at the pin drives the 121 um to the root as well,
and the trunk step was raised to 125 um, which took the estimate to 283
to 310 ps.

Structure kept
--------------

``core_clk`` enters at (0, 16.0) on the west edge. One ``BUFx16f`` at
the pin drives the unloaded trunk to the root, a ``BUFx16f`` at the
middle of the strip in the first free row above the SRAM halos
(y = 36.2 um). The spine splits in halves three times with ``BUFx12f``
cells at x = 50.5 and 150.4 um, then at 25.5, 75.5, 125.4 and 175.4 um,
then at the eight column centers, so every tap lies 87.4 um of spine
from the root. Each register
and clock gate hangs on the tap of its column, a gate by the middle of
its own registers. The tree builder then builds the leaf trees and sizes
and moves the clock gates (``ICGx8DC``). The SRAM clock pins stay on
their bank's gated clock. ``apb_clk`` gets its own tree from its pin at
the west end.

Results on the routed design
----------------------------

The figures are from ``make skew`` on the final DEF, each corner in an
openroad session of its own on extracted wires, with arrivals midway
between early and late.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Insertion, min / mean / max (ps)
     - Skew (ps)
     - Limit (ps)
   * - SS
     - 5,107 (16 SRAM clock pins)
     - 284.2 / 289.7 / 303.7
     - 19.5
     - 80
   * - FF
     - 5,107
     - 160.4 / 166.2 / 174.5
     - 14.1
     - 80

The SRAM clock pins are the latest sinks. Each SRAM trails the mean of
its bank's flops by 4 to 14 ps at SS, so it leads them by nothing, and
all of the macro's 50 ps hold is met by delay cells on its inputs. The
sign-off run's clocks check read a mean latency of 289.7 ps at SS and
166.2 ps at FF, a clock skew of 13.6 ps, a port skew of 5.2 ps and a
clock slew of 24.9 ps, and passed 16 of 16 items.

Faults found
------------

The first version of the skew report read the routed DEF and extracted
it, but the timer takes extracted wires only from a SPEF file, so the
tree was timed without wires: a mean insertion of 191 ps at SS against
sign-off's 290. The report now writes and reads the SPEF and stops when
the file is missing. The figures above are from the corrected report.

The report was run once with a tighter limit to see it fail::

  python3 scripts/clock_skew.py build/flow/final/falakro_agg.def --limit 15

  FAIL core_clk skew 19.5 ps at slow, limit 15.0 ps
  PASS core_clk skew 14.1 ps at fast, limit 15.0 ps
  1 of 2 corners over the skew limit

It exited with 1, and with a DEF that does not exist it exited with 1
before starting the timer.

Unchecked
---------

The SRAM timing views are typical only, so the SRAM pins' arrivals and
the paths through the macros are estimates. The tree was not built or
timed at TT by the flow; sign-off times TT.
