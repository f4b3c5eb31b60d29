module le_link_tx_fabric (
  input  logic                                          tx_clk,
  input  logic                                          tx_rst,
  input  logic                                          rx_locked,
  input  logic                                          partner_locked,
  output logic                                          tx_locked,
  output logic [3:0]                                    tx_epoch_gray,
  output logic [le_pkg::TX_WORD_W-1:0]                  word,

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
  import le_link_pkg::*;

  // receive state, from the receive clock
  logic rx_locked_seen, partner_locked_seen;

  le_sync #(.WIDTH(2)) u_rx_state (
    .clk (tx_clk),
    .d   ({rx_locked, partner_locked}),
    .q   ({rx_locked_seen, partner_locked_seen})
  );

  // The framer resets from a copy of tx_rst, which the placer can keep beside it, as tx_rst
  // also reaches the serializers. The copy is a primitive, so that it is set at
  // configuration like the synchronizer.
  logic framer_rst;

  FD1S3BX u_framer_rst (.PD(1'b0), .D(tx_rst), .CK(tx_clk), .Q(framer_rst));

  // The reply queue's read side is reset only at configuration, so its replies wait through
  // tx_rst; they are of the epoch before the retrain that tx_rst starts, and the framer
  // drops them.
  logic [2:0] boot = '1;

  always_ff @(posedge tx_clk)
    boot <= boot << 1;

  // reply queue from the core, a second reply empty when only one is pushed
  logic                   reply_valid, reply_pop;
  logic [2*REPLY_W+3:0]   reply_entry;
  reply_t                 second_reply;

  assign second_reply = txq_push[1] ? txq_reply[1] : '0;

  le_async_fifo #(
    .WIDTH      (2 * REPLY_W + 4),
    .DEPTH_LOG2 (9),
    .BLOCK_RAM  (1),
    .OUTPUT_REG (1)
  ) u_txq (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_en    (txq_push[0]),
    .wr_data  ({txq_epoch, second_reply, txq_reply[0]}),
    .wr_full  (),
    .wr_room  (txq_room),
    .rd_clk   (tx_clk),
    .rd_rst   (boot[2]),
    .rd_en    (reply_pop),
    .rd_data  (reply_entry),
    .rd_valid (reply_valid)
  );

  // frames
  logic [TX_COUNTERS-1:0] count;

  le_link_tx_framer u_framer (
    .clk            (tx_clk),
    .rst            (framer_rst),
    .rx_locked      (rx_locked_seen),
    .partner_locked (partner_locked_seen),
    .tx_locked      (tx_locked),
    .note_valid     (note_valid),
    .note           (note),
    .note_pop       (note_pop),
    .reply_valid    (reply_valid),
    .reply_entry    (reply_entry),
    .reply_pop      (reply_pop),
    .word           (word),
    .epoch_gray     (tx_epoch_gray),
    .count          (count)
  );

  // counters
  le_link_snap #(.COUNTERS(TX_COUNTERS)) u_snap (
    .clk         (tx_clk),
    .rst         (tx_rst),
    .count       (count),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst    (mgmt_rst),
    .snap_req    (snap_req),
    .snap_done   (snap_done),
    .snap_missed (snap_missed),
    .count_index (count_index),
    .count_word  (count_word)
  );

endmodule
