# Falakro-AGG functional mode

set constraint_folder [file dirname [info script]]

# Set the functional periods. A speed grade gives its core_clk period in ps as CORE_PERIOD, from the flow's
# environment or the sign-off mode's variables; without one, the period is the released grade's 941 ps.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 941
}
set apb_period 10000
source [file join $constraint_folder clocks.sdc]

# Hold scan shift off, because functional traffic never shifts the chains
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so that every reset passes its synchronizer
set_case_analysis 0 [get_ports test_mode]

source [file join $constraint_folder boundary.sdc]
source [file join $constraint_folder derates.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Budget each interface against its clock
set row_budget 425
source [file join $constraint_folder row_stream.sdc]
set drain_budget 375
source [file join $constraint_folder drain_stream.sdc]
set apb_budget 5000
source [file join $constraint_folder apb.sdc]
source [file join $constraint_folder test_ports.sdc]

# Bound the resets and the crossings
source [file join $constraint_folder resets.sdc]
source [file join $constraint_folder crossings.sdc]
