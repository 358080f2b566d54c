# Falakro-AGG clock domain crossings

# Bound paths from apb_clk to core_clk to one core_clk period. The request crosses through a two-flop synchronizer,
# and address and write data are held while it is up, so the core reads them at least one period after they settle.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
# Drop their hold checks, because the handshake holds the data and the synchronizer takes any timing of the request
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound paths from core_clk to apb_clk to one apb_clk period. Acknowledge and the core reset state cross through
# two-flop synchronizers, and read data and response are held while the acknowledge is up.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $apb_period
# Drop their hold checks for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
