# Spare cells and the REVISION tie pairs
#
# Places a cluster of spare cells at each place of the data flow that a metal-only change may need, and the tie pairs
# of the REVISION register at the west end, before global placement. Every cell placed here is fixed and do-not-touch,
# so that no later step moves, sizes or rewires it; the spare flops get do-not-touch once the clock tree is built
# (flow/cts.tcl), because the tree builder has to reconnect their clock pins. Each region is found by query: pins, the
# SRAMs and the bit-slice registers, which stand fixed by now.
source [file join [file dirname [info script]] lib.tcl]

load_stage 2_5_bitslice

set core [[block] getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set row_step [dbu $row_height]
set site_step [dbu $site_width]
set column_width [expr {($core_ux - $core_lx) / $lane_count}]

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
  if {[llength $values] == 0} {
    error "mean of nothing"
  }
  return [expr {round(double([tcl::mathop::+ {*}$values]) / [llength $values])}]
}

# Pin centers of the ports that match a pattern
proc port_centers {pattern} {
  set found {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend found [list [center_x $box] [center_y $box]]
    }
  }
  if {[llength $found] == 0} {
    error "no port matches $pattern"
  }
  return $found
}

# Free sites: row segments, and the spans that fixed cells take in each row
set segments {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend segments [expr {([$box yMin] - $core_ly) / $row_step}] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
proc take {box} {
  set first [expr {max(0, ([$box yMin] - $::core_ly) / $::row_step)}]
  set last [expr {([$box yMax] - $::core_ly - 1) / $::row_step}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::taken $index [list [$box xMin] [$box xMax]]
  }
}
foreach inst [[block] getInsts] {
  if {[$inst isFixed]} {
    take [$inst getBBox]
  }
}

# Keep-outs: the bit-slice registers, widened, and the rows of the clock spine. A bank's registers are kept out one pin
# range at a time, because the ranges leave gaps as tall as a cluster (no register serves the write mask pins), and the
# narrow channels beside mirrored banks need them.
log_step "keep-outs"
proc grow_box {boxes_name key box} {
  upvar 1 $boxes_name boxes
  if {[dict exists $boxes $key]} {
    lassign [dict get $boxes $key] lx ly ux uy
    dict set boxes $key [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
      [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
  } else {
    dict set boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set slice_boxes {}
set kept_boxes {}
foreach inst [[block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach {group anchor values patterns} $slice_groups {
    foreach {pattern place} $patterns {
      if {[regexp $pattern $name -> unit bit]} {
        grow_box slice_boxes "$group $unit" [$inst getBBox]
        if {$anchor eq "macro_pins"} {
          grow_box kept_boxes "$group $unit [lindex $place 0]" [$inst getBBox]
        } else {
          grow_box kept_boxes "$group $unit" [$inst getBBox]
        }
      }
    }
  }
}
set margin [dbu $spare_keepout_um]
set keepouts {}
dict for {key box} $kept_boxes {
  lassign $box lx ly ux uy
  lappend keepouts [list [expr {$lx - $margin}] [expr {$ly - $margin}] [expr {$ux + $margin}] [expr {$uy + $margin}]]
}

set srams {}
set sram_top 0
foreach sram [instances_of $sram_master] {
  regexp $sram_bank_pattern [string map {\\ ""} [$sram getName]] -> bank
  dict set srams $bank $sram
  set sram_top [expr {max($sram_top, [[$sram getBBox] yMax])}]
}
set spine_y [expr {$sram_top + [dbu [expr {$macro_halo + $clock_spine_above_macros}]]}]
lappend keepouts [list $core_lx [expr {$spine_y - $row_step - $margin}] $core_ux [expr {$spine_y + 2 * $row_step + $margin}]]
puts "[dict size $kept_boxes] bit-slice boxes and the clock spine at [format %.2f [microns $spine_y]] um kept out"

proc in_keepout {lx ly ux uy} {
  foreach box $::keepouts {
    lassign $box klx kly kux kuy
    if {$lx < $kux && $ux > $klx && $ly < $kuy && $uy > $kly} {
      return 1
    }
  }
  return 0
}

proc span_free {index x0 x1} {
  if {![dict exists $::segments $index]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::segments $index] {
    lassign $segment lx ux
    if {$x0 >= $lx && $x1 <= $ux} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::taken $index]} {
    foreach span [dict get $::taken $index] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# Find the free block of rows, each with its own width, nearest a target center, stepping out a site and a row at a
# time. Returns the first row and the west edge.
proc find_block {x y widths} {
  set rows [llength $widths]
  set width [tcl::mathfunc::max {*}$widths]
  set limit [dbu $::spare_search_um]
  set first_row [expr {round(double($y - $::core_ly) / $::row_step - $rows / 2.0)}]
  set west [expr {$::core_lx + round(double($x - $width / 2 - $::core_lx) / $::site_step) * $::site_step}]
  set best {}
  for {set dy 0} {$dy * $::row_step <= $limit} {incr dy} {
    foreach row [lsort -unique [list [expr {$first_row - $dy}] [expr {$first_row + $dy}]]] {
      for {set dx 0} {$dx <= $limit} {incr dx $::site_step} {
        foreach lx [lsort -unique [list [expr {$west - $dx}] [expr {$west + $dx}]]] {
          set distance [expr {$dx + $dy * $::row_step}]
          if {$best ne "" && $distance >= [lindex $best 0]} {
            break
          }
          set ly [expr {$::core_ly + $row * $::row_step}]
          if {[in_keepout $lx $ly [expr {$lx + $width}] [expr {$ly + $rows * $::row_step}]]} {
            continue
          }
          set fits 1
          for {set i 0} {$i < $rows} {incr i} {
            if {![span_free [expr {$row + $i}] $lx [expr {$lx + [lindex $widths $i]}]]} {
              set fits 0
              break
            }
          }
          if {$fits} {
            set best [list $distance $row $lx]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free block of $rows rows within $::spare_search_um um of [microns $x] [microns $y]"
  }
  return [lrange $best 1 2]
}

# Place a list of instances as a block near a target: rows filled in turn, widest cells first
proc place_block {insts x y rows} {
  set sorted [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
  }}} $insts]
  set row_cells [lrepeat $rows {}]
  set widths [lrepeat $rows 0]
  foreach inst $sorted {
    set narrow 0
    for {set i 1} {$i < $rows} {incr i} {
      if {[lindex $widths $i] < [lindex $widths $narrow]} {
        set narrow $i
      }
    }
    lset row_cells $narrow [concat [lindex $row_cells $narrow] [list $inst]]
    lset widths $narrow [expr {[lindex $widths $narrow] + [[$inst getMaster] getWidth]}]
  }
  lassign [find_block $x $y $widths] first_row west
  for {set i 0} {$i < $rows} {incr i} {
    set index [expr {$first_row + $i}]
    set orient [lindex [dict get $::segments $index] 0 2]
    set lx $west
    foreach inst [lindex $row_cells $i] {
      $inst setOrient $orient
      $inst setLocation $lx [expr {$::core_ly + $index * $::row_step}]
      $inst setPlacementStatus FIRM
      incr lx [[$inst getMaster] getWidth]
    }
    dict lappend ::taken $index [list $west $lx]
  }
  return [list $west [expr {$::core_ly + $first_row * $::row_step}]]
}

# Cluster centers, each found from the data flow
log_step "cluster places"
set targets {}

# One in each lane column under its queue, or several side by side: the column's row pins give x, and the top of the
# lane's bus registers y
set rows_per_lane [expr {[llength [port_centers $row_data_port*]] / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set xs {}
  for {set bit 0} {$bit < $rows_per_lane} {incr bit} {
    set box [[lindex [[[block] findBTerm "$row_data_port\[[expr {$lane * $rows_per_lane + $bit}]\]"] getBPins] 0] getBBox]
    lappend xs [center_x $box]
  }
  set bus_top [lindex [dict get $slice_boxes "lane_bus $lane"] 3]
  set y [expr {$bus_top + [dbu $spare_queue_offset_um]}]
  for {set part 0} {$part < $spare_lane_clusters} {incr part} {
    set first [expr {$part * $rows_per_lane / $spare_lane_clusters}]
    set last [expr {($part + 1) * $rows_per_lane / $spare_lane_clusters - 1}]
    set cluster [expr {$spare_lane_clusters == 1 ? "lane$lane" : "lane${lane}_$part"}]
    lappend targets $cluster [mean [lrange $xs $first $last]] $y
  }
}

# One in each bank's logic channel, on the side that its pins face: part of the way from the channel's far side (the
# next macro's halo or the core edge) to the bank's own bit-slice columns, and part of the way up the SRAM
set halo [dbu $macro_halo]
foreach bank [lsort -integer [dict keys $srams]] {
  set box [[dict get $srams $bank] getBBox]
  lassign [dict get $slice_boxes "bank_b $bank"] b_lx b_ly b_ux b_uy
  lassign [dict get $slice_boxes "bank_w $bank"] w_lx w_ly w_ux w_uy
  if {[[dict get $srams $bank] getOrient] eq "MY"} {
    set far $core_ux
    dict for {other sram} $srams {
      if {[[$sram getBBox] xMin] >= [$box xMax]} {
        set far [expr {min($far, [[$sram getBBox] xMin] - $halo)}]
      }
    }
    set slice_edge [expr {max($b_ux, $w_ux)}]
    set x [expr {$far - round($spare_channel_share * ($far - $slice_edge))}]
  } else {
    set far $core_lx
    dict for {other sram} $srams {
      if {[[$sram getBBox] xMax] <= [$box xMin]} {
        set far [expr {max($far, [[$sram getBBox] xMax] + $halo)}]
      }
    }
    set slice_edge [expr {min($b_lx, $w_lx)}]
    set x [expr {$far + round($spare_channel_share * ($slice_edge - $far))}]
  }
  lappend targets bank$bank $x [expr {$core_ly + round($spare_channel_height * ([$box yMax] - [$box yMin]))}]
}

# One at the middle of the crossbar band, beside the arbiters, which sit next to the row handshake pins
set xs [lmap center [concat [port_centers row_valid] [port_centers row_ready]] {lindex $center 0}]
set bus_top 0
dict for {key box} $slice_boxes {
  if {[string match "lane_bus *" $key]} {
    set bus_top [expr {max($bus_top, [lindex $box 3])}]
  }
}
lappend targets crossbar [mean $xs] [expr {$bus_top + [dbu $spare_crossbar_offset_um]}]

# One at the drain's output register, over the middle of the drain pins on the south edge
set xs [lmap center [port_centers drain_*] {lindex $center 0}]
lappend targets drain [mean $xs] $core_ly

# One at the west end, beside the APB and register logic, level with the APB pins
set ys [lmap center [port_centers apb_*] {lindex $center 1}]
lappend targets west $core_lx [mean $ys]

# Build and place the clusters
log_step "clusters"
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set clock_net [[[block] findBTerm $clock_port] getNet]
set records {}
set cluster_area 0.0
foreach {cluster x y} $targets {
  set tie [odb::dbInst_create [block] $tie_master ${spare_prefix}_${cluster}_tie]
  set tie_net [odb::dbNet_create [block] ${spare_prefix}_${cluster}_tie_out]
  $tie_net setSigType SIGNAL
  [$tie findITerm $tie_pin] connect $tie_net
  set insts [list $tie]
  foreach {master count} $spare_cluster_cells {
    set kind [string tolower [regsub {x[0-9p]+[a-z]?_ASAP7_75t_R$} $master ""]]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${spare_prefix}_${cluster}_${kind}_$i]
      foreach mterm [[$inst getMaster] getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$pin eq "CLK"} {
          [$inst findITerm $pin] connect $clock_net
        } else {
          [$inst findITerm $pin] connect $tie_net
        }
      }
      lappend insts $inst
    }
  }
  lassign [place_block $insts $x $y $spare_cluster_rows] lx ly
  foreach inst $insts {
    if {![string match DFF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set master [$inst getMaster]
    set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lassign [$inst getLocation] ix iy
    lappend records [list [$inst getName] [$master getName] $ix $iy [$inst getOrient] $cluster spare]
  }
  $tie_net setDoNotTouch 1
  puts [format "%-9s %2d cells at %7.2f %6.2f (aimed at %7.2f %6.2f)" $cluster [llength $insts] \
    [microns $lx] [microns $ly] [microns $x] [microns $y]]
}
puts [format "%d clusters, %.1f um2 of spare cells" [expr {[llength $targets] / 3}] $cluster_area]

# REVISION: each bit's tie pair side by side, the pairs in a block beside the west cluster
log_step "REVISION tie pairs"
set pairs {}
foreach inst [[block] getInsts] {
  if {[regexp $revision_tie_pattern [string map {\\ ""} [$inst getName]] -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
if {[dict size $pairs] != $revision_bits} {
  error "found [dict size $pairs] REVISION tie pairs, expected $revision_bits"
}
set pair_cells {}
foreach bit [lsort -integer [dict keys $pairs]] {
  foreach side {low high} {
    if {![dict exists $pairs $bit $side]} {
      error "REVISION bit $bit has no $side tie cell"
    }
  }
}
# A pair is placed as one unit, so that its two cells stand side by side in one row
set lowest [lindex [lsort -integer [dict keys $pairs]] 0]
set pair_width [expr {[[[dict get $pairs $lowest low] getMaster] getWidth] + [[[dict get $pairs $lowest high] getMaster] getWidth]}]
set per_row [expr {int(ceil(double($revision_bits) / $revision_rows))}]
set widths [lrepeat $revision_rows [expr {$per_row * $pair_width}]]
lassign [lrange $targets end-1 end] west_x west_y
lassign [find_block [expr {$west_x + [dbu $revision_offset_um]}] $west_y $widths] first_row block_west
set bits [lsort -integer [dict keys $pairs]]
for {set i 0} {$i < $revision_bits} {incr i} {
  set bit [lindex $bits $i]
  set index [expr {$first_row + $i / $per_row}]
  set lx [expr {$block_west + ($i % $per_row) * $pair_width}]
  set orient [lindex [dict get $segments $index] 0 2]
  foreach side {low high} {
    set inst [dict get $pairs $bit $side]
    $inst setOrient $orient
    $inst setLocation $lx [expr {$core_ly + $index * $row_step}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr lx [[$inst getMaster] getWidth]
    lappend records [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] revision tie]
  }
}
for {set i 0} {$i < $revision_rows} {incr i} {
  dict lappend taken [expr {$first_row + $i}] [list $block_west [expr {$block_west + $per_row * $pair_width}]]
}
puts [format "%d REVISION tie pairs in %d rows at %.2f %.2f" $revision_bits $revision_rows [microns $block_west] \
  [microns [expr {$core_ly + $first_row * $row_step}]]]

# Record every place, for the checks after placement and in the final layout
set file [open $build_dir/spare_cells.tsv w]
puts $file "instance\tmaster\tx\ty\torient\tcluster\tkind"
foreach record $records {
  puts $file [join $record "\t"]
}
close $file
puts "[llength $records] spare and tie cells recorded"

connect_supplies

save_stage 2_6_spares
