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

# The nearest spare cell of a master pattern to a pin whose outputs are all still open, that is, not yet taken
proc eco_nearest_spare {master_pattern iterm} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst [[block] getInsts] {
    if {![string match ${::spare_prefix}_* [$inst getName]] || ![string match $master_pattern [[$inst getMaster] getName]]} {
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
  puts [format "spare [$best getName] ([[$best getMaster] getName]) %.1f um from the pin" [microns $best_distance]]
  lappend ::eco_taken [$best getName]
  return $best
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
