# Detailed routing
source [file join [file dirname [info script]] lib.tcl]

load_clocked_stage 5_1_grt
file mkdir $build_dir/reports

# Block V4 beside every SRAM pin that lies level with a supply stripe or within M4 spacing of one. The router can reach
# such a pin by a via on an M5 track over the pin or just inside it, and that via's M4 enclosure then shorts to the
# stripe or breaks its spacing. Where the tracks fall against the pin edge differs from macro to macro, so the
# blockages cover every cut centre whose enclosure comes within spacing of the stripe, from the edge to the M4
# obstruction, whatever the offset.
log_step "SRAM pin via blockages"
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set spacing [$m4 getSpacing]
set master [[ord::get_db] findMaster $sram_master]

# Read the M4 enclosure and cut of the V4 vias
set enclosure 0
set cut 0
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $m4} {
      set enclosure [expr {max($enclosure, -[$box xMin], [$box xMax])}]
    } elseif {$layer eq $v4} {
      set cut [expr {max($cut, -[$box xMin], [$box xMax])}]
    }
  }
}
if {$enclosure == 0 || $cut == 0} {
  error "no V4 via with an M4 enclosure in the technology"
}

# Collect the master's signal pins and supply stripes on M4
set pin_boxes {}
set stripes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m4} {
        continue
      }
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend stripes $corners
      } else {
        lappend pin_boxes $corners
      }
    }
  }
}
set obstruction ""
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m4} {
    set obstruction $box
  }
}
if {$obstruction eq "" || ![llength $pin_boxes] || ![llength $stripes]} {
  error "$sram_master has no M4 pins, stripes or obstruction"
}

# Find the pin edge and the stripe ends on the pin side, on the left or the right of the master
set pins_x0 [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
set pins_x1 [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]
set left [expr {$pins_x1 <= [$obstruction xMin]}]
if {$left} {
  set edge $pins_x0
  set stripe_end [tcl::mathfunc::min {*}[lmap box $stripes {lindex $box 0}]]
  set reach [expr {$stripe_end - $spacing - $enclosure}]
  set gap [list [expr {$reach + $cut}] [expr {[$obstruction xMin] + $enclosure - $cut}]]
  set inside [list [expr {$reach - $edge}] [expr {[$obstruction xMin] + $enclosure - $edge}]]
} else {
  set edge $pins_x1
  set stripe_end [tcl::mathfunc::max {*}[lmap box $stripes {lindex $box 2}]]
  set reach [expr {$stripe_end + $spacing + $enclosure}]
  set gap [list [expr {[$obstruction xMax] - $enclosure + $cut}] [expr {$reach - $cut}]]
  set inside [list [expr {$edge - $reach}] [expr {$edge - [$obstruction xMax] + $enclosure}]]
}

# Take each stripe's rows, widened by the M4 spacing, where a pin lies level with or touches them
set bands {}
foreach stripe $stripes {
  set y0 [expr {[lindex $stripe 1] - $spacing}]
  set y1 [expr {[lindex $stripe 3] + $spacing}]
  foreach box $pin_boxes {
    if {[lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
      lappend bands [list [lindex $gap 0] $y0 [lindex $gap 1] $y1]
      break
    }
  }
}
puts [format "%d bands on each %s, blocking every V4 cut centre more than %d and less than %d nm inside the pin edge" \
  [llength $bands] $sram_master {*}$inside]

# Place the bands on every SRAM in its own orientation, and list the V4 sites that they cover, by the M5 tracks
set m5_grid [[block] findTrackGrid [$tech findLayer M5]]
set m4_grid [[block] findTrackGrid $m4]
set m5_tracks [$m5_grid getGridX]
set m4_tracks [$m4_grid getGridY]
foreach sram [instances_of $sram_master] {
  set transform [$sram getTransform]
  set edge_rect [odb::Rect]
  $edge_rect init $edge 0 $edge 0
  $transform apply $edge_rect
  set edge_x [$edge_rect xMin]
  set box [$sram getBBox]
  set inward [expr {([$box xMin] + [$box xMax]) / 2 > $edge_x ? 1 : -1}]
  set first [tcl::mathfunc::min {*}[lmap x $m5_tracks {expr {($x - $edge_x) * $inward >= 0 ? ($x - $edge_x) * $inward : 1000000}}]]
  set sites 0
  set columns {}
  foreach band $bands {
    set rect [odb::Rect]
    $rect init {*}$band
    $transform apply $rect
    odb::dbObstruction_create [block] $v4 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    if {![llength $columns]} {
      foreach x $m5_tracks {
        if {$x - $cut < [$rect xMax] && $x + $cut > [$rect xMin]} {
          lappend columns [expr {($x - $edge_x) * $inward}]
        }
      }
    }
    foreach y $m4_tracks {
      if {$y - $cut < [$rect yMax] && $y + $cut > [$rect yMin]} {
        incr sites [llength $columns]
      }
    }
  }
  puts [format "%-44s %-2s first M5 track %2d nm inside the pin edge, tracks at %s nm blocked, %d V4 sites" \
    [$sram getName] [$sram getOrient] $first [join [lsort -integer $columns] ", "] $sites]
}

# Route on the signal layers only, with M1 for pin access
log_step "detailed route"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

# Check antennas on the routed wires
log_step "antennas"
puts "[check_antennas] antenna violations after detailed routing"

# Fill every gap in the rows
log_step "fill"
filler_placement $filler_cells
connect_supplies
check_placement

save_stage 5_2_route
