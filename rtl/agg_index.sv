// Group index unit

module agg_index #(
  parameter int BANKS = 8,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int INDEX_BITS = 7 + BANK_BITS
) (
  input  logic [15:0]           code0,
  input  logic [15:0]           code1,
  input  logic [15:0]           code2,
  input  logic [INDEX_BITS:0]   radix0,
  input  logic [INDEX_BITS:0]   radix1,
  input  logic [INDEX_BITS:0]   radix2,
  input  logic [INDEX_BITS-1:0] product01,
  input  logic                  wide0,
  input  logic                  wide01,
  output logic                  in_range,
  output logic [INDEX_BITS-1:0] index
);

  localparam int MULTIPLIER_BITS = (INDEX_BITS + 1) / 2;

  logic [INDEX_BITS-1:0]      multiplicand0;
  logic [MULTIPLIER_BITS-1:0] multiplier0;
  logic [INDEX_BITS-1:0]      multiplicand01;
  logic [MULTIPLIER_BITS-1:0] multiplier01;

  // Check each code against its radix
  assign in_range = (code0 < 16'(radix0)) & (code1 < 16'(radix1)) & (code2 < 16'(radix2));

  // Multiply by the shorter operand only. An in-range row has r0*c1 below
  // 2^INDEX_BITS, so c1 fits MULTIPLIER_BITS (half of INDEX_BITS, rounded
  // up) whenever r0 does not (wide0), and the same holds for r0*r1 and c2.
  // That gives 5 bits from a radix of 32 for 1,024 groups and 6 bits from 64
  // for 2,048. Rows out of range form a wrong index, but are never queued.
  assign multiplicand0 = wide0 ? radix0[INDEX_BITS-1:0] : code1[INDEX_BITS-1:0];
  assign multiplier0 = wide0 ? code1[MULTIPLIER_BITS-1:0] : radix0[MULTIPLIER_BITS-1:0];
  assign multiplicand01 = wide01 ? product01 : code2[INDEX_BITS-1:0];
  assign multiplier01 = wide01 ? code2[MULTIPLIER_BITS-1:0] : product01[MULTIPLIER_BITS-1:0];

  // Form c0 + r0*c1 + r0*r1*c2 to INDEX_BITS bits, which is exact for every
  // valid index because the product of the radixes is at most the group count
  assign index = code0[INDEX_BITS-1:0] + multiplicand0 * multiplier0 + multiplicand01 * multiplier01;

endmodule
