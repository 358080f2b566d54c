# Pin placement
source [file join [file dirname [info script]] lib.tcl]

load_stage 2_2_pdn

# Snapping each pin to a track is expected, so drop the note for every pin
suppress_message PPL 70

set die [[block] getDieArea]
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Spread ports evenly over a stretch of one edge, in the order given
proc spread_pins {ports edge layer from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {set location [list $along $::die_uy]}
      south {set location [list $along $::die_ly]}
      west {set location [list $::die_lx $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "%-5s %3d pins on %s from %.2f to %.2f um, %.3f um apart" $edge $count $layer $from $to $step]
}

# List the bits of a bus from one index to another, either way
proc bus_bits {name from to} {
  set step [expr {$to >= $from ? 1 : -1}]
  set bits {}
  for {set bit $from} {$bit != $to + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Put the row stream on the north edge, row 0 at the west end, with the handshake at the middle
log_step "row stream"
set row_bits [expr {[llength [get_ports row_data*]] / $lane_count}]
set north {}
for {set row 0} {$row < $lane_count} {incr row} {
  if {$row == $lane_count / 2} {
    lappend north row_valid row_ready
  }
  lappend north {*}[bus_bits row_data [expr {$row * $row_bits}] [expr {($row + 1) * $row_bits - 1}]]
}
spread_pins $north north $north_pin_layer $core_lx $core_ux

# Center the drain stream over the logic channel at the middle of the strip. The channel runs from the middle, or from
# the halo of a mirrored macro west of it, to the halo of the first macro east of it.
log_step "drain stream"
set column_width [expr {($core_ux - $core_lx) / $lane_count}]
set middle [expr {$core_lx + $lane_count / 2 * $column_width}]
set channel_ux $core_ux
set mirrored_edges {}
foreach sram [instances_of $sram_master] {
  set box [$sram getBBox]
  if {[microns [$box xMin]] >= $middle} {
    set channel_ux [expr {min($channel_ux, [microns [$box xMin]] - $macro_halo)}]
  } elseif {[$sram getOrient] eq "MY"} {
    lappend mirrored_edges [expr {[microns [$box xMax]] + $macro_halo}]
  }
}
set channel_lx [expr {[llength $mirrored_edges] ? [tcl::mathfunc::max {*}$mirrored_edges] : $middle}]
set south [concat [bus_bits drain_tdata 0 47] drain_tvalid drain_tready drain_tlast [bus_bits drain_tdata 48 95]]
spread_pins $south south $south_pin_layer $channel_lx $channel_ux

# Put APB at the north end of the west edge, then clocks and resets, then scan
log_step "west edge"
set west [concat \
  [bus_bits scan_out 15 0] [bus_bits scan_in 15 0] test_mode scan_en \
  apb_rst_n apb_clk core_rst_n core_clk \
  apb_pslverr apb_pready [bus_bits apb_prdata 31 0] [bus_bits apb_pwdata 31 0] [bus_bits apb_paddr 11 0] \
  apb_pwrite apb_penable apb_psel]
spread_pins $west west $west_pin_layer $core_ly $core_uy

# Stop on any port left without a place
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

save_stage 2_3_pins
