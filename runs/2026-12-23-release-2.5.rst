Release 2.5
===========

Release 2.5 lays out all four designs again for two faults of release
2.4 (record "Core reset view and SRAM derate"). The APB slave reads the
core reset's view through a two-flop synchronizer, and REVISION reads
0x0205. The SRAMs are timed with the kit's own ratios between the
corners: late delays derated by 1.59, setup checks by 2.01 and early
delays by 0.67, in place of 1.10 and 0.90. The SRAM clock cells of
``falakro_agg`` and ``falakro_agg_2k`` take the kit's full range of
sizes, as the derivative's 1.2 GHz grade already did.

Release 2.5 is commit 1d66ec7. The commits after it hold only this
record, the model table, the README and the pictures.

The run
-------

The run is named release-2.5. Commit 1d66ec7 was cloned afresh into a
new checkout beside the project's locked limits, with ``build/`` linked
to a new, empty folder, and run with an empty home folder and only the
tool paths in its environment, at 8 threads, one step after the other,
for each design in turn (``GRADE=1062``, ``GRADE=1200``,
``BLOCK=falakro_agg_2k`` and ``BLOCK=falakro_agg_2k GRADE=1200``):
``make signoff``, ``make handoff``, ``make port-report``, ``make
check-handoff-liberty-bad`` and ``make check-release-layout``. The same
checkout then ran ``make reset-view-broken``, ``assertions`` and
``assertions-broken``. The pictures were drawn from its final and
placed layouts by ``make routed-image`` and ``make image``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``falakro_agg``
     - ``falakro_agg_1200``
     - ``falakro_agg_2k``
     - ``falakro_agg_2k_1200``
   * - ``make signoff`` from an empty folder
     - 10.9 min
     - 11.1 min
     - 17.2 min
     - 17.7 min
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Own checks
     - 7 of 7
     - 7 of 7
     - 7 of 7
     - 7 of 7
   * - Final DEF, sha256, equal to the release checksum
     - 716851865d8a
     - 01f8487e63ce
     - 891d5e4711f2
     - 0fdd07fe789b
   * - ``make handoff``, checks and time
     - 12 of 12, 73 s
     - 12 of 12, 72 s
     - 12 of 12, 93 s
     - 12 of 12, 93 s
   * - Bad model entry
     - failed at c3p5 alone
     - failed at c3p5 alone
     - failed at c3p5 alone
     - failed at c3p5 alone

Every sign-off figure equals that of the working-tree run record-2.5,
which set the checksums and ``runs/signoff.csv``, and sign-off's lock
and record checks passed in each design::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS falakro_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against release 2.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``falakro_agg``
     - ``falakro_agg_1200``
     - ``falakro_agg_2k``
     - ``falakro_agg_2k_1200``
   * - Setup at SS (ps)
     - +23.1 to +15.9
     - +16.0 to +21.9
     - +19.8 to +23.4
     - +18.5 to +12.2
   * - Hold at FF (ps)
     - +11.3 to +9.9
     - +11.7 to +11.2
     - +10.6 to +11.2
     - +11.0 to +10.4
   * - Skew at SS and FF, SRAM pins counted (ps)
     - 16.5, 11.0 to 30.4, 21.4
     - 15.9, 13.4 to 19.8, 15.9
     - 37.1, 25.2 to 36.2, 20.4
     - 40.4, 25.4 to 39.8, 27.5
   * - Workload power (mW, estimate)
     - 51.84 to 51.62
     - 57.80 to 57.94
     - 78.45 to 78.30
     - 87.88 to 88.03
   * - SLVT share of the design cells
     - 5.15% to 6.55%
     - 4.79% to 7.28%
     - 9.49% to 5.80%
     - 8.56% to 12.28%
   * - Design cells
     - 24,904 to 25,305
     - 24,840 to 25,335
     - 36,831 to 37,056
     - 37,433 to 38,004
   * - EMPTY and CAPPED at SS (ps)
     - +286.4, +259.1 to +329.2, +330.9
     - +168.0, +160.9 to +186.1, +209.1
     - +301.0, +295.0 to +302.8, +282.9
     - +203.4, +208.7 to +180.9, +170.9
   * - Hand-off models, model minus flat (ps)
     - -0.68 to +0.42, to -0.66 to +0.58
     - -0.66 to +0.21, to -0.70 to +0.10
     - -0.90 to +0.60, to -0.73 to +0.45
     - -0.87 to +0.47, to -0.80 to +0.48

The SRAM read into ``w_sum_q`` takes 347 ps at SS against 240 ps
before, and synthesis builds the accumulate add for speed, so the
worst setup at SS moved by less than 8 ps in every design. The static
IR drop is unchanged (0.94%, 1.05%, 1.11% and 1.25%), the spare reach
stays 23.8 to 24.3 um, no bit-slice register moved, and every SRAM
clock pin lies inside its bank's window after one ECO pass. The block's
skew rose by 13.9 ps at SS, between a clocked spare flop of lane 4
(258.2 ps) and a register of bank 0 (288.6 ps), and stays well inside
the 80 ps allowed. Sign-off's draw caught 28 of 30 mutants over all modules and
19 of 20 in control logic in every design, with the survivors of
release 2.4. The hand-off models were compared at 552 points, written
to ``runs/2026-12-23-release-2.5-models.tsv`` by
``scripts/model_points.py``.

The bench
---------

``make assertions`` passed every run of both sizes. The reset view rule
judged 112 changes of the APB slave's views with 47 falls of
``core_ready`` at 8 banks, and 113 and 48 at 16 banks. ``make
reset-view-broken`` stopped on it at the first reset::

  [1063.0 ns] %Fatal: assertions.sv:319: ... u_apb.u_assertions.changes_on_clock_edge: core_held and core_ready moved from 01 to 00 ...

``make assertions-broken`` still stops on ``head_held_until_granted``
at lane 7 (913 ns).

Not run here: the lane and fairness proofs, whose RTL did not change
(CI proves them), and the derivative's 1.2 GHz model replay. CI ran on
a fresh clone of f76d412, which builds the same designs as 1d66ec7,
beside the recording sign-offs: 26 of 26 steps in 1271 s at 4 threads.
On a fresh clone of 60d97b0, this record's first commit, it ran alone
at the default threads and passed 26 of 26 steps in 1197 s.
