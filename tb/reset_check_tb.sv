// Reset check testbench

`timescale 1ns/1ps

// Pick the design by its bank count: falakro_agg has 8 banks, falakro_agg_2k 16
`ifndef FALAKRO_BANKS
  `define FALAKRO_BANKS 8
`endif
`define FALAKRO_DESIGN_8 falakro_agg
`define FALAKRO_DESIGN_16 falakro_agg_2k
`define FALAKRO_DESIGN(banks) `FALAKRO_DESIGN_``banks

module reset_check_tb;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int  RESET_APB_CYCLES = 4;
  localparam int  AFTER_CORE_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;

  logic        row_ready;
  logic        drain_tvalid;
  logic [95:0] drain_tdata;
  logic        drain_tlast;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  string       phase = "before reset";
  bit          checking = 1'b0;
  int          samples = 0;
  int          unknown = 0;
  int          unknown_by_name [string];
  logic [15:0] unknown_bits [string];

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;

  // Hold every input but the clocks and resets at 0, functional mode
  `FALAKRO_DESIGN(`FALAKRO_BANKS) dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .row_valid   (1'b0),
    .row_ready   (row_ready),
    .row_data    ('0),
    .drain_tvalid(drain_tvalid),
    .drain_tready(1'b0),
    .drain_tdata (drain_tdata),
    .drain_tlast (drain_tlast),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Count an unknown control output and note which bits were unknown
  task automatic expect_known(string name, logic [15:0] value, int width);
    string text = "";

    if (!unknown_by_name.exists(name)) begin
      unknown_by_name[name] = 0;
      unknown_bits[name] = '0;
    end
    if ($isunknown(value)) begin
      unknown++;
      unknown_by_name[name]++;
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        unknown_bits[name][bit_index] |= $isunknown(value[bit_index]);
        text = {text, $sformatf("%b", value[bit_index])};
      end
      if (unknown_by_name[name] == 1) begin
        $display("%.3f ns %s: %s is %s", $realtime, phase, name, text);
      end
    end
  endtask

  // Sample the core outputs before each core_clk edge
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      expect_known("row_ready", row_ready, 1);
      expect_known("drain_tvalid", drain_tvalid, 1);
      expect_known("drain_tlast", drain_tlast, 1);
      expect_known("drain_tdata[11] (CAPPED)", drain_tdata[11], 1);
      expect_known("scan_out", scan_out, 16);
    end
  end

  // Sample the APB outputs before each apb_clk edge
  always @(negedge apb_clk) begin
    if (checking) begin
      samples++;
      expect_known("apb_pready", apb_pready, 1);
      expect_known("apb_pslverr", apb_pslverr, 1);
    end
  end

  initial begin
    // Let both resets act for a few APB cycles, then check while they are held
    $display("both resets asserted at 0 ns");
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    phase = "in reset";
    checking = 1'b1;
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);

    // Release each reset between edges of its own clock
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    phase = "after release";
    $display("both resets released at %.3f ns", $realtime);

    // Run through the SRAM clear into the idle state
    repeat (AFTER_CORE_CYCLES) @(posedge core_clk);
    @(negedge apb_clk);

    foreach (unknown_by_name[name]) begin
      $display("RESET output %s unknown %0d bits %b", name, unknown_by_name[name], unknown_bits[name]);
    end
    $display("RESET samples %0d unknown %0d", samples, unknown);
    if (unknown > 0) begin
      $error("%0d unknown control outputs after reset", unknown);
    end
    $display("RESET %s", unknown > 0 ? "FAIL" : "PASS");
    $finish;
  end

endmodule
