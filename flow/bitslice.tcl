# Bit-slice placement
source [file join [file dirname [info script]] lib.tcl]

load_stage 2_4_scan

# Buffer the ports now, since a held register takes no buffer on its pins later
log_step "port buffers"
buffer_ports

set core [[block] getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set row_step [dbu $row_height]
set site_step [dbu $site_width]
set column_width [expr {($core_ux - $core_lx) / $lane_count}]
set halo [dbu $macro_halo]

# Gather row segments and what already sits in them
set segments {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_ly) / $row_step}]
  dict lappend segments $index [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [[block] getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $core_ly) / $row_step)}]
  set last [expr {([$box yMax] - $core_ly - 1) / $row_step}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list [$box xMin] [$box xMax]]
  }
}

proc is_free {index x0 x1} {
  if {![dict exists $::taken $index]} {
    return 1
  }
  foreach span [dict get $::taken $index] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Find the free site nearest to x in one row, or return an empty list
proc free_site {index x width} {
  if {![dict exists $::segments $index]} {
    return {}
  }
  set limit [dbu $::slice_search_um]
  set x [expr {$::core_lx + round(double($x - $::core_lx) / $::site_step) * $::site_step}]
  for {set shift 0} {$shift <= $limit} {incr shift $::site_step} {
    foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
      foreach segment [dict get $::segments $index] {
        lassign $segment lx ux orient
        if {$candidate >= $lx && $candidate + $width <= $ux && [is_free $index $candidate [expr {$candidate + $width}]]} {
          return [list $candidate $orient]
        }
      }
    }
  }
  return {}
}

# Put a register in the nearest free site of its row, fix it and record its slot
set slots {}
proc place_slot {inst x index} {
  set width [[$inst getMaster] getWidth]
  foreach row [list $index [expr {$index - 1}] [expr {$index + 1}]] {
    set spot [free_site $row $x $width]
    if {$spot ne ""} {
      set index $row
      break
    }
  }
  if {$spot eq ""} {
    error "no free site within $::slice_search_um um of x [microns $x] in row $index for [$inst getName]: [dict get $::segments $index] taken [lsort -integer -index 0 [dict get $::taken $index]]"
  }
  lassign $spot x orient
  set y [expr {$::core_ly + $index * $::row_step}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  dict lappend ::taken $index [list $x [expr {$x + $width}]]
  lappend ::slots [list [$inst getName] $x $y $orient]
}

# Collect the registers of each group with unit, bit and place
set members {}
foreach inst [[block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach {group anchor values patterns} $slice_groups {
    foreach {pattern place} $patterns {
      if {[regexp $pattern $name -> unit bit]} {
        if {$bit eq ""} {
          set bit 0
        }
        dict lappend members $group [list $unit $bit $inst $place]
      }
    }
  }
}

set srams {}
foreach sram [instances_of $sram_master] {
  regexp $sram_bank_pattern [string map {\\ ""} [$sram getName]] -> bank
  dict set srams $bank $sram
}

proc pin_center_y {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach {group anchor values patterns} $slice_groups {
  log_step "$group"
  if {![dict exists $members $group]} {
    error "no register of $group matches"
  }

  # Turn a numeric place into the bit's position in the unit
  set registers {}
  foreach register [dict get $members $group] {
    lassign $register unit bit inst place
    if {[string is integer -strict $place]} {
      set bit [expr {$bit + $place}]
    }
    lappend registers [list $unit $bit $inst $place]
  }
  set registers [lsort -integer -index 1 [lsort -integer -index 0 $registers]]
  set top_row [expr {($core_uy - $core_ly) / $row_step - 1}]
  switch $anchor {
    row_pins {
      # Stack bits under their row pins, as many levels as the flop width needs
      set port [dict get $values port]
      set stride [dict get $values row_stride]
      set bits_per_unit [expr {[llength [get_ports $port*]] / $lane_count}]
      set pin_pitch [expr {double($column_width) / $bits_per_unit}]
      set width [[[lindex $registers 0 2] getMaster] getWidth]
      set levels [expr {int(ceil(1.25 * $width / $pin_pitch))}]
      foreach register $registers {
        lassign $register unit bit inst
        set bterm [[block] findBTerm "$port\[[expr {$unit * $bits_per_unit + $bit}]\]"]
        set pin_x [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$pin_x xMin] + [$pin_x xMax]) / 2 - $width / 2}]
        place_slot $inst $x [expr {$top_row - ($bit % $levels) * $stride}]
      }
      puts "$group: [llength $registers] registers in $levels levels under $port"
    }
    lane_band {
      # Spread bits across the lane column in a band above the macros
      set macro_top 0
      dict for {bank sram} $srams {
        set macro_top [expr {max($macro_top, [[$sram getBBox] yMax])}]
      }
      set first_row [expr {($macro_top + $halo + [dbu [dict get $values above_macros]] - $core_ly) / $row_step}]
      set levels [dict get $values levels]
      set stride [dict get $values row_stride]
      set counts {}
      foreach register $registers {
        dict incr counts [lindex $register 0]
      }
      foreach register $registers {
        lassign $register unit bit inst
        set per_level [expr {int(ceil(double([dict get $counts $unit]) / $levels))}]
        set x [expr {$core_lx + $unit * $column_width + ($bit / $levels + 0.5) * $column_width / $per_level}]
        place_slot $inst [expr {round($x)}] [expr {$first_row + ($bit % $levels) * $stride}]
      }
      puts "$group: [llength $registers] registers in a band from row $first_row"
    }
    macro_pins {
      # Line bits up with their macro pins, beside the halo on the side that the pins face
      set gap [dbu [dict get $values from_halo]]
      foreach register $registers {
        lassign $register unit bit inst place
        set sram [dict get $srams $unit]
        lassign $place pin offset
        if {$offset ne ""} {
          set pin "$pin\[[expr {$bit + $offset}]\]"
        }
        if {[$sram findITerm $pin] eq "NULL"} {
          error "no macro pin $pin for [$inst getName]"
        }
        set width [[$inst getMaster] getWidth]
        if {[$sram getOrient] eq "MY"} {
          set x [expr {[[$sram getBBox] xMax] + $halo + $gap}]
        } else {
          set x [expr {[[$sram getBBox] xMin] - $halo - $gap - $width}]
        }
        set index [expr {([pin_center_y $sram $pin] - $core_ly) / $row_step}]
        place_slot $inst $x $index
      }
      puts "$group: [llength $registers] registers beside the macro pins"
    }
  }
}

# Write the slots for the displacement check
set file [open $build_dir/bitslice_slots.tsv w]
puts $file "instance\tx\ty\torient"
foreach slot $slots {
  puts $file [join $slot "\t"]
}
close $file
puts "[llength $slots] registers fixed in their slots"

save_stage 2_5_bitslice
