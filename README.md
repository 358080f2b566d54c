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

The routed strip, drawn by `make routed-image` (commit 86567c0) from the
final layout of release 1.0 (commit 97dbd38), which the 1.0625 GHz grade
rebuilds byte for byte. The wiring is dimmed. The eight SRAMs (green,
numbered by bank) stand on the south edge, the bit-slice register
columns are coloured by group, and the bands outside the die mark the
row pins on the north edge, the drain pins on the south edge and the
APB, clock, reset and scan pins on the west edge. The 1.2 GHz grade has
the same macros, pins and slice columns.

## Releases

| Release | Grade | Commit | Sign-off run |
|---|---|---|---|
| 1.1 | 1.2 GHz, `falakro_agg_1200`, core_clk 833 ps | e7b422e | release-1.1, `runs/2026-12-21-release-1.1.rst` |
| 1.0 | 1.0625 GHz, `falakro_agg`, core_clk 941 ps | 97dbd38 | release-1.0, `runs/2026-12-21-release-1.0.rst` |

Release 1.1 adds the 1.2 GHz grade and leaves the 1.0625 GHz grade as
it was released. A `make signoff GRADE=1200` from a fresh clone of
commit e7b422e, with an empty build folder and 8 threads, built the
grade from synthesis to GDS and gave SIGNOFF PASS, and the project's
own checks passed. `make handoff GRADE=1200` then built its views from
the same checkout and passed its checks, the comparison of its pins
with release 1.0's among them. In the same checkout `make signoff`
for the 1.0625 GHz grade rebuilt release 1.0's final DEF byte for byte
(`check-release-layout`) and gave SIGNOFF PASS with release 1.0's
figures. The integration notes for the top-level owner
are in `doc/integration.rst`. A change to the design needs a reason
from a report, a review or a failing test.

## Targets and results

Each figure names its run. release-1.0 is a `make signoff` from a clean
checkout of commit 97dbd38, and release-1.1 one of commit e7b422e with
`GRADE=1200`. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Required | 1.0625 GHz (release-1.0) | 1.2 GHz (release-1.1) |
|---|---|---|---|
| Setup, core_clk at SS, routed | period met, slack not negative | 941 ps, +25.0 ps (TT +189.5, FF +253.1) | 833 ps, +33.3 ps (TT +143.7, FF +198.1) |
| Hold, routed | slack not negative | +10.6 ps at FF (TT +20.0, SS +30.8) | +10.9 ps at FF (TT +18.7, SS +26.8) |
| Uniform throughput | 0.5 rows a lane a cycle | 0.5525 (bench), 0.550 (model) | 0.5525 (bench), 0.550 (model) |
| Hot-group throughput | 1 row a cycle | 1.000 (bench and model) | 1.000 (bench and model) |
| Skew within core_clk | 80 ps | 28.5 ps at SS, 17.4 ps at FF | 29.4 ps at SS, 20.7 ps at FF |
| Starting utilization | 54% | 54.1% | 54.3% |
| SLVT share | at most 28% of cells | 2.74% | 6.21% |
| Static IR drop | 2.5% per rail | 1.22% | 1.36% |
| Routed on M1 to M7, power on M8 and M9 | no violation | 0 router and DRC violations | 0 router and DRC violations |
| Bit slices | no displaced register | 0 of 1,896 moved | 0 of 1,896 moved |
| Die area | at most 10,088.2 um2 (200.88 um by 50.22 um) | 10,088.2 um2 | 10,088.2 um2 |
| Cells | planned about 26,300 | 20,599 synthesized, 24,777 placed | 20,694 synthesized, 25,204 placed |
| Power on the workload (estimate) | none given | 64.9 mW, 54.8 mW of it in the SRAMs | 72.1 mW, 61.0 mW of it in the SRAMs |

The model's throughput is the reference model's (`runs/model_throughput.rst`),
in rows a cycle, so it holds for both grades. The requirement's estimate
of about 50,000 cells was corrected by the count by unit at synthesis to
a planned size of about 26,300 placed cells (`doc/plan.rst`, Sizes and
margins). The specification's limits set 52,600 cells, twice that size.
Nothing was added or removed to move the count. The routed design has
fewer cells than planned since hold repair uses the kit's hold cells
(`runs/2026-12-21-hold-repair.rst`).

The 1.2 GHz grade needed no change of RTL. Synthesis at 833 ps builds
faster sums and products for the bank accumulate loop and the lane
index units, which failed by 83 ps on release 1.0's layout at that
period (`runs/2026-12-21-grade-1200.rst`). Coverage is 100% of lines and
branches in both grades, and the bench catches 28 of 30 mutants and 19
of 20 in control logic.

Runs and their records are in `runs/` (`runs/runs.csv` is the table of
runs, `runs/signoff.csv` the recorded sign-off figures of each grade).

## What is closed and what is open

The RTL is frozen at c8c259b and the outline at 200.88 um by 50.22 um.
Both grades are signed off: SIGNOFF PASS in both modes at the slow,
typical and fast corners from a clean checkout, with the project's own
checks (clock skew, scan shift, four-state reset, SLVT share, starting
utilization and reset paths to the port handshakes) passing, and the
bit-slice check of the flow. Nothing is pending in `signoff/` or
`tb/` for either grade.

Still open, and not judged by sign-off, in both grades:

- Three mutants of sign-off's draw survive: bank 2's clock gate test
  enable stuck at 1, bank 2's SRAM write clock inverted and bank 7's
  stage A valid not reset. No port shows them. Assertions bound into the
  design (`tb/assertions.sv`) catch all three in the project's own runs
  (`make replay`), but sign-off refuses a bench that reaches inside the
  design, so its count stays at 28 of 30 (`runs/2026-12-21-mutants.rst`).
- The SRAM macros have no layout, so they are black boxes in the GDS,
  DRC and LVS, and their timing and power views are typical only.
- Sign-off's DRC ran on 36 of the die's 126 windows, and its RTL check
  rests 339 of 16,855 compare points on random cycles rather than a
  proof.
- The hand-off models of release 1.1 carry the block's 5% derate on
  their clock-to-output arcs, by a scripted step after the model writer,
  which leaves it out. Release 1.0's delivered models were built before
  that step, so the chip must derate their clock-to-output arcs itself
  (`runs/2026-12-21-handoff.rst`). The models are compared with flat
  timing only at one input slew and output load.
- Both grades' views name the cell `falakro_agg`, so one chip can't
  load both grades at once.
- Hold repair still puts delay cells on the row inputs in each grade
  (about 1,175 in release 1.0), because the port budgets count from the
  mean clock arrival and the derates of the whole insertion count on
  every port path.
- CI builds the 1.2 GHz grade only to its placed design.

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
for the 1.2 GHz grade. It took 10.2 minutes on a clean clone of commit
67b4c82 (12 passed, 0 failed).

Every target builds the 1.0625 GHz grade in `build/flow` by default,
and the 1.2 GHz grade in `build/flow_1200` with `GRADE=1200` (the grade
files are in `grades/`). `make final` runs the flow from synthesis to
the final DEF, netlist and GDS. `make signoff` rebuilds everything from
a clean checkout, runs the whole sign-off and then the project's own
checks, and for the 1.0625 GHz grade also compares the final DEF with
release 1.0's. `make handoff` then builds the views for chip
integration in `build/handoff` or `build/handoff_1200` (GDS, LEF,
Liberty and SPEF at SS, TT and FF, the final netlist, an SDC for each
mode, the pin order for each neighbour and a manifest), and checks each
against the layout and the pins against release 1.0's.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: integration notes for the top-level owner
