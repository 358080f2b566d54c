// Bound design assertions

// Clock gates
module agg_clock_gate_assertions (
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  // Fail only on a known low enable, because the enable is unknown until the first reset edge
  no_edge_while_idle: assert property (
    @(posedge gated_clk) !(scan_en === 1'b0 && enable === 1'b0)
  ) else $fatal(1, "%m: gated clock rose in functional mode with its enable low");

endmodule

// SRAM clock pins
module agg_sram_1r1w_assertions (
  input logic read_clock,
  input logic write_clock
);

  // Compare the pins just before every edge of either one
  clocks_in_phase_at_read_edge: assert property (
    @(read_clock) read_clock === write_clock
  ) else $fatal(1, "%m: write clock differs from read clock at a read clock edge");

  clocks_in_phase_at_write_edge: assert property (
    @(write_clock) write_clock === read_clock
  ) else $fatal(1, "%m: read clock differs from write clock at a write clock edge");

endmodule

// Bank pipeline reset
module agg_bank_assertions (
  input logic clk,
  input logic scan_en,
  input logic reset,
  input logic b_valid_q,
  input logic a_valid_q,
  input logic w_valid_q
);

  // Check the stage valids on the edge after each reset edge
  stages_empty_after_reset: assert property (
    @(posedge clk) disable iff (scan_en) reset |=> {b_valid_q, a_valid_q, w_valid_q} === 3'b000
  ) else $fatal(1, "%m: stage valids B, A and W are %b after a reset edge",
                 $sampled({b_valid_q, a_valid_q, w_valid_q}));

endmodule

// Lane reset
module agg_lane_assertions (
  input logic       clk,
  input logic       scan_en,
  input logic       reset,
  input logic       row_valid_q,
  input logic       bus_valid_q,
  input logic [1:0] write_pointer_q,
  input logic [1:0] read_pointer_q,
  input logic [2:0] count_q,
  input logic [7:0] request_q
);

  // Check the valids and the queue on the edge after each reset edge
  valids_clear_after_reset: assert property (
    @(posedge clk) disable iff (scan_en) reset |=> {row_valid_q, bus_valid_q} === 2'b00
  ) else $fatal(1, "%m: row and bus valids are %b after a reset edge", $sampled({row_valid_q, bus_valid_q}));

  queue_empty_after_reset: assert property (
    @(posedge clk) disable iff (scan_en)
      reset |=> {write_pointer_q, read_pointer_q, count_q, request_q} === '0
  ) else $fatal(1, "%m: queue pointers, count or request not cleared by a reset edge");

endmodule

bind agg_clock_gate agg_clock_gate_assertions u_assertions (.*);
bind agg_sram_1r1w agg_sram_1r1w_assertions u_assertions (.read_clock(u_macro.rclk), .write_clock(u_macro.wclk));
bind agg_bank agg_bank_assertions u_assertions (.*);
bind agg_lane agg_lane_assertions u_assertions (.*);
