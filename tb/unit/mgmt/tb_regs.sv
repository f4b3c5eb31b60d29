`timescale 1ns / 1ps

module tb_regs;

  import le_pkg::*;

  localparam realtime MGMT_HALF = 10.0;
  localparam realtime CORE_HALF = 6.667;
  localparam realtime SRAM_HALF = 4.167;
  localparam realtime SCLK_HALF = 10.0;
  localparam realtime CS_GAP    = 200.0;

  localparam logic [6:0] A_ID         = 7'h00;
  localparam logic [6:0] A_STATUS     = 7'h01;
  localparam logic [6:0] A_CONTROL    = 7'h02;
  localparam logic [6:0] A_KEY0       = 7'h04;
  localparam logic [6:0] A_RESULT     = 7'h08;
  localparam logic [6:0] A_SLOT       = 7'h09;
  localparam logic [6:0] A_COMMAND    = 7'h0A;
  localparam logic [6:0] A_CMD_STATUS = 7'h0B;
  localparam logic [6:0] A_RSP_SLOT   = 7'h0C;
  localparam logic [6:0] A_RSP_KEY0   = 7'h0D;
  localparam logic [6:0] A_RSP_RESULT = 7'h11;
  localparam logic [6:0] A_SNAPSHOT   = 7'h1F;
  localparam logic [6:0] A_NOWHERE    = 7'h7F;

  logic image_flow;

  // clocks
  logic mgmt_clk = 1'b0;
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;

  always #(MGMT_HALF) mgmt_clk = !mgmt_clk;
  always #(CORE_HALF) core_clk = !core_clk;
  always #(SRAM_HALF) sram_clk = !sram_clk;

  // dut
  logic                          mgmt_rst = 1'b1;
  logic                          core_rst = 1'b1;
  logic [4:0]                    status_in = 5'b10110;
  logic [4:0]                    reset_request;
  logic                          irq_n;
  logic                          spi_sclk = 1'b0;
  logic                          spi_cs_n = 1'b1;
  logic                          spi_mosi = 1'b0;
  logic                          spi_miso;
  logic                          cmd_valid;
  host_cmd_t                     cmd;
  logic                          cmd_done = 1'b0;
  host_rsp_t                     rsp = '0;
  logic                          snap_req;
  logic                          snap_done = 1'b0;
  logic [3:0]                    core_count_index;
  logic [31:0]                   core_count_word;
  logic                          link_snap_req;
  logic                          link_snap_done = 1'b0;
  logic [2:0]                    link_count_index;
  logic [31:0]                   link_count_word = '0;
  logic                          link_count_missed = 1'b0;
  logic [1:0]                    sram_read = '0;
  logic [1:0]                    sram_write = '0;

  le_regs dut (.*);

  `include "tb_check.svh"

  // core stand-in, which answers a command after core_latency cycles and a snapshot request
  // after snap_latency cycles, and serves its snapshot a word at a time
  int        core_latency = 12;
  int        core_count_down = 0;
  int        core_commands = 0;
  int        core_overlaps = 0;
  int        core_unstable = 0;
  int        core_snapshots = 0;
  int        snap_latency = 1;
  int        snap_count_down = 0;
  int        snapshots_overwritten = 0;
  host_cmd_t core_cmd;

  logic [CORE_COUNTERS-1:0][31:0] core_snapshot = '0;

  assign core_count_word = core_count_index < CORE_COUNTERS ? core_snapshot[core_count_index] : '0;

  function automatic host_rsp_t answer(input host_cmd_t c);
    return {4'd0, 1'b1, c.slot ^ 15'h5A5A, ~c.key, c.result + 28'd1};
  endfunction

  function automatic logic [31:0] core_count(input int i, input int snapshot);
    return 32'h0100_0000 * (i + 1) + 32'(snapshot);
  endfunction

  always @(posedge core_clk) begin
    cmd_done  <= 1'b0;
    snap_done <= 1'b0;
    if (core_rst) begin
      core_count_down = 0;
      snap_count_down = 0;
    end else begin
      if (core_count_down > 0 && cmd != core_cmd)
        core_unstable++;
      if (cmd_valid) begin
        if (core_count_down > 0)
          core_overlaps++;
        core_commands++;
        core_cmd        = cmd;
        core_count_down = core_latency;
      end else if (core_count_down == 1) begin
        cmd_done        <= 1'b1;
        rsp             <= answer(core_cmd);
        core_count_down = 0;
      end else if (core_count_down > 1) begin
        core_count_down--;
      end
      if (snap_req) begin
        core_snapshots++;
        snap_count_down = snap_latency;
        if (dut.copying[0])
          snapshots_overwritten++;
        for (int i = 0; i < CORE_COUNTERS; i++)
          core_snapshot[i] <= core_count(i, core_snapshots);
      end
      if (snap_count_down == 1)
        snap_done <= 1'b1;
      if (snap_count_down > 0)
        snap_count_down--;
    end
  end

  // link stand-in, whose words marked in link_stopped give up like a half without a clock
  int         link_snapshots = 0;
  logic [7:0] link_stopped = '0;
  logic [7:0] link_missed = '0;

  logic [7:0][31:0] link_snapshot = '0;

  function automatic logic [31:0] link_count(input int i, input int snapshot);
    return 32'h00A0_0000 + 32'h1000 * i + 32'(snapshot);
  endfunction

  always @(posedge mgmt_clk) begin
    link_snap_done <= 1'b0;
    if (link_snap_req) begin
      link_snapshots++;
      repeat (3) @(posedge mgmt_clk);
      if (dut.copying[1])
        snapshots_overwritten++;
      for (int i = 0; i < 8; i++)
        if (!link_stopped[i])
          link_snapshot[i] <= link_count(i, link_snapshots);
      link_missed    <= link_stopped;
      link_snap_done <= 1'b1;
    end
  end

  always @(posedge mgmt_clk) begin
    link_count_word   <= link_snapshot[link_count_index];
    link_count_missed <= link_missed[link_count_index];
  end

  // sram traffic that keeps the counters moving through the snapshots
  // The scenario changes the SRAM events only at a falling edge, because Verilator applies a
  // nonblocking assignment that follows an event control in an initial block at once, where
  // the counters would sample it on the same rising edge (verilator issue 5210).
  bit         sram_traffic = 1'b0;
  int         sram_expected [3] = '{0, 0, 0};
  logic [3:0] sram_events;

  always @(posedge sram_clk)
    if (sram_traffic) begin
      sram_events = 4'($urandom);
      sram_read  <= sram_events[1:0];
      sram_write <= sram_events[3:2];
      sram_expected[0] += int'(sram_events[0]);
      sram_expected[1] += int'(sram_events[1]);
      sram_expected[2] += int'(sram_events[2]) + int'(sram_events[3]);
    end

  // reset request pulses
  int          control_pulses = 0;
  logic [4:0]  control_seen = '0;

  always @(posedge mgmt_clk)
    if (reset_request != '0) begin
      control_pulses++;
      control_seen = reset_request;
    end

  // no unknown control output once both resets have been released
  // (a reduction rather than $isunknown, which Icarus 13 gets wrong on concatenations)
  int   unknown_outputs = 0;
  logic settled = 1'b0;

  always @(posedge mgmt_clk)
    if (settled && ^{irq_n, spi_miso, reset_request, link_snap_req, core_count_index, link_count_index} === 1'bx)
      unknown_outputs++;

  always @(posedge core_clk)
    if (settled && ^{cmd_valid, snap_req} === 1'bx)
      unknown_outputs++;

  // spi host, mode 0
  logic [47:0] miso_word;

  task automatic transfer(input logic [47:0] mosi_word, input int bits = 48);
    miso_word = '0;
    spi_cs_n  = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = i < 48 ? mosi_word[47-i] : 1'b0;
      #(SCLK_HALF - 1.0);
      if (i < 48)
        miso_word[47-i] = spi_miso;
      #1.0 spi_sclk = 1'b1;
      #(SCLK_HALF) spi_sclk = 1'b0;
    end
    #(SCLK_HALF) spi_cs_n = 1'b1;
    #(CS_GAP + real'($urandom_range(0, 37)));
  endtask

  function automatic logic [47:0] request(input bit write, input logic [6:0] address, input logic [31:0] data);
    return {write, address, 8'd0, data};
  endfunction

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    transfer(request(1'b1, address, data));
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    transfer(request(1'b0, address, '0));
    check(miso_word[47], $sformatf("ready before reading %02h", address));
    transfer(request(1'b1, A_NOWHERE, '0));
    check(miso_word[47], $sformatf("ready with the data of %02h", address));
    data = miso_word[31:0];
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    spi_read(address, data);
    check(data == expected, $sformatf("%s: read %08h from %02h, expected %08h", what, data, address, expected));
  endtask

  task automatic wait_idle(input int limit_us);
    logic [31:0] data;
    for (int i = 0; i < limit_us; i++) begin
      spi_read(A_CMD_STATUS, data);
      if (!data[31])
        return;
    end
    check(1'b0, "command never finished");
  endtask

  task automatic write_operands(input logic [103:0] key, input logic [27:0] result, input logic [14:0] slot);
    spi_write(A_KEY0,     key[31:0]);
    spi_write(A_KEY0 + 1, key[63:32]);
    spi_write(A_KEY0 + 2, key[95:64]);
    spi_write(A_KEY0 + 3, {24'd0, key[103:96]});
    spi_write(A_RESULT,   {4'd0, result});
    spi_write(A_SLOT,     {17'd0, slot});
  endtask

  // scenario
  logic [31:0] data;
  logic [31:0] status_word;
  logic [7:0]  sequence_count;
  logic [103:0] key;
  host_cmd_t   sent;
  host_rsp_t   expected;
  int          commands_before;
  int          core_before;
  int          link_before;

  initial begin
    if (!$value$plusargs("flow=%b", image_flow))
      image_flow = 1'b0;
    $display("tb_regs: image_flow %0d", image_flow);

    // a transfer during the power-up reset is not taken
    #(57.3);
    spi_write(A_KEY0, 32'hDEAD_BEEF);
    check(!miso_word[47], "ready is low while the port is in reset");
    repeat (8) @(posedge mgmt_clk);
    mgmt_rst <= 1'b0;
    repeat (4) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (10) @(posedge mgmt_clk);
    settled = 1'b1;

    transfer(request(1'b0, A_KEY0, '0));
    check(!miso_word[47], "first transfer after reset reports the reset one as not taken");
    transfer(request(1'b1, A_NOWHERE, '0));
    check(miso_word[47] && miso_word[31:0] == 32'd0, "write during reset was ignored");

    // identity and status
    expect_read(A_ID, 32'h4C45_0000 | 32'(image_flow), "ID");
    expect_read(A_STATUS, {27'd0, status_in}, "STATUS");
    expect_read(7'h03, '0, "unlisted address");
    expect_read(7'h20, '0, "core counters zero before the first SNAPSHOT");
    expect_read(7'h30, '0, "link counters zero before the first SNAPSHOT");
    expect_read(7'h38, '0, "SRAM counters zero before the first SNAPSHOT");

    // operand registers
    key = {8'hA5, 32'h1234_5678, 32'h9ABC_DEF0, 32'h0F1E_2D3C};
    write_operands(key, 28'hABC_DEF1, 15'h1234);
    expect_read(A_KEY0,     key[31:0],   "KEY0");
    expect_read(A_KEY0 + 1, key[63:32],  "KEY1");
    expect_read(A_KEY0 + 2, key[95:64],  "KEY2");
    expect_read(A_KEY0 + 3, 32'h0000_00A5, "KEY3");
    expect_read(A_RESULT,   32'h0ABC_DEF1, "RESULT");
    expect_read(A_SLOT,     32'h0000_1234, "SLOT");

    // a command round trip
    commands_before = core_commands;
    check(irq_n, "irq idle");
    spi_write(A_COMMAND, {28'd0, CMD_INSERT});
    sent = {CMD_INSERT, key, 28'hABC_DEF1, 15'h1234};
    for (int i = 0; i < 1000 && irq_n; i++)
      @(posedge mgmt_clk);
    check(!irq_n, "irq asserted after completion");
    repeat (50) @(posedge mgmt_clk);
    check(!irq_n, "irq held until CMD_STATUS is read");
    check(core_commands == commands_before + 1, "one cmd_valid per command");
    check(core_cmd == sent, "command fields reach the core");
    spi_read(A_CMD_STATUS, status_word);
    check(irq_n, "irq released by reading CMD_STATUS");
    check(status_word == {1'b0, 15'd0, 8'd1, 3'd0, 1'b1, 4'd0}, $sformatf("CMD_STATUS %08h", status_word));
    expected = answer(sent);
    expect_read(A_RSP_SLOT,   {17'd0, expected.slot},       "RSP_SLOT");
    expect_read(A_RSP_KEY0,   expected.key[31:0],           "RSP_KEY0");
    expect_read(A_RSP_KEY0+1, expected.key[63:32],          "RSP_KEY1");
    expect_read(A_RSP_KEY0+2, expected.key[95:64],          "RSP_KEY2");
    expect_read(A_RSP_KEY0+3, {24'd0, expected.key[103:96]}, "RSP_KEY3");
    expect_read(A_RSP_RESULT, {4'd0, expected.result},      "RSP_RESULT");

    // a command write while busy is ignored
    core_latency = 400;
    commands_before = core_commands;
    spi_write(A_COMMAND, {28'd0, CMD_SEARCH});
    spi_write(A_COMMAND, {28'd0, CMD_DELETE});
    check(miso_word[47] && miso_word[46], "busy shown on miso");
    spi_write(A_NOWHERE, '0);
    check(miso_word[39:32] == 8'd1, "sequence unchanged while busy");
    wait_idle(40);
    check(core_commands == commands_before + 1, "second command ignored");
    check(core_cmd.op == CMD_SEARCH, "the first command ran");
    spi_read(A_CMD_STATUS, status_word);
    check(status_word[15:8] == 8'd2, "sequence advanced once");
    core_latency = 12;

    // codes above CLEAR go to the core without operands, code 0 finishes at once with code 4
    commands_before = core_commands;
    spi_write(A_COMMAND, 32'h0000_0007);
    wait_idle(40);
    check(core_commands == commands_before + 1 && core_cmd.op == 4'd7, "code 7 reaches the core");
    spi_read(A_CMD_STATUS, status_word);
    check(status_word[15:8] == 8'd3 && !status_word[31], $sformatf("code 7: CMD_STATUS %08h", status_word));
    spi_write(A_COMMAND, 32'h0000_0000);
    spi_read(A_CMD_STATUS, status_word);
    check(status_word[15:8] == 8'd4 && status_word[3:0] == RC_BAD_CMD, "code 0 is not a command");

    // clear needs no operands
    spi_write(A_COMMAND, {28'd0, CMD_CLEAR});
    wait_idle(20);
    check(core_cmd.op == CMD_CLEAR, "CLEAR reaches the core");

    // wrong lengths are ignored
    transfer(request(1'b1, A_KEY0, 32'h1111_1111), 47);
    transfer(request(1'b1, A_KEY0, 32'h2222_2222), 49);
    check(!miso_word[47], "short transfer reported as not taken");
    transfer(request(1'b0, A_KEY0, '0));
    check(!miso_word[47], "long transfer reported as not taken");
    transfer(request(1'b1, A_NOWHERE, '0));
    check(miso_word[47] && miso_word[31:0] == key[31:0], "KEY0 kept through wrong lengths");

    // domain reset requests
    spi_write(A_CONTROL, 32'h0000_0015);
    repeat (4) @(posedge mgmt_clk);
    check(control_pulses == 1 && control_seen == 5'h15, "CONTROL gives one pulse");
    expect_read(A_CONTROL, '0, "CONTROL reads zero");

    // counter snapshot
    repeat (37) begin
      @(negedge sram_clk) sram_read = 2'b01;
    end
    repeat (5) begin
      @(negedge sram_clk) sram_read = 2'b10;
    end
    repeat (9) begin
      @(negedge sram_clk) begin sram_read = 2'b00; sram_write = 2'b11; end
    end
    @(negedge sram_clk) sram_write = 2'b01;
    @(negedge sram_clk) sram_write = 2'b00;
    spi_write(A_SNAPSHOT, '0);
    for (int i = 0; i < CORE_COUNTERS; i++)
      expect_read(7'h20 + 7'(i), core_count(i, core_snapshots), $sformatf("core counter %0d", i));
    for (int i = CORE_COUNTERS; i < CORE_COUNTER_WORDS; i++)
      expect_read(7'h20 + 7'(i), '0, $sformatf("unused core counter word %0d", i));
    for (int i = 0; i < 8; i++)
      expect_read(7'h30 + 7'(i), link_count(i, link_snapshots), $sformatf("link counter %0d", i));
    expect_read(7'h38, 32'd37, "SRAM A reads");
    expect_read(7'h39, 32'd5,  "SRAM B reads");
    expect_read(7'h3A, 32'd19, "SRAM writes");
    expect_read(7'h2A, '0, "gap after the core counters");
    check(core_snapshots == 1 && link_snapshots == 1, "one snapshot of each");

    // register port reset in mid-command, then a transfer in the first cycle after it
    core_latency = 3000;
    spi_write(A_COMMAND, {28'd0, CMD_INSERT});
    spi_write(A_NOWHERE, '0);
    check(miso_word[46], "long command running");
    core_latency = 12;
    commands_before = core_commands;
    @(posedge mgmt_clk) mgmt_rst <= 1'b1;
    repeat (5) @(posedge mgmt_clk);
    mgmt_rst <= 1'b0;
    @(posedge mgmt_clk);
    #1.0;
    transfer(request(1'b0, A_CMD_STATUS, '0));
    check(!miso_word[47], "transfer in the first cycle after reset sees ready low");
    transfer(request(1'b1, A_NOWHERE, '0));
    check(miso_word[47], "that transfer was taken");
    check(miso_word[31:0] == 32'd0 && miso_word[39:32] == 8'd0, $sformatf("CMD_STATUS after reset %08h", miso_word[31:0]));
    expect_read(A_KEY0, '0, "operands cleared by reset");

    // operands written before the reset do not count
    spi_write(A_COMMAND, {28'd0, CMD_SEARCH});
    spi_read(A_CMD_STATUS, status_word);
    check(status_word[3:0] == RC_BAD_CMD && status_word[15:8] == 8'd1, "command without fresh operands gives code 4");

    // the L2 image needs only the key words that hold its key
    key = 104'h0_0000_0000_0000_0002_0000_0001;
    spi_write(A_KEY0, key[31:0]);
    spi_write(A_KEY0 + 1, key[63:32]);
    spi_write(A_RESULT, 32'h0000_0042);
    if (image_flow) begin
      spi_write(A_COMMAND, {28'd0, CMD_INSERT});
      spi_read(A_CMD_STATUS, status_word);
      check(status_word[3:0] == RC_BAD_CMD && status_word[15:8] == 8'd2, "flow insert needs all four key words");
      spi_write(A_KEY0 + 2, key[95:64]);
      spi_write(A_KEY0 + 3, {24'd0, key[103:96]});
    end

    // a new command waits for the withdrawn one and gets its own answer
    spi_write(A_COMMAND, {28'd0, CMD_INSERT});
    spi_read(A_CMD_STATUS, status_word);
    check(status_word[31], "new command busy");
    check(core_commands == commands_before, "new command held while the withdrawn one runs");
    wait_idle(60);
    check(core_overlaps == 0, "no command sent while the withdrawn one ran");
    check(core_commands == commands_before + 1, "new command sent once");
    sent = {CMD_INSERT, key, 28'h000_0042, 15'd0};
    expected = answer(sent);
    check(core_cmd == sent, "new command fields");
    expect_read(A_RSP_RESULT, {4'd0, expected.result}, "answer belongs to the new command");
    expect_read(A_RSP_KEY0, expected.key[31:0], "answer key belongs to the new command");
    spi_read(A_CMD_STATUS, status_word);
    check(status_word[15:8] == (image_flow ? 8'd3 : 8'd2) && status_word[3:0] == 4'd0,
          "sequence counts only commands after reset");

    // a transfer that starts during reset is not taken, even if it ends after
    @(posedge mgmt_clk) mgmt_rst <= 1'b1;
    fork
      begin
        repeat (20) @(posedge mgmt_clk);
        mgmt_rst <= 1'b0;
      end
      transfer(request(1'b1, A_RESULT, 32'h0765_4321));
    join
    transfer(request(1'b0, A_RESULT, '0));
    check(!miso_word[47], "transfer across the reset reported as not taken");
    transfer(request(1'b1, A_NOWHERE, '0));
    check(miso_word[47] && miso_word[31:0] == 32'd0, "transfer across the reset was not taken");

    // counters read zero after a reset until the next SNAPSHOT
    for (int i = 0; i < CORE_COUNTERS; i++)
      expect_read(7'h20 + 7'(i), '0, $sformatf("core counter %0d zero after the reset", i));
    for (int i = 0; i < 8; i++)
      expect_read(7'h30 + 7'(i), '0, $sformatf("link counter %0d zero after the reset", i));
    for (int i = 0; i < 3; i++)
      expect_read(7'h38 + 7'(i), '0, $sformatf("SRAM counter %0d zero after the reset", i));

    // core reset in mid-command aborts it
    write_operands(key, 28'h000_0042, 15'h0003);
    core_latency = 2000;
    spi_write(A_COMMAND, {28'd0, CMD_DELETE});
    repeat (50) @(posedge core_clk);
    core_rst <= 1'b1;
    repeat (10) @(posedge core_clk);
    core_rst <= 1'b0;
    wait_idle(20);
    spi_read(A_CMD_STATUS, status_word);
    check(status_word[3:0] == 4'd5 && !status_word[4] && status_word[15:8] == 8'd1,
          $sformatf("core reset gives code 5: CMD_STATUS %08h", status_word));

    // and a command while the core is in reset is refused
    core_rst <= 1'b1;
    commands_before = core_commands;
    spi_write(A_COMMAND, {28'd0, CMD_SEARCH});
    wait_idle(20);
    spi_read(A_CMD_STATUS, status_word);
    check(status_word[3:0] == 4'd5 && status_word[15:8] == 8'd2, "command refused while the core is in reset");
    check(core_commands == commands_before, "nothing sent to a core in reset");
    core_rst <= 1'b0;

    // a snapshot while the core is in reset reads zero core counters
    repeat (20) @(posedge core_clk);
    core_rst <= 1'b1;
    spi_write(A_SNAPSHOT, '0);
    expect_read(7'h20, '0, "core counters zero while the core is in reset");
    expect_read(7'h30, link_count(0, link_snapshots), "link counters still copied");
    core_rst <= 1'b0;

    // a link half that gives up keeps its words
    link_before = link_snapshots;
    link_stopped = 8'b0100_1111;
    spi_write(A_SNAPSHOT, '0);
    for (int i = 0; i < 8; i++)
      expect_read(7'h30 + 7'(i), link_count(i, link_stopped[i] ? link_before : link_before + 1),
                  $sformatf("link counter %0d after the receive half gave up", i));

    // and they read zero if it gives up on the first SNAPSHOT after a register port reset
    @(posedge mgmt_clk) mgmt_rst <= 1'b1;
    repeat (5) @(posedge mgmt_clk);
    mgmt_rst <= 1'b0;
    repeat (10) @(posedge mgmt_clk);
    spi_write(A_SNAPSHOT, '0);
    for (int i = 0; i < 8; i++)
      expect_read(7'h30 + 7'(i), link_stopped[i] ? '0 : link_count(i, link_snapshots),
                  $sformatf("link counter %0d after a reset and a receive half that gave up", i));
    link_stopped = '0;

    // a SNAPSHOT during the copy of the last one is taken after the copy, with the SRAM
    // counters moving all along
    @(negedge sram_clk) sram_traffic = 1'b1;
    for (int latency = 70; latency <= 100; latency += 15) begin
      snap_latency = latency;
      core_before = core_snapshots;
      spi_write(A_SNAPSHOT, '0);
      spi_write(A_SNAPSHOT, '0);
      repeat (200) @(posedge mgmt_clk);
      check(core_snapshots == core_before + 2, $sformatf("two SNAPSHOT writes, %0d core snapshots", core_snapshots - core_before));
      expect_read(7'h20, core_count(0, core_snapshots), "core counter 0 from the second SNAPSHOT");
      expect_read(7'h29, core_count(9, core_snapshots), "core counter 9 from the second SNAPSHOT");
    end
    snap_latency = 1;

    // traffic stopped after 1 to 12 cycles, every event counted once
    for (int stop = 0; stop < 12; stop++) begin
      @(negedge sram_clk) sram_traffic = 1'b1;
      repeat (stop + 1) @(negedge sram_clk);
      sram_traffic = 1'b0;
      @(negedge sram_clk) begin sram_read = '0; sram_write = '0; end
      spi_write(A_SNAPSHOT, '0);
      expect_read(7'h38, 32'(sram_expected[0]), $sformatf("SRAM A reads after the traffic stop %0d", stop));
      expect_read(7'h39, 32'(sram_expected[1]), $sformatf("SRAM B reads after the traffic stop %0d", stop));
      expect_read(7'h3A, 32'(sram_expected[2]), $sformatf("SRAM writes after the traffic stop %0d", stop));
    end

    check(snapshots_overwritten == 0, $sformatf("%0d snapshots taken while the register port copied them", snapshots_overwritten));
    check(core_unstable == 0, "cmd held stable while the core works on it");
    check(unknown_outputs == 0, $sformatf("%0d samples of unknown control outputs", unknown_outputs));

    close("tb_regs");
  end

  initial begin
    #(2ms);
    check(1'b0, "timed out");
    close("tb_regs");
  end

endmodule
