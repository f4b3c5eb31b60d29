module le_regs
  import le_pkg::*;
#(
  parameter int LINK_COUNTERS = 8
) (
  input  logic                          mgmt_clk,
  input  logic                          mgmt_rst,
  input  logic                          image_flow,
  input  logic [4:0]                    status_in,
  output logic [4:0]                    reset_request,
  output logic                          irq_n,

  input  logic                          spi_sclk,
  input  logic                          spi_cs_n,
  input  logic                          spi_mosi,
  output logic                          spi_miso,

  input  logic                          core_clk,
  input  logic                          core_rst,
  output logic                          cmd_valid,
  output host_cmd_t                     cmd,
  input  logic                          cmd_done,
  input  host_rsp_t                     rsp,
  output logic                          snap_req,
  input  logic                          snap_done,
  input  logic [CORE_COUNTERS*32-1:0]   core_counts,

  output logic                          link_snap_req,
  input  logic                          link_snap_done,
  input  logic [LINK_COUNTERS*32-1:0]   link_counts,

  input  logic                          sram_clk,
  input  logic [1:0]                    sram_read,
  input  logic [1:0]                    sram_write
);

  localparam int SRAM_COUNTERS = 3;

  localparam logic [3:0] RC_ABORTED = 4'd5;
  localparam host_rsp_t ABORTED_RSP = {RC_ABORTED, 148'd0};
  localparam host_rsp_t BAD_RSP     = {RC_BAD_CMD, 148'd0};

  localparam logic [6:0] A_ID          = 7'h00;
  localparam logic [6:0] A_STATUS      = 7'h01;
  localparam logic [6:0] A_CONTROL     = 7'h02;
  localparam logic [6:0] A_KEY0        = 7'h04;
  localparam logic [6:0] A_KEY1        = 7'h05;
  localparam logic [6:0] A_KEY2        = 7'h06;
  localparam logic [6:0] A_KEY3        = 7'h07;
  localparam logic [6:0] A_RESULT      = 7'h08;
  localparam logic [6:0] A_SLOT        = 7'h09;
  localparam logic [6:0] A_COMMAND     = 7'h0A;
  localparam logic [6:0] A_CMD_STATUS  = 7'h0B;
  localparam logic [6:0] A_RSP_SLOT    = 7'h0C;
  localparam logic [6:0] A_RSP_KEY0    = 7'h0D;
  localparam logic [6:0] A_RSP_KEY1    = 7'h0E;
  localparam logic [6:0] A_RSP_KEY2    = 7'h0F;
  localparam logic [6:0] A_RSP_KEY3    = 7'h10;
  localparam logic [6:0] A_RSP_RESULT  = 7'h11;
  localparam logic [6:0] A_SNAPSHOT    = 7'h1F;
  localparam logic [6:0] A_CORE_COUNTS = 7'h20;
  localparam logic [6:0] A_LINK_COUNTS = 7'h30;
  localparam logic [6:0] A_SRAM_COUNTS = 7'h38;

  // operand registers in written order: key0 to key3, result, slot
  localparam int OPERANDS = 6;

  function automatic logic [OPERANDS-1:0] operands(input logic [3:0] op, input logic flow);
    logic [OPERANDS-1:0] keys;
    keys = flow ? 6'b00_1111 : 6'b00_0011;
    case (op)
      CMD_INSERT:    return keys | 6'b01_0000;
      CMD_DELETE:    return keys;
      CMD_SEARCH:    return keys;
      CMD_READ_SLOT: return 6'b10_0000;
      default:       return '0;
    endcase
  endfunction

  // spi target
  // port_up also clears the spi side asynchronously, which sclk cannot do
  // while it is idle
  /* verilator lint_off SYNCASYNCNET */
  logic        port_up;
  /* verilator lint_on SYNCASYNCNET */
  logic        port_ready;
  logic        ack_toggle;
  logic        word_toggle;
  logic [39:0] word;
  logic        word_long;

  // kept through a register port reset, so that a transfer already under way
  // shifts out consistent data
  /* verilator lint_off PROCASSINIT */
  logic [46:0] reply = '0;
  /* verilator lint_on PROCASSINIT */

  le_spi_target spi (
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .port_up     (port_up),
    .port_ready  (port_ready),
    .ack_toggle  (ack_toggle),
    .reply       (reply),
    .word_toggle (word_toggle),
    .word        (word),
    .word_long   (word_long)
  );

  // spi word crossing
  logic cs_high;
  logic cs_was_high;
  logic toggle_seen;
  logic long_seen;
  logic toggle_record;
  logic absorb;
  logic new_word;

  le_sync #(.WIDTH(3)) spi_sync (
    .clk (mgmt_clk),
    .d   ({spi_cs_n, word_toggle, word_long}),
    .q   ({cs_high, toggle_seen, long_seen})
  );

  always_ff @(posedge mgmt_clk)
    port_up <= !mgmt_rst;

  assign absorb   = mgmt_rst || !port_up;
  assign new_word = !absorb && toggle_seen != toggle_record && cs_high && cs_was_high;

  logic       step;
  logic       step_read;
  logic [6:0] read_address;

  always_ff @(posedge mgmt_clk) begin
    cs_was_high <= cs_high;

    if (absorb) begin
      toggle_record <= toggle_seen;
      ack_toggle    <= toggle_seen;
    end else if (new_word) begin
      toggle_record <= toggle_seen;
    end else if (step) begin
      ack_toggle <= toggle_record;
    end

    if (absorb) begin
      step       <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      step <= new_word;
      if (new_word)
        step_read <= !long_seen && !word[39];
      if (new_word && !word[39])
        read_address <= word[38:32];
      if (step)
        port_ready <= !long_seen;
    end
  end

  // register file
  logic                  write_enable;
  logic [6:0]            write_address;
  logic [31:0]           write_data;
  logic [103:0]          key;
  logic [27:0]           result;
  logic [14:0]           slot;
  logic [OPERANDS-1:0]   written;
  logic                  busy;
  logic [7:0]            sequence_count;
  logic                  irq;
  host_rsp_t             response;
  host_cmd_t             command_hold;
  logic                  command_start;
  logic                  command_request;
  logic                  command_ack;
  host_rsp_t             command_held;
  logic                  runnable;
  logic                  finish_local;
  logic                  finish_core;

  assign write_enable  = new_word && !long_seen && word[39];
  assign write_address = word[38:32];
  assign write_data    = word[31:0];

  assign runnable = write_data[3:0] >= CMD_INSERT && write_data[3:0] <= CMD_CLEAR
                    && (operands(write_data[3:0], image_flow) & ~written) == '0;

  assign command_start = write_enable && write_address == A_COMMAND && !busy && runnable;
  assign finish_local  = write_enable && write_address == A_COMMAND && !busy && !runnable;

  le_regs_request command_requester (
    .clk         (mgmt_clk),
    .rst         (mgmt_rst),
    .want        (command_start),
    .acknowledge (command_ack),
    .request     (command_request),
    .pending     (busy),
    .complete    (finish_core)
  );

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      key     <= '0;
      result  <= '0;
      slot    <= '0;
      written <= '0;
    end else if (write_enable) begin
      case (write_address)
        A_KEY0:   begin key[31:0]   <= write_data;       written[0] <= 1'b1; end
        A_KEY1:   begin key[63:32]  <= write_data;       written[1] <= 1'b1; end
        A_KEY2:   begin key[95:64]  <= write_data;       written[2] <= 1'b1; end
        A_KEY3:   begin key[103:96] <= write_data[7:0];  written[3] <= 1'b1; end
        A_RESULT: begin result      <= write_data[27:0]; written[4] <= 1'b1; end
        A_SLOT:   begin slot        <= write_data[14:0]; written[5] <= 1'b1; end
        default: ;
      endcase
    end

  // command completion
  always_ff @(posedge mgmt_clk) begin
    if (command_start)
      command_hold <= {write_data[3:0], key, result, slot};

    if (mgmt_rst) begin
      sequence_count <= '0;
      response       <= '0;
    end else if (finish_local) begin
      sequence_count <= sequence_count + 8'd1;
      response       <= BAD_RSP;
    end else if (finish_core) begin
      sequence_count <= sequence_count + 8'd1;
      response       <= command_held;
    end
  end

  // interrupt, held until cmd_status is read
  always_ff @(posedge mgmt_clk)
    if (mgmt_rst)
      irq <= 1'b0;
    else if (finish_local || finish_core)
      irq <= 1'b1;
    else if (step && step_read && read_address == A_CMD_STATUS)
      irq <= 1'b0;

  assign irq_n = !irq;

  // domain reset requests
  always_ff @(posedge mgmt_clk)
    if (mgmt_rst)
      reset_request <= '0;
    else
      reset_request <= (write_enable && write_address == A_CONTROL) ? write_data[4:0] : 5'd0;

  // counter snapshots
  logic                              snapshot_write;
  logic                              core_request;
  logic                              core_ack;
  logic                              core_complete;
  logic [CORE_COUNTERS*32-1:0]       core_held;
  logic [CORE_COUNTERS*32-1:0]       core_shadow;
  logic                              sram_request;
  logic                              sram_ack;
  logic                              sram_complete;
  logic [SRAM_COUNTERS*32-1:0]       sram_held;
  logic [SRAM_COUNTERS*32-1:0]       sram_shadow;
  logic [LINK_COUNTERS*32-1:0]       link_shadow;

  assign snapshot_write = write_enable && write_address == A_SNAPSHOT;

  /* verilator lint_off PINCONNECTEMPTY */
  le_regs_request core_requester (
    .clk         (mgmt_clk),
    .rst         (mgmt_rst),
    .want        (snapshot_write),
    .acknowledge (core_ack),
    .request     (core_request),
    .pending     (),
    .complete    (core_complete)
  );

  le_regs_request sram_requester (
    .clk         (mgmt_clk),
    .rst         (mgmt_rst),
    .want        (snapshot_write),
    .acknowledge (sram_ack),
    .request     (sram_request),
    .pending     (),
    .complete    (sram_complete)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      core_shadow   <= '0;
      sram_shadow   <= '0;
      link_shadow   <= '0;
      link_snap_req <= 1'b0;
    end else begin
      link_snap_req <= snapshot_write;
      if (link_snap_done)
        link_shadow <= link_counts;
      if (core_complete)
        core_shadow <= core_held;
      if (sram_complete)
        sram_shadow <= sram_held;
    end

  // status bits
  logic [4:0] status_seen;

  le_sync #(.WIDTH(5)) status_sync (
    .clk (mgmt_clk),
    .d   (status_in),
    .q   (status_seen)
  );

  // read mux
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (read_address)
      A_ID:         read_data = 32'h4C45_0000 | {31'd0, image_flow};
      A_STATUS:     read_data = {27'd0, status_seen};
      A_KEY0:       read_data = key[31:0];
      A_KEY1:       read_data = key[63:32];
      A_KEY2:       read_data = key[95:64];
      A_KEY3:       read_data = {24'd0, key[103:96]};
      A_RESULT:     read_data = {4'd0, result};
      A_SLOT:       read_data = {17'd0, slot};
      A_CMD_STATUS: read_data = {busy, 15'd0, sequence_count, 3'd0, response.valid, response.code};
      A_RSP_SLOT:   read_data = {17'd0, response.slot};
      A_RSP_KEY0:   read_data = response.key[31:0];
      A_RSP_KEY1:   read_data = response.key[63:32];
      A_RSP_KEY2:   read_data = response.key[95:64];
      A_RSP_KEY3:   read_data = {24'd0, response.key[103:96]};
      A_RSP_RESULT: read_data = {4'd0, response.result};
      default: begin
        if (read_address >= A_CORE_COUNTS && read_address < A_CORE_COUNTS + 7'(CORE_COUNTERS))
          read_data = core_shadow[32*(read_address - A_CORE_COUNTS) +: 32];
        else if (read_address >= A_LINK_COUNTS && read_address < A_LINK_COUNTS + 7'(LINK_COUNTERS))
          read_data = link_shadow[32*(read_address - A_LINK_COUNTS) +: 32];
        else if (read_address >= A_SRAM_COUNTS && read_address < A_SRAM_COUNTS + 7'(SRAM_COUNTERS))
          read_data = sram_shadow[32*(read_address - A_SRAM_COUNTS) +: 32];
      end
    endcase
  end

  // miso word for the next transfer
  always_ff @(posedge mgmt_clk)
    if (step) begin
      reply[46]    <= busy;
      reply[39:32] <= sequence_count;
      if (step_read)
        reply[31:0] <= read_data;
    end

  // core side
  logic core_start;

  le_regs_agent #(
    .WIDTH   ($bits(host_rsp_t)),
    .REFUSED (ABORTED_RSP)
  ) command_agent (
    .clk         (core_clk),
    .rst         (core_rst),
    .request     (command_request),
    .acknowledge (command_ack),
    .held        (command_held),
    .start       (core_start),
    .done        (cmd_done),
    .result      (rsp)
  );

  // cmd is loaded with the start and stays until the next start
  always_ff @(posedge core_clk) begin
    cmd_valid <= core_start;
    if (core_start)
      cmd <= command_hold;
  end

  le_regs_agent #(
    .WIDTH (CORE_COUNTERS * 32)
  ) snapshot_agent (
    .clk         (core_clk),
    .rst         (core_rst),
    .request     (core_request),
    .acknowledge (core_ack),
    .held        (core_held),
    .start       (snap_req),
    .done        (snap_done),
    .result      (core_counts)
  );

  // sram access counters
  logic        sram_rst;
  logic        sram_start;
  logic [31:0] reads_a;
  logic [31:0] reads_b;
  logic [31:0] writes;

  le_sync sram_reset_sync (
    .clk (sram_clk),
    .d   (mgmt_rst),
    .q   (sram_rst)
  );

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      reads_a <= '0;
      reads_b <= '0;
      writes  <= '0;
    end else begin
      reads_a <= reads_a + 32'(sram_read[0]);
      reads_b <= reads_b + 32'(sram_read[1]);
      writes  <= writes + {30'd0, sram_write[0] & sram_write[1], sram_write[0] ^ sram_write[1]};
    end

  le_regs_agent #(
    .WIDTH (SRAM_COUNTERS * 32)
  ) sram_agent (
    .clk         (sram_clk),
    .rst         (sram_rst),
    .request     (sram_request),
    .acknowledge (sram_ack),
    .held        (sram_held),
    .start       (sram_start),
    .done        (sram_start),
    .result      ({writes, reads_b, reads_a})
  );

endmodule
