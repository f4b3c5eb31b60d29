module le_link_rx_phy (
  input  logic                                   link_arst,
  input  logic                                   rx_rst,
  input  logic                                   rx_clk_pad,
  input  logic [le_pkg::RX_LANES-1:0]            rx_data_pad,
  input  logic                                   delay_load_n,
  input  logic [le_pkg::RX_LANES-1:0]            delay_move,
  output logic                                   rx_clk,
  output logic [le_pkg::RX_LANES-1:0][3:0]       lane_bits
);

  import le_pkg::*;

  // the bridge puts the receive clock on edge clock 1 of both banks whatever order the
  // placer meets the lanes in; its CLK1 stays open, as a tied input cannot be routed
  logic bridged, eclk;

  ECLKBRIDGECS u_bridge (
    .CLK0   (rx_clk_pad),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (bridged)
  );

  le_link_edge_clock u_clock (
    .link_arst (link_arst),
    .clk_in    (bridged),
    .eclk      (eclk),
    .sclk      (rx_clk)
  );

  // lanes
  logic [RX_LANES-1:0][3:0] gear;

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_lane
    logic delayed;

    // the calibration loads the smallest delay and then only adds steps
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A         (rx_data_pad[lane]),
      .LOADN     (delay_load_n),
      .MOVE      (delay_move[lane]),
      .DIRECTION (1'b0),
      .Z         (delayed),
      .CFLAG     ()
    );

    // Q0 is the first bit in time
    IDDRX2F u_gear (
      .D       (delayed),
      .SCLK    (rx_clk),
      .ECLK    (eclk),
      .RST     (rx_rst),
      .ALIGNWD (1'b0),
      .Q0      (gear[lane][3]),
      .Q1      (gear[lane][2]),
      .Q2      (gear[lane][1]),
      .Q3      (gear[lane][0])
    );
  end

  always_ff @(posedge rx_clk)
    lane_bits <= gear;

endmodule
