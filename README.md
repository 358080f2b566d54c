# Falakro-AGG

Falakro-AGG is the dictionary-coded group-by aggregation slice of a
columnar analytics accelerator, a flat ASAP7 hard macro. It takes eight
rows a beat from the column-scan block, forms each selected row's group
index from three dictionary codes, and adds the row's 32-bit measure
and a count into one group held in 1R1W 128x64 SRAM banks. When a batch
is closed, the drain streams and clears every group on a 96-bit
AXI4-Stream port, flagging an empty group (EMPTY) and a batch cut at the
row cap (CAPPED). Registers sit on an APB port at 100 MHz. One RTL gives
four designs:

- `falakro_agg`, 1,024 groups in eight banks, at 1.0625 GHz (941 ps),
- `falakro_agg_1200`, the same block at 1.2 GHz (833 ps), with the same
  outline, pins and power grid, so either grade drops into the same place,
- `falakro_agg_2k`, a derivative with 2,048 groups in sixteen banks on
  an outline of its own, at 1.0625 GHz,
- `falakro_agg_2k_1200`, the derivative at 1.2 GHz, with its outline,
  pins, power grid and cell name.

![Routed layout](doc/routed.png)

The final layout of `falakro_agg` in release 2.0 (run rebuild-1062),
drawn by `make routed-image` with the wiring dimmed. The SRAMs (green,
by bank) stand on the south edge, bit-slice columns are coloured by
group, the 19 spare clusters are blue and the REVISION tie pairs dark
magenta, at the west end. Bands outside the die mark the row pins
(north), drain pins (south) and APB, clock, reset and scan pins (west).
The derivative's placed pictures are `doc/placed_2k.png` (1.0625 GHz)
and `doc/placed_2k_1200.png` (1.2 GHz).

## Releases

| Release | Designs | Commit and command | Record |
|---|---|---|---|
| 2.1 | `falakro_agg_2k_1200`, the derivative at 1.2 GHz, beside release 2.0's three designs | f86b4b6, `make signoff` and `make handoff` with `BLOCK=falakro_agg_2k GRADE=1200` | `runs/2026-12-21-release-2.1.rst` |
| 2.0 | all three, the drain flags in RTL, GROUPS at 0x028, REVISION 0x0200 | 5518c37, `make signoff` and `make handoff`, with `GRADE=1200` or `BLOCK=falakro_agg_2k` | `runs/2026-12-21-release-2.0.rst` |
| 1.4 | both grades of the block, a metal-only change of 1.3: EMPTY and CAPPED, REVISION 0x0104 | d937031, `make release-1.4` | `runs/2026-12-21-release-1.4.rst` |
| 1.3 | 1.0625 GHz and 1.2 GHz | b5ee260 | `runs/2026-12-21-release-1.3.rst` |
| 1.2 | 1.0625 GHz and 1.2 GHz | aafa745 | `runs/2026-12-21-release-1.2.rst` |
| 1.1 | 1.2 GHz | e7b422e | `runs/2026-12-21-release-1.1.rst` |
| 1.0 | 1.0625 GHz | 97dbd38 | `runs/2026-12-21-release-1.0.rst` |

Each commit still builds its release. Release 2.0's RTL is frozen at
518103a for all four designs, and a change to it needs a reason from a
report, a review or a failing test.

## Targets and results

The figures of the first three designs come from the working-tree runs
rebuild-1062 and rebuild-1200 (commit c14dd61) and signoff-2k (commit
993e803) of release 2.0, and those of `falakro_agg_2k_1200` from the
run release-2.1 (a clean checkout of f86b4b6). The release
checksums hold each final layout. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Required | `falakro_agg` | `falakro_agg_1200` | `falakro_agg_2k` | `falakro_agg_2k_1200` |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| Setup, core_clk at SS, routed, 3% uncertainty | slack not negative | 941 ps, +15.6 ps | 833 ps, +16.7 ps | 941 ps, +20.7 ps | 833 ps, +23.6 ps |
| Hold at FF, 8 ps uncertainty | slack not negative | +9.8 ps | +10.4 ps | +11.3 ps | +9.6 ps |
| Row inputs 425 ps, drain outputs 375 ps, APB 5 ns outside | met at SS and FF | met; EMPTY +285.5 ps, CAPPED +285.3 ps at SS | met; EMPTY +167.4 ps, CAPPED +161.4 ps at SS | met; EMPTY +311.9 ps, CAPPED +305.9 ps, bit 12 +261.2 ps at SS | met; EMPTY +186.1 ps, CAPPED +193.7 ps, bit 12 +161.8 ps at SS |
| Skew within core_clk, SRAM pins counted | 80 ps | 19.8 ps at SS, 13.4 at FF | 20.5 ps at SS, 15.6 at FF | 34.4 ps at SS, 23.5 at FF | 38.7 ps at SS, 24.6 at FF |
| Uniform throughput (bench; model in `runs/model_throughput.rst`) | 0.5 rows a lane a cycle | 0.5525 (model 0.550) | 0.5525 (model 0.550) | 0.6988 (model 0.702) | 0.6988 (model 0.702) |
| Hot-group throughput | 1 row a cycle | 1.000 | 1.000 | 1.000 | 1.000 |
| Starting utilization | 54% | 54.2% | 54.4% | 54.2% | 54.4% |
| SLVT share | at most 28% of cells | 5.15% | 8.87% | 5.66% | 9.65% |
| Static IR drop, 3 mW a macro, 3.4 mW at 1.2 GHz (estimate) | 2.5% per rail | 0.94% | 1.05% | 1.11% | 1.25% |
| Routed on M1 to M7, power on M8 and M9 | no violation | 0 | 0 | 0 | 0 |
| Bit slices | no displaced register | 0 of 1,896 | 0 of 1,896 | 0 of 2,808 | 0 of 2,808 |
| Spare cells | every cell within 25 um of a complete cluster | 23.9 um, 19 clusters | 24.0 um, 19 clusters | 24.3 um, 35 clusters | 24.3 um, 35 clusters |
| Workload power (estimate) | at most 55.1 mW and 61.3 mW; reported for the derivative | 51.86 mW | 57.82 mW | 78.4 mW | 87.9 mW |
| Cells | at most 52,600 (block) and 74,000 (derivative) | 25,128 and 627 spares | 24,805 and 627 spares | 36,942 and 1,155 spares | 37,314 and 1,155 spares |
| Die area | 10,088.2 um2 (block), 16,796.2 um2 (derivative, fixed at RTL freeze) | 200.88 by 50.22 um | 200.88 by 50.22 um | 259.20 by 64.80 um | 259.20 by 64.80 um |
| Pins | LEF pins and pin order equal to release 1.0's (block) or 2.0's (derivative) | equal, flag arcs in every model | equal, flag arcs in every model | 868 pins, flag and bit 12 arcs in every model | equal to `falakro_agg_2k`'s, flag and bit 12 arcs in every model |
| REVISION, GROUPS | 0x0200, 1,024 or 2,048 | bench and equivalence | bench and equivalence | bench and equivalence | bench and equivalence |
| Coverage and mutants | 90% and 26 of 30, 14 of 20 | 100%, 28 of 30, 19 of 20 | 100%, 28 of 30, 19 of 20 | 100%, 28 of 30, 18 of 20 | 100%, 28 of 30, 18 of 20 |

## What is closed and what is open

Release 2.0 is signed off in its three designs: from a clean checkout
of 5518c37, each gave SIGNOFF PASS with every check, in both modes at
the slow, typical and fast corners, rebuilt the release's final DEF
byte for byte, and passed the power report, the skew report, every own
check and the hand-off (`runs/2026-12-21-release-2.0.rst`). Release 2.1
adds `falakro_agg_2k_1200`, signed off the same way from a clean
checkout of f86b4b6, with no change of RTL, while the three designs of
release 2.0 still rebuild their final DEFs byte for byte
(`runs/2026-12-21-release-2.1.rst`). Nothing is pending in `signoff/`.
Sign-off does not judge the following, which the records detail:

- Power, IR drop and SRAM paths are estimates, and the SRAMs are black
  boxes in the GDS, DRC and LVS. DRC covers a sample of windows, and
  the RTL check rests some hundred compare points on random cycles.
- Surviving mutants are listed in the bench's record: clock-gate
  enables, EMPTY's reset value, stage-valid resets inside the reset
  window and the crossbar's round-robin order, which the interface
  leaves free. Another draw (seed 3) gave 25 of 30 on the block.
- The derivative's narrow channels get taps only at their end caps.
  The router can short an SRAM pin to the macro's supply stripe through
  a via inside the pin edge. The derivative's 1.2 GHz grade routes with
  V4 blockages against it. The released layouts of the other three
  designs were routed without them and passed sign-off's DRC, but a
  rebuild of them with other wires could meet the fault again.
- The ECO stage reaches an SRAM clock fit on the 1.2 GHz derivative in
  up to three rounds by trying again, and a later build could leave a
  pin outside its bank's registers.
- The hand-off models are derated by a step after the model writer and
  compared at one slew and load. The block's two grades share the cell
  name `falakro_agg`, and the derivative's two `falakro_agg_2k`.
- The SLVT share moves by several points from build to build, hold
  repair puts delay cells on the row inputs, CI stops at placement, and
  the derivative's spare share (2.3%) leaves little room for growth.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, KLayout, Python 3.11 and the sign-off command
`signoff`. Only a run that ends in SIGNOFF PASS counts as signed off.
`tools/README.rst` lists the synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs. The test
command is `make ci`, which CI runs through `.ci/run`. Every target
builds `falakro_agg` at 1.0625 GHz in `build/flow`, with `GRADE=1200`
the 1.2 GHz grade in `build/flow_1200`, with `BLOCK=falakro_agg_2k`
the derivative in `build/flow_2k`, and with `BLOCK=falakro_agg_2k
GRADE=1200` the derivative's 1.2 GHz grade in `build/flow_2k_1200` (see
`grades/`).

| Command | What it does |
|---|---|
| `make ci` | Model tests, the bench's traced runs replayed through the model, every bench run of both sizes with the bound assertions (`make assertions`), sign-off's lock, design, bench, coverage, mutant and goal checks on the RTL (die area on the placed design), the flow through global placement with its checks, the equivalence proof of that netlist, the floorplan check and early sign-off, then every step from the bench on for the block's 1.2 GHz grade and both grades of the derivative |
| `make final` | The flow from synthesis to the final DEF, netlist and GDS |
| `make signoff` | The design from a clean checkout, the sign-off command, the power report and the own checks, which compare the final DEF with the design's release checksum |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, the final netlist, an SDC for each mode, the pin order for each neighbour and a manifest in `build/handoff`, `build/handoff_1200`, `build/handoff_2k` or `build/handoff_2k_1200`, each checked against the layout, and the pins against release 1.0's (block) or 2.0's (derivative) |
| `make port-report` | Drain output slack by bit group and the clock arrival of the drain's output registers at SS and FF |
| `make metal-eco ECO=NAME` | A metal-only change in `eco/NAME/` on the design's released final layout (`doc/plan.rst`, Metal-only changes) |

The plan (`doc/plan.rst`) is the specification, `doc/interface.rst` gives
the ports, registers and ordering rules, `doc/design_review.rst` the
plan's review, `doc/integration.rst` the notes for the top-level owner,
and `runs/` the run records with the table of runs.
