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

The final layout of `falakro_agg` in release 2.5 (run release-2.5),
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
| 2.5 | all four, laid out again: the APB slave reads the core reset's view through a synchronizer, the SRAMs are timed with the kit's own ratios between the corners, and REVISION 0x0205 | 1d66ec7, `make signoff` and `make handoff`, with `GRADE=1200`, `BLOCK=falakro_agg_2k` or both | `runs/2026-12-23-release-2.5.rst` |
| 2.4 | all four, the layouts of 2.2 unchanged: the lanes' request rules proved and asserted in every bench run, the fairness harness assuming them as proved, shift-mode models, and the models compared at the scan, test and reset ports, with the reset arcs written from the netlist's own paths | b5fc12f, `make signoff` and `make handoff`, with `GRADE=1200`, `BLOCK=falakro_agg_2k` or both | `runs/2026-12-22-release-2.4.rst` |
| 2.3 | all four, the layouts of 2.2 unchanged: hand-off models compared across their tables, with each input port's wire change added to its setup and hold tables, the arbiters' fairness proof and the derivative's model replay in the project | 1292a40, `make signoff` and `make handoff`, with `GRADE=1200`, `BLOCK=falakro_agg_2k` or both | `runs/2026-12-22-release-2.3.rst` |
| 2.2 | all four, rebuilt on one flow: V4 blockages at every SRAM pin edge, the SRAM clock fit in one ECO pass, the scan chain order in the hand-off, and the bench's fairness and clock-gate rules; RTL and REVISION 0x0200 as in 2.0 | 7b97231, `make signoff` and `make handoff`, with `GRADE=1200`, `BLOCK=falakro_agg_2k` or both | `runs/2026-12-22-release-2.2.rst` |
| 2.1 | `falakro_agg_2k_1200`, the derivative at 1.2 GHz, beside release 2.0's three designs | f86b4b6, `make signoff` and `make handoff` with `BLOCK=falakro_agg_2k GRADE=1200` | `runs/2026-12-21-release-2.1.rst` |
| 2.0 | all three, the drain flags in RTL, GROUPS at 0x028, REVISION 0x0200 | 5518c37, `make signoff` and `make handoff`, with `GRADE=1200` or `BLOCK=falakro_agg_2k` | `runs/2026-12-21-release-2.0.rst` |
| 1.4 | both grades of the block, a metal-only change of 1.3: EMPTY and CAPPED, REVISION 0x0104 | d937031, `make release-1.4` | `runs/2026-12-21-release-1.4.rst` |
| 1.3 | 1.0625 GHz and 1.2 GHz | b5ee260 | `runs/2026-12-21-release-1.3.rst` |
| 1.2 | 1.0625 GHz and 1.2 GHz | aafa745 | `runs/2026-12-21-release-1.2.rst` |
| 1.1 | 1.2 GHz | e7b422e | `runs/2026-12-21-release-1.1.rst` |
| 1.0 | 1.0625 GHz | 97dbd38 | `runs/2026-12-21-release-1.0.rst` |

Each commit still builds its release: the release layout check holds
each design to the final DEF of its commit's release. Release 2.5
changes release 2.0's RTL (518103a) in the APB side's view of the core
reset and in REVISION, for a fault found by reading the released design
(design review K1). The RTL stays frozen, and a change to it needs a
reason from a report, a review or a failing test.

## Targets and results

Every figure comes from the run release-2.5: a clean checkout of
1d66ec7, whose `make signoff`, `make handoff`, `make port-report` and own
checks ran for each design from an empty build folder. The commits
after 1d66ec7 change only the documents, run records and pictures.
Figures that rest on the SRAMs' typical-only views are estimates. The
SRAMs are
timed with their late delays derated by 1.59, their setup checks by
2.01 and their early delays by 0.67, the kit's own ratios between the
corners (`constraints/derates.sdc`).

| Target | Required | `falakro_agg` | `falakro_agg_1200` | `falakro_agg_2k` | `falakro_agg_2k_1200` |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| Setup, core_clk at SS, routed, 3% uncertainty | slack not negative | 941 ps, +15.9 ps | 833 ps, +21.9 ps | 941 ps, +23.4 ps | 833 ps, +12.2 ps |
| Hold at FF, 8 ps uncertainty | slack not negative | +9.9 ps | +11.2 ps | +11.2 ps | +10.4 ps |
| Row inputs 425 ps, drain outputs 375 ps, APB 5 ns outside | met at SS and FF | met; EMPTY +329.2 ps, CAPPED +330.9 ps at SS | met; EMPTY +186.1 ps, CAPPED +209.1 ps at SS | met; EMPTY +302.8 ps, CAPPED +282.9 ps, bit 12 +245.9 ps at SS | met; EMPTY +180.9 ps, CAPPED +170.9 ps, bit 12 +163.5 ps at SS |
| Skew within core_clk, SRAM pins counted | 80 ps | 30.4 ps at SS, 21.4 at FF | 19.8 ps at SS, 15.9 at FF | 36.2 ps at SS, 20.4 at FF | 39.8 ps at SS, 27.5 at FF |
| Uniform throughput (bench; model in `runs/model_throughput.rst`) | 0.5 rows a lane a cycle | 0.5525 (model 0.550) | 0.5525 (model 0.550) | 0.6988 (model 0.702) | 0.6988 (model 0.702) |
| Hot-group throughput | 1 row a cycle | 1.000, and in each bank | 1.000, and in each bank | 1.000, and in each bank | 1.000, and in each bank |
| Starting utilization | 54% | 54.2% | 54.6% | 54.3% | 54.8% |
| SLVT share | at most 28% of cells | 6.55% | 7.28% | 5.80% | 12.28% |
| Static IR drop, 3 mW a macro, 3.4 mW at 1.2 GHz (estimate) | 2.5% per rail | 0.94% | 1.05% | 1.11% | 1.25% |
| Routed on M1 to M7, power on M8 and M9 | no violation | 0 | 0 | 0 | 0 |
| Bit slices | no displaced register | 0 of 1,896 | 0 of 1,896 | 0 of 2,808 | 0 of 2,808 |
| Spare cells | every cell within 25 um of a complete cluster | 23.9 um, 19 clusters | 23.8 um, 19 clusters | 24.3 um, 35 clusters | 24.3 um, 35 clusters |
| SRAM clock pins after the ECO, in one pass | inside their bank's window | 16 of 16 | 16 of 16 | 32 of 32 | 32 of 32 |
| Workload power (estimate) | at most 55.1 mW and 61.3 mW; reported for the derivative | 51.62 mW | 57.94 mW | 78.30 mW | 88.03 mW |
| Cells | at most 52,600 (block) and 74,000 (derivative) | 25,305 and 627 spares | 25,335 and 627 spares | 37,056 and 1,155 spares | 38,004 and 1,155 spares |
| Die area | 10,088.2 um2 (block), 16,796.2 um2 (derivative, fixed at RTL freeze) | 200.88 by 50.22 um | 200.88 by 50.22 um | 259.20 by 64.80 um | 259.20 by 64.80 um |
| Pins | LEF pins and pin order equal to release 1.0's (block) or 2.0's (derivative) | equal, flag arcs in every model | equal, flag arcs in every model | equal, flag and bit 12 arcs in every model | equal to `falakro_agg_2k`'s, flag and bit 12 arcs in every model |
| REVISION, GROUPS | 0x0205, 1,024 or 2,048 | bench and equivalence | bench and equivalence | bench and equivalence | bench and equivalence |
| Hand-off models against the flat design, at their tables' index points, functional and shift models, every port but the clocks | within 1 ps either way | -0.66 to +0.58 ps over 134 points | -0.70 to +0.10 ps over 142 points | -0.73 to +0.45 ps over 142 points | -0.80 to +0.48 ps over 134 points |
| Coverage and mutants (sign-off's draw) | 90% and 26 of 30, 14 of 20 | 100%, 28 of 30, 19 of 20 | 100%, 28 of 30, 19 of 20 | 100%, 28 of 30, 19 of 20 | 100%, 28 of 30, 19 of 20 |

## What is closed and what is open

Release 2.5 is signed off in all four designs: from one clean checkout,
each gave SIGNOFF PASS, in both modes at the slow, typical and fast
corners, with its final DEF equal to the release checksum, and its
hand-off passed all 12 checks, its LEF pins and pin-order files equal
to release 1.0's (block) or 2.0's (derivative)
(`runs/2026-12-23-release-2.5.rst`, figures from run release-2.5 of
commit 1d66ec7). The APB slave reads the core reset's view through a
two-flop synchronizer, so no `apb_clk` flop takes the reset's
asynchronous fall as data, and the bench holds every access that meets
a core reset to the interface document's table, edge by edge. The SRAMs
are timed with the kit's own ratios between the corners, and the
accumulate loop stays one cycle in every design. Each hand-off model,
functional or shift, stays within 1 ps of the flat design at the first,
middle and last index points of its tables, at every corner and every
port but the clocks, with no point excepted. The arbiters' fairness rule
is proved at 8 and 16 banks by `make fairness-proof`, whose harness
assumes of the lanes exactly what `make lane-proof` proves on `agg_lane`
at both sizes, and the bench's traced runs of both sizes replay through
the model in four states, all in CI. The project's bench runs of both
sizes (`make assertions`) also check the arbiters' fairness, the lanes'
request rules, the clock-gate rule and the APB slave's reset view, which
sign-off's bench may not bind into the design. Nothing is pending in
`signoff/`. Sign-off does not judge the following, which
the records detail:

- Power, IR drop and SRAM paths are estimates, the SRAM timing is its
  typical view scaled by the kit's flop, and the SRAMs are black
  boxes in the GDS, DRC and LVS. DRC covers a sample of windows, and
  the RTL check rests some hundred compare points on random cycles.
- Sign-off's mutant draw leaves three survivors in each design: a clock
  gate's test enable stuck at 1, which only the bench's bound gate rule
  sees and sign-off's bench cannot bind, EMPTY's reset value and a
  stage-valid reset inside the reset window, which no state that the
  specification defines shows (`runs/2026-12-22-bench-rules.rst`).
- The derivative's narrow channels get taps only at their end caps.
- The V4 blockages were routed at the one M5 track offset that the
  floorplan gives every macro. The SRAM clock fit holds in one pass
  only while the clock tree stage picks a gate family whose sizes can
  reach the window. The block's 1.2 GHz grade needs the plain sizes and
  the other designs the full range, and a change of synthesis that moved
  only the REVISION tie cells once left a pin 0.14 ps outside
  (`runs/2026-12-23-reset-view-and-sram-derate.rst`).
- A zero-delay simulation cannot show the torn read word that the
  unsynchronized reset view allowed, so the bench checks its cause, the
  view changing between clock edges. An access that waits after one core
  reset and meets a second, separate held reset in the one `apb_clk`
  edge between them was not simulated. The bench keeps every reset
  fall a `core_clk` period away from the `apb_clk` edges.
- The hand-off models are derated, and their input tables take the port
  wires' change with the input transition, by steps after the model
  writer, and their reset arcs are written from the netlist's own paths.
  They were compared at the index points of their tables, not between
  or beyond them. `scan_en` and `test_mode` are held constant in both
  modes, so no model times them and their budgets as data are not met
  by the block. The
  block's two grades share the cell name `falakro_agg`, and the
  derivative's two `falakro_agg_2k`.
- The lane proof takes the batch control with the lane under test but
  leaves the other lanes' inputs to it free, and the grant rule is
  proved on the crossbar with idle lane buses.
- The SLVT share moves by several points from build to build, hold
  repair puts delay cells on the row inputs, CI stops at placement, and
  the derivative's spare share (2.3%) leaves little room for growth.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with sby, Verilator, KLayout, Python 3.11 and the sign-off command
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
| `make ci` | Model tests, the bench's traced runs of both sizes replayed through the model, every bench run of both sizes with the bound assertions (`make assertions`), the proofs of the arbiters' fairness rule and of the lanes' request rules at 8 and 16 banks (`make fairness-proof`, `make lane-proof`), sign-off's lock, design, bench, coverage, mutant and goal checks on the RTL (die area on the placed design), the flow through global placement with its checks, the equivalence proof of that netlist, the floorplan check and early sign-off, then every step from the bench on for the block's 1.2 GHz grade and both grades of the derivative |
| `make final` | The flow from synthesis to the final DEF, netlist and GDS |
| `make signoff` | The design from a clean checkout, the sign-off command, the power report and the own checks, which compare the final DEF with the design's release checksum |
| `make handoff` | GDS, LEF, functional and shift Liberty and SPEF at SS, TT and FF, the final netlist, an SDC for each mode, the pin order for each neighbour, the scan chain order and a manifest in `build/handoff`, `build/handoff_1200`, `build/handoff_2k` or `build/handoff_2k_1200`, each checked against the layout, the models against the flat design at the index points of their tables, and the pins against release 1.0's (block) or 2.0's (derivative) |
| `make port-report` | Drain output slack by bit group and the clock arrival of the drain's output registers at SS and FF |
| `make worst-paths` | The ten worst setup endpoints at SS and hold endpoints at FF of the last sign-off run, grouped by unit, with the worst path of each |
| `make fairness-proof` | The proof of the arbiters' fairness rule at 8 and 16 banks; `make fairness-proof-broken` shows it failing on a copy whose pointer steps by one lane, and `make fairness-proof-granted` its grant rule failing on a copy that grants an idle lane |
| `make lane-proof` | The proof of the lanes' request rules on `agg_lane` at 8 and 16 banks; `make lane-proof-broken` and `make assertions-broken` show the proof and the bench failing on a copy that replaces a waiting head by the next queued row |
| `make reset-view-broken` | The core reset bench run on a copy of the RTL whose APB slave reads the core reset's view without its synchronizer, which must stop on the bench's reset view rule |
| `make check-handoff-liberty-bad` | The hand-off's model check on an SS model with one setup entry moved by 3 ps, which must fail at that point alone |
| `make metal-eco ECO=NAME` | A metal-only change in `eco/NAME/` on the design's released final layout (`doc/plan.rst`, Metal-only changes) |

The plan (`doc/plan.rst`) is the specification, `doc/interface.rst` gives
the ports, registers and ordering rules, `doc/design_review.rst` the
plan's review, `doc/integration.rst` the notes for the top-level owner,
and `runs/` the run records with the table of runs.
