// Lane request rules harness

module lane_check
  import agg_pkg::*;
#(
  parameter int LANES = 8,
  parameter int BANKS = 8,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int INDEX_BITS = 7 + BANK_BITS
) (
  input logic                        clk,
  input logic                        reset,
  input logic                        handshake_reset,
  input logic                        row_valid,
  input logic [ROW_BITS-1:0]         row_data,
  input logic [INDEX_BITS:0]         radix0,
  input logic [INDEX_BITS:0]         radix1,
  input logic [INDEX_BITS:0]         radix2,
  input logic [INDEX_BITS-1:0]       product01,
  input logic                        wide0,
  input logic                        wide01,
  input logic                        grant,
  input logic [LANES-2:0]            other_taken,
  input logic [LANES-2:0][2:0]       other_count,
  input logic [LANES-2:0]            other_selected,
  input logic [LANES-2:0]            other_in_range,
  input logic [LANES-2:0]            other_grant,
  input logic [LANES-2:0]            other_bus_valid,
  input logic [BANKS-1:0]            bank_busy,
  input logic                        start,
  input logic                        close,
  input logic                        clear_done,
  input logic                        drain_done
);

  logic                 row_ready;
  logic                 row_taken;
  logic                 row_selected;
  logic                 row_in_range;
  logic [LANES-1:0]     row_capped;
  logic [2:0]           queue_count;
  logic [BANKS-1:0]     request;
  logic                 bus_valid;
  logic [BANK_BITS-1:0] bus_bank;
  logic [6:0]           bus_entry;
  logic [31:0]          bus_measure;

  // Last lane in functional mode
  agg_lane #(
    .BANKS(BANKS)
  ) u_lane (
    .clk,
    .scan_en     (1'b0),
    .reset,
    .row_ready,
    .row_valid,
    .row_data,
    .radix0,
    .radix1,
    .radix2,
    .product01,
    .wide0,
    .wide01,
    .row_capped  (row_capped[LANES-1]),
    .row_taken,
    .row_selected,
    .row_in_range,
    .queue_count,
    .request,
    .grant,
    .bus_valid,
    .bus_bank,
    .bus_entry,
    .bus_measure
  );

  // Take row_ready and the row cap from the batch control, because the lane
  // holds at most four rows only while row_ready counts its credits. The
  // other lanes are free, which can only lower row_ready. The lane is placed
  // last, where its cap sees any number of selected rows below it, so the
  // proof covers every lane position.
  logic [2:0]  state;
  logic        clearing;
  logic        draining;
  logic [15:0] rows;
  logic [15:0] errors;
  logic [15:0] dropped;
  logic        capped;

  agg_ctrl #(
    .LANES(LANES),
    .BANKS(BANKS)
  ) u_ctrl (
    .clk,
    .reset,
    .handshake_reset,
    .row_valid,
    .row_ready,
    .row_taken   ({row_taken, other_taken}),
    .queue_count ({queue_count, other_count}),
    .row_selected({row_selected, other_selected}),
    .row_in_range({row_in_range, other_in_range}),
    .row_capped,
    .grant       ({grant, other_grant}),
    .bus_valid   ({bus_valid, other_bus_valid}),
    .bank_busy,
    .start,
    .close,
    .clear_done,
    .drain_done,
    .state,
    .clearing,
    .draining,
    .rows,
    .errors,
    .dropped,
    .capped
  );

  // Hold the inputs across each rising edge. Every input changes in the low
  // phase only, so the high phase after an edge still shows the values that
  // the edge sampled.
  localparam int INPUT_BITS = $bits({reset, handshake_reset, row_valid, row_data, radix0, radix1, radix2, product01,
                                     wide0, wide01, grant, other_taken, other_count, other_selected, other_in_range,
                                     other_grant, other_bus_valid, bank_busy, start, close, clear_done, drain_done});

  logic [INPUT_BITS-1:0] inputs;
  logic [INPUT_BITS-1:0] inputs_q;

  assign inputs = {reset, handshake_reset, row_valid, row_data, radix0, radix1, radix2, product01, wide0, wide01, grant,
                   other_taken, other_count, other_selected, other_in_range, other_grant, other_bus_valid, bank_busy,
                   start, close, clear_done, drain_done};

  always_ff @(posedge clk) begin
    inputs_q <= inputs;
  end

  // Record the cycle before each edge
  logic             started = 1'b0;
  logic             reset_q;
  logic [BANKS-1:0] request_q;
  logic             grant_q;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_q <= reset;
    request_q <= request;
    grant_q <= grant;
  end

  // Reset first, and a grant only to a lane that asks, which the fairness
  // proof asserts on the crossbar. The grant is judged in the low phase,
  // where the request and the grant belong to the same cycle.
  always_comb begin
    if (clk) assume (inputs == inputs_q);
    if (!started) assume (reset);
    if (!clk && !reset && grant) assume (request != '0);
  end

  // Judge the rules on the high phase after each edge
  always_comb begin
    if (clk && started) begin
      one_bank: assert ((request & (request - 1'b1)) == '0);
      if (reset_q) begin
        none_in_reset: assert (request == '0);
      end
      if (!reset_q && request_q != '0 && !grant_q) begin
        head_kept: assert (request == request_q);
      end
      if (!reset_q && grant_q) begin
        head_sent: assert (bus_valid && request_q == BANKS'(1) << bus_bank);
      end
    end
  end

endmodule
