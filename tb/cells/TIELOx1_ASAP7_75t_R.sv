`timescale 1ns/1ps

// Tie-low cell for simulation

module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
