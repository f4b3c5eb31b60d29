module le_link_tx_phy (
  input  logic                            link_arst,
  input  logic                            tx_rst,
  input  logic                            tx_eclk,
  input  logic [le_pkg::TX_WORD_W-1:0]    word,
  output logic                            tx_clk,
  output logic                            tx_clk_pad,
  output logic [le_pkg::TX_LANES-1:0]     tx_data_pad
);

  import le_pkg::*;

  // edge clock 0 of both banks
  logic eclk;

  le_link_edge_clock u_clock (
    .link_arst (link_arst),
    .clk_in    (tx_eclk),
    .eclk      (eclk),
    .sclk      (tx_clk)
  );

  // lanes, D0 leaves first
  for (genvar lane = 0; lane < TX_LANES; lane++) begin : g_lane
    ODDRX2F u_gear (
      .SCLK (tx_clk),
      .ECLK (eclk),
      .RST  (tx_rst),
      .D0   (word[4*lane + 3]),
      .D1   (word[4*lane + 2]),
      .D2   (word[4*lane + 1]),
      .D3   (word[4*lane]),
      .Q    (tx_data_pad[lane])
    );
  end

  // forwarded clock, edge aligned with the data
  ODDRX2F u_forward (
    .SCLK (tx_clk),
    .ECLK (eclk),
    .RST  (tx_rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (tx_clk_pad)
  );

endmodule
