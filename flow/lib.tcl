# Flow library
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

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

# Read constraints, wire values and barred cells
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::rc_script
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
