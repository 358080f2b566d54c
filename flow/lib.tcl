# Flow library
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

# A design's and speed grade's own settings, read last and in order, override the shared ones
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  foreach grade_settings $::env(FLOW_GRADE_SETTINGS) {
    source $grade_settings
  }
}

set build_dir $::env(FLOW_BUILD)
set design $::env(FLOW_DESIGN)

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

# SRAM clock pins against their banks' registers
#
# Each SRAM clock pin is driven by a buffer named sram_clock_BANK_PORT behind its port gate. A pin and a register are
# compared at the rising clock edge, midway between the early and the late arrival, in the slow and the fast functional
# scene, as the skew report does. The fit of a pin is how far it lies outside its bank's register spread in both scenes,
# with the distance from the target share of the spread to break ties.
set sram_clock_scenes {func_slow func_fast}

proc sram_clock_buffers {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp {^sram_clock_(\d+)_(read|write)$} [$inst getName] -> bank port]} {
      set gate [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
      set pin ""
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::sram_master]} {
          set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$pin eq ""} {
        error "[$inst getName] drives no $::sram_master clock pin"
      }
      lappend found [list $bank $port $gate $inst $pin]
    }
  }
  set expected [expr {2 * [llength [instances_of $::sram_master]]}]
  if {[llength $found] != $expected} {
    error "found [llength $found] SRAM clock buffers, expected $expected"
  }
  return $found
}

proc bank_register_pins {} {
  set banks {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property [get_lib_cells -of_objects $inst] name] eq $::sram_master} {
      continue
    }
    if {[regexp {^g_bank\[(\d+)\]} [string map {\\ ""} [get_full_name $pin]] -> bank]} {
      dict lappend banks $bank $pin
    }
  }
  return $banks
}

proc midway_arrival {scene pin} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Spread of each bank's registers in each scene, as a dict of bank and scene to the earliest and latest
proc bank_register_spreads {} {
  set spreads {}
  dict for {bank pins} [bank_register_pins] {
    foreach scene $::sram_clock_scenes {
      set times [lmap pin $pins {midway_arrival $scene $pin}]
      dict set spreads $bank $scene [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  return $spreads
}

proc sram_clock_fit {spreads bank pin} {
  set outside 0.0
  set offset 0.0
  set arrivals {}
  foreach scene $::sram_clock_scenes {
    set arrival [midway_arrival $scene [get_pins $pin]]
    lassign [dict get $spreads $bank $scene] low high
    set outside [expr {$outside + max(0.0, $low - $arrival) + max(0.0, $arrival - $high)}]
    set offset [expr {$offset + abs($arrival - ($low + $::sram_clock_target * ($high - $low)))}]
    lappend arrivals $arrival
  }
  return [list $outside $offset $arrivals]
}

# Try each pair of gate and buffer masters on every SRAM clock pin at once, and keep the best pair for each pin
proc tune_sram_clocks {pairs} {
  set spreads [bank_register_spreads]
  set buffers [sram_clock_buffers]
  set best {}
  foreach pair $pairs {
    foreach entry $buffers {
      lassign $entry bank port gate buffer pin
      $gate swapMaster [[ord::get_db] findMaster [lindex $pair 0]]
      $buffer swapMaster [[ord::get_db] findMaster [lindex $pair 1]]
    }
    foreach entry $buffers {
      lassign $entry bank port gate buffer pin
      set fit [sram_clock_fit $spreads $bank $pin]
      set key [lrange $fit 0 1]
      if {![dict exists $best $pin] || [fit_better $key [lrange [dict get $best $pin] 0 1]]} {
        dict set best $pin [concat $key [$gate getMaster] [$buffer getMaster]]
      }
    }
  }
  foreach entry $buffers {
    lassign $entry bank port gate buffer pin
    lassign [dict get $best $pin] outside offset gate_master buffer_master
    $gate swapMaster $gate_master
    $buffer swapMaster $buffer_master
  }
  foreach entry $buffers {
    lassign $entry bank port gate buffer pin
    lassign [sram_clock_fit $spreads $bank $pin] outside offset arrivals
    set line [format "%-40s %-22s %-20s" $pin [[$gate getMaster] getName] [[$buffer getMaster] getName]]
    foreach scene $::sram_clock_scenes arrival $arrivals {
      lassign [dict get $spreads $bank $scene] low high
      append line [format " %s %.1f in %.1f to %.1f," $scene $arrival $low $high]
    }
    puts [format "%s %.1f ps outside" $line $outside]
  }
}

proc fit_better {key other} {
  lassign $key outside offset
  lassign $other other_outside other_offset
  if {abs($outside - $other_outside) > 0.05} {
    return [expr {$outside < $other_outside}]
  }
  return [expr {$offset < $other_offset}]
}

# SRAM port gates and their clock buffers
proc sram_clock_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $::sram_port_gate_pattern $name]} {
      lappend cells $inst $::sram_port_gate_masters
    } elseif {[regexp {^sram_clock_\d+_(read|write)$} $name]} {
      lappend cells $inst $::sram_clock_buffer_masters
    }
  }
  return $cells
}

# Keep free sites on the right of each SRAM port gate and clock buffer, up to the width of the widest master that its
# trims may choose, so that a resize on the routed design fits in place and the legalizer moves no cell. With keep 0
# the room is released, for the fillers.
proc keep_sram_clock_room {keep} {
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set sites 0
  set count 0
  foreach {inst masters} [sram_clock_cells] {
    set widest [tcl::mathfunc::max {*}[lmap name $masters {[[ord::get_db] findMaster $name] getWidth}]]
    set room [expr {$keep ? int(ceil(double($widest - [[$inst getMaster] getWidth]) / $site_width)) : 0}]
    set_placement_padding -instances [list [$inst getName]] -right $room -left 0
    incr sites $room
    incr count
  }
  puts [expr {$keep ? "room of $sites sites kept beside $count SRAM clock cells" : "room beside $count SRAM clock cells released"}]
}

# Swap the masters that a list of instance and master names gives, and leave every place as it is
proc apply_swaps {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[lindex $lines 0] ne "instance\tmaster"} {
    error "$path has no header"
  }
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] name master_name
    set inst [[block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "$path: no instance $name or master $master_name"
    }
    $inst swapMaster $master
  }
  puts "[expr {[llength $lines] - 1}] masters set from $path"
}
