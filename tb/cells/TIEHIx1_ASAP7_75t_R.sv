`timescale 1ns/1ps

// Tie-high cell for simulation

module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
