# Falakro-AGG flow settings

# Floorplan
set core_utilization 0.54
set die_aspect 4.0
set core_margin 0.54
set lane_count 8
set sram_master fakeregfile_128x64
set sram_bank_pattern {gen_bank\[([0-9]+)\]}
set macro_halo 1.08
set tap_distance 20
set signal_layers M2-M7
set clock_layers M4-M7

# Pins
set north_pin_layer M5
set south_pin_layer M5
set west_pin_layer M4

# Power grid: layer, width, pitch and offset in um
set grid_rail_width 0.018
set grid_straps {
  M5 0.120 2.160 1.080
  M6 0.288 4.320 2.160
  M7 0.544 8.640 4.320
  M8 1.600 10.800 5.400
  M9 1.600 21.600 10.800
}
set sram_straps {
  M5 0.120 2.160 1.080
}
set grid_cut_pitch {M6 0.078 M8 0.114}

# Scan
set scan_enable_port scan_en
set scan_chain_count 16
set scan_apb_chain 15
set scan_clocks {core_clk apb_clk}
set reset_sync_pattern {*u_*reset*.stage_q*}
set sync_first_stage_pattern {*u_*sync*.stage_q\[0\]*}

# Bit slices: group, register pattern giving unit and bit, anchor kind, anchor values
set slice_groups {
  lane_input {^gen_lane\[([0-9]+)\]\.u_lane\.row_q\[([0-9]+)\]} row_pins {port row_data row_stride 2}
  lane_bus {^gen_lane\[([0-9]+)\]\.u_lane\.bus_q\[([0-9]+)\]} lane_band {above_macros 2.0 levels 2 row_stride 2}
  bank_w {^gen_bank\[([0-9]+)\]\.u_bank\.w_q\[([0-9]+)\]} macro_pins {pins {0 63 wdata_in 0} west 0.0}
  bank_b {^gen_bank\[([0-9]+)\]\.u_bank\.b_q\[([0-9]+)\]} macro_pins {pins {32 38 raddr_in 0 0 31 rdata_out 16} west 3.0}
}
set slice_search_um 15.0

# Placement
set place_density 0.66
set setup_margin 0
set slew_margin 10
set cap_margin 10
