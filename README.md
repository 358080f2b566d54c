# Falakro-AGG

Falakro-AGG is the dictionary-coded group-by aggregation slice of a
columnar analytics accelerator. It takes eight rows a beat from the
column-scan block, forms each selected row's group index from three
dictionary codes, and adds the row's 32-bit measure and a count into one
of 1,024 groups held in eight 1R1W 128x64 SRAM banks. When a batch is
closed, the drain streams and clears every group on a 96-bit AXI4-Stream
port. It is a flat ASAP7 hard macro, `falakro_agg`, at 1.0625 GHz
(941 ps), with an APB register port on a 100 MHz clock.

![Routed layout](doc/routed.png)

The routed strip, drawn from the final layout of release 1.0 (commit
97dbd38, tag `v1.0`, RTL c8c259b). The eight SRAMs stand on the south
edge, the row pins run along the north edge, and the lanes, crossbar
and bank logic fill the channels between the macros.

## Release 1.0

Release 1.0 is commit 97dbd38, tagged `v1.0`. A `make signoff` from a
fresh clone of that commit, with an empty build folder and 8 threads,
built the design from synthesis to GDS and gave SIGNOFF PASS with 29
checks, and the project's own checks all passed (run release-1.0,
`runs/2026-12-21-release-1.0.rst`). `make handoff` then built the views
for chip integration from the same checkout and passed its own checks.
The integration notes for the top-level owner are in
`doc/integration.rst`. From this release on, a change to the design
needs a reason from a report, a review or a failing test.

## Targets and results

The figures come from the run release-1.0 (commit 97dbd38) unless the
row names another run. Figures that rest on the SRAMs' typical-only
views are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, core_clk at SS, routed | 941 ps, slack not negative | +25.0 ps (TT +189.5, FF +253.1) | release-1.0 |
| Hold, routed | slack not negative | +10.6 ps at FF (TT +20.0, SS +30.8) | release-1.0 |
| Uniform throughput | 0.5 rows a lane a cycle | 0.5525 (bench), 0.550 (model) | release-1.0, model_throughput |
| Hot-group throughput | 1 row a cycle | 1.000 (bench and model) | release-1.0, model_throughput |
| Skew within core_clk | 80 ps | 28.5 ps at SS, 17.4 ps at FF | release-1.0 |
| Starting utilization | 54% | 54.1% | release-1.0 |
| SLVT share | at most 28% of cells | 2.74% | release-1.0 |
| Static IR drop | 2.5% per rail | 1.22% | release-1.0 |
| Routed on M1 to M7, power on M8 and M9 | no violation | 0 router and DRC violations | release-1.0 |
| Bit slices | no displaced register | 0 of 1,896 moved | release-1.0 |
| Die area | at most 10,088.2 um2 (200.88 um by 50.22 um) | 10,088.2 um2 | release-1.0 |
| Cells | planned about 26,300 | 20,599 synthesized, 24,777 placed | release-1.0 |

The requirement's estimate of about 50,000 cells was corrected by the
count by unit at synthesis to a planned size of about 26,300 placed
cells (`doc/plan.rst`, Sizes and margins). The specification's limits
set 52,600 cells, twice that size. Nothing was added or removed to move
the count. The routed design has fewer cells than planned since hold
repair uses the kit's hold cells (`runs/2026-12-21-hold-repair.rst`).

Power on the workload is 64.9 mW, of which 54.8 mW is the eight SRAMs,
an estimate from their typical-only views. Coverage is 100%
of lines and branches, and the bench catches 28 of 30 mutants and 19 of
20 in control logic.

Runs and their records are in `runs/` (`runs/runs.csv` is the table of
runs, `runs/signoff.csv` the recorded sign-off figures).

## What is closed and what is open

The RTL is frozen at c8c259b and the outline at 200.88 um by 50.22 um.
Release 1.0 is signed off: SIGNOFF PASS in both modes at the slow,
typical and fast corners from a clean checkout, with the project's own
checks (clock skew, scan shift, four-state reset, SLVT share, starting
utilization and reset paths to the port handshakes) passing. Nothing is
pending in `signoff/`.

Still open, and not judged by sign-off:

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
- The hand-off timing models carry the 5% derate in their setup and
  hold checks but not in their clock-to-output delays, so the chip must
  derate them as it does any cell (`runs/2026-12-21-handoff.rst`).
- The row inputs still take about 1,175 hold cells, because the port
  budgets count from the mean clock arrival and the derates of the whole
  insertion count on every port path.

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
run on the placed design. It took about 6 minutes on a clean clone of
commit 97dbd38 (7 passed, 0 failed).

`make final` runs the flow from synthesis to the final DEF, netlist and
GDS. `make signoff` rebuilds everything from a clean checkout, runs the
whole sign-off and then the project's own checks (clock skew, scan
shift, four-state reset, SLVT share, starting utilization and reset
paths to the port handshakes). `make handoff` then builds the views for
chip integration in `build/handoff` (GDS, LEF, Liberty and SPEF at SS,
TT and FF, the final netlist, an SDC for each mode, the pin order for
each neighbour and a manifest), and checks each against the layout.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: integration notes for the top-level owner
