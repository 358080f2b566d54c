// Drain and clear sweep

module agg_drain #(
  parameter int BANKS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   handshake_reset,
  input  logic                   clearing,
  input  logic                   draining,
  input  logic                   capped,
  output logic [BANKS-1:0]       sweep_valid,
  output logic [6:0]             sweep_entry,
  input  logic [BANKS-1:0][63:0] bank_read_data,
  output logic                   clear_done,
  output logic                   drain_done,
  output logic                   drain_tvalid,
  input  logic                   drain_tready,
  output logic [95:0]            drain_tdata,
  output logic                   drain_tlast
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int INDEX_BITS = 7 + BANK_BITS;
  localparam int GROUPS = 128 * BANKS;
  localparam int FIFO_DEPTH = 3;

  logic [INDEX_BITS:0]         sweep_q;
  logic                        clear_issue;
  logic                        drain_issue;
  logic [2:0]                  held;
  logic                        room;

  logic                        read1_valid_q;
  logic [BANK_BITS-1:0]        read1_bank_q;
  logic                        read2_valid_q;
  logic [BANK_BITS-1:0]        read2_bank_q;
  logic [BANKS-1:0]            bank_empty;
  logic [64:0]                 arrival;

  logic [FIFO_DEPTH-1:0][64:0] fifo_q;
  logic [1:0]                  fifo_write_q;
  logic [1:0]                  fifo_read_q;
  logic [1:0]                  fifo_count_q;
  logic                        fifo_busy;
  logic                        out_has_data;
  logic                        write_if_free;
  logic [1:0]                  write_next;
  logic [1:0]                  read_next;
  logic [1:0]                  count_if_free;
  logic [1:0]                  count_if_held;
  logic [INDEX_BITS-1:0]       index_next;
  logic [64:0]                 fifo_head;

  logic                        out_valid_q;
  logic                        out_last_q;
  logic [INDEX_BITS-1:0]       out_index_q;
  logic [47:0]                 out_sum_q;
  logic [15:0]                 out_count_q;
  logic                        out_empty_q;
  logic                        out_capped_q;
  logic                        out_free;
  logic [64:0]                 out_next;
  logic [10:0]                 out_index;

  // Count entries 0 to 127 of every bank in CLEAR, and every group in DRAIN
  always_ff @(posedge clk) begin
    if (reset | ~(clearing | draining)) begin
      sweep_q <= '0;
    end else if (clear_issue | drain_issue) begin
      sweep_q <= sweep_q + 1'b1;
    end
  end

  assign clear_done = sweep_q[7];

  // Read a group only when the output and its buffer can take every read in flight
  assign held = {2'd0, out_valid_q} + {1'd0, fifo_count_q} + {2'd0, read1_valid_q} + {2'd0, read2_valid_q};
  assign room = held <= 3'd3;

  assign clear_issue = clearing & ~sweep_q[7];
  assign drain_issue = draining & ~sweep_q[INDEX_BITS] & room;

  always_comb begin
    sweep_valid = '0;
    if (clear_issue) begin
      sweep_valid = '1;
    end else if (drain_issue) begin
      sweep_valid[sweep_q[BANK_BITS-1:0]] = 1'b1;
    end
  end

  assign sweep_entry = clearing ? sweep_q[6:0] : sweep_q[INDEX_BITS-1:BANK_BITS];

  // Follow each read through the bank's B and A stages
  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
    end else begin
      read1_valid_q <= drain_issue;
      read2_valid_q <= read1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read1_bank_q <= sweep_q[BANK_BITS-1:0];
    read2_bank_q <= read1_bank_q;
  end

  // Test each bank's count for zero ahead of the bank select, so that EMPTY
  // takes the select path of the data bits and not a zero test behind it
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_empty
    assign bank_empty[bank] = bank_read_data[bank][15:0] == '0;
  end

  assign arrival = {bank_empty[read2_bank_q], bank_read_data[read2_bank_q]};

  // Buffer behind the output register. Every arrival is written at the
  // write pointer, which only moves when the word must wait. drain_tready
  // comes late, so it only selects between outcomes prepared without it.
  assign out_free = ~out_valid_q | drain_tready;
  assign fifo_busy = fifo_count_q != '0;
  assign out_has_data = fifo_busy | read2_valid_q;
  assign write_if_free = read2_valid_q & fifo_busy;
  assign write_next = (fifo_write_q == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write_q + 2'd1;
  assign read_next = (fifo_read_q == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read_q + 2'd1;
  assign count_if_free = fifo_busy ? fifo_count_q - {1'b0, ~read2_valid_q} : fifo_count_q;
  assign count_if_held = fifo_count_q + {1'b0, read2_valid_q};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      if (read2_valid_q & (fifo_write_q == 2'(slot))) begin
        fifo_q[slot] <= arrival;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
    end else if (out_free) begin
      fifo_write_q <= write_if_free ? write_next : fifo_write_q;
      fifo_read_q <= fifo_busy ? read_next : fifo_read_q;
      fifo_count_q <= count_if_free;
    end else begin
      fifo_write_q <= read2_valid_q ? write_next : fifo_write_q;
      fifo_count_q <= count_if_held;
    end
  end

  // Output register, which drives the stream directly
  assign fifo_head = fifo_read_q[1] ? fifo_q[2] : (fifo_read_q[0] ? fifo_q[1] : fifo_q[0]);
  assign out_next = fifo_busy ? fifo_head : arrival;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= out_has_data;
      out_last_q <= out_has_data & (out_index_q == INDEX_BITS'(GROUPS - 2));
    end
  end

  // The index wraps from the last group to 0 on the first beat of a drain
  assign index_next = out_index_q + INDEX_BITS'(out_has_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_index_q <= '1;
    end else if (out_free) begin
      out_index_q <= index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_sum_q <= out_next[63:16];
      out_count_q <= out_next[15:0];
    end
  end

  // Load the flags only with a beat. They are reset, unlike the data, so
  // that CAPPED reads 0 from the first cycle after a core reset until the
  // next drain's first beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_empty_q <= 1'b0;
      out_capped_q <= 1'b0;
    end else if (out_free & out_has_data) begin
      out_empty_q <= out_next[64];
      out_capped_q <= capped;
    end
  end

  assign drain_done = out_valid_q & drain_tready & out_last_q;

  assign drain_tvalid = out_valid_q;
  assign drain_tlast = out_last_q;

  // Put index bit 10 above the flags, so that a merger reads both slice sizes alike. It is 0 for 1,024 groups.
  assign out_index = 11'(out_index_q);
  assign drain_tdata = {{16{out_sum_q[47]}}, out_sum_q, out_count_q, 3'd0, out_index[10], out_capped_q, out_empty_q,
                        out_index[9:0]};

endmodule
