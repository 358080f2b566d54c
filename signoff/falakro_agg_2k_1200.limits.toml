# Falakro-AGG-2K sign-off limits, 1.2 GHz grade: the 2,048-group derivative, sixteen SRAM banks, core_clk at 833 ps

# The same design, outline, pins and power grid as the 1.0625 GHz grade of the derivative

kind = "block"
kit = "asap7"

# Twice the planned size of about 37,000 placed cells: the 1,024-group block with its banks and its crossbar's
# selects and arbiters doubled and an index a bit wider
cells = 74000

[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimate, 3 mW at 1.0625 GHz scaled to 1.2 GHz
[power]
macro_mw.fakeregfile_128x64 = 3.4

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.02499]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Row stream from the column-scan block, which abuts
[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Drain stream to the result merger
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port, test ports and scan shift included
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput
[[goal]]
figure = "bench_uniform_rows_per_lane_cycle"
min = 0.5

[[goal]]
figure = "bench_hot_rows_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: a die of 259.20 um by 64.80 um, 54% starting utilization with sixteen macros
[[goal]]
figure = "die_area_um2"
max = 16796.2
