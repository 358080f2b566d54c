# Metal-only ECO on a released routed layout
#
# Applies a change script to the grade's released final database, routes only the nets whose connections changed with
# every other wire left in place, times the result at SS and FF on extracted wires, and writes the final views as the
# final stage does. The change may reconnect pins and take spare cells, never add, remove, resize or move a cell: the
# stage stops if any instance has another master, place or orientation than in the base.
source [file join [file dirname [info script]] lib.tcl]

set ::clock_tree_built 1
read_timing_scenes
read_db $::env(ECO_BASE)
read_mode_constraints
define_timing_scenes
set final_dir $build_dir/final
file mkdir $final_dir $build_dir/reports

proc eco_plain_name {name} {
  return [string map {\\ ""} $name]
}

# Helpers for change scripts. Names are given without escapes. eco_grade is the speed grade (1062 or 1200), for a
# change whose synthesized gate names differ by grade.
set eco_grade $::env(ECO_GRADE)

proc eco_instance {name} {
  foreach inst [[block] getInsts] {
    if {[eco_plain_name [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

proc eco_pin {name pin} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

# The net on an output pin, made if the pin has none
proc eco_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] eco_[eco_plain_name [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]]
    $net setSigType SIGNAL
    eco_unguarded [list [$iterm getInst]] {
      $iterm connect $net
    }
  }
  return $net
}

# The pins that a net drives
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_connect {iterm net} {
  puts "connect [eco_plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]: \
[expr {[$iterm getNet] eq "NULL" ? "open" : [eco_plain_name [[$iterm getNet] getName]]}] -> [eco_plain_name [$net getName]]"
  # Do-not-touch guards the spare and tie cells and their nets against the repair steps; a metal-only change moves
  # them on purpose, so the guard is lifted for the move and set again
  set guarded [list $net [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} {
    lappend guarded [$iterm getNet]
  }
  eco_unguarded $guarded {
    $iterm disconnect
    $iterm connect $net
  }
}

proc eco_unguarded {objects body} {
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
}

# The nearest spare cell of a master pattern to a point that is not yet taken: the change has not named it, and its
# outputs are all still open
proc eco_nearest_spare_at {master_pattern x y} {
  set best ""
  set best_distance 0
  foreach inst [[block] getInsts] {
    if {![string match ${::spare_prefix}_* [$inst getName]] || ![string match $master_pattern [[$inst getMaster] getName]]
        || [lsearch -exact $::eco_taken [$inst getName]] >= 0} {
      continue
    }
    set free 1
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master_pattern"
  }
  puts [format "spare [$best getName] ([[$best getMaster] getName]) %.1f um from %.1f %.1f" [microns $best_distance] \
    [microns $x] [microns $y]]
  lappend ::eco_taken [$best getName]
  return $best
}

proc eco_pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest free spare of a master pattern to a pin
proc eco_nearest_spare {master_pattern iterm} {
  return [eco_nearest_spare_at $master_pattern {*}[eco_pin_center $iterm]]
}

# The output pin of a register, found by its name as synthesis wrote it (the RTL name and a suffix)
proc eco_register_output {name} {
  set found {}
  foreach inst [[block] getInsts] {
    set plain [eco_plain_name [$inst getName]]
    if {$plain eq $name || [string first "${name}\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  foreach iterm [[lindex $found 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "register $name has no output"
}

# The cell that drives a net
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "nothing drives [eco_plain_name [$net getName]]"
}

# Connect a taken gate's inputs to nets in pin order, and return the net on its output
proc eco_wire {gate inputs} {
  set pins {}
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "[$gate getName] has [llength $pins] inputs, not [llength $inputs]"
  }
  foreach pin $pins net $inputs {
    eco_connect $pin $net
  }
  return [eco_output_net $output]
}

# What the change may not touch, and what it reconnects
proc cell_states {} {
  set states {}
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

log_step "change"
set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental
set eco_taken {}
source $::env(ECO_SCRIPT)
if {[llength [lsort -unique $eco_taken]] != [llength $eco_taken]} {
  error "the change took a spare cell twice: [lsort $eco_taken]"
}
set file [open $build_dir/reports/metal_eco_taken.txt w]
foreach name [lsort -unique $eco_taken] {
  puts $file $name
}
close $file
puts "[llength [lsort -unique $eco_taken]] spare cells taken"

set cells_after [cell_states]
if {$cells_after ne $cells_before} {
  foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    set old [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : "none"}]
    set new [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : "none"}]
    if {$old ne $new} {
      puts "$name: $old -> $new"
    }
  }
  error "the change added, removed, resized or moved a cell, which a metal-only change may not"
}
set pins_after [net_pins]
set changed {}
foreach name [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
  set old [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : ""}]
  set new [expr {[dict exists $pins_after $name] ? [dict get $pins_after $name] : ""}]
  if {$old ne $new} {
    lappend changed $name
  }
}
if {[llength $changed] == 0} {
  error "the change reconnected nothing"
}
set file [open $build_dir/reports/metal_eco_nets.txt w]
foreach name $changed {
  set net [[block] findNet $name]
  puts $file [eco_plain_name $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
puts "[llength $changed] nets reconnected, their wires torn out: [lmap name $changed {eco_plain_name $name}]"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_metal_eco.rpt

log_step "detailed route"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/metal_eco_drc.rpt -verbose 1

log_step "checks"
check_placement
set report $build_dir/reports/final_drc.rpt
drt::check_drc -output_file $report
set file [open $report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "$violations routing violations in the final layout"
set antennas [check_antennas]
puts "$antennas antenna violations in the final layout"
if {$violations > 0 || $antennas > 0} {
  error "the change left $violations routing and $antennas antenna violations"
}

# Time at SS and FF on the extracted wires, and stop on a miss
log_step "extracted timing"
extract_for_timing $build_dir/metal_eco.spef
report_scene_slacks

# Report the worst paths to the ports whose nets the change reconnected, or whose driver it reconnected
set changed_ports {}
foreach name $changed {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach bterm [$net getBTerms] {
    lappend changed_ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach bterm [[$output getNet] getBTerms] {
          lappend changed_ports [$bterm getName]
        }
      }
    }
  }
}
foreach port [lsort -unique $changed_ports] {
  foreach {scene mode corner} $timing_scenes {
    if {$mode ne [lindex $timing_modes 0]} {
      continue
    }
    foreach delay {max min} {
      puts "\n== $port, $scene, [expr {$delay eq "max" ? "setup" : "hold"}]"
      report_checks -to [get_ports $port] -path_delay $delay -scenes $scene -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    }
  }
}
foreach {scene mode corner} $timing_scenes {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0} {
      error "$scene missed at [expr {$delay eq "max" ? "setup" : "hold"}] after the change"
    }
  }
}

log_step "write"
write_def $final_dir/$design.def
write_db $final_dir/$design.odb
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $final_dir/$design.v
foreach {mode sdc} $timing_modes {
  set_mode $mode
  write_sdc $final_dir/${design}_$mode.sdc
}
puts "wrote the changed final views to $final_dir"
