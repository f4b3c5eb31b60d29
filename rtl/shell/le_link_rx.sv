module le_link_rx (
  input  logic                                          link_arst,
  input  logic                                          rx_clk_pad,
  input  logic [le_pkg::RX_LANES-1:0]                   rx_data_pad,
  input  logic                                          flow_image,
  output logic                                          rx_locked,
  output logic                                          rx_locked_status,
  output logic                                          partner_locked,

  input  logic                                          core_clk,
  input  logic                                          core_rst,
  input  logic                                          core_drained,
  output logic                                          rxq_valid,
  output logic [2*le_pkg::RX_WORD_W-1:0]                rxq_data,
  output logic                                          rxq_first,
  output logic [3:0]                                    rxq_epoch,
  input  logic                                          rxq_pop,

  input  logic                                          tx_clk,
  input  logic                                          tx_locked,
  input  logic [3:0]                                    tx_epoch_gray,
  output logic                                          note_valid,
  output le_link_pkg::note_t                            note,
  input  logic                                          note_pop,

  input  logic                                          mgmt_clk,
  input  logic                                          mgmt_rst,
  input  logic                                          snap_req,
  output logic                                          snap_done,
  output logic                                          snap_missed,
  input  logic [$clog2(le_link_pkg::RX_COUNTERS)-1:0]   count_index,
  output logic [31:0]                                   count_word
);

  import le_pkg::*;

  logic                     rx_clk, rx_rst;
  logic [RX_LANES-1:0][3:0] lane_bits;
  logic                     delay_load_n;
  logic [RX_LANES-1:0]      delay_move;

  le_link_rx_phy u_phy (
    .link_arst    (link_arst),
    .rx_rst       (rx_rst),
    .rx_clk_pad   (rx_clk_pad),
    .rx_data_pad  (rx_data_pad),
    .delay_load_n (delay_load_n),
    .delay_move   (delay_move),
    .rx_clk       (rx_clk),
    .lane_bits    (lane_bits)
  );

  le_reset_sync u_rx_rst (.clk(rx_clk), .arst(link_arst), .rst(rx_rst));

  le_link_rx_fabric u_fabric (.*);

  // rx_clk stops while the link reset is asserted, so the lock shown on the status outputs is a
  // copy that the reset clears asynchronously
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst)
      rx_locked_status <= 1'b0;
    else
      rx_locked_status <= rx_locked;

endmodule
