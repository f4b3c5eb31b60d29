`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
module FD1S3JX #(
  parameter GSR = "ENABLED"
) (
  input  logic PD,
  input  logic D,
  input  logic CK,
  output logic Q
);

  // synchronous set, set at configuration
  initial Q = 1'b1;

  always @(posedge CK)
    if (PD)
      Q <= 1'b1;
    else
      Q <= D;

endmodule
