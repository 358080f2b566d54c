Closure of the derivative's 1.2 GHz grade
=========================================

``falakro_agg_2k_1200`` runs the 2,048-group derivative with ``core_clk``
at 833 ps, from release 2.0's RTL (518103a), outline, pins, power grid
and spare clusters. The port budgets keep their absolute values, so the
inside budgets lose the full 108 ps, as in the block's 1.2 GHz grade:
383 ps for the row inputs, 433 ps for the drain outputs and 568 ps for
the accumulate loop after the SRAM's 240 ps.

Where the time was
------------------

Release 2.0's final derivative database (``build/flow_2k/final``, DEF
sha256 8f6501867f88) was timed at 833 ps at SS on its own extracted
wires, with ``flow/report_paths.tcl`` and ``CORE_PERIOD=833`` at commit
05f80c8::

  worst slack max -86.91
  tns max -18854.05
  3820 endpoints below 150 ps written

541 endpoints fail. Grouped by the unit of the endpoint (``python3
scripts/paths_by_unit.py --by-end``):

.. list-table::
   :header-rows: 1

   * - End unit
     - Failing at 833 ps
     - Worst (ps)
     - Worst path
   * - Banks
     - 258
     - -86.9
     - bank 13 SRAM ``rdata_out[16]`` to ``w_sum_q[16]`` (accumulate loop)
   * - Lanes
     - 214
     - -78.3
     - lane 2 ``row_q[21]`` to ``queue_entry_q[12]`` (index unit)
   * - Lane and bank clock gates
     - 11
     - -66.5
     - ``row_valid`` to lane 7's gate enable
   * - Registers
     - 2
     - -55.6
     - ``radix1_q[5]`` to ``product01_large_q``
   * - Control
     - 41
     - -50.2
     - ``row_valid`` to ``row_ready_q``
   * - Drain
     - 15
     - -36.2
     - ``drain_tready`` to ``out_index_q[0]``
   * - Crossbar and arbiters
     - 0
     - +124.8
     - ``core_reset`` to bank 15's ``priority_q[5]``
   * - Drain and row output ports
     - 0
     - +76.2
     - ``row_ready_q`` to ``row_ready``

The derivative's own lengths were not what failed. The lane bus into
bank B kept +10.7 ps at 833 ps, the request, grant and pop loop into the
arbiters +124.8 ps, and the drain's 16:1 read select +76.9 ps into
``u_drain.fifo_q``. What failed were the paths inside a lane column or a
bank channel that release 2.0's synthesis had planned for 941 ps: the
48-bit sums of the accumulate loop and the index unit's sums, the same
two groups that the block's 1.2 GHz grade had found on release 1.0
(record "The 1.2 GHz grade at its own synthesis").

Trial 1: synthesis at the grade's period
----------------------------------------

The grade gets its own period through ``CORE_PERIOD``, its own build in
``build/flow_2k_1200``, and the derivative's layout settings, with a
settings file of its own read after them. Synthesis at 833 ps reports::

  [FLOW-040] 30182 cells, 7163 of them registers, area 8850.7; the clock of 833 ps is met with 4 ps to spare

.. list-table:: Synthesis
   :header-rows: 1

   * - Figure
     - Release 2.0 (941 ps)
     - Grade (833 ps)
   * - Cells
     - 29,746
     - 30,182
   * - LVT / RVT / SLVT cells
     - 3,308 / 24,568 / 1,854
     - 3,939 / 22,984 / 3,243
   * - SLVT share
     - 6.2%
     - 10.8%

The placed design met 833 ps with +34.0 ps on the placement estimate
with ideal clocks. Global routing before its repair read -14.2 ps at SS,
with 21 gcell edges over the held-back share and none over its tracks;
repair at global routing brought it to +14.6 ps. The route, ECO and
final stage closed with +15.4 ps of setup at SS and +10.4 ps of hold at
FF and no router marker, 1.5 minutes from global routing to the final
DEF on 8 threads.

Sign-off of that layout passed every check but ``record`` (no row yet),
with +18.5 ps of setup and +10.6 ps of hold. The project's skew check
failed on one SRAM clock pin::

  bank 3 rclk   337.5 ps, its 221 flops 339.1 to 341.5 (mean 340.1): FAIL early by 1.68 ps

Trial 2: SRAM clock pins after the ECO
--------------------------------------

The ECO sizes each SRAM port gate and its buffer on the routed wires,
then reroutes the nets of every resized cell and repairs timing. Bank
3's read clock had been sized inside its registers (340.7 ps in 339.1 to
341.5) and came out 2.3 ps later with the same cells, after which the
final flavor trim, whose steps are about 5 ps, could put it only 1.5 ps
early or 1.6 ps late.

A second round of sizing on the ECO's wires, with a second ECO, did not
converge: each round moved the bank's registers by about 1 ps. Comparing
each round's prediction with the layout it gave showed two causes. The
ECO's repair and legalizing moved neighbouring cells, and the port gate's
input net, which is the bank's clock net beside the bank gate, was torn
out and routed again whenever the gate was resized.

The ECO stage now runs further rounds only for the pins that the flavor
trim cannot place. A later round times each candidate of those pins
against its bank's registers as timed with it, resizes only those cells
with every other cell held and no repair, and keeps the wires of each
pin whose shapes do not change. Every port gate size has the same clock
pin, so the bank's clock net keeps its wires. In the rounds of the final
layout the registers of a resized bank then moved by under 1 ps against
their prediction. A pin whose larger buffer did not fit in place still
moved by up to 6.8 ps, since the legalizer moved the buffer and its
wires were routed again, so the rounds reach a fit by trying again
rather than by an exact prediction, and a layout could still end with
a pin outside after the third round.

One pin of each layout still had no candidate inside its bank's
registers at both corners. Bank 13's registers read 328.5 to 331.0 ps at
SS and 180.3 to 183.0 ps at FF, a ratio of 0.551, while its read clock
pin could reach at best 328.4 and 183.2 ps. The SRAM branch drives 20 to
30 um of wire from the bank gate to the pin, and wire delay shrinks less
from SS to FF than cell delay does, so the branch scales as 0.557 or
more. Stronger buffers (up to BUFx24) take wire delay out of the branch,
and the kit's other gate sizes (ICGx2p67DC to ICGx8DC) fill the steps
between the plain ones. With both, and the route's V4 blockages below,
the first check after the ECO left 7 pins outside, round 2 left 1 and
round 3 none, and the final trim kept all 32 inside.

Trial 3: the route with V4 blockages at the SRAM pins
-----------------------------------------------------

The grade routes with the V4 blockages of the record "M4 markers at the
derivative's SRAM pins", which keep vias off the M5 track inside the pin
edge where a pin is level with a supply stripe. The detailed route left
0 markers (314 in its first pass, 2 in its third), the ECO 0, and the
final check 0 routing and 0 antenna violations. No M4 marker appeared
at an SRAM pin in any route of the grade, with or without the
blockages.

Before and after by unit
------------------------

Both columns are the final layout on its extracted wires at SS and
833 ps, timed alike. Before is release 2.0's derivative, after the
grade at commit 502ac8e.

.. list-table::
   :header-rows: 1

   * - End unit
     - Failing before
     - Worst before (ps)
     - Failing after
     - Worst after (ps)
   * - Banks
     - 258
     - -86.9
     - 0
     - +21.5
   * - Lanes
     - 214
     - -78.3
     - 0
     - +21.2
   * - Lane and bank clock gates
     - 11
     - -66.5
     - 0
     - +46.1
   * - Registers
     - 2
     - -55.6
     - 0
     - +42.2
   * - Control
     - 41
     - -50.2
     - 0
     - +41.0
   * - Drain
     - 15
     - -36.2
     - 0
     - +33.8
   * - Crossbar and arbiters
     - 0
     - +124.8
     - 0
     - over 150
   * - Drain and row output ports
     - 0
     - +76.2
     - 0
     - +107.7

Sign-off
--------

``make signoff BLOCK=falakro_agg_2k GRADE=1200`` with ``--record`` in
the working tree at commit ca260b6 (run signoff-2k-1200) gave::

  SIGNOFF PASS falakro_agg_2k_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=87.905 period_ns=0.833 setup_slack_ns=0.023556 hold_slack_ns=0.009631 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``falakro_agg_2k`` (release 2.0)
     - ``falakro_agg_2k_1200``
   * - Period
     - 941 ps
     - 833 ps
   * - Setup at SS, hold at FF
     - +20.7 ps, +11.3 ps
     - +23.6 ps, +9.6 ps
   * - Skew at SS and FF, SRAM pins counted
     - 34.4 ps, 23.5 ps
     - 38.7 ps, 24.6 ps
   * - SLVT share of design cells
     - 5.66%
     - 9.65% (3,599 of 37,314)
   * - Spare cells, reach
     - 1,155, 24.3 um
     - 1,155 (2.32% of the area), 24.3 um
   * - Workload power at TT (estimate)
     - 78.4 mW
     - 87.9 mW, of which 54.4 mW is the SRAM estimate
   * - Cells of the design
     - 36,942
     - 37,314

The own checks passed 6 of 6 (skew, scan shift through 16 chains,
four-state reset, SLVT share, starting utilization 54.4%, spares and
REVISION wiring, reset paths). The release layout check joined them
once the grade's checksum was recorded. The 35 spare clusters are all
complete, the farthest cell lies 24.3 um from one, and no spare was
taken.

What was not tried
------------------

Threshold and size changes on the critical paths beyond what repair did,
buffering along the crossbar band, and placement of the arbiters, the
drain select and the bank logic were not needed once synthesis had the
grade's period, so none was tried, and no change of RTL was made. The
block's designs and the derivative's first grade keep their released
layouts: the ECO's later rounds run only where a pin is left outside
after the ECO, and the route's blockages are off for them.
