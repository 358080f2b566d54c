Release 2.2
===========

Release 2.2 rebuilds all four designs on one flow from release 2.0's
RTL (frozen at 518103a, unchanged) and signs each off again. The route
stage blocks V4 beside every SRAM pin that lies level with a supply
stripe, in every design (record "SRAM pin via blockages in every
design"). Placement keeps room beside each SRAM clock cell, and the ECO
meets the SRAM clock window in one pass (record "SRAM clock fit in one
pass"). The bench checks the arbiters' fairness and the clock-gate rule
in every run of both sizes (record "Round-robin and clock-gate rules in
the bench"), and the hand-off gives the scan chain order. REVISION stays
0x0200. The floorplan, pins, pin order, power grid, spare clusters, bit
slices and scan chains are those of release 2.0.

Release 2.2 is commit 7b97231. The commits after it hold only
records and the README.

The run is named release-2.2. Commit a150af8 was cloned afresh into a
new checkout with ``build/`` linked to a new, empty folder, and run with
an empty home folder and only the tool paths in its environment, at 8
threads, one step after the other, for each design in turn
(``GRADE=1062``, ``GRADE=1200``, ``BLOCK=falakro_agg_2k`` and
``BLOCK=falakro_agg_2k GRADE=1200``):

1. ``make signoff``: the flow from synthesis to GDS, the views, the
   sign-off command with every check and the record, the power report,
   the skew report and every own check;
2. ``make handoff``;
3. ``make port-report``.

The scan chain order joined the hand-off in commit 51bb707, after the
sign-off runs had started. The same checkout was then moved to
7b97231, which changes no file that the flow or the sign-off
reads (``git diff --stat a150af8`` lists only ``handoff.mk``,
``scripts/scan_order.py``, documents and run records), and ran ``make
handoff`` and ``make check-release-layout`` for each design again. No
stage of the flow ran again. CI ran on a second fresh clone of a150af8
beside the first sign-off, and on a third of 7b97231.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``falakro_agg``
     - ``falakro_agg_1200``
     - ``falakro_agg_2k``
     - ``falakro_agg_2k_1200``
   * - ``make signoff`` from an empty folder
     - 20.4 min
     - 20.2 min
     - 25.2 min
     - 24.5 min
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Final DEF, sha256, equal to the release checksum
     - 92e26731c120
     - ad836f81f107
     - 00e7b385a16a
     - 7749254ef6ea
   * - Own checks
     - 7 of 7
     - 7 of 7
     - 7 of 7
     - 7 of 7
   * - ``make handoff`` at a150af8, then at 7b97231
     - 8 of 8, then 9 of 9
     - 8 of 8, then 9 of 9
     - 8 of 8, then 9 of 9
     - 8 of 8, then 9 of 9

The hand-off's scan chain files give release 2.0's chain order. The
stitching tables of all four designs equal those of releases 2.0 and
2.1 byte for byte, and ``scripts/scan_order.py --check`` passed the
files of ``falakro_agg`` and ``falakro_agg_2k`` against the chains
traced in release 2.0's final layouts, as rebuilt by release 2.1's run.

Every sign-off ran every check but frozen, antenna, rebuilt, levels
and faults, which have nothing to judge here, and the record check
compared the run's figures with those that the working-tree runs
flow-2.2-1062, flow-2.2-1200, flow-2.2-2k and flow-2.2-2k-1200 had
recorded from the same layouts. The own checks are the scan shift
through every chain, the four-state reset simulation, the SLVT share,
the starting utilization, the spare cells with the REVISION wiring
against 0x0200, the reset paths to the port handshakes, and the release
layout. The hand-off checks are the pins, the release pins, the scan
chains (from 7b97231), the constraints, the models at SS, TT and
FF, the arcs of the flag pins (and of index bit 10 on the derivative)
and the provenance.

Excerpt of the sign-off command's summary for ``falakro_agg``::

  PASS  equiv        6 of 6 items passed, 176 s
  PASS  lvs          7 of 7 items passed, 218 s
  PASS  slack        42 of 42 items passed, 221 s
  PASS  routing      6 of 6 items passed, 440 s
  PASS  drc          3 of 3 items passed, 570 s
  PASS  mutants      2 of 2 items passed, 608 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS falakro_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the previous release
----------------------------

Each design's release 2.2 figure is given against its release 2.0
figure (runs rebuild-1062, rebuild-1200 and signoff-2k) or, for
``falakro_agg_2k_1200``, its release 2.1 figure (run release-2.1).
Wire length is sign-off's routing figure; for the block's release 2.0
layouts it was measured for this record by sign-off's routing check
alone on their final DEFs, rebuilt by release 2.1's run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``falakro_agg``
     - ``falakro_agg_1200``
     - ``falakro_agg_2k``
     - ``falakro_agg_2k_1200``
   * - Setup at SS (ps)
     - +15.6 to +23.1
     - +16.7 to +16.0
     - +20.7 to +19.8
     - +23.6 to +18.5
   * - Hold at FF (ps)
     - +9.8 to +11.3
     - +10.4 to +11.7
     - +11.3 to +10.6
     - +9.6 to +11.0
   * - Skew at SS and FF, SRAM pins counted (ps)
     - 19.8, 13.4 to 16.5, 11.0
     - 20.5, 15.6 to 15.9, 13.4
     - 34.4, 23.5 to 37.1, 25.2
     - 38.7, 24.6 to 40.4, 25.4
   * - Workload power (mW, estimate)
     - 51.86 to 51.84
     - 57.82 to 57.80
     - 78.42 to 78.45
     - 87.91 to 87.88
   * - SLVT share of all cells
     - 5.15% to 5.15%
     - 8.87% to 4.79%
     - 5.66% to 9.49%
     - 9.65% to 8.56%
   * - Static IR drop, worse rail (estimate)
     - 0.94% to 0.94%
     - 1.05% to 1.05%
     - 1.11% to 1.11%
     - 1.25% to 1.25%
   * - Spare reach (um, limit 25)
     - 23.9 to 23.8
     - 24.0 to 24.0
     - 24.3 to 24.3
     - 24.3 to 24.3
   * - Wire length (um)
     - 197,090 to 196,397
     - 196,160 to 197,935
     - 353,785 to 351,494
     - 357,099 to 357,937
   * - Router markers at the end of the detailed route and the ECO
     - 0 and 0 to 0 and 0
     - 0 and 0 to 0 and 0
     - 0 and 0 to 0 and 0
     - 0 and 0 to 0 and 0
   * - V4 inside an SRAM pin edge
     - 0 to 0 (685 and 164 outside)
     - 0 to 0 (685 and 191 outside)
     - 0 to 0 (1,023 and 330 outside)
     - 0 to 0 (329 and 323 outside)
   * - SRAM clock pins outside after the ECO
     - 0 to 0
     - 0 to 0
     - 0 to 0
     - 7, 1 and 0 in three rounds to 0 in one pass
   * - Drain outputs at SS, EMPTY and CAPPED (ps)
     - +285.5, +285.3 to +286.4, +259.1
     - +167.4, +161.4 to +168.0, +160.9
     - +311.9, +305.9 to +301.0, +295.0
     - +186.1, +193.7 to +203.4, +208.7

The skew of the derivative's 1.0625 GHz grade rose by 2.7 ps at SS, and
the SLVT share of the block's 1.2 GHz grade fell by four points and the
derivative's 1.0625 GHz grade's rose by four, as hold and timing repair
took other cells on the new placement. Every figure stays inside its
target.

The bench
---------

The hot run's stretch for every bank ran in every sign-off run above.
The fairness and clock-gate rules are bound into the design, which
sign-off's bench may not do, so they run in ``make assertions`` (every
bench run of both sizes) and the model replay, both in CI. Sign-off's draw (seed 1) caught 28 of 30 mutants over all modules
and 19 of 20 in control logic in every design. With seed 3 the block
caught 29 of 30 and the derivative 28 of 30, against 25 and 27 before.
The survivors and the broken copies that show each rule failing are in
the record "Round-robin and clock-gate rules in the bench".

CI
--

CI (``.ci/run`` with an empty home folder) on a fresh clone of a150af8
passed 23 of 23 steps in 27.6 min, beside the first sign-off run. It now
runs ``make assertions``, every bench run of both sizes with the bound
assertions. On a fresh clone of 7b97231 it passed 23 of 23 steps in
22.2 min.

Earlier releases
----------------

In a clone of f86b4b6 (release 2.1), ``make final`` and ``make
check-release-layout`` rebuilt release 2.1's ``falakro_agg_2k_1200``
(c4b5e2a1fa99) and release 2.0's ``falakro_agg`` (ee228ddcf81a) byte
for byte from an empty build folder at 8 threads. The other two designs
of release 2.0 were not rebuilt in this session.

Known limits
------------

- Power, IR drop and the SRAM paths rest on typical-only SRAM views and
  are estimates. DRC covers a sample of windows.
- The V4 blockages were routed at one M5 track offset, the one that the
  floorplan gives every macro.
- The one-pass SRAM clock fit depends on the clock tree stage picking a
  gate family that can reach the window, and a resized buffer's own nets
  still move its pin by up to 1.3 ps from the prediction.
- Sign-off's bench cannot see the bound rules, so a clock gate's test
  enable stuck at 1 stays a survivor in sign-off's draw. EMPTY's reset
  value and a stage-valid reset inside the reset window stay survivors
  because no state that the specification defines shows them.
- The derivative's narrow channels get taps only at their end caps, and
  its spare share (2.3%) and reach (24.3 um against 25) leave little room.
