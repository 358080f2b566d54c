// Aggregation lane

module agg_lane
  import agg_pkg::*;
#(
  parameter int BANKS = 8,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int INDEX_BITS = 7 + BANK_BITS
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  row_ready,
  input  logic                  row_valid,
  input  logic [ROW_BITS-1:0]   row_data,
  input  logic [INDEX_BITS:0]   radix0,
  input  logic [INDEX_BITS:0]   radix1,
  input  logic [INDEX_BITS:0]   radix2,
  input  logic [INDEX_BITS-1:0] product01,
  input  logic                  wide0,
  input  logic                  wide01,
  input  logic                  row_capped,
  output logic                  row_taken,
  output logic                  row_selected,
  output logic                  row_in_range,
  output logic [2:0]            queue_count,
  output logic [BANKS-1:0]      request,
  input  logic                  grant,
  output logic                  bus_valid,
  output logic [BANK_BITS-1:0]  bus_bank,
  output logic [6:0]            bus_entry,
  output logic [31:0]           bus_measure
);

  logic                                  lane_clk;
  logic                                  gate_enable;

  logic [INDEX_BITS:0]                   radix0_q;
  logic [INDEX_BITS:0]                   radix1_q;
  logic [INDEX_BITS:0]                   radix2_q;
  logic [INDEX_BITS-1:0]                 product01_q;
  logic                                  wide0_q;
  logic                                  wide01_q;

  logic [ROW_BITS-1:0]                   row_q;
  logic                                  row_valid_q;

  logic                                  in_range;
  logic [INDEX_BITS-1:0]                 index;
  logic                                  push;

  logic [QUEUE_DEPTH-1:0][6:0]           queue_entry_q;
  logic [QUEUE_DEPTH-1:0][BANK_BITS-1:0] queue_bank_q;
  logic [QUEUE_DEPTH-1:0][31:0]          queue_measure_q;
  logic [1:0]                            write_pointer_q;
  logic [1:0]                            read_pointer_q;
  logic [1:0]                            next_pointer;
  logic [2:0]                            count_q;
  logic [2:0]                            count_kept;
  logic [2:0]                            count_popped;
  logic                                  queue_busy;

  logic [BANKS-1:0]                      request_q;
  logic [BANKS-1:0]                      request_kept;
  logic [BANKS-1:0]                      request_popped;
  logic [BANKS-1:0]                      request_pushed;

  logic                                  bus_valid_q;
  logic [BANK_BITS-1:0]                  bus_bank_q;
  logic [6:0]                            bus_entry_q;
  logic [31:0]                           bus_measure_q;

  // Open the gate for a beat on offer, a held row, a queued row or a bus update
  assign queue_busy = count_q != '0;
  assign gate_enable = reset | (row_ready & row_valid) | row_valid_q | queue_busy | bus_valid_q;

  agg_clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  // Keep a copy of the configuration in the lane, because the registers sit
  // at the far end of the strip. It only changes in IDLE, so the copy taken
  // with a beat is already current.
  always_ff @(posedge lane_clk) begin
    radix0_q <= radix0;
    radix1_q <= radix1;
    radix2_q <= radix2;
    product01_q <= product01;
    wide0_q <= wide0;
    wide01_q <= wide01;
  end

  // Input row register. The data is only read with the valid bit, so it
  // loads on every lane clock and row_valid reaches the valid bit alone.
  always_ff @(posedge lane_clk) begin
    row_q <= row_data;
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_ready & row_valid;
    end
  end

  agg_index #(
    .BANKS(BANKS)
  ) u_index (
    .code0    (row_q[15:0]),
    .code1    (row_q[31:16]),
    .code2    (row_q[47:32]),
    .radix0   (radix0_q),
    .radix1   (radix1_q),
    .radix2   (radix2_q),
    .product01(product01_q),
    .wide0    (wide0_q),
    .wide01   (wide01_q),
    .in_range (in_range),
    .index    (index)
  );

  assign row_taken = row_valid_q;
  assign row_selected = row_valid_q & row_q[80];
  assign row_in_range = in_range;
  assign push = row_selected & ~row_capped & in_range;

  // Queue
  always_ff @(posedge lane_clk) begin
    if (push) begin
      queue_entry_q[write_pointer_q] <= index[INDEX_BITS-1:BANK_BITS];
      queue_bank_q[write_pointer_q] <= index[BANK_BITS-1:0];
      queue_measure_q[write_pointer_q] <= row_q[79:48];
    end
  end

  // Prepare both outcomes of the grant, which arrives late in the cycle
  assign next_pointer = read_pointer_q + 2'd1;
  assign count_kept = count_q + {2'd0, push};
  assign count_popped = count_q + {2'd0, push} - 3'd1;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + {1'b0, push};
      read_pointer_q <= grant ? next_pointer : read_pointer_q;
      count_q <= grant ? count_popped : count_kept;
    end
  end

  // Register the head request one bit a bank. It names the queued head if
  // one remains, else the row pushed now.
  always_comb begin
    request_pushed = '0;
    request_pushed[index[BANK_BITS-1:0]] = push;
    request_kept = request_q;
    if (~queue_busy) begin
      request_kept = request_pushed;
    end
    request_popped = request_pushed;
    if (count_q > 3'd1) begin
      request_popped = '0;
      request_popped[queue_bank_q[next_pointer]] = 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      request_q <= '0;
    end else begin
      request_q <= grant ? request_popped : request_kept;
    end
  end

  assign request = request_q;
  assign queue_count = count_q;

  // Lane bus register, valid for the one cycle after a grant
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= grant;
    end
  end

  always_ff @(posedge lane_clk) begin
    bus_bank_q <= queue_bank_q[read_pointer_q];
    bus_entry_q <= queue_entry_q[read_pointer_q];
    bus_measure_q <= queue_measure_q[read_pointer_q];
  end

  assign bus_valid = bus_valid_q;
  assign bus_bank = bus_bank_q;
  assign bus_entry = bus_entry_q;
  assign bus_measure = bus_measure_q;

endmodule
