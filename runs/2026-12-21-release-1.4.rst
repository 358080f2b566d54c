Release 1.4
===========

Release 1.4 is commit d937031. It is release 1.3 with the drain flags
made in metal alone, in both grades: EMPTY and CAPPED on bits 10 and 11
of the drain stream and REVISION 0x0104 (interface document, "Drain
stream"; record "Drain flags in metal, both grades"). Every cell of
release 1.3 keeps its master, place and orientation, and 44 nets are
reconnected. The RTL, bench and scripts of the main line are still
release 1.3's, so ``make signoff`` builds release 1.3, and ``make
release-1.4`` builds release 1.3, holds it to its checksum and applies
the change in ``eco/drain_flags``. The run is named release-1.4
(1.0625 GHz) and release-1.4-1200:

1. Commit 6419ca7 was cloned afresh into a new checkout with ``build/``
   linked to a new, empty folder. ``make final`` built both grades'
   release 1.3 layouts at 8 threads, equal by checksum to the released
   ones (409dce6a9607 and 9379c9578cb3). ``make release-1.4 THREADS=8``
   then ran for each grade: the release layout check, the patched copy's
   synthesis, the change, the GDS and views, the change's sign-off with
   every check, the power report, the skew report and every own check.
   All passed.
2. ``make eco-handoff`` then failed its provenance check in both grades:
   the sign-off run of a change reads the start layout of its frozen
   check as well as the changed one, and the check took the start's
   checksum as the judged DEF. Commit d937031 made it take the given
   layout from the run's inputs, and changed nothing that the layout or
   sign-off reads. With the checkout moved to d937031, ``make
   eco-handoff`` passed 8 of 8 checks in both grades.

.. list-table::
   :header-rows: 1

   * - Step, at 8 threads from an empty folder
     - 1.0625 GHz
     - 1.2 GHz
   * - ``make final``, release 1.3
     - 2.1 min, DEF equal to release 1.3's
     - 2.4 min, DEF equal to release 1.3's
   * - ``make release-1.4``
     - 8.9 min
     - 9.9 min
   * - Sign-off of the change
     - SIGNOFF PASS, 30 checks (record included)
     - SIGNOFF PASS, 30 checks (record included)
   * - Power report
     - 51.88 mW, target 55.1 mW
     - 57.83 mW, target 61.3 mW
   * - Skew at SS and FF, SRAM clock pins inside their banks
     - 15.9 and 11.8 ps
     - 14.4 and 10.1 ps
   * - Own checks
     - 9 of 9
     - 9 of 9
   * - Changed DEF equal to ``eco/drain_flags/layouts.sha256``
     - c79f1a5bb614
     - 2672254f6f35
   * - ``make eco-handoff`` at d937031
     - 8 of 8, LEF pins and pin order equal to release 1.0's, arcs at
       bits 10 and 11 in every model
     - 8 of 8, the same

From the 1.0625 GHz run::

  base build/flow/final/falakro_agg.def sha256 409dce6a9607..., the grade's released layout
  SIGNOFF PASS falakro_agg-drain_flags: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS workload power 51.88 mW, target at most 55.10 mW
  build/eco/drain_flags/final/falakro_agg.def: OK
  9 passed, 0 failed

Each changed DEF is byte for byte that of the working-tree runs
drain-flags-1062 and drain-flags-1200, so the figures of the change's
record hold for the release. The record check compared the run's
figures with the change's rows of ``runs/signoff.csv`` and passed.

Repeat from a fresh checkout of d937031
---------------------------------------

Commit d937031 was cloned afresh into a new checkout with an empty
``build/``, and the following ran one after another at 8 threads, each
grade in turn. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - 1.0625 GHz
     - 1.2 GHz
   * - ``make signoff`` (release 1.3)
     - 11.9 min, SIGNOFF PASS with 29 checks, power 51.88 mW, skew
       15.9 ps at SS, own checks 7 of 7
     - 12.6 min, SIGNOFF PASS with 29 checks, power 57.83 mW, skew
       14.3 ps at SS, own checks 7 of 7
   * - ``make handoff`` (release 1.3)
     - 7 of 7
     - 7 of 7
   * - ``make release-1.4``
     - 11.3 min, SIGNOFF PASS with 30 checks, power 51.88 mW, skew
       15.9 ps at SS, own checks 9 of 9
     - 12.0 min, SIGNOFF PASS with 30 checks, power 57.83 mW, skew
       14.4 ps at SS, own checks 9 of 9
   * - ``make eco-handoff``
     - 8 of 8
     - 8 of 8

The changed DEFs equal those of the first checkout and of the
working-tree runs (``check-eco-layout``), and the hand-off's LEF and
netlist equal the first checkout's by checksum. At this commit the
skew report of ``make signoff`` runs in the layout tool and allows no
SRAM clock pin to trail its bank; release 1.3 passes it in both grades.

Hand-off
--------

``build/handoff_drain_flags`` and ``build/handoff_1200_drain_flags``
hold the views of the changed layouts. Their manifests name the sign-off
runs eco_drain_flags (setup +22.9 ps, hold +9.4 ps) and
eco_1200_drain_flags. The constraint check gave the flow's slack to
0.00 ps, and the models read the flat design's slack to within 1 ps at
every corner in the layout tool's timer. The LEF and the pin-order files
are those of release 1.0, so the chip's floorplan does not change. The
GDS, netlist, SPEF, timing models and SDC do.

CI
--

``.ci/run`` with an empty HOME on a clean clone of f4411ea (d937031 with
records only since) passed 14 steps of 14 in 9.8 min, among them the
patched model tests and bench of the drain flags in both grades.

Not checked
-----------

- The sign-off run of step 1 read the layouts built at 6419ca7; d937031
  changes only the hand-off's provenance check, and the provenance check
  found the layout's 72 source files as in d937031.
- The picture ``doc/drain_flags.png`` and the timing report by bit
  group come from the working-tree runs, whose layouts the release
  rebuilt byte for byte.
