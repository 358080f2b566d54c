# Hand-off timing in a fresh timer
source [file join [file dirname [file normalize [info script]]] platform.tcl]
set_thread_count $::env(CHECK_THREADS)

set corner $::env(CHECK_CORNER)
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]

# Load the flat netlist at one corner, or the block's timing model inside a frame of its ports
read_lef $tech_lef
if {$::env(CHECK_DESIGN) eq "model"} {
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_LIB)
} else {
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
  }
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Name every file that reading the constraints opens or sources
rename source check_source
rename open check_open
proc source {args} {
  puts "reads [file normalize [lindex $args end]]"
  uplevel 1 [list check_source {*}$args]
}
proc open {name args} {
  puts "reads [file normalize $name]"
  uplevel 1 [list check_open $name {*}$args]
}
if {[info exists ::env(CHECK_CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
rename source {}
rename open {}
rename check_source source
rename check_open open
puts "constraints read"

if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
}

# Report the worst setup and hold slack
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    puts "worst $check slack none"
    continue
  }
  set worst [lindex $paths 0]
  puts [format "worst %s slack %.2f at %s" $check [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

# Report the worst setup and hold slack of the paths from each listed input and to each listed output. An input's
# paths must end at a clocked check, because a max delay from a reset port also ends at every gate that a constant
# closes, where the flat design has an unclocked endpoint and the model none.
proc report_ports {names prefix} {
  foreach name $names {
    set port [get_ports $name]
    set ends [expr {[get_property $port direction] eq "input" ? [list -from $port -to [all_clocks]] : [list -to $port]}]
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths {*}$ends -path_delay $delay -sort_by_slack -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts "${prefix}port $name setup [lindex $slacks 0] hold [lindex $slacks 1]"
  }
}

if {[info exists ::env(CHECK_PORTS)]} {
  set file [open $::env(CHECK_PORTS)]
  set names [read $file]
  close $file
  report_ports $names ""

  # Apply each point's port transitions and loads in turn, and report the same ports again
  if {[info exists ::env(CHECK_POINTS)]} {
    set file [open $::env(CHECK_POINTS)]
    set points [split [string trim [read $file]] "\n"]
    close $file
    foreach line $points {
      lassign $line point script
      set start [clock milliseconds]
      source $script
      report_ports $names "point $point "
      puts "point $point took [expr {[clock milliseconds] - $start}] ms"
    }
  }
}
puts "timing done"
