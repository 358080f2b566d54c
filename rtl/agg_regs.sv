// Configuration and status registers

module agg_regs
  import agg_pkg::*;
#(
  parameter int BANKS = 8,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int INDEX_BITS = 7 + BANK_BITS
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  handshake_reset,
  input  logic                  request,
  input  logic [9:0]            address,
  input  logic                  write,
  input  logic [31:0]           write_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  error,
  input  logic [2:0]            state,
  input  logic [15:0]           rows,
  input  logic [15:0]           errors,
  input  logic [15:0]           dropped,
  input  logic                  capped,
  output logic                  start,
  output logic                  close,
  output logic [INDEX_BITS:0]   radix0,
  output logic [INDEX_BITS:0]   radix1,
  output logic [INDEX_BITS:0]   radix2,
  output logic [INDEX_BITS-1:0] product01,
  output logic                  wide0,
  output logic                  wide01
);

  localparam int GROUPS = 128 * BANKS;
  localparam int RADIX_BITS = INDEX_BITS + 1;
  localparam int PRODUCT_BITS = 2 * RADIX_BITS;
  localparam int MULTIPLIER_BITS = (INDEX_BITS + 1) / 2;

  localparam logic [2:0] REG_COMMAND = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_RADIX0 = 3'd2;
  localparam logic [2:0] REG_RADIX1 = 3'd3;
  localparam logic [2:0] REG_RADIX2 = 3'd4;
  localparam logic [2:0] REG_ROWS = 3'd5;
  localparam logic [2:0] REG_ERRORS = 3'd6;
  localparam logic [2:0] REG_DROPPED = 3'd7;

  // REVISION and GROUPS stand alone at words 9 and 10 (0x024 and 0x028). Word 8 (0x020) stays unmapped.
  localparam logic [9:0] ADDRESS_REVISION = 10'd9;
  localparam logic [9:0] ADDRESS_GROUPS = 10'd10;

  localparam logic [31:0] COMMAND_START = 32'd1;
  localparam logic [31:0] COMMAND_CLOSE = 32'd2;

  logic        armed_q;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        error_q;

  logic [RADIX_BITS-1:0]   radix0_q;
  logic [RADIX_BITS-1:0]   radix1_q;
  logic [RADIX_BITS-1:0]   radix2_q;
  logic [PRODUCT_BITS-1:0] product01_full;
  logic [RADIX_BITS-1:0]   product01_q;
  logic                    product01_large_q;
  logic [PRODUCT_BITS-1:0] product012_full;
  logic                    start_allowed_q;

  logic        access;
  logic        mapped;
  logic [2:0]  register_index;
  logic        idle;
  logic        radix_value_ok;
  logic        start_command;
  logic        close_command;
  logic        radix_write;
  logic        taken;
  logic [31:0] read_value;
  logic        revision_selected;
  logic        groups_selected;
  logic [15:0] revision;

  // Take a request only after seeing the request line low once the
  // synchronizer has released, so that a request raised before the reset
  // never runs. The APB side refuses such a request, because it sees every
  // core reset, and then drops it.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      armed_q <= 1'b0;
    end else if (~request) begin
      armed_q <= 1'b1;
    end
  end

  assign access = ~reset & request & ~acknowledge_q & armed_q;

  // Decode
  assign revision_selected = address == ADDRESS_REVISION;
  assign groups_selected = address == ADDRESS_GROUPS;
  assign mapped = (address[9:3] == '0) | revision_selected | groups_selected;
  assign register_index = address[2:0];
  assign idle = state == STATE_IDLE;
  assign radix_value_ok = (write_data != '0) & (write_data <= 32'(GROUPS));

  assign start_command = (register_index == REG_COMMAND) & (write_data == COMMAND_START) & idle & start_allowed_q;
  assign close_command = (register_index == REG_COMMAND) & (write_data == COMMAND_CLOSE) & (state == STATE_OPEN);
  assign radix_write = ((register_index == REG_RADIX0) | (register_index == REG_RADIX1) | (register_index == REG_RADIX2)) & idle & radix_value_ok;

  // Every write to REVISION or GROUPS is refused, as to the other read-only registers
  assign taken = mapped & (write ? (~revision_selected & ~groups_selected & (start_command | close_command | radix_write)) : 1'b1);

  // The release revision, from tie cells that the metal connects
  agg_revision #(
    .VALUE(REVISION)
  ) u_revision (
    .value(revision)
  );

  always_comb begin
    if (revision_selected) begin
      read_value = {16'd0, revision};
    end else if (groups_selected) begin
      read_value = 32'(GROUPS);
    end else begin
      case (register_index)
        REG_STATUS: read_value = {23'd0, capped, 5'd0, state};
        REG_RADIX0: read_value = 32'(radix0_q);
        REG_RADIX1: read_value = 32'(radix1_q);
        REG_RADIX2: read_value = 32'(radix2_q);
        REG_ROWS: read_value = {16'd0, rows};
        REG_ERRORS: read_value = {16'd0, errors};
        REG_DROPPED: read_value = {16'd0, dropped};
        default: read_value = '0;
      endcase
    end
  end

  // Answer the access and hold the answer until the request drops
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_q <= 1'b0;
    end else if (access) begin
      acknowledge_q <= 1'b1;
    end else if (~request) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= (mapped & ~write) ? read_value : '0;
      error_q <= ~taken;
    end
  end

  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;
  assign error = error_q;

  // Commands
  assign start = access & write & taken & start_command;
  assign close = access & write & taken & close_command;

  // Radixes
  always_ff @(posedge clk) begin
    if (reset) begin
      radix0_q <= RADIX_BITS'(1);
      radix1_q <= RADIX_BITS'(1);
      radix2_q <= RADIX_BITS'(1);
    end else if (access & write & taken & radix_write) begin
      if (register_index == REG_RADIX0) begin
        radix0_q <= write_data[RADIX_BITS-1:0];
      end
      if (register_index == REG_RADIX1) begin
        radix1_q <= write_data[RADIX_BITS-1:0];
      end
      if (register_index == REG_RADIX2) begin
        radix2_q <= write_data[RADIX_BITS-1:0];
      end
    end
  end

  assign radix0 = radix0_q;
  assign radix1 = radix1_q;
  assign radix2 = radix2_q;

  // Register the radix products. A START reaches the core many cycles after
  // the last radix write, because every access is a full handshake.
  assign product01_full = radix0_q * radix1_q;
  assign product012_full = product01_q * radix2_q;

  always_ff @(posedge clk) begin
    product01_q <= product01_full[RADIX_BITS-1:0];
    product01_large_q <= product01_full > PRODUCT_BITS'(GROUPS);
    start_allowed_q <= ~product01_large_q & (product012_full <= PRODUCT_BITS'(GROUPS));
  end

  assign product01 = product01_q[INDEX_BITS-1:0];

  // Flag the radixes from 2^MULTIPLIER_BITS up (32, or 64 for 2,048 groups),
  // above which the lanes multiply by the code
  assign wide0 = radix0_q[INDEX_BITS:MULTIPLIER_BITS] != '0;
  assign wide01 = product01_q[INDEX_BITS:MULTIPLIER_BITS] != '0;

endmodule
