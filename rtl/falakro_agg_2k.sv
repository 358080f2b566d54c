// Falakro-AGG group-by aggregation slice, 2,048 groups

module falakro_agg_2k
  import agg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [647:0] row_data,

  output logic         drain_tvalid,
  input  logic         drain_tready,
  output logic [95:0]  drain_tdata,
  output logic         drain_tlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int BANKS = 16;

  `include "agg_slice.svh"

endmodule
