# Detailed routing
source [file join [file dirname [info script]] lib.tcl]

load_clocked_stage 5_1_grt
file mkdir $build_dir/reports

# Route on the signal layers only, with M1 for pin access
log_step "detailed route"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

# Check antennas on the routed wires
log_step "antennas"
puts "[check_antennas] antenna violations after detailed routing"

# Fill every gap in the rows
log_step "fill"
filler_placement $filler_cells
connect_supplies
check_placement

save_stage 5_2_route
