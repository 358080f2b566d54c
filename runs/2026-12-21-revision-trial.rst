REVISION trial of the metal-only stage
======================================

The metal-only ECO stage (plan, "Metal-only changes") was qualified by
one change on the 1.0625 GHz grade: REVISION bit 2 moves from its TIELO
to its TIEHI, so the register reads 0x0107 in place of 0x0103. The
change is ``eco/revision_bit2``: ``change.tcl`` reconnects the bit's
read gate, and ``design.patch`` sets the RTL's ``REVISION`` and the
bench's expected value to 0x0107. It is not released. The base is the
grade's release 1.3 final layout (run spares-1062, DEF sha256
409dce6a9607), built in the working tree at commit 31f7a52 at 8
threads; the stage ran at commit bd62054.

Commands::

  make metal-eco ECO=revision_bit2
  make eco-signoff ECO=revision_bit2 ECO_CHECKS=frozen,equiv,rtl,timing,routing

The stage
---------

``make metal-eco`` took 2.9 min: the patched copy's synthesis 18 s, the
change with routing and timing 32 s, the GDS merge 54 s and the two
timing views 30 s. From its log::

  connect u_regs._1059_/C2:  u_regs._0196_ -> u_regs.u_revision._07_
  0 spare cells taken
  2 nets reconnected, their wires torn out: u_regs._0196_ u_regs.u_revision._07_
  0 routing violations in the final layout
  0 antenna violations in the final layout
  func_slow    setup  worst slack 15.9
  func_slow    hold   worst slack 23.3
  func_fast    hold   worst slack 10.8

No cell was added, removed, resized or moved (the stage stops
otherwise). The spare check of the changed layout passed against the
patched value 0x0107, with every spare and tie cell in place, and failed
against 0x0103 on bit 2, as it should.

Before the review fixes, the first run stopped at its first
reconnection (``ODB-0372 Attempt to disconnect iterm u_regs._1059_/C2
of dont_touch net u_regs._0196_``), which led to review row S5.

Sign-off
--------

``signoff/falakro_agg_eco.toml`` includes the grade's limits and adds
the frozen check, with the released final DEF as its start and base
layers, pins, pin order and outline kept. Its equivalence check compares
the changed layout with the netlist that synthesis built from the
patched RTL, and its RTL check with the patched RTL. The run, in its own
folder, took 21.1 min::

  PASS  equiv        6 of 6 items passed, 210 s
  PASS  frozen       4 of 4 items passed, 244 s
  PASS  electrical   13 of 13 items passed, 339 s
  PASS  parasitics   3 of 3 items passed, 342 s
  PASS  slack        42 of 42 items passed, 346 s
  PASS  corners      11 of 11 items passed, 346 s
  PASS  routing      6 of 6 items passed, 500 s
  PASS  rtl          7 of 7 items passed, 545 s
          note: not a full proof: 341 of 16863 compare points rest on 20000 random cycles ...
  PASS  exceptions   3 of 3 items passed, 1254 s
  PASS  constrained  19 of 19 items passed, 1254 s
  PASS  clocks       16 of 16 items passed, 1254 s
  PASS  sdc          21 of 21 items passed, 1256 s
  SIGNOFF PARTIAL falakro_agg-revision_bit2 (not signed off): 12 passed; ...

The frozen check's figures: cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (spares-1062)
     - Trial
   * - REVISION (RTL, and the tie wiring that the spare check reads)
     - 0x0103
     - 0x0107
   * - Cells placed
     - 25,814
     - 25,814, none moved
   * - Setup at SS, hold at FF (sign-off)
     - +23.0 ps, +9.4 ps
     - +23.0 ps, +9.4 ps
   * - Wire length
     - 194,394.4 um
     - 194,393.7 um
   * - Router and DRC violations, antenna violations (flow)
     - 0, 0
     - 0, 0

Not run on the trial: the bench, gate simulation, DRC, LVS, power, IR
drop and the project's own checks, since the trial is not released. An
earlier run of the same groups on the same base, before the review
fixes, passed the same 12 checks with the same figures. The 1.2 GHz
grade's configuration of a change was only validated, not run on a
change.
