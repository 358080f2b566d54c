# Global placement
source [file join [file dirname [info script]] lib.tcl]

load_stage 2_6_spares

log_step "timing-driven global placement"
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_2_gplace
