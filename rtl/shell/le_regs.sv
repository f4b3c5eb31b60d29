module le_regs
  import le_pkg::*;
#(
  parameter int LINK_COUNTERS = 8
) (
  input  logic                              mgmt_clk,
  input  logic                              mgmt_rst,
  input  logic                              image_flow,
  input  logic [4:0]                        status_in,
  output logic [4:0]                        reset_request,
  output logic                              irq_n,

  input  logic                              spi_sclk,
  input  logic                              spi_cs_n,
  input  logic                              spi_mosi,
  output logic                              spi_miso,

  input  logic                              core_clk,
  input  logic                              core_rst,
  output logic                              cmd_valid,
  output host_cmd_t                         cmd,
  input  logic                              cmd_done,
  input  host_rsp_t                         rsp,
  output logic                              snap_req,
  input  logic                              snap_done,
  output logic [CORE_INDEX_W-1:0]           core_count_index,
  input  logic [31:0]                       core_count_word,

  output logic                              link_snap_req,
  input  logic                              link_snap_done,
  output logic [$clog2(LINK_COUNTERS)-1:0]  link_count_index,
  input  logic [31:0]                       link_count_word,
  input  logic                              link_count_missed,

  input  logic                              sram_clk,
  input  logic [1:0]                        sram_read,
  input  logic [1:0]                        sram_write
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

  // Codes above CMD_CLEAR go to the core, which answers those it does not know with
  // RC_BAD_CMD, so that commands added to the core later leave the shell unchanged.
  assign runnable = write_data[3:0] != CMD_NOP && (operands(write_data[3:0], image_flow) & ~written) == '0;

  assign command_start = write_enable && write_address == A_COMMAND && !busy && runnable;
  assign finish_local  = write_enable && write_address == A_COMMAND && !busy && !runnable;

  le_regs_request command_requester (
    .clk         (mgmt_clk),
    .rst         (mgmt_rst),
    .want        (command_start),
    .hold        (1'b0),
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
  // each group's words are copied into the store one per cycle once its snapshot has been
  // answered, and its next request waits until the copy has finished, so that the source's
  // snapshot stays put while it is read
  localparam int CORE = 0;
  localparam int LINK = 1;
  localparam int SRAM = 2;

  logic                 snapshot_write;
  logic                 core_request;
  logic                 core_ack;
  logic                 core_complete;
  logic                 core_refused;
  logic                 sram_request;
  logic                 sram_ack;
  logic                 sram_complete;
  logic                 sram_refused;
  logic [1:0]           sram_count_index;
  logic [31:0]          sram_count_word;
  logic                 link_wanted;
  logic                 link_pending;
  logic                 link_launch;
  logic [2:0]           completed;
  logic [2:0]           copy_due;
  logic [2:0]           copy_group;
  logic [3:0]           copy_index;
  logic                 copy_last;
  logic [2:0]           copying;
  logic [31:0]          copy_word;
  logic                 store_write;
  logic [2:0]           store_group;
  logic [4:0]           store_address;
  logic                 store_last;
  logic [2:0]           filled;
  logic                 store_enable;
  logic [31:0]          store_data;
  logic [31:0]          store_word;
  logic [31:0]          store [32];

  assign snapshot_write = write_enable && write_address == A_SNAPSHOT;

  /* verilator lint_off PINCONNECTEMPTY */
  le_regs_request core_requester (
    .clk         (mgmt_clk),
    .rst         (mgmt_rst),
    .want        (snapshot_write),
    .hold        (copying[CORE]),
    .acknowledge (core_ack),
    .request     (core_request),
    .pending     (),
    .complete    (core_complete)
  );

  le_regs_request sram_requester (
    .clk         (mgmt_clk),
    .rst         (mgmt_rst),
    .want        (snapshot_write),
    .hold        (copying[SRAM]),
    .acknowledge (sram_ack),
    .request     (sram_request),
    .pending     (),
    .complete    (sram_complete)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // link request, one at a time
  assign link_launch = link_wanted && !link_pending && !copying[LINK];

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      link_wanted   <= 1'b0;
      link_pending  <= 1'b0;
      link_snap_req <= 1'b0;
    end else begin
      link_snap_req <= link_launch;
      if (snapshot_write)
        link_wanted <= 1'b1;
      else if (link_launch)
        link_wanted <= 1'b0;
      if (link_launch)
        link_pending <= 1'b1;
      else if (link_snap_done)
        link_pending <= 1'b0;
    end

  // copy sequence, one group at a time in the order core, link, SRAM
  assign completed = {sram_complete, link_snap_done, core_complete};
  assign copy_last = copy_group[CORE] && copy_index == 4'(CORE_COUNTER_WORDS - 1)
                  || copy_group[LINK] && copy_index == 4'(LINK_COUNTERS - 1)
                  || copy_group[SRAM] && copy_index == 4'(SRAM_COUNTERS - 1);

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      copy_due   <= '0;
      copy_group <= '0;
      copy_index <= '0;
    end else begin
      copy_due <= copy_due | completed;
      if (copy_group == '0) begin
        copy_index <= '0;
        if (copy_due[CORE]) begin
          copy_group      <= 3'b001;
          copy_due[CORE]  <= completed[CORE];
        end else if (copy_due[LINK]) begin
          copy_group      <= 3'b010;
          copy_due[LINK]  <= completed[LINK];
        end else if (copy_due[SRAM]) begin
          copy_group      <= 3'b100;
          copy_due[SRAM]  <= completed[SRAM];
        end
      end else if (copy_last) begin
        copy_group <= '0;
      end else begin
        copy_index <= copy_index + 4'd1;
      end
    end

  assign core_count_index = copy_index[CORE_INDEX_W-1:0];
  assign link_count_index = copy_index[$clog2(LINK_COUNTERS)-1:0];
  assign sram_count_index = copy_index[1:0];

  // a refused snapshot is stored as zeros
  always_ff @(posedge mgmt_clk)
    if (copy_group[CORE])
      copy_word <= core_refused ? '0 : core_count_word;
    else
      copy_word <= sram_refused ? '0 : sram_count_word;

  // store writes, a cycle after the index, when the link word arrives from its register
  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      store_write <= 1'b0;
      store_last  <= 1'b0;
      filled      <= '0;
    end else begin
      store_write   <= copy_group != '0;
      store_group   <= copy_group;
      store_last    <= copy_last;
      store_address <= 5'(copy_group[CORE] ? A_CORE_COUNTS : copy_group[LINK] ? A_LINK_COUNTS : A_SRAM_COUNTS)
                       + 5'(copy_index);
      if (store_write && store_last)
        filled <= filled | store_group;
    end

  // a link half that gave up keeps its words, which still read zero before the group's
  // first copy after a reset
  assign store_enable = store_write && !(store_group[LINK] && link_count_missed && filled[LINK]);
  assign store_data   = !store_group[LINK] ? copy_word : link_count_missed ? '0 : link_count_word;

  always_ff @(posedge mgmt_clk)
    if (store_enable)
      store[store_address] <= store_data;

  assign store_word = store[read_address[4:0]];
  assign copying    = copy_due | copy_group | (store_write ? store_group : '0);

  // status bits
  logic [4:0] status_seen;

  le_sync #(.WIDTH(5)) status_sync (
    .clk (mgmt_clk),
    .d   (status_in),
    .q   (status_seen)
  );

  // read mux
  logic [31:0] read_data;
  logic [2:0]  read_counter;

  assign read_counter[CORE] = read_address >= A_CORE_COUNTS && read_address < A_CORE_COUNTS + 7'(CORE_COUNTER_WORDS);
  assign read_counter[LINK] = read_address >= A_LINK_COUNTS && read_address < A_LINK_COUNTS + 7'(LINK_COUNTERS);
  assign read_counter[SRAM] = read_address >= A_SRAM_COUNTS && read_address < A_SRAM_COUNTS + 7'(SRAM_COUNTERS);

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
      default:      read_data = (read_counter & filled) != '0 ? store_word : '0;
    endcase
  end

`ifndef SYNTHESIS
  // a counter is read only after its group's copy, and the SRAM snapshot stays put during it
  logic [SRAM_COUNTERS*32-1:0] sram_snapshot_seen;

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst && step && step_read && (read_counter & copying) != '0)
      $error("counter %02h read while its group was being copied", read_address);
    if (!mgmt_rst && copying[SRAM] && !sram_refused && sram_counters.snapshot != sram_snapshot_seen)
      $error("SRAM counter snapshot changed while it was being copied");
    sram_snapshot_seen <= sram_counters.snapshot;
  end
`endif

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
    .WIDTH   (1),
    .REFUSED (1'b1)
  ) snapshot_agent (
    .clk         (core_clk),
    .rst         (core_rst),
    .request     (core_request),
    .acknowledge (core_ack),
    .held        (core_refused),
    .start       (snap_req),
    .done        (snap_done),
    .result      (1'b0)
  );

  // sram access counters
  logic sram_rst;
  logic sram_start;

  le_sync sram_reset_sync (
    .clk (sram_clk),
    .d   (mgmt_rst),
    .q   (sram_rst)
  );

  le_regs_agent #(
    .WIDTH   (1),
    .REFUSED (1'b1)
  ) sram_agent (
    .clk         (sram_clk),
    .rst         (sram_rst),
    .request     (sram_request),
    .acknowledge (sram_ack),
    .held        (sram_refused),
    .start       (sram_start),
    .done        (sram_start),
    .result      (1'b0)
  );

  le_sram_counters sram_counters (
    .clk         (sram_clk),
    .rst         (sram_rst),
    .read        (sram_read),
    .write       (sram_write),
    .snap_req    (sram_start),
    .count_index (sram_count_index),
    .count_word  (sram_count_word)
  );

endmodule
