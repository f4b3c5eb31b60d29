`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
module OFS1P3JX #(
  parameter GSR = "ENABLED"
) (
  input  logic PD,
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  output logic Q
);

  // synchronous set over enable, set at configuration
  initial Q = 1'b1;

  always @(posedge SCLK)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;

endmodule
