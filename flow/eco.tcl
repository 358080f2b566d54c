# ECO on the routed design
source [file join [file dirname [info script]] lib.tcl]

load_clocked_stage 5_2_route
file mkdir $build_dir/reports

# Time the routed design on extracted wires
log_step "extracted timing before"
extract_for_timing $build_dir/6_1_eco_before.spef
report_scene_slacks
report_tns

# Record each cell's master and place, to find what the repair changes
proc cell_states {} {
  set states {}
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Repair setup, hold and limits in an incremental session of the global router
log_step "repair"
remove_fillers
set before [cell_states]
global_route -start_incremental

# Size the SRAM port gates and their buffers as the skew report's timer picked them on the routed wires. Each has kept
# room on its right for the widest master since it was placed, so it grows in place and moves no neighbour.
log_step "SRAM clock pins"
apply_swaps $::env(FLOW_SRAM_SWAPS)
keep_sram_clock_room 1

# Lift the case analysis on the test ports while limits are repaired, because the timer gives a constant net no slew,
# while sign-off still holds its buffer tree to the slew limit
foreach {mode sdc} $timing_modes {
  set_mode $mode
  unset_case_analysis [get_ports $case_analysis_ports]
}
set_mode [lindex $timing_modes 0]
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
read_mode_constraints
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

# Hold every cell that keeps its master, and the SRAM clock cells in their room, through the legalizing, so that only
# new cells and cells resized by the repairs move. A moved register or clock cell would have its clock net routed
# again, which shifts the arrivals that the SRAM clocks were sized for.
set held {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set kept [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
  if {($kept || [string match sram_clock_* $name] || [string match $sram_port_gate_pattern [string map {\\ ""} $name]])
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "[llength $held] cells held in place"
check_placement
connect_supplies

# Tear out the wires of every net on a new, resized or moved cell, so that the detailed router routes it afresh. A cell
# resized in place keeps the wires of each pin whose shapes are those of its old master, such as the clock pin of
# every port gate size, whose net is the bank's clock net.
proc pin_shapes {master pin} {
  set shapes {}
  foreach mpin [[[[ord::get_db] findMaster $master] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set torn {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  set old_master ""
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [lrange $state 1 2]} {
    set old_master [lindex [dict get $before $name] 0]
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$old_master ne "" && [pin_shapes $old_master $pin] eq [pin_shapes [lindex $state 0] $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set torn [$net getName] $net
    }
  }
}
dict for {name net} $torn {
  odb::dbWire_destroy [$net getWire]
}
puts "[dict size $torn] nets torn out for rerouting"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# Route the changed nets and clear what violations are left
log_step "detailed route"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/6_1_eco_drc.rpt -verbose 1
puts "[check_antennas] antenna violations after the ECO"

log_step "fill"
keep_sram_clock_room 0
filler_placement $filler_cells
connect_supplies
check_placement

log_step "extracted timing after"
extract_for_timing $build_dir/6_1_eco.spef
report_scene_slacks
report_tns
report_design_area

save_stage 6_1_eco
