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
the run port-gates-1062, which release 1.2's 1.0625 GHz grade rebuilds
byte for byte (picture committed in aafa745). The wiring is dimmed.
The eight SRAMs (green, numbered by bank) stand on the south edge, the
bit-slice register columns are coloured by group, and the bands outside
the die mark the row pins on the north edge, the drain pins on the south
edge and the APB, clock, reset and scan pins on the west edge. The
1.2 GHz grade has the same macros, pins and slice columns.

## Releases

| Release | Grades | Commit | Sign-off run |
|---|---|---|---|
| 1.2 | 1.0625 GHz and 1.2 GHz | aafa745 | release-1.2, `runs/2026-12-21-release-1.2.rst` |
| 1.1 | 1.2 GHz, `falakro_agg_1200`, core_clk 833 ps | e7b422e | release-1.1, `runs/2026-12-21-release-1.1.rst` |
| 1.0 | 1.0625 GHz, `falakro_agg`, core_clk 941 ps | 97dbd38 | release-1.0, `runs/2026-12-21-release-1.0.rst` |

Release 1.2 lowers the power on the sign-off workload in both grades and
keeps the outline, pins, power grid, port budgets, bench and throughput.
Each SRAM port now has a clock gate of its own, enabled by the port's
read or write enable, where both clock pins ran with the bank's gate
before (`doc/plan.rst`, Power). The RTL changed for this at commit
20f5ce8. Commits 97dbd38 and e7b422e still build releases 1.0 and 1.1.
In a fresh clone of commit aafa745, with an empty build folder and 8
threads, `make signoff` and `make signoff GRADE=1200` each built its
grade from synthesis to GDS, gave SIGNOFF PASS, rebuilt the grade's
final DEF of release 1.2 byte for byte and passed the project's own
checks, and `make handoff` passed its checks for both grades. The
integration notes for the top-level owner are in `doc/integration.rst`.
A change to the design needs a reason from a report, a review or a
failing test.

## Targets and results

Each figure names its run. release-1.2 is a `make signoff` of each grade
from a clean checkout of commit aafa745. release-1.0 and release-1.1 are
the runs of the earlier releases, given where a target compares with
them. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Required | 1.0625 GHz (release-1.2) | 1.2 GHz (release-1.2) |
|---|---|---|---|
| Power on the workload (estimate) | 15% below the last release: 55.1 mW and 61.3 mW | 51.66 mW, 20.3% below release-1.0's 64.85 mW | 57.78 mW, 19.9% below release-1.1's 72.09 mW |
| Of it, SRAMs (Liberty and sign-off's estimate) | | 16.64 + 24.00 mW (release-1.0: 29.79 + 24.00) | 18.29 + 27.20 mW (release-1.1: 32.73 + 27.20) |
| Setup, core_clk at SS, routed | period met, slack not negative | 941 ps, +26.3 ps (TT +187.7, FF +250.8) | 833 ps, +28.2 ps (TT +131.5, FF +185.3) |
| Hold, routed | slack not negative | +10.1 ps at FF (TT +15.9, SS +23.3) | +10.0 ps at FF (TT +16.2, SS +27.6) |
| Uniform throughput | 0.5 rows a lane a cycle | 0.5525 (bench), 0.550 (model) | 0.5525 (bench), 0.550 (model) |
| Hot-group throughput | 1 row a cycle | 1.000 (bench and model) | 1.000 (bench and model) |
| Skew within core_clk, SRAM pins counted | 80 ps | 25.6 ps at SS, 16.3 ps at FF | 20.1 ps at SS, 13.4 ps at FF |
| SRAM clock pins against their bank's registers | none after the latest, none over 1 ps before the earliest | 0 off, 3 early by 0.5 to 0.7 ps at FF | 0 off, 4 early by 0.2 to 0.9 ps |
| Starting utilization | 54% | 54.1% | 54.3% |
| SLVT share | at most 28% of cells | 6.03% | 10.86% |
| Static IR drop | 2.5% per rail | 0.94% | 1.05% |
| Routed on M1 to M7, power on M8 and M9 | no violation | 0 router and DRC violations | 0 router and DRC violations |
| Bit slices | no displaced register | 0 of 1,896 moved | 0 of 1,896 moved |
| Die area | at most 10,088.2 um2 (200.88 um by 50.22 um) | 10,088.2 um2 | 10,088.2 um2 |
| Pins | LEF pins and pin-order files equal to release 1.0's | equal (`make handoff`) | equal (`make handoff`) |
| Cells | planned about 26,300 | 20,583 synthesized, 24,800 placed | 20,665 synthesized, 24,881 placed |

The kit's SRAM view charges every clock edge in full, whatever the
enables. A compiled SRAM gates most of its internal clock with its
enables, so the saving in silicon would be smaller than these figures
show. The power report of `make signoff` (`scripts/power_by_unit.py`)
sums sign-off's instance power by group and unit and fails above the
grade's target. Register clock gates were weighed and not added
(`runs/2026-12-21-queue-gates-trial.rst`).

The model's throughput is the reference model's (`runs/model_throughput.rst`),
in rows a cycle, so it holds for both grades. The requirement's estimate
of about 50,000 cells was corrected by the count by unit at synthesis to
a planned size of about 26,300 placed cells (`doc/plan.rst`, Sizes and
margins). The specification's limits set 52,600 cells, twice that size.
Nothing was added or removed to move the count. The routed design has
fewer cells than planned since hold repair uses the kit's hold cells
(`runs/2026-12-21-hold-repair.rst`).

Coverage is 100% of lines and branches in both grades, and the bench
catches 29 of 30 mutants and 19 of 20 in control logic.

Runs and their records are in `runs/` (`runs/runs.csv` is the table of
runs, `runs/signoff.csv` the recorded sign-off figures of each grade).

## What is closed and what is open

Both grades of release 1.2 are signed off: SIGNOFF PASS in both modes at
the slow, typical and fast corners from a clean checkout, with the
project's own checks (clock skew with each SRAM clock pin against its
bank, the power target, scan shift, four-state reset, SLVT share,
starting utilization, reset paths to the port handshakes and the
release layout) passing, and the bit-slice check of the flow. Nothing is
pending in `signoff/` or `tb/` for either grade.

Still open, and not judged by sign-off, in both grades:

- The power figures are estimates: over 80% of each total is the SRAMs'
  typical-only Liberty view and the estimate that sign-off adds, and the
  silicon saving of the port gates would be smaller than the view shows.
- No SRAM clock pin is strictly inside its bank's register spread at
  both SS and FF in every bank: the gate-and-buffer branch runs 0.5 to
  1 ps faster at FF than the bank's gate-and-leaf-tree branch. The skew
  report allows a lead of 1 ps and no lag
  (`runs/2026-12-21-sram-port-gates.rst`).
- Two mutants of sign-off's draw survive: a bank clock gate's test
  enable stuck at 1 and bank 7's stage A valid not reset. No port shows
  them. Assertions bound into the design (`tb/assertions.sv`) catch both
  in the project's own runs (`make replay`), but sign-off refuses a
  bench that reaches inside the design
  (`runs/2026-12-21-sram-clock-assertions.rst`).
- Scan cannot observe an SRAM port clock that is stuck closed, since
  only the black-boxed macro sees it.
- The SLVT share rose from 2.74% to 6.03% at 1.0625 GHz and from 6.21%
  to 10.86% at 1.2 GHz, mostly in the lanes, and the cause was not
  traced. Leakage stayed at 1.05 mW.
- The SRAM macros have no layout, so they are black boxes in the GDS,
  DRC and LVS, and their timing and power views are typical only.
- Sign-off's DRC ran on 36 of the die's 126 windows, and its RTL check
  rests 341 and 344 compare points on random cycles rather than a proof.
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
  stage and the SRAM clock trims run only in `make final` and
  `make signoff`.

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
for the 1.2 GHz grade. It took 11.8 minutes on a clean clone of commit
b1f417c (12 passed, 0 failed).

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

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: integration notes for the top-level owner
