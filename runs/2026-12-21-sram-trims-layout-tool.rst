SRAM clock trims in the layout tool
===================================

Release 1.2 ran the two SRAM clock trims (sizes ahead of the ECO, flavors
ahead of the final stage) in the open timer that the skew report uses.
The project's tools rule lets an open tool stand in only for a step that
the layout tool was seen to fail at, and no such run existed. These runs
put the same script, ``scripts/sram_clock_trim.py``, into the layout
tool's timer and measured how far the two timers disagree on the SRAM
clock pins. They used copies of release 1.2's routed layouts (commit
aafa745) of both grades.

The trim in the layout tool
---------------------------

It ran with no change to the script.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0625 GHz
     - 1.2 GHz
   * - Sizes on the routed DEF, 2 sessions of 1 thread
     - 40.8 s, one pin outside by 0.01 ps
     - 39.6 s, none outside
   * - Flavors on the release's ECO DEF
     - 9.0 s, two outside (0.4 and 0.1 ps)
     - 8.9 s, one outside (0.5 ps)
   * - ECO stage with the layout tool's sizes, setup at SS
     - 20.0 ps (release 21.5)
     - 25.4 ps (release 26.9)
   * - Flavors on that ECO
     - 8.8 s, none outside
     - 8.8 s, none outside

The flavor step took 107 to 111 s in the open timer: the layout tool
runs it about twelve times faster. It picked other sizes for 15 of 32
cells (1.0625 GHz) and 22 of 32 (1.2 GHz) than release 1.2's trim.

How far the timers differ
-------------------------

Both grades' release ECO layouts were timed at SS and FF four ways: each
timer on its own extraction, and each reading the other's SPEF.

.. list-table::
   :header-rows: 1

   * - Difference, layout tool minus open timer
     - Largest
   * - Arrival, own extraction each, all 5,104 clock sinks
     - -1.6 to -5.3 ps
   * - Delay calculation, both on the layout tool's SPEF
     - 0.05 ps or less
   * - Delay calculation, both on the open timer's SPEF
     - 0.05 ps or less, but 0.73 to 0.82 ps on three pins
   * - A pin against its bank's register window, over 12,160 cases (every
       SRAM pin, candidate cell pair and corner, both grades)
     - 0.05 to 2.53 ps, always earlier in the layout tool

The difference lies in the extraction: the layout tool's gives less
clock insertion delay and grounds the coupling capacitance. Most of the
absolute difference moves a bank's registers as well and cancels in the
window.

What was taken
--------------

- The trims run in the layout tool (``TRIM_TIMER``, see the tools'
  README) and aim at 0.3 of the bank's spread, the value that the clock
  tree stage already uses (``sram_clock_target``); 0.3 of a typical 3 ps
  spread is about the layout tool's mean lead of 0.9 ps. On the saved
  candidate tables this aim cut the pin-corners that the open timer
  reads late from 9 to 7 (1.0625 GHz) and from 7 to 2 (1.2 GHz) for the
  sizes.
- The skew report lets an SRAM pin trail its bank's latest register by
  up to 2.6 ps, the largest measured shift rounded up, and keeps the
  1 ps bound on a lead, since no case moved a pin later in the layout
  tool. It was seen failing on a saved table with bank 2's read clock
  moved 2.7 ps after its latest register at SS ("FAIL late by 2.7 ps",
  exit 1), passing at 2.5 ps, and failing on a pin 1.2 ps early.
- Judged in the open timer with no lag allowed, the whole chain in the
  layout tool left 9 (1.0625 GHz) and 7 (1.2 GHz) pin-corners late by up
  to 1.4 ps; with the 2.6 ps allowance both pass.

Not done: the skew report could read the layout tool's SPEF, where the
timers agree within 0.05 ps, at the cost of its own extraction. The
cause of the 0.8 ps delay-calculation difference on three pins was not
found.
