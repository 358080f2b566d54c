# Timing repair behind the clock tree
source [file join [file dirname [info script]] lib.tcl]

load_clocked_stage 4_1_cts
estimate_parasitics -placement

# Repair setup, then hold in every scene
log_step "repair setup"
repair_timing -setup -setup_margin $cts_setup_margin
log_step "repair hold"
repair_hold $cts_hold_margin
keep_sram_clock_room 1
detailed_placement
check_placement
connect_supplies

log_step "timing"
estimate_parasitics -placement
report_scene_slacks
report_tns
report_design_area

save_stage 4_2_cts_repair
