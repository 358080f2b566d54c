# Scan flop swap
source [file join [file dirname [info script]] lib.tcl]

load_stage 2_3_pins

set scan_enable [[block] findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port"
}

# Replace each plain flop by its scan twin, keeping D, QN and the clock
log_step "swap"
set swapped 0
set flops {}
foreach inst [[block] getInsts] {
  if {[regexp {^(DFF[A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind suffix]} {
    lappend flops $inst $kind $suffix
  }
}
set kept {}
foreach {inst kind suffix} $flops {
  if {![dict exists $scan_twins $kind]} {
    lappend kept [$inst getName] [[$inst getMaster] getName]
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $kind]_$suffix]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  # Tie SI to the scan enable until the chains are stitched, so it holds 0 in functional mode
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# Only the reset synchronizers may keep a plain flop
foreach {name master} $kept {
  if {![string match $reset_sync_pattern [string map {\\ ""} $name]]} {
    error "$name ($master) has no scan twin and is no reset synchronizer"
  }
  puts "kept $name ($master)"
}

# Check that every clock gate takes its test enable from the scan enable
log_step "clock gates"
set gates 0
foreach gate [instances_of ICG*] {
  set net [[$gate findITerm SE] getNet]
  if {$net eq "NULL" || [$net getName] ne $scan_enable_port} {
    error "clock gate [$gate getName] has SE off $scan_enable_port"
  }
  incr gates
}
puts "$gates clock gates take SE from $scan_enable_port"

connect_supplies

save_stage 2_4_scan
