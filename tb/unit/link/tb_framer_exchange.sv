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
  assign note_valid  = notes.size() > 0;
  assign note        = notes.size() > 0 ? notes[0] : '0;

  always @(posedge clk) begin
    reply_taken <= reply_pop;
    note_taken  <= note_pop;
  end

  always @(negedge clk) begin
    if (reply_taken)
      void'(replies.pop_front());
    if (note_taken)
      void'(notes.pop_front());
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
  int         offset_now;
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
      if (wrong <= 3)
        $display("lock lost %0d cycles after the queueing: exchange wait ended at epoch %0d by an acknowledgement of epoch %0d",
                 offset_now, dut.epoch, taken_epoch);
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

  // a retrain, then the first acknowledgement of the new epoch, in a request frame with four
  // tags, with the lock lost again <offset> cycles after it is queued; the core answers the four
  // requests in the epoch of their frame, and each tag must be answered once
  int unanswered = 0;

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
    repeat (300) @(posedge clk);
    for (int t = first; t < first + 4; t++)
      if (answers[t] != 1) begin
        unanswered++;
        if (unanswered <= 4)
          $display("lock lost %0d cycles after the queueing: tag %0d answered %0d times", offset, t, answers[t]);
      end
    send_ack(dut.epoch, dut.next_seq - 8'd1);
    repeat (100) @(posedge clk);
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
    for (int t = 0; t < count; t += 2) begin
      reply_t one, two;
      one        = '0;
      one.tag    = 10'(first + t);
      one.status = ST_MISS;
      two        = one;
      two.tag    = 10'(first + t + 1);
      replies.push_back({dut.epoch, two, one});
    end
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
