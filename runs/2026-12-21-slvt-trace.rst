Rise of the SLVT share in release 1.2
=====================================

Release 1.2 has 6.03% SLVT cells in the 1.0625 GHz grade and 10.86% in
the 1.2 GHz grade, against 2.74% and 6.21% before. The limit is 28%. The
builds compared are release 1.1's clean-checkout build (e7b422e) of both
grades, whose 1.0625 GHz layout is release 1.0's, and release 1.2's
clean-checkout build (aafa745) of both grades. Each build was identified
by its final DEF's sha256 (``48c640ae418d``, ``50243a06b806``,
``14452747295e``, ``aeea2f7a7fa4``) and by the port gates
(``u_read_gate``, ``u_write_gate``) present only in release 1.2's
netlists. Cells were counted in every stage's DEF, with the master's
``_SL`` suffix as SLVT and the unit taken from the instance path as
``scripts/units.py`` gives it. Taps, end caps, fillers and decaps are
left out, as in the SLVT check.

By stage
--------

.. list-table:: SLVT cells and share of cells, by stage
   :header-rows: 1

   * - Stage
     - 1.0625 GHz, release 1.1
     - 1.0625 GHz, release 1.2
     - 1.2 GHz, release 1.1
     - 1.2 GHz, release 1.2
   * - Synthesis and scan swap
     - 1,667 (8.09%)
     - 1,584 (7.70%)
     - 1,978 (9.56%)
     - 1,993 (9.64%)
   * - Global placement
     - 1,438 (6.53%)
     - 1,162 (5.29%)
     - 2,447 (11.05%)
     - 2,101 (9.46%)
   * - Placement with repair
     - 1,649 (7.34%)
     - 1,986 (8.80%)
     - 2,945 (12.84%)
     - 2,897 (12.63%)
   * - Clock tree
     - 1,661 (7.29%)
     - 2,014 (8.80%)
     - 2,959 (12.71%)
     - 2,915 (12.53%)
   * - Repair behind the clock tree
     - 1,090 (4.46%)
     - 1,952 (7.98%)
     - 2,441 (9.80%)
     - 2,399 (9.78%)
   * - Global routing with repair
     - 680 (2.75%)
     - 1,489 (6.01%)
     - 1,562 (6.20%)
     - 2,693 (10.84%)
   * - ECO and final
     - 680 (2.74%)
     - 1,496 (6.03%)
     - 1,564 (6.21%)
     - 2,703 (10.86%)

The bit-slice stage adds the 824 port buffers as ``BUFx3`` SLVT cells
in every build, and global placement resizes them, so that stage is left
out of the table. Detailed routing changes no cell.

.. list-table:: SLVT cells of the final layout, by unit
   :header-rows: 1

   * - Unit
     - 1.0625 GHz, release 1.1
     - 1.0625 GHz, release 1.2
     - 1.2 GHz, release 1.1
     - 1.2 GHz, release 1.2
   * - Lanes
     - 137
     - 503
     - 567
     - 1,062
   * - Banks
     - 323
     - 492
     - 395
     - 687
   * - Crossbar
     - 15
     - 122
     - 54
     - 176
   * - Control, registers, APB, drain
     - 146
     - 182
     - 368
     - 460
   * - SRAM port gates and their buffers
     - none
     - 23
     - none
     - 18
   * - Lane and bank clock gates, synchronizers
     - 12
     - 12
     - 15
     - 10
   * - Other cells added by the flow (buffers, hold cells, rebuilt logic)
     - 47
     - 162
     - 165
     - 290
   * - Total
     - 680
     - 1,496
     - 1,564
     - 2,703

The SRAM port gates and their buffers, picked by the SRAM clock trims,
account for 23 and 18 of the new SLVT cells (11 and 6 gates, 12
buffers in each grade). The rest lie on paths that the port gates do
not touch.

Every setup repair of the flow resizes cells across the whole design
whenever it runs, most of them on paths that meet, and swaps thousands
of cells between flavors in both directions. Each such stage moves the
SLVT count by several hundred cells, and the direction depends on which
few endpoints miss on that stage's estimate. The releases part at a
different stage in each grade.

1.2 GHz grade, global routing
-----------------------------

Both releases enter global routing with the same share (9.80% and
9.78%). There, the repair of release 1.1 took 1,073 cells out of SLVT and put
194 in (537 out of the lanes and 67 in), and that of release 1.2 took
121 out and put 415 in (32 out of the lanes and 160 in). The stage's
input was loaded from its database, routed globally as the stage does,
and timed at SS.
This reproduced the stage's logged slacks::

  release 1.1  func_slow    setup  worst slack -47.8
  release 1.2  func_slow    setup  worst slack -41.0

Against the stage's 5 ps margin, release 1.1 has 3 failing endpoints
(TNS -57.7 ps): ``u_ctrl.row_ready_q`` at -47.8 ps and two lane clock
gate enables within 3 ps. Release 1.2 has 45 (TNS -692 ps), 36 of them
below zero. Of these 36, 32 start at one register,
``g_lane[0].u_lane.request_q[6]`` (lane 0's request to bank 6), and end
at ``u_ctrl.row_ready_q`` (-41.0 ps) and at
``request_q`` and ``count_q`` of lanes 4 to 7 (-28.3 to -2.9 ps), and
7 of the 9 endpoints within 5 ps belong to the same loop. This is the
request, grant and pop loop, from the west end of the strip to the
arbiters in the middle and back to the east lanes. The other four run
from ``u_drain.read2_bank_q[2]`` into the drain's output registers
(-17.8 to -1.9 ps). No SRAM read path and no SRAM port gate enable
fails. The worst path into ``g_lane[7].u_lane.request_q[3]``::

  333.5 ^ g_lane[0].u_lane.request_q[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  478.8 v g_lane[0].u_lane.request_q[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)   slew 121.9
  599.6 ^ u_xbar._1820_/Y (INVx1_ASAP7_75t_R)                                  10.4 fF, slew 174.6
  ...
  1107.1  data arrival time
  -28.3   slack (VIOLATED)

The same path met by 37.6 ps on the placement estimate that the repair
behind the clock tree had used, so the global routes cost it 66 ps.
About half of that (34 ps) lies in the lane 0 register and the
``INVx1`` that drive the wire to the crossbar, and 6 ps in the clock
estimate. The clocks are not the cause: launch is at 333.5 ps and
capture at 278.0 ps, with 14.2 ps of common-path credit, as
in release 1.1 (325.3, 275.3 and 14.9 ps on its worst path to the same
endpoint). In release 1.1 an earlier repair had put an inverter
(``rebuffer1815``, ``INVx2``) on the corresponding path, and the worst
path from lane 0's ``request_q[6]`` on global routes was
-8.9 ps.

Of the 386 cells that the global routing repair of release 1.2 turned
into SLVT, the worst path through each was found on the stage's input.
Only 32 of them lie on a failing path and 53 within 20 ps. The median
slack is 56.6 ps. By endpoint they lead most to ``row_ready_q`` (111),
the lane queues (107), the SRAM read paths into ``w_sum_q`` (38) and
the lanes' ``request_q`` (32).

1.0625 GHz grade, placement and clock tree repair
-------------------------------------------------

In this grade the releases part before routing. The placement repair of
release 1.2 found no failing endpoint (worst +19.7 ps), changed nothing
in its first rounds, and its last round resized 1,933 cells, moving 917
into SLVT (493 in the lanes and 180 in the crossbar). Release 1.1 began
at +14.0 ps and ran six rounds, moving 613 in and 402 out. The paths of
these cells were not timed.

At the clock tree, release 1.1 failed by 75.7 ps at the enable of bank
0's clock gate (3 endpoints, TNS -155 ps). That path runs from
``g_lane[5].u_lane.bus_bank_q[2]`` to ``g_bank[0].u_bank.u_gate.u_icg/ENA``.
Its last gate, an ``OR4x1`` driving 13.2 fF, gives a slew of 162 ps and
87.5 ps of setup at the gate. In release 1.2 the worst path to the same
enable met by 111.0 ps, with a data path 173 ps shorter. The repair of
release 1.1 then resized 5,617 cells, took 676 out of SLVT and put 105
in (291 out of the banks and 202 out of the lanes). Release 1.2 took 382
out and put 320 in.

Cause
-----

The rise is not a cost of the SRAM port gates' paths. The gates and
their buffers add 18 to 23 SLVT cells, and no path through them or
through the SRAM read ports was failing when the repairs ran. The SRAM
clock trims run after global routing and change only the port gates and
their buffers, so their order does not bear on the rise. The new RTL
changes the synthesized netlist of every unit and so the placement. Only
about half of the instances of the two releases' scan-swapped netlists
share their name and master. Different endpoints then miss at each
stage: a bank gate enable at the clock tree in release 1.1 at
1.0625 GHz, and lane 0's request loop on global routes in release 1.2 at
1.2 GHz. The setup repair
reacts to a few failing endpoints by resizing and reflavoring thousands
of cells on paths that meet, which moved the SLVT count by -879 and +294
cells at global routing in the two 1.2 GHz builds. The share of either
release is therefore that of its last whole-design repair, and release
1.1's lower figure is as much an effect of this as release 1.2's higher
one.

Trial
-----

A scratch copy of the global routing stage was run on release 1.2's
1.2 GHz input at 2 threads and rebuilt the release's DEF of that stage
byte for byte. Two changes were then tried, each in its own copy:

- A power recovery pass after the repairs, with the stage's 5 ps setup
  margin, changed no cell.
- The layout tool's option that limits setup repair to the cells of
  failing paths, at 4 threads, took 23 s.

.. list-table:: Global routing stage of release 1.2, 1.2 GHz grade
   :header-rows: 1

   * - Figure
     - As released
     - Repair limited to failing paths
   * - Cells resized by setup repair
     - 1,619
     - 21
   * - SLVT cells and share
     - 2,693 (10.84%)
     - 2,400 (9.67%)
   * - SLVT cells in the lanes
     - 1,062
     - 933
   * - Setup at SS, hold at FF (global routes)
     - +16.8 ps, +10.0 ps
     - +15.8 ps, +9.7 ps
   * - Design area
     - 6,153 um2
     - 6,147 um2

The limited repair closed the 45 endpoints with 21 cells and kept the
share that the clock tree repair left. It held the setup slack before
detailed routing within 1 ps. Taken at global routing in both grades,
it would leave each build the share of its clock tree repair, which for
release 1.2 is 9.78% at 1.2 GHz and 7.98% at 1.0625 GHz. The faster
grade would fall by about one point and the released grade would rise by
two, because its global routing repair took 649 cells out of SLVT and
put 186 in. The option makes the share steadier from build to build but
does not lower it, and the layout would no longer rebuild release 1.2's DEF, so the
release check would need a new sha256. No flow file was changed, and
the rise is recorded here with its cause. The share stays far inside the
limit of 28%.

Not checked
-----------

- The trial stopped after global routing. Detailed routing, the ECO, the
  SRAM clock trims, the final stage and sign-off were not run on it, so
  its final share, skew, SRAM pin placement and power are unknown.
- The paths of the cells that the placement repair of the 1.0625 GHz
  grade turned into SLVT were not timed.
- Why the repair moves cells out of SLVT in one build and into it in
  another was not traced inside the tool. The leakage of the final
  layouts was 1.05 and 1.06 mW in release 1.2 (record "Release 1.2"), so
  the rise costs little leakage while the SRAMs dominate it.

Release 1.3
-----------

Release 1.3 changed every netlist again (REVISION's cells) and the
placement (the spare clusters, fixed before global placement). Its
layouts, runs spares-1062 and spares-1200, have 7.64% SLVT cells of the
design's own cells at 1.0625 GHz and 5.92% at 1.2 GHz, against 6.03%
and 10.86% in release 1.2: up by 1.6 points in one grade and down by
4.9 in the other, with no change to the repair steps. That fits the
cause above. The flow was left as it is.
