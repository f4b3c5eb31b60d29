`timescale 1ps / 1ps

module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  assign ECLKO = ECLKI && !STOP;

endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  initial
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF model: only DIV 2.0 is modelled");

  always @(posedge CLKI or posedge RST)
    if (RST)
      CDIVX <= 1'b0;
    else
      CDIVX <= !CDIVX;

endmodule

// the delay is 25 ps a step on top of the mode's base, and the base of ECLK_CENTERED
// is taken as zero because these models give the clock tree no insertion delay
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  integer steps = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  always @(negedge LOADN)
    steps = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  always @(posedge MOVE)
    if (LOADN) begin
      if (DIRECTION && steps > 0)
        steps = steps - 1;
      else if (!DIRECTION && steps < 127)
        steps = steps + 1;
    end

  assign CFLAG = DIRECTION ? steps == 0 : steps == 127;

  always @(A)
    Z <= #(steps * 25) A;

endmodule

// Q0 is the oldest bit; the words change half a slow cycle after the slow edge;
// a bit that changes within 100 ps of its edge is taken at random, as a real flop may settle either way
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q0,
  output reg  Q1,
  output reg  Q2,
  output reg  Q3
);

  localparam real WINDOW = 100.0;

  reg [3:0] history;
  real      changed = -1.0e9;

  always @(D)
    changed = $realtime;

  always @(ECLK) begin : sample
    reg value;
    value = D;
    #(WINDOW);
    if ($realtime - changed < 2.0 * WINDOW)
      value = $urandom % 2;
    history <= {history[2:0], value};
  end

  always @(posedge ECLK)
    if (RST)
      {Q0, Q1, Q2, Q3} <= 4'b0000;
    else if (SCLK)
      {Q0, Q1, Q2, Q3} <= history;

endmodule

// D0 leaves first, starting at the slow edge after the one that took the word
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  input  wire D2,
  input  wire D3,
  output reg  Q
);

  reg [3:0] taken;
  reg [3:0] shifting;
  reg       second_half;

  always @(ECLK)
    if (RST) begin
      taken       <= 4'b0000;
      shifting    <= 4'b0000;
      second_half <= 1'b0;
      Q           <= 1'b0;
    end else if (!ECLK) begin
      Q <= second_half ? shifting[3] : shifting[1];
    end else if (SCLK) begin
      taken       <= {D3, D2, D1, D0};
      Q           <= shifting[2];
      second_half <= 1'b1;
    end else begin
      shifting    <= taken;
      Q           <= taken[0];
      second_half <= 1'b0;
    end

endmodule
