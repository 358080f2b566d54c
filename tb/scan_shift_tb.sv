// Scan shift testbench

`timescale 1ns/1ps

// Pick the design by its bank count: falakro_agg has 8 banks, falakro_agg_2k 16
`ifndef FALAKRO_BANKS
  `define FALAKRO_BANKS 8
`endif
`define FALAKRO_DESIGN_8 falakro_agg
`define FALAKRO_DESIGN_16 falakro_agg_2k
`define FALAKRO_DESIGN(banks) `FALAKRO_DESIGN_``banks

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int APB_CHAIN = 15;
  localparam real PERIOD_NS = 10.0;

  logic              core_clk = 1'b0;
  logic              apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  bit pattern [CHAINS][$];
  int longest;
  int failed;
  int unused_chains;

  // Clock both domains at the shift period, apb_clk a quarter period behind
  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  `FALAKRO_DESIGN(`FALAKRO_BANKS) dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .row_valid   (1'b0),
    .row_ready   (),
    .row_data    ('0),
    .drain_tvalid(),
    .drain_tready(1'b0),
    .drain_tdata (),
    .drain_tlast (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Compare the bit that went in one chain length ago, then drive a new one.
  // Every chain flop is a scan flop with only an inverted output, so a chain
  // of odd length returns the complement.
  task automatic shift_step(int chain, int cycle);
    logic expected;
    bit   value;

    if (cycle >= length[chain]) begin
      expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= 3) begin
          $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
    end

    value = $urandom_range(1);
    pattern[chain].push_back(value);
    scan_in[chain] = value;
  endtask

  // Shift the chains of one clock for the given number of cycles
  task automatic shift_domain(bit apb, int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (apb) begin
        @(negedge apb_clk);
      end else begin
        @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && (chain == APB_CHAIN) == apb) begin
          shift_step(chain, cycle);
        end
      end
      if (cycle % 200 == 0) begin
        $display("%s chains: cycle %0d of %0d", apb ? "apb_clk" : "core_clk", cycle, cycles);
      end
    end
  endtask

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        length[chain] = 0;
        unused_chains++;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (unused_chains > 0 || longest == 0) begin
      $error("%0d chains have no length", unused_chains);
      $finish;
    end

    // Shift a random pattern at least one chain length past each flush
    fork
      shift_domain(1'b0, 2 * longest + 1);
      shift_domain(1'b1, 2 * longest + 1);
    join

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d inverting %0d compared %0d errors %0d",
               chain, length[chain], length[chain][0], compared[chain], errors[chain]);
      if (errors[chain] > 0 || compared[chain] < length[chain]) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d chains broken", failed, CHAINS);
    end
    $display("SCAN %s", failed > 0 ? "FAIL" : "PASS");
    $finish;
  end

endmodule
