`timescale 1ns/1ps

// Falakro-AGG top-level testbench

// Pick the design by its bank count: falakro_agg has 8 banks, falakro_agg_2k 16
`ifndef FALAKRO_BANKS
  `define FALAKRO_BANKS 8
`endif
`define FALAKRO_DESIGN_8 falakro_agg
`define FALAKRO_DESIGN_16 falakro_agg_2k
`define FALAKRO_DESIGN(banks) `FALAKRO_DESIGN_``banks

module falakro_agg_tb;

  // Register map
  localparam logic [11:0] COMMAND_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] RADIX0_ADDRESS = 12'h008;
  localparam logic [11:0] RADIX1_ADDRESS = 12'h00C;
  localparam logic [11:0] RADIX2_ADDRESS = 12'h010;
  localparam logic [11:0] ROWS_ADDRESS = 12'h014;
  localparam logic [11:0] ERRORS_ADDRESS = 12'h018;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h01C;
  localparam logic [11:0] REVISION_ADDRESS = 12'h024;
  localparam logic [11:0] GROUPS_ADDRESS = 12'h028;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0205;

  // Commands and batch states
  localparam logic [31:0] COMMAND_START = 32'd1;
  localparam logic [31:0] COMMAND_CLOSE = 32'd2;
  localparam int STATE_CLEAR = 0;
  localparam int STATE_IDLE = 1;
  localparam int STATE_OPEN = 2;
  localparam int STATE_FLUSH = 3;
  localparam int STATE_DRAIN = 4;

  // Sizes and limits
  localparam int BANKS = `FALAKRO_BANKS;
  localparam int GROUPS = 128 * BANKS;
  localparam int ROW_CAP = 65535;
  localparam int CLEAR_CYCLES = 128;
  localparam int APB_TIMEOUT_CYCLES = 200;
  localparam int APB_RESET_RESPONSE_CYCLES = 4;
  localparam int ROW_STALL_LIMIT = 2000;
  localparam int ERROR_LIMIT = 10;
  localparam int SLOW_PERIOD_PS = 100000;
  localparam int WRITE_BACK_EDGES = 6;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_FIRST_EDGE_NS = 3.217;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.941;
  int normal_period_ps = 941;
  int core_period_ps = 941;
  realtime watchdog_ns = 100000.0;
  bit test_ready = 1'b0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  always begin
    #((core_period_ps - core_period_ps / 2) / 1000.0);
    core_clk = 1'b1;
    #((core_period_ps / 2) / 1000.0);
    core_clk = 1'b0;
  end

  // Start apb_clk at an odd phase so that its edges walk across core_clk
  initial begin
    #APB_FIRST_EDGE_NS;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2);
    end
  end

  // Rising apb_clk edges by time. A time on an edge gives the next one.
  function automatic realtime apb_edge_after(realtime time_ns, int later = 0);
    return APB_FIRST_EDGE_NS + APB_PERIOD_NS * ($floor((time_ns - APB_FIRST_EDGE_NS) / APB_PERIOD_NS + 1.0e-6) + 1
                                                + later);
  endfunction

  function automatic realtime apb_edge_distance(realtime time_ns);
    real phase;
    phase = (time_ns - APB_FIRST_EDGE_NS) / APB_PERIOD_NS;
    phase = phase - $floor(phase);
    return APB_PERIOD_NS * (phase < 0.5 ? phase : 1.0 - phase);
  endfunction

  // Design ports
  logic row_valid = 1'b0;
  logic [647:0] row_data = '0;
  wire row_ready;
  wire drain_tvalid;
  logic drain_tready = 1'b0;
  wire [95:0] drain_tdata;
  wire drain_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  `FALAKRO_DESIGN(`FALAKRO_BANKS) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_data(row_data),
    .drain_tvalid(drain_tvalid),
    .drain_tready(drain_tready),
    .drain_tdata(drain_tdata),
    .drain_tlast(drain_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cycle and reset edge counts
  longint core_cycle = 0;
  int core_reset_edges = 0;
  int core_edges_after_release = 0;
  int apb_reset_edges = 0;
  bit core_reset_done = 1'b0;
  bit apb_reset_done = 1'b0;
  longint core_release_cycle = 0;
  realtime apb_release_time = 0.0;
  realtime core_edge_time = 0.0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_edges_after_release++;
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_reset_edges++;
  end

  // Error reporting
  int error_count = 0;

  function automatic void finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Print the verdict ahead of the first $error, because the simulator may stop the run at it
  function automatic void fail(string text);
    error_count++;
    if (error_count == 1)
      $display("BENCH FAIL");
    $error("%s", text);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void note(string text);
    $display("[%t] %s", $realtime, text);
  endfunction

  // Seed the calling process from +seed. The four-state simulator gives every
  // process a generator of its own, seeded from the simulator's seed, so each
  // process that draws is seeded here. Verilator keeps one generator for all
  // processes, which $urandom(seed) sets at the start, and srandom would
  // reseed that one, so the call is left out there.
  function automatic void seed_process(int unsigned stream);
`ifndef VERILATOR
    process current = process::self();
    current.srandom(int'(seed * 16 + stream));
`endif
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard
  //--------------------------------------------------------------------------

  longint model_sum [GROUPS];
  int model_count [GROUPS];
  int model_rows = 0;
  int model_errors = 0;
  int model_dropped = 0;
  bit model_capped = 1'b0;
  bit capped_since_reset = 1'b0;
  int radix_view [3] = '{1, 1, 1};
  int batch_radix [3] = '{1, 1, 1};

  bit batch_accepting = 1'b0;
  bit drain_expected = 1'b0;
  int drain_index = 0;
  int drains_completed = 0;
  longint beats_taken = 0;

  function automatic void clear_groups();
    for (int group = 0; group < GROUPS; group++) begin
      model_sum[group] = 0;
      model_count[group] = 0;
    end
  endfunction

  function automatic void clear_counters();
    model_rows = 0;
    model_errors = 0;
    model_dropped = 0;
    model_capped = 1'b0;
  endfunction

  // Apply the row outcomes of one taken beat, row 0 first, and tell whether a group was updated
  function automatic bit apply_beat(logic [647:0] beat);
    bit updated;
    updated = 1'b0;
    for (int row = 0; row < 8; row++) begin
      logic [80:0] fields;
      int code [3];
      longint measure;
      int group;
      fields = beat[81 * row +: 81];
      if (!fields[80])
        continue;
      if (model_rows == ROW_CAP) begin
        if (model_dropped < ROW_CAP)
          model_dropped++;
        model_capped = 1'b1;
        capped_since_reset = 1'b1;
        continue;
      end
      model_rows++;
      code[0] = int'(fields[15:0]);
      code[1] = int'(fields[31:16]);
      code[2] = int'(fields[47:32]);
      if (code[0] >= batch_radix[0] || code[1] >= batch_radix[1] || code[2] >= batch_radix[2]) begin
        model_errors++;
        continue;
      end
      measure = longint'(signed'(fields[79:48]));
      group = code[0] + batch_radix[0] * (code[1] + batch_radix[1] * code[2]);
      model_sum[group] += measure;
      model_count[group]++;
      updated = 1'b1;
    end
    return updated;
  endfunction

  // Return to the state after a core reset
  function automatic void reset_model();
    clear_groups();
    clear_counters();
    radix_view = '{1, 1, 1};
    batch_accepting = 1'b0;
    drain_expected = 1'b0;
    drain_index = 0;
  endfunction

  // Keep the selected-row count of recent cycles, to bound a ROWS read taken while rows flow
  int rows_history [256];

  always @(negedge core_clk) begin
    #0.02;
    rows_history[core_cycle % 256] = model_rows;
  end

  //--------------------------------------------------------------------------
  // Row stream driver
  //--------------------------------------------------------------------------

  logic [647:0] beat_queue [$];
  int row_gap_percent = 0;
  bit row_taken_pending = 1'b0;
  bit row_stop_request = 1'b0;
  int row_stall_cycles = 0;
  longint last_update_edge = 0;

  bit row_driver_seeded = 1'b0;

  // Drive on the falling edge and decide on the transfer at the next rising edge
  always @(negedge core_clk) begin
    if (!row_driver_seeded) begin
      seed_process(1);
      row_driver_seeded = 1'b1;
    end
    if (row_taken_pending) begin
      row_valid = 1'b0;
      row_taken_pending = 1'b0;
    end
    if (row_stop_request) begin
      row_valid = 1'b0;
      row_stop_request = 1'b0;
    end
    if (!row_valid && beat_queue.size() != 0 && $urandom_range(99) >= row_gap_percent) begin
      row_data = beat_queue.pop_front();
      row_valid = 1'b1;
    end

    if (!core_rst_n) begin
      if (core_reset_edges > 0 && row_ready !== 1'b0)
        fail("row_ready is not low while core_rst_n is asserted");
    end else if (core_reset_done) begin
      if ($isunknown(row_ready))
        fail("row_ready is unknown");
      else if (row_ready && !batch_accepting)
        fail("row_ready is high while no batch is open");
    end

    if (row_valid && row_ready === 1'b1) begin
      row_taken_pending = 1'b1;
      row_stall_cycles = 0;
      if (core_rst_n) begin
        if (apply_beat(row_data))
          last_update_edge = core_cycle + 1;
        beats_taken++;
      end
    end else if (row_valid && batch_accepting && core_rst_n) begin
      row_stall_cycles++;
      if (row_stall_cycles == ROW_STALL_LIMIT)
        fail($sformatf("row stream stalled for %0d cycles in an open batch", ROW_STALL_LIMIT));
    end else begin
      row_stall_cycles = 0;
    end
  end

  // Withdraw the beat on offer and every queued beat
  task automatic rows_stop();
    beat_queue.delete();
    row_stop_request = 1'b1;
    @(negedge core_clk);
    #0.02;
  endtask

  task automatic wait_rows_sent(int limit_cycles = 100000);
    longint start_cycle;
    start_cycle = core_cycle;
    while (beat_queue.size() != 0 || row_valid) begin
      @(negedge core_clk);
      #0.02;
      if (core_cycle - start_cycle > limit_cycles) begin
        fail("queued beats were not taken");
        rows_stop();
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Drain monitor
  //--------------------------------------------------------------------------

  int tready_low_percent = 0;
  bit tready_hold_low = 1'b0;
  int tready_stop_index = GROUPS;
  bit drain_held = 1'b0;
  logic [95:0] drain_held_data;
  logic drain_held_last;
  int drain_empty_beats = 0;
  int drain_capped_beats = 0;
  logic [95:0] drain_last_data = '0;
  logic drain_last_flag = 1'b0;
  int held_cycles [4] = '{0, 0, 0, 0};
  logic [BANKS-1:0] banks_counted = '0;
  logic [BANKS-1:0] banks_empty = '0;
  longint drain_first_cycle = 0;
  bit drain_tready_dropped = 1'b0;

  function automatic logic choose_tready();
    if (tready_hold_low)
      return 1'b0;
    if (drain_index >= tready_stop_index)
      return 1'b0;
    if (tready_low_percent > 0 && $urandom_range(99) < tready_low_percent)
      return 1'b0;
    return 1'b1;
  endfunction

  // Index bits 9:0 sit in bits 9:0 of a beat and index bit 10 in bit 12
  function automatic int beat_group(logic [95:0] data);
    return int'({data[12], data[9:0]});
  endfunction

  function automatic void take_drain_beat(logic [95:0] data, logic last);
    int index;
    int count;
    longint sum;
    index = drain_index;
    count = int'(data[31:16]);
    sum = longint'(data[95:32]);
    if (int'(data[9:0]) != index % 1024)
      fail($sformatf("drain group %0d: bits 9:0 give group %0d", index, data[9:0]));
    if (data[12] !== 1'(index >> 10))
      fail($sformatf("drain group %0d: bit 12 is %b, expected index bit 10", index, data[12]));
    if (data[15:13] !== 3'd0)
      fail($sformatf("drain group %0d: bits 15:13 are 0x%0h, expected 0", index, data[15:13]));
    if (data[10] !== (data[31:16] == 16'd0))
      fail($sformatf("drain group %0d: EMPTY is %b with count %0d", index, data[10], count));
    if (data[11] !== model_capped)
      fail($sformatf("drain group %0d: CAPPED is %b, expected %b for this batch", index, data[11], model_capped));

    // Count the flags of each drain for the directed runs
    if (drain_index == 0) begin
      drain_empty_beats = 0;
      drain_capped_beats = 0;
      banks_counted = '0;
      banks_empty = '0;
    end
    drain_empty_beats += int'(data[10] === 1'b1);
    drain_capped_beats += int'(data[11] === 1'b1);
    if (data[10] === 1'b1)
      banks_empty[index % BANKS] = 1'b1;
    else if (data[10] === 1'b0)
      banks_counted[index % BANKS] = 1'b1;
    drain_last_data = data;
    drain_last_flag = last;
    if (count != model_count[index] || sum != model_sum[index])
      fail($sformatf("drain group %0d: count %0d sum %0d, expected count %0d sum %0d",
                     index, count, sum, model_count[index], model_sum[index]));
    if (last !== (index == GROUPS - 1))
      fail($sformatf("drain group %0d: tlast is %b", index, last));
    model_sum[index] = 0;
    model_count[index] = 0;

    if (drain_index == 0) begin
      drain_first_cycle = core_cycle;
      drain_tready_dropped = 1'b0;
    end
    if (drain_index == GROUPS - 1) begin
      if (!drain_tready_dropped && core_cycle - drain_first_cycle != GROUPS - 1)
        fail($sformatf("drain took %0d cycles from group 0 to group %0d with drain_tready high, expected %0d",
                       core_cycle - drain_first_cycle, GROUPS - 1, GROUPS - 1));
      drain_index = 0;
      drain_expected = 1'b0;
      drains_completed++;
    end else begin
      drain_index++;
    end
  endfunction

  bit drain_driver_seeded = 1'b0;

  always @(negedge core_clk) begin
    if (!drain_driver_seeded) begin
      seed_process(2);
      drain_driver_seeded = 1'b1;
    end
    drain_tready = choose_tready();
    if (drain_expected && drain_index > 0 && !drain_tready)
      drain_tready_dropped = 1'b1;
    #0.01;

    if (drain_held && core_rst_n) begin
      if (drain_tvalid !== 1'b1)
        fail($sformatf("drain_tvalid fell before group %0d was taken", beat_group(drain_held_data)));
      else if (drain_tdata !== drain_held_data || drain_tlast !== drain_held_last)
        fail($sformatf("drain_tdata or drain_tlast changed while group %0d was stalled", beat_group(drain_held_data)));
    end
    drain_held = 1'b0;

    // A beat taken on the edge that first sees the reset is dropped with the rest
    if (!core_rst_n) begin
      if (core_reset_edges > 0 && drain_tvalid !== 1'b0)
        fail("drain_tvalid is not low while core_rst_n is asserted");
    end else if (core_reset_done) begin
      if ($isunknown(drain_tvalid)) begin
        fail("drain_tvalid is unknown");
      end else if (drain_tvalid) begin
        if (!drain_expected)
          fail($sformatf("drain beat of group %0d with no batch closed", beat_group(drain_tdata)));
        else if (drain_tready)
          take_drain_beat(drain_tdata, drain_tlast);
        else begin
          drain_held = 1'b1;
          drain_held_data = drain_tdata;
          drain_held_last = drain_tlast;
          if (!$isunknown(drain_tdata[11:10]))
            held_cycles[drain_tdata[11:10]]++;
        end
      end
    end
  end

  // Check CAPPED on every cycle, drain_tvalid high or low, from the first core_clk cycle after a core reset until a
  // row is next dropped at the cap. That cycle starts on the first rising edge after core_rst_n rises.
  always @(negedge core_clk) begin
    #0.01;
    if (core_reset_done && core_edges_after_release > 0 && !capped_since_reset && drain_tdata[11] !== 1'b0)
      fail($sformatf("CAPPED (drain_tdata[11]) is %b in cycle %0d after a core reset, expected 0", drain_tdata[11],
                     core_edges_after_release));
  end

  task automatic wait_for_drain(int limit_cycles = 6 * GROUPS);
    int target;
    longint start_cycle;
    target = drains_completed + 1;
    start_cycle = core_cycle;
    while (drains_completed < target) begin
      @(negedge core_clk);
      #0.02;
      if (core_cycle - start_cycle > limit_cycles) begin
        fail($sformatf("drain did not finish within %0d cycles, next group %0d", limit_cycles, drain_index));
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  bit apb_waiting = 1'b0;
  bit apb_abandon_on_reset = 1'b0;
  bit apb_abandoned = 1'b0;
  realtime apb_ready_time = 0.0;
  longint apb_ready_cycle = 0;
  realtime apb_setup_edge = 0.0;
  realtime apb_ready_edge = 0.0;

  always @(negedge apb_clk) begin
    #0.01;
    if (!apb_rst_n) begin
      if (apb_reset_edges > 0 && apb_pready !== 1'b0)
        fail("apb_pready is not low while apb_rst_n is asserted");
    end else if (apb_reset_done && $isunknown(apb_pready)) begin
      fail("apb_pready is unknown");
    end
  end

  // One process drives the bus, so that each access is a short request to it
  bit apb_request = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  bit apb_response_error;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write ? data : 32'd0;
    if (apb_request)
      fail("bench: two APB accesses at once");
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_response_data;
    error = apb_response_error;
  endtask

  // A second access that follows the first with no idle cycle between them
  bit apb_follow = 1'b0;
  bit apb_follow_write;
  logic [11:0] apb_follow_address;
  logic [31:0] apb_follow_data;
  logic [31:0] apb_first_data;
  bit apb_first_error;
  realtime apb_first_setup_edge;
  realtime apb_first_ready_edge;

  task automatic apb_transfer_pair(input bit first_write, input logic [11:0] first_address,
                                   input logic [31:0] first_data, input bit second_write,
                                   input logic [11:0] second_address, input logic [31:0] second_data,
                                   output logic [31:0] first_read_data, output bit first_error,
                                   output logic [31:0] second_read_data, output bit second_error);
    apb_follow_write = second_write;
    apb_follow_address = second_address;
    apb_follow_data = second_write ? second_data : 32'd0;
    apb_follow = 1'b1;
    apb_transfer(first_write, first_address, first_data, second_read_data, second_error);
    first_read_data = apb_first_data;
    first_error = apb_first_error;
  endtask

  // Setup phase on this falling edge, then an access phase held until apb_pready. Return on the falling edge after
  // the edge that ends the access, with the bus still driven, so that the next setup phase can follow at once.
  task automatic drive_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit error);
    int waited;
    apb_setup_edge = apb_edge_after($realtime);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    apb_waiting = 1'b1;
    apb_abandoned = 1'b0;
    waited = 0;
    forever begin
      #0.01;
      if (apb_abandon_on_reset && !apb_rst_n) begin
        apb_abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > APB_TIMEOUT_CYCLES) begin
        fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d cycles", write ? "write" : "read", address,
                       APB_TIMEOUT_CYCLES));
        apb_abandoned = 1'b1;
        break;
      end
      @(negedge apb_clk);
    end
    apb_waiting = 1'b0;
    if (apb_abandoned) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      read_data = '0;
      error = 1'b1;
    end else begin
      read_data = apb_prdata;
      error = apb_pslverr;
      apb_ready_time = $realtime;
      apb_ready_cycle = core_cycle;
      apb_ready_edge = apb_edge_after($realtime, -1);
      @(posedge apb_clk);
      @(negedge apb_clk);
    end
  endtask

  initial forever begin
    wait (apb_request);
    @(negedge apb_clk);
    drive_access(apb_request_write, apb_request_address, apb_request_data, apb_response_data, apb_response_error);

    // Follow with the second access of a pair on the same falling edge
    if (apb_follow) begin
      apb_first_data = apb_response_data;
      apb_first_error = apb_response_error;
      apb_first_setup_edge = apb_setup_edge;
      apb_first_ready_edge = apb_ready_edge;
      if (apb_abandoned) begin
        apb_response_data = '0;
        apb_response_error = 1'b1;
      end else begin
        drive_access(apb_follow_write, apb_follow_address, apb_follow_data, apb_response_data, apb_response_error);
      end
      apb_follow = 1'b0;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_request = 1'b0;
  end

  // Count setup edges, and note whether each one came right after the edge that ended an access
  int apb_setup_edges = 0;
  realtime apb_setup_time = 0.0;
  bit apb_setup_back_to_back = 1'b0;
  bit apb_access_ended = 1'b0;

  always @(posedge apb_clk) begin
    if (apb_psel === 1'b1 && apb_penable !== 1'b1) begin
      apb_setup_edges++;
      apb_setup_time = $realtime;
      apb_setup_back_to_back = apb_access_ended;
    end
    apb_access_ended = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
  end

  function automatic string taken_text(bit error);
    return error ? "refused" : "taken";
  endfunction

  // Checked accesses also run in one process, which keeps each call short
  bit check_request = 1'b0;
  bit check_write;
  logic [11:0] check_address;
  logic [31:0] check_data;
  bit check_expect_error;
  bit check_value;
  string check_label;

  task automatic checked_access(bit write, logic [11:0] address, logic [31:0] data, bit expect_error, bit compare,
                                string label);
    check_write = write;
    check_address = address;
    check_data = data;
    check_expect_error = expect_error;
    check_value = compare;
    check_label = label;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  initial forever begin
    logic [31:0] read_data;
    bit error;
    wait (check_request);
    apb_transfer(check_write, check_address, check_data, read_data, error);
    if (error !== check_expect_error)
      fail($sformatf("%s: %s of 0x%03h was %s, expected %s", check_label, check_write ? "write" : "read",
                     check_address, taken_text(error), taken_text(check_expect_error)));
    else if (check_value && read_data !== check_data)
      fail($sformatf("%s: read of 0x%03h gave 0x%0h, expected 0x%0h", check_label, check_address, read_data,
                     check_data));
    check_request = 1'b0;
  end

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error, string label);
    checked_access(1'b1, address, data, expect_error, 1'b0, label);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, 32'd0, data, error);
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, bit expect_error, string label);
    checked_access(1'b0, address, expected, expect_error, 1'b1, label);
  endtask

  task automatic read_status(output int state, output bit capped);
    logic [31:0] data;
    bit error;
    read_register(STATUS_ADDRESS, data, error);
    if (error)
      fail("STATUS read refused");
    if (data[31:9] != 0 || data[7:3] != 0)
      fail($sformatf("STATUS reads 0x%0h, with bits set outside STATE and CAPPED", data));
    state = int'(data[2:0]);
    capped = data[8];

    // The core read STATUS on an edge before apb_pready, and a row is written back on the sixth edge after its
    // beat at the earliest (grant on the second, write-back four later), so DRAIN cannot show before then
    if (state == STATE_DRAIN && apb_ready_cycle <= last_update_edge + WRITE_BACK_EDGES)
      fail($sformatf("STATE is DRAIN in a read answered %0d edges after the last row was taken, before its write-back",
                     apb_ready_cycle - last_update_edge));
  endtask

  task automatic expect_state(int expected, string label);
    int state;
    bit capped;
    read_status(state, capped);
    if (state != expected)
      fail($sformatf("%s: STATE is %0d, expected %0d", label, state, expected));
  endtask

  //--------------------------------------------------------------------------
  // Register and batch steps
  //--------------------------------------------------------------------------

  function automatic logic [11:0] radix_address(int n);
    return RADIX0_ADDRESS + 12'(4 * n);
  endfunction

  function automatic int radix_product();
    return radix_view[0] * radix_view[1] * radix_view[2];
  endfunction

  task automatic set_radixes(int r0, int r1, int r2);
    int value [3];
    value = '{r0, r1, r2};
    for (int n = 0; n < 3; n++) begin
      write_register(radix_address(n), value[n], 1'b0, "radix write in IDLE");
      radix_view[n] = value[n];
    end
  endtask

  task automatic check_radixes(string label);
    for (int n = 0; n < 3; n++)
      check_read(radix_address(n), radix_view[n], 1'b0, $sformatf("%s, RADIX%0d", label, n));
  endtask

  task automatic start_batch();
    logic [31:0] data;
    bit error;
    batch_accepting = 1'b1;
    clear_counters();
    batch_radix = radix_view;
    apb_transfer(1'b1, COMMAND_ADDRESS, COMMAND_START, data, error);
    if (error) begin
      fail($sformatf("START refused in IDLE with radixes %0d x %0d x %0d", radix_view[0], radix_view[1],
                     radix_view[2]));
      batch_accepting = 1'b0;
    end
  endtask

  task automatic close_batch();
    logic [31:0] data;
    bit error;
    drain_expected = 1'b1;
    apb_transfer(1'b1, COMMAND_ADDRESS, COMMAND_CLOSE, data, error);
    if (error) begin
      fail("CLOSE refused in an open batch");
      drain_expected = 1'b0;
    end
    batch_accepting = 1'b0;
  endtask

  // Rows taken four cycles before the request must be counted, and none taken after the answer
  task automatic check_rows_in_flight(string label);
    longint request_cycle;
    int lower;
    logic [31:0] data;
    bit error;
    request_cycle = core_cycle;
    lower = rows_history[(request_cycle - 4) % 256];
    read_register(ROWS_ADDRESS, data, error);
    if (error || int'(data) < lower || int'(data) > model_rows)
      fail($sformatf("%s: ROWS read while rows flow gave %0d (%s), expected %0d to %0d", label, data,
                     taken_text(error), lower, model_rows));
  endtask

  task automatic check_counters(string label, int expected_state = STATE_IDLE);
    int state;
    bit capped;
    check_read(ROWS_ADDRESS, model_rows, 1'b0, {label, ", ROWS"});
    check_read(ERRORS_ADDRESS, model_errors, 1'b0, {label, ", ERRORS"});
    check_read(DROPPED_ADDRESS, model_dropped, 1'b0, {label, ", DROPPED"});
    read_status(state, capped);
    if (state != expected_state)
      fail($sformatf("%s: STATE is %0d, expected %0d", label, state, expected_state));
    if (capped != model_capped)
      fail($sformatf("%s: CAPPED is %0d, expected %0d", label, capped, model_capped));
  endtask

  task automatic finish_batch(string label, int drain_limit = 6 * GROUPS);
    wait_rows_sent();
    repeat (20) @(negedge core_clk);
    check_counters({label, " before CLOSE"}, STATE_OPEN);
    close_batch();
    wait_for_drain(drain_limit);
    check_counters(label);
    note($sformatf("%s: %0d rows, %0d errors, %0d dropped, drain checked", label, model_rows, model_errors,
                   model_dropped));
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;

  function automatic real core_period_ns();
    return core_period_ps / 1000.0;
  endfunction

  // Rising core_clk edges by time, at the present period. A time on an edge gives the next one.
  function automatic realtime core_edge_after(realtime time_ns, int later = 0);
    return core_edge_time + core_period_ns() * ($floor((time_ns - core_edge_time) / core_period_ns() + 1.0e-6) + 1
                                                + later);
  endfunction

  // The core logic leaves reset on the third core_clk edge after core_rst_n rises, and the APB side sees it ready
  // after the fourth apb_clk edge from there, so an access waiting for it is issued on the fifth
  function automatic realtime issue_edge_after_reset(realtime rise);
    return apb_edge_after(core_edge_after(rise, 2), 4);
  endfunction

  function automatic void assert_core_reset();
    core_fall_time = $realtime;
    core_rst_n = 1'b0;
    core_reset_edges = 0;
    core_edges_after_release = 0;
    capped_since_reset = 1'b0;
    drain_held = 1'b0;
    reset_model();
  endfunction

  // Assert on a rising edge and release just after an apb_clk rising edge, so that an access begun at once
  // has its setup phase in the first apb_clk cycle after the release. That edge comes more than one apb_clk and one
  // core_clk period after the fall, so that such an access meets the reset before the second edge before its issue
  // edge and is served in CLEAR.
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #0.01;
    assert_core_reset();
    repeat (cycles) @(posedge core_clk);
    do
      @(posedge apb_clk);
    while ($realtime - core_fall_time < APB_PERIOD_NS + core_period_ns() + 0.05);
    @(posedge core_clk);
    #0.01;
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    core_release_cycle = core_cycle;
    core_reset_done = 1'b1;
  endtask

  // One core_clk cycle, too short for apb_clk to sample
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #0.01;
    assert_core_reset();
    @(posedge core_clk);
    #0.01;
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    core_release_cycle = core_cycle;
  endtask

  // Setup edge of an access asked for now. The master sets up on the next falling edge.
  function automatic realtime setup_edge_from_now();
    return apb_edge_after($realtime - APB_PERIOD_NS / 2) + APB_PERIOD_NS;
  endfunction

  // Hold back an access until the last core reset falls before the second edge before its issue edge, clear of
  // that edge, so that the access waits for the core and is served in CLEAR
  task automatic wait_access_clear_of_reset();
    while (setup_edge_from_now() - 2 * APB_PERIOD_NS - core_fall_time < core_period_ns() + 0.05)
      @(posedge apb_clk);
  endtask

  // An APB answer: apb_pslverr, the read data, and the edge that raises apb_pready
  typedef struct {
    bit          error;
    logic [31:0] data;
    realtime     ready_edge;
  } apb_answer_t;

  function automatic apb_answer_t apb_answer(bit error, logic [31:0] data = 'x);
    apb_answer_t answer;
    answer.error = error;
    answer.data = data;
    answer.ready_edge = 0.0;
    return answer;
  endfunction

  // Answer that the table of APB accesses at a core reset gives, from the core's answer before the reset and its
  // answer in CLEAR. A reset still held has its rise far ahead.
  function automatic apb_answer_t answer_at_core_reset(realtime setup_edge, bit back_to_back, realtime fall,
                                                       realtime rise, apb_answer_t before_reset, apb_answer_t in_clear);
    realtime issue_edge;
    apb_answer_t answer;
    issue_edge = setup_edge + (back_to_back ? APB_PERIOD_NS : 0.0);
    if (fall >= issue_edge + APB_PERIOD_NS) begin
      answer = before_reset;
      answer.ready_edge = issue_edge + 3 * APB_PERIOD_NS;
    end else if (fall > issue_edge - 2 * APB_PERIOD_NS) begin
      answer = apb_answer(1'b1);
      answer.ready_edge = apb_edge_after(fall, 2);
    end else if (rise < setup_edge + APB_PERIOD_NS) begin
      answer = in_clear;
      answer.ready_edge = (issue_edge_after_reset(rise) > issue_edge ? issue_edge_after_reset(rise) : issue_edge)
                          + 3 * APB_PERIOD_NS;
    end else begin
      answer = apb_answer(1'b1);
      answer.ready_edge = setup_edge + 5 * APB_PERIOD_NS;
    end
    return answer;
  endfunction

  function automatic string answer_text(bit write, apb_answer_t answer, realtime count_edge);
    string text;
    text = answer.error ? "refused" : write ? "OKAY" : $sformatf("OKAY with %0d", answer.data);
    return $sformatf("%s on edge %0d after the edge at %0.3f ns", text,
                     int'((answer.ready_edge - count_edge) / APB_PERIOD_NS), count_edge);
  endfunction

  function automatic bit answer_matches(bit write, apb_answer_t expected, apb_answer_t seen);
    if (seen.error != expected.error)
      return 1'b0;
    if (seen.ready_edge < expected.ready_edge - 0.5 || seen.ready_edge > expected.ready_edge + 0.5)
      return 1'b0;
    return write || expected.error || seen.data === expected.data;
  endfunction

  // Check an access that met one core reset against the table. Where core_rst_n changes within one core_clk period
  // of an edge, the table allows the outcome on either side, so the reset is also judged one period earlier and
  // later. Only a case with near_edge set may place it there.
  function automatic void check_access_at_core_reset(string label, bit write, realtime setup_edge, bit back_to_back,
                                                    realtime fall, realtime rise, apb_answer_t before_reset,
                                                    apb_answer_t in_clear, apb_answer_t seen, bit near_edge = 1'b0);
    apb_answer_t allowed [$];
    apb_answer_t answer;
    string expected_text;
    bit known;
    bit matched;
    for (int fall_step = -1; fall_step <= 1; fall_step++) begin
      for (int rise_step = -1; rise_step <= 1; rise_step++) begin
        answer = answer_at_core_reset(setup_edge, back_to_back, fall + fall_step * core_period_ns(),
                                      rise + rise_step * core_period_ns(), before_reset, in_clear);
        known = 1'b0;
        foreach (allowed[index])
          if (answer_matches(write, allowed[index], answer))
            known = 1'b1;
        if (!known)
          allowed.push_back(answer);
      end
    end

    expected_text = "";
    matched = 1'b0;
    foreach (allowed[index]) begin
      expected_text = {expected_text, index == 0 ? "" : " or ", answer_text(write, allowed[index], setup_edge)};
      if (answer_matches(write, allowed[index], seen))
        matched = 1'b1;
    end
    if (allowed.size() > 1 && !near_edge)
      fail($sformatf("%s: bench: the reset at %0.3f to %0.3f ns lies within one core_clk period of an edge", label,
                     fall, rise));
    if (!matched)
      fail($sformatf("%s: %s, expected %s", label, answer_text(write, seen, setup_edge), expected_text));
    note($sformatf("%s: %s", label, answer_text(write, seen, setup_edge)));
  endfunction

  task automatic apb_reset(int cycles);
    @(posedge apb_clk);
    #0.01;
    apb_rst_n = 1'b0;
    apb_reset_edges = 0;
    repeat (cycles) @(posedge apb_clk);
    #0.01;
    apb_rst_n = 1'b1;
    apb_release_time = $realtime;
    apb_reset_done = 1'b1;
  endtask

  // Poll STATUS until CLEAR ends, and check that it lasts at least 128 cycles
  task automatic wait_clear_done(bit first_read_in_clear = 1'b1);
    int state;
    bit capped;
    bit first;
    first = 1'b1;
    wait_access_clear_of_reset();
    forever begin
      read_status(state, capped);
      if (first && first_read_in_clear && state != STATE_CLEAR)
        fail($sformatf("STATE is %0d just after a core reset, expected CLEAR", state));
      first = 1'b0;
      if (capped)
        fail("CAPPED is set after a core reset");
      if (state == STATE_IDLE) begin
        if (core_cycle - core_release_cycle < CLEAR_CYCLES)
          fail($sformatf("IDLE read %0d cycles after the core reset ended, before the 128-cycle clear",
                         core_cycle - core_release_cycle));
        return;
      end
      if (state != STATE_CLEAR)
        fail($sformatf("STATE is %0d after a core reset, expected CLEAR or IDLE", state));
      if (core_cycle - core_release_cycle > CLEAR_CYCLES + 400) begin
        fail("CLEAR did not end");
        return;
      end
    end
  endtask

  task automatic check_reset_values(string label);
    check_radixes(label);
    check_counters(label);
  endtask

  task automatic power_on();
    repeat (10) @(posedge core_clk);
    fork
      apb_reset(3);
      core_reset(0);
    join
    core_reset_done = 1'b1;
    wait_clear_done();
    check_reset_values("after power-on reset");
  endtask

  //--------------------------------------------------------------------------
  // Stimulus
  //--------------------------------------------------------------------------

  // Row generators, in a class so that the simulator keeps them out of line
  class beat_maker;

    static function int random_measure();
      case ($urandom_range(9))
        0: return int'(32'h8000_0000);
        1: return int'(32'h7fff_ffff);
        2: return -1;
        3: return int'($urandom_range(200)) - 100;
        default: return int'($urandom);
      endcase
    endfunction

    static function logic [80:0] make_row(bit selected, int c0, int c1, int c2, int measure);
      return {selected, 32'(measure), 16'(c2), 16'(c1), 16'(c0)};
    endfunction

    static function logic [80:0] row_for_group(int r0, int r1, int group, int measure, bit selected);
      return make_row(selected, group % r0, (group / r0) % r1, group / (r0 * r1), measure);
    endfunction

    static function int out_of_range_code(int radix);
      case ($urandom_range(3))
        0: return radix;
        1: return 16'hffff;
        default: return int'($urandom_range(16'hffff, radix));
      endcase
    endfunction

    // A row of a uniformly random group, or with one code out of range
    static function logic [80:0] random_row(int r0, int r1, int r2, int select_percent, int error_percent);
      logic [80:0] row;
      int n;
      row = row_for_group(r0, r1, int'($urandom_range(r0 * r1 * r2 - 1)), random_measure(),
                          $urandom_range(99) < select_percent);
      if ($urandom_range(99) < error_percent) begin
        n = int'($urandom_range(2));
        case (n)
          0: row[15:0] = 16'(out_of_range_code(r0));
          1: row[31:16] = 16'(out_of_range_code(r1));
          default: row[47:32] = 16'(out_of_range_code(r2));
        endcase
      end
      return row;
    endfunction

    static function logic [647:0] random_beat(int r0, int r1, int r2, int select_percent, int error_percent);
      logic [647:0] beat;
      for (int row = 0; row < 8; row++)
        beat[81 * row +: 81] = random_row(r0, r1, r2, select_percent, error_percent);
      return beat;
    endfunction

    static function logic [647:0] group_beat(int r0, int r1, int group, int measure);
      logic [647:0] beat;
      for (int row = 0; row < 8; row++)
        beat[81 * row +: 81] = row_for_group(r0, r1, group, measure, 1'b1);
      return beat;
    endfunction

    // Row r goes to a random group of bank r, so that no two lanes meet at a bank
    static function logic [647:0] striped_beat(int r0, int r1, int r2, int error_percent);
      logic [647:0] beat;
      for (int row = 0; row < 8; row++) begin
        beat[81 * row +: 81] = row_for_group(r0, r1, BANKS * int'($urandom_range(r0 * r1 * r2 / BANKS - 1)) + row,
                                             random_measure(), 1'b1);
        if ($urandom_range(99) < error_percent)
          beat[81 * row +: 16] = 16'(out_of_range_code(r0));
      end
      return beat;
    endfunction

  endclass

  function automatic int random_measure();
    return beat_maker::random_measure();
  endfunction

  function automatic logic [80:0] make_row(bit selected, int c0, int c1, int c2, int measure);
    return beat_maker::make_row(selected, c0, c1, c2, measure);
  endfunction

  function automatic logic [80:0] row_for_group(int group, int measure);
    return beat_maker::row_for_group(radix_view[0], radix_view[1], group, measure, 1'b1);
  endfunction

  function automatic logic [647:0] random_beat(int select_percent, int error_percent);
    return beat_maker::random_beat(radix_view[0], radix_view[1], radix_view[2], select_percent, error_percent);
  endfunction

  function automatic logic [647:0] group_beat(int group, int measure);
    return beat_maker::group_beat(radix_view[0], radix_view[1], group, measure);
  endfunction

  function automatic logic [647:0] striped_beat(int error_percent);
    return beat_maker::striped_beat(radix_view[0], radix_view[1], radix_view[2], error_percent);
  endfunction

  task automatic queue_random_beats(int beats, int select_percent, int error_percent);
    repeat (beats)
      beat_queue.push_back(random_beat(select_percent, error_percent));
  endtask

  //--------------------------------------------------------------------------
  // Throughput runs
  //--------------------------------------------------------------------------

  task automatic measure_uniform(int r0, int r1, int r2, int beats, int first, int last, bit print_window,
                                 output real lane_rate);
    longint base;
    longint cycle_first;
    realtime time_first;
    note($sformatf("uniform groups over %0d x %0d x %0d, %0d beats", r0, r1, r2, beats));
    row_gap_percent = 0;
    tready_low_percent = 0;
    set_radixes(r0, r1, r2);
    start_batch();
    base = beats_taken;
    repeat (beats)
      beat_queue.push_back(random_beat(100, 0));
    wait (beats_taken >= base + first);
    cycle_first = core_cycle;
    time_first = $realtime;
    wait (beats_taken >= base + last);
    lane_rate = real'(last - first) / real'(core_cycle - cycle_first);
    if (print_window) begin
      $display("FIGURE workload_from_ns %0.1f", time_first);
      $display("FIGURE workload_to_ns %0.1f", $realtime);
    end
    note($sformatf("%0d beats in %0d cycles, %0.4f rows a lane a cycle", last - first,
                   core_cycle - cycle_first, lane_rate));
    finish_batch($sformatf("uniform %0d x %0d x %0d", r0, r1, r2));
  endtask

  task automatic test_workload();
    real lane_rate;
    watchdog_ns = 40000.0;
    measure_uniform(16, 8, GROUPS / 128, 2400, 200, 2200, 1'b1, lane_rate);
    $display("FIGURE uniform_rows_per_lane_cycle %0.4f", lane_rate);
    if (lane_rate < 0.5)
      fail($sformatf("uniform throughput over %0d groups is %0.4f rows a lane a cycle, below 0.5", GROUPS, lane_rate));
    measure_uniform(7, 5, 6, 900, 100, 800, 1'b0, lane_rate);
    if (lane_rate < 0.5)
      fail($sformatf("uniform throughput over 210 groups is %0.4f rows a lane a cycle, below 0.5", lane_rate));
  endtask

  // The derivative's hot group is its last, in bank 15 with index bit 10 set
  localparam int HOT_GROUP = BANKS == 16 ? 2047 : 517;
  localparam int HOT_BANK_BEATS = 120;

  task automatic test_hot();
    longint base;
    longint cycle_first;
    real rate;
    watchdog_ns = 60000.0;

    note($sformatf("every row in group %0d of 16 x 8 x %0d", HOT_GROUP, GROUPS / 128));
    set_radixes(16, 8, GROUPS / 128);
    start_batch();
    base = beats_taken;
    repeat (200)
      beat_queue.push_back(group_beat(HOT_GROUP, random_measure()));
    repeat (200)
      beat_queue.push_back(group_beat(HOT_GROUP, int'(32'h8000_0000)));
    wait (beats_taken >= base + 40);
    cycle_first = core_cycle;
    wait (beats_taken >= base + 360);
    rate = 320.0 * 8.0 / real'(core_cycle - cycle_first);
    note($sformatf("320 beats in %0d cycles", core_cycle - cycle_first));
    $display("FIGURE hot_rows_per_cycle %0.4f", rate);
    if (rate < 1.0)
      fail($sformatf("throughput into one group is %0.4f rows a cycle, below 1", rate));
    finish_batch($sformatf("hot group %0d", HOT_GROUP));

    // Hold every bank to one row a cycle, with all rows of a stretch in group b of bank b
    note($sformatf("every row in one group of each of the %0d banks in turn, %0d beats each", BANKS, HOT_BANK_BEATS));
    set_radixes(16, 8, GROUPS / 128);
    start_batch();
    base = beats_taken;
    for (int bank = 0; bank < BANKS; bank++)
      repeat (HOT_BANK_BEATS)
        beat_queue.push_back(group_beat(bank, random_measure()));
    for (int bank = 0; bank < BANKS; bank++) begin
      wait (beats_taken >= base + HOT_BANK_BEATS * bank + 30);
      cycle_first = core_cycle;
      wait (beats_taken >= base + HOT_BANK_BEATS * bank + 110);
      rate = 80.0 * 8.0 / real'(core_cycle - cycle_first);
      note($sformatf("group %0d: 80 beats in %0d cycles", bank, core_cycle - cycle_first));
      if (rate < 1.0)
        fail($sformatf("throughput into group %0d of bank %0d is %0.4f rows a cycle, below 1", bank, bank, rate));
    end
    finish_batch("one group of each bank");

    // Close while the lanes are full, so that the drain starts on the group still being updated
    note("every row in group 0 of 1 x 1 x 1, largest positive measure, closed while rows flow");
    set_radixes(1, 1, 1);
    start_batch();
    base = beats_taken;
    repeat (150)
      beat_queue.push_back(group_beat(0, int'(32'h7fff_ffff)));
    wait (beats_taken >= base + 100);
    close_batch();
    rows_stop();
    wait_for_drain();
    check_counters("hot group 0 closed while rows flow");
    note($sformatf("hot group 0 closed after %0d beats, drain checked", beats_taken - base));
  endtask

  //--------------------------------------------------------------------------
  // Drain backpressure
  //--------------------------------------------------------------------------

  task automatic test_drain();
    watchdog_ns = 80000.0;

    note("random drain_tready, half low");
    set_radixes(8, 8, GROUPS / 64);
    start_batch();
    queue_random_beats(300, 90, 5);
    tready_low_percent = 50;
    finish_batch("drain with random stalls", 8 * GROUPS);

    note($sformatf("long drain stalls, at group 0, inside the sweep and at group %0d", GROUPS - 1));
    set_radixes(3, 7, 11);
    start_batch();
    queue_random_beats(200, 80, 10);
    wait_rows_sent();
    tready_low_percent = 0;
    tready_stop_index = 0;
    close_batch();
    wait_core_cycles(300);
    expect_state(STATE_DRAIN, "drain stalled before group 0");
    for (int stall = 0; stall < 4; stall++) begin
      tready_stop_index = (stall == 3) ? GROUPS - 1 : 100 + stall * 300 + int'($urandom_range(150));
      wait (drain_index == tready_stop_index);
      wait_core_cycles(50 + int'($urandom_range(350)));
    end
    tready_stop_index = GROUPS;
    wait_for_drain();
    check_counters("drain with long stalls");

    note("drain_tready low nine cycles in ten");
    set_radixes(32, 32, 1);
    start_batch();
    queue_random_beats(150, 100, 0);
    tready_low_percent = 90;
    finish_batch("drain with heavy stalls", 20 * GROUPS);
    tready_low_percent = 0;
  endtask

  //--------------------------------------------------------------------------
  // Code ranges and radix limits
  //--------------------------------------------------------------------------

  task automatic start_refused(int r0, int r1, int r2);
    set_radixes(r0, r1, r2);
    write_register(COMMAND_ADDRESS, COMMAND_START, 1'b1, $sformatf("START with radixes %0d x %0d x %0d", r0, r1, r2));
    check_counters($sformatf("after START refused for %0d x %0d x %0d", r0, r1, r2));
  endtask

  task automatic range_batch(int r0, int r1, int r2, int beats);
    logic [647:0] beat;
    set_radixes(r0, r1, r2);
    start_batch();
    queue_random_beats(beats, 70, 25);

    // Offer the edges of every code range
    for (int n = 0; n < 3; n++) begin
      beat = random_beat(100, 0);
      beat[81 * 0 + 16 * n +: 16] = 16'(radix_view[n] - 1);
      beat[81 * 1 + 16 * n +: 16] = 16'(radix_view[n]);
      beat[81 * 2 + 16 * n +: 16] = 16'hffff;
      beat[81 * 3 + 16 * n +: 16] = 16'(radix_view[n] + 1);
      beat[81 * 4 + 80] = 1'b0;
      beat[81 * 4 + 16 * n +: 16] = 16'hffff;
      beat_queue.push_back(beat);
    end
    finish_batch($sformatf("ranges of %0d x %0d x %0d", r0, r1, r2));
  endtask

  localparam logic [31:0] WIDE_RADIX_VALUES [8] = '{32'h0000_0805, 32'h0000_0c00, 32'h0001_0010, 32'h0400_0001,
                                                    32'h8000_0400, 32'hffff_f803, 32'h0000_1005, 32'h0000_1800};

  task automatic test_range();
    watchdog_ns = 60000.0;

    note("out-of-range and unselected rows at the radix limits");
    range_batch(1, 1, GROUPS, 80);
    range_batch(GROUPS, 1, 1, 80);
    range_batch(1, GROUPS, 1, 80);
    range_batch(1, 1, 1, 40);
    range_batch(10, 10, 10, 80);
    range_batch(2, GROUPS / 2, 1, 60);

    // A radix 0 of 32 or more (64 or more on 2,048 groups), and a product of radixes 0 and 1 as large, take the
    // index unit's other multiply
    range_batch(GROUPS / 32, 32, 1, 80);
    range_batch(GROUPS / 4, 2, 2, 80);

    note($sformatf("radix values outside 1 to %0d", GROUPS));
    for (int n = 0; n < 3; n++) begin
      write_register(radix_address(n), 32'd0, 1'b1, $sformatf("RADIX%0d = 0", n));
      write_register(radix_address(n), GROUPS + 1, 1'b1, $sformatf("RADIX%0d = %0d", n, GROUPS + 1));
      write_register(radix_address(n), 2 * GROUPS - 1, 1'b1, $sformatf("RADIX%0d = %0d", n, 2 * GROUPS - 1));
    end
    check_radixes("after refused radix writes");

    // Set bits above the radix field over low bits that alone would be a valid radix
    note("radix values with bits above the radix field set");
    for (int n = 0; n < 3; n++) begin
      foreach (WIDE_RADIX_VALUES[index])
        write_register(radix_address(n), WIDE_RADIX_VALUES[index], 1'b1,
                       $sformatf("RADIX%0d = 0x%08h", n, WIDE_RADIX_VALUES[index]));
    end
    check_radixes("after refused wide radix writes");

    note("radix addresses with bits 1:0 set");
    write_register(RADIX2_ADDRESS | 12'h3, 32'd4, 1'b0, "RADIX2 at 0x013");
    radix_view[2] = 4;
    check_read(RADIX2_ADDRESS | 12'h2, 32'd4, 1'b0, "RADIX2 at 0x012");
    check_read(STATUS_ADDRESS | 12'h1, STATE_IDLE, 1'b0, "STATUS at 0x005");
    write_register(REVISION_ADDRESS | 12'h1, 32'd4, 1'b1, "REVISION write at 0x025");
    check_read(REVISION_ADDRESS | 12'h3, REVISION_VALUE, 1'b0, "REVISION at 0x027");
    write_register(GROUPS_ADDRESS | 12'h1, GROUPS, 1'b1, "GROUPS write at 0x029");
    check_read(GROUPS_ADDRESS | 12'h3, GROUPS, 1'b0, "GROUPS at 0x02B");
    check_read(12'h020, 32'd0, 1'b1, "unmapped 0x020");
    check_radixes("after the REVISION and GROUPS writes");

    note($sformatf("START with a radix product above %0d", GROUPS));
    start_refused(GROUPS / 32 + 1, 32, 1);
    start_refused(GROUPS, 2, 1);
    start_refused(2, 2, GROUPS / 4 + 1);
    start_refused(GROUPS, GROUPS, GROUPS);
    start_refused(1, GROUPS, 2);
    start_refused(GROUPS / 2 + 1, 2, 1);
    start_refused(5, 5, GROUPS / 25 + 1);
    range_batch(4, 4, GROUPS / 16, 60);
  endtask

  //--------------------------------------------------------------------------
  // Row cap
  //--------------------------------------------------------------------------

  task automatic test_cap();
    logic [647:0] beat;
    watchdog_ns = 120000.0;

    note("fill a batch to exactly 65,535 selected rows, last beat partly unselected");
    set_radixes(8, 16, 8);
    start_batch();
    for (int index = 0; index < 8191; index++)
      beat_queue.push_back(striped_beat(index % 8 == 0 ? 2 : 0));
    beat = striped_beat(0);
    beat[81 * 5 + 80] = 1'b0;
    beat_queue.push_back(beat);
    wait_rows_sent();
    wait_core_cycles(20);
    if (model_rows != ROW_CAP || model_dropped != 0)
      fail("bench: the fill did not reach 65,535 rows");
    check_counters("at 65,535 rows", STATE_OPEN);

    note("offer rows past the cap");
    beat = striped_beat(40);
    beat_queue.push_back(beat);
    beat = random_beat(0, 0);
    beat_queue.push_back(beat);
    beat = random_beat(50, 50);
    beat_queue.push_back(beat);
    queue_random_beats(20, 100, 0);
    finish_batch("cap reached on a beat boundary");

    note("cap reached inside a beat, then DROPPED saturates");
    set_radixes(1024, 1, 1);
    start_batch();
    for (int index = 0; index < 8191; index++) begin
      beat = '0;
      for (int row = 0; row < 8; row++)
        beat[81 * row +: 81] = row_for_group(8 * ((17 * row + 3) % 128) + row,
                                             index % 5 == 0 ? int'(32'h7fff_ffff) : int'(32'h8000_0000));
      beat_queue.push_back(beat);
    end
    beat = random_beat(0, 0);
    beat[81 * 1 + 80] = 1'b1;
    beat[81 * 6 + 80] = 1'b1;
    beat_queue.push_back(beat);
    beat_queue.push_back(random_beat(100, 20));
    wait_rows_sent();
    wait_core_cycles(20);
    if (model_rows != ROW_CAP || model_dropped != 3)
      fail("bench: the second fill did not cross the cap inside a beat");
    check_counters("cap inside a beat", STATE_OPEN);
    repeat (8192)
      beat_queue.push_back(random_beat(100, 10));
    finish_batch("DROPPED saturated", 8 * GROUPS);

    note("the next START clears CAPPED and DROPPED");
    set_radixes(16, 8, 8);
    start_batch();
    check_counters("just after START", STATE_OPEN);
    queue_random_beats(30, 90, 10);
    finish_batch("batch after a capped batch");
  endtask

  //--------------------------------------------------------------------------
  // Drain flags
  //--------------------------------------------------------------------------

  localparam int HELD_PLAIN = 0;
  localparam int HELD_EMPTY = 1;
  localparam int HELD_CAPPED = 2;
  localparam int HELD_EMPTY_CAPPED = 3;
  localparam int DOUBLING_EXTRA_GROUP = 1000;

  // Give lane 7 of the doubling batch 4,096 beats of group 12, then 2,048 of group 11, and so on down to one beat
  // of group 0. The last beat, 8,191, has no group there.
  function automatic int doubling_lane7_group(int beat);
    int first;
    first = 0;
    for (int group = 12; group >= 0; group--) begin
      if (beat < first + (1 << group))
        return group;
      first += 1 << group;
    end
    return -1;
  endfunction

  // Queue 8,192 beats in which group k gets exactly 2^k rows for k = 0 to 15. Lanes 0 to 3 carry group 15, lanes 4
  // and 5 group 14, lane 6 group 13 and lane 7 the rest, so that the banks of the large groups work in parallel.
  // Row 7 of the last beat goes to group 1,000 and is selected only when the batch must cross the cap.
  task automatic queue_doubling_batch(bit extra_selected);
    logic [647:0] beat;
    int group;
    for (int index = 0; index < 8192; index++) begin
      for (int row = 0; row < 8; row++) begin
        group = row < 4 ? 15 : (row < 6 ? 14 : (row == 6 ? 13 : doubling_lane7_group(index)));
        if (group < 0)
          beat[81 * row +: 81] = beat_maker::row_for_group(radix_view[0], radix_view[1], DOUBLING_EXTRA_GROUP,
                                                           random_measure(), extra_selected);
        else
          beat[81 * row +: 81] = row_for_group(group, random_measure());
      end
      beat_queue.push_back(beat);
    end
  endtask

  task automatic clear_held_cycles();
    held_cycles = '{0, 0, 0, 0};
  endtask

  function automatic int empty_groups();
    int total;
    total = 0;
    for (int group = 0; group < GROUPS; group++)
      total += int'(model_count[group] == 0);
    return total;
  endfunction

  // Hold the drain at each listed group for some cycles, in rising order, with drain_tready random in between
  task automatic drain_with_holds(int holds [], int hold_cycles, int low_percent);
    tready_low_percent = low_percent;
    foreach (holds[n]) begin
      tready_stop_index = holds[n];
      wait (drain_index == holds[n]);
      wait_core_cycles(hold_cycles);
    end
    tready_stop_index = GROUPS;
    wait_for_drain();
    tready_low_percent = 0;
  endtask

  // Close, drain with holds, and check the flag counts of the drain and its last beat
  task automatic flagged_drain(string label, int holds [], int low_percent);
    int expected_empty;
    bit expected_capped;
    wait_rows_sent(200000);
    wait_core_cycles(20);
    check_counters({label, " before CLOSE"}, STATE_OPEN);
    expected_empty = empty_groups();
    expected_capped = model_capped;
    tready_stop_index = holds.size() > 0 ? holds[0] : GROUPS;
    close_batch();
    drain_with_holds(holds, 30, low_percent);
    check_counters(label);
    if (drain_empty_beats != expected_empty)
      fail($sformatf("%s: %0d EMPTY beats, expected %0d", label, drain_empty_beats, expected_empty));
    if (drain_capped_beats != (expected_capped ? GROUPS : 0))
      fail($sformatf("%s: %0d CAPPED beats, expected %0d", label, drain_capped_beats, expected_capped ? GROUPS : 0));
    if (beat_group(drain_last_data) != GROUPS - 1 || drain_last_flag !== 1'b1)
      fail($sformatf("%s: the last beat taken was group %0d with tlast %b, expected group %0d with tlast 1", label,
                     beat_group(drain_last_data), drain_last_flag, GROUPS - 1));
    note($sformatf("%s: %0d rows, %0d dropped, %0d EMPTY and %0d CAPPED beats, last beat EMPTY %b", label,
                   model_rows, model_dropped, drain_empty_beats, drain_capped_beats, drain_last_data[10]));
  endtask

  // Fail unless the drain was held on beats with each wanted pair of flags
  task automatic check_held(string label, int kinds []);
    string names [4] = '{"plain", "EMPTY", "CAPPED", "EMPTY and CAPPED"};
    foreach (kinds[n])
      if (held_cycles[kinds[n]] == 0)
        fail($sformatf("%s: the drain was never held on %s beats", label, names[kinds[n]]));
    note($sformatf("%s: held %0d cycles on plain, %0d on EMPTY, %0d on CAPPED and %0d on EMPTY and CAPPED beats",
                   label, held_cycles[HELD_PLAIN], held_cycles[HELD_EMPTY], held_cycles[HELD_CAPPED],
                   held_cycles[HELD_EMPTY_CAPPED]));
  endtask

  task automatic doubling_batch(bit extra_selected, string label);
    int holds [];
    if (extra_selected)
      note("group k gets 2^k rows for k = 0 to 15, and one more row");
    else
      note("group k gets 2^k rows for k = 0 to 15");
    set_radixes(4, 4, 64);
    start_batch();
    queue_doubling_batch(extra_selected);
    clear_held_cycles();
    holds = '{3, 15, 16, 700, GROUPS - 1};
    flagged_drain(label, holds, 30);
    if (model_rows != ROW_CAP || model_dropped != int'(extra_selected))
      fail($sformatf("bench: %s has %0d rows and %0d dropped", label, model_rows, model_dropped));

    // Groups 0 to 15 are counted and the rest empty, so every bank sends both kinds of beat
    if (banks_counted != '1 || banks_empty != '1)
      fail($sformatf("%s: banks with a counted beat 0x%0h and with an EMPTY beat 0x%0h, expected all %0d", label,
                     banks_counted, banks_empty, BANKS));
  endtask

  task automatic test_empty_flag();
    int holds [];
    watchdog_ns = 100000.0;
    check_read(REVISION_ADDRESS, REVISION_VALUE, 1'b0, "REVISION");

    doubling_batch(1'b0, "2^k rows to group k, at the cap");
    check_held("2^k rows at the cap", '{HELD_PLAIN, HELD_EMPTY});

    note("every group empty");
    set_radixes(16, 8, 8);
    start_batch();
    repeat (20)
      beat_queue.push_back(random_beat(0, 30));
    clear_held_cycles();
    holds = '{0, 512, GROUPS - 1};
    flagged_drain("every group empty", holds, 0);
    if (drain_empty_beats != GROUPS)
      fail("every group empty: not every beat was EMPTY");
    check_held("every group empty", '{HELD_EMPTY});

    note($sformatf("radixes 10 x 10 x 10, every group hit, groups 1,000 to %0d empty", GROUPS - 1));
    set_radixes(10, 10, 10);
    start_batch();
    for (int index = 0; index < 125; index++) begin
      logic [647:0] beat;
      for (int row = 0; row < 8; row++)
        beat[81 * row +: 81] = row_for_group((8 * index + 125 * row) % 1000, random_measure());
      beat_queue.push_back(beat);
    end
    queue_random_beats(100, 80, 10);
    clear_held_cycles();
    holds = '{999, 1000, GROUPS - 1};
    flagged_drain("10 x 10 x 10", holds, 20);
    if (drain_empty_beats != GROUPS - 1000 || drain_last_data[10] !== 1'b1)
      fail($sformatf("10 x 10 x 10: %0d EMPTY beats and last beat EMPTY %b, expected %0d and 1", drain_empty_beats,
                     drain_last_data[10], GROUPS - 1000));
    check_held("10 x 10 x 10", '{HELD_PLAIN, HELD_EMPTY});
  endtask

  task automatic test_capped_flag();
    int holds [];
    watchdog_ns = 140000.0;
    check_read(REVISION_ADDRESS, REVISION_VALUE, 1'b0, "REVISION");

    doubling_batch(1'b1, "2^k rows to group k, one row past the cap");
    check_held("2^k rows past the cap", '{HELD_CAPPED, HELD_EMPTY_CAPPED});

    // START clears CAPPED, so an empty batch right after shows it on no beat
    note("empty batch after the capped batch");
    set_radixes(16, 8, 8);
    start_batch();
    clear_held_cycles();
    holds = '{GROUPS - 1};
    flagged_drain("empty batch after a capped batch", holds, 10);
    check_held("empty batch after a capped batch", '{HELD_EMPTY});

    note("capped batch, core reset while its drain is held on a CAPPED beat");
    set_radixes(8, 16, 8);
    start_batch();
    repeat (8193)
      beat_queue.push_back(striped_beat(0));
    wait_rows_sent();
    wait_core_cycles(20);
    check_counters("capped batch before CLOSE", STATE_OPEN);
    if (!model_capped)
      fail("bench: the striped batch did not reach the cap");
    clear_held_cycles();
    tready_low_percent = 30;
    tready_stop_index = 600;
    close_batch();
    wait (drain_index == 600);
    wait_core_cycles(40);
    if (drain_tvalid !== 1'b1 || drain_tdata[11] !== 1'b1)
      fail($sformatf("before the reset: drain_tvalid %b, CAPPED %b, expected both 1", drain_tvalid, drain_tdata[11]));
    check_held("capped drain before the reset", '{HELD_CAPPED});
    core_reset(2);
    tready_stop_index = GROUPS;
    tready_low_percent = 0;
    wait_clear_done();
    check_reset_values("after a core reset in a capped drain");

    note("batch after the reset, radixes 10 x 10 x 10");
    set_radixes(10, 10, 10);
    start_batch();
    queue_random_beats(300, 90, 5);
    clear_held_cycles();
    holds = '{0, GROUPS - 1};
    flagged_drain("batch after a core reset in a capped drain", holds, 30);
    check_held("batch after the reset", '{HELD_PLAIN, HELD_EMPTY});

    note("capped batch, one-cycle core reset while its drain runs");
    set_radixes(16, 8, GROUPS / 128);
    start_batch();
    repeat (8193)
      beat_queue.push_back(striped_beat(0));
    wait_rows_sent();
    wait_core_cycles(20);
    if (!model_capped)
      fail("bench: the second striped batch did not reach the cap");
    close_batch();
    wait (drain_index == GROUPS - 300);
    core_reset_pulse();
    wait_clear_done(1'b0);
    check_reset_values("after a one-cycle core reset in a capped drain");
    set_radixes(4, 4, 4);
    start_batch();
    queue_random_beats(30, 90, 5);
    clear_held_cycles();
    holds = '{GROUPS - 1};
    flagged_drain("batch after a one-cycle core reset in a capped drain", holds, 0);
  endtask

  //--------------------------------------------------------------------------
  // Commands in every batch state
  //--------------------------------------------------------------------------

  localparam int PROBES = 29;
  localparam int PASSING_PROBES = 23;
  localparam int PROBE_START = 0;
  localparam int PROBE_CLOSE = 1;

  task automatic probe_access(int index, output bit write, output logic [11:0] address, output logic [31:0] data);
    write = 1'b1;
    data = 32'd0;
    case (index)
      0: begin address = COMMAND_ADDRESS; data = COMMAND_START; end
      1: begin address = COMMAND_ADDRESS; data = COMMAND_CLOSE; end
      2: begin address = COMMAND_ADDRESS; data = 32'd0; end
      3: begin address = COMMAND_ADDRESS; data = 32'd3; end
      4: begin address = COMMAND_ADDRESS; data = 32'h8000_0001; end
      5: begin address = RADIX0_ADDRESS; data = 32'd5; end
      6: begin address = RADIX1_ADDRESS; data = 32'd1024; end
      7: begin address = RADIX2_ADDRESS; data = 32'd3; end
      8: begin address = RADIX0_ADDRESS; data = 32'd0; end
      9: begin address = RADIX1_ADDRESS; data = GROUPS + 1; end
      10: begin address = RADIX2_ADDRESS; data = 2 * GROUPS - 1; end
      11: begin address = STATUS_ADDRESS; data = 32'd1; end
      12: begin address = ROWS_ADDRESS; data = 32'h1234; end
      13: begin address = ERRORS_ADDRESS; data = 32'h55; end
      14: begin address = DROPPED_ADDRESS; data = 32'h66; end
      15: begin address = 12'h020; data = 32'hffff_ffff; end
      16: begin address = 12'hffc; data = 32'd1; end
      17: begin address = REVISION_ADDRESS; data = COMMAND_START; end
      18: begin address = REVISION_ADDRESS; data = COMMAND_CLOSE; end
      19: begin address = REVISION_ADDRESS; write = 1'b0; end
      20: begin address = STATUS_ADDRESS; data = COMMAND_CLOSE; end
      21: begin address = GROUPS_ADDRESS; data = GROUPS; end
      22: begin address = GROUPS_ADDRESS; write = 1'b0; end
      23: begin address = 12'h020; write = 1'b0; end
      24: begin address = 12'h800; write = 1'b0; end
      25: begin address = COMMAND_ADDRESS; write = 1'b0; end
      26: begin address = STATUS_ADDRESS; write = 1'b0; end
      27: begin address = RADIX1_ADDRESS; write = 1'b0; end
      default: begin address = ROWS_ADDRESS; write = 1'b0; end
    endcase
  endtask

  // Run one probe in a known state. A radix write in IDLE is the only probe that is taken, besides reads.
  task automatic run_probe(int index, int state, bit check_rows, output bit radix_taken);
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit expect_error;
    logic [31:0] expected;
    string label;
    logic [31:0] read_back_data;
    bit read_back_error;
    probe_access(index, write, address, data);
    label = $sformatf("probe %0d in state %0d", index, state);

    // Read REVISION or GROUPS back right behind a write to it, with no idle cycle
    if (write && address == REVISION_ADDRESS) begin
      apb_transfer_pair(1'b1, address, data, 1'b0, REVISION_ADDRESS, 32'd0, read_data, error, read_back_data,
                        read_back_error);
      if (read_back_error || read_back_data !== REVISION_VALUE)
        fail($sformatf("%s: REVISION read after a write of 0x%0h gave 0x%0h (%s), expected 0x%0h", label, data,
                       read_back_data, taken_text(read_back_error), REVISION_VALUE));
    end else if (write && address == GROUPS_ADDRESS) begin
      apb_transfer_pair(1'b1, address, data, 1'b0, GROUPS_ADDRESS, 32'd0, read_data, error, read_back_data,
                        read_back_error);
      if (read_back_error || read_back_data !== GROUPS)
        fail($sformatf("%s: GROUPS read after a write of 0x%0h gave 0x%0h (%s), expected 0x%0h", label, data,
                       read_back_data, taken_text(read_back_error), GROUPS));
    end else begin
      apb_transfer(write, address, data, read_data, error);
    end
    radix_taken = 1'b0;
    if (write) begin
      expect_error = !(state == STATE_IDLE && address >= RADIX0_ADDRESS && address <= RADIX2_ADDRESS &&
                       data >= 1 && data <= GROUPS);
      if (error !== expect_error)
        fail($sformatf("%s: write of 0x%0h to 0x%03h was %s, expected %s", label, data, address,
                       taken_text(error), taken_text(expect_error)));
      if (!error && address >= RADIX0_ADDRESS && address <= RADIX2_ADDRESS) begin
        radix_view[(address - RADIX0_ADDRESS) / 4] = int'(data);
        radix_taken = 1'b1;
      end
    end else begin
      expect_error = !(address <= DROPPED_ADDRESS || address == REVISION_ADDRESS || address == GROUPS_ADDRESS);
      case (address)
        COMMAND_ADDRESS: expected = 32'd0;
        STATUS_ADDRESS: expected = 32'(state);
        RADIX1_ADDRESS: expected = 32'(radix_view[1]);
        ROWS_ADDRESS: expected = 32'(model_rows);
        REVISION_ADDRESS: expected = REVISION_VALUE;
        GROUPS_ADDRESS: expected = GROUPS;
        default: expected = 32'd0;
      endcase
      if (error !== expect_error)
        fail($sformatf("%s: read of 0x%03h was %s, expected %s", label, address, taken_text(error),
                       taken_text(expect_error)));
      else if ((check_rows || address != ROWS_ADDRESS) && read_data !== expected)
        fail($sformatf("%s: read of 0x%03h gave 0x%0h, expected 0x%0h", label, address, read_data, expected));
    end
  endtask

  // Run every probe but the skipped one in a state that holds still
  task automatic probe_steady_state(int state, int skipped, bit check_rows);
    bit radix_taken;
    for (int index = 0; index < PROBES; index++)
      if (index != skipped)
        run_probe(index, state, check_rows, radix_taken);
    expect_state(state, $sformatf("after the probes in state %0d", state));
  endtask

  // Fill the lanes with rows of bank 0 on a slow clock, then CLOSE while they are full
  task automatic enter_flush();
    set_radixes(GROUPS, 1, 1);
    start_batch();
    core_period_ps = SLOW_PERIOD_PS;
    repeat (12)
      beat_queue.push_back(group_beat(BANKS * int'($urandom_range(127)), random_measure()));
    wait_core_cycles(4);
    close_batch();
    rows_stop();
  endtask

  task automatic leave_flush();
    core_period_ps = normal_period_ps;
    wait_for_drain();
    check_counters("after the FLUSH probes");
  endtask

  task automatic enter_clear();
    core_period_ps = SLOW_PERIOD_PS;
    core_reset(3);
  endtask

  task automatic leave_clear();
    core_period_ps = normal_period_ps;
    wait_clear_done(1'b0);
  endtask

  // Probe a short state with the writes and the REVISION read, and count a probe only when STATUS still shows that
  // state after it
  task automatic probe_passing_state(int state);
    int index;
    int seen;
    bit capped;
    bit radix_taken;
    int rounds;
    logic [31:0] data;
    bit error;
    index = 0;
    rounds = 0;
    while (index < PASSING_PROBES) begin
      rounds++;
      if (rounds > 24) begin
        fail($sformatf("could not hold state %0d for the probes", state));
        return;
      end
      if (state == STATE_FLUSH)
        enter_flush();
      else
        enter_clear();
      while (index < PASSING_PROBES) begin
        run_probe(index, state, 1'b0, radix_taken);
        read_status(seen, capped);
        if (seen == state) begin
          index++;
          continue;
        end
        // The probe may have met the next state, where a radix write is taken
        for (int n = 0; n < 3; n++) begin
          read_register(radix_address(n), data, error);
          if (int'(data) != radix_view[n]) begin
            note($sformatf("RADIX%0d was written as CLEAR ended", n));
            radix_view[n] = int'(data);
          end
        end
        break;
      end
      if (state == STATE_FLUSH)
        leave_flush();
      else
        leave_clear();
      note($sformatf("%0d of %0d probes confirmed in state %0d", index, PASSING_PROBES, state));
    end
  endtask

  task automatic test_commands();
    watchdog_ns = 400000.0;

    note("probes in IDLE");
    set_radixes(16, 8, 8);
    probe_steady_state(STATE_IDLE, PROBE_START, 1'b1);
    check_radixes("after the IDLE probes");
    check_counters("after the IDLE probes");
    write_register(COMMAND_ADDRESS, COMMAND_START, 1'b1, "START with radixes 5 x 1024 x 3");
    expect_state(STATE_IDLE, "after START was refused");

    note("probes in OPEN while rows flow");
    set_radixes(16, 8, 8);
    start_batch();
    row_gap_percent = 30;
    queue_random_beats(800, 90, 5);
    check_rows_in_flight("before the OPEN probes");
    probe_steady_state(STATE_OPEN, PROBE_CLOSE, 1'b0);
    check_rows_in_flight("after the OPEN probes");
    check_radixes("after the OPEN probes");
    row_gap_percent = 0;
    finish_batch("batch with probes in OPEN");

    note("probes in DRAIN, stalled after group 300");
    set_radixes(4, 16, 16);
    start_batch();
    queue_random_beats(200, 90, 5);
    wait_rows_sent();
    tready_stop_index = 300;
    close_batch();
    wait (drain_index == 300);
    wait_core_cycles(20);
    probe_steady_state(STATE_DRAIN, -1, 1'b1);
    check_radixes("after the DRAIN probes");
    check_counters("after the DRAIN probes", STATE_DRAIN);
    tready_stop_index = GROUPS;
    wait_for_drain();
    check_counters("after the stalled drain");

    note("batch after the DRAIN probes starts from zero");
    set_radixes(16, 8, 8);
    start_batch();
    queue_random_beats(100, 100, 0);
    finish_batch("batch after the DRAIN probes");

    note("probes in FLUSH, on a slow core_clk");
    probe_passing_state(STATE_FLUSH);
    check_radixes("after the FLUSH probes");

    note("probes in CLEAR, on a slow core_clk");
    probe_passing_state(STATE_CLEAR);
    check_radixes("after the CLEAR probes");
    check_counters("after the CLEAR probes");

    set_radixes(8, 8, 16);
    start_batch();
    queue_random_beats(100, 90, 10);
    finish_batch("batch after the CLEAR probes");
  endtask

  //--------------------------------------------------------------------------
  // Core reset
  //--------------------------------------------------------------------------

  // Reset the core while an access waits, some cycles into its access phase. The fall is moved to the next core_clk
  // edge that lies more than one core_clk period from every apb_clk edge.
  task automatic core_reset_during_access(bit write, logic [11:0] address, logic [31:0] data, int delay_cycles,
                                          bit pulse);
    logic [31:0] read_data;
    bit error;
    apb_answer_t seen;
    string label;
    label = $sformatf("%s of 0x%03h with a core reset %s %0d cycles into the access phase",
                      write ? "write" : "read", address, pulse ? "pulse" : "", delay_cycles);
    if (write && address == COMMAND_ADDRESS && data == COMMAND_START)
      batch_accepting = 1'b1;
    fork
      apb_transfer(write, address, data, read_data, error);
      begin
        wait (apb_waiting);
        repeat (delay_cycles) @(posedge core_clk);

        // Step past the edge, so that core_edge_time holds it
        #0.001;
        while (apb_edge_distance(core_edge_time + core_period_ns() + 0.01) < core_period_ns() + 0.05) begin
          @(posedge core_clk);
          #0.001;
        end
        if (pulse)
          core_reset_pulse();
        else
          core_reset(3);
      end
    join

    // Each access is taken in IDLE and refused in CLEAR, and ROWS reads 0 in both
    seen = apb_answer(error, read_data);
    seen.ready_edge = apb_ready_edge;
    check_access_at_core_reset(label, write, apb_setup_edge, 1'b0, core_fall_time, core_rise_time,
                               apb_answer(1'b0, 32'd0), apb_answer(write, 32'd0), seen);
    core_reset_done = 1'b1;
    wait_clear_done(1'b0);
    check_reset_values($sformatf("after the %s", label));
  endtask

  // Write RADIX0 and read it back with no idle cycle, so that the read is issued one edge after its setup edge. A
  // one-cycle reset falls 4 to 5 ns after the apb_clk edge that lies edges_from_read_setup edges from the read's setup
  // edge. At -2 it falls between the edge that raises apb_pready for the write and the next edge.
  task automatic reset_behind_back_to_back_write(int edges_from_read_setup);
    int setups;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit write_error;
    bit read_error;
    apb_answer_t seen;
    string label;
    label = $sformatf("RADIX0 write of 9 and its read with no idle cycle, core reset pulse after edge %0d %s",
                      edges_from_read_setup, "from the read's setup edge");
    setups = apb_setup_edges;
    fork
      apb_transfer_pair(1'b1, RADIX0_ADDRESS, 32'd9, 1'b0, RADIX0_ADDRESS, 32'd0, write_data, write_error,
                        read_data, read_error);
      begin
        // The write ends on the fourth edge after its setup edge, so the read's setup edge is the fifth
        wait (apb_setup_edges == setups + 1);
        repeat (5 + edges_from_read_setup) @(posedge apb_clk);
        #4.0;
        core_reset_pulse();
      end
    join
    if (!apb_setup_back_to_back || apb_setup_edge - apb_first_setup_edge < 4.5 * APB_PERIOD_NS
        || apb_setup_edge - apb_first_setup_edge > 5.5 * APB_PERIOD_NS)
      fail($sformatf("%s: bench: the read's setup edge is %0.3f ns after the write's, with no idle cycle %0b", label,
                     apb_setup_edge - apb_first_setup_edge, apb_setup_back_to_back));

    seen = apb_answer(write_error);
    seen.ready_edge = apb_first_ready_edge;
    check_access_at_core_reset({label, ", write"}, 1'b1, apb_first_setup_edge, 1'b0, core_fall_time,
                               core_rise_time, apb_answer(1'b0), apb_answer(1'b1), seen);
    seen = apb_answer(read_error, read_data);
    seen.ready_edge = apb_ready_edge;
    check_access_at_core_reset({label, ", read"}, 1'b0, apb_setup_edge, 1'b1, core_fall_time, core_rise_time,
                               apb_answer(1'b0, 32'd9), apb_answer(1'b0, 32'd1), seen);
    wait_clear_done(1'b0);
    check_reset_values($sformatf("after the %s", label));
  endtask

  // RADIX0 holds 5 and the next access, after an idle cycle, reads it. core_rst_n falls on a core_clk edge 20 to 90
  // ps before the apb_clk edge edges_before earlier than the one that raises apb_pready (the third after the issue
  // edge). Within one core_clk period of the edge after the issue edge the table allows either outcome. The
  // outputs must hold their answer through the whole cycle in which apb_pready is high.
  task automatic reset_before_read_ready(int edges_before);
    realtime setup_edge;
    realtime target_edge;
    realtime fall_edge;
    logic [31:0] read_data;
    bit error;
    apb_answer_t seen;
    int tries;
    string label;
    label = $sformatf("RADIX0 read of 5, core reset pulse just before edge %0d after the issue edge",
                      3 - edges_before);
    write_register(RADIX0_ADDRESS, 32'd5, 1'b0, "RADIX0 write of 5 in IDLE");
    radix_view[0] = 5;

    // Start the read when a core_clk edge lies 30 to 100 ps ahead of the target edge. At 833 ps the two clocks
    // move only 4 ps a cycle against each other, so this can take 200 apb_clk cycles.
    tries = 0;
    do begin
      @(posedge apb_clk);
      #0.1;
      setup_edge = setup_edge_from_now();
      target_edge = setup_edge + (3 - edges_before) * APB_PERIOD_NS;
      fall_edge = core_edge_time + core_period_ns() * $floor((target_edge - 0.03 - core_edge_time) / core_period_ns());
      tries++;
    end while (fall_edge < target_edge - 0.1 && tries < 1000);

    fork
      apb_transfer(1'b0, RADIX0_ADDRESS, 32'd0, read_data, error);
      begin
        #(fall_edge - 0.2 - $realtime);
        core_reset_pulse();
      end
      begin
        logic [33:0] outputs;
        int cycles;
        wait (apb_waiting);
        cycles = 0;
        do begin
          @(posedge apb_clk);
          #0.01;
          cycles++;
        end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT_CYCLES);
        outputs = {apb_pready, apb_pslverr, apb_prdata};
        #(APB_PERIOD_NS - 0.02);
        if ({apb_pready, apb_pslverr, apb_prdata} !== outputs)
          fail($sformatf("%s: apb_pready, apb_pslverr and apb_prdata moved from %b, %b, 0x%0h to %b, %b, 0x%0h %s",
                         label, outputs[33], outputs[32], outputs[31:0], apb_pready, apb_pslverr, apb_prdata,
                         "within the cycle"));
        #0.02;
        if (apb_pready !== 1'b0)
          fail($sformatf("%s: apb_pready is still high on the next edge", label));
      end
    join
    if (apb_setup_edge < setup_edge - 0.5 || apb_setup_edge > setup_edge + 0.5
        || core_fall_time < target_edge - 0.09 || core_fall_time > target_edge - 0.02)
      fail($sformatf("%s: bench: setup edge at %0.3f ns and fall at %0.3f ns, expected %0.3f ns and %s %0.3f ns",
                     label, apb_setup_edge, core_fall_time, setup_edge, "20 to 90 ps before", target_edge));

    seen = apb_answer(error, read_data);
    seen.ready_edge = apb_ready_edge;
    check_access_at_core_reset(label, 1'b0, apb_setup_edge, 1'b0, core_fall_time, core_rise_time,
                               apb_answer(1'b0, 32'd5), apb_answer(1'b0, 32'd1), seen, 1'b1);
    wait_clear_done(1'b0);
    check_reset_values($sformatf("after the %s", label));
  endtask

  // Read RADIX0 behind a one-cycle core reset that falls 4 to 5 ns after an apb_clk edge (base_edge). The read's
  // setup edge is the third edge after it, so the reset comes before the second edge before the issue edge and is
  // over before the edge after the setup edge, and the read waits for the core. A second reset falls second_fall
  // after base_edge, or after the edge on which the read is issued behind the first reset, if second_fall is above
  // 0. It is a pulse or is held for 600 core_clk cycles.
  task automatic read_behind_reset(realtime second_fall, bit from_issue_edge, bit second_held,
                                   output realtime first_fall, output realtime first_rise, output apb_answer_t seen);
    realtime base_edge;
    logic [31:0] read_data;
    bit error;
    @(posedge apb_clk);
    base_edge = $realtime;
    fork
      begin
        #4.0;
        core_reset_pulse();
        first_fall = core_fall_time;
        first_rise = core_rise_time;
        if (second_fall > 0.0) begin
          #((from_issue_edge ? issue_edge_after_reset(first_rise) : base_edge) + second_fall - $realtime);
          if (second_held)
            core_reset(600);
          else
            core_reset_pulse();
        end
      end
      begin
        repeat (2) @(posedge apb_clk);
        #0.1;
        apb_transfer(1'b0, RADIX0_ADDRESS, 32'd0, read_data, error);
      end
    join
    seen = apb_answer(error, read_data);
    seen.ready_edge = apb_ready_edge;
  endtask

  // An access that meets several core resets ends as the table gives for the last one, with the issue edge taken as
  // the edge on which the access would be issued after the others
  task automatic read_meets_two_resets();
    realtime first_fall;
    realtime first_rise;
    realtime count_edge;
    apb_answer_t seen;
    string label;

    label = "RADIX0 read behind a one-cycle core reset";
    read_behind_reset(0.0, 1'b0, 1'b0, first_fall, first_rise, seen);
    check_access_at_core_reset(label, 1'b0, apb_setup_edge, 1'b0, first_fall, first_rise,
                               apb_answer(1'b0, 32'd1), apb_answer(1'b0, 32'd1), seen);
    wait_clear_done(1'b0);

    // Second pulse 4 ns after the read's issue edge behind the first, then one edge later
    for (int edges = 0; edges <= 1; edges++) begin
      label = $sformatf("RADIX0 read behind a one-cycle core reset, second pulse after edge %0d from its issue edge",
                        edges);
      read_behind_reset(edges * APB_PERIOD_NS + 4.0, 1'b1, 1'b0, first_fall, first_rise, seen);
      check_access_at_core_reset(label, 1'b0, issue_edge_after_reset(first_rise), 1'b0, core_fall_time,
                                 core_rise_time, apb_answer(1'b0, 32'd1), apb_answer(1'b0, 32'd1), seen);
      wait_clear_done(1'b0);
      check_reset_values($sformatf("after the %s", label));
    end

    // A held reset that falls before the APB side sees the pulse end joins it into one reset, counted from the later
    // of the setup edge and the second edge after the first fall
    label = "RADIX0 read behind a one-cycle core reset joined by a held reset";
    read_behind_reset(14.0, 1'b0, 1'b1, first_fall, first_rise, seen);
    if (apb_edge_after(core_fall_time, 1) > apb_edge_after(first_rise, 3))
      fail($sformatf("%s: bench: the APB side sees a break between the resets", label));
    count_edge = apb_edge_after(first_fall, 1) > apb_setup_edge ? apb_edge_after(first_fall, 1) : apb_setup_edge;
    check_access_at_core_reset(label, 1'b0, count_edge, 1'b0, first_fall, core_rise_time,
                               apb_answer(1'b0, 32'd1), apb_answer(1'b0, 32'd1), seen);
    wait_clear_done();
    check_reset_values($sformatf("after the %s", label));
  endtask

  // An access while core_rst_n is held, which must be refused on the fifth edge after its setup edge
  task automatic access_in_held_reset(bit write, logic [11:0] address, logic [31:0] data, string label);
    logic [31:0] read_data;
    bit error;
    apb_answer_t seen;
    apb_transfer(write, address, data, read_data, error);
    seen = apb_answer(error, read_data);
    seen.ready_edge = apb_ready_edge;
    check_access_at_core_reset(label, write, apb_setup_edge, 1'b0, core_fall_time, core_fall_time + 1.0e6,
                               apb_answer(1'b0, 32'd0), apb_answer(write, 32'd0), seen);
  endtask

  // Pairs of accesses with no idle cycle, and no reset
  task automatic back_to_back_accesses();
    logic [31:0] first_data;
    logic [31:0] second_data;
    bit first_error;
    bit second_error;
    apb_transfer_pair(1'b1, RADIX0_ADDRESS, 32'd9, 1'b0, RADIX0_ADDRESS, 32'd0, first_data, first_error,
                      second_data, second_error);
    if (first_error || second_error || second_data !== 32'd9)
      fail($sformatf("RADIX0 write of 9 and a read right behind it: %s and %s, read %0d", taken_text(first_error),
                     taken_text(second_error), second_data));
    radix_view[0] = 9;
    apb_transfer_pair(1'b0, STATUS_ADDRESS, 32'd0, 1'b1, RADIX0_ADDRESS, GROUPS + 1, first_data, first_error,
                      second_data, second_error);
    if (first_error || first_data !== 32'(STATE_IDLE) || !second_error)
      fail($sformatf("STATUS read and a RADIX0 write of %0d right behind it: %s with 0x%0h, then %s", GROUPS + 1,
                     taken_text(first_error), first_data, taken_text(second_error)));
    apb_transfer_pair(1'b1, RADIX0_ADDRESS, 32'd0, 1'b1, RADIX0_ADDRESS, 32'd3, first_data, first_error,
                      second_data, second_error);
    if (!first_error || second_error)
      fail($sformatf("RADIX0 writes of 0 and of 3 right behind it: %s, then %s", taken_text(first_error),
                     taken_text(second_error)));
    radix_view[0] = 3;
    check_radixes("after accesses with no idle cycle");
  endtask

  task automatic test_core_reset();
    int delays [10];
    watchdog_ns = 100000.0;

    note("core reset while rows flow");
    set_radixes(16, 8, 8);
    start_batch();
    queue_random_beats(400, 90, 5);
    wait (beats_taken >= 100);
    core_reset(4);
    rows_stop();
    wait_clear_done();
    check_reset_values("after a core reset while rows flow");
    set_radixes(4, 4, 64);
    start_batch();
    queue_random_beats(50, 100, 0);
    finish_batch("batch after a reset while rows flowed");

    note("core reset during a drain");
    set_radixes(8, 8, 16);
    start_batch();
    queue_random_beats(200, 90, 5);
    wait_rows_sent();
    tready_low_percent = 30;
    close_batch();
    wait (drain_index >= 400);
    core_reset(2);
    tready_low_percent = 0;
    wait_clear_done();
    check_reset_values("after a core reset during a drain");
    set_radixes(32, 32, 1);
    start_batch();
    queue_random_beats(100, 100, 0);
    finish_batch("batch after a reset during a drain");

    // The radix registers must not take a write from before the reset once CLEAR ends
    note("RADIX0 write, then a core reset with no access until CLEAR has ended");
    write_register(RADIX0_ADDRESS, 32'd6, 1'b0, "RADIX0 write before a core reset");
    core_reset(3);
    wait_core_cycles(CLEAR_CYCLES + 100);
    check_reset_values("after a core reset with no access until IDLE");

    note("write in the first cycle after a core reset, in CLEAR");
    core_reset(3);
    write_register(RADIX0_ADDRESS, 32'd9, 1'b1, "RADIX0 write in the first cycle after a core reset");
    wait_clear_done(1'b0);
    check_reset_values("after the write in CLEAR");

    note("core reset during APB writes and reads");
    delays = '{0, 1, 3, 6, 10, 15, 21, 28, 36, 45};
    for (int index = 0; index < 10; index++)
      core_reset_during_access(1'b1, COMMAND_ADDRESS, COMMAND_START, delays[index], index % 3 == 1);
    for (int index = 0; index < 4; index++)
      core_reset_during_access(1'b1, RADIX0_ADDRESS, 32'd7, delays[2 * index + 1], index % 2 == 0);
    for (int index = 0; index < 6; index++)
      core_reset_during_access(1'b0, ROWS_ADDRESS, 32'd0, delays[(2 * index + 2) % 10], index % 2 == 0);

    note("accesses with no idle cycle between them");
    back_to_back_accesses();

    note("one-cycle core reset behind a RADIX0 write and its read with no idle cycle");
    for (int edges = -2; edges <= 1; edges++)
      reset_behind_back_to_back_write(edges);

    note("one-cycle core reset just before an apb_clk edge of a RADIX0 read");
    for (int edges_before = 0; edges_before <= 2; edges_before++)
      reset_before_read_ready(edges_before);

    note("two core resets in one RADIX0 read");
    read_meets_two_resets();

    note("accesses while the core is held in reset");
    fork
      core_reset(600);
      begin
        wait (!core_rst_n);
        wait_core_cycles(20);
        access_in_held_reset(1'b0, STATUS_ADDRESS, 32'd0, "STATUS read in core reset");
        access_in_held_reset(1'b1, RADIX1_ADDRESS, 32'd5, "RADIX1 write in core reset");
        access_in_held_reset(1'b1, COMMAND_ADDRESS, COMMAND_START, "START in core reset");
        access_in_held_reset(1'b0, ROWS_ADDRESS, 32'd0, "ROWS read in core reset");
      end
    join
    wait_clear_done();
    check_reset_values("after the long core reset");

    note("one-row batch after the resets");
    set_radixes(16, 8, 8);
    start_batch();
    queue_random_beats(60, 90, 10);
    finish_batch("batch after the core resets");
  endtask

  //--------------------------------------------------------------------------
  // APB reset
  //--------------------------------------------------------------------------

  // The release is just after an apb_clk edge and apb_pready is sampled half a cycle before the edge it ends on
  task automatic check_reset_response(string label, bit error);
    int edges;
    edges = int'((apb_ready_time - apb_release_time) / 10.0 + 0.5);
    if (!error)
      fail($sformatf("%s: ended without apb_pslverr", label));
    if (edges > APB_RESET_RESPONSE_CYCLES)
      fail($sformatf("%s: the access ended on apb_clk edge %0d after the release, expected at once (edge %0d at most)",
                     label, edges, APB_RESET_RESPONSE_CYCLES));
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    watchdog_ns = 60000.0;

    note("APB reset while rows flow, then a read in the first cycle after it");
    set_radixes(8, 16, 8);
    start_batch();
    row_gap_percent = 20;
    queue_random_beats(500, 90, 5);
    wait (beats_taken >= 100);
    apb_reset(3);
    check_read(STATUS_ADDRESS, STATE_OPEN, 1'b0, "STATUS in the first cycle after an APB reset");
    wait_rows_sent();
    row_gap_percent = 0;

    note("APB reset during a drain");
    tready_low_percent = 40;
    close_batch();
    wait (drain_index >= 300);
    apb_reset(5);
    check_read(ROWS_ADDRESS, model_rows, 1'b0, "ROWS in the first cycle after an APB reset in DRAIN");
    wait_for_drain(8 * GROUPS);
    tready_low_percent = 0;
    check_counters("after an APB reset during a drain");

    note("APB reset cutting a read, with the master leaving the access");
    apb_abandon_on_reset = 1'b1;
    fork
      read_register(ROWS_ADDRESS, data, error);
      begin
        wait (apb_waiting);
        @(posedge apb_clk);
        apb_reset(2);
      end
    join
    apb_abandon_on_reset = 1'b0;
    if (!apb_abandoned)
      note("the read ended before the APB reset");
    check_read(STATUS_ADDRESS, STATE_IDLE, 1'b0, "STATUS in the first cycle after the cut read");

    note("APB reset during a radix write held through the reset");
    fork
      apb_transfer(1'b1, RADIX0_ADDRESS, 32'd9, data, error);
      begin
        wait (apb_waiting);
        @(posedge apb_clk);
        apb_reset(3);
      end
    join
    if (apb_ready_time < apb_release_time) begin
      note("the write ended before the APB reset");
    end else begin
      check_reset_response("RADIX0 write held through an APB reset", error);
    end
    read_register(RADIX0_ADDRESS, data, error);
    if (error || (data != 32'(radix_view[0]) && data != 32'd9))
      fail($sformatf("RADIX0 reads 0x%0h after the write cut by an APB reset, expected %0d or 9", data,
                     radix_view[0]));
    radix_view[0] = int'(data);

    note("accesses begun during APB resets of 2 to 6 cycles and held through the release");
    for (int cycles = 2; cycles <= 6; cycles++) begin
      fork
        apb_reset(cycles);
        begin
          wait (!apb_rst_n);
          apb_transfer(1'b1, RADIX1_ADDRESS, 32'(70 + cycles), data, error);
          check_reset_response($sformatf("RADIX1 write begun in an APB reset of %0d cycles", cycles), error);
        end
      join
      read_register(RADIX1_ADDRESS, data, error);
      if (error || data != 32'(radix_view[1]))
        fail($sformatf("RADIX1 reads 0x%0h after a write begun in an APB reset of %0d cycles, expected %0d (not issued)",
                       data, cycles, radix_view[1]));
      radix_view[1] = int'(data);
      fork
        apb_reset(cycles);
        begin
          wait (!apb_rst_n);
          apb_transfer(1'b1, COMMAND_ADDRESS, COMMAND_START, data, error);
          check_reset_response($sformatf("START begun in an APB reset of %0d cycles", cycles), error);
        end
      join
      expect_state(STATE_IDLE, $sformatf("after a START begun in an APB reset of %0d cycles", cycles));
    end

    note("write in the first cycle after an APB reset");
    apb_reset(2);
    write_register(RADIX2_ADDRESS, 32'd4, 1'b0, "RADIX2 write in the first cycle after an APB reset");
    radix_view[2] = 4;
    check_radixes("after the APB resets");

    set_radixes(16, 8, 8);
    start_batch();
    queue_random_beats(100, 90, 5);
    finish_batch("batch after the APB resets");
  endtask

  //--------------------------------------------------------------------------
  // One row into an idle slice
  //--------------------------------------------------------------------------

  // Offer a row of the bank every other beat and CLOSE while they flow. Rows two beats apart let the last row be
  // the only update in flight. When CLOSE lands on the edge that takes a row, the STATUS read that follows is
  // answered before that row can be written back, so it must show FLUSH.
  task automatic close_behind_row(int bank, int lead, output bit in_time);
    logic [647:0] beat;
    int state;
    bit capped;
    longint gap;
    start_batch();
    core_period_ps = SLOW_PERIOD_PS;
    for (int index = 0; index < 40; index++) begin
      beat = random_beat(0, 0);
      if ((index + lead) % 2 == 0)
        beat[81 * (index % 8) +: 81] = row_for_group(BANKS * int'($urandom_range(127)) + bank, random_measure());
      beat_queue.push_back(beat);
    end
    close_batch();
    read_status(state, capped);
    gap = apb_ready_cycle - last_update_edge;
    rows_stop();
    core_period_ps = normal_period_ps;
    if (state != STATE_FLUSH)
      fail($sformatf("bank %0d: STATE is %0d just after CLOSE, expected FLUSH", bank, state));
    wait_for_drain();
    check_counters($sformatf("one row every other beat to bank %0d", bank));
    in_time = gap <= WRITE_BACK_EDGES;
    note($sformatf("bank %0d: STATUS read FLUSH %0d edges after the last row, drain checked", bank, gap));
  endtask

  // Shift the rows by one beat until CLOSE lands on a row
  task automatic close_behind_rows(int bank);
    bit in_time;
    for (int lead = 0; lead < 4; lead++) begin
      close_behind_row(bank, lead, in_time);
      if (in_time)
        return;
    end
    fail($sformatf("bank %0d: no STATUS read came within %0d edges of the last row", bank, WRITE_BACK_EDGES));
  endtask

  // Offer one row of group 0 into an idle slice and CLOSE at once on a slow core_clk, so that CLOSE lands while the
  // row is still in its lane and every bank is idle. The drain reads group 0 first.
  task automatic close_behind_lone_row(int lead);
    logic [647:0] beat;
    start_batch();
    core_period_ps = SLOW_PERIOD_PS;
    repeat (lead)
      beat_queue.push_back(random_beat(0, 0));
    beat = random_beat(0, 0);
    beat[81 * 7 +: 81] = row_for_group(0, random_measure());
    beat_queue.push_back(beat);
    close_batch();
    rows_stop();
    core_period_ps = normal_period_ps;
    wait_for_drain();
    check_counters($sformatf("one row of group 0 after %0d empty beats, CLOSE at once", lead));
    note($sformatf("one row of group 0 after %0d empty beats: %0d rows taken, drain checked", lead, model_rows));
  endtask

  task automatic test_single_row();
    logic [647:0] beat;
    int group;
    watchdog_ns = 160000.0;

    for (int lane = 0; lane < 8; lane++) begin
      if (lane % 2 == 0) begin
        core_reset(3);
        wait_clear_done();
      end
      set_radixes(16, 8, GROUPS / 128);
      start_batch();
      beat = random_beat(0, 30);
      // Entry 0 of a bank is drained within its first cycles, so a late write-back shows there
      group = BANKS * (lane % 2 == 0 ? 0 : int'($urandom_range(127))) + ((lane + 3) % 8) + BANKS - 8;
      beat[81 * lane +: 81] = row_for_group(group, random_measure());
      wait_core_cycles(50);
      beat_queue.push_back(beat);
      wait_rows_sent();
      wait_core_cycles(200);
      close_batch();
      wait_for_drain();
      check_counters($sformatf("one row in lane %0d", lane));
      note($sformatf("one row in lane %0d to group %0d checked", lane, group));
    end

    note("one row every other beat to each bank, closed while the beats flow, on a slow core_clk");
    set_radixes(16, 8, GROUPS / 128);
    for (int bank = 0; bank < BANKS; bank++)
      close_behind_rows(bank);

    note("one row of group 0 into an idle slice, CLOSE at once, on a slow core_clk");
    for (int lead = 0; lead < 4; lead++)
      close_behind_lone_row(lead);

    note("one out-of-range row into an idle slice");
    set_radixes(16, 8, 8);
    start_batch();
    beat = random_beat(0, 0);
    beat[81 * 2 +: 81] = make_row(1'b1, 3, 8, 1, 12345);
    beat_queue.push_back(beat);
    wait_rows_sent();
    wait_core_cycles(200);
    close_batch();
    wait_for_drain();
    check_counters("one out-of-range row");
  endtask

  //--------------------------------------------------------------------------
  // Random regression
  //--------------------------------------------------------------------------

  task automatic random_radixes();
    int value [3];
    int first;
    value[0] = int'($urandom_range(GROUPS, 1));
    value[1] = int'($urandom_range(GROUPS / value[0], 1));
    value[2] = int'($urandom_range(GROUPS / (value[0] * value[1]), 1));
    first = int'($urandom_range(2));
    set_radixes(value[first], value[(first + 1) % 3], value[(first + 2) % 3]);
  endtask

  task automatic test_random();
    int beats;
    int event_kind;
    bit radix_taken;
    watchdog_ns = 120000.0;

    for (int batch = 0; batch < 6; batch++) begin
      random_radixes();
      note($sformatf("random batch %0d over %0d x %0d x %0d", batch, radix_view[0], radix_view[1], radix_view[2]));
      start_batch();
      beats = int'($urandom_range(400, 50));
      row_gap_percent = int'($urandom_range(60));
      tready_low_percent = int'($urandom_range(80));
      if ($urandom_range(3) == 0)
        repeat (beats)
          beat_queue.push_back(group_beat(int'($urandom_range(radix_product() - 1)), random_measure()));
      else
        queue_random_beats(beats, int'($urandom_range(100)), int'($urandom_range(30)));

      // Refused commands and resets while rows flow
      event_kind = int'($urandom_range(5));
      check_rows_in_flight($sformatf("random batch %0d", batch));
      if (event_kind <= 2) begin
        run_probe(PROBE_START, STATE_OPEN, 1'b0, radix_taken);
        run_probe(5 + int'($urandom_range(5)), STATE_OPEN, 1'b0, radix_taken);
      end else if (event_kind == 3) begin
        wait_core_cycles(int'($urandom_range(200)));
        apb_reset(int'($urandom_range(4, 1)));
        expect_state(STATE_OPEN, "after an APB reset in a random batch");
      end else if (event_kind == 4) begin
        wait_core_cycles(int'($urandom_range(300)));
        core_reset(int'($urandom_range(4, 1)));
        rows_stop();
        wait_clear_done(1'b0);
        check_reset_values("after a core reset in a random batch");
        continue;
      end
      finish_batch($sformatf("random batch %0d", batch), 20 * GROUPS);
    end
    row_gap_percent = 0;
    tready_low_percent = 0;
  endtask

  //--------------------------------------------------------------------------
  // Run control
  //--------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      normal_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      core_period_ps = normal_period_ps;
    end
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, core_clk %0d ps, apb_clk 10 ns", test_name, seed, core_period_ps));
    clear_groups();

    // Assert both resets before the first clock edge, so that the synchronizers see a falling edge
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    power_on();
    test_ready = 1'b1;
    if (!(test_name inside {"workload", "hot", "drain", "range", "cap", "commands", "core_reset", "apb_reset",
                            "single_row", "random", "empty_flag", "capped_flag"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Give each test its own process, which keeps the simulator's code for each one apart
  task automatic end_test();
    note($sformatf("test %s done", test_name));
    finish_run();
  endtask

  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      seed_process(0);
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "hot") begin
      seed_process(0);
      test_hot();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "drain") begin
      seed_process(0);
      test_drain();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "range") begin
      seed_process(0);
      test_range();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "cap") begin
      seed_process(0);
      test_cap();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "commands") begin
      seed_process(0);
      test_commands();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "core_reset") begin
      seed_process(0);
      test_core_reset();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "apb_reset") begin
      seed_process(0);
      test_apb_reset();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "single_row") begin
      seed_process(0);
      test_single_row();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "random") begin
      seed_process(0);
      test_random();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "empty_flag") begin
      seed_process(0);
      test_empty_flag();
      end_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "capped_flag") begin
      seed_process(0);
      test_capped_flag();
      end_test();
    end
  end

  // Stop a run that hangs
  initial begin
    do
      #1000;
    while ($realtime < watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

endmodule
