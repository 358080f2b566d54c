# Falakro-AGG

Falakro-AGG is the dictionary-coded group-by aggregation slice of a
columnar analytics accelerator, a flat ASAP7 hard macro (`falakro_agg`).
It takes eight rows a beat from the column-scan block, forms each
selected row's group index from three dictionary codes, and adds the
row's 32-bit measure and a count into one of 1,024 groups held in eight
1R1W 128x64 SRAM banks. When a batch is closed, the drain streams and
clears every group on a 96-bit AXI4-Stream port. Registers sit on an APB
port at 100 MHz. The two speed grades, 1.0625 GHz (941 ps) and 1.2 GHz
(833 ps), have the same RTL, outline, pins and power grid, so either
drops into the same place in the chip.

![Routed layout](doc/routed.png)

The final layout of run spares-1062 (release 1.3, 1.0625 GHz), drawn by
`make routed-image` with the wiring dimmed and committed in ad7452c. The
SRAMs (green, by bank) stand on the south edge, bit-slice columns are
coloured by group, the 19 spare clusters are blue and the REVISION tie
pairs dark magenta, at the west end. Bands outside the die mark the row pins
(north), drain pins (south) and APB, clock, reset and scan pins (west).
The 1.2 GHz grade has the same macros, pins, slices and clusters.

## Releases

| Release | Grades | Commit | Sign-off run |
|---|---|---|---|
| 1.3 | 1.0625 GHz and 1.2 GHz | b5ee260 | release-1.3, `runs/2026-12-21-release-1.3.rst` |
| 1.2 | 1.0625 GHz and 1.2 GHz | aafa745 | release-1.2, `runs/2026-12-21-release-1.2.rst` |
| 1.1 | 1.2 GHz, `falakro_agg_1200`, core_clk 833 ps | e7b422e | release-1.1, `runs/2026-12-21-release-1.1.rst` |
| 1.0 | 1.0625 GHz, `falakro_agg`, core_clk 941 ps | 97dbd38 | release-1.0, `runs/2026-12-21-release-1.0.rst` |

Each commit still builds its release. Release 1.3 added spare cells, a
REVISION register that metal sets and a metal-only ECO stage to both
grades. A change to the design needs a reason from a report, a review or
a failing test.

## Targets and results

The figures come from the working-tree sign-off runs spares-1062 and
spares-1200. Release 1.3 (commit b5ee260) rebuilds their final layouts
byte for byte, and its clean-checkout run release-1.3 gave the same
sign-off figures.
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Required | 1.0625 GHz (spares-1062) | 1.2 GHz (spares-1200) |
|---|---|---|---|
| Power on the workload (estimate) | at most 55.1 mW and 61.3 mW | 51.88 mW (release-1.2: 51.66) | 57.83 mW (release-1.2: 57.78) |
| Setup, core_clk at SS, routed | period met, slack not negative | 941 ps, +23.0 ps (TT +213.3, FF +272.0) | 833 ps, +16.4 ps (TT +135.4, FF +189.6) |
| Hold, routed | slack not negative | +9.4 ps at FF (TT +16.7, SS +23.8) | +9.9 ps at FF (TT +15.4, SS +23.9) |
| Uniform throughput | 0.5 rows a lane a cycle (the model counts in cycles, so its figure holds for both grades, `runs/model_throughput.rst`) | 0.5525 (bench), 0.550 (model) | 0.5525 (bench), 0.550 (model) |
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
| Cells | about 26,300 planned from the count by unit at synthesis, which corrected the requirement's estimate of about 50,000 (`doc/plan.rst`, Sizes and margins), and at most 52,600 by the specification's limits, twice that, with no cell added or removed to move the count and spare cells counted apart | 20,679 synthesized; 25,187 design cells and 627 spare cells placed | 20,791 synthesized; 25,268 design cells and 627 spare cells placed |
| Coverage and mutants | | 100% of lines and branches, 29 of 30 mutants and 19 of 20 in control logic | 100% of lines and branches, 29 of 30 mutants and 19 of 20 in control logic |

## What is closed and what is open

Both grades of release 1.3 are signed off. From a clean checkout they
gave SIGNOFF PASS in both modes at the slow, typical and fast corners and
passed the bit-slice check and the project's own checks, and nothing is
pending in `signoff/`. The REVISION trial qualified the metal-only stage
on the 1.0625 GHz grade and is not released. Sign-off does not judge the
following, which the release 1.3 record details:

- No metal-only change has yet taken a spare cell or run at 1.2 GHz. The
  spare clusters reach within 1 um of their 25 um bound, and spare flops
  have no reset or scan.
- Power, IR drop and SRAM paths are estimates, and the SRAMs are black
  boxes in the GDS, DRC and LVS.
- Two mutants survive sign-off's bench, caught only in `make replay`, and
  scan cannot see an SRAM port clock that is stuck closed.
- The open timer and the layout tool differ by up to 2.6 ps at SRAM clock
  pins and by 5.4 ps on one SRAM read path, and neither cause was traced.
- DRC covers 36 of 126 windows, and the RTL check rests 341 compare
  points on random cycles.
- The hand-off models are derated by a step after the model writer and
  compared at one slew and load, and both grades' views name the cell
  `falakro_agg`.
- The SLVT share moves by several hundred cells from build to build, hold
  repair puts delay cells on the row inputs, and CI stops at placement.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, KLayout, Python 3.11 and the sign-off command
`signoff`. Only a run that ends in SIGNOFF PASS counts as signed off.
`tools/README.rst` lists the synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs. The test
command is `make ci`, which CI runs through `.ci/run`. Every target
builds the 1.0625 GHz grade in `build/flow`, or with `GRADE=1200` the
1.2 GHz grade in `build/flow_1200` (see `grades/`).

| Command | What it does |
|---|---|
| `make ci` | Model tests, the bench's traced runs replayed through the model with the bound assertions, sign-off's lock, design, bench, coverage, mutant and goal checks on the RTL (die area on the placed design), the flow through global placement with its checks, the equivalence proof of that netlist, the floorplan check and early sign-off, then every step from the bench on for the 1.2 GHz grade |
| `make final` | The flow from synthesis to the final DEF, netlist and GDS |
| `make signoff` | A rebuild from a clean checkout, the sign-off command, the power report (instance power by group and unit, failing above the grade's target) and the own checks, which compare the final DEF with the grade's release 1.3 DEF |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, the final netlist, an SDC for each mode, the pin order for each neighbour and a manifest in `build/handoff` or `build/handoff_1200`, each checked against the layout and the pins against release 1.0's |
| `make metal-eco ECO=NAME` | The change in `eco/NAME/` (`change.tcl` reconnects pins and takes spare cells by query, `design.patch` states the new function in RTL and bench) on the grade's released final layout (built by `make final`, sha256 checked), with only the reconnected nets routed, timing at SS and FF, and GDS and views in `build/eco/NAME` |
| `make eco-signoff ECO=NAME` | The change's sign-off configuration, which adds the frozen check (`doc/plan.rst`, Metal-only changes) |

The plan (`doc/plan.rst`) is the specification, `doc/interface.rst` gives
the ports, registers and ordering rules, `doc/design_review.rst` the
plan's review, `doc/integration.rst` the notes for the top-level owner,
and `runs/` the run records with the table of runs.
