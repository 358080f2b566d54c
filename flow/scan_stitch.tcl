# Scan stitching by location
source [file join [file dirname [info script]] lib.tcl]

load_stage 3_2_gplace

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain
log_step "domains"
set domains {}
foreach inst [[block] getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni $scan_clocks} {
    error "scan flop [$inst getName] has no clock from $scan_clocks"
  }
  lassign [center $inst] x y
  dict lappend domains $clock [list $inst $x $y]
}
dict for {clock flops} $domains {
  puts "$clock: [llength $flops] scan flops"
}

# Order a group of flops out to the east along the lower half and back along the upper half
proc loop_order {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set out [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [concat $out $back]
}

# Split core_clk into horizontal bands of equal count, one chain each, and give apb_clk its own chain
set core_chains [expr {$scan_chain_count - 1}]
set core_flops [lsort -integer -index 2 [dict get $domains [lindex $scan_clocks 0]]]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [loop_order [lrange $core_flops $first $last]]
}
dict set chains $scan_apb_chain [loop_order [dict get $domains [lindex $scan_clocks 1]]]

# Move the last flop that is no synchronizer's first stage to the end of each chain
dict for {chain flops} $chains {
  set keep [expr {[llength $flops] - 1}]
  while {$keep >= 0 && [string match $sync_first_stage_pattern [string map {\\ ""} [[lindex $flops $keep 0] getName]]]} {
    incr keep -1
  }
  if {$keep < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set last [lindex $flops $keep]
  dict set chains $chain [concat [lreplace $flops $keep $keep] [list $last]]
}

# Buffer scan_in into the first flop, chain each QN to the next SI, and move scan_out's buffer onto the last QN
log_step "stitch"
set port_buffer [[ord::get_db] findMaster $scan_port_buffer]
set out_gate [[ord::get_db] findMaster $scan_out_gate]
set scan_enable_net [[[block] findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "$scan_enable_port drives nothing"
}
set freed {}
set file [open $build_dir/scan_chains.tsv w]
puts $file "chain\tposition\tinstance\tclock"
dict for {chain flops} $chains {
  set in_port [[block] findBTerm "scan_in\[$chain\]"]
  set out_port [[block] findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create [block] "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create [block] $port_buffer "scan_in_buffer_$chain"]
  set net [odb::dbNet_create [block] "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net
  lassign [center [lindex $flops 0 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]

    # Lift the bit-slice registers' dont_touch for the rewiring alone
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "scan_chain_${chain}_$position"]
      $qn connect $net
    }
    $inst setDoNotTouch $held
    puts $file "$chain\t$position\t[$inst getName]\t[clock_source [$inst findITerm CLK]]"
    incr position
  }

  # Gate the chain's output with the scan enable, so that scan_out stays low in functional mode as in the RTL
  set gate [odb::dbInst_create [block] $out_gate "scan_out_gate_$chain"]
  set gated [odb::dbNet_create [block] "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $gated
  lassign [center [lindex $flops end 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set net $gated

  set out_net [$out_port getNet]
  set driver ""
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal] && [[$pin getInst] findITerm A] ne "NULL"} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq ""} {
    lappend freed $out_net
    $out_port connect $net
  } else {
    set input [$driver findITerm A]
    lappend freed [$input getNet]
    $input disconnect
    $input connect $net
  }
  puts "chain $chain: $position flops"
}
close $file

# Remove the tie cells that drove scan_out in the RTL
proc remove_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      return
    }
    lappend drivers [$pin getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_unread $input
    }
  }
}
foreach net [lsort -unique $freed] {
  remove_if_unread $net
}

connect_supplies

save_stage 3_3_stitch
