// Release revision, set by metal
//
// Each bit has a pair of kit tie cells, one high and one low, which the floorplan places side by side. The bit is
// wired to one cell of its pair and the other is left without a load, so that a metal-only change of the bit moves
// one connection from one cell to the other. VALUE is the value that the metal sets: a change of the wiring changes
// it to match. The cells are marked do-not-touch, so that synthesis keeps both cells of every pair and the read-data
// gating behind them, and the layout's tie repair leaves them where they stand.

module agg_revision #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  for (genvar index = 0; index < 16; index++) begin : g_bit
    logic high;
    logic low;

    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign value[index] = VALUE[index] ? high : low;
  end

endmodule
