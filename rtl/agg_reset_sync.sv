// Reset synchronizer

module agg_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic release_in,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release on the second edge after release_in is high
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= release_in;
      stage2_q <= stage1_q;
    end
  end

  // Let the tester drive the reset directly
  assign reset_out_n = test_mode ? reset_in_n : stage2_q;

endmodule
