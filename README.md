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

The routed strip, drawn from the final layout of the first whole
sign-off run (RTL c8c259b). The eight SRAMs stand on the south edge, the
row pins run along the north edge, and the lanes, crossbar and bank
logic fill the channels between the macros.

## Targets and results

The figures come from the first whole sign-off run (record
`runs/2026-12-20-first-signoff.rst`, flow commit 324b77d, RTL c8c259b)
unless the row names another run. Figures that rest on the SRAMs'
typical-only timing view are estimates.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, core_clk at SS, routed | 941 ps, slack not negative | +20.8 ps | first-signoff | 324b77d |
| Hold at FF, routed | slack not negative | +12.3 ps | first-signoff | 324b77d |
| Uniform throughput | 0.5 rows a lane a cycle | 0.5525 (bench), 0.550 (model) | first-signoff, model_throughput | 324b77d, 0350f41 |
| Hot-group throughput | 1 row a cycle | 1.000 (bench and model) | first-signoff, model_throughput | 324b77d, 0350f41 |
| Skew within core_clk | 80 ps | 22.3 ps at SS, 17.2 ps at FF | first-signoff | 324b77d |
| Starting utilization | 54% | 54.0% | first-signoff | 324b77d |
| SLVT share | at most 28% of cells | 2.6% | first-signoff | 324b77d |
| Static IR drop | 2.5% per rail | 1.20% | first-signoff | 324b77d |
| Routed on M1 to M7, power on M8 and M9 | no violation | 0 router and DRC violations | first-signoff | 324b77d |
| Bit slices | no displaced register | 0 of 1,896 moved | first-signoff | 324b77d |
| Cells | about 50,000 | 20,599 synthesized, 26,693 routed | first-signoff | 324b77d |

Runs and their records are in `runs/` (`runs/runs.csv` is the table of
runs, `runs/signoff.csv` the recorded sign-off figures).

## What is closed and what is open

The RTL is frozen at c8c259b, with a die of 200.88 um by 50.22 um. The
whole sign-off has run on the routed design in both modes. It is not
signed off: see `signoff/pending` for each open item with its figure.

- The own four-state reset check fails on the routed netlist, because
  seven of the sixteen `scan_out` bits come from chain flops that no
  reset clears and stay unknown in functional mode. The RTL passes.
- Four mutants survive (27 of 30 and 19 of 20 are caught, above both
  bars): a clock gate's test enable stuck at 1, an SRAM write clock
  inverted, a bank's stage A left out of its busy flag, and a bank's
  stage A valid left unreset. No bench run has found an output that
  they change; the run record of the bench lists what was tried.
- The synthesized design has about 20,600 cells, well under the
  requirement's estimate of 50,000, with the lane count already at its
  largest value of 8. Nothing is added to reach a size.
- The SRAM macros have no layout, so they are black boxes in the GDS,
  DRC and LVS, and their timing views are typical only.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, KLayout, Python 3.11 and the sign-off command
`signoff`, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each
runs are listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the lock, design, bench, coverage,
mutant and goal checks of sign-off on the RTL, the flow through global
placement with its checks, the equivalence proof of that netlist
against the RTL, the floorplan check and the early sign-off run on the
placed design. It took under 6 minutes on a clean clone.

`make final` runs the flow from synthesis to the final DEF, netlist and
GDS. `make signoff` rebuilds everything from a clean checkout, runs the
whole sign-off and then the project's own checks (clock skew, scan
shift, four-state reset, SLVT share and starting utilization).

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: faults found in the plan and their fixes
