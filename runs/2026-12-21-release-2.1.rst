Release 2.1
===========

Release 2.1 is commit f86b4b6. It adds ``falakro_agg_2k_1200``, the
2,048-group derivative with ``core_clk`` at 833 ps (1.2 GHz), built from
release 2.0's RTL (frozen at 518103a, unchanged), outline, pin places,
pin order, power grid and spare clusters, with its own synthesis and
layout settings (records "Closure of the derivative's 1.2 GHz grade"
and "M4 markers at the derivative's SRAM pins"). The three designs of
release 2.0 are unchanged. The commits after f86b4b6 change only
documents and run records.

The run is named release-2.1. Commit f86b4b6 was cloned afresh into a
new checkout with ``build/`` linked to a new, empty folder, and run with
an empty home folder and only the tool paths in its environment, at 8
threads, one step after the other:

1. ``make signoff BLOCK=falakro_agg_2k GRADE=1200``: the flow from
   synthesis to GDS, the views, the sign-off command with every check
   and the record, the power report, the skew report and every own
   check;
2. ``make handoff BLOCK=falakro_agg_2k GRADE=1200``;
3. ``make port-report BLOCK=falakro_agg_2k GRADE=1200``;
4. ``make final`` and ``make check-release-layout`` for each design of
   release 2.0 (``GRADE=1062``, ``GRADE=1200`` and ``GRADE=2k``).

CI ran on a second fresh clone of the same commit at the same time.

The new grade
-------------

.. list-table::
   :header-rows: 1

   * - Item, ``falakro_agg_2k_1200`` from an empty folder
     - Result
   * - ``make signoff``
     - 20.0 min, beside the CI run
   * - Sign-off
     - SIGNOFF PASS, 29 checks with the record check against the
       figures of run signoff-2k-1200; not applicable: frozen,
       antenna, rebuilt, levels, faults
   * - Setup at SS, 25 ps uncertainty, and hold at FF, 8 ps
     - +23.6 ps and +9.6 ps
   * - Final DEF
     - sha256 c4b5e2a1fa99, equal to the grade's release checksum
   * - Workload power at 833 ps, TT (estimate)
     - 87.91 mW, reported, with 16 SRAMs at 3.4 mW each
   * - Static IR drop (estimate)
     - 1.25% on VDD and 0.75% on VSS, limit 2.5%
   * - Skew at SS and FF, SRAM clock pins counted
     - 38.7 and 24.6 ps, limit 80 ps; every SRAM clock pin within its
       bank's registers
   * - Own checks
     - 7 of 7: scan shift through every chain, four-state reset, SLVT
       share (3,599 of 37,314 design cells, 9.65%), starting
       utilization, spares and REVISION wiring (1,155 spare cells,
       2.32% of the standard-cell area, farthest input 24.3 um from a
       complete cluster), reset paths to the port handshakes, release
       layout
   * - Bit slices
     - 0 of 2,808 registers away from their slots
   * - ``make handoff``
     - 8 of 8 checks, 26 s
   * - Drain outputs at SS (375 ps budget)
     - EMPTY +186.1 ps, CAPPED +193.7 ps, index bit 10 +161.8 ps, count
       +154.5 ps, sum +160.8 ps

Every figure equals the working-tree run signoff-2k-1200, whose final
DEF the clean checkout rebuilt byte for byte. No spare cell is taken.

The hand-off views name the cell ``falakro_agg_2k``. Its 870 LEF pins
(868 signal pins and the two supplies) equal those of release 2.0's
``falakro_agg_2k`` in direction, use, layer and shape, and its three
pin-order files equal release 2.0's line for line
(``handoff/release-2.0``). Each of the models at SS, TT and FF times
the drain flags and index bit 10 (``drain_tdata[10]`` to ``[12]``) from
``core_clk``.

Excerpt of the sign-off command's summary in this run::

    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS falakro_agg_2k_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The designs of release 2.0
--------------------------

In the same checkout, ``make final`` rebuilt each design of release 2.0
from synthesis, and ``make check-release-layout`` found each final DEF
equal to its release checksum:

.. list-table::
   :header-rows: 1

   * - Design
     - ``make final``
     - Final DEF
   * - ``falakro_agg``
     - 135 s
     - ee228ddcf81a, equal
   * - ``falakro_agg_1200``
     - 129 s
     - 05dec922bd2d, equal
   * - ``falakro_agg_2k``
     - 182 s
     - 8f6501867f88, equal

No script shared with them changed their layouts, so none of them was
signed off again in this run; their sign-off stands in the record
"Release 2.0".

CI
--

``.ci/run`` on the second clone, with an empty home folder, passed 22
of 22 steps in 916 s (15.3 min), while the release run used 8 of the
machine's 15 cores: the model tests, the replay, and for each of the
four designs the bench, the flow to placement, the equivalence proof,
the floorplan check and the early sign-off. The new grade is covered to
its placed design.

Known limits
------------

- The workload power, the IR drop and the SRAM paths rest on the
  SRAMs' typical-only views, and are estimates.
- The router can join an SRAM pin to the macro's supply stripe through
  a V4 via inside the pin edge where the pin is level with a stripe.
  Only this grade routes with the blockages against it. The released
  layouts of the other three designs were routed without them; their
  routes ended with no router marker and passed sign-off's DRC, but a
  rebuild of any of them with other wires could meet the fault again.
- The ECO stage reaches the SRAM clock fit in up to three rounds (7, 1
  and 0 pins outside their bank's registers in this run) by retrying
  the pins left outside. A later build with other wires could end with
  a pin outside, which the skew check would fail.
- The spare share is 2.32%, within the aim of 2.0% and 0.5 points, and
  the farthest input is 24.3 um from a cluster, against 25 um.
- The mutant that changes EMPTY's reset value survives the locked
  bench, as on the other designs (18 of 20 killed on the derivative).
