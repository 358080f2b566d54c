The 1.2 GHz grade at its own synthesis
======================================

The 1.2 GHz grade runs ``core_clk`` at 833 ps with the RTL, outline,
pins and power grid of release 1.0. Its port budgets keep their absolute
values, so the inside budgets shrink by the full 108 ps: 383 ps for the
row inputs, 433 ps for the drain outputs and 808 ps for the accumulate
loop, of which the SRAM still takes 240 ps.

Where the time was
------------------

The final layout of release 1.0 (commit 97dbd38) was timed at 833 ps at
SS on its extracted wires after the ECO, with ``make
report-routed-paths CORE_PERIOD=833`` at commit 584e413::

  worst slack max -82.57
  tns max -15947.75
  3060 endpoints read from build/flow/reports/routed_833_paths.tsv

420 endpoints fail, 117 of them in the banks and 251 in the lanes. The
worst bank path runs from bank 1's SRAM read data through the forward
select into ``w_sum_q[17]``, and the worst lane path from lane 7's
``row_q`` through the index unit into ``queue_entry_q[18]``. Synthesis of
release 1.0 had planned these operators for 941 ps, as its estimate
report shows: the 48-bit sums of the banks end at 831 ps and the index
sums of the lanes at 777 ps, with 4 ps to spare at 941 ps. Those are
the ripple chains of full adders and the array products that the
release has. Synthesis sizes its sums and products to the clock that it
is given, so the first idea was to give it the grade's clock.

Trial: synthesis at the grade's period
--------------------------------------

Commit 61ad2ea gives the grade its own period through ``CORE_PERIOD``,
which the functional constraints read, and builds it in
``build/flow_1200`` with the shared flow settings. Nothing else
differs. At 833 ps synthesis plans the 48-bit sums to end at 750 ps and
the index sums at 703 ps, and reports::

  [FLOW-040] 20702 cells, 5182 of them registers, area 5282.0; the clock of 833 ps is met with 2 ps to spare

.. list-table:: Synthesis
   :header-rows: 1

   * - Figure
     - Release 1.0 (941 ps)
     - Grade (833 ps)
   * - Cells
     - 20,607
     - 20,702
   * - Area with the SRAMs
     - 5,266.4 um2
     - 5,282.0 um2
   * - LVT / RVT / SLVT cells
     - 1,982 / 16,950 / 1,667
     - 2,694 / 16,022 / 1,978
   * - SLVT share
     - 8.1%
     - 9.6%

The trial was judged at each stage on 8 threads. The placed design met
833 ps with 41.1 ps to spare on the placement estimate with ideal
clocks, so it went on. Global routing before its repair read -47.8 ps at
SS, with 4 gcell edges over the held-back share and none over its
tracks. Repair at global routing brought it to +21.8 ps, and the ECO on
the extracted wires to +30.4 ps at SS, with +10.6 ps of hold at FF. The
whole layout took 2.6 minutes.

Before and after by unit
------------------------

Both columns are the ECO stage on its extracted wires at SS and 833 ps.
Before is the layout of release 1.0, after the layout of the trial.
Pairs of units that had no endpoint within 150 ps of failing are shown
as over 150.

.. list-table::
   :header-rows: 1

   * - Start unit
     - End unit
     - Failing before
     - Worst before (ps)
     - Failing after
     - Worst after (ps)
   * - SRAM read data
     - bank
     - 117
     - -82.6
     - 0
     - 30.7
   * - lane
     - lane (index unit)
     - 251
     - -82.0
     - 0
     - 38.3
   * - registers
     - registers
     - 2
     - -64.9
     - 0
     - 30.4
   * - control
     - control
     - 12
     - -64.3
     - 0
     - over 150
   * - lane
     - control
     - 27
     - -55.3
     - 0
     - 34.7
   * - ``row_valid``
     - lane clock gates
     - 5
     - -45.6
     - 0
     - 33.9
   * - control
     - bank clock gates
     - 2
     - -20.1
     - 0
     - over 150
   * - ``drain_tready``
     - drain
     - 2
     - -17.1
     - 0
     - 42.8
   * - lane
     - bank clock gates
     - 1
     - -8.9
     - 0
     - 82.7
   * - lane
     - bank
     - 1
     - -1.7
     - 0
     - 96.6
   * - ``row_valid``, ``row_data``
     - lane
     - 0
     - 71.4
     - 0
     - 41.7
   * - crossbar
     - lane
     - 0
     - over 150
     - 0
     - 39.3

The banks and the index units gained the 108 ps and more from the
faster sums. The row inputs into the lanes read 29.7 ps less than on
the release layout at the same period. Their paths were not read, and
they keep 41.7 ps.

Sign-off of the trial
---------------------

``make signoff GRADE=1200`` in the working tree (flow inputs of commit
61ad2ea) passed every check of sign-off but ``record``, which failed
only because ``runs/signoff.csv`` had no row for the grade yet::

  SIGNOFF FAIL falakro_agg_1200 (not signed off): 28 passed; failed: record
  figures: ... power_mw=72.086 period_ns=0.833 setup_slack_ns=0.033252 hold_slack_ns=0.01092 ...

The project's own checks passed (5 of 5), with a skew of 29.4 ps at SS
and 20.7 ps at FF and an SLVT share of 6.21% (1,564 of 25,204 cells).
A second whole run on the same layout with ``--record`` gave SIGNOFF
PASS with the same figures and wrote the grade's rows of
``runs/signoff.csv``. The grade was then signed off from a clean
checkout (run release-1.1).

What was not tried
------------------

The other ideas for the grade were threshold and size changes on the
critical paths, faster flops where the paths start, and placement of
the bank logic against the SRAM read pins. None was needed, since the
first trial closed with 33 ps of setup slack at sign-off, so none was
tried. The grade has no layout settings of its own, and the released
grade's layout is unchanged (its final DEF is byte-identical to release
1.0's, ``check-release-layout``).
