# Flow library
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

# A speed grade's own settings, read last, override the shared ones
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}

set build_dir $::env(FLOW_BUILD)
set design falakro_agg

proc log_step {text} {
  puts "\n== $text"
}

# Read libraries
proc read_timing {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# Time the functional mode at SS and FF and the shift mode at FF, each mode from its own constraints
proc read_timing_scenes {} {
  foreach lib [concat $::slow_libs $::fast_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_mode_constraints {} {
  set folder [file dirname $::env(FLOW_SDC)]
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    read_sdc [file join $folder $sdc]
  }
  set_mode [lindex $::timing_modes 0]
}

proc define_timing_scenes {} {
  foreach {scene mode corner} $::timing_scenes {
    define_scene $scene -mode $mode -liberty [concat [set ::${corner}_libs] $::macro_libs]
  }
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

# Read constraints, wire values and barred cells
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::rc_script
  set_dont_use $::dont_use_cells
}

# Repair hold with the hold cells freed, then bar them again
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin
  set_dont_use $::dont_use_cells
}

# Start a stage from the synthesized netlist
proc load_netlist {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_timing
  read_verilog $::build_dir/synth/$::design.v
  link_design $::design
  read_constraints
}

# Start a stage from the database of an earlier one
proc load_stage {stage} {
  read_timing
  read_db $::build_dir/$stage.odb
  read_constraints
}

# Start a stage behind the clock tree, in every mode and corner and with propagated clocks
proc load_clocked_stage {stage} {
  set ::clock_tree_built 1
  read_timing_scenes
  read_db $::build_dir/$stage.odb
  read_mode_constraints
  define_timing_scenes
}

# Extract the routed wires and time with them
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef $spef
}

# Report setup and hold slack in each scene
proc report_scene_slacks {} {
  foreach {scene mode corner} $::timing_scenes {
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
      set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts [format "%-12s %-6s worst slack %s" $scene $check $worst]
    }
  }
}

# Save a stage as a database and a DEF
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "saved $stage"
}

# Connect every supply pin to its net
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc block {} {
  return [ord::get_db_block]
}

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

# Find instances whose master matches a pattern
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set_thread_count $::env(FLOW_THREADS)
