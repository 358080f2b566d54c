// Group index unit

module agg_index (
  input  logic [15:0] code0,
  input  logic [15:0] code1,
  input  logic [15:0] code2,
  input  logic [10:0] radix0,
  input  logic [10:0] radix1,
  input  logic [10:0] radix2,
  input  logic [9:0]  product01,
  input  logic        wide0,
  input  logic        wide01,
  output logic        in_range,
  output logic [9:0]  index
);

  logic [9:0] multiplicand0;
  logic [4:0] multiplier0;
  logic [9:0] multiplicand01;
  logic [4:0] multiplier01;

  // Check each code against its radix
  assign in_range = (code0 < {5'd0, radix0}) & (code1 < {5'd0, radix1}) & (code2 < {5'd0, radix2});

  // Multiply by the shorter operand only. An in-range row has r0*c1 below
  // 1,024, so c1 is below 32 whenever r0 is 32 or more (wide0), and the same
  // holds for r0*r1 and c2. Rows out of range form a wrong index, but are
  // never queued.
  assign multiplicand0 = wide0 ? radix0[9:0] : code1[9:0];
  assign multiplier0 = wide0 ? code1[4:0] : radix0[4:0];
  assign multiplicand01 = wide01 ? product01 : code2[9:0];
  assign multiplier01 = wide01 ? code2[4:0] : product01[4:0];

  // Form c0 + r0*c1 + r0*r1*c2 to 10 bits, which is exact for every valid
  // index because the product of the radixes is at most 1,024
  assign index = code0[9:0] + multiplicand0 * multiplier0 + multiplicand01 * multiplier01;

endmodule
