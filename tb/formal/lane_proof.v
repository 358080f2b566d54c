// Lane harness clock

module lane_proof;

  reg clk = 1'b0;

  // Toggle the clock on every solver step
  always @($global_clock) clk <= !clk;

  lane_check u_check (.clk(clk));

endmodule
