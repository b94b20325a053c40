// -----------------------------------------------------------------------------
// reset_delay.v  Transport delay on one reset load
// -----------------------------------------------------------------------------
`timescale 1ps/1ps
module reset_delay #(
  parameter DELAY = 0
) (
  input  A,
  output Y
);

  assign #(DELAY) Y = A;

endmodule
