# Falakro-AGG flow settings

# Floorplan
set core_utilization 0.54
set die_aspect 4.0

# Die height fixed at RTL freeze (c8c259b): a die of 200.88 by 50.22 um
set frozen_die_height 50.22
set core_margin 0.54
set lane_count 8
set sram_master fakeregfile_128x64
set sram_bank_pattern {g_bank\[([0-9]+)\]}
set macro_halo 1.08
set sram_pin_track_offset 0.012
set tap_distance 20

# Narrowest row piece beside a macro, since the tap step puts no tap of its own in a piece under 14 um
set min_row_um 14.0

# Route signals from M2, because M1 carries the cell pins and rails, and keep M8 and M9 for power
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

# Resistance of M8 and M9 in kohm/um from the extraction rules, because the kit's layer table gives them none
set grid_layer_resistance {M8 8.45e-3 M9 8.89e-3}

# Scan
set scan_enable_port scan_en
set scan_chain_count 16
set scan_apb_chain 15
set scan_clocks {core_clk apb_clk}
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set reset_sync_pattern {u_*_reset.stage*_q*}
set sync_first_stage_pattern {u_sync_*.stage1_q*}

# Bit slices: group, anchor kind, anchor values, then each register pattern (giving unit and bit) with its place
set slice_groups {
  lane_input row_pins {port row_data row_stride 2} {
    {^g_lane\[([0-9]+)\]\.u_lane\.row_q\[([0-9]+)\]} 0
  }
  lane_bus lane_band {above_macros 2.0 levels 2 row_stride 2} {
    {^g_lane\[([0-9]+)\]\.u_lane\.bus_measure_q\[([0-9]+)\]} 0
    {^g_lane\[([0-9]+)\]\.u_lane\.bus_entry_q\[([0-9]+)\]} 32
    {^g_lane\[([0-9]+)\]\.u_lane\.bus_bank_q\[([0-9]+)\]} 39
    {^g_lane\[([0-9]+)\]\.u_lane\.bus_valid_q()\$} 42
  }
  bank_w macro_pins {from_halo 0.0} {
    {^g_bank\[([0-9]+)\]\.u_bank\.w_count_q\[([0-9]+)\]} {wdata_in 0}
    {^g_bank\[([0-9]+)\]\.u_bank\.w_sum_q\[([0-9]+)\]} {wdata_in 16}
    {^g_bank\[([0-9]+)\]\.u_bank\.w_entry_q\[([0-9]+)\]} {waddr_in 0}
    {^g_bank\[([0-9]+)\]\.u_bank\.w_valid_q()\$} {wen_in}
  }
  bank_b macro_pins {from_halo 3.0} {
    {^g_bank\[([0-9]+)\]\.u_bank\.b_measure_q\[([0-9]+)\]} {rdata_out 16}
    {^g_bank\[([0-9]+)\]\.u_bank\.b_entry_q\[([0-9]+)\]} {raddr_in 0}
    {^g_bank\[([0-9]+)\]\.u_bank\.b_valid_q()\$} {ren_in}
    {^g_bank\[([0-9]+)\]\.u_bank\.b_update_q()\$} {ren_in}
  }
}
set slice_search_um 15.0

# Spare cells for metal-only changes: each cluster's kinds and counts, all RVT, whose inputs (the flops' data pins too)
# are tied to the cluster's own TIELO and whose outputs stay open. A cluster fills this many rows, and keeps this far
# from the bit-slice columns and the clock spine. Places: this many lane clusters side by side in each lane column, this
# far above its bus registers, the bank cluster these shares of the way across its channel toward its bit slices and up
# the SRAM, the crossbar cluster this far above the bus band.
set row_data_port row_data
set spare_prefix spare
set spare_cluster_cells {
  INVx2_ASAP7_75t_R 4
  BUFx2_ASAP7_75t_R 4
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  AND2x2_ASAP7_75t_R 3
  OR2x2_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 3
  OAI22x1_ASAP7_75t_R 3
  XOR2x1_ASAP7_75t_R 2
  XNOR2x1_ASAP7_75t_R 2
  DFFHQNx1_ASAP7_75t_R 2
}
set spare_cluster_rows 4
set spare_keepout_um 0.5
set spare_search_um 10.0
set spare_lane_clusters 1
set spare_queue_offset_um 3.0
set spare_channel_share 0.6
set spare_channel_height 0.36
set spare_crossbar_offset_um 1.0

# Every standard cell lies within this reach (Manhattan, to the farthest cell of the nearest cluster), and the spare
# cells take about this share of the standard-cell area
set spare_reach_um 25.0
set spare_share 0.02
set spare_share_tolerance 0.005

# REVISION: the tie pairs of its bits, in a block this far east of the west cluster
set revision_tie_pattern {^u_regs\.u_revision\.g_bit\[(\d+)\]\.u_(low|high)$}
set revision_bits 16
set revision_rows 4
set revision_offset_um 6.0

# Placement
set place_density 0.66
set slvt_share_limit 0.28
set setup_margin 0
set tie_separation 0.2
set slew_margin 10
set cap_margin 10

# Clock tree: trunk and spine buffers, spine height over the SRAM halos in um, and the leaf trees
set clock_port core_clk
set apb_clock_port apb_clk
set clock_wire_layer M5
set clock_trunk_buffer BUFx16f_ASAP7_75t_R
set clock_tree_buffer BUFx12f_ASAP7_75t_R
set clock_trunk_step 125.0
set clock_spine_above_macros 1.0
set clock_max_skew 40
set clock_cluster_size 20

# SRAM port gates hang on their column's tap (tap) or on their bank gate's net (bank), each with one buffer to its SRAM
# clock pin. The clock tree stage picks their sizes from these lists on estimated wires, aiming at this share of the
# bank's register spread at SS and FF. The skew report's timer picks them again on the routed wires, and the flavors
# once more after the ECO. A bank's registers spread over only 2 to 6 ps, and wire delay shrinks less from SS to FF
# than cell delay does, so the plain gates and buffers up to BUFx6f left some pins just outside at one corner with
# every choice. The kit's other gate sizes and the stronger buffers fill the steps between them.
set sram_port_gate_pattern {g_bank*.u_sram.u_*_gate.u_icg}
set sram_port_gate_parent tap
set sram_port_gate_masters {ICGx2_ASAP7_75t_R ICGx2p67DC_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
  ICGx4DC_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set sram_clock_buffer_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set sram_clock_flavors {R L SL}
set sram_clock_target 0.3

# Timing repair behind the clock tree, in ps
set cts_setup_margin 10
set cts_hold_margin 10

# Free the kit's hold cells for hold repair alone. The barred-cell list keeps them out for their pin access, and with
# plain buffers each row input took a chain of three or four. The slowest flavor gives the most delay for its area.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing: share of each layer kept back for the detailed router at global routing. M6 keeps less, because it is the
# only horizontal layer over the SRAMs and carries long straight runs with few pins. Repair margins are in ps.
set route_adjustments {M2-M5 0.25 M6 0.10 M7 0.25}
set route_setup_margin 5
set route_hold_margin 5

# ECO repair on extracted wires, in ps
set eco_setup_margin 5
set eco_hold_margin 5
set case_analysis_ports {scan_en test_mode}

# Timing modes with their constraint files, and the scenes that time them from the clock tree on
set timing_modes {func func.sdc shift shift.sdc}
set timing_scenes {
  func_slow func slow
  func_fast func fast
  shift_fast shift fast
}

# Reports
set report_endpoints 5000
set report_slack_max 150
