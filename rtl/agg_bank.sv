// Accumulator bank

module agg_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        update_valid,
  input  logic [6:0]  update_entry,
  input  logic [31:0] update_measure,
  input  logic        sweep_valid,
  input  logic [6:0]  sweep_entry,
  output logic [63:0] read_data,
  output logic        busy
);

  logic        bank_clk;
  logic        gate_enable;

  logic        b_valid_q;
  logic        b_update_q;
  logic [6:0]  b_entry_q;
  logic [31:0] b_measure_q;

  logic        a_valid_q;
  logic        a_increment_q;
  logic [6:0]  a_entry_q;
  logic [31:0] a_measure_q;
  logic        a_from_memory_q;
  logic        a_from_w_q;
  logic        a_from_w2_q;

  logic        w_valid_q;
  logic [6:0]  w_entry_q;
  logic [47:0] w_sum_q;
  logic [15:0] w_count_q;

  logic [47:0] w2_sum_q;
  logic [15:0] w2_count_q;

  logic        match_a;
  logic        match_w;
  logic [63:0] operand;
  logic [47:0] addend;

  // Open the gate a cycle ahead of any work, and through reset
  assign gate_enable = reset | update_valid | sweep_valid | b_valid_q | a_valid_q | w_valid_q;

  agg_clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(bank_clk)
  );

  // Take an update from the crossbar into B, or a clear or drain step. The
  // crossbar drives update_measure to zero when it has no update, so a sweep
  // step adds nothing.
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= update_valid | sweep_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    b_update_q <= update_valid;
    b_entry_q <= update_valid ? update_entry : sweep_entry;
    b_measure_q <= update_measure;
  end

  // Compare against the updates that will be one and two cycles ahead
  assign match_a = a_valid_q & (a_entry_q == b_entry_q);
  assign match_w = w_valid_q & (w_entry_q == b_entry_q);

  // Register the operand selects in A while the read is in flight
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge bank_clk) begin
    a_increment_q <= b_update_q;
    a_entry_q <= b_entry_q;
    a_measure_q <= b_measure_q;
    a_from_w_q <= b_update_q & match_a;
    a_from_w2_q <= b_update_q & ~match_a & match_w;
    a_from_memory_q <= b_update_q & ~match_a & ~match_w;
  end

  // Pick the newest copy of the entry. A sweep step selects none and writes zero.
  assign operand = ({64{a_from_memory_q}} & read_data)
                 | ({64{a_from_w_q}} & {w_sum_q, w_count_q})
                 | ({64{a_from_w2_q}} & {w2_sum_q, w2_count_q});

  assign addend = {{16{a_measure_q[31]}}, a_measure_q};

  // Accumulate into W, written back on the next edge
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge bank_clk) begin
    w_entry_q <= a_entry_q;
    w_sum_q <= operand[63:16] + addend;
    w_count_q <= operand[15:0] + {15'd0, a_increment_q};
  end

  // Keep the written word in W2, because a read on the same edge misses it
  always_ff @(posedge bank_clk) begin
    w2_sum_q <= w_sum_q;
    w2_count_q <= w_count_q;
  end

  // The SRAM's port gates take the core clock beside the bank gate, not behind it
  agg_sram_1r1w u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (b_valid_q),
    .read_address (b_entry_q),
    .read_data    (read_data),
    .write_enable (w_valid_q),
    .write_address(w_entry_q),
    .write_data   ({w_sum_q, w_count_q})
  );

  assign busy = b_valid_q | a_valid_q | w_valid_q;

endmodule
