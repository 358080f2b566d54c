# Detailed routing
source [file join [file dirname [info script]] lib.tcl]

load_clocked_stage 5_1_grt
file mkdir $build_dir/reports

# Block V4 between each SRAM's pin column and its M4 obstruction wherever a pin lies level with a supply stripe or
# within the M4 spacing of one. The M5 track 36 nm inside the pin edge is the only cut site there, and the M4
# enclosure of a via on it reaches 59 nm in, over the stripe that starts at 48 nm.
if {$sram_stripe_via_blockage} {
  log_step "SRAM pin via blockages"
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set v4 [$tech findLayer V4]
  set spacing [$m4 getSpacing]
  set master [[ord::get_db] findMaster $sram_master]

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
  set pins_x0 [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
  set pins_x1 [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]
  set pins_y0 [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 1}]]
  set pins_y1 [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 3}]]

  # Span the gap from the pin column to the M4 obstruction, on whichever side the pins are
  set obstruction ""
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m4} {
      set obstruction $box
    }
  }
  if {$obstruction eq ""} {
    error "$sram_master has no M4 obstruction"
  }
  if {$pins_x1 <= [$obstruction xMin]} {
    set gap [list $pins_x1 [$obstruction xMin]]
  } else {
    set gap [list [$obstruction xMax] $pins_x0]
  }

  # Take each stripe's rows, widened by the M4 spacing, where they meet the pin column
  set bands {}
  foreach stripe $stripes {
    set y0 [expr {max($pins_y0, [lindex $stripe 1] - $spacing)}]
    set y1 [expr {min($pins_y1, [lindex $stripe 3] + $spacing)}]
    if {$y0 < $y1} {
      lappend bands [list [lindex $gap 0] $y0 [lindex $gap 1] $y1]
    }
  }

  # Place the bands on every SRAM in its own orientation
  set srams [instances_of $sram_master]
  foreach sram $srams {
    set transform [$sram getTransform]
    foreach band $bands {
      set rect [odb::Rect]
      $rect init {*}$band
      $transform apply $rect
      odb::dbObstruction_create [block] $v4 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  puts "[llength $bands] V4 blockages on each of [llength $srams] SRAMs"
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
