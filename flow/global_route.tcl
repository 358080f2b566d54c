# Global routing
source [file join [file dirname [info script]] lib.tcl]

load_clocked_stage 4_2_cts_repair
file mkdir $build_dir/reports

# Route globally with a share of each signal layer kept for the detailed router
log_step "global route"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
log_step "global route timing"
report_scene_slacks

# Repair on the global routes and update the routes of the changed nets
log_step "repair"
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $route_hold_margin
keep_sram_clock_room 1
detailed_placement
check_placement
connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# Check the antenna rules on the global routes and repair what they find
log_step "antennas"
set violations [check_antennas]
puts "$violations antenna violations on global routes"
if {$violations > 0} {
  repair_antennas -jumper_only
}

log_step "timing"
estimate_parasitics -global_routing
report_scene_slacks
report_tns
report_design_area

save_stage 5_1_grt
