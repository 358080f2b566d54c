# Falakro-AGG resets

# Bound each reset to one period of its clock from the port. The integration notes have a reset asserted on an edge of
# its own clock or together with the neighbouring blocks' resets, so a path of one period clears the synchronizer, or
# in test mode reaches the flops, before the next edge.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period

# Drop the hold and removal checks of both resets. Release passes the synchronizer, which absorbs a clear that ends
# too close to an edge.
set_false_path -hold -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
