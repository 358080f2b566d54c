# Falakro-AGG clocks

# Define both clocks on their ports
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# Allow 3% of each period for setup and 8 ps for hold
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
