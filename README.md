# Falakro-AGG

Falakro-AGG is the dictionary-coded group-by aggregation slice of a
columnar analytics accelerator. It takes eight rows a beat from the
column-scan block, forms each selected row's group index from three
dictionary codes, and adds the row's 32-bit measure and a count into one
of 1,024 groups held in eight 1R1W 128x64 SRAM banks. When a batch is
closed, the drain streams and clears every group on a 96-bit AXI4-Stream
port. It is a flat ASAP7 hard macro, `falakro_agg`, with an APB register
port on a 100 MHz clock, in two speed grades of one design: 1.0625 GHz
(941 ps) and 1.2 GHz (833 ps). Both grades have the same RTL, outline,
pins and power grid, so either drops into the same place in the chip.

![Routed layout](doc/routed.png)

The routed strip, drawn by `make routed-image` from the final layout of
the run spares-1062, which release 1.3's 1.0625 GHz grade rebuilds byte
for byte (picture committed in ad7452c). The wiring is dimmed. The eight
SRAMs (green, numbered by bank) stand on the south edge, the bit-slice
register columns are coloured by group, the 19 spare cell clusters are
blue and the REVISION tie pairs dark magenta, at the west end. The bands
outside the die mark the row pins on the north edge, the drain pins on
the south edge and the APB, clock, reset and scan pins on the west edge.
The 1.2 GHz grade has the same macros, pins, slice columns and clusters.

## Releases

| Release | Grades | Commit | Sign-off run |
|---|---|---|---|
| 1.3 | 1.0625 GHz and 1.2 GHz | b5ee260 | release-1.3, `runs/2026-12-21-release-1.3.rst` |
| 1.2 | 1.0625 GHz and 1.2 GHz | aafa745 | release-1.2, `runs/2026-12-21-release-1.2.rst` |
| 1.1 | 1.2 GHz, `falakro_agg_1200`, core_clk 833 ps | e7b422e | release-1.1, `runs/2026-12-21-release-1.1.rst` |
| 1.0 | 1.0625 GHz, `falakro_agg`, core_clk 941 ps | 97dbd38 | release-1.0, `runs/2026-12-21-release-1.0.rst` |

Release 1.3 makes the block ready for a change of function in metal
alone. Both grades carry 19 clusters of spare cells, a read-only
REVISION register at 0x024 (0x0103) whose bits come from tie cells that
metal connects, and a scripted metal-only ECO stage (`make metal-eco`)
with its own sign-off configuration, judged by sign-off's frozen check
(`doc/plan.rst`, Spare cells and metal-only changes). The outline, pins,
power grid, port budgets and throughput are as released. The RTL changed
for REVISION at commit a304091. Commits 97dbd38, e7b422e and aafa745
still build releases 1.0, 1.1 and 1.2. In a fresh clone with an empty
build folder and 8 threads, `make signoff` and `make signoff GRADE=1200`
each built its grade from synthesis to GDS, gave SIGNOFF PASS, rebuilt
the grade's final DEF of the runs spares-1062 and spares-1200 byte for
byte and passed the project's own checks, and `make handoff` passed its
7 checks for both grades, with the LEF pins and pin-order files equal to
release 1.0's (the record gives the two commits of that checkout). A
second fresh clone, of 512bc40 (b5ee260 with records only), repeated
all four steps with the same figures. The
integration notes
for the top-level owner are in `doc/integration.rst`. A change to the
design needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names its run. spares-1062 and spares-1200 are the
working-tree sign-off runs of the release 1.3 layouts, which the
clean-checkout run release-1.3 rebuilt byte for byte and signed off
with the same figures. release-1.2 is the run of the last release, given
where a target compares with it. Figures
that rest on the SRAMs' typical-only views are estimates.

| Target | Required | 1.0625 GHz (spares-1062) | 1.2 GHz (spares-1200) |
|---|---|---|---|
| Power on the workload (estimate) | at most 55.1 mW and 61.3 mW | 51.88 mW (release-1.2: 51.66) | 57.83 mW (release-1.2: 57.78) |
| Setup, core_clk at SS, routed | period met, slack not negative | 941 ps, +23.0 ps (TT +213.3, FF +272.0) | 833 ps, +16.4 ps (TT +135.4, FF +189.6) |
| Hold, routed | slack not negative | +9.4 ps at FF (TT +16.7, SS +23.8) | +9.9 ps at FF (TT +15.4, SS +23.9) |
| Uniform throughput | 0.5 rows a lane a cycle | 0.5525 (bench), 0.550 (model) | 0.5525 (bench), 0.550 (model) |
| Hot-group throughput | 1 row a cycle | 1.000 (bench and model) | 1.000 (bench and model) |
| Skew within core_clk, SRAM pins counted | 80 ps | 15.3 ps at SS, 11.4 ps at FF | 14.6 ps at SS, 11.4 ps at FF |
| SRAM clock pins against their bank's registers | none over 2.6 ps after the latest (the two timers' difference), none over 1 ps before the earliest | 0 off; 6 late by 0.0 to 0.5 ps | 0 off; 6 late by 0.0 to 1.1 ps |
| Starting utilization | 54% | 54.2% | 54.4% |
| SLVT share | at most 28% of cells | 7.64% of design cells | 5.92% of design cells |
| Static IR drop | 2.5% per rail | 0.94% | 1.05% |
| Routed on M1 to M7, power on M8 and M9 | no violation | 0 router and DRC violations | 0 router and DRC violations |
| Bit slices | no displaced register | 0 of 1,896 moved | 0 of 1,896 moved |
| Spare cells | every cell within 25 um of a complete cluster, about 2% of the area, none moved | 627 in 19 clusters, 24.0 um, 1.84%, 0 of 659 spare and tie cells moved | 627 in 19 clusters, 24.1 um, 1.83%, 0 of 659 moved |
| REVISION | 0x0103 in both grades, every write refused | 0x0103 (bench, every batch state) | 0x0103 (bench, every batch state) |
| Metal-only trial | frozen, equiv and rtl pass | REVISION bit 2 moved, 0x0107: frozen, equiv, rtl, timing and routing passed (`runs/2026-12-21-revision-trial.rst`) | not tried |
| Die area | at most 10,088.2 um2 (200.88 um by 50.22 um) | 10,088.2 um2 | 10,088.2 um2 |
| Pins | LEF pins and pin-order files equal to release 1.0's | equal (`make handoff`, release-1.3) | equal (`make handoff`, release-1.3) |
| Cells | planned about 26,300 | 20,679 synthesized; 25,187 design cells and 627 spare cells placed | 20,791 synthesized; 25,268 design cells and 627 spare cells placed |

The kit's SRAM view charges every clock edge in full, whatever the
enables, so the saving of release 1.2's SRAM port gates would be smaller
in silicon than these figures show. The power report of `make signoff`
(`scripts/power_by_unit.py`) sums sign-off's instance power by group and
unit and fails above the grade's target. The 38 clocked spare flops take
0.05 mW.

The model's throughput is the reference model's (`runs/model_throughput.rst`),
in rows a cycle, so it holds for both grades. The requirement's estimate
of about 50,000 cells was corrected by the count by unit at synthesis to
a planned size of about 26,300 placed cells (`doc/plan.rst`, Sizes and
margins). The specification's limits set 52,600 cells, twice that size.
Nothing was added or removed to move the count; the spare cells are
counted apart from it.

Coverage is 100% of lines and branches in both grades, and the bench
catches 29 of 30 mutants and 19 of 20 in control logic.

Runs and their records are in `runs/` (`runs/runs.csv` is the table of
runs, `runs/signoff.csv` the recorded sign-off figures of each grade).

## What is closed and what is open

Both grades of release 1.3 are signed off: SIGNOFF PASS in both modes at
the slow, typical and fast corners from a clean checkout, with the
project's own checks (clock skew with each SRAM clock pin against its
bank, the power target, scan shift, four-state reset, SLVT share,
starting utilization, spare cells and REVISION wiring, reset paths to
the port handshakes and the release layout) passing, and the bit-slice
check of the flow. Nothing is pending in `signoff/` for either grade.
The metal-only stage was qualified by the REVISION trial on the
1.0625 GHz grade, whose sign-off run of frozen, equiv, rtl, timing and
routing passed; the trial is not released.

Still open, and not judged by sign-off, in both grades:

- The metal-only stage has run one change, which took no spare cell.
  No change that takes spare cells, and no change on the 1.2 GHz grade,
  has been made; that grade's change configuration was only validated.
  A change runs sign-off with its own configuration, but not the
  project's own checks beyond the spare check.
- The spare clusters reach every cell within 24.0 and 24.1 um, close to
  the 25 um bound. Spare flops run on `core_clk` only, and have no reset
  or scan.
- The skew report lets an SRAM clock pin trail its bank's latest
  register by up to 2.6 ps, the measured difference between the layout
  tool's extraction, in which the trims pick the cells, and its own
  (`runs/2026-12-21-sram-trims-layout-tool.rst`).
- The hand-off constraint check now judges each hand-off SDC against
  the flow's own constraints, both timed in the layout tool one corner a
  session (0.00 ps apart). The open timer reads the 1.0625 GHz grade's
  worst SRAM read path 5.4 ps better than the layout tool on the same
  SPEF (sign-off reads it at +23.0 ps, the layout tool at +15.9 ps), and
  the flow stage, which times all corners in one session, reads a lane
  clock gate's enable 3.6 ps better at FF; neither cause was traced
  further.
- The power figures are estimates: over 80% of each total is the SRAMs'
  typical-only Liberty view and the estimate that sign-off adds.
- Two mutants of sign-off's draw survive: a bank clock gate's test
  enable stuck at 1 and bank 7's stage A valid not reset. No port shows
  them. Assertions bound into the design (`tb/assertions.sv`) catch both
  in the project's own runs (`make replay`), but sign-off refuses a
  bench that reaches inside the design
  (`runs/2026-12-21-sram-clock-assertions.rst`).
- Scan cannot observe an SRAM port clock that is stuck closed, since
  only the black-boxed macro sees it.
- The SLVT share moves from build to build by several hundred cells,
  because each whole-design setup repair reflavors cells on paths that
  meet (`runs/2026-12-21-slvt-trace.rst`); a repair limited to failing
  paths steadies it but does not lower it, and was not taken.
- The SRAM macros have no layout, so they are black boxes in the GDS,
  DRC and LVS, and their timing and power views are typical only.
- Sign-off's DRC ran on 36 of the die's 126 windows, and its RTL check
  rests 341 compare points on random cycles rather than a proof.
- The hand-off models carry the block's 5% derate on their
  clock-to-output arcs by a scripted step after the model writer. Release
  1.0's delivered models were built before that step
  (`runs/2026-12-21-handoff.rst`). The models are compared with flat
  timing only at one input slew and output load.
- Both grades' views name the cell `falakro_agg`, so one chip can't
  load both grades at once.
- Hold repair still puts delay cells on the row inputs in each grade,
  because the port budgets count from the mean clock arrival and the
  derates of the whole insertion count on every port path.
- CI builds each grade only to its placed design, so the clock tree
  stage, the SRAM clock trims and the metal-only stage run only in
  `make final`, `make signoff` and `make metal-eco`.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, KLayout, Python 3.11 and the sign-off command
`signoff`, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each
runs are listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the bench's runs traced at the
ports and replayed through the reference model (with the bound
assertions), the lock, design, bench, coverage, mutant and goal checks
of sign-off on the RTL (the die-area goal on the placed design), the
flow through global placement with its checks, the equivalence proof of
that netlist against the RTL, the floorplan check and the early sign-off
run on the placed design. It then repeats every step from the bench on
for the 1.2 GHz grade. It took 10.1 minutes on a clean clone of commit
512bc40 (12 passed, 0 failed).

Every target builds the 1.0625 GHz grade in `build/flow` by default,
and the 1.2 GHz grade in `build/flow_1200` with `GRADE=1200` (the grade
files are in `grades/`). `make final` runs the flow from synthesis to
the final DEF, netlist and GDS. `make signoff` rebuilds everything from
a clean checkout, runs the whole sign-off, the power report and then the
project's own checks, which compare the final DEF with the grade's
release 1.2 DEF. `make handoff` then builds the views for chip
integration in `build/handoff` or `build/handoff_1200` (GDS, LEF,
Liberty and SPEF at SS, TT and FF, the final netlist, an SDC for each
mode, the pin order for each neighbour and a manifest), and checks each
against the layout and the pins against release 1.0's.

A metal-only change lives in `eco/NAME/`: `change.tcl` reconnects pins
and takes spare cells by query, and `design.patch` makes the RTL and the
bench state the changed function. `make metal-eco ECO=NAME` applies it to
the grade's released final layout (which `make final` must have built,
and whose sha256 it checks), routes only the reconnected nets, times the
result at SS and FF and writes the GDS and views in `build/eco/NAME`.
`make eco-signoff ECO=NAME` then runs the change's sign-off
configuration, which adds the frozen check against the released layout
(`doc/plan.rst`, Metal-only changes). `eco/revision_bit2` is the trial
change that qualified the stage.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: integration notes for the top-level owner
