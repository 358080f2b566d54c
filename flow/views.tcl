# Hand-off timing view and abstract at one corner
source [file join [file dirname [info script]] lib.tcl]

set corner $::env(VIEW_CORNER)
set final_dir $build_dir/final
set spef_file [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$final_dir/${design}_$corner.spef"}]
set lib_file [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$final_dir/${design}_$corner.lib"}]

# Collect the TT libraries, the same files as at SS
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]

# Load one corner alone, since with several loaded a view takes the slow clock-to-output at the fast corner too
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $final_dir/$design.odb

# Read constraints without port driving cells, whose delay would count into every arc of the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $rc_script
extract_for_timing $spef_file

log_step "timing view $corner"
report_worst_slack -max
report_worst_slack -min

# The model keeps the derates of this session in its setup and hold checks but not in its clock-to-output arcs, so
# the hand-off derates those arcs after it is written
write_timing_model -library_name ${design}_$corner $lib_file
puts "wrote $lib_file"

# Measure the paths of the listed inputs at the clock transitions of the model's tables, from the port to each clock's
# checks. A max delay that ignores clock latency bounds the resets, and the test ports where they cross into the other
# clock, while the model writer counts the capture clock's latency into those setup arcs, so the hand-off writes them
# again from the delay and the required time of these paths.
if {[info exists ::env(VIEW_BOUNDED)]} {
  set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]]
  set bounded_ports [get_ports $::env(VIEW_BOUNDED_PORTS)]
  set bounded [open $::env(VIEW_BOUNDED) w]
  puts $bounded "port\tedge\tclock\tclock_transition\tdata_transition\tdelay\trequired"

  # Sweep the clock transition with a step at the data, then the data transition with a step at the clock
  set sweep {0 5 10 20 40 80 160 320}
  set points [concat [lmap transition $sweep {list $transition 0}] [lmap transition [lrange $sweep 1 end] {list 0 $transition}]]
  foreach point $points {
    lassign $point clock_transition data_transition
    set_input_transition $clock_transition $clock_ports
    set_input_transition $data_transition $bounded_ports
    foreach port $::env(VIEW_BOUNDED_PORTS) {
      foreach edge {rise fall} {
        foreach clock [all_clocks] {
          set paths [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay max \
            -sort_by_slack -group_path_count 1]
          if {![llength $paths]} continue
          set path [lindex $paths 0]
          set start [get_property [lindex [get_property $path points] 0] arrival]
          set delay [format %.4f [expr {[get_property $path arrival] - $start}]]
          set required [format %.4f [get_property $path required]]
          puts $bounded [join [list $port $edge [get_name $clock] $clock_transition $data_transition $delay $required] "\t"]
        }
      }
    }
  }
  set_input_transition 0 $clock_ports
  set_input_transition 0 $bounded_ports
  close $bounded
  puts "wrote $::env(VIEW_BOUNDED) for $::env(VIEW_BOUNDED_PORTS)"
}

# Measure each input port's wire to its first cells at the transitions of the model's tables. The model writer takes
# that wire's delay at a step input only, while late analysis lengthens it with the transition (up to 1.3 ps on the
# derivative's drain_tready net), so the hand-off adds the change to the port's setup and hold tables.
if {[info exists ::env(VIEW_WIRES)]} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set data_ports [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  set wires [open $::env(VIEW_WIRES) w]
  puts $wires "port\tload\ttransition\tmax_rise\tmax_fall\tmin_rise\tmin_fall"
  foreach transition {0 5 10 20 40 80 160 240 320} {
    set_input_transition $transition $data_ports
    foreach port $data_ports {
      foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"] {
        set arrivals [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
          format %.4f [get_property $load $property]
        }]
        puts $wires [join [concat [get_full_name $port] [get_full_name $load] $transition $arrivals] "\t"]
      }
    }
  }
  close $wires
  set_input_transition 0 $data_ports
  puts "wrote $::env(VIEW_WIRES) for [llength $data_ports] input ports"
}

if {[info exists ::env(VIEW_LEF)]} {
  log_step "abstract"

  # Take the M9 straps and the vias onto them out of this session's copy, so that the abstract blocks M1 to M8 over
  # the whole block and leaves M9 open but for the supply pins, where the chip's grid lands
  set top_layer [[ord::get_db_tech] findLayer M9]
  set removed 0
  foreach net [[block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        }
        if {$layer eq $top_layer} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "left out $removed M9 shapes and vias"

  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "wrote $::env(VIEW_LEF)"
}
