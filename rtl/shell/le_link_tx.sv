module le_link_tx (
  input  logic                                          link_arst,
  input  logic                                          tx_eclk,
  output logic                                          tx_clk_pad,
  output logic [le_pkg::TX_LANES-1:0]                   tx_data_pad,
  output logic                                          tx_clk,
  output logic                                          tx_rst,
  output logic                                          tx_locked,
  output logic                                          tx_locked_status,
  output logic [3:0]                                    tx_epoch_gray,
  input  logic                                          rx_locked,
  input  logic                                          partner_locked,

  input  logic                                          note_valid,
  input  le_link_pkg::note_t                            note,
  output logic                                          note_pop,

  input  logic                                          core_clk,
  input  logic                                          core_rst,
  input  logic [1:0]                                    txq_push,
  input  le_pkg::reply_t [1:0]                          txq_reply,
  input  logic [3:0]                                    txq_epoch,
  output logic [9:0]                                    txq_room,

  input  logic                                          mgmt_clk,
  input  logic                                          mgmt_rst,
  input  logic                                          snap_req,
  output logic                                          snap_done,
  output logic                                          snap_missed,
  input  logic [$clog2(le_link_pkg::TX_COUNTERS)-1:0]   count_index,
  output logic [31:0]                                   count_word
);

  import le_pkg::*;

  logic [TX_WORD_W-1:0] word;

  le_link_tx_phy u_phy (
    .link_arst   (link_arst),
    .tx_rst      (tx_rst),
    .tx_eclk     (tx_eclk),
    .word        (word),
    .tx_clk      (tx_clk),
    .tx_clk_pad  (tx_clk_pad),
    .tx_data_pad (tx_data_pad)
  );

  le_reset_sync u_tx_rst (.clk(tx_clk), .arst(link_arst), .rst(tx_rst));

  le_link_tx_fabric u_fabric (.*);

  // tx_clk stops while the link reset is asserted, so the lock shown on the status outputs is a
  // copy that the reset clears asynchronously
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst)
      tx_locked_status <= 1'b0;
    else
      tx_locked_status <= tx_locked;

endmodule
