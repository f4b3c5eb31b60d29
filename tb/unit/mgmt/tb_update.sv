`timescale 1ns / 1ps

module tb_update #(
  parameter int VARIANT = 0
);

  import le_pkg::*;

  localparam int WAY_W = way_width(VARIANT);
  localparam int KEY_W = key_width(VARIANT);
  localparam int WAYS  = ways(VARIANT);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.667 clk = !clk;

  // dut
  logic               cmd_valid = 1'b0;
  host_cmd_t          cmd = '0;
  logic               cmd_done;
  host_rsp_t          rsp;
  logic               tok_valid;
  logic [3:0]         tok_bank;
  qmeta_t             tok_meta;
  logic               tok_ready = 1'b0;
  logic               upd_clear;
  logic [1:0]         upd_way;
  logic [WAY_W-1:0]   upd_way_word;
  logic               upd_sram_write;
  logic [35:0]        upd_sram_word;
  logic               tok_done = 1'b0;
  logic               tok_beat_valid = 1'b0;
  logic [35:0]        tok_beat = '0;
  logic               probe_valid;
  logic [14:0]        probe_slot;
  logic               probe_ready = 1'b0;
  logic               probe_done = 1'b0;
  sram_ret_t          probe_ret = '0;
  logic [1:0]         write_done = '0;
  logic               hold_grants;
  logic [1:0]         unacked;
  logic               write_ahead;
  logic               replay_valid;
  logic [14:0]        replay_slot;
  logic               replay_ready = 1'b0;
  logic               busy;
  logic [2:0]         events;

  le_update #(.VARIANT(VARIANT)) dut (.*);

  `include "tb_check.svh"

  // bank, queue and sram stand-in
  logic [287:0] buckets [16*512];
  logic [35:0]  sram [2][32768];

  int           token_wait = 0;
  int           token_fetch = 0;
  logic [1:0]   token_kind;
  logic [12:0]  token_place;
  logic         token_sram;
  logic [14:0]  token_slot;
  logic [WAY_W+39:0] token_update;
  logic [287:0] beat_words;
  int           beats_left = 0;
  int           beat_gap = 0;
  bit           beats_spaced;
  int           token_gaps;
  int           reads_spaced = 0;
  int           reads_back_to_back = 0;
  int           write_wait [2] = '{0, 0};
  logic [14:0]  write_slot [2];
  logic [35:0]  write_word [2];
  int           probe_wait = 0;
  int           probes = 0;
  logic [14:0]  probe_at;
  int           protocol_errors = 0;
  int           unstable_updates = 0;
  int           tokens = 0;
  int           probe_errors = 0;

  bit           cut_armed = 1'b0;
  bit           cut_done = 1'b0;
  bit           replay_owed = 1'b0;
  logic [14:0]  cut_slot;
  logic [35:0]  cut_word;
  int           grants_opened_early = 0;

  function automatic logic [14:0] slot_of(input logic [12:0] place, input logic [1:0] way);
    return VARIANT == VARIANT_FLOW ? {1'b0, place[3:0], place[12:4], way[0]} : {place[3:0], place[12:4], way};
  endfunction

  function automatic logic [287:0] write_way(input logic [287:0] bucket, input logic [1:0] way, input logic [WAY_W-1:0] word);
    bucket[WAY_W*way +: WAY_W] = word;
    return bucket;
  endfunction

  always @(posedge clk) begin
    tok_done    <= 1'b0;
    probe_done  <= 1'b0;
    write_done  <= 2'b00;
    tok_ready   <= $urandom_range(0, 2) != 0;
    probe_ready <= $urandom_range(0, 1) != 0;
    replay_ready <= $urandom_range(0, 3) == 0;

    // noise between beats, so a beat taken without its valid shows up in the answers
    tok_beat_valid <= 1'b0;
    tok_beat       <= 36'({$urandom, $urandom});

    if (rst) begin
      token_wait = 0;
      beats_left = 0;
      probe_wait = 0;
      write_wait = '{0, 0};
    end else begin
      // no token request while a read bucket is still arriving
      if (tok_valid && beats_left != 0)
        protocol_errors++;

      // tokens, one at a time
      if (tok_valid && tok_ready) begin
        if (token_wait != 0)
          protocol_errors++;
        tokens++;
        token_kind   = tok_meta.kind;
        token_place  = {tok_meta.bucket, tok_bank};
        token_wait   = $urandom_range(3, 10);
        token_fetch  = $urandom_range(1, token_wait - 1);
        token_update = {upd_clear, upd_way, upd_way_word, upd_sram_write, upd_sram_word};
        token_slot   = slot_of(token_place, upd_way);
      end else if (token_wait != 0) begin
        if (token_kind == Q_WRITE && token_update != {upd_clear, upd_way, upd_way_word, upd_sram_write, upd_sram_word})
          unstable_updates++;
        token_wait--;
        if (token_wait == token_fetch) begin
          if (token_kind == Q_READ) begin
            beat_words   = le_core_pkg::interleave(buckets[token_place], WAYS, 1'b1);
            beats_left   = 8;
            beat_gap     = 0;
            beats_spaced = $urandom_range(0, 1) != 0;
            token_gaps   = 0;
          end else if (upd_clear) begin
            buckets[token_place] = '0;
          end else begin
            buckets[token_place] = write_way(buckets[token_place], upd_way, upd_way_word);
            if (upd_sram_write && cut_armed) begin
              cut_armed = 1'b0;
              cut_done  = 1'b1;
              cut_slot  = token_slot;
              cut_word  = upd_sram_word;
            end else if (upd_sram_write) begin
              for (int s = 0; s < 2; s++) begin
                write_wait[s] = $urandom_range(2, 12);
                write_slot[s] = token_slot;
                write_word[s] = upd_sram_word;
              end
            end
          end
        end
        if (token_wait == 0)
          tok_done <= 1'b1;
      end

      // read beats, lowest ebr first, some tokens with idle cycles between beats
      if (beats_left != 0) begin
        if (beat_gap != 0) begin
          beat_gap--;
        end else begin
          tok_beat_valid <= 1'b1;
          tok_beat       <= beat_words[36*(8-beats_left) +: 36];
          beats_left--;
          beat_gap   = beats_spaced && beats_left != 0 ? $urandom_range(0, 3) : 0;
          token_gaps += beat_gap;
          if (beats_left == 0 && token_gaps != 0)
            reads_spaced++;
          else if (beats_left == 0)
            reads_back_to_back++;
        end
      end

      // replayed write
      if (replay_valid && replay_ready) begin
        for (int s = 0; s < 2; s++) begin
          if (write_wait[s] != 0)
            protocol_errors++;
          write_wait[s] = $urandom_range(2, 12);
          write_slot[s] = replay_slot;
          write_word[s] = upd_sram_word;
        end
      end

      // sram writes
      for (int s = 0; s < 2; s++)
        if (write_wait[s] != 0) begin
          write_wait[s]--;
          if (write_wait[s] == 0) begin
            sram[s][write_slot[s]] = write_word[s];
            write_done[s] <= 1'b1;
          end
        end

      // probes, every fifth one aborted as by an sram reset
      if (probe_valid && probe_ready) begin
        if (probe_wait != 0)
          protocol_errors++;
        probe_wait = $urandom_range(3, 12);
        probe_at   = probe_slot;
      end else if (probe_wait != 0) begin
        probe_wait--;
        if (probe_wait == 0) begin
          probes++;
          probe_ret       <= '0;
          probe_ret.kind  <= SR_PROBE;
          probe_ret.slot  <= probe_at;
          probe_ret.data  <= sram[probes % 2][probe_at];
          probe_ret.error <= probes % 5 == 0;
          if (probes % 5 == 0) begin
            probe_errors++;
            probe_ret.data <= ~sram[probes % 2][probe_at];
          end
          probe_done <= 1'b1;
        end
      end

      // no grant may open before the replay has reached both srams
      if (replay_owed && !hold_grants) begin
        if (sram[0][cut_slot] !== cut_word || sram[1][cut_slot] !== cut_word)
          grants_opened_early++;
        replay_owed = 1'b0;
      end
    end
  end

  // commands
  int          fd;
  string       kind;
  logic [3:0]  op;
  logic [103:0] key;
  logic [27:0] result;
  logic [14:0] slot;
  host_rsp_t   expected;
  logic [3:0]  code;
  logic        valid;
  logic [14:0] answer_slot;
  logic [103:0] answer_key;
  logic [27:0] answer_result;
  int          inserts = 0;
  int          rejected = 0;
  int          deletes = 0;
  int          inserts_seen = 0;
  int          rejected_seen = 0;
  int          deletes_seen = 0;
  int          commands = 0;
  int          lines = 0;
  logic [3:0]  bank;
  logic [8:0]  bucket_index;
  logic [287:0] bucket_value;
  logic [35:0] word_value;
  string       cases;

  always @(posedge clk)
    if (!rst) begin
      inserts_seen  += int'(events[0]);
      rejected_seen += int'(events[1]);
      deletes_seen  += int'(events[2]);
    end

  // one hex field of the current line, a missing or wider one stops the test
  function automatic logic [319:0] field(input int width);
    logic [319:0] value;
    int           count;
    // read before testing, since Verilator 5.046 tested the width of the old
    // value when both were in one condition
    count = $fscanf(fd, "%h", value);
    if (count != 1 || (value >> width) != 0)
      $fatal(1, "unparsed line %0d of %s", lines, cases);
    return value;
  endfunction

  task automatic issue(input logic [3:0] op_value, input logic [103:0] key_value, input logic [27:0] result_value,
                       input logic [14:0] slot_value);
    @(posedge clk);
    cmd       <= {op_value, key_value, result_value, slot_value};
    cmd_valid <= 1'b1;
    @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic finish(input host_rsp_t answer, input string what);
    int cycles;
    cycles = 0;
    while (!cmd_done && cycles < 400000) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2 && !busy)
        break;
    end
    check(cmd_done === 1'b1, {what, ": no cmd_done"});
    check(rsp === answer, $sformatf("%s: answer %0h_%0h_%0h_%0h_%0h, expected %0h_%0h_%0h_%0h_%0h", what,
                                   rsp.code, rsp.valid, rsp.slot, rsp.key, rsp.result,
                                   answer.code, answer.valid, answer.slot, answer.key, answer.result));
    @(posedge clk);
    #1 check(!busy, {what, ": idle after cmd_done"});
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      $fatal(1, "no +cases=<file>");
    fd = $fopen(cases, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", cases);

    for (int i = 0; i < 16 * 512; i++)
      buckets[i] = '0;
    for (int i = 0; i < 32768; i++) begin
      sram[0][i] = '0;
      sram[1][i] = '0;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    check(!busy && !hold_grants, "idle after the first reset");

    while ($fscanf(fd, "%s", kind) == 1) begin
      lines++;
      if (kind == "cmd") begin
        op            = 4'(field(4));
        key           = 104'(field(104));
        result        = 28'(field(28));
        slot          = 15'(field(15));
        code          = 4'(field(4));
        valid         = 1'(field(1));
        answer_slot   = 15'(field(15));
        answer_key    = 104'(field(104));
        answer_result = 28'(field(28));
        expected      = {code, valid, answer_slot, answer_key, answer_result};
        commands++;
        if (op == CMD_INSERT && code == RC_OK)   inserts++;
        if (op == CMD_INSERT && code == RC_FULL) rejected++;
        if (op == CMD_DELETE && code == RC_OK)   deletes++;
        issue(op, key, result, slot);
        finish(expected, $sformatf("line %0d op %0d", lines, op));
      end else if (kind == "flip") begin
        slot       = 15'(field(15));
        word_value = 36'(field(36));
        sram[0][slot] ^= word_value;
        sram[1][slot] ^= word_value;
      end else if (kind == "reset") begin
        key    = 104'(field(104));
        result = 28'(field(28));
        cut_armed = 1'b1;
        cut_done  = 1'b0;
        issue(CMD_INSERT, key, result, '0);
        for (int i = 0; i < 1000 && !cut_done; i++)
          @(posedge clk);
        check(cut_done, "insert reached its bucket write");
        repeat (2) @(posedge clk);
        rst <= 1'b1;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        #1 check(hold_grants, "grants held after a core reset with a write pending");
        check(replay_slot == cut_slot && upd_sram_word == cut_word, "replay names the cut write");
        replay_owed = 1'b1;
        for (int i = 0; i < 1000 && hold_grants; i++) begin
          @(posedge clk);
          check(!cmd_done, "no answer for the command cut by the reset");
        end
        repeat (2) @(posedge clk);
        check(!hold_grants && !replay_owed, "replay finished");
        check(!busy, "idle after the replay");
      end else if (kind == "bucket") begin
        bank         = 4'(field(4));
        bucket_index = 9'(field(9));
        bucket_value = 288'(field(288));
        check(buckets[{bucket_index, bank}] === bucket_value,
              $sformatf("bank %0d bucket %0d: %072h", bank, bucket_index, buckets[{bucket_index, bank}]));
      end else if (kind == "word") begin
        slot       = 15'(field(15));
        word_value = 36'(field(36));
        check(sram[0][slot] === word_value && sram[1][slot] === word_value,
              $sformatf("slot %04h: %09h %09h, expected %09h", slot, sram[0][slot], sram[1][slot], word_value));
      end else begin
        $fatal(1, "unknown line %0d: %s", lines, kind);
      end
    end
    $fclose(fd);

    check(commands > 30, $sformatf("%0d commands read", commands));
    check(protocol_errors == 0, $sformatf("%0d protocol errors", protocol_errors));
    check(unstable_updates == 0, $sformatf("%0d cycles of upd_* changing under a write token", unstable_updates));
    check(grants_opened_early == 0, "grants held until the replay was written");
    check(probe_errors > 0, "aborted probes were retried");
    check(reads_spaced > 0 && reads_back_to_back > 0,
          $sformatf("%0d read tokens with gaps between beats, %0d back to back", reads_spaced, reads_back_to_back));
    check(inserts_seen == inserts && rejected_seen == rejected && deletes_seen == deletes,
          $sformatf("events %0d %0d %0d, expected %0d %0d %0d", inserts_seen, rejected_seen, deletes_seen,
                    inserts, rejected, deletes));

    $display("tb_update: variant %0d, %0d commands, %0d tokens, %0d reads spaced, %0d back to back", VARIANT,
             commands, tokens, reads_spaced, reads_back_to_back);
    close("tb_update");
  end

  initial begin
    #(100ms);
    check(1'b0, "timed out");
    close("tb_update");
  end

endmodule
