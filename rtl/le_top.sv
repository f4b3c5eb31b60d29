module le_top
  import le_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic        clk_25m,
  input  logic        rst_n,

  input  logic        rx_clk_pad,
  input  logic [23:0] rx_data_pad,
  output logic        tx_clk_pad,
  output logic [11:0] tx_data_pad,

  output logic        sa_clk,
  output logic        sa_ce_n,
  output logic        sa_we_n,
  output logic        sa_adv_ld_n,
  output logic [17:0] sa_addr,
  inout  wire  [35:0] sa_dq,

  output logic        sb_clk,
  output logic        sb_ce_n,
  output logic        sb_we_n,
  output logic        sb_adv_ld_n,
  output logic [17:0] sb_addr,
  inout  wire  [35:0] sb_dq,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  output logic [3:0]  status
);

  // a constant, because Icarus evaluates the comparison in a port connection as unknown
  localparam bit FLOW_IMAGE = VARIANT == VARIANT_FLOW;

  logic core_clk;
  logic core_rst;

  logic         rxq_valid;
  logic [191:0] rxq_data;
  logic         rxq_first;
  logic [3:0]   rxq_epoch;
  logic         rxq_pop;

  logic [1:0]   txq_push;
  reply_t [1:0] txq_reply;
  logic [3:0]   txq_epoch;
  logic [9:0]   txq_room;
  logic         core_drained;

  logic [1:0][1:0]      sreq_push;
  sram_req_t [1:0][1:0] sreq;
  logic [1:0][5:0]      sreq_room;
  logic [1:0]           sram_open;
  logic [1:0]           sret_valid;
  sram_ret_t [1:0]      sret;
  logic [1:0]           sret_pop;

  logic      cmd_valid;
  host_cmd_t cmd;
  logic      cmd_done;
  host_rsp_t rsp;

  logic                    snap_req;
  logic                    snap_done;
  logic [CORE_INDEX_W-1:0] count_index;
  logic [31:0]             count_word;

  // the core takes no shell status yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] shell_status;
  /* verilator lint_on UNUSEDSIGNAL */

  le_shell u_shell (
    .clk_25m, .rst_n, .flow_image(FLOW_IMAGE),
    .rx_clk_pad, .rx_data_pad, .tx_clk_pad, .tx_data_pad,
    .sa_clk, .sa_ce_n, .sa_we_n, .sa_adv_ld_n, .sa_addr, .sa_dq,
    .sb_clk, .sb_ce_n, .sb_we_n, .sb_adv_ld_n, .sb_addr, .sb_dq,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
    .status,
    .core_clk, .core_rst,
    .rxq_valid, .rxq_data, .rxq_first, .rxq_epoch, .rxq_pop,
    .txq_push, .txq_reply, .txq_epoch, .txq_room, .core_drained,
    .sreq_push, .sreq, .sreq_room, .sram_open,
    .sret_valid, .sret, .sret_pop,
    .cmd_valid, .cmd, .cmd_done, .rsp,
    .snap_req, .snap_done, .count_index, .count_word,
    .shell_status
  );

  le_core #(.VARIANT(VARIANT)) u_core (
    .core_clk, .core_rst,
    .rxq_valid, .rxq_data, .rxq_first, .rxq_epoch, .rxq_pop,
    .txq_push, .txq_reply, .txq_epoch, .txq_room, .core_drained,
    .sreq_push, .sreq, .sreq_room, .sram_open,
    .sret_valid, .sret, .sret_pop,
    .cmd_valid, .cmd, .cmd_done, .rsp,
    .snap_req, .snap_done, .count_index, .count_word
  );

`ifndef SYNTHESIS
  // the core and link snapshots stay put while the register port copies them, bits 0 and 1
  // of its copy state
  logic [CORE_COUNTERS*32-1:0]            core_seen;
  logic [le_link_pkg::RX_COUNTERS*32-1:0] receive_seen;
  logic [le_link_pkg::TX_COUNTERS*32-1:0] transmit_seen;

  always @(posedge u_shell.mgmt_clk) begin
    if (!u_shell.mgmt_rst && u_shell.u_regs.copying[0] && !u_shell.u_regs.core_refused
        && u_core.u_counters.snapshot != core_seen)
      $error("core counter snapshot changed while it was being copied");
    if (!u_shell.mgmt_rst && u_shell.u_regs.copying[1] && !u_shell.rx_missed
        && u_shell.u_link_rx.u_fabric.u_snap.counts != receive_seen)
      $error("receive counter snapshot changed while it was being copied");
    if (!u_shell.mgmt_rst && u_shell.u_regs.copying[1] && !u_shell.tx_missed
        && u_shell.u_link_tx.u_fabric.u_snap.counts != transmit_seen)
      $error("transmit counter snapshot changed while it was being copied");
    core_seen     <= u_core.u_counters.snapshot;
    receive_seen  <= u_shell.u_link_rx.u_fabric.u_snap.counts;
    transmit_seen <= u_shell.u_link_tx.u_fabric.u_snap.counts;
  end
`endif

endmodule
