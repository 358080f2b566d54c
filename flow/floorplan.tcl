# Floorplan
source [file join [file dirname [info script]] lib.tcl]

load_netlist

# Size the strip from the synthesized cell and macro area
log_step "outline"
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]

# Solve (aspect * h - 2m)(h - 2m) = core area for the die height h, then round to whole rows
set m2 [expr {2.0 * $core_margin}]
set a $die_aspect
set b [expr {-$m2 * ($a + 1.0)}]
set c [expr {$m2 * $m2 - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
puts [format "die height %.3f um for %.1f%% utilization" $die_height [expr {100.0 * $core_utilization}]]

# Keep the outline fixed at RTL freeze, so that later netlists fit the same strip
if {[info exists frozen_die_height]} {
  set die_height $frozen_die_height
}
set rows [expr {round(($die_height - $m2) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + $m2}]
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {$die_width - $m2}]
set sites [expr {int(floor($core_width / $site_width + 1e-6))}]
set core_width [expr {$sites * $site_width}]

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_width $die_height $core_width $core_height $rows]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# Place the SRAMs flush with the south core edge. With one bank a lane column, each stands at the east side of its
# column facing west. With two, they stand back to back at the middle of the column: the even bank faces west (R0)
# and the odd one east (MY), so that each bank's logic channel lies beside its pins.
log_step "macros"
set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set column_width [expr {$core_width / $lane_count}]
set srams [instances_of $sram_master]
set banks_per_column [expr {[llength $srams] / $lane_count}]
if {$banks_per_column ni {1 2} || [llength $srams] != $banks_per_column * $lane_count} {
  error "found [llength $srams] $sram_master instances for $lane_count lane columns"
}
puts "[llength $srams] banks, $banks_per_column a lane column"

# Read the M5 track grid, whose place against the SRAM pins decides how the router reaches them
set m5_grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
foreach sram $srams {
  set name [$sram getName]
  if {![regexp $sram_bank_pattern [string map {\\ ""} $name] -> bank]} {
    error "no bank number in $name"
  }
  set width [microns [[$sram getMaster] getWidth]]
  set column [expr {$bank / $banks_per_column}]
  if {$banks_per_column == 1} {
    set x [dbu [expr {$core_lx + ($column + 1) * $column_width - $width}]]
    set orientation R0
  } elseif {$bank % 2 == 0} {
    set x [dbu [expr {$core_lx + ($column + 0.5) * $column_width - $width}]]
    set orientation R0
  } else {
    set x [dbu [expr {$core_lx + ($column + 0.5) * $column_width}]]
    set orientation MY
  }

  # Shift the macro by less than one M5 pitch, west if it faces west and east if it faces east, so that the pins' edge
  # lies a set distance from an M5 track, on the macro's side of it. With a track over the pins, the router reaches
  # them by vias on M5 at the macro edge, and those vias break the spacing rules.
  set offset [dbu $sram_pin_track_offset]
  if {$orientation eq "R0"} {
    set x [expr {$x - ($x - $m5_origin - $offset) % $m5_step}]
  } else {
    set x [expr {$x + ($m5_step - ($x + [dbu $width] - $m5_origin + $offset) % $m5_step) % $m5_step}]
  }

  # Move a mirrored bank one more M5 pitch east where it would stand closer to its partner's back than the
  # obstructions' spacing. The macro is 8 nm over a whole number of pitches, so a pair that keeps both pin edges on
  # the track offset is 8 or 56 nm apart, and 8 nm breaks the spacing between their M1 to M3 obstructions.
  if {$orientation eq "MY"} {
    set partner [dbu [expr {$core_lx + ($column + 0.5) * $column_width - $width}]]
    set partner [expr {$partner - ($partner - $m5_origin - $offset) % $m5_step}]
    set spacing 0
    foreach obstruction [[$sram getMaster] getObstructions] {
      set spacing [expr {max($spacing, [[$obstruction getTechLayer] getSpacing])}]
    }
    if {$x - ($partner + [dbu $width]) < $spacing} {
      incr x $m5_step
    }
  }
  set x [microns $x]
  place_macro -macro_name $name -location [list $x $core_ly] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
  puts [format "bank %d  %-40s at %.3f %.3f" $bank $name $x $core_ly]
}

# Shift the M4 tracks onto the SRAM pins, which the south-flush place leaves between the kit's tracks
set master [[ord::get_db] findMaster $sram_master]
set pin_box [[lindex [[$master findMTerm "rdata_out\[0\]"] getMPins] 0] getBBox]
set pin_y [expr {$core_ly + [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
set m4 [[ord::get_db] getTech]
set m4 [$m4 findLayer M4]
set m4_grid [[block] findTrackGrid $m4]
lassign [$m4_grid getGridPatternX 0] x_origin x_count x_step
lassign [$m4_grid getGridPatternY 0] y_origin y_count y_step
set m4_pitch [microns $y_step]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [microns $x_origin] -x_pitch [microns $x_step] \
  -y_offset [expr {fmod($pin_y, $m4_pitch)}] -y_pitch $m4_pitch
puts [format "M4 tracks every %.3f um from %.3f um" $m4_pitch [expr {fmod($pin_y, $m4_pitch)}]]

# Cut rows under the macros and their halos, then add end caps and taps
log_step "taps"
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 2_1_floorplan
