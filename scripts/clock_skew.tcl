# Clock arrivals at one corner
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

set corner $::env(SKEW_CORNER)
set clock_name $::env(SKEW_CLOCK)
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
read_def $::env(SKEW_DEF)

# Time with the built tree, on extracted wires where the layout is routed. The timer sees extracted wires only through
# a SPEF file, and without them the tree reads about a third faster.
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
source $rc_script
if {$::env(SKEW_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $rcx_rules
  set spef [file rootname $::env(SKEW_OUT)].spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction wrote no parasitics to $spef"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Collect the register clock pins and the macro clock pins of the clock
set sinks [all_registers -clock $clock_name -clock_pins -edge_triggered]
set macro_pins 0
foreach inst [get_cells -filter "ref_name == $sram_master" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      incr macro_pins
      if {[lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
}
puts "$macro_pins clock pins on $sram_master macros"
puts "[llength $sinks] sinks of $clock_name at $corner"

# Write the early and late arrival of the rising edge at every sink
set file [open $::env(SKEW_OUT) w]
puts $file "pin\tcell\tearly_ps\tlate_ps"
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set cell [get_property [get_lib_cells -of_objects [$pin instance]] name]
  puts $file [join [list [get_full_name $pin] $cell $early $late] "\t"]
}
close $file
puts "wrote $::env(SKEW_OUT)"
