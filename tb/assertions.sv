// Bound design assertions

// Clock gates
module agg_clock_gate_assertions (
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  // Fail only on a known low enable, because the enable is unknown until the first reset edge
  no_edge_while_idle: assert property (
    @(posedge gated_clk) !(scan_en === 1'b0 && enable === 1'b0)
  ) else $fatal(1, "%m: gated clock rose in functional mode with its enable low");

endmodule

// SRAM port clocks
module agg_sram_port_clock_assertions (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic port_clock
);

  // Rise only on an edge whose enable was high. An unknown enable is not judged.
  no_rise_while_idle: assert property (
    @(posedge port_clock) !(scan_en === 1'b0 && enable === 1'b0)
  ) else $fatal(1, "%m: port clock rose in functional mode with its enable low");

  // Move only with the core clock. A change from an unknown value is left to the last two checks.
  edges_with_core_clock: assert property (
    @(port_clock) scan_en === 1'b0 && !$isunknown(port_clock) |-> port_clock === clk
  ) else $fatal(1, "%m: port clock changed from %b with the core clock at %b, not on a core edge of the same direction",
                 $sampled(port_clock), $sampled(clk));

  // Low before each rising edge
  low_before_core_rise: assert property (
    @(posedge clk) scan_en === 1'b0 |-> port_clock === 1'b0
  ) else $fatal(1, "%m: port clock is %b just before a rising core clock edge", $sampled(port_clock));

  // Follow the enable in the high phase. The check ticks on both edges of clk, so at a falling edge $past gives the
  // values just before the rising edge. Fail only on a known enable, because it is unknown until the first reset edge.
  high_after_enabled_edge: assert property (
    @(clk) clk === 1'b1 && scan_en === 1'b0 && $past(scan_en) === 1'b0 && !$isunknown($past(enable))
      |-> port_clock === $past(enable)
  ) else $fatal(1, "%m: port clock is %b in a core clock high phase after an edge with enable %b",
                 $sampled(port_clock), $past(enable));

endmodule

// Bank pipeline reset
module agg_bank_assertions (
  input logic clk,
  input logic scan_en,
  input logic reset,
  input logic b_valid_q,
  input logic a_valid_q,
  input logic w_valid_q
);

  // Check the stage valids on the edge after each reset edge
  stages_empty_after_reset: assert property (
    @(posedge clk) disable iff (scan_en) reset |=> {b_valid_q, a_valid_q, w_valid_q} === 3'b000
  ) else $fatal(1, "%m: stage valids B, A and W are %b after a reset edge",
                 $sampled({b_valid_q, a_valid_q, w_valid_q}));

endmodule

// Lane reset and head request
module agg_lane_assertions #(
  parameter int BANKS = 8,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input logic                 clk,
  input logic                 scan_en,
  input logic                 reset,
  input logic                 row_valid_q,
  input logic                 bus_valid_q,
  input logic [1:0]           write_pointer_q,
  input logic [1:0]           read_pointer_q,
  input logic [2:0]           count_q,
  input logic [BANKS-1:0]     request_q,
  input logic [BANKS-1:0]     request,
  input logic                 grant,
  input logic                 bus_valid,
  input logic [BANK_BITS-1:0] bus_bank
);

  // Check the valids and the queue on the edge after each reset edge
  valids_clear_after_reset: assert property (
    @(posedge clk) disable iff (scan_en) reset |=> {row_valid_q, bus_valid_q} === 2'b00
  ) else $fatal(1, "%m: row and bus valids are %b after a reset edge", $sampled({row_valid_q, bus_valid_q}));

  queue_empty_after_reset: assert property (
    @(posedge clk) disable iff (scan_en)
      reset |=> {write_pointer_q, read_pointer_q, count_q, request_q} === '0
  ) else $fatal(1, "%m: queue pointers, count or request not cleared by a reset edge");

  logic        reset_seen_q = 1'b0;
  int unsigned edges = 0;

  always_ff @(posedge clk) begin
    edges <= edges + 1;
    if (reset === 1'b1) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Start one edge after the first reset edge, because the request sampled on that edge still comes from before it
  request_one_bank: assert property (
    @(posedge clk) disable iff (scan_en)
      reset_seen_q |-> !$isunknown(request) && $onehot0(request)
  ) else $fatal(1, "%m: request %b is unknown or names more than one bank at core_clk edge %0d", $sampled(request),
                 $sampled(edges));

  // Take reset from the first edge only, because it decides the request on the second
  head_held_until_granted: assert property (
    @(posedge clk) disable iff (scan_en)
      reset_seen_q && reset === 1'b0 && request !== '0 && grant === 1'b0 |=> request === $past(request)
  ) else $fatal(1, "%m: request moved from %b to %b without a grant, core_clk edges %0d and %0d", $past(request),
                 $sampled(request), $sampled(edges) - 1, $sampled(edges));

  granted_head_on_bus: assert property (
    @(posedge clk) disable iff (scan_en)
      reset_seen_q && reset === 1'b0 && grant === 1'b1
        |=> bus_valid === 1'b1 && (BANKS'(1) << bus_bank) === $past(request)
  ) else $fatal(1, "%m: granted request %b at core_clk edge %0d, then bus valid %b and bank %0d", $past(request),
                 $sampled(edges) - 1, $sampled(bus_valid), $sampled(bus_bank));

  request_clear_in_reset: assert property (
    @(posedge clk) disable iff (scan_en)
      reset === 1'b1 |=> request === '0
  ) else $fatal(1, "%m: request %b at core_clk edge %0d, after a reset edge", $sampled(request), $sampled(edges));

  grant_only_with_request: assert property (
    @(posedge clk) disable iff (scan_en)
      reset_seen_q && reset === 1'b0 && grant !== 1'b0 |-> grant === 1'b1 && request !== '0
  ) else $fatal(1, "%m: grant %b with request %b at core_clk edge %0d", $sampled(grant), $sampled(request),
                 $sampled(edges));

  // Count the antecedents for the run summary
  int unsigned judged_edges = 0;
  int unsigned waiting_edges = 0;
  int unsigned granted_edges = 0;
  int unsigned reset_edges = 0;
  int unsigned reset_requests = 0;

  always_ff @(posedge clk) begin
    if (scan_en === 1'b0 && reset === 1'b1) begin
      reset_edges <= reset_edges + 1;
    end
    if (scan_en === 1'b0 && reset_seen_q) begin
      judged_edges <= judged_edges + 1;
      if (reset === 1'b0 && request !== '0 && grant === 1'b0) begin
        waiting_edges <= waiting_edges + 1;
      end
      if (reset === 1'b0 && grant === 1'b1) begin
        granted_edges <= granted_edges + 1;
      end
      if (reset === 1'b1 && request !== '0) begin
        reset_requests <= reset_requests + 1;
      end
    end
  end

  final begin
    $display("LANE RULES %m judged %0d waiting %0d granted %0d resets %0d resets_with_request %0d", judged_edges,
             waiting_edges, granted_edges, reset_edges, reset_requests);
  end

endmodule

// Round-robin fairness at each bank arbiter
module agg_xbar_assertions #(
  parameter int LANES = 8,
  parameter int BANKS = 8
) (
  input logic                        clk,
  input logic                        reset,
  input logic [LANES-1:0][BANKS-1:0] request,
  input logic [BANKS-1:0][LANES-1:0] bank_grant
);

  logic reset_seen_q = 1'b0;

  // Judge only from the first reset edge, since the heads and the served sets are unknown before it
  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen_q <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic             waiting;
      logic [LANES-1:0] others;
      logic [LANES-1:0] served_q;

      assign waiting = request[lane][bank] & ~bank_grant[bank][lane];
      assign others = bank_grant[bank] & ~(LANES'(1) << lane);

      // Collect the lanes granted this bank since this lane's head began to wait
      always_ff @(posedge clk) begin
        if (reset !== 1'b0 || waiting !== 1'b1) begin
          served_q <= '0;
        end else begin
          served_q <= served_q | others;
        end
      end

      no_second_grant_while_waiting: assert property (
        @(posedge clk) disable iff (!reset_seen_q || reset !== 1'b0)
          !(waiting && (others & served_q) != '0)
      ) else $fatal(1, "%m: bank %0d granted lane(s) %b again while lane %0d waits for it", bank,
                     $sampled(others & served_q), lane);
    end
  end

endmodule

// Lane clock gate rule
module agg_lane_gate_assertions (
  input logic       clk,
  input logic       scan_en,
  input logic       reset,
  input logic       row_ready,
  input logic       row_valid,
  input logic       row_valid_q,
  input logic [2:0] count_q,
  input logic       bus_valid_q,
  input logic       lane_clk
);

  logic reset_seen_q = 1'b0;
  logic clearing;
  logic may_run;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Read the batch state from the slice's control unit by an upward name, because no port of the lane carries it
  assign clearing = u_ctrl.clearing;

  assign may_run = reset | (row_ready & row_valid) | row_valid_q | (count_q != '0) | bus_valid_q;

  // Judge an unknown state only from the first reset edge, because the lane state is unknown until then
  lane_clock_only_with_work: assert property (
    @(posedge lane_clk) scan_en === 1'b0 && (reset_seen_q || !$isunknown({clearing, may_run}))
      |-> clearing === 1'b1 || may_run === 1'b1
  ) else $fatal(1, "%m: lane clock ran in functional mode with no reset, beat, held or queued row, or bus update",
                 " (clearing %b, may run %b)", $sampled(clearing), $sampled(may_run));

endmodule

// Bank clock gate rule
module agg_bank_gate_assertions (
  input logic clk,
  input logic scan_en,
  input logic reset,
  input logic update_valid,
  input logic sweep_valid,
  input logic b_valid_q,
  input logic a_valid_q,
  input logic w_valid_q,
  input logic bank_clk
);

  logic reset_seen_q = 1'b0;
  logic clearing;
  logic draining;
  logic may_run;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Read the batch state from the slice's control unit by an upward name, because no port of the bank carries it
  assign clearing = u_ctrl.clearing;
  assign draining = u_ctrl.draining;

  assign may_run = reset | update_valid | sweep_valid | b_valid_q | a_valid_q | w_valid_q;

  // Judge an unknown state only from the first reset edge, because the bank state is unknown until then
  bank_clock_only_with_work: assert property (
    @(posedge bank_clk) scan_en === 1'b0 && (reset_seen_q || !$isunknown({clearing, draining, may_run}))
      |-> clearing === 1'b1 || draining === 1'b1 || may_run === 1'b1
  ) else $fatal(1, "%m: bank clock ran in functional mode with no reset, update, sweep step or stage in flight",
                 " (clearing %b, draining %b, may run %b)", $sampled(clearing), $sampled(draining), $sampled(may_run));

endmodule

// Core reset view at the APB slave
module agg_apb_assertions (
  input logic clk,
  input logic core_held,
  input logic core_ready
);

  realtime     edge_time = -1.0;
  logic [1:0]  view_q;
  int unsigned judged_changes = 0;
  int unsigned reset_falls = 0;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  // Both views fall with core_rst_n at any time before their synchronizer. The slave reads them in its response
  // and read data flops, which would each see such a fall at its own wire delay, so every change must come from a
  // flop on this clock. The values set at time zero are not judged.
  always @(core_held or core_ready) begin
    if ($realtime > 0.0 && {core_held, core_ready} !== view_q) begin
      changes_on_clock_edge: assert ($realtime == edge_time)
      else $fatal(1, "%m: core_held and core_ready moved from %b to %b at %0t, between clk edges (last at %0t)",
                  view_q, {core_held, core_ready}, $realtime, edge_time);
      judged_changes++;
      if (view_q[0] === 1'b1 && core_ready === 1'b0) begin
        reset_falls++;
      end
    end
    view_q = {core_held, core_ready};
  end

  final begin
    $display("RESET VIEW RULES %m judged %0d resets %0d", judged_changes, reset_falls);
  end

endmodule

bind agg_clock_gate agg_clock_gate_assertions u_assertions (.*);
bind agg_sram_1r1w agg_sram_port_clock_assertions u_read_assertions (
  .clk, .scan_en, .enable(read_enable), .port_clock(u_macro.rclk)
);
bind agg_sram_1r1w agg_sram_port_clock_assertions u_write_assertions (
  .clk, .scan_en, .enable(write_enable), .port_clock(u_macro.wclk)
);
bind agg_bank agg_bank_assertions u_assertions (.*);
bind agg_lane agg_lane_assertions #(.BANKS(BANKS)) u_assertions (.*);
bind agg_xbar agg_xbar_assertions #(.LANES(LANES), .BANKS(BANKS)) u_assertions (.*);
bind agg_lane agg_lane_gate_assertions u_gate_assertions (.*);
bind agg_bank agg_bank_gate_assertions u_gate_assertions (.*);
bind agg_apb agg_apb_assertions u_assertions (.*);
