# Falakro-AGG on-chip variation

# Derate cells and nets by 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scale the SRAM macros from their typical-only view to the slow and fast corners by the kit's own flop. The late
# factors are the largest SS/TT ratios of DFFHQNx1_ASAP7_75t_R in the kit's RVT sequential Liberty: 1.59 for CLK to
# QN (1.47 at the first table entry) and 2.01 for the setup of D, over entries of 10 ps and more. The early factor is
# the smallest FF/TT ratio of CLK to QN, 0.67. Hold checks keep the view's own value, because that flop's hold at FF
# is not a fixed share of its hold at TT, and a smaller check would be optimistic.
set_timing_derate -late -cell_delay 1.59 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 2.01 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.67 [get_lib_cells */fakeregfile_128x64]
