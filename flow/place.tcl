# Placement with repair
source [file join [file dirname [info script]] lib.tcl]

load_stage 3_3_stitch

# Buffer the ports and repair slew, load and fan-out
log_step "repair design"
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

log_step "legalize"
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
