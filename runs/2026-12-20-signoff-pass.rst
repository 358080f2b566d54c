Whole sign-off after the scan output gates
==========================================

The first whole sign-off run (its own record) passed every check of the
command but crossings, and the own four-state reset check failed on the
routed netlist: seven ``scan_out`` bits came from chain flops that no
reset clears. Commit 2b9077f gates each chain's output with ``scan_en``
in the stitch, fixes the die height at the value of the frozen RTL, and
commit 2edf61c lists the crossings. ``make signoff`` was then run on
commit 12c22e1 (RTL c8c259b) from the placed design onward. It took
23 min on 8 threads: 5 min for the layout, the GDS and the views, 17 min
for the sign-off command (16 of them in the clocks check) and under a
minute for the skew report and the own checks.

Report excerpt
--------------

::

  PASS  slack        42 of 42 items passed, 236 s
  PASS  clocks       16 of 16 items passed, 1029 s
  PASS  crossings    7 of 7 items passed, 190 s
  PASS  drc          3 of 3 items passed, 535 s
  PASS  lvs          7 of 7 items passed, 278 s
  PASS  routing      6 of 6 items passed, 301 s
  PASS  ir           2 of 2 items passed, 677 s
  PASS  mutants      2 of 2 items passed, 570 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS falakro_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks::

  PASS core_clk skew 28.3 ps at slow, limit 80.0 ps
  PASS core_clk skew 18.1 ps at fast, limit 80.0 ps
  scan shift: 16 of 16 chains reported, 0 broken [], 5174 flops, 0.7 s
  reset check passed on 2 designs
  SLVT 766 of 26294 standard cells, 2.91% (limit 28%)
  ok   starting utilization 54.1% of a 9818 um2 core (target 54%)
  no path from a reset port to a handshake output
  5 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - Setup slack at SS, func (ps)
     - 20.8
     - 26.5
   * - Hold slack at FF (ps)
     - 12.3
     - 10.1
   * - Skew at SS and FF, own script (ps)
     - 22.3 and 17.2
     - 28.3 and 18.1
   * - Insertion at SS, mean (ps)
     - 282.1
     - 278.7
   * - Placed cells (sign-off's count)
     - 26,693
     - 26,294
   * - Utilization after routing
     - 64.2%
     - 64.0%
   * - SLVT share
     - 2.6%
     - 2.9%
   * - IR drop
     - 1.20%
     - 1.22%
   * - Power (estimate, 54.8 mW of it the SRAMs)
     - 65.1 mW
     - 65.1 mW
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - Own checks failed
     - reset
     - none

Global routing left no gcell edge over its tracks, and 11 edges over
the share held back for the detailed router (each by one track, all
with free tracks), at the middle of the strip where the arbiters and
the credit logic meet.

Pin order
---------

``make pin-order`` (commit 5884674) was run afterwards on the same final
DEF. It found 650 pins on the north edge, 99 on the south edge and 119
on the west edge, 868 in all. Run once with ``--expect 870``, it printed
``FAIL expected 870 signal pins, found 868`` and exited with 1.

Unchecked
---------

The SRAMs are black boxes without layout in the GDS, DRC and LVS, and
their timing and power views are typical only, so paths, power and IR
drop that involve them are estimates. The DRC deck ran on 36 of the
die's 126 windows. The ``rtl`` check rests 339 of 16,855 compare points
on 20,000 random cycles rather than on a proof. The clock skew script
and sign-off agree on insertion but read skew differently (28.3 ps
against sign-off's 27.2 ps at SS).
