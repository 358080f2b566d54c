Release 1.3
===========

Release 1.3 is commit b5ee260 (RTL a304091, which adds REVISION). It
makes both grades ready for a change of function in metal alone. Each
grade carries 19 clusters of spare cells and a read-only REVISION
register at 0x024 (0x0103), whose bits come from tie cells that metal
connects. A scripted metal-only ECO stage (``make metal-eco``) has its
own sign-off configuration, judged by sign-off's frozen check (plan,
"Spare cells and metal-only changes"). The outline, pins, power grid,
port budgets and throughput are those of the earlier releases. The run
is named release-1.3:

1. Commit 7a62138 was cloned afresh into a new checkout with ``build/``
   linked to a new, empty folder. ``make signoff THREADS=8`` and ``make
   signoff GRADE=1200 THREADS=8`` each built their grade from synthesis
   through every layout stage, the GDS and the views, then ran the
   sign-off command, the power report and the project's own checks. All
   passed.
2. ``make handoff`` then failed its constraint check in both grades: the
   hand-off SDC, timed in the open timer, missed the flow stage's slack
   by more than 3 ps (1.0625 GHz: -3.61 ps setup at FF and +5.42 ps at
   SS; 1.2 GHz: -3.65 ps setup at FF). Timed one corner a session in the
   layout tool, the hand-off SDC and the flow's own constraints gave the
   same slack to 0.00 ps. The FF difference came from the flow stage,
   which times every corner in one session and mixes their clock
   latencies at a lane clock gate's enable; the SS difference from the
   open timer, which read bank 3's SRAM read path 5.4 ps better than the
   layout tool on the same SPEF. Commits 80ff4f2 and b5ee260 made the
   check judge the hand-off SDC against the flow's own constraints in
   the same fresh session, and changed nothing that the layout or
   sign-off reads.
3. The checkout moved to b5ee260. ``make handoff`` and ``make handoff
   GRADE=1200`` passed. A second ``make signoff`` of both grades at
   b5ee260 was cut off by a shutdown of the machine, which also emptied
   the build folders, and left no result.
4. Commit 512bc40, which adds only records to b5ee260, was cloned
   afresh into a new checkout with an empty ``build/``. There ``make
   signoff``, ``make handoff``, ``make signoff GRADE=1200`` and ``make
   handoff GRADE=1200`` ran one after another at 8 threads, and all
   passed (section "Repeat from a fresh checkout of 512bc40").

Each grade's final DEF is identical, byte for byte, to
that of the working-tree runs spares-1062 and spares-1200
(``check-release-layout`` passed in both grades), so the figures of
those runs' records hold for the release. The metal-only stage was
qualified by the REVISION trial on spares-1062 (record "REVISION trial
of the metal-only stage"), which is not part of the release.

Times
-----

``make signoff`` took 27.5 min for the 1.0625 GHz grade and 32.8 min
for the 1.2 GHz grade from the empty folder. The layout took about 5 min
of each; the SRAM clock trims now take under a minute in the layout
tool. The sign-off command took 18 to 24 min, most of it in the clocks
check. ``make handoff`` took 8.3 and 5.6 min at b5ee260.

Repeat from a fresh checkout of 512bc40
---------------------------------------

Both grades were built from synthesis to GDS and views in the empty
folder, signed off and handed off, one step after another at 8 threads;
CI ran beside the first 10 minutes of it.

.. list-table::
   :header-rows: 1

   * - Step
     - 1.0625 GHz
     - 1.2 GHz
   * - ``make signoff`` (layout, sign-off command, power, own checks)
     - 17 min; SIGNOFF PASS, 29 passed
     - 19 min; SIGNOFF PASS, 29 passed
   * - Sign-off figures
     - setup +23.0 ps, hold +9.4 ps, 20,679 cells synthesized
     - setup +16.4 ps, hold +9.9 ps, 20,791 cells synthesized
   * - Power report
     - 51.88 mW, target at most 55.10
     - 57.83 mW, target at most 61.30
   * - Own checks
     - 7 of 7; skew 15.3 and 11.4 ps; final DEF equal to release 1.3's
     - 7 of 7; skew 14.6 and 11.4 ps; final DEF equal to release 1.3's
   * - ``make handoff``
     - 4 min; 7 of 7
     - 4 min; 7 of 7

The sign-off command took 12.4 and 13.4 min of those, the clocks check
the longest. Every figure equals that of the first clean checkout and of
the working-tree runs. The 1.0625 GHz hand-off's netlist, timing views and SDCs
have the checksums of the manifest below; the GDS's differs, since the
GDS writer stamps the time of writing into the library header (here
2026-12-21 12:38:46), and the provenance check matched it with the GDS
that sign-off judged in the same checkout. The 1.2 GHz grade's
constraint check gave::

  ok   func at fast: setup   185.72 ps, flow's constraints   185.72 ps, difference +0.00 ps (flow stage, all corners in one session: 189.60 ps)
  ok   func at fast: hold    10.32 ps, flow's constraints    10.32 ps, difference +0.00 ps (flow stage, all corners in one session: 10.10 ps)
  ok   func at slow: setup    12.33 ps, flow's constraints    12.33 ps, difference +0.00 ps (flow stage, all corners in one session: 12.30 ps)
  ok   func at slow: hold    25.60 ps, flow's constraints    25.60 ps, difference +0.00 ps (flow stage, all corners in one session: 25.60 ps)

Sign-off reports
----------------

1.2 GHz grade (the 1.0625 GHz grade alike, with the times of its
own)::

  PASS  bench        14 of 14 items passed, 156 s
  PASS  equiv        6 of 6 items passed, 193 s
  PASS  coverage     5 of 5 items passed, 197 s
  PASS  slack        42 of 42 items passed, 246 s
  PASS  lvs          7 of 7 items passed, 303 s
  PASS  rtl          7 of 7 items passed, 607 s
  PASS  power        4 of 4 items passed, 607 s
  PASS  drc          3 of 3 items passed, 635 s
  PASS  mutants      2 of 2 items passed, 673 s
  PASS  clocks       16 of 16 items passed, 1432 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS falakro_agg_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS falakro_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power report and own checks of the 1.2 GHz grade::

  PASS workload power 57.83 mW, target at most 61.30 mW
  PASS core_clk skew 14.6 ps at slow, limit 80.0 ps
  PASS core_clk skew 11.4 ps at fast, limit 80.0 ps
  skew within 80.0 ps and every fakeregfile_128x64 clock pin within its bank's flops, 1.0 ps ahead and 2.6 ps after them allowed, at every corner
  SLVT 1496 of 25268 design cells, 5.92% (limit 28%)
  ok   starting utilization 54.4% of a 9818 um2 core (target 54%)
  ok   farthest standard cell g_lane\[5\].u_lane._1275_ lies 24.1 um from cluster lane6 (reach 25 um)
  build/flow_1200/final/falakro_agg.def: OK
  7 passed, 0 failed

The 1.0625 GHz grade gave ``PASS workload power 51.88 mW, target at
most 55.10 mW``, skew 15.3 and 11.4 ps, and 7 of 7 own checks. The
flow's bit-slice check found 0 of 1,896 registers away from their slots
at every stage, and the spare check passed after placement and on the
final layout, in both grades.

Sign-off passed in both modes at the slow, typical and fast corners.
Beside it, ``make signoff`` judges the clock skew with each SRAM clock
pin against its bank, and the power target. The own checks are scan
shift, four-state reset, SLVT share, starting utilization, spare cells
and REVISION wiring, reset paths to the port handshakes, and the release
layout. Nothing is pending in ``signoff/`` for either grade.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz, release-1.2
     - 1.0625 GHz, release-1.3
     - 1.2 GHz, release-1.2
     - 1.2 GHz, release-1.3
   * - Workload power (estimate)
     - 51.66 mW
     - 51.88 mW
     - 57.78 mW
     - 57.83 mW
   * - Setup slack, func at SS, TT, FF (ps)
     - 26.3, 187.7, 250.8
     - 23.0, 213.3, 272.0
     - 28.2, 131.5, 185.3
     - 16.4, 135.4, 189.6
   * - Hold slack, func at SS, TT, FF (ps)
     - 23.3, 15.9, 10.1
     - 23.8, 16.7, 9.4
     - 27.6, 16.2, 10.0
     - 23.9, 15.4, 9.9
   * - Skew at SS and FF, own check (ps)
     - 25.6 and 16.3
     - 15.3 and 11.4
     - 20.1 and 13.4
     - 14.6 and 11.4
   * - SRAM clock pins outside their bank's registers
     - 3 early by 0.5 to 0.7 ps
     - 6 late by 0.0 to 0.5 ps, within 2.6
     - 4 early by 0.2 to 0.9 ps
     - 6 late by 0.0 to 1.1 ps, within 2.6
   * - Cells, synthesized and placed (design and spare)
     - 20,583 and 24,800
     - 20,679 and 25,187 + 627
     - 20,665 and 24,881
     - 20,791 and 25,268 + 627
   * - Spare clusters: farthest cell, area share
     - none
     - 24.0 um, 1.84%
     - none
     - 24.1 um, 1.83%
   * - Starting utilization
     - 54.1%
     - 54.2%
     - 54.3%
     - 54.4%
   * - SLVT share of design cells
     - 6.03%
     - 7.64%
     - 10.86%
     - 5.92%
   * - IR drop, worst rail
     - 0.94%
     - 0.94%
     - 1.05%
     - 1.05%
   * - Mutants caught, all and control
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
   * - Uniform and hot-group throughput (bench)
     - 0.5525 and 1.0
     - 0.5525 and 1.0
     - 0.5525 and 1.0
     - 0.5525 and 1.0

The sign-off figures equal those recorded from the working tree in
``runs/signoff.csv`` (the record check passed). The 38 clocked spare
flops take 0.05 mW of the workload power. The bench gained the
REVISION checks in every batch state, a back-to-back APB mode and the D2
case; every released check stays in it. At 1.2 GHz the worst setup path
at SS is now an SRAM read path (+16.4 ps).

Hand-off
--------

Both grades' hand-offs passed 7 of 7 checks at b5ee260. The LEF's 870
pins and the three pin-order files equal release 1.0's reference::

  ok   870 pins with the reference's layers and shapes (886 shapes); 0 differ []
  ok   build/handoff/falakro_agg_pins_column_scan.csv: 650 pins in the reference; 0 table lines and 0 header lines differ []
  ok   build/handoff/falakro_agg_pins_result_merger.csv: 99 pins in the reference; 0 table lines and 0 header lines differ []
  ok   build/handoff/falakro_agg_pins_west.csv: 119 pins in the reference; 0 table lines and 0 header lines differ []
  ok   func at slow: setup    15.94 ps, flow's constraints    15.94 ps, difference +0.00 ps (flow stage, all corners in one session: 15.90 ps)
  ok   func at fast: setup   262.35 ps, flow's constraints   262.35 ps, difference +0.00 ps (flow stage, all corners in one session: 266.00 ps)
  ok   final DEF build/flow/final/falakro_agg.def sha256 409dce6a9607, judged by falakro_agg 409dce6a9607
  ok   hand-off GDS build/handoff/falakro_agg.gds sha256 f288b1951405, judged by falakro_agg f288b1951405

The timing models matched the flat design within the check's bounds at
SS, TT and FF in both grades (worst at the APB inputs' hold at SS, the
model 15.4 ps more pessimistic at 1.0625 GHz, inside the 20 ps allowed).

The manifest of the 1.0625 GHz hand-off (sizes and sha256)::

  4935937  3f01b8548a62349bca21b1667f57ed9f4b981b4ddc7cfdc5620f424c42519a8e  falakro_agg.v
  2244143  196c491741a13eacb23361e8b2e3792f68be761920c42019b126df15a31c2e9f  falakro_agg_slow.lib
  2244568  8ee4b26836c1c1576bfbe5ccb6819244c1d33849254755e542cad9219d1e7bfe  falakro_agg_typical.lib
  2234031  79dce2eab3ed513a7fbae057ea0e385d3d7f8c2cfc86b60463343ad009e398c0  falakro_agg_fast.lib
   405993  900f547123255186203d800d798f342fd54a3fd3b42604c36327a2d157dcb7f9  falakro_agg_func.sdc
   406742  208931968ef31b39f513ba1f67d4f60f2ac04d58746b76d0a06b172083baf92a  falakro_agg_shift.sdc

CI
--

``.ci/run`` with an empty HOME and ``CI=true`` on a clean clone of
25b4b0d (the release's layout inputs, before the hand-off check
changed): 12 passed, 0 failed, 17.8 min on a machine running the
release's hand-offs beside it. On a clean clone of 78f1168, which
records the release: 12 passed, 0 failed, 11.8 min, beside the
release's second sign-off run. On a clean clone of 512bc40: 12 passed,
0 failed, 10.1 min, beside the repeat's 1.0625 GHz sign-off.

Known limits
------------

None of these is judged by sign-off, and each holds in both grades.

- The metal-only stage has run one change, the REVISION trial, which
  took no spare cell. No change that takes spare cells has been made,
  and none on the 1.2 GHz grade, whose change configuration was only
  validated. A change runs sign-off with its own configuration, but none
  of the project's own checks beyond the spare check.
- The spare clusters reach every cell within 24.0 and 24.1 um, close to
  the 25 um bound. The spare flops run on ``core_clk`` only and have no
  reset or scan.
- The skew report lets an SRAM clock pin trail its bank's latest
  register by up to 2.6 ps. This is the measured difference between the
  layout tool's extraction, in which the trims pick the cells, and the
  skew report's own (record "SRAM clock trims in the layout tool").
- The hand-off constraint check now judges each hand-off SDC against
  the flow's own constraints, both timed in the layout tool one corner a
  session, and they agree to 0.00 ps. The open timer reads the
  1.0625 GHz grade's worst SRAM read path 5.4 ps better than the layout
  tool on the same SPEF (sign-off reads it at +23.0 ps, the layout tool
  at +15.9 ps). The flow stage, which times all corners in one session,
  reads a lane clock gate's enable 3.6 ps better at FF. Neither cause
  was traced further.
- The power figures are estimates. Over 80% of each total is the SRAMs'
  typical-only Liberty view and the estimate that sign-off adds. The
  kit's SRAM view charges every clock edge in full, whatever the
  enables, so the saving of release 1.2's SRAM port gates would be
  smaller in silicon than these figures show.
- Two mutants of sign-off's draw survive its bench: a bank clock gate's
  test enable stuck at 1, and bank 7's stage A valid not reset. No port
  shows them. The assertions bound into the design
  (``tb/assertions.sv``) catch both in the project's own runs (``make
  replay``), but sign-off refuses a bench that reaches inside the design
  (record "SRAM port clock assertions").
- Scan cannot observe an SRAM port clock that is stuck closed, since
  only the black-boxed macro sees it.
- The SLVT share moves from build to build by several hundred cells,
  because each whole-design setup repair reflavors cells on paths that
  meet timing (record "Rise of the SLVT share in release 1.2"). A repair
  limited to failing paths steadies the share but does not lower it,
  and was not taken.
- The SRAM macros have no layout, so they are black boxes in the GDS,
  DRC and LVS, and their timing and power views are typical only.
- Sign-off's DRC ran on 36 of the die's 126 windows, and its RTL check
  rests 341 compare points on random cycles rather than a proof.
- The hand-off models carry the block's 5% derate on their
  clock-to-output arcs by a scripted step after the model writer.
  Release 1.0's delivered models were built before that step (record
  "Hand-off views of the signed-off layout"). The models are compared
  with flat timing at one input slew and output load only.
- Both grades' views name the cell ``falakro_agg``, so one chip can't
  load both grades at once.
- Hold repair still puts delay cells on the row inputs in each grade,
  because the port budgets count from the mean clock arrival and the
  derates of the whole insertion count on every port path.
- CI builds each grade only to its placed design, so the clock tree
  stage, the SRAM clock trims and the metal-only stage run only in
  ``make final``, ``make signoff`` and ``make metal-eco``.
