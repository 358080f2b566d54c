// Group index unit

module agg_index (
  input  logic [15:0] code0,
  input  logic [15:0] code1,
  input  logic [15:0] code2,
  input  logic [10:0] radix0,
  input  logic [10:0] radix1,
  input  logic [10:0] radix2,
  input  logic [9:0]  product01,
  output logic        in_range,
  output logic [9:0]  index
);

  // Check each code against its radix
  assign in_range = (code0 < {5'd0, radix0}) & (code1 < {5'd0, radix1}) & (code2 < {5'd0, radix2});

  // Form c0 + r0*c1 + r0*r1*c2 to 10 bits, which is exact for every valid
  // index because the product of the radixes is at most 1,024
  assign index = code0[9:0] + radix0[9:0] * code1[9:0] + product01 * code2[9:0];

endmodule
