// Aggregation lane

module agg_lane
  import agg_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset,
  input  logic                row_ready,
  input  logic                row_valid,
  input  logic [ROW_BITS-1:0] row_data,
  input  logic [10:0]         radix0,
  input  logic [10:0]         radix1,
  input  logic [10:0]         radix2,
  input  logic [9:0]          product01,
  input  logic                row_capped,
  output logic                row_taken,
  output logic                row_selected,
  output logic                row_in_range,
  output logic                request_valid,
  output logic [2:0]          request_bank,
  input  logic                grant,
  output logic                bus_valid,
  output logic [2:0]          bus_bank,
  output logic [6:0]          bus_entry,
  output logic [31:0]         bus_measure
);

  logic                lane_clk;
  logic                gate_enable;

  logic [ROW_BITS-1:0] row_q;
  logic                row_valid_q;

  logic                in_range;
  logic [9:0]          index;
  logic                push;

  logic [QUEUE_DEPTH-1:0][6:0]  queue_entry_q;
  logic [QUEUE_DEPTH-1:0][2:0]  queue_bank_q;
  logic [QUEUE_DEPTH-1:0][31:0] queue_measure_q;
  logic [1:0]                   write_pointer_q;
  logic [1:0]                   read_pointer_q;
  logic [2:0]                   count_q;
  logic                         queue_busy;

  logic                bus_valid_q;
  logic [2:0]          bus_bank_q;
  logic [6:0]          bus_entry_q;
  logic [31:0]         bus_measure_q;

  // Open the gate for a beat on offer, a held row, a queued row or a bus update
  assign queue_busy = count_q != '0;
  assign gate_enable = reset | (row_ready & row_valid) | row_valid_q | queue_busy | bus_valid_q;

  agg_clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  // Input row register; the data is only read when the valid bit is set,
  // so it loads on every lane clock and row_valid reaches the valid bit alone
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

  agg_index u_index (
    .code0    (row_q[15:0]),
    .code1    (row_q[31:16]),
    .code2    (row_q[47:32]),
    .radix0   (radix0),
    .radix1   (radix1),
    .radix2   (radix2),
    .product01(product01),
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
      queue_entry_q[write_pointer_q] <= index[9:3];
      queue_bank_q[write_pointer_q] <= index[2:0];
      queue_measure_q[write_pointer_q] <= row_q[79:48];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + {1'b0, push};
      read_pointer_q <= read_pointer_q + {1'b0, grant};
      count_q <= count_q + {2'd0, push} - {2'd0, grant};
    end
  end

  assign request_valid = queue_busy;
  assign request_bank = queue_bank_q[read_pointer_q];

  // Lane bus register; valid for the one cycle after a grant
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
