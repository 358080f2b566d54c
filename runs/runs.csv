run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first-synthesis,2026-12-20,9fbd5d8,synthesis,17,,,,,5154.8,19747,"RTL 62c0dc2 and constraints f9518df; slack is the synthesis estimate of the layout; area includes the eight SRAMs; SLVT 7.5% of cells"
first-placement,2026-12-20,9fbd5d8,placement,39.8,0,18.9,,,5773,21570,"same inputs; SS with 5% derates and 3% uncertainty, ideal clocks, placement wire estimate; cells exclude taps and end caps; 60.2% utilization after repair; SLVT 7.2%"
second-placement,2026-12-20,f65b1f4,placement,35.7,0,18.4,,,5906,22343,"RTL 9399a1d (20,545 cells in synthesis, SLVT 7.8%); ideal clocks; 60.3% utilization after repair; SLVT 8.9%; early sign-off PARTIAL with lock, placement, exceptions, constrained and sdc passed"
clock-tree,2026-12-20,0c6965b,clock tree,18.9,0,10.0,,,6268,26129,"RTL 5f592bf; worst over func SS and FF and shift FF on the placement estimate after repair at the tree; 3,247 hold buffers; skew 19.5 ps at SS and 14.1 ps at FF on the routed tree"
first-route,2026-12-20,0c6965b,detailed route,,,,0,575,,,"trial before the SRAM step of 0c6965b; 575 router violations left at the pins of banks 3 and 5; global routing 1,111 tracks over a kept share of 0.25 and no edge over its tracks"
routed,2026-12-20,324b77d,final,24.1,0,11.5,0,0,6322,26667,"RTL 5f592bf; sign-off's setup slack at SS and hold slack at FF; electrical, slack and clocks passed; 11 tracks over the kept share at global routing; 3,737 hold buffers; SLVT 3.8%; 64% utilization"
first-signoff,2026-12-20,324b77d,final,20.8,0,12.3,0,0,6303,26693,"RTL c8c259b; sign-off's setup slack at SS and hold slack at FF; 27 checks passed and crossings failed (no [[crossing]] entries); 41 tracks over the kept share at global routing, 193 after repair; skew 22.3 ps at SS and 17.2 ps at FF; 3,888 hold buffers; SLVT 2.6%; 64.2% utilization; IR drop 1.20%"
sram-column-edge,2026-12-20,db13527,final,30.0,0,10.7,0,0,6263,26136,"RTL c8c259b; SRAMs moved by under one M5 pitch; sign-off PASS with 28 checks and --record; 21 tracks over the kept share at global routing, 9 after repair; skew 21.2 ps at SS and 14.5 ps at FF; 3,437 hold buffers; SLVT 4.2%; 63.8% utilization; IR drop 1.22%"
signoff-pass,2026-12-20,12c22e1,final,26.5,0,10.1,0,0,6280,26294,"RTL c8c259b; SIGNOFF PASS with 29 checks; own checks 5 of 5; 11 gcell edges over the held-back share, none over their tracks; skew 28.3 ps at SS and 18.1 ps at FF; SLVT 2.9%; 64.0% utilization; IR drop 1.22%"
hold-cells,2026-12-20,aee8ecf,final,25.0,0,10.6,0,0,6120,24777,"RTL c8c259b; make signoff from a fresh clone into an empty build folder; hold cells freed for hold repair (2,025 hold cells in place of 3,523); 28 checks passed and record failed on the moved cell area, then recorded again; own checks 5 of 5; skew 28.5 ps at SS and 17.4 ps at FF; SLVT 2.74%; 62.3% utilization; 23.7 min on 8 threads"
release-1.0,2026-12-20,97dbd38,final,25.0,0,10.6,0,0,6120,24777,"RTL c8c259b; make signoff from a fresh clone into an empty build folder, 23.3 min on 8 threads; SIGNOFF PASS with 29 checks; own checks 5 of 5; make handoff from the same checkout, 6 checks passed; final DEF identical to hold-cells; skew 28.5 ps at SS and 17.4 ps at FF; SLVT 2.74%; 62.3% utilization; IR drop 1.22%"
grade-1200,2026-12-21,61ad2ea,final,33.3,0,10.9,0,0,6158,25204,"1.2 GHz grade, core_clk 833 ps; synthesis at the grade's period (20,702 cells, SLVT 9.6%); make signoff GRADE=1200 in the working tree: 28 checks passed and record failed for want of a row, then recorded with --record; own checks 5 of 5; skew 29.4 ps at SS and 20.7 ps at FF; SLVT 6.21%; 62.7% utilization; 8 gcell edges over the held-back share, none over their tracks"
release-1.1,2026-12-21,e7b422e,final,33.3,0,10.9,0,0,6158,25204,"1.2 GHz grade, core_clk 833 ps, RTL c8c259b; make signoff GRADE=1200 from a fresh clone into an empty build folder, 19.3 min on 8 threads; SIGNOFF PASS with 29 checks; own checks 5 of 5; make handoff GRADE=1200 from the same checkout, 7 checks passed; final DEF identical to grade-1200; the 1.0625 GHz grade rebuilt release 1.0's final DEF in the same checkout; skew 29.4 ps at SS and 20.7 ps at FF; SLVT 6.21%; 62.7% utilization; IR drop 1.36%"
release-1.1-1062,2026-12-21,e7b422e,final,25.0,0,10.6,0,0,6120,24777,"1.0625 GHz grade in the checkout of release-1.1, after its own make signoff GRADE=1200; make signoff, 17.6 min on 8 threads; SIGNOFF PASS with 29 checks and the figures of release-1.0; own checks 6 of 6, check-release-layout among them (final DEF equal to release 1.0's)"
port-gates-1200,2026-12-21,0be81b6,final,28.2,0,10.0,0,0,6153,24881,"1.2 GHz grade with the SRAM port gates (RTL 20f5ce8); make signoff GRADE=1200 in the working tree: 28 checks passed and record failed on the power (57.78 mW against 72.09 recorded), then signoff run --record gave SIGNOFF PASS; own checks 5 of 5; skew 20.1 ps at SS and 13.4 ps at FF, every SRAM clock pin within its bank's registers; SLVT 10.86%; 62.7% utilization; IR drop 1.05%; power 57.78 mW; final DEF sha256 aeea2f7a7fa4"
port-gates-1062,2026-12-21,0be81b6,final,26.3,0,10.1,0,0,6118,24800,"1.0625 GHz grade with the SRAM port gates (RTL 20f5ce8); signoff run --record in the working tree gave SIGNOFF PASS with 28 checks, 16.0 min; skew 25.6 ps at SS and 16.3 ps at FF, every SRAM clock pin within its bank's registers; SLVT 6.03%; 62.3% utilization; IR drop 0.94%; power 51.66 mW; final DEF sha256 14452747295e"
release-1.2,2026-12-21,aafa745,final,26.3,0,10.1,0,0,6118,24800,"1.0625 GHz grade, RTL 20f5ce8; make signoff from a fresh clone into an empty build folder, 29.6 min on 8 threads; SIGNOFF PASS with 29 checks; power report 51.66 mW against 55.1; own checks 6 of 6 (final DEF equal to port-gates-1062's); make handoff from the same checkout, 7 checks passed, LEF and pin-order files equal to release 1.0's; skew 25.6 ps at SS and 16.3 ps at FF; SLVT 6.03%; IR drop 0.94%"
release-1.2-1200,2026-12-21,aafa745,final,28.2,0,10.0,0,0,6153,24881,"1.2 GHz grade, RTL 20f5ce8; make signoff GRADE=1200 in the checkout of release-1.2, 37.9 min on 8 threads; SIGNOFF PASS with 29 checks; power report 57.78 mW against 61.3; own checks 6 of 6 (final DEF equal to port-gates-1200's); make handoff GRADE=1200, 7 checks passed, LEF and pin-order files equal to release 1.0's; skew 20.1 ps at SS and 13.4 ps at FF; SLVT 10.86%; IR drop 1.05%"
spares-1062,2026-12-21,31f7a52,final,23.0,0,9.4,0,0,6226,25814,"1.0625 GHz grade with 19 spare clusters (627 cells, counted in the cells figure) and REVISION (RTL a304091); signoff run --record in the working tree gave SIGNOFF PASS with 28 checks; own checks 6 of 6 (spare check run in the final rule); skew 15.3 ps at SS and 11.4 ps at FF; SLVT 7.64% of design cells; farthest cell 24.0 um from a complete cluster, spares 1.84% of the area; IR drop 0.94%; power 51.88 mW; final DEF sha256 409dce6a9607"
spares-1200,2026-12-21,31f7a52,final,16.4,0,9.9,0,0,6241,25895,"1.2 GHz grade with 19 spare clusters (627 cells, counted in the cells figure) and REVISION; signoff run --record in the working tree gave SIGNOFF PASS with 28 checks after the GDS was rebuilt (a first run read a stale GDS and failed lvs and drc); own checks 7 of 7; skew 14.6 ps at SS and 11.4 ps at FF; SLVT 5.92% of design cells; farthest cell 24.1 um; spares 1.83%; IR drop 1.05%; power 57.83 mW; worst SS setup now the SRAM read path; final DEF sha256 9379c9578cb3"
revision-trial,2026-12-21,bd62054,metal ECO,23.0,0,9.4,0,0,6226,25814,"metal-only change on spares-1062: REVISION bit 2 from its TIELO to its TIEHI (0x0107), 2 nets rerouted, no cell added, removed, resized or moved; signoff --only frozen,equiv,rtl,timing,routing passed 12 checks in 21.1 min; not released"
release-1.3,2026-12-21,512bc40,final,23.0,0,9.4,0,0,6226,25814,"1.0625 GHz grade of release 1.3 (commit b5ee260, RTL a304091; 512bc40 adds records only); make signoff from a fresh clone into an empty build folder, 17 min on 8 threads; SIGNOFF PASS with 29 checks; power report 51.88 mW against 55.1; own checks 7 of 7 (final DEF equal to spares-1062's); make handoff, 7 checks passed, LEF and pin-order files equal to release 1.0's; a first fresh checkout of 7a62138 had given the same sign-off figures, and its hand-off passed at b5ee260; cells include 627 spare cells"
release-1.3-1200,2026-12-21,512bc40,final,16.4,0,9.9,0,0,6241,25895,"1.2 GHz grade of release 1.3 in the checkout of release-1.3; make signoff GRADE=1200, 19 min on 8 threads; SIGNOFF PASS with 29 checks; power report 57.83 mW against 61.3; own checks 7 of 7 (final DEF equal to spares-1200's); make handoff GRADE=1200, 7 checks passed, LEF and pin-order files equal to release 1.0's; cells include 627 spare cells"
drain-flags-trial,2026-12-21,e87c9e5,metal ECO,15.8,0,10.8,0,0,6226,25814,"combinational EMPTY and CAPPED routed by hand at 4 threads on both grades' release 1.3 layouts (figures of the 1.0625 GHz grade, flow session); EMPTY +131.2 and +46.3 ps, CAPPED +214.5 and +70.9 ps at SS at 1.0625 and 1.2 GHz with the inverter midway; the capped register 5.9 and 2.7 ps from the mean clock arrival; decided the combinational form; a first run had taken one spare three times"
drain-flags-1200-pin,2026-12-21,eb7dbbe,metal ECO,12.3,0,10.3,0,0,6241,25895,"1.2 GHz change with CAPPED's inverter at the pin buffer; full sign-off stopped after electrical failed: 366 ps slew at SS on the capped register's wire, limit 320 ps; the inverter moved to the crossbar cluster"
drain-flags-1062,2026-12-21,9989ac3,metal ECO,22.9,0,9.4,0,0,6226,25814,"release 1.4 change on release 1.3's 1.0625 GHz layout in the working tree; 16 spares from drain, bank 4 and crossbar clusters, 44 nets reconnected, 155 with changed wires, no cell added, removed, resized or moved; signoff --record SIGNOFF PASS 29 checks; power 51.88 mW; skew 15.9 ps; own checks 9 of 9; EMPTY +141.5 ps, CAPPED +209.5 ps at SS; 920 cells beyond 25 um of a complete cluster; DEF sha256 c79f1a5bb614"
drain-flags-1200,2026-12-21,9989ac3,metal ECO,16.7,0,9.9,0,0,6241,25895,"release 1.4 change on release 1.3's 1.2 GHz layout in the working tree; 16 spares, 44 nets reconnected, 261 with changed wires; signoff --record SIGNOFF PASS 29 checks; power 57.83 mW; skew 14.4 ps; own checks 9 of 9; EMPTY +46.0 ps, CAPPED +29.3 ps at SS; 972 cells beyond reach; DEF sha256 2672254f6f35"
release-1.4,2026-12-21,6419ca7,metal ECO,22.9,0,9.4,0,0,6226,25814,"1.0625 GHz grade of release 1.4 (d937031) from a fresh clone of 6419ca7 into an empty build folder: make final 2.1 min, DEF equal to release 1.3's; make release-1.4 8.9 min, SIGNOFF PASS 30 checks, power 51.88 mW, skew 15.9 ps, own checks 9 of 9, changed DEF equal to drain-flags-1062's; make eco-handoff failed provenance at 6419ca7 and passed 8 of 8 at d937031"
release-1.4-1200,2026-12-21,6419ca7,metal ECO,16.7,0,9.9,0,0,6241,25895,"1.2 GHz grade of release 1.4 in the checkout of release-1.4: make final 2.4 min; make release-1.4 9.9 min, SIGNOFF PASS 30 checks, power 57.83 mW, skew 14.4 ps, own checks 9 of 9, changed DEF equal to drain-flags-1200's; make eco-handoff 8 of 8 at d937031"
release-1.4-repeat,2026-12-21,d937031,metal ECO,22.9,0,9.4,0,0,6226,25814,"fresh clone of d937031, 8 threads, empty build folder: make signoff (release 1.3) SIGNOFF PASS 29 checks, own checks 7 of 7, make handoff 7 of 7; make release-1.4 SIGNOFF PASS 30 checks, power 51.88 mW, own checks 9 of 9, changed DEF equal to release-1.4's; make eco-handoff 8 of 8"
release-1.4-1200-repeat,2026-12-21,d937031,metal ECO,16.7,0,9.9,0,0,6241,25895,"1.2 GHz grade in the checkout of release-1.4-repeat: make signoff GRADE=1200 SIGNOFF PASS 29 checks, own checks 7 of 7, make handoff 7 of 7; make release-1.4 SIGNOFF PASS 30 checks, power 57.83 mW, own checks 9 of 9, changed DEF equal to release-1.4-1200's; make eco-handoff 8 of 8"
2k-first-synthesis,2026-12-21,518103a,synthesis,1,,,,,8820.1,29746,"falakro_agg_2k RTL 518103a; slack is the synthesis estimate of the layout; area includes the sixteen SRAMs; SLVT 6.2% of cells"
2k-first-placement,2026-12-21,518103a,placement,39.6,0,16.7,,,,37242,"falakro_agg_2k, die 259.20 by 64.80 um at 54.2%; SS with derates and uncertainty, ideal clocks; instances include taps, spares and macros; spare reach 24.3 um; flow IR estimate VDD 1.60% VSS 0.74%"
rebuild-1062,2026-12-21,c14dd61,signoff,15.6,0,9.8,0,0,6152,25755,"release 2.0 of falakro_agg at 941 ps, RTL 518103a, working tree; SIGNOFF PASS 29 checks; power 51.86 mW; skew 19.8 ps; SLVT 5.15%; own checks 7 of 7; hand-off 8 of 8; EMPTY +285.5 ps, CAPPED +285.3 ps at SS; spare reach 23.9 um; DEF sha256 ee228ddcf81a"
rebuild-1200,2026-12-21,c14dd61,signoff,16.7,0,10.4,0,0,6151,25432,"release 2.0 of falakro_agg_1200 at 833 ps, RTL 518103a, working tree; SIGNOFF PASS 29 checks; power 57.82 mW; skew 20.5 ps; SLVT 8.87%; own checks 7 of 7; hand-off 8 of 8; EMPTY +167.4 ps, CAPPED +161.4 ps at SS; spare reach 24.0 um; DEF sha256 05dec922bd2d"
2k-route-1,2026-12-21,47966f7,detailed route,,,,0,39,,,"falakro_agg_2k first detailed route: 6 markers between mirrored macro backs 8 nm apart, 30 M4 at SRAM pins, 3 M6 shorts; ECO extraction stopped on 15 shorted nets"
2k-close-1,2026-12-21,47966f7,signoff,32.7,0,11.1,0,0,,,"falakro_agg_2k with pairs 56 nm apart and port gates on the taps; sign-off timing and layout; four SRAM clock pins 1.4 to 2.3 ps ahead of their banks at FF; skew 39.3 ps"
2k-close-2,2026-12-21,47966f7,signoff,20.7,0,11.3,0,0,10163,38097,"falakro_agg_2k with port gates beside their bank gates; sign-off timing and layout 14 passed, logic and decks 7 passed; skew 35.2 ps; power 78.4 mW (estimate); IR 1.11%; SLVT 5.66%"
signoff-2k,2026-12-21,993e803,signoff,20.7,0,11.3,0,0,10163,38097,"release 2.0 of falakro_agg_2k, RTL 518103a, working tree, 8 threads; SIGNOFF PASS 28 checks with --record; power 78.42 mW (estimate, SRAMs 67.23); skew 34.4 ps SS, 23.5 ps FF; SLVT 5.66%; utilization 54.2%; spare reach 24.3 um; own checks 7 of 7; DEF sha256 8f6501867f88, equal to the closure run at 4 threads"
release-2.0,2026-12-21,5518c37,signoff,15.6,0,9.8,0,0,6152,25755,"falakro_agg of release 2.0 from a fresh clone of 5518c37 into an empty build folder, 8 threads: make signoff 12.0 min, SIGNOFF PASS 29 checks, power 51.86 mW, skew 19.8 ps, own checks 7 of 7, DEF equal to ee228ddcf81a; make handoff 8 of 8"
release-2.0-1200,2026-12-21,5518c37,signoff,16.7,0,10.4,0,0,6151,25432,"falakro_agg_1200 in the checkout of release-2.0: make signoff 11.3 min, SIGNOFF PASS 29 checks, power 57.82 mW, skew 20.5 ps, own checks 7 of 7, DEF equal to 05dec922bd2d; make handoff 8 of 8"
release-2.0-2k,2026-12-21,5518c37,signoff,20.7,0,11.3,0,0,10163,38097,"falakro_agg_2k in the checkout of release-2.0: make signoff 16.1 min, SIGNOFF PASS 29 checks with the record, power 78.42 mW reported, skew 34.4 ps, own checks 7 of 7, DEF equal to 8f6501867f88; make handoff 7 of 7"
ci-2.0,2026-12-21,5518c37,placement,,,,,,,,"CI (.ci/run, empty home) on a fresh clone of 5518c37 beside the release run: 17 of 17 steps in 11.4 min, bench, flow to placement, equivalence, floorplan check and early sign-off of all three designs"
ci-2.0-docs,2026-12-21,59cd55a,placement,,,,,,,,"CI (.ci/run, empty home) on a fresh clone of 59cd55a, which adds only documents and records to release 2.0, on an idle machine: 17 of 17 steps in 9.5 min"
where-2k-833,2026-12-21,05f80c8,signoff,-86.9,-18854,26.1,0,0,10163,38097,"release 2.0's final layout of falakro_agg_2k timed at 833 ps at SS on its own extracted wires in the layout timer (flow/report_paths.tcl); 541 endpoints fail: banks 258 (accumulate loop -86.9), lanes 214 (index unit -78.3), control 41, drain 15, clock gate enables 11, registers 2; crossbar +124.8"
2k-1200-trial-1,2026-12-21,05f80c8,signoff,18.5,0,10.6,0,0,10198,,"falakro_agg_2k_1200 in the working tree (grade files before 4dea5cc), synthesis at 833 ps (30,182 cells, SLVT 10.8%), the derivative's settings; placed +34.0, global route -14.2 before repair and +14.6 after, 21 gcell edges over the held-back share and none over their tracks; sign-off 28 passed and record failed for want of a row; skew check failed on bank 3's read clock pin, 1.68 ps ahead of its registers at SS"
sram-markers-8nm,2026-12-21,05f80c8,detailed route,,,,0,27,,,"falakro_agg_2k at 4 threads with the mirrored banks 8 nm from their partners again: 21 M4 markers at seven SRAM pins level with a supply stripe (a short, a spacing and an end-of-line marker each) and 6 between pair backs; with the V4 blockages 0 M4 markers and the same 6"
sram-markers-release-floorplan,2026-12-21,dadfcfd,signoff,21.2,0,11.3,0,0,,,"falakro_agg_2k's release floorplan routed with the V4 blockages at 4 threads: 0 router markers to the final layout; sign-off routing, drc, lvs and slack passed; final DEF moves from release 2.0's (2121102590bd), so the released grade keeps its layout without them"
signoff-2k-1200,2026-12-21,ca260b6,signoff,23.6,0,9.6,0,0,10197,38469,"falakro_agg_2k_1200, RTL 518103a, working tree, 8 threads: V4 blockages at the SRAM pins, SRAM clock cells from ICGx2 to ICGx8DC and BUFx2 to BUFx24, ECO rounds 7, 1, 0 pins outside; SIGNOFF PASS 28 checks with --record; power 87.9 mW (estimate); skew 38.7 ps at SS and 24.6 at FF; own checks 6 of 6; SLVT 9.65%; IR 1.25%; spares 2.32%, reach 24.3 um; final DEF c4b5e2a1fa99, rebuilt alike from empty stamps"
release-2.1,2026-12-21,f86b4b6,signoff,23.6,0,9.6,0,0,10197,38469,"falakro_agg_2k_1200 from a fresh clone of f86b4b6 into an empty build folder, empty home, 8 threads: make signoff 20.0 min beside CI, SIGNOFF PASS 29 checks with the record, power 87.91 mW reported, IR 1.25%, skew 38.7 ps, own checks 7 of 7, DEF equal to c4b5e2a1fa99; make handoff 8 of 8 with the LEF pins and pin order equal to release 2.0's falakro_agg_2k; make final of falakro_agg, falakro_agg_1200 and falakro_agg_2k each equal to its release 2.0 checksum"
ci-2.1,2026-12-21,f86b4b6,placement,,,,,,,,"CI (.ci/run, empty home) on a fresh clone of f86b4b6 beside the release run: 22 of 22 steps in 916 s, bench, flow to placement, equivalence, floorplan check and early sign-off of all four designs"
mutants-before-agg-seed1,2026-12-22,dc5c28d,function,,,,,,,,"28 of 30 caught, 19 of 20 in control; survivors 9 (bank 2 gate SE stuck at 1), 21 (EMPTY reset value), 100 (bank 7 stage A valid reset); worktree of dc5c28d, lock not applicable"
mutants-before-agg-seed3,2026-12-22,dc5c28d,function,,,,,,,,"25 of 30 caught (under 26), 20 of 20 in control; survivors 11 (bank 2 gate SE), 14, 21, 24, 26 (bank 3, 7 and 0 arbiter priority and masks)"
mutants-before-2k-seed1,2026-12-22,dc5c28d,function,,,,,,,,"falakro_agg_2k: 28 of 30 caught, 18 of 20 in control; survivors 9 (bank 2 gate SE), 28 (EMPTY reset value), 100 (bank 14 priority never loaded), 105 (bank 7 stage A valid reset)"
mutants-before-2k-seed3,2026-12-22,dc5c28d,function,,,,,,,,"falakro_agg_2k: 27 of 30 caught, 19 of 20 in control; survivors 11 (bank 2 gate SE), 20 (bank 3 masked_below[6] stuck at 1), 25 (bank 11 gate enable stuck at 1), 104 (bank 14 priority load inverted)"
mutants-rules-agg-seed1,2026-12-22,9bed9f8,function,,,,,,,,"28 of 30 caught, 19 of 20 in control, same draw and survivors as before (9, 21, 100); coverage 328 of 328 lines, 166 of 166 branches"
mutants-rules-agg-seed3,2026-12-22,9bed9f8,function,,,,,,,,"29 of 30 caught, 20 of 20 in control; hot run's stretch for every bank catches the four arbiter survivors; survivor 11 (bank 2 gate SE, caught only by the bound gate rules)"
mutants-rules-2k-seed1,2026-12-22,9bed9f8,function,,,,,,,,"falakro_agg_2k: 28 of 30 caught, 19 of 20 in control; survivors 9 (bank 2 gate SE), 24 (EMPTY reset value), 105 (bank 7 stage A valid reset)"
mutants-rules-2k-seed3,2026-12-22,9bed9f8,function,,,,,,,,"falakro_agg_2k: 28 of 30 caught, 20 of 20 in control; survivors 11 (bank 2 gate SE) and 26 (bank 11 gate enable stuck at 1), both caught only by the bound gate rules"
bench-rules,2026-12-22,3661645,function,,,,,,,,"fairness and gate rules bound in tb/assertions.sv: tb/run.sh 12 of 12 (5.3 s), BANKS=16 12 of 12 (9.2 s), make replay 20 of 20 in four states and matched by the model; broken copies: a pointer stepping by one a grant fails 10 and 9 of 12 runs, a lane or bank gate enable or test enable stuck at 1 fails 12 of 12 at 141.6 ns on both sizes"
flow-2.2-1062,2026-12-22,ad9e4b0,signoff,23.1,0,11.3,0,0,6131.6,25531,"falakro_agg, release 2.0 synthesis, working tree, 8 threads: V4 blockages at every SRAM pin, room beside the SRAM clock cells, ECO in one pass (prediction to routed 0.13 ps at SS, 0.09 at FF, 0 pins outside); route markers 2750 to 0, final 0 routing and 0 antenna violations; sign-off placement, size, routing, slack, power, ir, constrained and exceptions passed with --record; power 51.84 mW (estimate); skew 16.5 ps at SS and 11.0 at FF; final DEF 92e26731c120"
flow-2.2-1200,2026-12-22,ad9e4b0,signoff,16.0,0,11.7,0,0,6158.5,25467,"falakro_agg_1200 as flow-2.2-1062: prediction to routed 0.18 and 0.10 ps, 0 pins outside; the final flavor trim chose twice for bank 6 (whole-choice timing); route markers 2780 to 0; sign-off partial checks passed with --record; power 57.80 mW (estimate); skew 15.9 ps at SS and 13.4 at FF; final DEF ad836f81f107"
flow-2.2-2k,2026-12-22,ad9e4b0,signoff,19.8,0,10.6,0,0,10149.0,37986,"falakro_agg_2k as flow-2.2-1062: prediction to routed 0.84 and 0.56 ps, 0 pins outside; route markers 4447 to 0; sign-off partial checks passed with --record; power 78.45 mW (estimate); skew 37.1 ps at SS and 25.2 at FF; final DEF 00e7b385a16a"
flow-2.2-2k-1200,2026-12-22,ad9e4b0,signoff,18.5,0,11.0,0,0,10202.4,38588,"falakro_agg_2k_1200 as flow-2.2-1062: gate sizes within the clock pin's shapes, prediction to routed 1.29 and 0.70 ps, 0 pins outside in one pass (release 2.1: rounds with 7, 1 and 0); route markers 4604 to 0; sign-off partial checks passed with --record; power 87.88 mW (estimate); skew 40.4 ps at SS and 25.4 at FF; final DEF 7749254ef6ea"
sram-fit-trial-1,2026-12-22,787a348,eco,,,,,0,,,"falakro_agg_2k_1200 with room beside the SRAM clock cells and gate sizes across clock pin families: no SRAM clock cell moved, but prediction to routed 5.89 ps at SS and 3.30 at FF, 7 pins outside with the ECO's cells and 3 after the flavor trim; six banks' registers 2.5 to 4.8 ps later because a gate resized across families had its bank's clock net routed again"
release-2.2,2026-12-22,a150af8,signoff,16.0,0,10.6,0,0,,,"all four designs from a fresh clone of a150af8 into an empty build folder, empty home, 8 threads, one after the other: make signoff (20.4, 20.2, 25.2 and 24.5 min), each SIGNOFF PASS with 29 checks including the record, own checks 7 of 7, final DEF equal to its release checksum; make handoff 8 of 8 and make port-report for each; worst setup +16.0 ps (falakro_agg_1200) and hold +10.6 ps (falakro_agg_2k)"
ci-2.2,2026-12-22,a150af8,placement,,,,,,,,"CI (.ci/run, empty home) on a fresh clone of a150af8 beside the first sign-off: 23 of 23 steps in 1655 s, make assertions among them"
handoff-2.2,2026-12-22,7b97231,handoff,,,,,,,,"the release-2.2 checkout moved to 7b97231 (hand-off scan chain order and documents, no flow file changed): make check-release-layout and make handoff for all four designs, 9 of 9 checks each, the scan chain files checked against the final layouts; no flow stage ran again"
ci-2.2-final,2026-12-22,7b97231,placement,,,,,,,,"CI (.ci/run, empty home) on a fresh clone of 7b97231: 23 of 23 steps in 1331 s"
rebuild-2.1-check,2026-12-22,f86b4b6,final,,,,,,,,"fresh clone of f86b4b6, empty build folder, 8 threads: make final and check-release-layout of falakro_agg_2k_1200 (release 2.1, c4b5e2a1fa99) and falakro_agg (release 2.0, ee228ddcf81a), both equal"
fairness-proof,2026-12-22,95c9db1,function,,,,,,,,"make fairness-proof: the arbiters' fairness rule proved on agg_xbar by abc pdr at 8 banks (12.0 s) and 16 banks (62.9 s), both together 55 to 67 s in four runs; make fairness-proof-broken: the pointer stepping by one lane fails at both sizes with a counterexample (bank 0, lane 2 passed twice, 10 s); make replay 20 of 20 traced runs matched on falakro_agg (22 to 26 s) and on falakro_agg_2k (34 to 40 s)"
model-sweep-2.2,2026-12-22,2200a73,handoff,,,,,,,,"the hand-off model check across the index points of the models' tables on the views of the run release-2.2 (all four designs, SS, TT and FF): without the port wire step falakro_agg_2k failed 16, 16 and 20 points at drain_tready setup (+1.24 to +1.29 ps), the others passed; with it all twelve passed, within -0.90 to +0.60 ps"
release-2.3,2026-12-22,1292a40,signoff,16.0,0,10.6,0,0,,,"clean checkout, empty build folder and home, 8 threads: make signoff, handoff, port-report, worst-paths and check-handoff-liberty-bad for all four designs; SIGNOFF PASS with 29 checks each, every sign-off figure equal to release-2.2's, final DEFs equal to the release 2.2 checksums, own checks 7 of 7, hand-off 9 of 9 with the models within -0.90 to +0.60 ps of the flat design at 21 or 25 points a corner; sign-off 17.2, 15.9, 19.3 and 19.4 min"
ci-2.3-threads4,2026-12-22,1292a40,placement,,,,,,,,"CI (.ci/run, empty home, THREADS=4) on a fresh clone of 1292a40 beside the first two sign-off runs of release-2.3: 25 of 25 steps in 1574 s"
ci-2.3,2026-12-22,1292a40,placement,,,,,,,,"CI (.ci/run, empty home) on a fresh clone of 1292a40 after the release-2.3 sign-off runs: 25 of 25 steps in 983 s, the fairness proof (9.2 s and 46.3 s) and the replay of both sizes among them"
ci-2.3-head,2026-12-22,dc55e5e,placement,,,,,,,,"CI (.ci/run, empty home) on a fresh clone of dc55e5e, the release 2.3 record and README on top of 1292a40: 25 of 25 steps in 1053 s"
models-2.4-trial,2026-12-22,056b443,handoff,,,,,,,,"the hand-off model check at the scan, test and reset ports on a rebuild of the release 2.3 layouts (final DEFs equal to their checksums): the functional models read core_rst_n 59.1 to 115.1 ps and apb_rst_n 59.8 to 115.9 ps optimistic at SS of falakro_agg, the writer's clock latency under the resets' latency-free max delay; with the reset arcs written from the netlist's paths every point passed; a capture model with scan_en and test_mode free showed the flat design 1022 ps short at scan_en to scan_out and 12 ps short of hold at scan_en, and was not kept"
release-2.4,2026-12-22,b5fc12f,signoff,16.0,0,10.6,0,0,,,"clean checkout, empty build folder and home, 8 threads: make signoff, handoff, port-report, check-handoff-liberty-bad and check-release-layout for all four designs, then lane-proof, fairness-proof and their broken copies, assertions and assertions-broken; SIGNOFF PASS with 28 checks each (the lock check ran apart on the same commit and passed in all four), every sign-off figure equal to release-2.3's, final DEFs equal to the release checksums, hand-off 12 of 12 with functional and shift models within -0.90 to +0.60 ps of the flat design at every port but the clocks; lane proof 39.3 s and 96.0 s, fairness proof 20.1 s and 103.1 s; sign-off 27.7, 18.1, 21.9 and 30.6 min"
ci-2.4-threads4,2026-12-22,b5fc12f,placement,,,,,,,,"CI (.ci/run, empty home, THREADS=4) on a fresh clone of b5fc12f beside the release-2.4 sign-off runs: 26 of 26 steps in 2245 s, the lane proof among them"
ci-2.4-head,2026-12-22,85df778,placement,,,,,,,,"CI (.ci/run, empty home) alone on a fresh clone of 85df778, the release 2.4 record and documents on top of b5fc12f: 26 of 26 steps in 2316 s; the fairness proof took 190.7 s and the lane proof 176.0 s with both sizes side by side, and sign-off's mutant runs 155 to 221 s a design"
derate-2.5-trial,2026-12-22,a36ce33,final,,,,,0,,,"working tree before a36ce33 (core reset view synchronized, SRAM derated 1.59 late, 2.01 on setup checks, 0.67 early), REVISION still 0x0200, 7 threads, make final for all four designs: final stage's own setup at SS +47.9, +16.1, +14.4 and +13.5 ps; SRAM clock pins outside their window 0, 0, 0 and 3; synthesis estimate +4 and +2 ps at 941 and 833 ps; record 'Core reset view and SRAM derate'"
fit-2.5-plain,2026-12-23,a36ce33,final,,,,,0,,,"a36ce33 with REVISION 0x0205, 8 threads, plain SRAM clock sizes (the derivative's 1.2 GHz grade its full range): setup at SS +24.4, +15.0, +23.5 and +8.6 ps; SRAM clock pins outside 1 (falakro_agg bank 4 wclk, 1.14 ps early at FF, skew report FAIL), 0, 2 and 0; no candidate of the 180 inside for the block's pin"
fit-2.5-full,2026-12-23,a36ce33,final,,,,,0,,,"working tree of a36ce33, as fit-2.5-plain but with the kit's full range of SRAM clock sizes in every design: setup at SS +14.1, +5.1, +18.0 and +8.6 ps; SRAM clock pins outside 0, 3 (banks 6 and 7 on ICGx5p33DC, up to 1.09 ps late at SS), 0 and 0; the 1.2 GHz block keeps the plain sizes (f76d412)"
ci-2.5-threads4,2026-12-23,f76d412,placement,,,,,,,,"CI (.ci/run, empty home, THREADS=4) on a fresh clone of f76d412 beside the record-2.5 sign-off runs: 26 of 26 steps in 1271 s"
record-2.5,2026-12-23,f76d412,signoff,12.2,0,9.9,0,0,,,"working tree of f76d412, 8 threads, make signoff with sign-off's --record for each design in turn, which wrote runs/signoff.csv: SIGNOFF PASS with 28 checks each and the record not compared; setup at SS +15.9, +21.9, +23.4 and +12.2 ps, hold at FF +9.9, +11.2, +11.2 and +10.4 ps; power 51.62, 57.94, 78.30 and 88.03 mW; every own check but the release layout check, whose checksums these runs then set (sha256 716851865d8a, 01f8487e63ce, 891d5e4711f2 and 0fdd07fe789b); 12.6, 10.0, 15.1 and 14.3 min"
release-2.5,2026-12-23,1d66ec7,signoff,12.2,0,9.9,0,0,,,"clean checkout beside the locked limits, empty build folder and home, 8 threads: make signoff, handoff, port-report, check-handoff-liberty-bad and check-release-layout for all four designs, then reset-view-broken, assertions and assertions-broken; SIGNOFF PASS with 29 checks each, lock and record included, every figure equal to record-2.5's, final DEFs equal to the release checksums, own checks 7 of 7, hand-off 12 of 12 with the models within -0.80 to +0.58 ps over 552 points; make signoff 10.9, 11.1, 17.2 and 17.7 min"
ci-2.5-head,2026-12-23,60d97b0,placement,,,,,,,,"CI (.ci/run, empty home, default threads) alone on a fresh clone of 60d97b0, the release 2.5 record and README on top of 1d66ec7: 26 of 26 steps in 1197 s"
ci-docs-2.5,2026-12-23,bc0a01d,placement,,,,,,,,"CI (.ci/run, empty home, default threads) alone on a fresh clone of bc0a01d, release 2.5 with the interface, integration notes, plan and review corrected (documents only): 26 of 26 steps in 1110 s"
