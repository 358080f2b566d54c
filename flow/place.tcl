# Placement with repair
source [file join [file dirname [info script]] lib.tcl]

load_stage 3_3_stitch

# Give each tied pin its own tie cell beside it
log_step "tie cells"
set tie_ports {}
foreach inst [instances_of TIE*] {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set tie_ports "[$master getName]/[$mterm getName]" 1
    }
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation $tie_separation $port
}

# Repair slew, load and fan-out, also on scan_en and test_mode, which the constraints hold constant
log_step "repair design"
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin

log_step "legalize"
keep_sram_clock_room 1
detailed_placement
check_placement

log_step "repair timing"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

connect_supplies

log_step "timing"
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 3_4_place
