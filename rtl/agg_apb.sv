// APB slave, apb_clk side of the register handshake

module agg_apb (
  input  logic        clk,
  input  logic        reset,
  input  logic        handshake_reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        reset_flag,
  output logic        reset_flag_ack
);

  localparam logic [2:0] WAIT_LIMIT = 3'd7;

  logic        setup_seen_q;
  logic        reset_starting;
  logic        busy_q;
  logic        request_q;
  logic [2:0]  wait_q;
  logic        flag_ack_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic [31:0] write_data_q;

  logic        begin_access;
  logic        orphan;
  logic        waiting;
  logic        may_issue;
  logic        issue;
  logic        refuse;
  logic        complete;

  // Remember whether the access on the bus had a setup phase. The flop has
  // no reset, so that it also sees a setup phase in the last cycles of an
  // APB reset, and the edge that first sees a reset clears it.
  assign reset_starting = handshake_reset & ~reset;

  always_ff @(posedge clk) begin
    setup_seen_q <= psel & (~penable | (setup_seen_q & ~pready_q)) & ~reset_starting;
  end

  // Start on a setup phase, or on an access phase whose setup phase was seen
  // while the logic was still in reset. An access phase with no setup phase
  // was cut by a reset, and is ended at once with an error.
  assign begin_access = ~reset & ~busy_q & ~pready_q & psel & (~penable | setup_seen_q);
  assign orphan = ~reset & ~busy_q & ~pready_q & psel & penable & ~setup_seen_q;

  // Acknowledge the core reset flag
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_ack_q <= 1'b0;
    end else begin
      flag_ack_q <= reset_flag;
    end
  end

  assign reset_flag_ack = flag_ack_q;

  // Issue only with the core out of reset and the last handshake finished.
  // A core reset flag that stays up for WAIT_LIMIT cycles means a long core
  // reset, and the access is refused. A shorter one is left to the core,
  // which answers a request from before its reset with an error, so both
  // sides always agree on the outcome and an access that starts just after
  // a reset is served.
  assign may_issue = ~reset_flag & ~flag_ack_q & ~acknowledge;
  assign waiting = busy_q & ~request_q;
  assign refuse = busy_q & reset_flag & (wait_q == WAIT_LIMIT);
  assign issue = (begin_access | waiting) & may_issue & ~refuse;
  assign complete = busy_q & request_q & acknowledge & ~reset_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
      wait_q <= '0;
    end else begin
      if (begin_access) begin
        busy_q <= 1'b1;
      end else if (refuse | complete) begin
        busy_q <= 1'b0;
      end
      if (issue) begin
        request_q <= 1'b1;
      end else if (refuse | complete) begin
        request_q <= 1'b0;
      end
      if (begin_access | ~reset_flag) begin
        wait_q <= '0;
      end else if (busy_q) begin
        wait_q <= wait_q + 1'b1;
      end
    end
  end

  // Hold address and data while the request is up
  always_ff @(posedge clk) begin
    if (issue) begin
      address_q <= paddr[11:2];
      write_q <= pwrite;
      write_data_q <= pwdata;
    end
  end

  assign request = request_q;
  assign address = address_q;
  assign write = write_q;
  assign write_data = write_data_q;

  // Response
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= refuse | complete | orphan;
      pslverr_q <= refuse | orphan | (complete & error);
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      prdata_q <= read_data;
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

endmodule
