# SRAM clock pin arrivals for each flavor of their port gates and buffers
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  foreach grade_settings $::env(FLOW_GRADE_SETTINGS) {
    source $grade_settings
  }
}

set corner $::env(TRIM_CORNER)
switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  default {error "unknown corner $corner"}
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(TRIM_DEF)
set ::clock_tree_built 1
read_sdc $::env(TRIM_SDC)
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
set spef [file rootname $::env(TRIM_OUT)].spef
write_spef $spef
read_spef $spef

# Find the SRAM clock buffers and the port gates ahead of them
set cells {}
foreach buffer [get_cells sram_clock_*] {
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]] -filter "direction == output"]]
  set sram_pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] -filter "direction == input"]
  lappend cells [list [get_full_name $buffer] [get_full_name $gate] [get_full_name $sram_pin]]
}
set expected [expr {2 * [llength [get_cells -filter "ref_name == $sram_master" *]]}]
if {[llength $cells] != $expected} {
  error "found [llength $cells] SRAM clock buffers, expected $expected"
}

proc midway {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Shapes of a master's pin, to keep a port gate's clock pin as routed
proc pin_shapes {master pin} {
  set shapes {}
  foreach mpin [[[[ord::get_db] findMaster $master] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Candidates: every pair of flavors on the cells' own sizes, or on every pair of the settings' sizes. A port gate takes
# only the sizes whose clock pin has its own shapes, because its clock net is the bank's, and a new pin there would
# have that net routed again, which moves the bank's registers and its other SRAM clock pin away from their prediction.
# A run takes every TRIM_PARTS-th candidate from TRIM_PART on.
proc candidate_masters {gate buffer} {
  set gate_name [get_property [get_lib_cells -of_objects [get_cells $gate]] name]
  set buffer_name [get_property [get_lib_cells -of_objects [get_cells $buffer]] name]
  set pairs {}
  if {$::env(TRIM_CONFIRM) ne ""} {
    lappend pairs [list [dict get $::chosen [string map {\\ ""} $gate]] [dict get $::chosen [string map {\\ ""} $buffer]]]
  } elseif {!$::env(TRIM_SIZES)} {
    foreach gate_flavor $::sram_clock_flavors {
      foreach buffer_flavor $::sram_clock_flavors {
        lappend pairs [list [regsub {_[A-Z]+$} $gate_name _$gate_flavor] [regsub {_[A-Z]+$} $buffer_name _$buffer_flavor]]
      }
    }
  } else {
    set clock_pin [pin_shapes $gate_name CLK]
    foreach gate_master $::sram_port_gate_masters {
      if {[pin_shapes $gate_master CLK] ne $clock_pin} {
        continue
      }
      foreach buffer_master $::sram_clock_buffer_masters {
        foreach gate_flavor $::sram_clock_flavors {
          foreach buffer_flavor $::sram_clock_flavors {
            lappend pairs [list [regsub {_[A-Z]+$} $gate_master _$gate_flavor] [regsub {_[A-Z]+$} $buffer_master _$buffer_flavor]]
          }
        }
      }
    }
  }
  return $pairs
}

# Read the chosen masters when the choice is timed as a whole, and put them in before the registers are timed
set chosen {}
if {$::env(TRIM_CONFIRM) ne ""} {
  set swap_file [open $::env(TRIM_CONFIRM)]
  foreach line [lrange [split [string trim [read $swap_file]] "\n"] 1 end] {
    dict set chosen {*}[split $line "\t"]
  }
  close $swap_file
  foreach entry $cells {
    foreach cell [lrange $entry 0 1] {
      replace_cell [get_cells $cell] [dict get $chosen [string map {\\ ""} $cell]]
    }
  }
}

# Write the registers of each bank once, then each SRAM pin under every pair of flavors
set file [open $::env(TRIM_OUT) w]
puts $file "kind\tname\tgate\tgate_master\tbuffer\tbuffer_master\tarrival_ps"
foreach pin [expr {$::env(TRIM_PART) == 0 ? [all_registers -clock_pins -edge_triggered] : {}}] {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[regexp {^g_bank\[\d+\]\.u_bank\.} $name] && ![string match *u_macro* $name]} {
    puts $file [join [list register $name - - - - [midway $pin]] "\t"]
  }
}
set candidates {}
foreach entry $cells {
  lassign $entry buffer gate sram_pin
  dict set candidates $buffer [candidate_masters $gate $buffer]
}

# Time every pin under each candidate index at once. A cell with fewer candidates than the longest list takes its
# list again from the start.
set count [tcl::mathfunc::max {*}[lmap entry $cells {llength [dict get $candidates [lindex $entry 0]]}]]
for {set index $::env(TRIM_PART)} {$index < $count} {incr index $::env(TRIM_PARTS)} {
  foreach entry $cells {
    lassign $entry buffer gate sram_pin
    set choices [dict get $candidates $buffer]
    lassign [lindex $choices [expr {$index % [llength $choices]}]] gate_master buffer_master
    replace_cell [get_cells $gate] $gate_master
    replace_cell [get_cells $buffer] $buffer_master
  }
  foreach entry $cells {
    lassign $entry buffer gate sram_pin
    set gate_master [get_property [get_lib_cells -of_objects [get_cells $gate]] name]
    set buffer_master [get_property [get_lib_cells -of_objects [get_cells $buffer]] name]
    set name [string map {\\ ""} $sram_pin]
    puts $file [join [list sram $name $gate $gate_master $buffer $buffer_master [midway [get_pins $sram_pin]]] "\t"]
  }
}
close $file
puts "wrote $::env(TRIM_OUT)"
