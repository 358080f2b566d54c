// Shared constants of the aggregation slice

package agg_pkg;

  // Batch states, as read from STATUS
  localparam logic [2:0] STATE_CLEAR = 3'd0;
  localparam logic [2:0] STATE_IDLE = 3'd1;
  localparam logic [2:0] STATE_OPEN = 3'd2;
  localparam logic [2:0] STATE_FLUSH = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;

  // Geometry
  localparam int ROW_BITS = 81;
  localparam int QUEUE_DEPTH = 4;

  // Release revision read from REVISION: bits 15:8 the major and bits 7:0 the minor number. The metal sets it
  // (agg_revision), and a metal-only change of a bit changes this value to match.
  localparam logic [15:0] REVISION = 16'h0205;

endpackage
