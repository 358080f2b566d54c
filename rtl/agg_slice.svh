// Aggregation slice body

  // Each top module includes this body after declaring BANKS, so that both
  // slice sizes keep one set of instance and register names
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int INDEX_BITS = 7 + BANK_BITS;

  logic                                  core_reset_n_sync;
  logic                                  core_handshake_reset;
  logic                                  core_reset;
  logic                                  apb_reset_n_sync;
  logic                                  apb_handshake_reset;
  logic                                  apb_reset;

  logic                                  row_ready_q;
  logic [INDEX_BITS:0]                   radix0;
  logic [INDEX_BITS:0]                   radix1;
  logic [INDEX_BITS:0]                   radix2;
  logic [INDEX_BITS-1:0]                 product01;
  logic                                  wide0;
  logic                                  wide01;

  logic [LANES-1:0]                      row_taken;
  logic [LANES-1:0]                      row_selected;
  logic [LANES-1:0]                      row_in_range;
  logic [LANES-1:0]                      row_capped;
  logic [LANES-1:0][2:0]                 queue_count;
  logic [LANES-1:0][BANKS-1:0]           request;
  logic [LANES-1:0]                      grant;
  logic [LANES-1:0]                      bus_valid;
  logic [LANES-1:0][BANK_BITS-1:0]       bus_bank;
  logic [LANES-1:0][6:0]                 bus_entry;
  logic [LANES-1:0][31:0]                bus_measure;

  logic [BANKS-1:0]                      update_valid;
  logic [BANKS-1:0][6:0]                 update_entry;
  logic [BANKS-1:0][31:0]                update_measure;
  logic [BANKS-1:0]                      sweep_valid;
  logic [6:0]                            sweep_entry;
  logic [BANKS-1:0][63:0]                bank_read_data;
  logic [BANKS-1:0]                      bank_busy;

  logic [2:0]                            state;
  logic                                  clearing;
  logic                                  draining;
  logic                                  clear_done;
  logic                                  drain_done;
  logic                                  start;
  logic                                  close;
  logic [15:0]                           rows;
  logic [15:0]                           errors;
  logic [15:0]                           dropped;
  logic                                  capped;

  logic                                  apb_request;
  logic [9:0]                            apb_address;
  logic                                  apb_write;
  logic [31:0]                           apb_write_data;
  logic                                  core_request;
  logic                                  core_acknowledge;
  logic                                  apb_acknowledge;
  logic [31:0]                           core_read_data;
  logic                                  core_error;
  logic                                  core_held_async_n;
  logic                                  core_ready_async;
  logic                                  core_held_n;
  logic                                  core_ready;

  // Reset the port handshakes from the synchronizer and the rest of the
  // logic one cycle later. A beat taken on the edge that first sees the reset
  // then lands in logic that is cleared on the next edge.
  agg_reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .reset_out_n(core_reset_n_sync)
  );

  assign core_handshake_reset = ~core_reset_n_sync;

  always_ff @(posedge core_clk) begin
    core_reset <= core_handshake_reset;
  end

  // APB reset, built the same way
  agg_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .reset_in_n (apb_rst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .reset_out_n(apb_reset_n_sync)
  );

  // Show the core reset on the APB side as long as the port is held
  // (core_held_n) and until the core logic has left reset (core_ready)
  agg_reset_sync u_core_held_reset (
    .clk        (apb_clk),
    .reset_in_n (core_rst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .reset_out_n(core_held_async_n)
  );

  agg_reset_sync u_core_ready_reset (
    .clk        (apb_clk),
    .reset_in_n (core_rst_n),
    .release_in (~core_reset),
    .test_mode  (test_mode),
    .reset_out_n(core_ready_async)
  );

  // Synchronize both views before the APB slave reads them. Their outputs
  // fall at any time with core_rst_n, and read as data they would reach its
  // response and read data flops each at its own time. Both stay low across
  // at least one apb_clk edge after their release, so every core reset is
  // still seen.
  agg_sync #(
    .WIDTH(2)
  ) u_core_state_sync (
    .clk     (apb_clk),
    .data_in ({core_held_async_n, core_ready_async}),
    .data_out({core_held_n, core_ready})
  );

  assign apb_handshake_reset = ~apb_reset_n_sync;

  always_ff @(posedge apb_clk) begin
    apb_reset <= apb_handshake_reset;
  end

  // Lanes, row r to lane r
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    agg_lane #(
      .BANKS(BANKS)
    ) u_lane (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .reset        (core_reset),
      .row_ready    (row_ready_q),
      .row_valid    (row_valid),
      .row_data     (row_data[ROW_BITS*lane +: ROW_BITS]),
      .radix0       (radix0),
      .radix1       (radix1),
      .radix2       (radix2),
      .product01    (product01),
      .wide0        (wide0),
      .wide01       (wide01),
      .row_capped   (row_capped[lane]),
      .row_taken    (row_taken[lane]),
      .row_selected (row_selected[lane]),
      .row_in_range (row_in_range[lane]),
      .queue_count  (queue_count[lane]),
      .request      (request[lane]),
      .grant        (grant[lane]),
      .bus_valid    (bus_valid[lane]),
      .bus_bank     (bus_bank[lane]),
      .bus_entry    (bus_entry[lane]),
      .bus_measure  (bus_measure[lane])
    );
  end

  agg_xbar #(
    .LANES(LANES),
    .BANKS(BANKS)
  ) u_xbar (
    .clk           (core_clk),
    .reset         (core_reset),
    .request       (request),
    .grant         (grant),
    .bus_valid     (bus_valid),
    .bus_bank      (bus_bank),
    .bus_entry     (bus_entry),
    .bus_measure   (bus_measure),
    .update_valid  (update_valid),
    .update_entry  (update_entry),
    .update_measure(update_measure)
  );

  // Banks, group g in bank g[BANK_BITS-1:0] at entry g[INDEX_BITS-1:BANK_BITS]
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    agg_bank u_bank (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .reset         (core_reset),
      .update_valid  (update_valid[bank]),
      .update_entry  (update_entry[bank]),
      .update_measure(update_measure[bank]),
      .sweep_valid   (sweep_valid[bank]),
      .sweep_entry   (sweep_entry),
      .read_data     (bank_read_data[bank]),
      .busy          (bank_busy[bank])
    );
  end

  agg_drain #(
    .BANKS(BANKS)
  ) u_drain (
    .clk            (core_clk),
    .reset          (core_reset),
    .handshake_reset(core_handshake_reset),
    .clearing       (clearing),
    .draining       (draining),
    .capped         (capped),
    .sweep_valid    (sweep_valid),
    .sweep_entry    (sweep_entry),
    .bank_read_data (bank_read_data),
    .clear_done     (clear_done),
    .drain_done     (drain_done),
    .drain_tvalid   (drain_tvalid),
    .drain_tready   (drain_tready),
    .drain_tdata    (drain_tdata),
    .drain_tlast    (drain_tlast)
  );

  agg_ctrl #(
    .LANES(LANES),
    .BANKS(BANKS)
  ) u_ctrl (
    .clk            (core_clk),
    .reset          (core_reset),
    .handshake_reset(core_handshake_reset),
    .row_valid      (row_valid),
    .row_ready      (row_ready_q),
    .row_taken      (row_taken),
    .queue_count    (queue_count),
    .row_selected   (row_selected),
    .row_in_range   (row_in_range),
    .row_capped     (row_capped),
    .grant          (grant),
    .bus_valid      (bus_valid),
    .bank_busy      (bank_busy),
    .start          (start),
    .close          (close),
    .clear_done     (clear_done),
    .drain_done     (drain_done),
    .state          (state),
    .clearing       (clearing),
    .draining       (draining),
    .rows           (rows),
    .errors         (errors),
    .dropped        (dropped),
    .capped         (capped)
  );

  assign row_ready = row_ready_q;

  agg_regs #(
    .BANKS(BANKS)
  ) u_regs (
    .clk           (core_clk),
    .reset         (core_reset),
    .handshake_reset(core_handshake_reset),
    .request       (core_request),
    .address       (apb_address),
    .write         (apb_write),
    .write_data    (apb_write_data),
    .acknowledge   (core_acknowledge),
    .read_data     (core_read_data),
    .error         (core_error),
    .state         (state),
    .rows          (rows),
    .errors        (errors),
    .dropped       (dropped),
    .capped        (capped),
    .start         (start),
    .close         (close),
    .radix0        (radix0),
    .radix1        (radix1),
    .radix2        (radix2),
    .product01     (product01),
    .wide0         (wide0),
    .wide01        (wide01)
  );

  // Synchronize the handshakes. Address, data and the answer are held while
  // their request or acknowledge is up, so they cross without synchronizers.
  agg_sync u_sync_to_core (
    .clk     (core_clk),
    .data_in (apb_request),
    .data_out(core_request)
  );

  agg_sync u_sync_to_apb (
    .clk     (apb_clk),
    .data_in (core_acknowledge),
    .data_out(apb_acknowledge)
  );

  agg_apb u_apb (
    .clk            (apb_clk),
    .reset          (apb_reset),
    .handshake_reset(apb_handshake_reset),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (apb_request),
    .address        (apb_address),
    .write          (apb_write),
    .write_data     (apb_write_data),
    .acknowledge    (apb_acknowledge),
    .read_data      (core_read_data),
    .error          (core_error),
    .core_held      (~core_held_n),
    .core_ready     (core_ready)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;
