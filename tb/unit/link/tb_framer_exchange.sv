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
