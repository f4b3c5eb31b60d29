module le_shell
  import le_pkg::*;
(
  input  logic                        clk_25m,
  input  logic                        rst_n,
  input  logic                        flow_image,

  input  logic                        rx_clk_pad,
  input  logic [23:0]                 rx_data_pad,
  output logic                        tx_clk_pad,
  output logic [11:0]                 tx_data_pad,

  output logic                        sa_clk,
  output logic                        sa_ce_n,
  output logic                        sa_we_n,
  output logic                        sa_adv_ld_n,
  output logic [17:0]                 sa_addr,
  inout  wire  [35:0]                 sa_dq,

  output logic                        sb_clk,
  output logic                        sb_ce_n,
  output logic                        sb_we_n,
  output logic                        sb_adv_ld_n,
  output logic [17:0]                 sb_addr,
  inout  wire  [35:0]                 sb_dq,

  input  logic                        spi_sclk,
  input  logic                        spi_cs_n,
  input  logic                        spi_mosi,
  output logic                        spi_miso,
  output logic                        irq_n,

  output logic [3:0]                  status,

  output logic                        core_clk,
  output logic                        core_rst,

  output logic                        rxq_valid,
  output logic [191:0]                rxq_data,
  output logic                        rxq_first,
  output logic [3:0]                  rxq_epoch,
  input  logic                        rxq_pop,

  input  logic [1:0]                  txq_push,
  input  reply_t [1:0]                txq_reply,
  input  logic [3:0]                  txq_epoch,
  output logic [9:0]                  txq_room,
  input  logic                        core_drained,

  input  logic [1:0][1:0]             sreq_push,
  input  sram_req_t [1:0][1:0]        sreq,
  output logic [1:0][5:0]             sreq_room,
  output logic [1:0]                  sram_open,
  output logic [1:0]                  sret_valid,
  output sram_ret_t [1:0]             sret,
  input  logic [1:0]                  sret_pop,

  output logic                        cmd_valid,
  output host_cmd_t                   cmd,
  input  logic                        cmd_done,
  input  host_rsp_t                   rsp,

  output logic                        snap_req,
  input  logic                        snap_done,
  output logic [CORE_INDEX_W-1:0]     count_index,
  input  logic [31:0]                 count_word,

  output logic [4:0]                  shell_status
);

  // clocks and resets
  logic       sram_clk, capture_clk, mgmt_clk, tx_eclk;
  logic       pll_s_locked, pll_t_locked;
  logic       mgmt_rst, sram_rst, rx_arst, tx_arst;
  logic [1:0] sram_port_rst;
  logic [5:0] core_copies;

  assign core_rst = core_copies[0];
  logic [4:0] reset_request;

  le_clocks u_clocks (
    .clk_25m, .rst_n, .reset_request,
    .sram_clk, .capture_clk, .core_clk, .mgmt_clk, .tx_eclk, .pll_s_locked, .pll_t_locked,
    .mgmt_rst, .core_rst(core_copies), .sram_rst, .sram_port_rst, .rx_arst, .tx_arst
  );

  // link
  logic                                    rx_locked, partner_locked, tx_locked;
  logic                                    rx_locked_status, tx_locked_status;
  logic                                    tx_clk;
  logic [3:0]                              tx_epoch_gray;
  logic                                    note_valid, note_pop;
  le_link_pkg::note_t                      note;
  logic                                    link_snap_req, rx_snap_done, tx_snap_done;
  logic                                    rx_missed, tx_missed;
  logic [2:0]                              rx_index;
  logic [1:0]                              tx_index;
  logic [31:0]                             rx_word, tx_word;

  le_link_rx u_link_rx (
    .link_arst(rx_arst), .rx_clk_pad, .rx_data_pad, .flow_image, .rx_locked, .rx_locked_status,
    .partner_locked, .core_clk, .core_rst(core_copies[1]), .core_drained, .rxq_valid, .rxq_data, .rxq_first, .rxq_epoch, .rxq_pop,
    .tx_clk, .tx_locked, .tx_epoch_gray, .note_valid, .note, .note_pop,
    .mgmt_clk, .mgmt_rst, .snap_req(link_snap_req), .snap_done(rx_snap_done), .snap_missed(rx_missed),
    .count_index(rx_index), .count_word(rx_word)
  );

  // tx_rst stays inside the transmit half, whose queues keep their contents across it
  /* verilator lint_off PINCONNECTEMPTY */
  le_link_tx u_link_tx (
    .link_arst(tx_arst), .tx_eclk, .tx_clk_pad, .tx_data_pad, .tx_clk, .tx_rst(), .tx_locked, .tx_locked_status,
    .tx_epoch_gray,
    .rx_locked, .partner_locked, .note_valid, .note, .note_pop,
    .core_clk, .core_rst(core_copies[2]), .txq_push, .txq_reply, .txq_epoch, .txq_room,
    .mgmt_clk, .mgmt_rst, .snap_req(link_snap_req), .snap_done(tx_snap_done), .snap_missed(tx_missed),
    .count_index(tx_index), .count_word(tx_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // link snapshot, after both halves have answered or given up
  logic rx_snapped, tx_snapped, link_snap_done;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst || link_snap_done) begin
      rx_snapped <= 1'b0;
      tx_snapped <= 1'b0;
    end else begin
      rx_snapped <= rx_snapped || rx_snap_done;
      tx_snapped <= tx_snapped || tx_snap_done;
    end

  assign link_snap_done = rx_snapped && tx_snapped;

  // link words in register order, receive 0 to 3, transmit 0 and 1, receive 4 and transmit 2
  logic [2:0]  link_count_index;
  logic        index_transmit;
  logic        word_transmit;
  logic [31:0] link_count_word;
  logic        link_count_missed;

  always_comb
    case (link_count_index)
      3'd4:    {index_transmit, rx_index, tx_index} = {1'b1, 3'd0, 2'd0};
      3'd5:    {index_transmit, rx_index, tx_index} = {1'b1, 3'd0, 2'd1};
      3'd6:    {index_transmit, rx_index, tx_index} = {1'b0, 3'd4, 2'd0};
      3'd7:    {index_transmit, rx_index, tx_index} = {1'b1, 3'd0, 2'd2};
      default: {index_transmit, rx_index, tx_index} = {1'b0, link_count_index, 2'd0};
    endcase

  // the halves register their words, so the choice between them follows a cycle later
  always_ff @(posedge mgmt_clk)
    word_transmit <= index_transmit;

  assign link_count_word   = word_transmit ? tx_word : rx_word;
  assign link_count_missed = word_transmit ? tx_missed : rx_missed;

  // sram ports
  logic [1:0] sram_read, sram_write;

  le_sram_port u_sram_a (
    .core_clk, .core_rst(core_copies[3]),
    .req_push(sreq_push[0]), .req(sreq[0]), .req_room(sreq_room[0]), .open(sram_open[0]),
    .ret_valid(sret_valid[0]), .ret(sret[0]), .ret_pop(sret_pop[0]),
    .sram_clk, .capture_clk, .sram_clk_rst(sram_rst), .port_rst(sram_port_rst[0]),
    .read_event(sram_read[0]), .write_event(sram_write[0]),
    .pin_clk(sa_clk), .pin_ce_n(sa_ce_n), .pin_we_n(sa_we_n), .pin_adv_ld_n(sa_adv_ld_n),
    .pin_addr(sa_addr), .pin_dq(sa_dq)
  );

  le_sram_port u_sram_b (
    .core_clk, .core_rst(core_copies[4]),
    .req_push(sreq_push[1]), .req(sreq[1]), .req_room(sreq_room[1]), .open(sram_open[1]),
    .ret_valid(sret_valid[1]), .ret(sret[1]), .ret_pop(sret_pop[1]),
    .sram_clk, .capture_clk, .sram_clk_rst(sram_rst), .port_rst(sram_port_rst[1]),
    .read_event(sram_read[1]), .write_event(sram_write[1]),
    .pin_clk(sb_clk), .pin_ce_n(sb_ce_n), .pin_we_n(sb_we_n), .pin_adv_ld_n(sb_adv_ld_n),
    .pin_addr(sb_addr), .pin_dq(sb_dq)
  );

  // register port
  logic [4:0] status_bits;

  assign status_bits = {pll_t_locked, pll_s_locked, tx_locked_status, rx_locked_status, !core_copies[5]};

  le_regs #(.LINK_COUNTERS(8)) u_regs (
    .mgmt_clk, .mgmt_rst, .image_flow(flow_image), .status_in(status_bits), .reset_request, .irq_n,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .core_clk, .core_rst(core_copies[5]), .cmd_valid, .cmd, .cmd_done, .rsp, .snap_req, .snap_done,
    .core_count_index(count_index), .core_count_word(count_word),
    .link_snap_req, .link_snap_done, .link_count_index, .link_count_word, .link_count_missed,
    .sram_clk, .sram_read, .sram_write
  );

  // status
  le_sync #(.WIDTH(5)) u_status_sync (.clk(core_clk), .d(status_bits), .q(shell_status));

  // The core-side copies stop with core_clk when PLL S loses lock, so the pins also
  // follow the lock signals directly.
  assign status = {pll_s_locked && pll_t_locked, shell_status[2:0] & {3{pll_s_locked}}};

endmodule
