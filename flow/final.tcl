# Final layout, netlist and constraints
source [file join [file dirname [info script]] lib.tcl]

load_clocked_stage 6_1_eco
set final_dir $build_dir/final
file mkdir $final_dir

# Trim the SRAM clock pins by flavor, as the skew report's timer picked them on the ECO's wires. A flavor keeps the
# cell's footprint and pins, so no wire changes.
log_step "SRAM clock trim"
apply_swaps $::env(FLOW_SRAM_SWAPS)

# Time the trimmed layout on the ECO's extracted wires, and stop on a hold miss
read_spef $build_dir/6_1_eco.spef
report_scene_slacks
foreach {scene mode corner} $timing_scenes {
  set paths [find_timing_paths -path_delay min -scenes $scene -sort_by_slack -group_path_count 1]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0} {
    error "hold missed in $scene after the SRAM clock trim"
  }
}

# Check the routed wires and the placement once more
log_step "checks"
check_placement
set report $build_dir/reports/final_drc.rpt
drt::check_drc -output_file $report
set file [open $report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "$violations routing violations in the final layout"
puts "[check_antennas] antenna violations in the final layout"

# Leave taps and fillers out of the netlist, which carry no function
log_step "write"
write_def $final_dir/$design.def
write_db $final_dir/$design.odb
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $final_dir/$design.v
foreach {mode sdc} $timing_modes {
  set_mode $mode
  write_sdc $final_dir/${design}_$mode.sdc
}
puts "wrote the final views to $final_dir"
