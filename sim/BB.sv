`timescale 1ps/1ps
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  // typical speed 7 LVCMOS33 buffer delays, because in this design BB only serves the SRAM data pins
  localparam realtime OUT_DELAY = 2168.0;
  localparam realtime IN_DELAY  = 1005.0;

  logic drive;
  logic value;

  initial begin
    drive = 1'b0;
    value = 1'b0;
  end

  always @(I or T) begin
    drive <= #(OUT_DELAY) !T;
    value <= #(OUT_DELAY) I;
  end

  assign B = drive ? value : 1'bz;

  always @(B)
    O <= #(IN_DELAY) B;

endmodule
