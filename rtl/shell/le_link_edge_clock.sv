module le_link_edge_clock (
  input  logic link_arst,
  input  logic clk_in,
  output logic eclk,
  output logic sclk
);

  ECLKSYNCB u_eclk (
    .ECLKI (clk_in),
    .STOP  (1'b0),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) u_div (
    .CLKI    (eclk),
    .RST     (link_arst),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

endmodule
