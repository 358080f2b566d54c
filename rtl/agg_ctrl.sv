// Batch control, credits and row cap

module agg_ctrl
  import agg_pkg::*;
#(
  parameter int LANES = 8,
  parameter int BANKS = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  handshake_reset,
  input  logic                  row_valid,
  output logic                  row_ready,
  input  logic [LANES-1:0]      row_taken,
  input  logic [LANES-1:0][2:0] queue_count,
  input  logic [LANES-1:0]      row_selected,
  input  logic [LANES-1:0]      row_in_range,
  output logic [LANES-1:0]      row_capped,
  input  logic [LANES-1:0]      grant,
  input  logic [LANES-1:0]      bus_valid,
  input  logic [BANKS-1:0]      bank_busy,
  input  logic                  start,
  input  logic                  close,
  input  logic                  clear_done,
  input  logic                  drain_done,
  output logic [2:0]            state,
  output logic                  clearing,
  output logic                  draining,
  output logic [15:0]           rows,
  output logic [15:0]           errors,
  output logic [15:0]           dropped,
  output logic                  capped
);

  // Wide enough to count one row a lane
  localparam int COUNT_BITS = 4;

  logic [2:0]                 state_q;
  logic [2:0]                 state_next;
  logic                       row_ready_q;
  logic                       accept;

  logic [LANES-1:0]           room_if_accept;
  logic [LANES-1:0]           room_if_idle;
  logic                       opening;
  logic                       lanes_empty;
  logic                       pipeline_empty;

  logic                       near_cap;
  logic [3:0]                 remaining;
  logic [LANES-1:0]           kept;
  logic [LANES-1:0]           pushed;
  logic [LANES-1:0]           errored;
  logic [COUNT_BITS-1:0]      kept_count;
  logic [COUNT_BITS-1:0]      error_count;
  logic [COUNT_BITS-1:0]      capped_count;

  logic [15:0]                rows_q;
  logic [15:0]                errors_q;
  logic [15:0]                dropped_q;
  logic [16:0]                dropped_sum;
  logic                       capped_q;

  // Batch state
  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_CLEAR: begin
        if (clear_done & (bank_busy == '0)) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_OPEN;
        end
      end
      STATE_OPEN: begin
        if (close) begin
          state_next = STATE_FLUSH;
        end
      end
      STATE_FLUSH: begin
        if (pipeline_empty) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drain_done) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_CLEAR;
    end else begin
      state_q <= state_next;
    end
  end

  assign state = state_q;
  assign clearing = state_q == STATE_CLEAR;
  assign draining = state_q == STATE_DRAIN;

  // Check the cap only within eight rows of 65,535, where the rows left are
  // the complement of the low bits of the count
  assign near_cap = &rows_q[15:3];
  assign remaining = near_cap ? {1'b0, ~rows_q[2:0]} : 4'd8;

  always_comb begin
    logic [3:0] selected_so_far;
    selected_so_far = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_so_far = selected_so_far + {3'd0, row_selected[lane]};
      row_capped[lane] = row_selected[lane] & (selected_so_far > remaining);
    end
  end

  assign kept = row_selected & ~row_capped;
  assign pushed = kept & row_in_range;
  assign errored = kept & ~row_in_range;

  always_comb begin
    kept_count = '0;
    error_count = '0;
    capped_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      kept_count = kept_count + COUNT_BITS'(kept[lane]);
      error_count = error_count + COUNT_BITS'(errored[lane]);
      capped_count = capped_count + COUNT_BITS'(row_capped[lane]);
    end
  end

  // Batch counters, cleared by START
  assign dropped_sum = {1'b0, dropped_q} + 17'(capped_count);

  always_ff @(posedge clk) begin
    if (reset | start) begin
      rows_q <= '0;
      errors_q <= '0;
      dropped_q <= '0;
      capped_q <= 1'b0;
    end else begin
      rows_q <= rows_q + 16'(kept_count);
      errors_q <= errors_q + 16'(error_count);
      dropped_q <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
      capped_q <= capped_q | (row_capped != '0);
    end
  end

  assign rows = rows_q;
  assign errors = errors_q;
  assign dropped = dropped_q;
  assign capped = capped_q;

  // Count credits. A lane holds at most four rows, one in its input
  // register and the rest in its queue. The accept and the grants come late
  // in the cycle, so both outcomes are prepared and they only select.
  assign accept = row_ready_q & row_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic [2:0] queued;
    assign queued = queue_count[lane] + {2'd0, pushed[lane]};
    assign room_if_accept[lane] = grant[lane] ? (queued <= 3'd3) : (queued <= 3'd2);
    assign room_if_idle[lane] = grant[lane] | (queued <= 3'd3);
  end

  // Load row_ready from the credits the lanes will hold after this edge
  assign opening = ~reset & (state_next == STATE_OPEN);

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      row_ready_q <= 1'b0;
    end else begin
      row_ready_q <= opening & (accept ? (&room_if_accept) : (&room_if_idle));
    end
  end

  assign row_ready = row_ready_q;

  // Flush is over once no row is held anywhere
  assign lanes_empty = (row_taken == '0) & (queue_count == '0) & (bus_valid == '0);
  assign pipeline_empty = lanes_empty & (bank_busy == '0);

endmodule
