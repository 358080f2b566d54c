run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first-synthesis,2026-12-20,9fbd5d8,synthesis,17,,,,,5154.8,19747,"RTL 62c0dc2 and constraints f9518df; slack is the synthesis estimate of the layout; area includes the eight SRAMs; SLVT 7.5% of cells"
first-placement,2026-12-20,9fbd5d8,placement,39.8,0,18.9,,,5773,21570,"same inputs; SS with 5% derates and 3% uncertainty, ideal clocks, placement wire estimate; cells exclude taps and end caps; 60.2% utilization after repair; SLVT 7.2%"
second-placement,2026-12-20,f65b1f4,placement,35.7,0,18.4,,,5906,22343,"RTL 9399a1d (20,545 cells in synthesis, SLVT 7.8%); ideal clocks; 60.3% utilization after repair; SLVT 8.9%; early sign-off PARTIAL with lock, placement, exceptions, constrained and sdc passed"
