// Lane-to-bank crossbar

module agg_xbar #(
  parameter int LANES = 8,
  parameter int BANKS = 8,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic [LANES-1:0][BANKS-1:0]     request,
  output logic [LANES-1:0]                grant,
  input  logic [LANES-1:0]                bus_valid,
  input  logic [LANES-1:0][BANK_BITS-1:0] bus_bank,
  input  logic [LANES-1:0][6:0]           bus_entry,
  input  logic [LANES-1:0][31:0]          bus_measure,
  output logic [BANKS-1:0]                update_valid,
  output logic [BANKS-1:0][6:0]           update_entry,
  output logic [BANKS-1:0][31:0]          update_measure
);

  logic [BANKS-1:0][LANES-1:0] bank_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0] requests;
    logic [LANES-1:0] masked;
    logic             any_masked;
    logic [LANES-1:0] masked_below;
    logic [LANES-1:0] requests_below;
    logic [LANES-1:0] granted;
    logic [LANES-1:0] granted_below;
    logic [LANES-1:0] priority_q;
    logic [LANES-1:0] select;

    // Collect the queue heads that want this bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
      assign requests[lane] = request[lane][bank];
    end

    // Grant round robin, to the first requester after the lane served last
    // or else to the first requester. Each lane looks at all lanes below it
    // at once, to keep the grant a few gates deep.
    assign masked = requests & priority_q;
    assign any_masked = masked != '0;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
      if (lane == 0) begin : g_first
        assign masked_below[lane] = 1'b0;
        assign requests_below[lane] = 1'b0;
        assign granted_below[lane] = 1'b0;
      end else begin : g_other
        assign masked_below[lane] = masked[lane-1:0] != '0;
        assign requests_below[lane] = requests[lane-1:0] != '0;
        assign granted_below[lane] = granted[lane-1:0] != '0;
      end
      assign granted[lane] = any_masked ? (masked[lane] & ~masked_below[lane]) : (requests[lane] & ~requests_below[lane]);
    end

    // Give priority next to the lanes above the one granted
    always_ff @(posedge clk) begin
      if (reset) begin
        priority_q <= '0;
      end else if (requests != '0) begin
        priority_q <= granted_below;
      end
    end

    assign bank_grant[bank] = granted;

    // Carry the lane bus addressed to this bank. With no such lane every
    // field is zero, which the bank relies on for its sweep steps.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_select
      assign select[lane] = bus_valid[lane] & (bus_bank[lane] == BANK_BITS'(bank));
    end

    assign update_valid[bank] = select != '0;

    always_comb begin
      update_entry[bank] = '0;
      update_measure[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        update_entry[bank] = update_entry[bank] | ({7{select[lane]}} & bus_entry[lane]);
        update_measure[bank] = update_measure[bank] | ({32{select[lane]}} & bus_measure[lane]);
      end
    end
  end

  // Return each lane its grant from whichever bank it asked
  always_comb begin
    grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      grant = grant | bank_grant[bank];
    end
  end

endmodule
