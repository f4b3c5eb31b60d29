`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
module FD1S3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic PD,
  input  logic D,
  input  logic CK,
  output logic Q
);

  // asynchronous set, set at configuration
  initial Q = 1'b1;

  always @(posedge CK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else
      Q <= D;

endmodule
