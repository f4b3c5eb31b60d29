module le_link_rx_fabric (
  input  logic                                          rx_clk,
  input  logic                                          rx_rst,
  input  logic                                          flow_image,
  input  logic [le_pkg::RX_LANES-1:0][3:0]              lane_bits,
  output logic                                          delay_load_n,
  output logic [le_pkg::RX_LANES-1:0]                   delay_move,
  output logic                                          rx_locked,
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
  import le_link_pkg::*;

  // lanes to words
  logic                 relock;
  logic [RX_WORD_W-1:0] word;

  le_link_rx_align u_align (
    .clk          (rx_clk),
    .rst          (rx_rst),
    .lane_bits    (lane_bits),
    .relock       (relock),
    .locked       (rx_locked),
    .word         (word),
    .delay_load_n (delay_load_n),
    .delay_move   (delay_move)
  );

  // The framer and the write sides of its queues reset from a copy of rx_rst, which the
  // placer can keep beside them, as rx_rst also reaches the lanes at the left edge. The
  // copy is a primitive, so that it is set at configuration like the synchronizer.
  logic framer_rst;

  FD1S3BX u_framer_rst (.PD(1'b0), .D(rx_rst), .CK(rx_clk), .Q(framer_rst));

  // core and transmit state
  // A core reset holds the lanes out of lock, and the transmit side leaving its frames while
  // the lanes are locked drops the lock, so every retrain takes both directions down.
  logic       drained_seen, core_rst_seen, tx_locked_seen, tx_locked_last, force_retrain;
  logic [3:0] epoch_gray_seen, link_epoch;

  le_sync #(.WIDTH(2)) u_core_state (
    .clk (rx_clk),
    .d   ({core_drained, core_rst}),
    .q   ({drained_seen, core_rst_seen})
  );

  le_sync u_tx_state (.clk(rx_clk), .d(tx_locked), .q(tx_locked_seen));

  le_sync #(.WIDTH(4)) u_epoch_sync (.clk(rx_clk), .d(tx_epoch_gray), .q(epoch_gray_seen));

  always_ff @(posedge rx_clk) begin
    tx_locked_last <= tx_locked_seen;
    force_retrain  <= core_rst_seen || (tx_locked_last && !tx_locked_seen && rx_locked);
    for (int b = 0; b < 4; b++)
      link_epoch[b] <= ^(epoch_gray_seen >> b);
  end

  // frames
  logic                     rxq_write;
  logic [RXQ_W-1:0]         rxq_entry;
  logic [RXQ_DEPTH_LOG2:0]  rxq_room;
  logic                     note_write;
  note_t                    note_entry;
  logic [NOTE_DEPTH_LOG2:0] note_room;
  logic [RX_COUNTERS-1:0]   count;

  le_link_rx_framer u_framer (
    .clk            (rx_clk),
    .rst            (framer_rst),
    .flow_image     (flow_image),
    .locked         (rx_locked),
    .word           (word),
    .link_epoch     (link_epoch),
    .core_drained   (drained_seen),
    .force_retrain  (force_retrain),
    .relock         (relock),
    .partner_locked (partner_locked),
    .rxq_write      (rxq_write),
    .rxq_entry      (rxq_entry),
    .rxq_room       (rxq_room),
    .note_write     (note_write),
    .note           (note_entry),
    .note_room      (note_room),
    .count          (count)
  );

  // receive queue into the core
  logic [RXQ_W-1:0] rxq_out;

  le_async_fifo #(
    .WIDTH      (RXQ_W),
    .DEPTH_LOG2 (RXQ_DEPTH_LOG2),
    .BLOCK_RAM  (1),
    .OUTPUT_REG (1)
  ) u_rxq (
    .wr_clk   (rx_clk),
    .wr_rst   (framer_rst),
    .wr_en    (rxq_write),
    .wr_data  (rxq_entry),
    .wr_full  (),
    .wr_room  (rxq_room),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_en    (rxq_pop && rxq_valid),
    .rd_data  (rxq_out),
    .rd_valid (rxq_valid)
  );

  assign {rxq_first, rxq_epoch, rxq_data} = rxq_out;

  // accepted tags and acknowledgements, in order, to the transmit side
  // The queue is emptied only at configuration, so that no reset of either side loses the
  // tags of a frame the host has seen acknowledged.
  logic [2:0] rx_boot = '1;
  logic [2:0] tx_boot = '1;

  always_ff @(posedge rx_clk)
    rx_boot <= rx_boot << 1;

  always_ff @(posedge tx_clk)
    tx_boot <= tx_boot << 1;

  le_async_fifo #(
    .WIDTH      (NOTE_W),
    .DEPTH_LOG2 (NOTE_DEPTH_LOG2),
    .BLOCK_RAM  (1),
    .OUTPUT_REG (1)
  ) u_notes (
    .wr_clk   (rx_clk),
    .wr_rst   (rx_boot[2]),
    .wr_en    (note_write),
    .wr_data  (note_entry),
    .wr_full  (),
    .wr_room  (note_room),
    .rd_clk   (tx_clk),
    .rd_rst   (tx_boot[2]),
    .rd_en    (note_pop && note_valid),
    .rd_data  (note),
    .rd_valid (note_valid)
  );

  // counters
  le_link_snap #(.COUNTERS(RX_COUNTERS)) u_snap (
    .clk         (rx_clk),
    .rst         (rx_rst),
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
