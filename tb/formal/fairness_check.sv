// Bank arbiter fairness harness

module fairness_check #(
  parameter int LANES = 8,
  parameter int BANKS = 8
) (
  input logic                        clk,
  input logic                        reset,
  input logic [LANES-1:0][BANKS-1:0] request
);

  logic [LANES-1:0]       grant;
  logic [BANKS-1:0]       update_valid;
  logic [BANKS-1:0][6:0]  update_entry;
  logic [BANKS-1:0][31:0] update_measure;

  // Crossbar with idle lane buses
  agg_xbar #(
    .LANES(LANES),
    .BANKS(BANKS)
  ) u_xbar (
    .clk,
    .reset,
    .request,
    .grant,
    .bus_valid('0),
    .bus_bank('0),
    .bus_entry('0),
    .bus_measure('0),
    .update_valid,
    .update_entry,
    .update_measure
  );

  logic                        initialized = 1'b0;
  logic                        reset_q;
  logic [LANES-1:0][BANKS-1:0] request_q;
  logic [LANES-1:0]            grant_q;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
    reset_q <= reset;
    request_q <= request;
    grant_q <= grant;
  end

  // Reset first, then the lane's own request rules. A lane's request is a
  // register, so it is cleared one edge after reset rises and can still name
  // a bank in the cycle in which reset rises.
  always_comb begin
    if (!initialized) assume (reset);
    for (int lane = 0; lane < LANES; lane++) begin
      if (initialized) assume ((request[lane] & (request[lane] - 1'b1)) == '0);
      if (initialized && reset_q) assume (request[lane] == '0);
      if (initialized && !reset_q && request_q[lane] != '0 && !grant_q[lane]) begin
        assume (request[lane] == request_q[lane]);
      end
    end
  end

  // Grant only a lane that asks, which the lane proof assumes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    always_comb begin
      if (!reset) begin
        granted_only_asked: assert (!grant[lane] || request[lane] != '0);
      end
    end
  end

  // No lane granted a bank twice while another waits for it
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic             waiting;
      logic [LANES-1:0] others;
      logic [LANES-1:0] served_q;

      assign waiting = request[lane][bank] & ~grant[lane];

      for (genvar other = 0; other < LANES; other++) begin : g_other
        assign others[other] = (other != lane) & grant[other] & request[other][bank];
      end

      always_ff @(posedge clk) begin
        if (reset || !waiting) begin
          served_q <= '0;
        end else begin
          served_q <= served_q | others;
        end
      end

      always_comb begin
        if (initialized && !reset) begin
          no_second_grant: assert (!(waiting && (others & served_q) != '0));
        end
      end
    end
  end

endmodule
