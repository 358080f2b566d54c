# Falakro-AGG clock domain crossings

# Bound paths from apb_clk to core_clk to one core_clk period. Address and write data are held while the request is
# up, and the core reads them only after the request has passed its two-flop synchronizer, at least one period after
# the first flop could sample it.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
# Drop their hold checks, because the handshake keeps the data stable at every edge that reads it, and a synchronizer
# takes its input at any time
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound paths from core_clk to apb_clk to one apb_clk period. Read data and response are held while the acknowledge is
# up, and the APB side reads them only after the acknowledge has passed its two-flop synchronizer. The core reset
# reaches the APB side through reset synchronizers of its own, bounded in resets.sdc.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $apb_period
# Drop their hold checks for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
