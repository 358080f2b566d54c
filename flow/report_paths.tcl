# Timing report by endpoint
source [file join [file dirname [info script]] lib.tcl]

# Time a routed stage on its extracted wires with the clock tree propagated, and a placed one on estimates
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
load_stage $::env(REPORT_STAGE)
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set reports $build_dir/reports
set report_name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "placed"}]
file mkdir $reports

log_step "summary"
report_worst_slack -max
report_tns
report_worst_slack -min

# Write the worst path to each of the most critical endpoints, one line each, for grouping by unit
set ends [find_timing_paths -path_delay max -group_path_count $report_endpoints -endpoint_path_count 1 -slack_max $report_slack_max]
set file [open $reports/${report_name}_paths.tsv w]
puts $file "startpoint\tendpoint\tslack_ps\tclock"
foreach end $ends {
  set clock [get_property $end endpoint_clock]
  set clock_name [expr {$clock eq "" ? "none" : [get_property $clock full_name]}]
  puts $file [join [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [format %.1f [get_property $end slack]] $clock_name] "\t"]
}
close $file
puts "[llength $ends] endpoints below $report_slack_max ps written"

# Keep the worst paths in full
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/${report_name}_checks.txt
