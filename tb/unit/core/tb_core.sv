`timescale 1ns/1ps

module tb_core #(
  parameter int VARIANT = 0
);

  import le_pkg::*;

  localparam int KEY_W       = key_width(VARIANT);
  localparam int SLOT_W      = slot_width(VARIANT);
  localparam int SLOTS       = slots_per_frame(VARIANT);
  localparam int WAYS        = ways(VARIANT);
  localparam int WAY_BITS    = (WAYS == 4) ? 2 : 1;
  localparam int OUTSTANDING = 144;
  localparam string NAME     = (VARIANT == VARIANT_FLOW) ? "core_flow" : "core_l2";

  // clocks and resets
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic core_rst = 1'b1;
  logic sram_rst = 1'b1;

  always #6.667 core_clk = !core_clk;
  always #4.167 sram_clk = !sram_clk;

  // device
  logic                     rxq_valid = 1'b0;
  logic [191:0]             rxq_data = '0;
  logic                     rxq_first = 1'b0;
  logic [3:0]               rxq_epoch = '0;
  logic                     rxq_pop;
  logic [1:0]               txq_push;
  reply_t [1:0]             txq_reply;
  logic [3:0]               txq_epoch;
  logic [9:0]               txq_room = 10'd512;
  logic                     core_drained;
  logic [1:0][1:0]          sreq_push;
  sram_req_t [1:0][1:0]     sreq;
  logic [1:0][5:0]          sreq_room;
  logic [1:0]               sram_open = 2'b11;
  logic [1:0]               sret_valid;
  sram_ret_t [1:0]          sret;
  logic [1:0]               sret_pop;
  logic                     cmd_valid = 1'b0;
  host_cmd_t                cmd = '0;
  logic                     cmd_done;
  host_rsp_t                rsp;
  logic                     snap_req = 1'b0;
  logic                     snap_done;
  logic [CORE_INDEX_W-1:0]  count_index = '0;
  logic [31:0]              count_word;

  le_core #(.VARIANT(VARIANT)) dut (.*);

  int errors = 0;
  int checks_passed = 0;
  int checks_failed = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("%s error at %0t ns: %s", NAME, $time, text);
  endfunction

  // table as loaded
  string              folder;
  logic [27:0]        table_result [logic [KEY_W-1:0]];
  logic [14:0]        table_slot [logic [KEY_W-1:0]];
  bit                 slot_used [int];
  bit                 bad_bucket [int];
  int                 word_fault [int];
  logic [KEY_W-1:0]   present_keys [$];

  function automatic int bucket_of(logic [KEY_W-1:0] key);
    logic [31:0] hash;
    hash = le_hash_pkg::key_hash(VARIANT, 104'(key));
    return int'(hash[12:0]) >> 4 | int'(hash[3:0]) << 9;
  endfunction

  task automatic load_table();
    int file, count;
    logic [14:0] slot;
    logic [KEY_W-1:0] key;
    logic [27:0] result;
    string kind;
    int first, second;
    if (!$value$plusargs("table=%s", folder))
      $fatal(1, "%s: +table=<folder> is required", NAME);
    file = $fopen({folder, "/table.txt"}, "r");
    if (file == 0)
      $fatal(1, "%s: no table.txt in %s", NAME, folder);
    while ($fscanf(file, "%h %h %h\n", slot, key, result) == 3) begin
      table_result[key] = result;
      table_slot[key]   = slot;
      slot_used[int'(slot)] = 1;
      present_keys.push_back(key);
      if (bucket_of(key) != int'(slot >> WAY_BITS))
        fail($sformatf("key %h hashes to %h, table has it in slot %h", key, bucket_of(key), slot));
    end
    $fclose(file);
    file = $fopen({folder, "/faults.txt"}, "r");
    if (file == 0)
      $fatal(1, "%s: no faults.txt in %s", NAME, folder);
    while ($fscanf(file, "%s %h %h\n", kind, first, second) == 3)
      if (kind == "bucket")
        bad_bucket[first << 9 | second] = 1;
      else
        word_fault[first] = second;
    $fclose(file);
    count = present_keys.size();
    if (count < 100)
      $fatal(1, "%s: only %0d table entries", NAME, count);
    $display("%s: %0d entries, %0d bad buckets, %0d bad words", NAME, count, bad_bucket.size(), word_fault.size());
  endtask

  // expected outcome of a request
  int expect_lookups, expect_hits, expect_misses, expect_errors, expect_corrected, expect_uncorrectable;

  function automatic logic [29:0] outcome(logic [1:0] opcode, logic [KEY_W-1:0] key);
    if (opcode != OP_LOOKUP)
      return {ST_ERROR, 28'd0};
    if (bad_bucket.exists(bucket_of(key)))
      return {ST_ERROR, 28'd0};
    if (!table_result.exists(key))
      return {ST_MISS, 28'd0};
    if (word_fault.exists(int'(table_slot[key])) && word_fault[int'(table_slot[key])] == 3)
      return {ST_ERROR, 28'd0};
    return {ST_HIT, table_result[key]};
  endfunction

  function automatic void count_outcome(logic [1:0] opcode, logic [KEY_W-1:0] key, logic [1:0] status);
    if (opcode == OP_LOOKUP)
      expect_lookups++;
    case (status)
      ST_HIT:  expect_hits++;
      ST_MISS: expect_misses++;
      default: expect_errors++;
    endcase
    if (opcode == OP_LOOKUP && !bad_bucket.exists(bucket_of(key)) && table_slot.exists(key)
        && word_fault.exists(int'(table_slot[key])))
      if (word_fault[int'(table_slot[key])] == 3)
        expect_uncorrectable++;
      else
        expect_corrected++;
  endfunction

  // outstanding requests by tag
  bit            busy_tag [1024];
  logic [29:0]   want [1024];
  logic [3:0]    want_epoch [1024];
  int            free_tags [$];
  int            outstanding = 0;
  int            replies = 0;

  // receive queue
  typedef struct {
    logic [191:0] data;
    logic         first;
    logic [3:0]   epoch;
  } pair_t;

  pair_t pairs [$];
  bit    feed_gaps = 0;

  // the receive fifo shows nothing while the core is in reset
  always @(posedge core_clk) begin
    if (rxq_valid && rxq_pop)
      void'(pairs.pop_front());
    if (core_rst)
      rxq_valid <= 1'b0;
    else if (!(rxq_valid && !rxq_pop)) begin
      if (pairs.size() > 0 && (!feed_gaps || $urandom_range(3) != 0)) begin
        rxq_valid <= 1'b1;
        rxq_data  <= pairs[0].data;
        rxq_first <= pairs[0].first;
        rxq_epoch <= pairs[0].epoch;
      end else begin
        rxq_valid <= 1'b0;
      end
    end
  end

  logic [3:0] epoch = 4'd0;
  logic [7:0] sequence_number = 8'd0;

  // one frame of requests, sent once every non-empty slot has a tag
  task automatic send_frame(input logic [1:0] opcodes [SLOTS], input logic [KEY_W-1:0] keys [SLOTS]);
    logic [959:0] frame;
    frame = '0;
    frame[959:928] = {SYNC_DATA, sequence_number, 8'd0, 4'd0, epoch};
    sequence_number++;
    for (int s = 0; s < SLOTS; s++) begin
      logic [SLOT_W-1:0] slot;
      int tag;
      slot = '0;
      if (opcodes[s] != OP_EMPTY) begin
        while (outstanding >= OUTSTANDING || free_tags.size() == 0)
          @(posedge core_clk);
        tag = free_tags.pop_front();
        busy_tag[tag]   = 1;
        want[tag]       = outcome(opcodes[s], keys[s]);
        want_epoch[tag] = epoch;
        outstanding++;
        count_outcome(opcodes[s], keys[s], want[tag][29:28]);
        slot[SLOT_W-1 -: 10]  = 10'(tag);
        slot[SLOT_W-11 -: 2]  = opcodes[s];
        slot[KEY_W-1:0]       = keys[s];
      end
      frame[927 - SLOT_W*s -: SLOT_W] = slot;
    end
    while (pairs.size() > 10)
      @(posedge core_clk);
    for (int p = 0; p < 5; p++)
      pairs.push_back('{data: frame[959 - 192*p -: 192], first: p == 0, epoch: epoch});
  endtask

  // request mix in percent: present keys, absent keys, reserved opcodes, the rest empty slots
  task automatic send_frames(input int frames, input int present, input int absent, input int reserved);
    logic [1:0]        opcodes [SLOTS];
    logic [KEY_W-1:0]  keys [SLOTS];
    for (int f = 0; f < frames; f++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int pick;
        pick = $urandom_range(99);
        keys[s] = {$urandom, $urandom, $urandom, $urandom};
        if (pick < present) begin
          opcodes[s] = OP_LOOKUP;
          keys[s] = present_keys[$urandom_range(present_keys.size() - 1)];
        end else if (pick < present + absent) begin
          opcodes[s] = OP_LOOKUP;
        end else if (pick < present + absent + reserved) begin
          opcodes[s] = 2'($urandom_range(2, 3));
        end else begin
          opcodes[s] = OP_EMPTY;
        end
      end
      send_frame(opcodes, keys);
      if (f % 40 == 39)
        epoch++;
    end
  endtask

  // every key in a bucket with bad parity or with a bad result word
  task automatic lookup_faults();
    int looked;
    looked = 0;
    foreach (table_slot[key])
      if (bad_bucket.exists(bucket_of(key)) || word_fault.exists(int'(table_slot[key]))) begin
        lookup_keys(key, 2);
        looked++;
      end
    drain();
    if (looked < word_fault.size() + bad_bucket.size())
      fail($sformatf("only %0d keys reach the faults", looked));
  endtask

  // one key in every slot, then distinct buckets of one bank
  task automatic hot_traffic(input int frames);
    logic [1:0]        opcodes [SLOTS];
    logic [KEY_W-1:0]  keys [SLOTS];
    logic [KEY_W-1:0]  hot;
    logic [KEY_W-1:0]  same_bank [$];
    hot = present_keys[0];
    for (int s = 0; s < SLOTS; s++) begin
      opcodes[s] = OP_LOOKUP;
      keys[s]    = hot;
    end
    for (int f = 0; f < frames; f++)
      send_frame(opcodes, keys);
    foreach (present_keys[i])
      if (bucket_of(present_keys[i]) >> 9 == bucket_of(hot) >> 9 && !bad_bucket.exists(bucket_of(present_keys[i])))
        same_bank.push_back(present_keys[i]);
    for (int f = 0; f < frames; f++) begin
      for (int s = 0; s < SLOTS; s++)
        keys[s] = same_bank[$urandom_range(same_bank.size() - 1)];
      send_frame(opcodes, keys);
    end
    drain();
  endtask

  task automatic lookup_keys(input logic [KEY_W-1:0] key, input int copies);
    logic [1:0]        opcodes [SLOTS];
    logic [KEY_W-1:0]  keys [SLOTS];
    for (int s = 0; s < SLOTS; s++) begin
      opcodes[s] = (s < copies) ? OP_LOOKUP : OP_EMPTY;
      keys[s]    = key;
    end
    send_frame(opcodes, keys);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((outstanding > 0 || pairs.size() > 0) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (outstanding > 0)
      fail($sformatf("%0d requests without a reply", outstanding));
  endtask

  // transmit queue, with a capacity that a phase can shrink
  // the room shows a push two cycles later, the longest lag the merge must allow for
  int tx_capacity = 512;
  int tx_used = 0;
  int tx_drain = 1;
  logic [9:0] tx_room_next = 10'd512;

  always @(posedge core_clk) begin
    int used;
    used = tx_used;
    if (txq_push[1] && !txq_push[0])
      fail("txq_push bit 1 without bit 0");
    if (txq_push[0]) begin
      if (used >= tx_capacity)
        fail("reply pushed with no transmit room");
      used++;
    end
    if (used > 0 && $urandom_range(tx_drain - 1) == 0)
      used--;
    tx_used      <= used;
    tx_room_next <= 10'(tx_capacity - used);
    txq_room     <= tx_room_next;
    for (int i = 0; i < 2; i++)
      if (txq_push[i]) begin
        int tag;
        tag = int'(txq_reply[i].tag);
        replies++;
        if (!busy_tag[tag])
          fail($sformatf("reply for tag %0d, which is not outstanding", tag));
        else begin
          if (errors_allowed && txq_reply[i].status == ST_ERROR && txq_reply[i].result == '0)
            error_replies++;
          else if ({txq_reply[i].status, txq_reply[i].result} != want[tag])
            fail($sformatf("tag %0d: status %0d result %h, expected status %0d result %h", tag,
                           txq_reply[i].status, txq_reply[i].result, want[tag][29:28], want[tag][27:0]));
          if (txq_epoch != want_epoch[tag])
            fail($sformatf("tag %0d: epoch %0d, expected %0d", tag, txq_epoch, want_epoch[tag]));
          busy_tag[tag] = 0;
          free_tags.push_back(tag);
          outstanding--;
        end
      end
  end

  // sram models behind their request and return fifos
  // with abort_every set, every so many reads return with the error flag, as after an sram reset
  bit         sram_throttle = 0;
  bit         sram_stop = 0;
  bit         errors_allowed = 0;
  int         error_replies = 0;
  logic [1:0] aborting = '0;
  logic [1:0] request_busy;
  int         aborted_writes = 0;
  int abort_every = 0;
  int aborted = 0;
  int reads_seen = 0;

  function automatic void abort_read(int tag, logic [14:0] slot);
    aborted++;
    if (want[tag][29:28] == ST_HIT) begin
      expect_hits--;
      expect_errors++;
      if (word_fault.exists(int'(slot)))
        expect_corrected--;
    end else if (word_fault.exists(int'(slot))) begin
      expect_uncorrectable--;
    end
    want[tag] = {ST_ERROR, 28'd0};
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_sram
    localparam int REQ_W = 2 + 2 * $bits(sram_req_t);

    logic [35:0]       memory [32768];
    logic              request_full;
    logic [5:0]        request_room;
    logic              request_pop;
    logic [REQ_W-1:0]  request_word;
    logic              request_valid;
    logic              return_push = 1'b0;
    sram_ret_t         return_item;
    logic [6:0]        return_room;
    logic              second = 1'b0;
    logic              go = 1'b1;
    logic              take;
    logic [1:0]        entry_push;
    sram_req_t [1:0]   entry;

    initial begin
      string path;
      if ($value$plusargs("table=%s", path))
        $readmemh({path, "/sram.hex"}, memory);
    end

    le_async_fifo #(.WIDTH(REQ_W), .DEPTH_LOG2(5)) u_request (
      .wr_clk (core_clk), .wr_rst (core_rst), .wr_en (sreq_push[s][0]), .wr_data ({sreq_push[s], sreq[s]}),
      .wr_full (request_full), .wr_room (request_room),
      .rd_clk (sram_clk), .rd_rst (sram_rst), .rd_en (request_pop), .rd_data (request_word), .rd_valid (request_valid)
    );

    assign sreq_room[s]    = request_room;
    assign request_busy[s] = request_valid;
    assign {entry_push, entry} = request_word;
    assign take        = request_valid && go && return_room > 2;
    assign request_pop = take && (second || !entry_push[1]);

    always @(posedge core_clk) begin
      if (sreq_push[s][1] && !sreq_push[s][0])
        fail($sformatf("sram %0d: item 1 pushed without item 0", s));
      if (sreq_push[s][0] && request_full)
        fail($sformatf("sram %0d: pushed into a full request fifo", s));
    end

    always @(posedge sram_clk) begin
      return_push <= 1'b0;
      if (!request_valid)
        second <= 1'b0;
      go <= !sram_stop && (!sram_throttle || $urandom_range(2) == 0);
      if (take) begin
        sram_req_t request;
        sram_ret_t answer;
        request = entry[second];
        answer.kind  = request.kind;
        answer.slot  = request.slot;
        answer.tag   = request.tag;
        answer.epoch = request.epoch;
        answer.error = 1'b0;
        answer.data  = request.data;
        if (request.kind == SR_READ || request.kind == SR_PROBE)
          answer.data = memory[request.slot];
        if (request.kind == SR_READ)
          reads_seen++;
        if (request.kind == SR_READ && (aborting[s] || abort_every > 0 && reads_seen % abort_every == 0)) begin
          answer.error = 1'b1;
          abort_read(int'(request.tag), request.slot);
        end
        if (aborting[s] && request.kind != SR_READ)
          answer.error = 1'b1;
        if (aborting[s] && request.kind == SR_WRITE)
          aborted_writes++;
        if (request.kind == SR_WRITE && !aborting[s])
          memory[request.slot] = request.data;
        return_push <= 1'b1;
        return_item <= answer;
        second <= !second && entry_push[1];
      end
    end

    le_async_fifo #(.WIDTH($bits(sram_ret_t)), .DEPTH_LOG2(6)) u_return (
      .wr_clk (sram_clk), .wr_rst (sram_rst), .wr_en (return_push), .wr_data (return_item),
      .wr_full (), .wr_room (return_room),
      .rd_clk (core_clk), .rd_rst (core_rst), .rd_en (sret_pop[s]), .rd_data (sret[s]), .rd_valid (sret_valid[s])
    );
  end

  // host commands
  task automatic command(input logic [3:0] op, input logic [KEY_W-1:0] key, input logic [27:0] result,
                         input logic [14:0] slot, output host_rsp_t answer);
    int waited;
    @(posedge core_clk);
    cmd       <= '{op: op, key: 104'(key), result: result, slot: slot};
    cmd_valid <= 1'b1;
    @(posedge core_clk);
    cmd_valid <= 1'b0;
    waited = 0;
    while (!cmd_done && waited < 400000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!cmd_done)
      fail($sformatf("command %0d did not complete", op));
    answer = rsp;
  endtask

  function automatic int free_way(logic [KEY_W-1:0] key);
    for (int w = 0; w < WAYS; w++)
      if (!slot_used.exists(bucket_of(key) << WAY_BITS | w))
        return w;
    return -1;
  endfunction

  function automatic void check_response(string what, host_rsp_t answer, logic [3:0] code, logic valid,
                                         logic [14:0] slot, logic [27:0] result);
    if (answer.code != code || answer.valid != valid || (code == RC_OK && answer.slot != slot)
        || (code == RC_OK && valid && answer.result != result))
      fail($sformatf("%s: code %0d valid %0d slot %h result %h, expected code %0d valid %0d slot %h result %h",
                     what, answer.code, answer.valid, answer.slot, answer.result, code, valid, slot, result));
  endfunction

  int expect_inserts = 0, expect_rejected = 0, expect_deletes = 0;

  task automatic run_commands();
    logic [KEY_W-1:0] key, full_key;
    logic [27:0]      result;
    logic [14:0]      slot;
    host_rsp_t        answer;
    int               way;

    // a new key in a bucket with room, and a key whose bucket is full
    do begin
      key = KEY_W'({$urandom, $urandom, $urandom, $urandom});
      way = free_way(key);
    end while (way < 0 || bad_bucket.exists(bucket_of(key)) || table_result.exists(key));
    do
      full_key = KEY_W'({$urandom, $urandom, $urandom, $urandom});
    while (free_way(full_key) >= 0 || bad_bucket.exists(bucket_of(full_key)) || table_result.exists(full_key));
    slot   = 15'(bucket_of(key) << WAY_BITS | way);
    result = 28'($urandom);

    command(CMD_INSERT, key, result, '0, answer);
    check_response("insert", answer, RC_OK, 1'b1, slot, result);
    expect_inserts++;
    table_result[key] = result;
    table_slot[key]   = slot;
    slot_used[int'(slot)] = 1;
    lookup_keys(key, 3);
    drain();

    command(CMD_SEARCH, key, '0, '0, answer);
    check_response("search", answer, RC_OK, 1'b1, slot, result);

    result = 28'($urandom);
    command(CMD_INSERT, key, result, '0, answer);
    check_response("rewrite", answer, RC_OK, 1'b1, slot, result);
    expect_inserts++;
    table_result[key] = result;
    lookup_keys(key, 2);
    drain();

    command(CMD_READ_SLOT, '0, '0, slot, answer);
    check_response("read slot", answer, RC_OK, 1'b1, slot, result);
    if (answer.key[KEY_W-1:0] != key)
      fail($sformatf("read slot: key %h, expected %h", answer.key, key));

    command(CMD_DELETE, key, '0, '0, answer);
    check_response("delete", answer, RC_OK, 1'b0, slot, '0);
    expect_deletes++;
    table_result.delete(key);
    table_slot.delete(key);
    slot_used.delete(int'(slot));
    lookup_keys(key, 2);
    drain();

    command(CMD_SEARCH, key, '0, '0, answer);
    check_response("search after delete", answer, RC_NOT_FOUND, 1'b0, '0, '0);

    command(CMD_INSERT, full_key, 28'd5, '0, answer);
    check_response("insert into a full bucket", answer, RC_FULL, 1'b0, '0, '0);
    expect_rejected++;
    lookup_keys(full_key, 1);
    drain();
  endtask

  // a core reset in mid-traffic drops every request in the core, so their tags are
  // released once the merge can no longer push, and a frame waits for the first
  // cycle after the reset
  task automatic reset_in_traffic();
    send_frames(12, 55, 30, 5);
    repeat (12) @(posedge core_clk);
    core_rst <= 1'b1;
    repeat (2) @(posedge core_clk);
    pairs.delete();
    for (int t = 0; t < 1024; t++)
      if (busy_tag[t]) begin
        busy_tag[t] = 0;
        free_tags.push_back(t);
      end
    outstanding = 0;
    repeat (3) @(posedge core_clk);
    send_frames(1, 100, 0, 0);
    core_rst <= 1'b0;
    send_frames(40, 55, 30, 5);
    drain();
  endtask

  // a core reset between an insert's bucket write and its sram write: the held write is
  // replayed to both srams before any lookup is granted, so the key then hits its new result
  task automatic core_reset_mid_insert(input int delay);
    logic [KEY_W-1:0] key;
    logic [27:0]      result;
    logic [14:0]      slot;
    int               waited, differ;

    pick_new_key(key, slot);
    result = 28'($urandom);

    @(posedge core_clk);
    cmd       <= '{op: CMD_INSERT, key: 104'(key), result: result, slot: '0};
    cmd_valid <= 1'b1;
    @(posedge core_clk);
    cmd_valid <= 1'b0;
    waited = 0;
    while (!write_fetched() && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == 1000)
      fail("no write token fetched");
    repeat (delay) @(posedge core_clk);
    core_rst <= 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst <= 1'b0;
    waited = 0;
    while (dut.u_update.replaying && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (dut.u_update.replaying)
      fail("the held write was not replayed");

    settle_insert(key, slot, result, differ);
    if (differ > 0 || g_sram[0].memory[slot][27:0] != result)
      fail($sformatf("core reset %0d cycles after the write token's fetch: %0d words differ, slot %h holds %h",
                     delay, differ, slot, g_sram[0].memory[slot]));
  endtask

  // a new key of a bucket with room, away from the faults
  task automatic pick_new_key(output logic [KEY_W-1:0] key, output logic [14:0] slot);
    int way;
    do begin
      key = KEY_W'({$urandom, $urandom, $urandom, $urandom});
      way = free_way(key);
    end while (way < 0 || bad_bucket.exists(bucket_of(key)) || table_result.exists(key));
    slot = 15'(bucket_of(key) << WAY_BITS | way);
  endtask

  // the inserted key joins the table and is looked up, and the words the srams differ in are counted
  task automatic settle_insert(input logic [KEY_W-1:0] key, input logic [14:0] slot, input logic [27:0] result,
                               output int differ);
    table_result[key] = result;
    table_slot[key]   = slot;
    slot_used[int'(slot)] = 1;
    lookup_keys(key, 2);
    drain();
    differ = 0;
    for (int i = 0; i < 32768; i++)
      if (g_sram[0].memory[i] !== g_sram[1].memory[i])
        differ++;
  endtask

  function automatic bit write_fetched();
    for (int b = 0; b < 16; b++)
      if (dut.fetch[b] && dut.fetch_meta0[b].kind == Q_WRITE)
        return 1;
    return 0;
  endfunction

  // an sram reset as the port makes it: open falls, some cycles later every queued item
  // returns with the error flag until the reset ends and the queue is empty, then open rises
  task automatic sram_reset(input int s, input int hold, input int lead = 4, input int settle = 2);
    int quiet;
    sram_open[s] <= 1'b0;
    repeat (lead) @(posedge core_clk);
    aborting[s] = 1'b1;
    repeat (hold) @(posedge core_clk);
    quiet = 0;
    while (quiet < 3) begin
      @(posedge sram_clk);
      quiet = request_busy[s] ? 0 : quiet + 1;
    end
    aborting[s] = 1'b0;
    repeat (settle) @(posedge core_clk);
    sram_open[s] <= 1'b1;
  endtask

  // present keys, each twice in a row, so most fetches carry a pair
  task automatic send_paired_frames(input int frames);
    logic [1:0]        opcodes [SLOTS];
    logic [KEY_W-1:0]  keys [SLOTS];
    for (int f = 0; f < frames; f++) begin
      for (int s = 0; s < SLOTS; s++) begin
        opcodes[s] = OP_LOOKUP;
        keys[s]    = s % 2 == 1 ? keys[s - 1] : present_keys[$urandom_range(present_keys.size() - 1)];
      end
      send_frame(opcodes, keys);
    end
  endtask

  // an insert under lookups with an sram reset at a given offset from the command: every tag
  // is answered once, the key then hits its new result, and both srams hold the same words
  task automatic sram_reset_rounds(input int rounds);
    logic [KEY_W-1:0] key;
    logic [27:0]      result;
    logic [14:0]      slot;
    host_rsp_t        answer;
    int               differ;

    for (int round = 0; round < rounds; round++) begin
      pick_new_key(key, slot);
      result = 28'($urandom);

      errors_allowed = 1;
      sram_throttle  = round % 4 < 2;
      fork
        send_paired_frames(10);
        command(CMD_INSERT, key, result, '0, answer);
        if (round % 4 == 3) begin
          // a short reset just after the write token is handed over, so the sram can reopen
          // while the bank write is still on its way
          @(posedge core_clk iff (dut.tok_valid && dut.tok_ready && dut.tok_meta.kind == Q_WRITE));
          repeat (round / 4 % 4) @(posedge core_clk);
          sram_reset(round % 2, 0, 1);
        end else begin
          repeat (16 + round / 2) @(posedge core_clk);
          sram_reset(round % 2, 6 + round % 5 * 17);
        end
      join
      drain();
      errors_allowed = 0;
      sram_throttle  = 0;

      check_response("insert across an sram reset", answer, RC_OK, 1'b1, slot, result);
      settle_insert(key, slot, result, differ);
      if (differ > 0)
        fail($sformatf("round %0d: the srams differ in %0d words", round, differ));
    end
    $display("%s: %0d sram resets, %0d error replies, %0d aborted writes, %0d lookups answered at the route, %0d cycles open and owing",
             NAME, rounds, error_replies, aborted_writes, failed_at_route, reopened_owing);
    covered("an aborted write", aborted_writes);
  endtask

  // pairs granted just before a close
  // both srams stop until many banks hold paired heads, so most grants after the restart carry
  // four lookups, and the open sram has places for only two of a cycle granted before single
  localparam int CLOSE_OFFSETS = 10;

  int answered_after [CLOSE_OFFSETS];

  task automatic close_after_pairs(input int s, input int offset);
    int start_failed, waited;

    start_failed   = failed_at_route;
    errors_allowed = 1;
    sram_stop      = 1;
    fork
      send_paired_frames(2 * OUTSTANDING / SLOTS);
      begin
        waited = 0;
        while (outstanding < OUTSTANDING - SLOTS && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        repeat (20) @(posedge core_clk);
        sram_stop = 0;

        waited = 0;
        while ($countones(dut.fetch & dut.fetch_pair) < 2 && waited < 200) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited == 200)
          fail($sformatf("sram %0d, offset %0d: no two paired fetches in one cycle", s, offset));
        repeat (offset) @(posedge core_clk);
        sram_reset(s, 20);
      end
    join
    drain();
    errors_allowed = 0;

    answered_after[offset] += failed_at_route - start_failed;
    if (failed_at_route == start_failed)
      fail($sformatf("sram %0d closed %0d cycles after two paired fetches: no lookup answered at the route",
                     s, offset));
  endtask

  task automatic close_sweep();
    string counts;
    for (int offset = 0; offset < CLOSE_OFFSETS; offset++)
      for (int s = 0; s < 2; s++)
        close_after_pairs(s, offset);
    counts = "";
    foreach (answered_after[offset])
      counts = {counts, $sformatf(" %0d", answered_after[offset])};
    $display("%s: lookups answered at the route by close offset:%s", NAME, counts);
    covered("a lookup answered at the route", failed_at_route);
  endtask

  // an insert alone, with one sram closed a cycle after the write token is handed over and
  // reopened as soon as its queue is empty, which is before the bank write reaches the route
  task automatic reopen_before_write(input int s);
    logic [KEY_W-1:0] key;
    logic [27:0]      result;
    logic [14:0]      slot;
    host_rsp_t        answer;
    int               start_owing, differ;

    pick_new_key(key, slot);
    result      = 28'($urandom);
    start_owing = reopened_owing;

    errors_allowed = 1;
    fork
      command(CMD_INSERT, key, result, '0, answer);
      begin
        @(posedge core_clk iff (dut.tok_valid && dut.tok_ready && dut.tok_meta.kind == Q_WRITE));
        @(posedge core_clk);
        sram_reset(s, 0, 0, 0);
      end
    join
    drain();
    errors_allowed = 0;

    check_response("insert across a short sram reset", answer, RC_OK, 1'b1, slot, result);
    settle_insert(key, slot, result, differ);
    if (differ > 0)
      fail($sformatf("sram %0d reopened before the write: the srams differ in %0d words", s, differ));
    if (reopened_owing == start_owing)
      fail($sformatf("sram %0d reopened before the write, but never open while owing it", s));
  endtask

  task automatic reopen_sweep();
    int start_owing;
    start_owing = reopened_owing;
    for (int round = 0; round < 4; round++)
      reopen_before_write(round % 2);
    $display("%s: %0d cycles open and owing after 4 short resets before the write", NAME,
             reopened_owing - start_owing);
    covered("an sram open while it owes the write", reopened_owing);
  endtask

  // with sram b held in reset the picker grants one fetch a cycle and only sram a's room counts
  task automatic rate_with_one_sram();
    errors_allowed = 1;
    fork
      sram_reset(1, 5000);
      begin
        repeat (40) @(posedge core_clk);
        measure_rate(200);
      end
    join
    drain();
    errors_allowed = 0;
    if (rate < 0.9)
      fail($sformatf("rate %0.3f per cycle with one sram is below 0.9", rate));
  endtask

  int failed_at_route = 0;
  int reopened_owing = 0;

  always @(posedge core_clk)
    if (!core_rst && |(dut.u_route.open_seen & dut.u_route.owes & ~dut.u_route.replay_own))
      reopened_owing++;

  always @(posedge core_clk)
    if (!core_rst && dut.failed_pop)
      failed_at_route++;

  // after a clear every lookup misses, bad buckets included
  task automatic clear_table();
    host_rsp_t answer;
    command(CMD_CLEAR, '0, '0, '0, answer);
    if (answer.code != RC_OK)
      fail($sformatf("clear: code %0d", answer.code));
    table_result.delete();
    table_slot.delete();
    bad_bucket.delete();
    send_frames(20, 100, 0, 0);
    drain();
  endtask

  // counters
  task automatic check_counters();
    int got [CORE_COUNTERS];
    int want_counts [CORE_COUNTERS];
    string names [CORE_COUNTERS] = '{"lookups", "hits", "misses", "errors", "corrected", "uncorrectable",
                                     "inserts", "rejected", "deletes", "stall cycles"};
    @(posedge core_clk);
    snap_req <= 1'b1;
    @(posedge core_clk);
    snap_req <= 1'b0;
    while (!snap_done)
      @(posedge core_clk);
    @(posedge core_clk);
    want_counts = '{expect_lookups, expect_hits, expect_misses, expect_errors, expect_corrected,
                    expect_uncorrectable, expect_inserts, expect_rejected, expect_deletes, -1};
    for (int i = 0; i < CORE_COUNTERS; i++) begin
      count_index <= CORE_INDEX_W'(i);
      @(posedge core_clk);
      got[i] = int'(count_word);
      if (want_counts[i] >= 0 && got[i] != want_counts[i])
        fail($sformatf("counter %s is %0d, expected %0d", names[i], got[i], want_counts[i]));
    end
    $display("%s: cycles with grants held %0d, returns held %0d, lanes stalled %0d, paired fetches %0d",
             NAME, allow_low, returns_held, stalled, pairs_fetched);
    $display("%s: counters lookups %0d hits %0d misses %0d errors %0d corrected %0d uncorrectable %0d stall cycles %0d",
             NAME, got[0], got[1], got[2], got[3], got[4], got[5], got[9]);
  endtask

  task automatic phase(string what, int start_errors);
    if (errors == start_errors) begin
      checks_passed++;
      $display("%s: %s passed", NAME, what);
    end else begin
      checks_failed++;
      $display("%s: %s FAILED", NAME, what);
    end
  endtask

  // rate with present keys only and no throttling
  real rate;

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // coverage of the back-pressure paths
  int allow_low = 0, returns_held = 0, pairs_fetched = 0, stalled = 0;

  always @(posedge core_clk)
    if (!core_rst) begin
      allow_low     <= allow_low + int'(!dut.allow);
      returns_held  <= returns_held + int'(|(sret_valid & ~sret_pop));
      pairs_fetched <= pairs_fetched + $countones(dut.fetch_pair);
      stalled       <= stalled + int'(dut.stall && |dut.enq_valid);
    end

  function automatic void covered(string what, int count);
    if (count == 0)
      fail($sformatf("%s never happened", what));
  endfunction

  task automatic measure_rate(int frames);
    longint start_cycle;
    int start_replies;
    start_cycle = cycle;
    start_replies = replies;
    send_frames(frames, 100, 0, 0);
    drain();
    rate = real'(replies - start_replies) / real'(cycle - start_cycle);
    $display("%s: %0d replies in %0d core cycles, %0.3f per cycle (%0.1f M/s at 75 MHz)", NAME,
             replies - start_replies, cycle - start_cycle, rate, rate * 75.0);
  endtask

  initial begin
    int start_errors;
    real need;
    for (int t = 0; t < 1024; t++)
      free_tags.push_back(t);
    load_table();
    repeat (10) @(posedge core_clk);
    core_rst <= 1'b0;
    sram_rst <= 1'b0;
    repeat (30) @(posedge core_clk);

    start_errors = errors;
    send_frames(200, 55, 30, 5);
    drain();
    phase("mixed lookups", start_errors);

    start_errors = errors;
    lookup_faults();
    phase("faulty buckets and result words", start_errors);

    start_errors = errors;
    feed_gaps     = 1;
    sram_throttle = 1;
    abort_every   = 23;
    tx_capacity   = 6;
    tx_drain      = 4;
    send_frames(120, 55, 30, 5);
    drain();
    feed_gaps     = 0;
    sram_throttle = 0;
    abort_every   = 0;
    covered("an aborted sram read", aborted);
    tx_capacity   = 512;
    tx_drain      = 1;
    covered("a grant hold for sram room", allow_low);
    covered("a return held for transmit room", returns_held);
    phase("lookups under back pressure", start_errors);

    start_errors = errors;
    hot_traffic(60);
    covered("a paired fetch", pairs_fetched);
    covered("a lane stall", stalled);
    phase("hot key and hot bank", start_errors);

    start_errors = errors;
    run_commands();
    phase("table commands", start_errors);

    start_errors = errors;
    need = (VARIANT == VARIANT_FLOW) ? 1.0 : 1.6;
    measure_rate(200);
    if (rate < need)
      fail($sformatf("rate %0.3f per cycle is below %0.1f", rate, need));
    phase("full rate", start_errors);

    start_errors = errors;
    check_counters();
    phase("counters", start_errors);

    start_errors = errors;
    sram_reset_rounds(64);
    close_sweep();
    reopen_sweep();
    rate_with_one_sram();
    phase("sram resets", start_errors);

    start_errors = errors;
    for (int delay = 0; delay < 12; delay++)
      core_reset_mid_insert(delay);
    reset_in_traffic();
    phase("core resets", start_errors);

    start_errors = errors;
    clear_table();
    phase("clear", start_errors);

    $display("%s: %0d passed, %0d failed", NAME, checks_passed, checks_failed);
    if (checks_failed > 0)
      $fatal(1, "%s: failed", NAME);
    $finish;
  end

  initial begin
    #50ms;
    $display("%s: time-out", NAME);
    $display("%s: %0d passed, %0d failed", NAME, checks_passed, checks_failed + 1);
    $fatal(1, "%s: time-out", NAME);
  end

endmodule
