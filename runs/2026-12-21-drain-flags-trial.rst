Trial of the drain flags' form
==============================

Release 1.4 adds EMPTY (bit 10) and CAPPED (bit 11) to the drain stream
in metal alone (plan, "Making and judging a change of function"). Before
the RTL patch was written down, the cheapest form of both flags was
routed on each grade's release 1.3 layout and timed, to settle whether
either flag must be registered in a spare flop (review rows E1 and E6).
The trial ran ``flow/metal_eco.tcl`` by hand at 4 threads on the
release 1.3 final databases (DEF sha256 409dce6a9607 and 9379c9578cb3,
rebuilt in the working tree at commit e87c9e5 at 8 threads), with the
change script ``eco/drain_flags/change.tcl``.

The combinational form:

- EMPTY is a zero test of the drain output register's count. The count
  flops give their bits inverted (QN), so the test is an AND of all
  sixteen: four NAND2 and four AND2 on pairs, two NOR2 and two AND2 on
  the pairs, two NAND2 and a final NOR2, fifteen gates in four levels.
- CAPPED is the control unit's capped register, through a spare
  inverter (its QN is inverted too).
- Each flag pin keeps its release 1.3 output buffer (a BUFx2 that a
  TIELO drove), whose input moves to the flag.

Both grades took the same 15 spares for EMPTY: every NAND2, NOR2 and
AND2 of the drain's cluster, and three NAND2 and three AND2 of bank 4's
cluster. CAPPED's inverter was tried in three places. The first timing
took it at the middle of the capped register's wire (78.4 um and
94.6 um from its pin buffer), which is in bank 3's cluster in both
grades. The second took it nearest the pin buffer, in the drain's
cluster, with the capped register driving the whole wire. The third,
taken after the second failed sign-off's slew check, puts it at the
corner of the wire's L, level with the register above the pin, which is
in the crossbar band's cluster.

First run
---------

The first run took one NAND2 three times and one AND2 twice, because
the query for a free spare looked only at open outputs, and a gate that
was taken but not yet wired still had one. The stage accepted it: the
gate's inputs were simply rewired each time and the taken list was
written without repeats. The query now skips every cell that the change
has named, and the stage stops if a cell is taken twice.

Timing
------

Worst slack to the flag pins, from the stage's own report (SS with 5%
OCV and the grade's setup uncertainty, FF for hold, every scene in one
session), in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0625 GHz
     - 1.2 GHz
   * - ``drain_tdata[10]`` (EMPTY), setup at SS
     - +131.2
     - +46.3
   * - ``drain_tdata[11]`` (CAPPED), setup at SS, inverter midway
     - +214.5
     - +70.9
   * - ``drain_tdata[11]``, setup at SS, inverter at the pin
     - +212.3
     - +41.1
   * - ``drain_tdata[11]``, setup at SS, inverter at the corner
     - +211.2
     - +27.3
   * - ``drain_tdata[10]``, hold at FF
     - +77.7
     - +79.7
   * - ``drain_tdata[11]``, hold at FF, inverter midway / at the pin
     - +86.2 / +89.9
     - +99.2 / +110.6

The 1.2 GHz grade's EMPTY path at SS::

  u_drain.out_count_q[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)        308.2
  u_drain.out_count_q[3]$_DFFE_PP_/QN   9.8 fF  slew 127.5  149.4  457.6
  spare_bank4_nand2_2/Y (NAND2x1)                        73.9  531.5
  spare_drain_nor2_1/Y (NOR2x1)                          33.6  565.1
  spare_drain_nand2_0/Y (NAND2x1)                        26.9  592.0
  spare_drain_nor2_0/Y (NOR2x1)                          26.7  618.7
  u_drain._2358_/Y (BUFx2_ASAP7_75t_L)                   36.4  655.1
  data required time (833 + reference clock - 25 - 375)        701.9
  slack                                                         46.3

Most of the path is the x1 count flop driving its wire to bank 4's
cluster and the slow edge it hands the first gate. Taking the first
level from clusters nearer the flops would shorten that wire, but takes
two more clusters out of the spare budget, and the path meets as it is.

Read by ``flow/port_slack.tcl`` (one corner a session) on the base and
the first trial's layouts, the drain outputs by bit group, setup at SS and hold
at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0625 GHz before
     - 1.0625 GHz after
     - 1.2 GHz before
     - 1.2 GHz after
   * - Index (9:0)
     - +200.2 / +55.8
     - +200.3 / +56.0
     - +152.3 / +56.7
     - +151.9 / +57.1
   * - EMPTY (10)
     - constant
     - +129.6 / +77.7
     - constant
     - +57.8 / +79.7
   * - CAPPED (11)
     - constant
     - +212.8 / +86.2
     - constant
     - +72.8 / +99.2
   * - Count (31:16)
     - +289.9 / +38.5
     - +214.4 / +51.1
     - +148.5 / +42.1
     - +60.9 / +55.6
   * - Sum (79:32)
     - +166.5 / +38.3
     - +166.0 / +38.4
     - +114.9 / +44.6
     - +114.1 / +44.8
   * - Sign (95:80)
     - +270.5 / +62.7
     - +270.1 / +62.8
     - +163.9 / +70.1
     - +163.5 / +70.3
   * - ``drain_tvalid``, ``drain_tlast``
     - +250.3 / +64.8
     - +246.2 / +64.8
     - +181.9 / +52.2
     - +181.3 / +52.4

The count bits lose 76 ps (1.0625 GHz) and 88 ps (1.2 GHz) at SS,
because each count flop now drives a second, long load, and they keep
+60.9 ps in the faster grade. Hold at every group stays at or above
release 1.3's. The whole design's worst slack did not move: setup
+15.8 / +12.3 ps at SS and hold +10.8 / +10.3 ps at FF in the stage's
session, against +15.9 / +12.3 and +10.8 / +10.3 ps in release 1.3's
final stage.

The capped register as a port register
--------------------------------------

In the combinational form the capped register drives a drain pin, so
sign-off's clock check holds its clock arrival near the mean arrival of
the registers, within 5% of the period. ``flow/clock_window.tcl``, in a
session of one corner on each trial layout, with the mean taken as the
constraints take it, read:

.. list-table::
   :header-rows: 1

   * - Grade
     - Capped register at SS
     - at FF
     - Drain output registers at SS
     - Window
   * - 1.0625 GHz
     - +5.9 ps
     - -0.6 ps
     - -1.5 to +8.5 ps
     - 47.1 ps
   * - 1.2 GHz
     - +2.7 ps
     - -0.4 ps
     - +0.7 to +8.4 ps
     - 41.7 ps

Spare reach
-----------

A cluster from which a change takes any cell no longer counts as
complete. With the inverter midway, the change used three clusters and
left 2,105 design cells (1.0625 GHz) and 2,104 (1.2 GHz) farther than
25 um from a complete cluster, the farthest at 44.7 um. With the
inverter in the drain's cluster, the zero test's two clusters alone are
used, which leaves about 820 and 910 such cells, all in the drain band,
the farthest at 38.4 um. The inverter at the pin costs CAPPED 30 ps of
its slack at 1.2 GHz and leaves it +41.1 ps.

The inverter at the pin failed sign-off's slew check at 1.2 GHz: the
capped register of that grade is an x1 scan cell, and driving the whole
95 um wire it gave 366 ps of slew at SS at the inverter and at its own
inverter in the control unit, against 320 ps. At the corner of the L
the register drives about 60 um, with 309 ps of slew at SS, and the
inverter drives the rest. That takes the crossbar band's cluster as
well, and leaves 920 design cells (1.0625 GHz) and 972 (1.2 GHz)
beyond 25 um of a complete cluster, against 834 and 922 with the
inverter at the pin and about 2,100 with it midway. CAPPED keeps
+27.3 ps at SS at 1.2 GHz.

Decision
--------

Both flags meet in both grades in the combinational form, and the
capped register lies well inside the port-register window, so neither
flag is registered and no spare flop is taken. The RTL patch states the
combinational form for both grades. CAPPED's inverter is taken at the
corner of its wire, in the crossbar band's cluster, which meets the slew
limit and keeps bank 3's cluster whole for the next change.
Sign-off's clock check judges every changed layout as well.
