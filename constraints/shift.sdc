# Falakro-AGG scan shift mode

set constraint_folder [file dirname [info script]]

# Clock both domains at 10 ns for shifting
set core_period 10000
set apb_period 10000
source [file join $constraint_folder clocks.sdc]

# Hold scan shift on, so that every flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, so that each reset follows its port past the synchronizer and the tester controls it
set_case_analysis 1 [get_ports test_mode]

source [file join $constraint_folder boundary.sdc]
source [file join $constraint_folder derates.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Budget every port at half of its clock's period
set row_budget [expr {$core_period / 2.0}]
source [file join $constraint_folder row_stream.sdc]
set drain_budget [expr {$core_period / 2.0}]
source [file join $constraint_folder drain_stream.sdc]
set apb_budget [expr {$apb_period / 2.0}]
source [file join $constraint_folder apb.sdc]
source [file join $constraint_folder test_ports.sdc]

# Bound the resets and the crossings
source [file join $constraint_folder resets.sdc]
source [file join $constraint_folder crossings.sdc]
