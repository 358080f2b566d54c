Drain flags in metal, both grades
=================================

Release 1.4 makes EMPTY (``drain_tdata[10]``) and CAPPED
(``drain_tdata[11]``) in metal alone on each grade's release 1.3 layout,
and moves REVISION to 0x0104 (plan, "Making and judging a change of
function"; trial record "Trial of the drain flags' form"). The change
is ``eco/drain_flags``: ``change.tcl`` finds every pin and spare by
query, and ``design.patch`` makes the RTL, the reference model and the
bench state the function. The runs drain-flags-1062 and
drain-flags-1200 below were made in the working tree on the release 1.3
layouts rebuilt at commit e87c9e5 (final DEF sha256 409dce6a9607 and
9379c9578cb3, as released), with the change at commit 9989ac3, at 8
threads::

  make metal-eco eco-signoff ECO_SIGNOFF_FLAGS=--record
  make eco-power-report eco-skew eco-check-own eco-timing-report eco-image
  (each again with GRADE=1200)

The change
----------

In both grades the stage took the same 16 spares and reconnected 44
nets, and the router rerouted neighbours of them while it cleared its
own violations, so sign-off's frozen check counts 155 nets with changed
wires at 1.0625 GHz (261 at 1.2 GHz). No cell was added, removed,
resized or moved, and the base layers, pins, pin order and outline are
release 1.3's. From the stage's log (1.2 GHz)::

  drain_tdata[10]: buffer u_drain._2358_, tie cell u_drain._2358__2780
  drain_tdata[11]: buffer u_drain._2359_, tie cell u_drain._2359__2781
  spare spare_drain_nor2_0 (NOR2x1_ASAP7_75t_R) 6.1 um from 102.7 0.9
  ...
  spare spare_crossbar_inv_2 (INVx2_ASAP7_75t_R) 4.9 um from 102.5 35.8
  16 spare cells taken
  44 nets reconnected, their wires torn out: ...
  0 routing violations in the final layout

.. list-table::
   :header-rows: 1

   * - Cluster
     - Taken
     - Left of that kind
   * - drain
     - 3 NAND2, 3 NOR2, 3 AND2
     - none
   * - bank 4
     - 3 NAND2, 3 AND2
     - none
   * - crossbar
     - 1 INVx2
     - 3 INVx2

The picture (``make eco-image``, ``doc/drain_flags_1200.png``) shows the
rerouted nets in green, the taken spares in red and the free spares in
blue, framed on the drain band and the capped register's wire; the
REVISION ties at the west end are left out of the frame.

.. image:: ../doc/drain_flags_1200.png

Before and after
----------------

Before is the release 1.3 layout (release-1.3 and release-1.3-1200),
after is the changed layout. Slack by drain bit group comes from
``make eco-timing-report`` (one corner a session), setup at SS and hold
at FF; the whole-design figures from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz before
     - after
     - 1.2 GHz before
     - after
   * - Design cells, spare cells free
     - 25,187, 627
     - 25,187, 611
     - 25,268, 627
     - 25,268, 611
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
   * - Nets reconnected, nets with changed wires
     - 
     - 44, 155
     - 
     - 44, 261
   * - Index (9:0), setup / hold
     - +200.2 / +55.8
     - +200.8 / +56.3
     - +152.3 / +56.7
     - +151.1 / +56.8
   * - EMPTY (10)
     - constant
     - +141.5 / +78.6
     - constant
     - +46.0 / +80.0
   * - CAPPED (11)
     - constant
     - +209.5 / +89.5
     - constant
     - +29.3 / +114.8
   * - Count (31:16)
     - +289.9 / +38.5
     - +214.0 / +50.5
     - +148.5 / +42.1
     - +63.0 / +55.8
   * - Sum (79:32)
     - +166.5 / +38.3
     - +165.8 / +38.4
     - +114.9 / +44.6
     - +115.3 / +44.8
   * - Sign (95:80)
     - +270.5 / +62.7
     - +270.3 / +62.8
     - +163.9 / +70.1
     - +162.0 / +71.5
   * - ``drain_tvalid``, ``drain_tlast``
     - +250.3 / +64.8
     - +249.6 / +65.0
     - +181.9 / +52.2
     - +181.5 / +52.3
   * - Capped register's clock against the mean, SS / FF
     - +5.9 / -0.6 ps
     - +5.9 / -0.6 ps
     - +2.7 / -0.4 ps
     - +2.7 / -0.4 ps
   * - Worst setup at SS, hold at FF (sign-off)
     - +23.0 / +9.4 ps
     - +22.9 / +9.4 ps
     - +16.4 / +9.9 ps
     - +16.7 / +9.9 ps
   * - Workload power (target 55.1 and 61.3 mW)
     - 51.88 mW
     - 51.88 mW
     - 57.83 mW
     - 57.83 mW
   * - Wire length
     - 194,394 um
     - 194,982 um
     - 197,993 um
     - 198,695 um
   * - Cells beyond 25 um of a complete cluster
     - 0 (farthest 24.0 um)
     - 920 (farthest 38.4 um)
     - 0 (farthest 24.1 um)
     - 972 (farthest 38.1 um)

EMPTY's worst path runs from count bit 3's register through its QN and
four levels of spare gates to the pin buffer; at 1.2 GHz the x1 count
register driving its long wire to bank 4's cluster takes most of it
(trial record). CAPPED's runs from the capped register, an x1 scan cell
at 1.2 GHz, over about 60 um to the crossbar cluster's inverter, with
309 ps of slew at SS against the 320 ps limit, and on to the pin buffer.
The count bits lose 76 ps and 86 ps of setup slack to their second load
and keep +214.0 and +63.0 ps. Hold grows on every changed group. The
capped register's clock is 5.9 ps and 2.7 ps from the mean arrival at
SS, inside sign-off's 47.1 and 41.7 ps port-register window, and the
change did not move it.

Sign-off
--------

Each grade's change configuration (``signoff/falakro_agg_drain_flags.toml``,
``falakro_agg_1200_drain_flags.toml``) ran with every check and
``--record``, which wrote the change's rows of ``runs/signoff.csv``.
1.0625 GHz::

  PASS  frozen       4 of 4 items passed
          base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  coverage     5 of 5 items passed          lines 319 of 319, branches 162 of 162
  PASS  mutants      2 of 2 items passed          29 of 30, and 19 of 20 in control logic
  PASS  goals        7 of 7 items passed
  SIGNOFF PASS falakro_agg-drain_flags: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

1.2 GHz::

  PASS  frozen       4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     5 of 5 items passed          lines 319 of 319, branches 162 of 162
  PASS  mutants      2 of 2 items passed          29 of 30, and 19 of 20 in control logic
  PASS  goals        7 of 7 items passed
  SIGNOFF PASS falakro_agg_1200-drain_flags: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first full sign-off of the 1.2 GHz grade, with CAPPED's inverter at
the pin buffer, failed the slew check at SS (``spare_drain_inv_0/A``
0.3664 ns and ``u_ctrl._0653_/A`` 0.3628 ns, at most 0.32) and was
stopped; the inverter moved to the corner of the wire (trial record).
The two mutant survivors are release 1.3's (the bank clock gate's test
enable stuck at 1, and bank 7's stage A valid not reset), which only
``make replay`` catches; the sample of 30 mutants drew none in the flag
logic, whose mutants the bench's bad-input runs cover instead (below).

Own checks
----------

``make eco-check-own`` ran every own check of ``make signoff`` on the
changed layout, 9 of 9 passed in both grades: scan shift through all 16
chains, the four-state reset on the patched RTL and the changed netlist,
SLVT 7.64% and 5.92% of design cells, starting utilization 54.2% and
54.4%, the spare check against 0x0104, no reset path to a port
handshake, the base DEF equal to release 1.3's, the bit slices (0 of
1,896 moved) and the changed layout equal to its checksum in
``eco/drain_flags/layouts.sha256``. ``make eco-skew`` gave 15.9 and
11.8 ps (1.0625 GHz) and 14.4 and 10.1 ps (1.2 GHz) at SS and FF, with
every SRAM clock pin inside its bank's registers. ``make
eco-power-report`` gave 51.88 mW against 55.1 mW and 57.83 mW
against 61.3 mW.

The spare check reported, on the 1.0625 GHz layout::

  ok   16 spare cells taken by the change, each named once, each a spare gate that drives a net
  ok   16 of 19 clusters complete (33 cells each), bank4, crossbar and drain used by the change
  ok   every REVISION bit read from the tie cell that 0x0104 names, its partner unread
  note 920 design cells lie beyond 25 um of a complete cluster, nearest to bank5 (442), bank3 (330) and lane4 (148)

Bench
-----

The patched bench adds the ``empty_flag`` and ``capped_flag`` runs
(40,400 and 51,100 cycles, under 1.1 s each in either simulator) and
checks both flags on every beat of every run. It was seen to fail on 13
broken copies of the patched RTL, among them EMPTY ignoring count bit
15 or bit 8 (caught only by the two new runs), CAPPED tied to 0, the
flags swapped, a flag changing while held, and CAPPED leaking across a
core reset. The old check that bits 15:10 are zero became a check that
bits 15:12 are zero beside the two flag checks. ``make eco-bench``
(model tests 25 of 25, sign-off's design and bench checks) runs in CI
for both grades.

Not done
--------

No spare flop was taken, so no scan coverage was lost. The hand-off of
each changed layout is in the release record. The change's net count
above the reconnected 44 comes from the router's repair of neighbouring
wires, which the frozen check accepts as metal.
