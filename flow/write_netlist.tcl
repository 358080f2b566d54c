# Netlist of a stage
source [file join [file dirname [info script]] lib.tcl]

load_stage $::env(NETLIST_STAGE)

# Leave out taps and end caps, which have no function
write_verilog -remove_cells [list $tap_master] $::env(NETLIST_FILE)
