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

The routed strip, drawn from the final layout of the run that signed
off (commit 12c22e1, RTL c8c259b). The eight SRAMs stand on the south
edge, the row pins run along the north edge, and the lanes, crossbar
and bank logic fill the channels between the macros.

## Targets and results

The figures come from the whole sign-off run of commit 12c22e1 (record
`runs/2026-12-20-signoff-pass.rst`, RTL c8c259b) unless the row names
another run. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, core_clk at SS, routed | 941 ps, slack not negative | +26.5 ps | signoff-pass | 12c22e1 |
| Hold at FF, routed | slack not negative | +10.1 ps | signoff-pass | 12c22e1 |
| Uniform throughput | 0.5 rows a lane a cycle | 0.5525 (bench), 0.550 (model) | signoff-pass, model_throughput | 12c22e1, 0350f41 |
| Hot-group throughput | 1 row a cycle | 1.000 (bench and model) | signoff-pass, model_throughput | 12c22e1, 0350f41 |
| Skew within core_clk | 80 ps | 28.3 ps at SS, 18.1 ps at FF | signoff-pass | 12c22e1 |
| Starting utilization | 54% | 54.1% | signoff-pass | 12c22e1 |
| SLVT share | at most 28% of cells | 2.9% | signoff-pass | 12c22e1 |
| Static IR drop | 2.5% per rail | 1.22% | signoff-pass | 12c22e1 |
| Routed on M1 to M7, power on M8 and M9 | no violation | 0 router and DRC violations | signoff-pass | 12c22e1 |
| Bit slices | no displaced register | 0 of 1,896 moved | signoff-pass | 12c22e1 |
| Cells | planned about 26,300, at most 52,600 | 20,599 synthesized, 26,294 routed | signoff-pass | 12c22e1 |
| Die area | at most 10,088.2 um2 (200.88 um by 50.22 um) | 10,088.2 um2 | signoff-pass | 12c22e1 |

Runs and their records are in `runs/` (`runs/runs.csv` is the table of
runs, `runs/signoff.csv` the recorded sign-off figures).

## What is closed and what is open

The RTL is frozen at c8c259b, with a die of 200.88 um by 50.22 um. The
whole sign-off of commit 12c22e1 gave SIGNOFF PASS in both modes at the
slow, typical and fast corners, and the project's own checks (clock
skew, scan shift, four-state reset, SLVT share, starting utilization and
reset paths to the port handshakes) all passed. Nothing is pending.

Still open, and not judged by any check:

- Four mutants survive (27 of 30 and 19 of 20 are caught, above both
  bars). No bench run has found an output that they change
  (`runs/2026-12-20-mutants.rst`).
- The requirement's estimate of about 50,000 cells was corrected by the
  count by unit at synthesis to a planned size of about 26,300 placed
  cells (`doc/plan.rst`, Sizes and margins). Nothing was added or removed to move the
  count.
- The SRAM macros have no layout, so they are black boxes in the GDS,
  DRC and LVS, and their timing and power views are typical only.
- The hand-off views are the GDS, LEF, final netlist, constraints,
  Liberty and SPEF at SS and FF, and the pin order by edge for the two
  neighbours (`make pin-order`). A typical-corner timing view is not
  built yet.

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
shift, four-state reset, SLVT share, starting utilization and reset
paths to the port handshakes).

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: faults found in the plan and their fixes
