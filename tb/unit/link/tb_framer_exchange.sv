`timescale 1ns/1ps

module tb_framer_exchange;

  import le_pkg::*;
  import le_link_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.167 clk = !clk;

  logic                          rx_locked = 1'b0;
  logic                          partner_locked = 1'b0;
  logic                          tx_locked;
  logic                          note_valid;
  note_t                         note;
  logic                          note_pop;
  logic [TX_WORD_W-1:0]          word;
  logic [3:0]                    epoch_gray;
  logic [TX_COUNTERS-1:0]        count;

  logic                          reply_valid;
  logic [2*REPLY_W+3:0]          reply_entry;
  logic                          reply_pop;

  le_link_tx_framer dut (
    .clk, .rst, .rx_locked, .partner_locked, .tx_locked,
    .note_valid, .note, .note_pop,
    .reply_valid, .reply_entry, .reply_pop,
    .word, .epoch_gray, .count
  );

  // reply and note queues
  // Both change on the falling edge, so the framer samples them settled.
  logic [2*REPLY_W+3:0] replies [$];
  note_t                notes [$];
  logic                 reply_taken = 1'b0;
  logic                 note_taken = 1'b0;

  assign reply_valid = replies.size() > 0;
  assign reply_entry = replies.size() > 0 ? replies[0] : '0;

  // a queue entry of one or two misses; a negative second tag leaves its slot empty
  function automatic logic [2*REPLY_W+3:0] miss_entry(input logic [3:0] epoch, input int first, input int second);
    reply_t one, two;
    one        = '0;
    two        = '0;
    one.tag    = 10'(first);
    one.status = ST_MISS;
    if (second >= 0) begin
      two.tag    = 10'(second);
      two.status = ST_MISS;
    end
    return {epoch, two, one};
  endfunction
  // with +stress a note waits in the queue for the crossing's latency before it shows
  int note_due [$];
  int now = 0;

  always @(posedge clk)
    now <= now + 1;

  assign note_valid  = notes.size() > 0 && (note_due.size() == 0 || note_due[0] <= now);
  assign note        = notes.size() > 0 ? notes[0] : '0;

  always @(posedge clk) begin
    reply_taken <= reply_pop;
    note_taken  <= note_pop;
  end

  always @(negedge clk) begin
    if (reply_taken && replies.size() > 0)
      void'(replies.pop_front());
    if (note_taken) begin
      void'(notes.pop_front());
      if (note_due.size() > 0)
        void'(note_due.pop_front());
    end
  end

  task automatic send_miss(input int tag, input logic [3:0] epoch);
    reply_t reply;
    reply        = '0;
    reply.tag    = 10'(tag);
    reply.status = ST_MISS;
    @(negedge clk);
    replies.push_back({epoch, REPLY_W'(0), reply});
  endtask

  task automatic send_tags(input logic [3:0] epoch, input int first);
    note_t entry;
    entry           = '0;
    entry.kind      = NOTE_TAGS;
    entry.epoch     = epoch;
    entry.tag_valid = 4'b1111;
    for (int t = 0; t < 4; t++)
      entry.tags[10*t +: 10] = 10'(first + t);
    @(negedge clk);
    notes.push_back(entry);
  endtask

  task automatic send_ack(input logic [3:0] epoch, input logic [7:0] seq = 8'hFF);
    note_t entry;
    entry       = '0;
    entry.kind  = NOTE_ACK;
    entry.epoch = epoch;
    entry.seq   = seq;
    @(negedge clk);
    notes.push_back(entry);
  endtask

  // exchange in its own epoch
  // The epoch of each note is kept from its take. When the wait for the exchange ends, the
  // last note taken must be of the epoch the framer is in.
  logic [3:0] taken_epoch;
  bit         due_before = 0;
  int         offset_now = -1;
  int         wrong = 0;
  int         retrain_in_window = 0;
  int         since_pop = 100;

  always @(posedge clk) begin
    if (note_pop) begin
      taken_epoch <= note.epoch;
      since_pop   <= 0;
    end else if (since_pop < 100)
      since_pop <= since_pop + 1;
    if (dut.retrain_start && since_pop <= 2)
      retrain_in_window++;
    due_before <= dut.exchange_due;
    if (due_before && !dut.exchange_due && taken_epoch != dut.epoch) begin
      wrong++;
      if (wrong <= 3 && offset_now >= 0)
        $display("lock lost %0d cycles after the queueing: exchange wait ended at epoch %0d by an acknowledgement of epoch %0d",
                 offset_now, dut.epoch, taken_epoch);
      else if (wrong <= 3)
        $display("cycle %0d: exchange wait ended at epoch %0d by an acknowledgement of epoch %0d",
                 cycle, dut.epoch, taken_epoch);
    end
  end

  // error replies placed in new frames, per tag, since the last exchange
  int placed [1024];
  int repeated = 0;

  always @(posedge clk) begin
    if (dut.exchange)
      foreach (placed[t])
        placed[t] = 0;
    for (int k = 0; k < 2; k++) begin
      reply_t slot;
      slot = k == 0 ? dut.slot_first : dut.slot_second;
      if (dut.filling && k < int'(dut.slots_taken) && slot.status == ST_ERROR) begin
        placed[slot.tag]++;
        if (placed[slot.tag] == 2) begin
          repeated++;
          if (repeated <= 3)
            $display("tag %0d placed twice with status error in the frames of epoch %0d", slot.tag, dut.epoch);
        end
      end
    end
  end

  task automatic wait_framing();
    int waited;
    waited = 0;
    while (!tx_locked && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!tx_locked)
      $fatal(1, "framer_exchange: framing did not start");
  endtask

  task automatic wait_exchange();
    int waited;
    waited = 0;
    while ((dut.exchange_due || !dut.map_ready) && waited < 2000) begin
      if (dut.exchange_due && notes.size() == 0 && tx_locked)
        send_ack(dut.epoch);
      @(posedge clk);
      waited++;
    end
    if (dut.exchange_due)
      $fatal(1, "framer_exchange: no exchange");
  endtask

  // replies placed in new frames, per tag, over the whole run
  int answers [1024];

  always @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      reply_t slot;
      slot = k == 0 ? dut.slot_first : dut.slot_second;
      if (dut.filling && k < int'(dut.slots_taken))
        answers[slot.tag]++;
    end

  // each of four tags from <first> must have been answered once; then everything is acknowledged
  int unanswered = 0;

  task automatic judge_four(input int first, input string where);
    repeat (300) @(posedge clk);
    for (int t = first; t < first + 4; t++)
      if (answers[t] != 1) begin
        unanswered++;
        if (unanswered <= 4)
          $display("%s: tag %0d answered %0d times", where, t, answers[t]);
      end
    send_ack(dut.epoch, dut.next_seq - 8'd1);
    repeat (100) @(posedge clk);
  endtask

  // a retrain, then the first acknowledgement of the new epoch, in a request frame with four
  // tags, with the lock lost again <offset> cycles after it is queued; the core answers the four
  // requests in the epoch of their frame, and each tag must be answered once

  task automatic round(input int offset);
    logic [3:0] epoch;
    int         first;
    offset_now = offset;
    first      = 512 + 4 * offset;
    rx_locked <= 1'b0;
    repeat (30) @(posedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    repeat (5) @(posedge clk);
    epoch = dut.epoch;
    send_ack(epoch);
    send_tags(epoch, first);
    repeat (offset) @(posedge clk);
    rx_locked <= 1'b0;
    repeat (30) @(posedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    wait_exchange();
    for (int t = 0; t < 4; t++)
      send_miss(first + t, epoch);
    judge_four(first, $sformatf("lock lost %0d cycles after the queueing", offset));
  endtask

  // with +treset, four tags are answered in a frame, and the host acknowledges the frame and
  // reuses the tags in one request frame; a transmit reset of three cycles starts <offset>
  // cycles after the acknowledgement is queued, and the map's own checks must see every tag
  // cleared once before it is set again
  int resets_met = 0;

  task automatic reset_at_note(input int offset, input int first);
    int waited;
    for (int t = 0; t < 4; t++)
      send_miss(first + t, dut.epoch);
    send_tags(dut.epoch, first);
    waited = 0;
    while ((replies.size() > 0 || dut.staged_fill[0] || !dut.at_start) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    repeat (25) @(posedge clk);

    send_ack(dut.epoch, dut.next_seq - 8'd1);
    send_tags(dut.epoch, first);
    repeat (offset) @(posedge clk);
    if (dut.note_q_valid || dut.ack_valid || dut.ack_held)
      resets_met++;
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    wait_framing();
    wait_exchange();
    if (dut.u_map.map_view[first +: 4] != 4'b1111)
      $fatal(1, "framer_exchange: tags %0d to %0d reused across a transmit reset at offset %0d are not set",
             first, first + 3, offset);
    repeat (20) @(posedge clk);
    send_ack(dut.epoch, dut.next_seq - 8'd1);
    wait_exchange();
    repeat (200) @(posedge clk);
  endtask

  task automatic resets_at_notes();
    for (int offset = 0; offset < 8; offset++)
      reset_at_note(offset, 8 * offset);
    $display("framer_exchange: %0d transmit resets met a note in the framer", resets_met);
    if (resets_met == 0)
      $fatal(1, "framer_exchange: no transmit reset met a note, so the case was not reached");
    $display("framer_exchange: passed");
    $finish;
  endtask

  // with +owed, 40 tags are set and owed at an exchange, and a retrain comes while their error
  // replies leave; after the next exchange each tag must be placed once
  task automatic owed_across_retrain();
    int waited;
    for (int first = 0; first < 40; first += 4)
      send_tags(dut.epoch, first);
    wait_exchange();
    rx_locked <= 1'b0;
    repeat (30) @(posedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    wait_exchange();
    waited = 0;
    while (placed[0] == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);

    rx_locked <= 1'b0;
    repeat (30) @(posedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    repeat (40) @(posedge clk);
    wait_exchange();
    repeat (600) @(posedge clk);

    $display("framer_exchange: %0d tags placed twice after a retrain during the error replies", repeated);
    if (placed.sum() == 0)
      $fatal(1, "framer_exchange: no error reply placed, so the case was not reached");
    if (repeated > 0)
      $fatal(1, "framer_exchange: FAILED");
    $display("framer_exchange: passed");
    $finish;
  endtask

  // with +repair, the frames each reply nak names are checked against the repairs that follow;
  // +repair=NAME runs one case alone
  localparam logic [1:0] FRAME_IDLE   = 2'd0;
  localparam logic [1:0] FRAME_NEW    = 2'd1;
  localparam logic [1:0] FRAME_RESEND = 2'd2;
  localparam logic [1:0] FRAME_REPAIR = 2'd3;

  // frame starts per number since the last mark
  // A repair must carry a number that is still unacknowledged in the cycle it starts. Its copy
  // is counted apart, and while the number is outstanding only the run's next repair may leave
  // before it.
  int started [256];
  int repaired [256];
  int copied [256];
  int repairs = 0;
  int copies = 0;
  int stale = 0;
  int uncopied = 0;
  bit         copy_owed = 0;
  logic [7:0] copy_owed_seq;
  int timeouts = 0;
  int early_timeouts = 0;
  int quiet = 0;

  // a nak does not restart the replay timer, so only a timeout within 512 cycles of the last
  // new acknowledgement is a fault
  always @(posedge clk) begin
    if (dut.timeout && quiet < REPLAY_TIMEOUT - 1)
      early_timeouts++;
    quiet = (dut.outstanding == 0 || dut.advance || dut.rewind) ? 0 : quiet + 1;
  end

  always @(posedge clk) begin
    if (dut.timeout)
      timeouts++;
    if (dut.framing && dut.at_start && dut.kind != FRAME_IDLE) begin
      started[dut.frame_seq]++;
      if (copy_owed && dut.kind != FRAME_REPAIR && 8'(copy_owed_seq - dut.base) < dut.outstanding) begin
        uncopied++;
        if (uncopied <= 4)
          $display("framer_repair: frame %0d leaves before the copy of the repair of %0d",
                   dut.frame_seq, copy_owed_seq);
      end
      if (dut.copy_starting && !(copy_owed && dut.frame_seq == copy_owed_seq)) begin
        uncopied++;
        $display("framer_repair: copy of frame %0d follows no repair of it", dut.frame_seq);
      end
      copy_owed = 0;
      if (dut.kind == FRAME_REPAIR && dut.copy_starting) begin
        copied[dut.frame_seq]++;
        copies++;
      end else if (dut.kind == FRAME_REPAIR) begin
        repaired[dut.frame_seq]++;
        repairs++;
        copy_owed     = 1;
        copy_owed_seq = dut.frame_seq;
      end
      if (dut.kind == FRAME_REPAIR) begin
        if (8'(dut.frame_seq - dut.base) >= dut.outstanding) begin
          stale++;
          if (stale <= 4)
            $display("framer_repair: repair of frame %0d starts with base %0d and %0d outstanding",
                     dut.frame_seq, dut.base, dut.outstanding);
        end
      end
    end
  end

  // repairs allowed per number since the mark
  int    fewest [256];
  int    most [256];
  int    faults = 0;
  string case_name;

  task automatic fault(input string text);
    faults++;
    if (faults <= 8)
      $display("framer_repair: %s: %s", case_name, text);
  endtask

  task automatic mark();
    for (int s = 0; s < 256; s++) begin
      started[s]  = 0;
      repaired[s] = 0;
      copied[s]   = 0;
      fewest[s]   = 0;
      most[s]     = 0;
    end
  endtask

  task automatic allow(input logic [7:0] first, input int count, input int low, input int high);
    for (int k = 0; k < count; k++) begin
      fewest[8'(first + k)] = low;
      most[8'(first + k)]   = high;
    end
  endtask

  task automatic judge();
    for (int s = 0; s < 256; s++)
      if (repaired[s] < fewest[s] || repaired[s] > most[s])
        fault($sformatf("frame %0d repaired %0d times, expected %0d to %0d", s, repaired[s], fewest[s], most[s]));
  endtask

  function automatic int repaired_in(input logic [7:0] first, input int count);
    int sum;
    sum = 0;
    for (int k = 0; k < count; k++)
      sum += repaired[8'(first + k)];
    return sum;
  endfunction

  // notes are queued at the falling edge by the callers
  task automatic queue_ack(input logic [7:0] seq, input bit nak = 1'b0, input int gap = 0);
    note_t entry;
    entry           = '0;
    entry.kind      = NOTE_ACK;
    entry.epoch     = dut.epoch;
    entry.seq       = seq;
    entry.nak       = nak;
    entry.tags[2:0] = 3'(gap);
    notes.push_back(entry);
  endtask

  // tags set four to a note, then their replies two to an entry, so the frames leave full
  int next_tag = 0;

  task automatic offer_replies(input int count);
    int first;
    int waited;
    first = next_tag;
    @(negedge clk);
    for (int t = 0; t < count; t += 4) begin
      note_t entry;
      entry           = '0;
      entry.kind      = NOTE_TAGS;
      entry.epoch     = dut.epoch;
      entry.tag_valid = 4'b1111;
      for (int k = 0; k < 4; k++)
        entry.tags[10*k +: 10] = 10'(first + t + k);
      notes.push_back(entry);
    end
    waited = 0;
    while ((notes.size() > 0 || !dut.map_ready) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    for (int t = 0; t < count; t += 2)
      replies.push_back(miss_entry(dut.epoch, first + t, first + t + 1));
    next_tag = (first + count) % 1024;
  endtask

  // every reply sent and only idle frames leaving
  task automatic settle();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while ((replies.size() > 0 || notes.size() > 0 || dut.intake_valid || dut.staged_fill[0] ||
                !dut.caught_up || dut.kind_q != FRAME_IDLE || dut.exchange_due) && waited < 3000);
    if (waited >= 3000)
      $fatal(1, "framer_repair: %s: the framer did not settle", case_name);
  endtask

  task automatic acknowledge_all();
    int waited;
    settle();
    queue_ack(dut.next_seq - 8'd1);
    waited = 0;
    while ((notes.size() > 0 || dut.outstanding != 0 || !dut.map_ready) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (dut.outstanding != 0)
      $fatal(1, "framer_repair: %s: %0d frames still outstanding after their acknowledgement",
             case_name, dut.outstanding);
    repeat (20) @(negedge clk);
  endtask

  // a nak naming three frames, queued in the last word of the third while a fourth new frame
  // is chosen to follow, so that a new frame leaves while the nak is taken
  task automatic name_three_ahead_of_new(output logic [7:0] first);
    int waited;
    offer_replies(88);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(dut.last_word && dut.kind_ahead == FRAME_NEW && dut.outstanding == 8'd3) && waited < 2000);
    if (waited >= 2000)
      $fatal(1, "framer_repair: %s: no fourth new frame", case_name);
    first = dut.base;
    mark();
    queue_ack(first - 8'd1, 1'b1, 2);
  endtask

  task automatic until_repaired(input logic [7:0] seq);
    int waited;
    waited = 0;
    while (repaired[seq] == 0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (repaired[seq] == 0)
      fault($sformatf("frame %0d not repaired within 1000 cycles", seq));
  endtask

  // new frames, then a nak that acknowledges <acked> of them and names the next <gap> + 1,
  // each to be repaired once
  task automatic name_gap(input int count, input int acked, input int gap, output logic [7:0] first);
    offer_replies(count);
    settle();
    if (dut.outstanding < 8'(acked + gap + 1))
      fault($sformatf("only %0d frames out for a gap of %0d", dut.outstanding, gap + 1));
    first = dut.base + 8'(acked);
    mark();
    queue_ack(first - 8'd1, 1'b1, gap);
    allow(first, gap + 1, 1, 1);
  endtask

  task automatic judge_and_clear();
    repeat (300) @(negedge clk);
    judge();
    acknowledge_all();
  endtask

  task automatic repaired_once(input int count, input int gap);
    logic [7:0] first;
    name_gap(count, 0, gap, first);
    judge_and_clear();
  endtask

  // gaps of one to eight frames named from the base or two frames above it, with new replies
  // offered during the run in the second half
  task automatic case_gap();
    for (int trial = 0; trial < 32; trial++) begin
      int         gap, acked, early_then;
      logic [7:0] first;
      gap   = trial % 8;
      acked = 2 * ((trial / 8) % 2);
      name_gap(4 * ((22 * (acked + gap + 2) + 3) / 4), acked, gap, first);
      early_then = early_timeouts;
      if (trial >= 16)
        offer_replies(88);
      repeat (400) @(negedge clk);
      judge();
      if (early_timeouts != early_then)
        fault("replay timeout during a run, within 512 cycles of a new acknowledgement");
      acknowledge_all();
    end
  endtask

  // acknowledgements that follow the run, each covering the frames already repaired
  task automatic case_during();
    for (int trial = 0; trial < 4; trial++) begin
      logic [7:0] first;
      int         lag;
      lag = trial % 2;
      name_gap(4 * ((22 * 5 + 3) / 4), 0, 3, first);
      for (int k = lag; k < 4; k++) begin
        until_repaired(first + 8'(k));
        queue_ack(first + 8'(k - lag));
      end
      judge_and_clear();
    end
  endtask

  // an acknowledgement that passes frames of the named gap not yet repaired, applied before
  // the run starts or just after its first frame; the rest of the gap must still be repaired
  task automatic case_ahead();
    for (int trial = 0; trial < 8; trial++) begin
      logic [7:0] first;
      int         covered;
      covered = 1 + trial % 2;
      if (trial < 4) begin
        name_three_ahead_of_new(first);
        queue_ack(first + 8'(covered - 1));
        allow(first, covered, 0, 1);
        allow(first + 8'(covered), 3 - covered, 1, 1);
        while (dut.base != first + 8'(covered))
          @(negedge clk);
        if (repaired_in(first, 3) != 0)
          fault("the acknowledgement came after the run's first frame");
      end else begin
        name_gap(4 * ((22 * 5 + 3) / 4), 0, 3, first);
        until_repaired(first);
        queue_ack(first + 8'(covered));
        allow(first + 8'd1, covered, 0, 1);
      end
      judge_and_clear();
    end
  endtask

  // an acknowledgement of the whole gap <offset> cycles after the nak, while a new frame
  // leaves; nothing may be repaired once it is applied
  task automatic case_whole();
    int none = 0;
    int some = 0;
    for (int offset = 0; offset < 28; offset++) begin
      logic [7:0] first;
      name_three_ahead_of_new(first);
      allow(first, 3, 0, 1);
      repeat (offset) @(negedge clk);
      queue_ack(first + 8'd2);
      repeat (300) @(negedge clk);
      judge();
      if (repaired_in(first, 3) == 0)
        none++;
      else
        some++;
      acknowledge_all();
    end
    $display("framer_repair: whole: %0d offsets with no repair, %0d with repairs before the acknowledgement",
             none, some);
    if (none == 0 || some == 0)
      fault("the acknowledgement never met the run on one side");
  endtask

  // naks that leave nothing to repair, with nothing outstanding or with every frame acknowledged
  // by the nak itself, and a nak after them that is repaired as before
  task automatic case_idle();
    for (int trial = 0; trial < 4; trial++) begin
      settle();
      mark();
      queue_ack(dut.next_seq - 8'd1, 1'b1, 0);
      repeat (200) @(negedge clk);
      judge();
    end

    offer_replies(4 * ((22 * 3 + 3) / 4));
    settle();
    mark();
    queue_ack(dut.next_seq - 8'd1, 1'b1, 0);
    repeat (200) @(negedge clk);
    judge();
    if (dut.outstanding != 0)
      fault($sformatf("%0d frames outstanding after a nak that acknowledged all of them", dut.outstanding));

    repaired_once(44, 0);
  endtask

  // a nak while the replay timeout's rewind resends every frame; each named frame must leave
  // again after the nak, and be repaired at most once
  task automatic case_timeout();
    int resending = 0;
    for (int delay = 0; delay < 60; delay += 10) begin
      logic [7:0] first;
      int         timeouts_then, waited;
      offer_replies(88);
      settle();
      first  = dut.base;
      timeouts_then = timeouts;
      waited = 0;
      while ((timeouts == timeouts_then || dut.kind_q != FRAME_RESEND) && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 1000)
        $fatal(1, "framer_repair: timeout: no resend after the replay timeout");
      repeat (delay) @(negedge clk);
      while (!dut.last_word)
        @(negedge clk);
      mark();
      if (!dut.caught_up)
        resending++;
      queue_ack(first, 1'b1, 1);
      allow(first + 8'd1, 2, 0, 1);
      repeat (300) @(negedge clk);
      judge();
      for (int k = 1; k < 3; k++)
        if (started[8'(first + k)] == 0)
          fault($sformatf("frame %0d named during a resend did not leave again", first + 8'(k)));
      acknowledge_all();
    end
    if (resending == 0)
      fault("no nak met the resend under way");
  endtask

  // a run cut by a retrain, and a nak in the exchange's own acknowledgement; the exchange drops
  // the unacknowledged frames, so no repair may follow until a nak of the new epoch
  task automatic case_retrain();
    logic [7:0] first;
    int         repairs_then;

    offer_replies(4 * ((22 * 6 + 3) / 4));
    settle();
    first = dut.base;
    mark();
    queue_ack(first - 8'd1, 1'b1, 4);
    until_repaired(first);
    rx_locked <= 1'b0;
    while (dut.framing)
      @(negedge clk);
    repairs_then = repairs;
    if (repaired_in(first, 5) == 5)
      fault("the run ended before the retrain");
    repeat (30) @(negedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    wait_exchange();
    repeat (300) @(negedge clk);
    if (repairs != repairs_then)
      fault($sformatf("%0d repairs after the retrain", repairs - repairs_then));
    acknowledge_all();

    offer_replies(88);
    settle();
    first = dut.base;
    rx_locked <= 1'b0;
    repeat (30) @(negedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    if (!dut.exchange_due)
      $fatal(1, "framer_repair: retrain: no exchange due after the retrain");
    @(negedge clk);
    repairs_then = repairs;
    queue_ack(first - 8'd1, 1'b1, 2);
    wait_exchange();
    repeat (300) @(negedge clk);
    if (repairs != repairs_then)
      fault($sformatf("%0d repairs after a nak in the exchange's acknowledgement", repairs - repairs_then));
    acknowledge_all();

    repaired_once(88, 1);
  endtask

  task automatic repair_cases();
    string only, failed;
    string names [7] = '{"gap", "during", "ahead", "whole", "idle", "timeout", "retrain"};
    if (!$value$plusargs("repair=%s", only))
      only = "";
    failed = "";
    foreach (names[i]) begin
      int stale_before, uncopied_before;
      if (only != "" && only != names[i])
        continue;
      case_name    = names[i];
      faults       = 0;
      stale_before = stale;
      uncopied_before = uncopied;
      case (names[i])
        "gap":     case_gap();
        "during":  case_during();
        "ahead":   case_ahead();
        "whole":   case_whole();
        "idle":    case_idle();
        "timeout": case_timeout();
        "retrain": case_retrain();
        default:   ;
      endcase
      if (stale != stale_before)
        fault($sformatf("%0d repairs of an acknowledged number", stale - stale_before));
      if (uncopied != uncopied_before)
        fault($sformatf("%0d repairs without their copy", uncopied - uncopied_before));
      if (faults == 0)
        $display("framer_repair: case %s passed", names[i]);
      else begin
        $display("framer_repair: case %s FAILED with %0d faults", names[i], faults);
        failed = {failed, " ", names[i]};
      end
    end
    $display("framer_repair: %0d repair frames and %0d copies in all", repairs, copies);
    if (failed != "")
      $fatal(1, "framer_repair: FAILED:%s", failed);
    $display("framer_exchange: passed");
    $finish;
  endtask

  // with +take, a retrain starts in the very cycle in which the framer takes an acknowledgement of
  // the epoch it leaves, once after that epoch's exchange and once while its exchange is still due;
  // four tags queued behind the acknowledgement are answered in the old epoch, so the new epoch's
  // exchange must owe them, and each must be answered once
  int takes_met = 0;

  always @(posedge clk)
    if (dut.note_pop && dut.retrain_start && note.kind == NOTE_ACK)
      takes_met++;

  task automatic take_at_retrain(input bit due_first, input int first);
    logic [3:0] epoch;
    if (due_first) begin
      rx_locked <= 1'b0;
      repeat (30) @(posedge clk);
      rx_locked <= 1'b1;
      wait_framing();
      repeat (5) @(posedge clk);
    end
    epoch = dut.epoch;
    rx_locked <= 1'b0;
    do
      @(negedge clk);
    while (!dut.retrain_start);
    notes.push_back('{kind: NOTE_ACK, epoch: epoch, seq: dut.base - 8'd1, nak: 1'b0, tag_valid: '0, tags: '0});
    send_tags(epoch, first);
    for (int t = 0; t < 4; t++)
      send_miss(first + t, epoch);
    repeat (30) @(posedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    wait_exchange();
    judge_four(first, $sformatf("framer_take: exchange due %0b", due_first));
  endtask

  task automatic takes_at_retrains();
    take_at_retrain(1'b0, 700);
    take_at_retrain(1'b1, 720);
    $display("framer_take: %0d acknowledgements taken as a retrain started, %0d exchange waits ended by an older epoch, %0d tags not answered once",
             takes_met, wrong, unanswered);
    if (takes_met < 2)
      $fatal(1, "framer_take: an acknowledgement was not taken as a retrain started, so the case was not reached");
    if (wrong > 0 || unanswered > 0)
      $fatal(1, "framer_take: FAILED");
    $display("framer_exchange: passed");
    $finish;
  endtask

  // with +error_time, 144 tags spread over all 32 rows of the map are owed at an exchange, and their
  // error replies must all enter frames within 144 + 32 cycles of the first, one a cycle with one
  // more cycle per row; +error_limit=N checks against N cycles instead
  // the jth tag of a set spread over the rows: row j mod 32, then the next position in the row
  function automatic logic [9:0] spread_tag(input int j);
    int row;
    row = j % 32;
    return 10'(((row & 1) << 9) | (((j / 32) % 8) << 6) | ((row >> 1) << 2) | (j / 256));
  endfunction

  task automatic set_spread(input int count);
    for (int first = 0; first < count; first += 4) begin
      note_t entry;
      entry       = '0;
      entry.kind  = NOTE_TAGS;
      entry.epoch = dut.epoch;
      for (int t = 0; t < 4 && first + t < count; t++) begin
        entry.tag_valid[t]     = 1'b1;
        entry.tags[10*t +: 10] = spread_tag(first + t);
      end
      @(negedge clk);
      notes.push_back(entry);
    end
  endtask

  int first_error = -1;
  int last_error = -1;
  int errors_placed = 0;

  always @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      reply_t slot;
      slot = k == 0 ? dut.slot_first : dut.slot_second;
      if (dut.filling && k < int'(dut.slots_taken) && slot.status == ST_ERROR) begin
        if (first_error < 0)
          first_error = cycle;
        last_error = cycle;
        errors_placed++;
      end
    end

  task automatic error_time();
    int limit;
    limit = 144 + 32;
    void'($value$plusargs("error_limit=%d", limit));
    set_spread(144);
    repeat (50) @(posedge clk);
    rx_locked <= 1'b0;
    repeat (30) @(posedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    wait_exchange();
    repeat (2000) @(posedge clk);
    $display("framer_error_time: %0d error replies placed, the last %0d cycles after the first, limit %0d",
             errors_placed, last_error - first_error, limit);
    if (errors_placed != 144 || last_error - first_error > limit)
      $fatal(1, "framer_error_time: FAILED");
    $display("framer_exchange: passed");
    $finish;
  endtask

  // with +stress, a host at the level of notes: request frames set tags, the core answers them in
  // the frame's epoch, the host takes every reply frame that leaves whole, acknowledges it and
  // reuses its tags at once, and retrains and transmit resets come at random, each a few cycles
  // after an event of the framer; every tag must be answered exactly once, none may wait for
  // ever, and the map must be empty at the end (+seed, +cycles, +busy for a request frame of 11
  // tags every 10 cycles, +loss=N for N lost frames in a thousand, +lag=N to acknowledge
  // in every Nth header only)
  int         stress_seed = 1;
  int         stress_cycles = 200000;
  int         cycle = 0;
  int         stress_faults = 0;
  logic [7:0] host_ack = 8'hFF;
  logic [3:0] host_epoch = '0;
  logic [7:0] ack_sent = 8'hFF;
  logic [3:0] epoch_sent = '0;
  logic [7:0] request_seq = '0;
  bit         host_waiting [1024];
  int         host_since [1024];
  int         freed_by [1024];
  int         tag_free [$];
  int         answered_in [$];
  int         replies_taken = 0;
  int         errors_taken = 0;
  int         retrains = 0;
  int         resets = 0;
  int         core_resets = 0;
  int         frames_whole = 0;
  int         window_full = 0;
  int         notes_held = 0;

  typedef struct {
    int         due;
    logic [3:0] epoch;
    int         tag;
  } core_reply_t;

  core_reply_t core [$];

  typedef struct {
    int         due;
    logic [1:0] kind;
    logic [7:0] seq;
    logic [3:0] epoch;
    int         tags [$];
    logic [1:0] statuses [$];
  } frame_t;

  frame_t     leaving [$];
  frame_t     flight [$];
  int         flight_last [$];
  bit         flight_cut [$];
  int         content_tags [256][$];
  logic [1:0] content_status [256][$];

  task automatic stress_fault(input string text);
    stress_faults++;
    if (stress_faults <= 10)
      $display("framer_stress: cycle %0d: %s", cycle, text);
  endtask

  // frames as they leave the framer; a frame is whole if no transmit reset meets it or the six
  // words behind it in the pipeline
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.framing && (dut.outstanding == 8'(REPLAY_FRAMES) || !dut.list_room))
      window_full++;
    if (rst && dut.note_q_valid)
      notes_held++;
    foreach (flight[i])
      if (rst && (flight_last[i] == 0 || cycle <= flight_last[i] + 6))
        flight_cut[i] = 1;
    while (flight.size() > 0 && flight_last[0] != 0 && cycle >= flight_last[0] + 6) begin
      frame_t frame;
      frame = flight.pop_front();
      void'(flight_last.pop_front());
      if (!flight_cut.pop_front()) begin
        frame.due = cycle + 8;
        if (frame.kind != FRAME_IDLE) begin
          frame.tags     = content_tags[frame.seq];
          frame.statuses = content_status[frame.seq];
          frames_whole++;
        end
        leaving.push_back(frame);
      end
    end
    if (dut.framing && !rst && dut.at_start) begin
      frame_t frame;
      frame.due   = 0;
      frame.kind  = dut.kind;
      frame.seq   = dut.frame_seq;
      frame.epoch = dut.epoch;
      flight.push_back(frame);
      flight_last.push_back(0);
      flight_cut.push_back(0);
      if (dut.kind == FRAME_NEW) begin
        content_tags[dut.frame_seq].delete();
        content_status[dut.frame_seq].delete();
      end
    end
    if (dut.framing && !rst && dut.last_word && flight.size() > 0)
      flight_last[flight.size() - 1] = cycle;
    if ((rst || !dut.framing) && flight.size() > 0 && flight_last[flight.size() - 1] == 0) begin
      flight_cut[flight.size() - 1]  = 1;
      flight_last[flight.size() - 1] = cycle;
    end
    if (dut.filling && !rst)
      for (int k = 0; k < 2; k++) begin
        reply_t slot;
        slot = k == 0 ? dut.slot_first : dut.slot_second;
        if (k < int'(dut.slots_taken)) begin
          content_tags[dut.frame_seq].push_back(int'(slot.tag));
          content_status[dut.frame_seq].push_back(slot.status);
        end
      end
  end

  // the host takes the frames that left whole, and with +loss=N drops N in a thousand frames;
  // it holds frames up to 15 ahead of the expected one, names a gap in its headers' nak, and
  // forgets the frames it holds when the epoch changes, whose tags are then owed an error reply
  int         loss = 0;
  int         lost = 0;
  bit         held [256];
  bit         lost_open = 0;
  bit         second_due [1024];

  function automatic bit gap_open();
    gap_open = lost_open;
    foreach (held[s])
      if (held[s])
        gap_open = 1;
  endfunction

  function automatic int gap_run();
    gap_run = 1;
    for (int k = 1; k < 16; k++)
      if (held[8'(host_ack + 8'(k))]) begin
        gap_run = k - 1;
        break;
      end
    if (gap_run == 0 || gap_run > 8)
      gap_run = gap_run == 0 ? 1 : 8;
  endfunction

  task automatic take_replies(input frame_t frame);
    foreach (frame.tags[i]) begin
      int tag;
      tag = frame.tags[i];
      if (second_due[tag] && frame.statuses[i] == ST_ERROR) begin
        second_due[tag] = 0;
      end else begin
        if (!host_waiting[tag])
          stress_fault($sformatf("frame %0d answers tag %0d, which is not outstanding", frame.seq, tag));
        host_waiting[tag] = 0;
        replies_taken++;
        if (frame.statuses[i] == ST_ERROR)
          errors_taken++;
      end
      answered_in.push_back(tag);
      freed_by[tag] = int'(frame.seq);
    end
  endtask

  task automatic host_receive();
    while (leaving.size() > 0 && leaving[0].due <= cycle) begin
      frame_t frame;
      logic [7:0] ahead;
      frame = leaving.pop_front();
      if ($urandom_range(999, 0) < loss) begin
        lost++;
        lost_open = 1;
        continue;
      end
      if (frame.epoch != host_epoch) begin
        host_epoch = frame.epoch;
        lost_open  = 0;
        foreach (held[s])
          held[s] = 0;
        for (int i = answered_in.size() - 1; i >= 0; i--)
          if (8'(host_ack - 8'(freed_by[answered_in[i]])) >= 8'd128) begin
            second_due[answered_in[i]] = 1;
            answered_in.delete(i);
          end
      end
      ahead = frame.seq - host_ack - 8'd1;
      if (frame.kind == FRAME_IDLE) begin
        if (ahead == 0 && !gap_open())
          lost_open = 0;
        else if (ahead != 0 && ahead < 8'd15 && !gap_open())
          lost_open = 1;
        continue;
      end
      if (ahead == 0) begin
        take_replies(frame);
        host_ack  = frame.seq;
        lost_open = 0;
        while (held[8'(host_ack + 8'd1)]) begin
          host_ack       = host_ack + 8'd1;
          held[host_ack] = 0;
        end
      end else if (ahead < 8'd15) begin
        if (!held[frame.seq]) begin
          take_replies(frame);
          held[frame.seq] = 1;
        end
        lost_open = 0;
      end else if (8'(host_ack - frame.seq) >= 8'd16) begin
        stress_fault($sformatf("frame %0d arrived with %0d expected", frame.seq, host_ack + 8'd1));
      end
    end
  endtask

  // a request header: its acknowledgement when it changed, then a request frame unless the
  // receive side would refuse it, hold it for the drain or find its epoch stale
  int         ack_lag = 1;
  bit         busy = 0;
  int         headers = 0;
  bit         nak_sent = 0;
  int         gap_sent = 0;
  int         nak_quiet = 0;

  int last_due = 0;

  task automatic stress_note(input note_t entry);
    int due;
    due = now + $urandom_range(8, 3);
    if (due < last_due)
      due = last_due;
    last_due = due;
    notes.push_back(entry);
    note_due.push_back(due);
  endtask

  function automatic int waiting_count();
    waiting_count = 0;
    foreach (host_waiting[t])
      waiting_count += int'(host_waiting[t]);
  endfunction

  int epoch_stepped = 0;

  always @(posedge clk)
    if (dut.retrain_start)
      epoch_stepped <= cycle;

  task automatic host_header(input bit with_requests);
    bit old_in_core, nak;
    int count, gap;
    note_t entry;
    // the receive side sees the new epoch a few cycles late and still hears the old one
    if (host_epoch != dut.epoch && !(host_epoch == dut.epoch - 4'd1 && cycle - epoch_stepped < 4))
      return;
    headers++;
    nak = gap_open();
    gap = nak ? gap_run() - 1 : 0;
    if ((host_ack != ack_sent && headers % ack_lag == 0) || host_epoch != epoch_sent ||
        (nak && (!nak_sent || gap != gap_sent || cycle - nak_quiet >= 16))) begin
      entry           = '0;
      entry.kind      = NOTE_ACK;
      entry.epoch     = host_epoch;
      entry.seq       = host_ack;
      entry.nak       = nak;
      entry.tags[2:0] = 3'(gap);
      stress_note(entry);
      ack_sent   = host_ack;
      epoch_sent = host_epoch;
      nak_sent   = nak;
      gap_sent   = gap;
      if (nak)
        nak_quiet = cycle;
      for (int i = answered_in.size() - 1; i >= 0; i--)
        if (8'(host_ack - 8'(freed_by[answered_in[i]])) < 8'd128 && !second_due[answered_in[i]]) begin
          tag_free.push_back(answered_in[i]);
          answered_in.delete(i);
        end
    end
    old_in_core = 0;
    foreach (core[i])
      if (core[i].epoch != host_epoch)
        old_in_core = 1;
    if (!with_requests || old_in_core || notes.size() > 20)
      return;
    count = busy ? 11 : $urandom_range(11, 0);
    if (count > tag_free.size())
      count = tag_free.size();
    if (waiting_count() + count > 144)
      count = 144 - waiting_count();
    if (count == 0)
      return;
    tag_free.shuffle();
    for (int first = 0; first < count; first += 4) begin
      entry       = '0;
      entry.kind  = NOTE_TAGS;
      entry.epoch = host_epoch;
      for (int t = 0; t < 4 && first + t < count; t++) begin
        int tag;
        tag = tag_free[first + t];
        entry.tag_valid[t]     = 1'b1;
        entry.tags[10*t +: 10] = 10'(tag);
        host_waiting[tag] = 1;
        host_since[tag]   = cycle;
        core.push_back('{due: cycle + $urandom_range(400, 20), epoch: host_epoch, tag: tag});
      end
      stress_note(entry);
    end
    repeat (count) void'(tag_free.pop_front());
    entry       = '0;
    entry.kind  = NOTE_ACCEPT;
    entry.epoch = host_epoch;
    entry.seq   = request_seq;
    stress_note(entry);
    request_seq++;
  endtask

  // the core answers two replies an entry, in the epoch of the request's frame
  task automatic core_answer();
    core_reply_t ready [$];
    for (int i = core.size() - 1; i >= 0; i--)
      if (core[i].due <= cycle) begin
        ready.push_back(core[i]);
        core.delete(i);
      end
    while (ready.size() > 0) begin
      core_reply_t a, b;
      int          second;
      a      = ready.pop_back();
      second = -1;
      if (ready.size() > 0 && ready[ready.size() - 1].epoch == a.epoch) begin
        b      = ready.pop_back();
        second = b.tag;
      end
      replies.push_back(miss_entry(a.epoch, a.tag, second));
    end
  endtask

  int trigger = -1;
  int trigger_delay = -1;
  int relock_at = 0;
  int release_at = 0;

  // sampled at the falling edge, so these are the values of the cycle that is ending
  function automatic bit triggered(input int kind);
    case (kind)
      0: triggered = dut.note_pop && note.kind == NOTE_TAGS;
      1: triggered = dut.note_pop && note.kind == NOTE_ACK;
      2: triggered = dut.ack_valid;
      3: triggered = dut.exchange;
      4: triggered = dut.error_take;
      5: triggered = dut.repair_starting;
      6: triggered = dut.framing && dut.at_start && dut.kind == FRAME_NEW;
      8: triggered = !dut.framing && !rst;
      default: triggered = 1'b1;
    endcase
  endfunction

  // +watch=<tag> traces one tag, with the acknowledgements, exchanges and faults around it
  int watch = -1;

  always @(posedge clk)
    if (watch >= 0) begin
      if (dut.note_pop && note.kind == NOTE_TAGS)
        for (int t = 0; t < 4; t++)
          if (note.tag_valid[t] && int'(note.tags[10*t +: 10]) == watch)
            $display("watch %0d: cycle %0d: TAGS note of epoch %0d taken, framer epoch %0d due %0b", watch, cycle, note.epoch, dut.epoch, dut.exchange_due);
      if (dut.note_pop && note.kind == NOTE_ACK)
        $display("watch: cycle %0d: ACK %0d epoch %0d nak %0b taken, framer epoch %0d due %0b base %0d", cycle, note.seq, note.epoch, note.nak, dut.epoch, dut.exchange_due, dut.base);
      if (dut.exchange)
        $display("watch: cycle %0d: exchange", cycle);
      if (dut.retrain_start)
        $display("watch: cycle %0d: retrain start, epoch %0d", cycle, dut.epoch);
      if (rst && dut.framing)
        $display("watch: cycle %0d: transmit reset", cycle);
      for (int k = 0; k < 2; k++) begin
        reply_t slot;
        slot = k == 0 ? dut.slot_first : dut.slot_second;
        if (dut.filling && k < int'(dut.slots_taken) && int'(slot.tag) == watch)
          $display("watch %0d: cycle %0d: placed in frame %0d status %0d epoch %0d", watch, cycle, dut.frame_seq, slot.status, dut.epoch);
      end
      if (dut.u_map.write_port != 0)
        for (int p = 0; p < 4; p++)
          if (dut.u_map.write_port[p] && int'(dut.u_map.write_tag[p]) == watch)
            $display("watch %0d: cycle %0d: map %s", watch, cycle, dut.u_map.write_value ? "set" : "clear");
      if (dut.reply_pop && reply_valid)
        for (int k = 0; k < 2; k++) begin
          reply_t r;
          r = k == 0 ? reply_entry[REPLY_W-1:0] : reply_entry[2*REPLY_W-1:REPLY_W];
          if (r.status != ST_EMPTY && int'(r.tag) == watch)
            $display("watch %0d: cycle %0d: reply popped, epoch %0d, framer epoch %0d", watch, cycle, reply_entry[2*REPLY_W +: 4], dut.epoch);
        end
    end

  task automatic stress();
    int next_header, next_fault, stop_at, kind;
    void'($value$plusargs("seed=%d", stress_seed));
    void'($value$plusargs("cycles=%d", stress_cycles));
    void'($value$plusargs("loss=%d", loss));
    void'($value$plusargs("lag=%d", ack_lag));
    busy = $test$plusargs("busy");
    void'($value$plusargs("watch=%d", watch));
    void'($urandom(stress_seed));
    for (int t = 0; t < 1024; t++)
      tag_free.push_back(t);
    host_epoch  = dut.epoch;
    epoch_sent  = dut.epoch;
    next_header = cycle + 10;
    next_fault  = cycle + $urandom_range(6000, 1500);
    stop_at     = cycle + stress_cycles;
    while (cycle < stop_at + 20000) begin
      @(negedge clk);
      host_receive();
      core_answer();
      if (cycle >= next_header && rx_locked && (tx_locked && !rst || cycle - epoch_stepped < 4)) begin
        host_header(cycle < stop_at);
        next_header = cycle + (busy ? 10 : $urandom_range(30, 10));
      end
      // each fault waits for an event of the framer and comes 0 to 7 cycles after it, or up to
      // 127 cycles after an exchange or an error reply
      if (cycle >= next_fault && cycle < stop_at && trigger < 0) begin
        trigger       = $urandom_range(7, 0);
        trigger_delay = -1;
      end
      if (trigger >= 0 && trigger_delay < 0 && (triggered(trigger) || cycle >= next_fault + 3000))
        trigger_delay = trigger == 3 || trigger == 4 ? $urandom_range(127, 0) : $urandom_range(7, 0);
      if (trigger_delay == 0) begin
        if (watch >= 0)
          $display("watch: cycle %0d: fault after event %0d", cycle, trigger);
        kind = $urandom_range(3, 0);
        if (kind == 3) begin
          // a core reset drops the requests in the core and the reply queue, then retrains
          core_resets++;
          core.delete();
          replies.delete();
        end
        if (kind >= 2) begin
          retrains++;
          rx_locked <= 1'b0;
          relock_at = cycle + $urandom_range(60, 30);
        end else begin
          resets++;
          rst <= 1'b1;
          release_at = cycle + $urandom_range(5, 3);
        end
        // an exchange and its error replies follow a fault, so those events are awaited at once,
        // and so is the training, for a transmit reset while the lanes retrain
        trigger       = $urandom_range(3, 0) == 0 ? $urandom_range(4, 3) : $urandom_range(7, 0) == 0 ? 8 : -1;
        trigger_delay = -1;
        next_fault    = trigger >= 0 ? cycle : cycle + $urandom_range(2000, 300);
      end
      if (!rx_locked && cycle >= relock_at)
        rx_locked <= 1'b1;
      if (rst && cycle >= release_at)
        rst <= 1'b0;
      if (trigger_delay > 0)
        trigger_delay--;
      foreach (host_waiting[t])
        if (host_waiting[t] && cycle - host_since[t] == 40000)
          stress_fault($sformatf("tag %0d unanswered for 40000 cycles", t));
    end
    foreach (host_waiting[t])
      if (host_waiting[t])
        stress_fault($sformatf("tag %0d never answered", t));
    if (watch >= 0)
      $display("watch: end at epoch %0d (host %0d), base %0d, next %0d, host's ack %0d, %0d notes and %0d replies queued",
               dut.epoch, host_epoch, dut.base, dut.next_seq, host_ack, notes.size(), replies.size());
    if (dut.u_map.map_view != '0)
      stress_fault($sformatf("%0d tags left set in the map", $countones(dut.u_map.map_view)));
    if (wrong > 0)
      stress_fault($sformatf("%0d exchange waits ended by an acknowledgement of an older epoch", wrong));
    $display("framer_stress: seed %0d: %0d replies taken, %0d of them errors, %0d whole data frames, %0d lost, %0d repairs, %0d retrains (%0d by a core reset), %0d transmit resets",
             stress_seed, replies_taken, errors_taken, frames_whole, lost, repairs, retrains, core_resets, resets);
    $display("framer_stress: %0d cycles with the replay window or the tag lists full, %0d reset cycles holding a taken note, %0d acknowledgements taken as a retrain started",
             window_full, notes_held, takes_met);
    if (stress_faults > 0)
      $fatal(1, "framer_stress: FAILED with %0d faults", stress_faults);
    $display("framer_exchange: passed");
    $finish;
  endtask

  // with +interleave, 144 tags spread over all rows are owed at an exchange while the core answers
  // ten requests every ten cycles (120 M/s against 132 M/s of slots), first as one entry every two
  // cycles and then in bursts of eleven entries every 22 cycles; every owed tag must be answered
  // once with an error and every live reply must leave once and in order
  // An error may enter the intake register beside an offered entry only once the intake has taken
  // nine of the queue's replies since the previous error, which is checked at error_take. A live
  // reply can follow the error in the intake register and the four in the ring, counted from the
  // cycle its entry is first offered. An error taken while the entry waits needs nine replies
  // since the previous one, more than the six that the intake and the ring hold, so none of those
  // five is then an error and the bound stays five.
  localparam int ERRORS_AHEAD = 5;
  localparam int SINCE_ERROR  = 9;
  localparam int LIVE_CYCLES  = 4000;
  localparam int ACK_LAG      = 40;

  // with +peak, the same owed tags meet a queue that the host keeps eight entries deep from the
  // exchange's acknowledgement for PEAK_CYCLES, with two replies an entry and then with one
  // An error then follows every ten replies taken in pairs, or every nine taken singly, so the
  // last of 144 is placed at most 1,584 (or 1,440) replies after the first owed tag. Both take
  // 1,440 cycles, at 22 slots per 20 cycles or at one entry a cycle. The map's copy adds 32
  // cycles, since the exchange acknowledges no frame here, and one frame of 20 cycles covers the
  // intake, the ring and the frame under way.
  localparam int PEAK_CYCLES = 2000;
  localparam int PEAK_BOUND  = 32 + 1440 + 20;

  bit owed_tag_set [1024];
  bit live_waiting [1024];
  int offered_at [1024];
  int live_order [$];
  bit live_check = 0;
  bit peak = 0;
  int live_errors = 0;
  int live_placed = 0;
  int live_offered = 0;
  int offered_owing = 0;
  int most_ahead = 0;
  int error_first = -1;
  int error_last = -1;
  int live_first = -1;
  int live_last = -1;
  int exchange_at = -1;
  int window_end = 0;
  int live_faults = 0;
  int late_replies = 0;
  int errors_early = 0;
  int since_error = 0;
  int fewest_since = -1;

  // peak figures, in placed replies from the first owed tag
  typedef struct {
    int owed_at;
    int queue_dry;
    int slots;
    int live;
    int live_since;
    int span_slots;
    int span_live;
    int gap_fewest;
    int gap_most;
    int crowded;
    int starved;
    int in_time;
  } figures_t;

  localparam figures_t FIGURES_CLEAR = '{owed_at: -1, gap_fewest: -1, gap_most: -1, default: 0};
  figures_t figures = FIGURES_CLEAR;

  task automatic live_fault(input string text);
    live_faults++;
    if (live_faults <= 10)
      $display("framer_owed_live: cycle %0d: %s", cycle, text);
  endtask

  // replies of the current epoch taken by the intake since the previous error
  always @(posedge clk) begin
    if (live_check && dut.error_take && reply_valid) begin
      if (fewest_since < 0 || since_error < fewest_since)
        fewest_since = since_error;
      if (since_error < SINCE_ERROR) begin
        errors_early++;
        if (errors_early <= 3)
          $display("framer_owed_live: cycle %0d: error reply taken beside an entry %0d replies after the previous error",
                   cycle, since_error);
      end
    end
    if (dut.error_take)
      since_error = 0;
    if (reply_pop && reply_valid && reply_entry[2*REPLY_W +: 4] == dut.epoch)
      for (int k = 0; k < 2; k++) begin
        reply_t reply;
        reply = reply_entry[REPLY_W*k +: REPLY_W];
        if (reply.status != ST_EMPTY)
          since_error++;
      end
  end

  task automatic peak_error();
    if (cycle < window_end) begin
      if (live_errors > 1 && figures.live_since < SINCE_ERROR) begin
        figures.crowded++;
        if (figures.crowded <= 3)
          $display("framer_owed_live: cycle %0d: error reply placed %0d live replies after the previous one", cycle, figures.live_since);
      end
      if (live_errors > 1 && (figures.gap_fewest < 0 || figures.live_since < figures.gap_fewest))
        figures.gap_fewest = figures.live_since;
      if (live_errors > 1 && figures.live_since > figures.gap_most)
        figures.gap_most = figures.live_since;
    end
    if (cycle - exchange_at <= PEAK_BOUND)
      figures.in_time++;
    figures.live_since = 0;
    figures.span_slots = figures.slots + 1;
    figures.span_live  = figures.live;
  endtask

  always @(posedge clk)
    if (live_check) begin
      if (dut.exchange)
        exchange_at = cycle;
      if (peak && exchange_at >= 0 && figures.owed_at < 0 && dut.owed_valid)
        figures.owed_at = cycle;
      if (peak && exchange_at >= 0 && cycle < window_end && !reply_valid)
        figures.queue_dry++;

      // offers
      if (reply_valid && reply_entry[2*REPLY_W +: 4] == dut.epoch)
        for (int k = 0; k < 2; k++) begin
          reply_t reply;
          reply = reply_entry[REPLY_W*k +: REPLY_W];
          if (reply.status != ST_EMPTY && offered_at[reply.tag] < 0) begin
            offered_at[reply.tag] = live_errors;
            if (dut.owed_valid)
              offered_owing++;
          end
        end

      // slots in order
      for (int k = 0; k < 2; k++) begin
        reply_t slot;
        int     ahead;
        slot = k == 0 ? dut.slot_first : dut.slot_second;
        if (dut.filling && k < int'(dut.slots_taken)) begin
          if (slot.status == ST_ERROR) begin
            live_errors++;
            if (error_first < 0)
              error_first = cycle;
            error_last = cycle;
            if (peak && figures.owed_at >= 0)
              peak_error();
          end else if (!live_waiting[slot.tag] || offered_at[slot.tag] < 0) begin
            live_fault($sformatf("tag %0d placed with status %0d but no live reply is offered for it", slot.tag, slot.status));
          end else begin
            ahead = live_errors - offered_at[slot.tag];
            if (ahead > most_ahead)
              most_ahead = ahead;
            if (ahead > ERRORS_AHEAD) begin
              late_replies++;
              if (late_replies <= 5)
                $display("framer_owed_live: cycle %0d: live reply of tag %0d left after %0d error replies placed since its entry was offered (at most %0d)",
                         cycle, slot.tag, ahead, ERRORS_AHEAD);
            end
            if (live_order.size() == 0 || live_order[0] != int'(slot.tag))
              live_fault($sformatf("live reply of tag %0d placed out of order", slot.tag));
            foreach (live_order[i])
              if (live_order[i] == int'(slot.tag)) begin
                live_order.delete(i);
                break;
              end
            if (live_first < 0)
              live_first = cycle;
            live_last = cycle;
            live_waiting[slot.tag] = 0;
            offered_at[slot.tag]   = -1;
            live_placed++;
            figures.live_since++;
            if (peak && figures.owed_at >= 0)
              figures.live++;
            if (peak && figures.owed_at >= 0 && cycle < window_end && live_errors < 144 && figures.live_since == SINCE_ERROR + 2) begin
              figures.starved++;
              if (figures.starved <= 3)
                $display("framer_owed_live: cycle %0d: %0d live replies placed since the previous error with %0d errors owed",
                         cycle, figures.live_since, 144 - live_errors);
            end
          end
          if (peak && figures.owed_at >= 0)
            figures.slots++;
        end
      end
    end

  function automatic void offer_live(input logic [9:0] tag);
    live_waiting[tag] = 1;
    live_order.push_back(int'(tag));
    live_offered++;
  endfunction

  function automatic note_t tags_note(input int tags [$]);
    tags_note       = '0;
    tags_note.kind  = NOTE_TAGS;
    tags_note.epoch = dut.epoch;
    foreach (tags[t]) begin
      tags_note.tag_valid[t]     = 1'b1;
      tags_note.tags[10*t +: 10] = 10'(tags[t]);
    end
  endfunction

  task automatic owed_live_round(input string name);
    bit         bursts, singles;
    int         live_free [$];
    int         core_tags [$];
    int         core_due [$];
    logic [7:0] ack_seqs [$];
    int         ack_due [$];
    int         live_start, waited, shortfall, slot_bound;

    bursts     = name == "bursts";
    singles    = name == "singles";
    peak       = name == "pairs" || singles;
    slot_bound = 144 * (singles ? SINCE_ERROR + 1 : SINCE_ERROR + 2);
    foreach (offered_at[t]) begin
      offered_at[t]   = -1;
      live_waiting[t] = 0;
      owed_tag_set[t] = 0;
    end
    for (int j = 0; j < 144; j++)
      owed_tag_set[spread_tag(j)] = 1;
    for (int t = 0; t < 1024; t++)
      if (!owed_tag_set[t])
        live_free.push_back(t);
    live_order.delete();
    live_errors    = 0;
    live_placed    = 0;
    live_offered   = 0;
    offered_owing  = 0;
    most_ahead     = 0;
    error_first    = -1;
    error_last     = -1;
    live_first     = -1;
    live_last      = -1;
    exchange_at    = -1;
    shortfall      = 0;
    live_faults    = 0;
    late_replies   = 0;
    errors_early   = 0;
    fewest_since   = -1;
    figures        = FIGURES_CLEAR;

    // owed tags, then a retrain
    set_spread(144);
    waited = 0;
    while ((notes.size() > 0 || !dut.map_ready) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    repeat (10) @(negedge clk);
    if ($countones(dut.u_map.map_view) != 144)
      $fatal(1, "framer_owed_live: %s: %0d tags set in the map before the retrain, 144 expected",
             name, $countones(dut.u_map.map_view));
    if (peak && dut.outstanding != 0)
      $fatal(1, "framer_owed_live: %s: %0d frames outstanding before the retrain, so the copy would wait for their clears",
             name, dut.outstanding);
    rx_locked <= 1'b0;
    repeat (30) @(posedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    live_check = 1;
    leaving.delete();
    @(negedge clk);
    queue_ack(dut.next_seq - 8'd1);

    // requests, replies and acknowledgements
    // The core answers in the cycle the tags are queued, so entries are offered from before the
    // map's copy ends and every owed error meets the queue. The host acknowledges a frame
    // ACK_LAG cycles after it has left and reuses its live tags behind that note.
    live_start = cycle;
    window_end = live_start + (peak ? PEAK_CYCLES : LIVE_CYCLES);
    waited     = 0;
    while (waited < 8000) begin
      if (!peak && cycle < window_end && (cycle - live_start) % 10 == 0) begin
        int count;
        count = live_free.size() < 10 ? live_free.size() : 10;
        shortfall += 10 - count;
        for (int first = 0; first < count; first += 4)
          notes.push_back(tags_note(live_free[first:(first + 3 < count ? first + 3 : count - 1)]));
        for (int t = 0; t < count; t++) begin
          core_tags.push_back(live_free[t]);
          core_due.push_back(cycle);
        end
        repeat (count) void'(live_free.pop_front());
      end

      // core answers
      if (!peak && (bursts ? (cycle - live_start) % 22 == 0 : cycle % 2 == 0))
        for (int entries = 0; entries < (bursts ? 11 : 1) && core_tags.size() > 0 && core_due[0] <= cycle; entries++) begin
          int one, two;
          one = core_tags.pop_front();
          two = -1;
          void'(core_due.pop_front());
          offer_live(10'(one));
          if (core_tags.size() > 0 && core_due[0] <= cycle) begin
            two = core_tags.pop_front();
            void'(core_due.pop_front());
            offer_live(10'(two));
          end
          replies.push_back(miss_entry(dut.epoch, one, two));
        end

      // host and core at the peak
      if (peak && cycle < window_end)
        while (replies.size() < 8 && live_free.size() >= 4) begin
          notes.push_back(tags_note(live_free[0:3]));
          for (int t = 0; t < 4; t += singles ? 1 : 2) begin
            offer_live(10'(live_free[t]));
            if (!singles)
              offer_live(10'(live_free[t + 1]));
            replies.push_back(miss_entry(dut.epoch, live_free[t], singles ? -1 : live_free[t + 1]));
          end
          repeat (4) void'(live_free.pop_front());
        end

      // acknowledgements
      while (leaving.size() > 0 && leaving[0].due <= cycle) begin
        frame_t frame;
        frame = leaving.pop_front();
        if (frame.kind == FRAME_NEW) begin
          ack_seqs.push_back(frame.seq);
          ack_due.push_back(cycle + ACK_LAG);
        end
      end
      if (ack_due.size() > 0 && ack_due[0] <= cycle) begin
        logic [7:0] seq;
        while (ack_due.size() > 0 && ack_due[0] <= cycle) begin
          seq = ack_seqs.pop_front();
          void'(ack_due.pop_front());
          foreach (content_tags[seq][i])
            if (!owed_tag_set[content_tags[seq][i]])
              live_free.push_back(content_tags[seq][i]);
        end
        queue_ack(seq);
      end

      @(negedge clk);
      waited++;
      if (cycle >= window_end && core_tags.size() == 0 && replies.size() == 0 &&
          live_placed == live_offered && live_errors >= 144 && ack_due.size() == 0 && notes.size() == 0 &&
          dut.outstanding == 0 && dut.map_ready && !dut.intake_valid && !dut.staged_fill[0])
        break;
    end
    live_check = 0;
    repeat (100) @(negedge clk);

    // every owed tag once with an error, no other, and every live reply once
    if (waited >= 8000)
      live_fault($sformatf("%s: not settled: %0d of %0d live replies placed, %0d error replies, %0d frames outstanding",
                           name, live_placed, live_offered, live_errors, dut.outstanding));
    foreach (placed[t])
      if (owed_tag_set[t] && placed[t] != 1)
        live_fault($sformatf("%s: owed tag %0d answered %0d times with an error", name, t, placed[t]));
      else if (!owed_tag_set[t] && placed[t] != 0)
        live_fault($sformatf("%s: tag %0d answered with an error but not owed", name, t));
    foreach (live_waiting[t])
      if (live_waiting[t])
        live_fault($sformatf("%s: live reply of tag %0d never placed", name, t));
    if (dut.u_map.map_view != '0)
      live_fault($sformatf("%s: %0d tags left set in the map", name, $countones(dut.u_map.map_view)));
    if (late_replies > 0)
      live_fault($sformatf("%s: %0d live replies left behind more than %0d error replies", name, late_replies, ERRORS_AHEAD));
    if (errors_early > 0)
      live_fault($sformatf("%s: %0d error replies entered the intake register beside an entry fewer than %0d replies after the previous error",
                           name, errors_early, SINCE_ERROR));
    if (offered_owing < 20)
      live_fault($sformatf("%s: only %0d live replies offered while errors were owed, so the case was not reached",
                           name, offered_owing));

    // the peak's bounds
    if (peak && figures.owed_at < 0)
      live_fault($sformatf("%s: no owed tag after the exchange", name));
    if (peak && figures.queue_dry > 0)
      live_fault($sformatf("%s: the queue offered no entry in %0d cycles of the window, so the case was not reached", name, figures.queue_dry));
    if (peak && figures.in_time != 144)
      live_fault($sformatf("%s: %0d of 144 error replies placed within %0d cycles of the exchange, the last after %0d",
                           name, figures.in_time, PEAK_BOUND, error_last - exchange_at));
    if (peak && figures.span_slots > slot_bound)
      live_fault($sformatf("%s: %0d replies placed from the first owed tag to the last error, at most %0d",
                           name, figures.span_slots, slot_bound));
    if (peak && figures.crowded > 0)
      live_fault($sformatf("%s: %0d error replies placed fewer than %0d live replies after the previous one", name, figures.crowded, SINCE_ERROR));
    if (peak && figures.starved > 0)
      live_fault($sformatf("%s: %0d times more than %0d live replies placed in a row while errors were owed", name, figures.starved, SINCE_ERROR + 1));

    $display("framer_owed_live: %s: %0d error replies, the first %0d and the last %0d cycles after the exchange (%0.2f us)",
             name, live_errors, error_first - exchange_at, error_last - exchange_at, (error_last - exchange_at) * 8.333e-3);
    $display("framer_owed_live: %s: %0d live replies, the first %0d and the last %0d cycles after the exchange, %0d offered while errors were owed",
             name, live_placed, live_first - exchange_at, live_last - exchange_at, offered_owing);
    $display("framer_owed_live: %s: at most %0d error replies ahead of a live reply (bound %0d), %0d requests short of free tags, fewest replies since the previous error at an error beside an entry %0d",
             name, most_ahead, ERRORS_AHEAD, shortfall, fewest_since);
    if (peak && figures.owed_at >= 0 && error_last >= figures.owed_at)
      $display("framer_owed_live: %s: last error %0d cycles after the exchange (bound %0d), %0d replies placed from the first owed tag (bound %0d), %0d of them live (%0.3f, %0.1f M/s), %0d to %0d live replies between errors",
               name, error_last - exchange_at, PEAK_BOUND, figures.span_slots, slot_bound, figures.span_live,
               real'(figures.span_live) / figures.span_slots, 120.0 * figures.span_live / (error_last - figures.owed_at + 1), figures.gap_fewest, figures.gap_most);
    if (live_faults > 0)
      $display("framer_owed_live: %s FAILED with %0d faults", name, live_faults);
    peak = 0;
  endtask

  task automatic owed_live(input string first, input string second);
    int faults_all;
    owed_live_round(first);
    faults_all = live_faults;
    owed_live_round(second);
    faults_all += live_faults;
    if (faults_all > 0)
      $fatal(1, "framer_owed_live: FAILED");
    $display("framer_exchange: passed");
    $finish;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    rx_locked      <= 1'b1;
    partner_locked <= 1'b1;
    wait_framing();
    repeat (20) @(posedge clk);
    if ($test$plusargs("owed"))
      owed_across_retrain();
    if ($test$plusargs("treset"))
      resets_at_notes();
    if ($test$plusargs("repair"))
      repair_cases();
    if ($test$plusargs("take"))
      takes_at_retrains();
    if ($test$plusargs("error_time"))
      error_time();
    if ($test$plusargs("stress"))
      stress();
    if ($test$plusargs("interleave"))
      owed_live("continuous", "bursts");
    if ($test$plusargs("peak"))
      owed_live("pairs", "singles");
    for (int offset = 0; offset < 12; offset++)
      round(offset);
    $display("framer_exchange: %0d retrains within two cycles of an acknowledgement's take, %0d exchange waits ended by an older epoch, %0d tags not answered once",
             retrain_in_window, wrong, unanswered);
    if (retrain_in_window == 0)
      $fatal(1, "framer_exchange: no retrain met an acknowledgement's take, so the case was not reached");
    if (wrong > 0 || unanswered > 0)
      $fatal(1, "framer_exchange: FAILED");
    $display("framer_exchange: passed");
    $finish;
  end

endmodule
