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
  input  logic        core_held,
  input  logic        core_ready
);

  localparam logic [2:0] WAIT_LIMIT = 3'd4;

  logic        setup_now;
  logic        setup1_q;
  logic        setup2_q;
  logic        setup_seen_q;
  logic        setup_valid;
  logic        reset_ending;
  logic        busy_q;
  logic        request_q;
  logic [2:0]  wait_q;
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

  // Remember whether the access on the bus had a setup phase after the last
  // APB reset ended. These flops have no reset, so that they also see the
  // cycles in which the synchronizer is still releasing. In the first cycle
  // after it releases, only a setup phase on one of the last two edges,
  // which the synchronizer took to release, came after the reset.
  assign setup_now = psel & ~penable;
  assign reset_ending = reset & ~handshake_reset;
  assign setup_valid = reset_ending ? (setup1_q | setup2_q) : setup_seen_q;

  always_ff @(posedge clk) begin
    setup1_q <= setup_now;
    setup2_q <= setup1_q;
    setup_seen_q <= setup_now | (psel & setup_valid & ~pready_q);
  end

  // Start on a setup phase, or on an access phase whose setup phase was seen
  // while the logic was still in reset. An access phase with no such setup
  // phase was open when the reset ended, and is refused at once.
  assign begin_access = ~reset & ~busy_q & ~pready_q & psel & (~penable | setup_seen_q);
  assign orphan = ~busy_q & ~pready_q & psel & penable & ~setup_valid;

  // Issue only with both domains out of reset and the last handshake
  // finished. The logic still runs on the edge that first sees an APB reset,
  // and a request raised there would reach the core. core_ready falls two
  // edges after a core reset reaches the APB side, and an access issued
  // before then is refused even if the core has acted on it. A request
  // issued after the reset fell reaches the core in reset or in CLEAR, which
  // outlasts those edges and takes no write. An access not yet issued waits
  // for the core, unless core_held shows that the core is held in reset, and
  // it is then refused after WAIT_LIMIT cycles.
  assign may_issue = ~handshake_reset & core_ready & ~acknowledge;
  assign waiting = busy_q & ~request_q;
  assign refuse = (waiting & core_held & (wait_q == WAIT_LIMIT)) | (busy_q & request_q & ~core_ready);
  assign issue = (begin_access | waiting) & may_issue & ~refuse;
  assign complete = busy_q & request_q & acknowledge & core_ready;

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
      if (begin_access | ~core_held) begin
        wait_q <= '0;
      end else if (waiting) begin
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
