// Bank SRAM, 128 words of 64 bits

module agg_sram_1r1w (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Clock each port only in the cycles that it reads or writes. The macro charges every clock edge whatever its
  // enables, and it holds its read data while the read clock is stopped, as on an edge with ren_in low.
  agg_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_enable),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  agg_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
