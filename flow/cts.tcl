# Clock tree
source [file join [file dirname [info script]] lib.tcl]

read_timing_scenes
read_db $build_dir/3_4_place.odb
read_mode_constraints
define_timing_scenes

set core [[block] getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]
set column_width [expr {($core_ux - $core_lx) / $lane_count}]

# Put the spine of the tree in the first free row above the SRAMs and their halos
set spine_y 0
foreach sram [instances_of $sram_master] {
  set spine_y [expr {max($spine_y, [[$sram getBBox] yMax])}]
}
set spine_y [expr {$spine_y + [dbu [expr {$macro_halo + $clock_spine_above_macros}]]}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a clock buffer at a place, driven by a net, and return its output net
proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create [block] ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $output
}
set tree_cells {}

# Take the sinks off the clock port before the tree is built
log_step "sinks"
set port_net [[[block] findBTerm $clock_port] getNet]
set sinks [$port_net getITerms]
foreach sink $sinks {
  $sink disconnect
}
puts "[llength $sinks] sinks taken off $clock_port"

# Carry the clock unloaded from its pin to the middle of the strip, one buffer every trunk step
log_step "trunk"
set pin_box [[lindex [[[block] findBTerm $clock_port] getBPins] 0] getBBox]
set from_x [$pin_box xMax]
set from_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set middle_x [expr {($core_lx + $core_ux) / 2}]
set length [expr {abs($middle_x - $from_x) + abs($spine_y - $from_y)}]
set stages [expr {max(1, int(ceil([microns $length] / $clock_trunk_step)))}]
set net $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set share [expr {double($stage) / $stages}]
  set x [expr {round($from_x + $share * ($middle_x - $from_x))}]
  set y [expr {round($from_y + min(1.0, 4.0 * $share) * ($spine_y - $from_y))}]
  set net [clock_buffer clock_trunk_$stage $clock_trunk_buffer $net $x $y]
}
puts [format "trunk of %d buffers over %.1f um" $stages [microns $length]]

# Split the spine in halves at each level, so that every tap lies equally far from the root
log_step "spine"
set root [clock_buffer clock_root $clock_trunk_buffer $net $middle_x $spine_y]
set level_nets [list [list $root $middle_x]]
set span [expr {($core_ux - $core_lx) / 2.0}]
for {set level 1} {(1 << $level) <= $lane_count} {incr level} {
  set span [expr {$span / 2.0}]
  set next {}
  set index 0
  foreach node $level_nets {
    lassign $node net x
    foreach side {-1 1} {
      set branch_x [expr {round($x + $side * $span)}]
      lappend next [list [clock_buffer clock_spine_${level}_$index $clock_tree_buffer $net $branch_x $spine_y] $branch_x]
      incr index
    }
  }
  set level_nets $next
}
set taps [lmap node $level_nets {lindex $node 0}]
puts "[llength $taps] taps at the column centers, [expr {$level - 1}] levels below the root"

# Hang each sink on the tap of its column; a clock gate goes by the middle of its own sinks
log_step "taps"
proc column_of {x} {
  return [expr {max(0, min($::lane_count - 1, int(($x - $::core_lx) / $::column_width)))}]
}
set port_gates {}
set bank_gates {}
foreach sink $sinks {
  set inst [$sink getInst]
  lassign [center $inst] x y
  if {[string match $sram_port_gate_pattern [string map {\\ ""} [$inst getName]]]} {
    lappend port_gates $inst
    continue
  }
  set gate_output [$inst findITerm GCLK]
  if {$gate_output ne "NULL"} {
    if {[regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      dict lappend bank_gates $bank $inst
    }
    set gated [$gate_output getNet]
    set total 0
    set count 0
    foreach load [$gated getITerms] {
      if {[$load getInst] ne $inst} {
        incr total [lindex [center [$load getInst]] 0]
        incr count
      }
    }
    set x [expr {$total / max(1, $count)}]
  }
  $sink connect [lindex $taps [column_of $x]]
}
foreach tap $taps {
  puts "[$tap getName]: [expr {[llength [$tap getITerms]] - 1}] sinks"
}

connect_supplies
keep_sram_clock_room 1
detailed_placement

# Build the leaf trees below the taps, and keep the trunk and spine as drawn
log_step "leaf trees"
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# The spare flops now hang on the tree; mark them do-not-touch as the other spare cells are
set spare_flops 0
foreach inst [[block] getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "$spare_flops spare flops marked do-not-touch"

# Time the ports against the built tree
set ::clock_tree_built 1
read_mode_constraints

# Hang each SRAM port gate on its column's tap, as the bank gates are, or beside its bank's gate on the net that drives
# it, and drive its SRAM clock pin through a buffer, which stands for the bank's leaf buffer. The tree builder would
# balance the gate behind a leaf buffer of its own, which left the pins up to 8 ps past their banks' registers after
# routing.
log_step "SRAM port gates"
set sram_count [llength [instances_of $sram_master]]
if {[llength $port_gates] != 2 * $sram_count} {
  error "found [llength $port_gates] SRAM port gates for $sram_count $sram_master instances"
}
foreach gate $port_gates {
  if {![regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram\.u_(read|write)_gate} [$gate getName] -> bank port]} {
    error "no bank and port in [$gate getName]"
  }
  set output [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1 || [[[lindex $pins 0] getInst] getMaster] ne [[ord::get_db] findMaster $sram_master]} {
    error "[$gate getName] drives more than its SRAM clock pin"
  }
  set sram_pin [lindex $pins 0]
  if {$sram_port_gate_parent eq "bank"} {
    if {![dict exists $bank_gates $bank] || [llength [dict get $bank_gates $bank]] != 1} {
      error "no single register clock gate in bank $bank"
    }
    set bank_gate [dict get $bank_gates $bank]
    set parent [[$bank_gate findITerm CLK] getNet]
    $gate setLocation {*}[$bank_gate getLocation]
  } else {
    set parent [lindex $taps [column_of [lindex [center [$sram_pin getInst]] 0]]]
  }
  [$gate findITerm CLK] connect $parent
  $sram_pin disconnect
  lassign [$gate getLocation] x y
  set buffer_net [clock_buffer sram_clock_${bank}_$port [lindex $sram_clock_buffer_masters 0] $output $x $y]
  $sram_pin connect $buffer_net
}
puts "[llength $port_gates] SRAM port gates hung by $sram_port_gate_parent"

estimate_parasitics -placement
set pairs {}
foreach gate $sram_port_gate_masters {
  foreach buffer $sram_clock_buffer_masters {
    foreach flavor $sram_clock_flavors {
      lappend pairs [list [regsub {_R$} $gate _$flavor] [regsub {_R$} $buffer _$flavor]]
    }
  }
}
tune_sram_clocks $pairs
keep_sram_clock_room 1
detailed_placement

log_step "tree timing"
report_scene_slacks

connect_supplies
save_stage 4_1_cts
