`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  // Clock to pad is the speed 7 figure for ODDRX1F plus a typical LVCMOS33 output buffer,
  // because in this design the primitive only forwards the SRAM clocks.
  localparam realtime CLOCK_TO_PAD = 863.0 + 2168.0;

  logic second;
  logic level;

  initial level = 1'b0;

  always @(SCLK or posedge RST)
    if (RST) begin
      second <= 1'b0;
      level  <= 1'b0;
    end else if (SCLK) begin
      second <= D1;
      level  <= D0;
    end else
      level <= second;

  always @(level)
    Q <= #(CLOCK_TO_PAD) level;

endmodule
