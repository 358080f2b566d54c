# Falakro-AGG

Falakro-AGG is the dictionary-coded group-by aggregation slice of a
columnar analytics accelerator. It takes eight rows a beat from the
column-scan block, forms each selected row's group index from three
dictionary codes, and adds the row's 32-bit measure and a count into one
of 1,024 groups held in eight 1R1W 128x64 SRAM banks. When a batch is
closed, the drain streams and clears every group on a 96-bit AXI4-Stream
port. It is a flat ASAP7 hard macro, `falakro_agg`, at 1.0625 GHz
(941 ps), with an APB register port on a 100 MHz clock.

![Placed layout](doc/placed.png)

The placed strip (figure from `make place image` at commit 12140d0):
the eight SRAMs stand on the south edge, the row pins run along the
north edge, and the lanes, crossbar and bank logic fill the channels.

## Targets and results

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Clock, core_clk at SS | 941 ps | +35.7 ps setup slack after placement, ideal clocks | second-placement | f65b1f4 |
| Hold at FF | met | not yet measured (no clock tree) | | |
| Uniform throughput | 0.5 rows a lane a cycle | 0.550 in the reference model | model_throughput | 0350f41 |
| Hot-group throughput | 1 row a cycle | 1.000 in the reference model | model_throughput | 0350f41 |
| Cells | about 50,000 | 20,545 synthesized, 22,343 placed | second-placement | f65b1f4 |
| Starting utilization | 54% | 54.1% | first-placement | 9fbd5d8 |
| SLVT share | at most 28% | 8.9% after placement | second-placement | f65b1f4 |
| Skew within core_clk | 80 ps | not yet measured | | |
| Static IR drop | 2.5% per rail | not yet measured | | |
| Routed on M1 to M7 | no violation | not yet routed | | |

Runs and their records are in `runs/` (`runs/runs.csv` is the table).

## What is closed and what is open

Closed: the specification and review table, the reference model, the
RTL at full size with eight lanes, the constraints for both modes, and
the flow through placement with repair on the designed floorplan, with
its CI checks.

Open: the clock trees, routing, GDS and the whole sign-off run. The
design is not signed off. The synthesized design has about 20,500
cells, well under the requirement's estimate of 50,000, with the lane
count already at its largest value of 8. Nothing is added to reach a
size.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, KLayout, Python 3.11 and the sign-off command
`signoff`, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each
runs are listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the lock, design and bench checks
of sign-off on the RTL, the flow through global placement with its
checks, the equivalence proof of that netlist against the RTL, the
floorplan check and the early sign-off run on the placed design.

`make place` runs the flow from synthesis to placement with repair, and
`make image` draws the placed layout.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: faults found in the plan and their fixes
