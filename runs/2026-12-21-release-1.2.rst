Release 1.2
===========

Release 1.2 is commit aafa745 (RTL 20f5ce8). It lowers the workload
power of both grades by a clock gate for each SRAM port, and keeps the
outline, pins, power grid, port budgets, bench and throughput. The
commit was cloned afresh into a new checkout with ``build/`` linked to
a new, empty folder. ``make signoff THREADS=8`` and ``make signoff
GRADE=1200 THREADS=8`` each built their grade from synthesis through
every layout stage, the GDS and the views, then ran the sign-off
command, the power report and the project's own checks. ``make
handoff`` and ``make handoff GRADE=1200`` then ran in the same checkout.
The run is named release-1.2. Each grade's final DEF is identical, byte
for byte, to that of the working-tree runs port-gates-1062 and
port-gates-1200 (``check-release-layout`` passed in both grades).

Times
-----

``make signoff`` took 29.6 min for the 1.0625 GHz grade and 37.9 min for
the 1.2 GHz grade, on a machine shared with other jobs. The layout took
7 to 9 min of each, about 5 min of it in the SRAM clock trims by the
skew report's timer, and the sign-off command 18 to 25 min, most of it
in the clocks check. ``make handoff`` took 10.0 and 6.9 min.

Sign-off reports
----------------

Both grades (1.0625 GHz shown, the 1.2 GHz grade alike)::

  PASS  slack        42 of 42 items passed, 222 s
  PASS  power        4 of 4 items passed, 504 s
  PASS  mutants      2 of 2 items passed, 585 s
  PASS  ir           2 of 2 items passed, 590 s
  PASS  clocks       16 of 16 items passed, 1075 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS falakro_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS falakro_agg_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power report and own checks of the 1.2 GHz grade::

  PASS workload power 57.78 mW, target at most 61.30 mW
  PASS core_clk skew 20.1 ps at slow, limit 80.0 ps
  PASS no fakeregfile_128x64 clock pin after its bank's flops, or more than 1.0 ps ahead of them, at slow
  PASS core_clk skew 13.4 ps at fast, limit 80.0 ps
  PASS no fakeregfile_128x64 clock pin after its bank's flops, or more than 1.0 ps ahead of them, at fast
  scan shift: 16 of 16 chains reported, 0 broken [], 5174 flops, 3.4 s
  reset check passed on 2 designs
  SLVT 2703 of 24881 standard cells, 10.86% (limit 28%)
  ok   starting utilization 54.3% of a 9818 um2 core (target 54%)
  no path from a reset port to a handshake output
  build/flow_1200/final/falakro_agg.def: OK
  6 passed, 0 failed

The 1.0625 GHz grade gave ``PASS workload power 51.66 mW, target at
most 55.10 mW`` and 6 of 6 own checks. The flow's bit-slice check found
0 of 1,896 registers away from their slots at every stage in both
grades.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz, release-1.0
     - 1.0625 GHz, release-1.2
     - 1.2 GHz, release-1.1
     - 1.2 GHz, release-1.2
   * - Workload power (estimate)
     - 64.85 mW
     - 51.66 mW
     - 72.09 mW
     - 57.78 mW
   * - Of it, SRAMs: Liberty and estimate
     - 29.79 and 24.00 mW
     - 16.64 and 24.00 mW
     - 32.73 and 27.20 mW
     - 18.29 and 27.20 mW
   * - Setup slack, func at SS, TT, FF (ps)
     - 25.0, 189.5, 253.1
     - 26.3, 187.7, 250.8
     - 33.3, 143.7, 198.1
     - 28.2, 131.5, 185.3
   * - Hold slack, func at SS, TT, FF (ps)
     - 30.8, 20.0, 10.6
     - 23.3, 15.9, 10.1
     - 26.8, 18.7, 10.9
     - 27.6, 16.2, 10.0
   * - Skew at SS and FF, own check (ps)
     - 28.5 and 17.4
     - 25.6 and 16.3
     - 29.4 and 20.7
     - 20.1 and 13.4
   * - SRAM clock pins early, within 1 ps
     - not judged
     - 3, by 0.5 to 0.7 ps at FF
     - not judged
     - 4, by 0.2 to 0.9 ps
   * - Cells, synthesized and placed
     - 20,599 and 24,777
     - 20,583 and 24,800
     - 20,694 and 25,204
     - 20,665 and 24,881
   * - Starting utilization
     - 54.1%
     - 54.1%
     - 54.3%
     - 54.3%
   * - SLVT share
     - 2.74%
     - 6.03%
     - 6.21%
     - 10.86%
   * - IR drop, worst rail
     - 1.22%
     - 0.94%
     - 1.36%
     - 1.05%
   * - Mutants caught, all and control
     - 28 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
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
``runs/signoff.csv``. At 1.2 GHz the worst setup path at SS is now
``row_valid`` into ``u_ctrl.row_ready_q`` (28.2 ps), and the SRAM read
path has 39.4 ps. At 1.0625 GHz it is still an SRAM read path, bank 6's
read data into ``w_sum_q`` (26.3 ps).

Hand-off
--------

``make handoff`` passed 7 of 7 checks in each grade: the pins of the
LEF and the pin-order files against the layout, the pins against
release 1.0's committed reference, the hand-off constraints against the
flow's timing, each Liberty model (SS, TT and FF) against flat timing of
the derated netlist, and the provenance of every view. In both grades
the LEF (sha256 ``b566f0c02d89``) and the three pin-order files are
byte for byte those of release 1.0, so the chip places either grade of
release 1.2 where it placed releases 1.0 and 1.1. The models, SPEF,
netlist and GDS are new, since both layouts are.

Not checked
-----------

- The SRAMs' views are typical only, so the power, the IR drop and every
  path through an SRAM are estimates. The kit's SRAM view charges every
  clock edge in full, whatever the enables. A compiled SRAM gates most
  of its internal clock with its enables, so the saving in silicon would
  be smaller than the kit's view shows.
- The bound assertions run in ``make replay`` and CI, not in sign-off.
  Its two survivors (a bank gate's test enable stuck at 1, and bank 7's
  stage A valid not reset) are caught there
  (record "SRAM port clock assertions").
- The rise of the SLVT share was not traced to a cause. Leakage stayed
  at 1.05 mW.
- DRC ran on 36 of 126 windows, and 341 and 344 compare points of the
  RTL check rest on random cycles.
