# Falakro-AGG

Falakro-AGG is the dictionary-coded group-by aggregation slice of a
columnar analytics accelerator, a flat ASAP7 hard macro (`falakro_agg`).
It takes eight rows a beat from the column-scan block, forms each
selected row's group index from three dictionary codes, and adds the
row's 32-bit measure and a count into one of 1,024 groups held in eight
1R1W 128x64 SRAM banks. When a batch is closed, the drain streams and
clears every group on a 96-bit AXI4-Stream port, and from release 1.4
each beat also flags an empty group (EMPTY) and a batch cut at the row
cap (CAPPED). Registers sit on an APB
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
Release 1.4 reconnects 44 nets of this layout and leaves every cell in
place.

## Releases

| Release | Grades | Commit | Sign-off run |
|---|---|---|---|
| 1.4 | both, a metal-only change of 1.3: EMPTY and CAPPED flags on the drain stream, REVISION 0x0104 | d937031, `make release-1.4` | release-1.4, `runs/2026-12-21-release-1.4.rst` |
| 1.3 | 1.0625 GHz and 1.2 GHz | b5ee260 | release-1.3, `runs/2026-12-21-release-1.3.rst` |
| 1.2 | 1.0625 GHz and 1.2 GHz | aafa745 | release-1.2, `runs/2026-12-21-release-1.2.rst` |
| 1.1 | 1.2 GHz, `falakro_agg_1200`, core_clk 833 ps | e7b422e | release-1.1, `runs/2026-12-21-release-1.1.rst` |
| 1.0 | 1.0625 GHz, `falakro_agg`, core_clk 941 ps | 97dbd38 | release-1.0, `runs/2026-12-21-release-1.0.rst` |

Each commit still builds its release. Release 1.4 keeps every cell of
release 1.3 in its place and reconnects 44 nets in metal, using 16
spare cells (`runs/2026-12-21-drain-flags.rst`, picture in
`doc/drain_flags.png`). At its commit, `make signoff` still builds
release 1.3, and `make release-1.4` rebuilds release 1.3, holds it to its
checksum and applies the change. A change to the design needs a reason
from a report, a review or a failing test.

## Targets and results

The figures come from the working-tree runs drain-flags-1062 and
drain-flags-1200 on the changed layouts of release 1.4, which two
fresh clones rebuilt byte for byte with the same sign-off figures: of
6419ca7 (release-1.4, hand-off at d937031, which changes only the
hand-off's provenance check) and of d937031 itself
(release-1.4-repeat, with `make signoff` of release 1.3 as well). Figures that rest
on the SRAMs' typical-only views are estimates.

| Target | Required | 1.0625 GHz (drain-flags-1062) | 1.2 GHz (drain-flags-1200) |
|---|---|---|---|
| Power on the workload (estimate) | at most 55.1 mW and 61.3 mW | 51.88 mW (release 1.3: 51.88) | 57.83 mW (release 1.3: 57.83) |
| Setup, core_clk at SS, routed | period met, slack not negative | 941 ps, +22.9 ps (TT +213.3, FF +272.2) | 833 ps, +16.7 ps |
| Hold, routed | slack not negative | +9.4 ps at FF | +9.9 ps at FF |
| Drain outputs, 375 ps outside | slack not negative at SS and FF | EMPTY +141.5 ps, CAPPED +209.5 ps, count +214.0 ps at SS | EMPTY +46.0 ps, CAPPED +29.3 ps, count +63.0 ps at SS |
| EMPTY, CAPPED, REVISION | as the interface document gives them | bench, model and equivalence; REVISION 0x0104 | bench, model and equivalence; REVISION 0x0104 |
| Metal only | no cell added, removed, resized or moved; base layers, pins, pin order and outline of release 1.3 | 0, 0, 0, 0; sign-off's frozen check passed | 0, 0, 0, 0; sign-off's frozen check passed |
| Uniform throughput | 0.5 rows a lane a cycle (the model counts in cycles, so its figure holds for both grades, `runs/model_throughput.rst`) | 0.5525 (bench), 0.550 (model) | 0.5525 (bench), 0.550 (model) |
| Hot-group throughput | 1 row a cycle | 1.000 (bench and model) | 1.000 (bench and model) |
| Skew within core_clk, SRAM pins counted | 80 ps | 15.9 ps at SS, 11.8 ps at FF | 14.4 ps at SS, 10.1 ps at FF |
| SRAM clock pins against their bank's registers | none after the latest, none over 1 ps before the earliest, in the trims' own timer | 0 off | 0 off |
| Starting utilization | 54% | 54.2% | 54.4% |
| SLVT share | at most 28% of cells | 7.64% of design cells | 5.92% of design cells |
| Static IR drop | 2.5% per rail | 0.94% | 1.05% |
| Routed on M1 to M7, power on M8 and M9 | no violation | 0 router and DRC violations | 0 router and DRC violations |
| Bit slices | no displaced register | 0 of 1,896 moved | 0 of 1,896 moved |
| Spare cells | none that a change did not take moved, resized or rewired; the budget left reported | 16 taken from 3 clusters, 611 free; 920 cells beyond 25 um of a complete cluster (release 1.3: none) | 16 taken, 611 free; 972 cells beyond 25 um (release 1.3: none) |
| Die area | at most 10,088.2 um2 (200.88 um by 50.22 um) | 10,088.2 um2 | 10,088.2 um2 |
| Pins | LEF pins and pin-order files equal to release 1.0's, timing arcs at bits 10 and 11 | equal, arcs in every model (`make eco-handoff`, release-1.4) | equal, arcs in every model (release-1.4-1200) |
| Cells | about 26,300 planned from the count by unit at synthesis, which corrected the requirement's estimate of about 50,000 (`doc/plan.rst`, Sizes and margins), and at most 52,600 by the specification's limits, with spare cells counted apart | 25,187 design cells and 627 spare cells placed | 25,268 design cells and 627 spare cells placed |
| Coverage and mutants | | 100% of lines and branches, 29 of 30 mutants and 19 of 20 in control logic | 100% of lines and branches, 29 of 30 mutants and 19 of 20 in control logic |

## What is closed and what is open

Both grades of release 1.4 are signed off: each change configuration
gave SIGNOFF PASS with every check, in both modes at the slow, typical
and fast corners, and the power report, the skew report, every own
check and the hand-off passed, from a clean checkout. Nothing is pending
in `signoff/`. Sign-off does not judge the following, which the release
records detail:

- The change used the drain's, bank 4's and the crossbar's spare
  clusters, so 920 and 972 cells around the drain's output register and
  the crossbar's middle are now out of the 25 um reach, and those
  clusters hold no NAND2, NOR2 or AND2 (drain, bank 4). Spare flops have
  no reset or scan.
- At 1.2 GHz CAPPED keeps +29.3 ps and EMPTY +46.0 ps at SS, and the
  capped register drives its 60 um wire with 309 ps of slew against
  320 ps.
- Power, IR drop and SRAM paths are estimates, and the SRAMs are black
  boxes in the GDS, DRC and LVS.
- Two mutants survive sign-off's bench, caught only in `make replay`, and
  scan cannot see an SRAM port clock that is stuck closed.
- The open timer reads the SRAM clock pins up to 1.9 ps later and one
  SRAM read path 5.4 ps better than the layout tool, and neither cause
  was traced.
- DRC covers 36 of 126 windows, and the RTL check rests 339 and 230
  compare points on random cycles.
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
| `make ci` | Model tests, the bench's traced runs replayed through the model with the bound assertions, sign-off's lock, design, bench, coverage, mutant and goal checks on the RTL (die area on the placed design), the patched model tests and bench of release 1.4, the flow through global placement with its checks, the equivalence proof of that netlist, the floorplan check and early sign-off, then every step from the bench on for the 1.2 GHz grade |
| `make final` | The flow from synthesis to the final DEF, netlist and GDS of release 1.3 |
| `make signoff` | Release 1.3 from a clean checkout, the sign-off command, the power report (instance power by group and unit, failing above the grade's target) and the own checks, which compare the final DEF with the grade's release 1.3 DEF |
| `make release-1.4` | Release 1.4 from a clean checkout: release 1.3 rebuilt and held to its checksum, the drain flags applied in metal, the change's sign-off with every check, its power report, skew and own checks |
| `make handoff`, `make eco-handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, the final netlist, an SDC for each mode, the pin order for each neighbour and a manifest, for release 1.3 in `build/handoff` or for release 1.4 in `build/handoff_drain_flags` (`_1200` for the other grade), each checked against the layout and the pins against release 1.0's |
| `make metal-eco ECO=NAME` | The change in `eco/NAME/` (`change.tcl` reconnects pins and takes spare cells by query, `design.patch` states the new function in RTL, model and bench) on the grade's released final layout (built by `make final`, sha256 checked), with only the reconnected nets routed, timing at SS and FF, and GDS and views in `build/eco/NAME` |
| `make eco-signoff ECO=NAME` | The change's sign-off configuration, which adds the frozen check (`doc/plan.rst`, Metal-only changes) |

The plan (`doc/plan.rst`) is the specification, `doc/interface.rst` gives
the ports, registers and ordering rules, `doc/design_review.rst` the
plan's review, `doc/integration.rst` the notes for the top-level owner,
and `runs/` the run records with the table of runs.
