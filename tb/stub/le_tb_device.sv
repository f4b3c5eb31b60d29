`timescale 1ps/1ps
module le_tb_device #(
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

  import le_tb_pkg::*;

  string plant = "";
  initial void'($value$plusargs("plant=%s", plant));

  localparam int WAYS   = VARIANT == 1 ? 2 : 4;
  localparam int WAY_W  = VARIANT == 1 ? 144 : 72;
  localparam int KEY_W  = VARIANT == 1 ? 104 : 60;
  localparam int SLOTS  = request_slots(VARIANT);
  localparam real SRAM_PERIOD_PS = 8334.0;

  // link

  logic word_clk;
  logic rx_word_clk;

  le_tb_link_end #(
    .TX_LANES(12),
    .RX_LANES(24)
  ) link (
    .tx_clk_pad (tx_clk_pad),
    .tx_data_pad(tx_data_pad),
    .rx_clk_pad (rx_clk_pad),
    .rx_data_pad(rx_data_pad),
    .word_clk   (word_clk),
    .rx_word_clk(rx_word_clk)
  );

  logic [39:0] replies [$];
  logic [39:0] answered [$];
  int          counts [27];

  // the outstanding-tag map: set when a request is taken, cleared when the host acknowledges the
  // reply frame that carried it; after a retrain every tag still mapped gets an error reply
  bit  in_map [1024];
  bit  retired [1024];
  bit  exchange_due;
  int  acked_upto;
  int  retrains_at_reset;
  int  headers_seen;
  int  exchanges;
  real exchange_ps;
  bit  planted_error;
  logic [39:0] held_reply [1024];
  bit  stale_sent;

  // hits, misses and error replies are counters 1, 2 and 3; the reply of a request taken before
  // a retrain is dropped
  task automatic answer(input logic [39:0] value);
    if (retired[value[39:30]]) begin
      held_reply[value[39:30]] = value;
      return;
    end
    if (plant == "error_not_in_flight" && value[29:28] == 2'b10 && exchanges > 0 && !exchange_due
        && $realtime > exchange_ps + 5.0e6 && !planted_error) begin
      value[29:0] = {2'b11, 28'd0};
      planted_error = 1;
    end
    replies.push_back(value);
    answered.push_back(value);
    if (answered.size() > 8)
      void'(answered.pop_front());
    counts[value[29:28] == 2'b10 ? 1 : value[29:28] == 2'b01 ? 2 : 3]++;
  endtask

  // domain resets: request flops that follow CONTROL's 320 ns hold on a 50 MHz clock, each reset
  // released through three edges of that clock, and a register port reset that only the testbench
  // forces
  logic mgmt_clk = 0;
  logic [4:0] held = '0;
  logic rx_request = 0;
  logic tx_request = 0;
  logic core_request = 0;
  logic sram_a_request = 0;
  logic sram_b_request = 0;
  logic [2:0] rx_stage, tx_stage, core_stage, sram_a_stage, sram_b_stage;
  logic [2:0] mgmt_stage = '0;
  logic rx_rst, tx_rst, core_rst, sram_a_rst, sram_b_rst, mgmt_rst;

  always #10000 mgmt_clk = ~mgmt_clk;

  always @(posedge mgmt_clk or posedge rx_request)
    rx_stage <= rx_request ? 3'b111 : {rx_stage[1:0], 1'b0};
  always @(posedge mgmt_clk or posedge tx_request)
    tx_stage <= tx_request ? 3'b111 : {tx_stage[1:0], 1'b0};
  always @(posedge mgmt_clk or posedge core_request)
    core_stage <= core_request ? 3'b111 : {core_stage[1:0], 1'b0};
  always @(posedge mgmt_clk or posedge sram_a_request)
    sram_a_stage <= sram_a_request ? 3'b111 : {sram_a_stage[1:0], 1'b0};
  always @(posedge mgmt_clk or posedge sram_b_request)
    sram_b_stage <= sram_b_request ? 3'b111 : {sram_b_stage[1:0], 1'b0};
  // the board reset pin low after power-up resets every domain
  bit powered;

  always @(posedge mgmt_clk) begin
    mgmt_stage <= powered && !rst_n ? 3'b111 : {mgmt_stage[1:0], 1'b0};
    {sram_b_request, sram_a_request, core_request, tx_request, rx_request} <= held | {5{powered && !rst_n}};
  end

  assign rx_rst     = rx_stage[2];
  assign tx_rst     = tx_stage[2];
  assign core_rst   = core_stage[2];
  assign sram_a_rst = sram_a_stage[2];
  assign sram_b_rst = sram_b_stage[2];
  assign mgmt_rst   = mgmt_stage[2];

  task automatic request_reset(input logic [4:0] mask);
    held |= mask;
    #320000;
    held &= ~mask;
  endtask

  always @(posedge rx_rst or posedge tx_rst or posedge core_rst)
    if (!(plant == "no_retrain" && tx_rst))
      start_retrain();

  task automatic start_retrain();
    logic [39:0] kept [$];
    logic [39:0] reply;
    // planted fault: a core reset sends the last replies again, as a receive queue that keeps its
    // old words would
    if (plant == "replay" && core_rst)
      foreach (answered[i])
        replies.push_back(answered[i]);
    for (int t = 0; t < 1024; t++)
      retired[t] = in_map[t];
    while (replies.size() > 0) begin
      reply = replies.pop_front();
      if (!retired[reply[39:30]])
        kept.push_back(reply);
      else
        held_reply[reply[39:30]] = reply;
    end
    replies = kept;
    retrains_at_reset = link.tx_retrains;
    exchange_due = 1;
    link.hold_data = 1;
    link.relock_request = 1;
  endtask

  // the exchange: the host's first header after the retrain has been applied, so the unacknowledged
  // reply frames are dropped and every tag still mapped gets its error
  task automatic exchange();
    bit first;
    clear_acknowledged();
    link.next_new = link.base;
    link.resend = link.base;
    link.end_repairs();
    first = 1;
    for (int t = 0; t < 1024; t++)
      retired[t] = 0;
    for (int t = 0; t < 1024; t++)
      if (in_map[t]) begin
        if (first && plant == "reset_drop") begin
          in_map[t] = 0;
          first = 0;
          continue;
        end
        if (plant == "stale_hit" && !stale_sent && held_reply[t][39:30] == 10'(t) && held_reply[t][29:28] == 2'b10) begin
          answer(held_reply[t]);
          stale_sent = 1;
        end else
          answer({10'(t), 2'b11, 28'd0});
        if (first && plant == "reset_duplicate")
          answer({10'(t), 2'b11, 28'd0});
        first = 0;
      end
    exchange_due = 0;
    link.hold_data = 0;
    exchanges++;
    exchange_ps = $realtime;
  endtask

  // a frame's acknowledgement is applied before its own tags are set, so a reused tag stays mapped
  task automatic clear_acknowledged();
    logic [959:0] frame;
    while (acked_upto < link.base) begin
      frame = link.replay[acked_upto % 256];
      for (int s = 0; s < 22; s++)
        if (frame[927 - 40*s - 10 -: 2] != 0)
          in_map[frame[927 - 40*s -: 10]] = 0;
      acked_upto++;
    end
  endtask


  // planted fault for four-state runs: an unknown interrupt output well after reset
  initial begin
    irq_n = 1;
    if (plant == "unknown") begin
      #20000000;
      irq_n = 'x;
    end
  end

  initial begin
    link.setup("device link", 0, "none", "none");
    void'($value$plusargs("burst_limit=%d", link.burst_limit));
    @(posedge rst_n);
    powered = 1;
    repeat (10) @(posedge clk_25m);
    link.serdes.start(0.0, 0.0, 64'd1, 0, 0);
  end

  // the lock bits are low while their link half is in reset; with the planted fault status_locked
  // they stay high from the first lock on
  bit ever_locked;
  bit plant_status;
  initial plant_status = plant == "status_locked";

  always @(posedge link.tx_frames)
    ever_locked = 1;

  always_comb
    status = {1'b1, plant_status ? ever_locked : link.tx_frames && !tx_rst && rst_n,
              plant_status ? ever_locked : link.rx_frames && !rx_rst && rst_n, rst_n};

  // a link half cannot lock while a link or core reset, or the board reset pin, holds it, except a
  // transmit reset under the planted fault no_retrain
  always @(posedge word_clk) begin
    logic [959:0] frame;
    bit have;
    have = 0;
    frame = '0;
    if (rx_rst || tx_rst && plant != "no_retrain" || core_rst || powered && !rst_n)
      link.relock_request = 1;
    if (link.can_take() && replies.size() > 0) begin
      for (int s = 0; s < 22 && replies.size() > 0; s++)
        frame[927 - 40*s -: 40] = replies.pop_front();
      have = 1;
    end
    link.send(have, frame);
  end

  always @(posedge rx_word_clk) begin
    logic [959:0] frame;
    logic [127:0] slot;
    real end_ps;
    bit got;
    link.receive(got, frame, end_ps);
    clear_acknowledged();
    if (exchange_due && link.tx_retrains > retrains_at_reset && link.tx_frames && link.rx_frames
        && link.accepted + link.idles_in != headers_seen)
      exchange();
    headers_seen = link.accepted + link.idles_in;
    if (got)
      for (int s = 0; s < SLOTS; s++) begin
        slot = request_slot(frame, VARIANT, s);
        if (slot[117:116] == 0)
          continue;
        in_map[slot[127:118]] = 1;
        held_reply[slot[127:118]] = '0;
        if (!exchange_due)
          look_up(slot[127:118], slot[117:116], VARIANT == 1 ? slot[103:0] : {44'd0, slot[107:48]});
      end
  end

  // table

  logic [287:0] buckets [16*512];
  logic [31:0]  registers [128];
  logic [7:0]   command_sequence;
  bit           busy;
  logic [3:0]   command_op;
  event         command_start;

  initial begin
    string folder;
    if ($value$plusargs("table=%s", folder))
      for (int b = 0; b < 16; b++)
        $readmemh($sformatf("%s/bank%02d.hex", folder, b), buckets, b * 512, b * 512 + 511);
  end

  function automatic logic [WAY_W-1:0] way_of(input logic [287:0] bucket, input int w);
    return bucket[WAY_W*w +: WAY_W];
  endfunction

  function automatic bit way_valid(input logic [WAY_W-1:0] way);
    return way[WAY_W-1];
  endfunction

  function automatic logic [103:0] way_key(input logic [WAY_W-1:0] way);
    return 104'(way[KEY_W-1:0]);
  endfunction

  function automatic logic [WAY_W-1:0] new_way(input logic [103:0] key);
    logic [WAY_W-1:0] way;
    way = '0;
    way[WAY_W-1] = 1;
    way[KEY_W-1:0] = key[KEY_W-1:0];
    way[KEY_W] = ^{1'b1, key[KEY_W-1:0]};
    return way;
  endfunction

  // bucket index, matching way (or -1) and parity state of a key
  task automatic find(input logic [103:0] key, output int index, output int match, output bit bad);
    logic [31:0] hash;
    logic [WAY_W-1:0] way;
    hash = key_hash(key, VARIANT);
    index = int'(hash[3:0]) * 512 + int'(hash[12:4]);
    match = -1;
    bad = 0;
    for (int w = 0; w < WAYS; w++) begin
      way = way_of(buckets[index], w);
      if (^{way[WAY_W-1], way[KEY_W:0]})
        bad = 1;
      else if (way_valid(way) && way_key(way) == key && match < 0)
        match = w;
    end
  endtask

  function automatic logic [14:0] slot_of(input int index, input int w);
    return VARIANT == 1 ? 15'(index * 2 + w) : 15'(index * 4 + w);
  endfunction

  // sram controller: one access per SRAM per cycle, reads alternate between A and B

  localparam logic [1:0] NONE  = 2'd0;
  localparam logic [1:0] READ  = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;

  logic        sram_clk;
  logic [92:0] pending_a [$];
  logic [92:0] pending_b [$];
  int          next_reader;
  int          writes_done;
  logic [27:0] results [32768];

  initial begin
    sram_clk = 0;
    forever #(SRAM_PERIOD_PS / 2.0) sram_clk = ~sram_clk;
  end
  assign sa_clk = sram_clk;
  assign sb_clk = sram_clk;

  logic        drive [2];
  logic [35:0] drive_value [2];
  assign sa_dq = drive[0] ? drive_value[0] : 'z;
  assign sb_dq = drive[1] ? drive_value[1] : 'z;

  initial begin
    {sa_ce_n, sa_we_n, sa_adv_ld_n, sb_ce_n, sb_we_n, sb_adv_ld_n} = '1;
    sa_addr = '0;
    sb_addr = '0;
    drive[0] = 0;
    drive[1] = 0;
  end

  task automatic access(input int sram, input logic [1:0] kind, input logic [14:0] slot,
                        input logic [35:0] data, input logic [39:0] reply);
    if (sram == 0)
      pending_a.push_back({kind, slot, data, reply});
    else
      pending_b.push_back({kind, slot, data, reply});
  endtask

  // address and control change at the falling edge, half a cycle from the sampling edge,
  // write data is driven from 1.5 ns before to 1 ns after its edge and a read is captured
  // 5.5 ns after its edge. The pipeline holds the access of the edge two cycles back.
  logic [92:0] pipeline [2][3];

  // a write waits a cycle behind a read, as the design's port does
  task automatic next_access(input int sram, input logic [1:0] last, output logic [92:0] next);
    next = '0;
    if (sram == 0 && pending_a.size() > 0 && !(pending_a[0][92:91] == WRITE && last == READ))
      next = pending_a.pop_front();
    if (sram == 1 && pending_b.size() > 0 && !(pending_b[0][92:91] == WRITE && last == READ))
      next = pending_b.pop_front();
  endtask

  always @(negedge sram_clk) begin
    logic [92:0] next;
    for (int sram = 0; sram < 2; sram++) begin
      next_access(sram, pipeline[sram][0][92:91], next);
      if (next[92:91] == READ)
        counts[24 + sram]++;
      if (next[92:91] == WRITE)
        counts[26]++;
      pipeline[sram][2] = pipeline[sram][1];
      pipeline[sram][1] = pipeline[sram][0];
      pipeline[sram][0] = next;
    end
    {sa_ce_n, sa_we_n, sa_adv_ld_n, sa_addr} = control(pipeline[0][0]);
    {sb_ce_n, sb_we_n, sb_adv_ld_n, sb_addr} = control(pipeline[1][0]);
    #(SRAM_PERIOD_PS / 2.0 - 1500.0);
    for (int sram = 0; sram < 2; sram++)
      if (pipeline[sram][2][92:91] == WRITE) begin
        drive_value[sram] = pipeline[sram][2][75:40];
        drive[sram] = 1;
      end
    #(2500.0);
    for (int sram = 0; sram < 2; sram++)
      if (drive[sram]) begin
        drive[sram] = 0;
        writes_done++;
      end
  end

  always @(posedge sram_clk) begin
    logic [92:0] item [2];
    item[0] = pipeline[0][2];
    item[1] = pipeline[1][2];
    #(5500.0);
    if (item[0][92:91] == READ)
      answer({item[0][39:28], sa_dq[27:0]});
    if (item[1][92:91] == READ)
      answer({item[1][39:28], sb_dq[27:0]});
  end

  // planted fault: an address bit that changes just after the sampling edge
  always @(posedge sram_clk)
    if (plant == "sram_hold" && !sa_ce_n) begin
      #200;
      sa_addr[0] = ~sa_addr[0];
    end

  function automatic logic [20:0] control(input logic [92:0] item);
    return {item[92:91] == NONE, item[92:91] != WRITE, 1'b0, 3'b000, item[90:76]};
  endfunction

  task automatic look_up(input logic [9:0] tag, input logic [1:0] opcode, input logic [103:0] key);
    int index;
    int match;
    bit bad;
    find(key, index, match, bad);
    if (opcode != 2'b01 || bad)
      answer({tag, 2'b11, 28'd0});
    else if (match < 0)
      answer({tag, 2'b01, 28'd0});
    else begin
      if (next_reader == 0 ? sram_a_rst : sram_b_rst)
        next_reader = 1 - next_reader;
      access(next_reader, READ, slot_of(index, match), '0, {tag, 2'b10, 28'd0});
      next_reader = 1 - next_reader;
    end
  endtask

  // queued reads of an SRAM in reset return with an error, started ones finish
  always @(posedge sram_a_rst or posedge sram_b_rst) begin
    logic [92:0] item;
    while (sram_a_rst && pending_a.size() > 0 || sram_b_rst && pending_b.size() > 0) begin
      if (sram_a_rst && pending_a.size() > 0)
        item = pending_a.pop_front();
      else
        item = pending_b.pop_front();
      if (item[92:91] == READ)
        answer({item[39:30], 2'b11, 28'd0});
    end
    if (plant == "mirror_write")
      access(1, WRITE, 15'd1234, 36'hF_FFFF_FFFF, '0);
  end

  // register port: mode 0, MISO changes on the rising edge after the host's sample

  logic [47:0] shift_in;
  logic [47:0] shift_out;
  int          bit_count;
  logic [31:0] read_data;
  bit          taken;
  initial read_data = 0;

  // a transfer is taken only if the register port was out of reset all through it
  bit reset_in_transfer;

  // the ready bit shows while CS# is high, as the device's does
  initial spi_miso = 0;

  always @(posedge mgmt_rst) begin
    reset_in_transfer = 1;
    taken = plant == "regs_ready" ? taken : 0;
    if (spi_cs_n)
      spi_miso = taken;
  end

  always @(negedge spi_cs_n) begin
    reset_in_transfer = mgmt_rst;
    bit_count = 0;
    shift_out = {taken, busy, 5'd0, plant == "miso", command_sequence, read_data};
    spi_miso = shift_out[47];
  end

  always @(posedge spi_sclk)
    if (!spi_cs_n) begin
      shift_in = {shift_in[46:0], spi_mosi};
      bit_count++;
      if (bit_count < 48)
        spi_miso = shift_out[47 - bit_count];
    end

  always @(posedge spi_cs_n) begin
    taken = bit_count == 48 && !reset_in_transfer && !mgmt_rst;
    if (taken && shift_in[47])
      write_register(shift_in[46:40], shift_in[31:0]);
    else if (taken && shift_in[46:40] == 7'h01)
      read_data = {27'd0, status[3], status[3], status[2:0]};
    else if (taken)
      read_data = registers[shift_in[46:40]];
    spi_miso = taken;
  end

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    if (address == 7'h1F) begin
      counts[16] = link.accepted;
      counts[17] = link.bad_crc;
      for (int c = 0; c < 27; c++)
        registers[7'h20 + 7'(c)] = counts[c];
    end
    if (address >= 7'h04 && address <= 7'h09)
      registers[address] = data;
    if (address == 7'h02)
      fork
        request_reset(data[4:0]);
      join_none
    if (address == 7'h0A && !busy) begin
      busy = 1;
      registers[7'h0B] = {1'b1, 15'd0, command_sequence, 8'd0};
      command_op = data[3:0];
      -> command_start;
    end
  endtask

  task automatic respond(input logic [3:0] code, input bit valid, input int index, input int w,
                         input logic [103:0] key, input logic [27:0] result);
    registers[7'h0C] = {17'd0, slot_of(index, w)};
    {registers[7'h10][7:0], registers[7'h0F], registers[7'h0E], registers[7'h0D]} = key;
    registers[7'h10][31:8] = '0;
    registers[7'h11] = {4'd0, result};
    registers[7'h0B][4:0] = {valid, code};
  endtask

  always @(command_start)
    run_command(command_op);

  task automatic run_command(input logic [3:0] op);
    logic [103:0] key;
    logic [27:0] result;
    logic [14:0] slot;
    int index;
    int match;
    int w;
    bit bad;
    key = {registers[7][7:0], registers[6], registers[5], registers[4]};
    result = registers[8][27:0];
    slot = registers[9][14:0];
    #2000000;
    find(key, index, match, bad);
    respond(4, 0, 0, 0, '0, '0);
    case (op)
      1: begin
        w = match;
        for (int v = 0; v < WAYS && w < 0; v++)
          if (!way_valid(way_of(buckets[index], v)))
            w = v;
        if (w < 0) begin
          respond(1, 0, index, 0, key, result);
          counts[7]++;
        end else begin
          counts[6]++;
          buckets[index][WAY_W*w +: WAY_W] = new_way(key);
          results[slot_of(index, w)] = result;
          writes_done = 0;
          access(0, WRITE, slot_of(index, w), {8'hFF, result}, '0);
          access(1, WRITE, slot_of(index, w), {8'hFF, result}, '0);
          wait (writes_done == 2);
          respond(0, 1, index, w, key, result);
        end
      end
      2: begin
        if (match < 0)
          respond(2, 0, index, 0, key, '0);
        else begin
          buckets[index][WAY_W*match +: WAY_W] = '0;
          respond(0, 0, index, match, key, '0);
          counts[8]++;
        end
      end
      3: begin
        if (match < 0)
          respond(2, 0, index, 0, key, '0);
        else
          respond(0, 1, index, match, key, results[slot_of(index, match)]);
      end
      4: begin
        index = int'(slot) / WAYS;
        w = int'(slot) % WAYS;
        respond(0, way_valid(way_of(buckets[index], w)), index, w, way_key(way_of(buckets[index], w)),
                results[slot]);
      end
      5: begin
        for (int i = 0; i < 16 * 512; i++)
          buckets[i] = '0;
        respond(0, 0, 0, 0, '0, '0);
      end
      default: ;
    endcase
    command_sequence++;
    registers[7'h0B][31] = 0;
    registers[7'h0B][15:8] = command_sequence;
    busy = 0;
  endtask

  initial begin
    string folder;
    int fd;
    string line;
    logic [35:0] word;
    for (int r = 0; r < 128; r++)
      registers[r] = '0;
    registers[0] = 32'h4C45_0000 + VARIANT;
    command_sequence = 0;
    taken = 1;
    if ($value$plusargs("scenario=%s", folder)) begin
      fd = $fopen({folder, "/sram.hex"}, "r");
      for (int a = 0; a < 32768 && fd != 0 && $fgets(line, fd) != 0; a++)
        if ($sscanf(line, "%h", word) == 1)
          results[a] = word[27:0];
    end
  end

endmodule

