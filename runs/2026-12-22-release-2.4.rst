Release 2.4
===========

Release 2.4 keeps the four layouts of release 2.3 and closes two gaps
around them. The lanes' request rules, which the arbiters' fairness
proof assumed, are now proved on ``agg_lane`` and asserted on every lane
in every bench run, and the fairness harness assumes them exactly as
proved. The hand-off compares its models with the flat design at the
scan, test and reset ports as well, and ships a model of the scan shift
mode. The RTL is the frozen 518103a and REVISION stays 0x0200.

Release 2.4 is commit b5fc12f. The commits after it hold only this
record, the run rows, the model table and its script, and the
documents.

The run
-------

The run is named release-2.4. Commit b5fc12f was cloned afresh into
a new checkout with ``build/`` linked to a new, empty folder, and run
with an empty home folder and only the tool paths in its environment, at
8 threads, one step after the other, for each design in turn
(``GRADE=1062``, ``GRADE=1200``, ``BLOCK=falakro_agg_2k`` and
``BLOCK=falakro_agg_2k GRADE=1200``): ``make signoff``, ``make
handoff``, ``make port-report``, ``make check-handoff-liberty-bad`` and
``make check-release-layout``. The same checkout then ran ``make
lane-proof``, ``lane-proof-broken``, ``fairness-proof``,
``fairness-proof-broken``, ``fairness-proof-granted``, ``assertions``
and ``assertions-broken``. CI ran on a second fresh clone of b5fc12f at
4 threads beside the first sign-off.

The checkout stood in a folder whose parent holds no copy of the locked
limits, so sign-off's lock check was not applicable there and each
design gave SIGNOFF PASS with 28 checks, not 29. A second fresh clone of
b5fc12f beside the project ran ``signoff run --only lock`` for each
design, with its own output folder, and the lock check passed in all
four (2 of 2 items each).

.. list-table::
   :header-rows: 1

   * - Item
     - ``falakro_agg``
     - ``falakro_agg_1200``
     - ``falakro_agg_2k``
     - ``falakro_agg_2k_1200``
   * - ``make signoff`` from an empty folder
     - 27.7 min
     - 18.1 min
     - 21.9 min
     - 30.6 min
   * - Sign-off
     - SIGNOFF PASS, 28 checks, lock run apart
     - SIGNOFF PASS, 28 checks, lock run apart
     - SIGNOFF PASS, 28 checks, lock run apart
     - SIGNOFF PASS, 28 checks, lock run apart
   * - Final DEF, sha256, equal to the release checksum
     - 92e26731c120
     - ad836f81f107
     - 00e7b385a16a
     - 7749254ef6ea
   * - ``make handoff``, checks and time
     - 12 of 12, 117 s
     - 12 of 12, 90 s
     - 12 of 12, 129 s
     - 12 of 12, 201 s
   * - Bad model entry
     - failed at c3p5 alone
     - failed at c3p5 alone
     - failed at c3p4 alone
     - failed at c3p5 alone

The first sign-off shared the machine with CI and took longer than in
release 2.3. Every figure of sign-off's report equals release 2.3's:
setup at SS +23.1, +16.0, +19.8 and +18.5 ps, hold at FF +11.3, +11.7,
+10.6 and +11.0 ps, power 51.84, 57.80, 78.45 and 87.88 mW, and 28 of
30 mutants caught with 19 of 20 in control. ``make port-report`` passed
in every design.

Lane request rules
------------------

``make lane-proof`` proves four rules on ``agg_lane`` at 8 and 16 banks
with sby and abc pdr, in functional mode and from reset: the request
names at most one bank, a head that asked outside reset and was not
granted asks for the same bank on the next edge, a granted head is on
the lane bus with its bank on the next edge, and the request is 0 on the
edge after a reset edge. The lane keeps its clock gate, modelled as the
ASAP7 cell is by the bench's cell model, a latch open while the clock is
low ANDed with the clock, with sby's ``multiclock on`` and a clock that
toggles every solver step. Every other input is held across each rising
edge. The one assumption, that a lane is granted only while it asks, is
the new assertion ``granted_only_asked`` of the fairness proof.

.. list-table::
   :header-rows: 1

   * - Target, run release-2.4
     - 8 banks
     - 16 banks
   * - ``make lane-proof``
     - proved, 39.3 s
     - proved, 96.0 s
   * - ``make fairness-proof``
     - proved, 20.1 s
     - proved, 103.1 s
   * - ``make lane-proof-broken``
     - fails on ``head_kept`` at step 13, 5.8 s
     - fails on ``head_kept`` at step 15, 15.2 s
   * - ``make fairness-proof-broken``
     - fails on ``no_second_grant`` at step 5, 6.2 s
     - fails on ``no_second_grant`` at step 4, 14.4 s
   * - ``make fairness-proof-granted``
     - fails on ``granted_only_asked`` at step 1, 4.8 s
     - fails on ``granted_only_asked`` at step 1, 11.6 s

The lane alone does not keep the rules. Before the harness took
``row_ready`` from ``agg_ctrl``, with ``row_ready`` as a free input, a
lane took more rows than its queue holds: at 8 banks eight rows arrived
without a grant, the 3-bit count wrapped from 7 to 0 and the head's
request for bank 5 vanished without a grant (``head_kept`` at step 23),
and at 16 banks ``head_kept`` failed at step 33. ``head_sent`` failed at
8 banks with five rows queued, the head overwritten and ``bus_bank`` 0
while the request named bank 2. The lane relies on the batch control's
credit count behind ``row_ready``, so the harness places the lane under
test last, takes ``row_ready`` and the row cap from the real
``agg_ctrl``, and leaves the other lanes' inputs to the control free,
which can only lower ``row_ready``. These failing runs were made on the
lane harness before that change and are not a target.

The fairness harness now assumes exactly what the lane proof shows, so
in the cycle in which ``reset`` rises a lane may still ask for any one
bank (design review J1). Both sizes were proved again with it. They
took 20.1 s and 103.1 s, against 9.2 s and 46.3 s with the old
assumptions in release 2.3's CI.

The broken copy
~~~~~~~~~~~~~~~

``tb/formal/skip_head.sed`` changes one line of ``agg_lane``, so that a
head that was not granted is replaced by the next queued row::

  177c177
  <       request_q <= grant ? request_popped : request_kept;
  ---
  >       request_q <= (grant || count_q > 3'd1) ? request_popped : request_kept;

The lane proof fails on it at both sizes. At 8 banks, cycle 0 lies
before the first reset edge::

  cycle  lane_clk  reset  grant  request  count  bus_valid  bus_bank
      0         .      1      0  0 2 4 6      0          1  0
      1      rose      0      0  -            0          0  0
      2      held      0      0  -            0          0  0
      3      held      0      0  -            0          0  0
      4      rose      0      0  -            0          0  0
      5      rose      0      0  4            1          0  0
      6      rose      0      0  4            2          0  4
      7      rose      .      .  2            3          0  4

The lane asks for bank 4 with two rows queued and no grant, and on the
next edge asks for bank 2. The gate held the clock in cycles 2 and 3.
The bench's 8-bank workload run on the same copy stops on the new
assertion::

  %Fatal: ... g_lane[7].u_lane.u_assertions.head_held_until_granted: request moved from 00001000 to 00010000 without a grant, core_clk edges 905 and 906

Bench runs
~~~~~~~~~~

``make assertions`` ran every bench run of both sizes with the five new
lane assertions bound into every lane, and all 24 runs passed. The
counts below are summed over the eight lanes of every run.

.. list-table::
   :header-rows: 1

   * - Count, seed 1
     - 8 banks
     - 16 banks
   * - Lane edges judged
     - 2,630,304
     - 3,622,632
   * - Heads waiting without a grant
     - 331,840
     - 366,553
   * - Grants
     - 465,355
     - 472,781
   * - Reset edges
     - 8,664
     - 8,720
   * - Resets that met a pending request
     - 9
     - 7

The resets that met a request came from ``+test=core_reset`` (7 at each
size) and ``+test=random`` (2 at 8 banks). Each of the other four
assertions was seen to fail once on a scratch copy before the release:
a two-bit request, ``bus_bank`` plus one, a request bit held through
reset, and a crossbar that grants an idle lane.

Models at the scan, test and reset ports
----------------------------------------

The model check now compares 866 port bits, every port but the two
clocks, where it compared 830. The hand-off adds shift models, written
from the shift constraints at each corner and compared with the flat
design under those constraints. A port that a mode holds constant, or
holds at 0 as ``scan_en`` holds ``scan_out`` in the functional mode,
must be untimed in both designs, and the check fails otherwise. Given
``--untimed scan_out`` on a shift model, the check failed at all 25
points (``scan_out: held constant in this mode, yet timed``).

The resets
~~~~~~~~~~

The first comparison of the reset pins, on the views of the layouts of
release 2.3 (run models-2.4-trial, 1.0625 GHz at SS), failed every
point. The model read ``core_rst_n`` 59.1 to 115.1 ps and ``apb_rst_n``
59.8 to 115.9 ps more slack than the flat design, rising with the clock
transition. The resets are bounded from the pin by a max delay that
ignores clock latency, and the model writer counts the capture clock's
latency into their setup arcs all the same: its ``core_clk`` arc of
``core_rst_n`` reads -253 ps at a step clock, where the flat path gives
-6 ps (25 ps of delay against a recovery time of -31 ps). The flat
design also ended the functional reset paths at the gate that
``test_mode`` closes, an unclocked endpoint that the model cannot have,
so the check now ends an input's paths at clocked checks only.

The view session now measures each reset's worst path to each clock, by
data edge, over the clock transition with a step at the pin and over
the pin's transition with a step at the clock, and
``scripts/bounded_arcs.py`` writes each setup table again as the path's
delay from the pin less its required time without the bound. This
moved the ``core_clk`` arcs by 140 to 309 ps and the ``apb_clk`` arcs
by 14 to 77 ps, depending on corner. A first version shifted the
model's own rows by the step-input difference alone and kept the
writer's change with the pin's transition. That passed the functional
mode but left the trial's test-mode models up to 3.5 ps optimistic at
the last data transition, where the bypassed reset drives the flops
through 500 ps of logic, so both sweeps are now measured.

.. list-table:: Model minus flat design at the new ports, run release-2.4, all designs and corners (ps)
   :header-rows: 1

   * - Ports
     - Functional models
     - Shift models
   * - ``core_rst_n``, ``apb_rst_n``
     - -0.36 to +0.41
     - -0.03 to +0.02
   * - ``scan_in[15:0]``
     - -0.01 to +0.01
     - -0.02 to +0.01
   * - ``scan_out[15:0]``
     - untimed in both
     - -0.70 to +0.01
   * - ``scan_en``, ``test_mode``
     - untimed in both
     - untimed in both

.. list-table:: Model minus flat design over every compared port, run release-2.4 (ps)
   :header-rows: 1

   * - Design
     - Mode
     - Setup, SS / TT / FF
     - Hold, SS / TT / FF
   * - ``falakro_agg``
     - func
     - -0.68..+0.41 / -0.41..+0.42 / -0.43..+0.16
     - -0.55..+0.01 / -0.37..+0.07 / -0.25..+0.08
   * - ``falakro_agg``
     - shift
     - -0.68..+0.27 / -0.41..+0.42 / -0.43..+0.16
     - -0.55..+0.01 / -0.37..+0.07 / -0.25..+0.08
   * - ``falakro_agg_1200``
     - func
     - -0.60..+0.02 / -0.39..+0.21 / -0.40..+0.04
     - -0.59..+0.01 / -0.32..+0.03 / -0.29..+0.05
   * - ``falakro_agg_1200``
     - shift
     - -0.66..+0.01 / -0.44..+0.21 / -0.41..+0.04
     - -0.59..+0.01 / -0.32..+0.03 / -0.29..+0.05
   * - ``falakro_agg_2k``
     - func
     - -0.68..+0.60 / -0.47..+0.41 / -0.46..+0.16
     - -0.90..+0.06 / -0.47..+0.17 / -0.31..+0.11
   * - ``falakro_agg_2k``
     - shift
     - -0.70..+0.60 / -0.48..+0.41 / -0.46..+0.16
     - -0.90..+0.06 / -0.47..+0.17 / -0.31..+0.11
   * - ``falakro_agg_2k_1200``
     - func
     - -0.67..+0.44 / -0.49..+0.47 / -0.53..+0.20
     - -0.87..+0.06 / -0.50..+0.24 / -0.33..+0.12
   * - ``falakro_agg_2k_1200``
     - shift
     - -0.67..+0.44 / -0.49..+0.47 / -0.53..+0.20
     - -0.87..+0.06 / -0.50..+0.24 / -0.33..+0.12

Every point lies within 1 ps, and no point is excepted. The functional
models gave the data and APB ports the same figures as in release 2.3.
Every design, mode, corner, point and port group is in
``runs/2026-12-22-release-2.4-models.tsv``, written by
``scripts/model_points.py`` from the four hand-offs' check tables.

Test ports as data
~~~~~~~~~~~~~~~~~~

A capture model, written from the shift constraints with ``scan_en``
and ``test_mode`` left free, was tried on the views of the same layouts
(run models-2.4-trial) and is not part of the release. The flat design
itself does not meet the test ports' budgets as data. At the
1.0625 GHz grade and SS, the path from ``scan_en`` through each chain's
output gate to ``scan_out`` missed by 1,022 ps, because the two budgets
of half the period leave nothing for it, and ``scan_en`` missed hold by
12 ps at the scan enables of some flops with a minimum outside delay of
0. The models also needed work there. The model writer left
``scan_en``'s and ``test_mode``'s arcs into ``apb_clk`` flops, which a
max delay between the clocks bounds, optimistic by 26 to 4,493 ps, which
the bounded-arc step corrected. The combinational arcs from ``scan_en``
to ``scan_out`` carried no derate until ``scripts/derate_model.py``
took them (30 to 49 ps), and they still lacked the port wire's change
with the input transition, which left ``scan_out`` of
``falakro_agg_1200`` up to 3.36 ps optimistic and others 1.04 ps
pessimistic at the first load. Since no mode of the block times the
test ports as data, the hand-off ships no capture model.

CI
--

CI (``.ci/run``, empty home, ``THREADS=4``) ran on a fresh clone of
b5fc12f beside the release run's first two sign-offs and passed 26 of 26
steps in 2,245 s, the lane proof among them. Alone, on a fresh clone of
85df778 (this record and the documents on top of the release), it
passed 26 of 26 in 2,316 s, against 983 s for release 2.3. The two
proofs took 190.7 s (fairness) and 176.0 s (lane), each with its two
sizes side by side, and sign-off's mutant runs 155 to 221 s a design.
The rest of the growth was not traced.

Known limits
------------

- The lane proof keeps the lane's clock gate and the batch control, but
  not the other lanes, whose inputs to the control are free. The
  grant assumption is proved on the crossbar with idle lane buses.
- The models were compared at the index points of their tables, not
  between or beyond them. ``scan_en`` and ``test_mode`` are compared
  only as untimed in both designs, because both modes hold them; their
  budgets as data are not met by the block, and no model times them.
- The reset tables add the two sweeps of the flat paths, so a point
  between them is an estimate. The largest difference seen is 0.41 ps.
- The sign-off runs of the release stood outside the project's parent
  folder, so their lock check was run apart on the same commit.
- The limits of release 2.3 stand: three mutant survivors in sign-off's
  draw, V4 blockages routed at one offset, the one-pass SRAM fit's
  dependence on the tree's gate family, and the derivative's spare
  reach and narrow channel taps. The derivative's replay at 1.2 GHz was
  not run.
