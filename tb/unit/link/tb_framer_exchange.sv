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

  le_link_tx_framer dut (
    .clk, .rst, .rx_locked, .partner_locked, .tx_locked,
    .note_valid, .note, .note_pop,
    .reply_valid (1'b0),
    .reply_entry ('0),
    .reply_pop   (),
    .word, .epoch_gray, .count
  );

  // note queue
  note_t notes [$];

  assign note_valid = notes.size() > 0;
  assign note       = notes.size() > 0 ? notes[0] : '0;

  always @(posedge clk)
    if (note_pop)
      void'(notes.pop_front());

  task automatic send_tags(input logic [3:0] epoch, input int first);
    note_t entry;
    entry           = '0;
    entry.kind      = NOTE_TAGS;
    entry.epoch     = epoch;
    entry.tag_valid = 4'b1111;
    for (int t = 0; t < 4; t++)
      entry.tags[10*t +: 10] = 10'(first + t);
    notes.push_back(entry);
  endtask

  task automatic send_ack(input logic [3:0] epoch);
    note_t entry;
    entry       = '0;
    entry.kind  = NOTE_ACK;
    entry.epoch = epoch;
    entry.seq   = 8'hFF;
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

  // a retrain, then the first acknowledgement of the new epoch with the lock lost again
  // <offset> cycles after it is queued
  task automatic round(input int offset);
    offset_now = offset;
    rx_locked <= 1'b0;
    repeat (30) @(posedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    repeat (5) @(posedge clk);
    send_ack(dut.epoch);
    repeat (offset) @(posedge clk);
    rx_locked <= 1'b0;
    repeat (30) @(posedge clk);
    rx_locked <= 1'b1;
    wait_framing();
    wait_exchange();
    repeat (5) @(posedge clk);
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
    for (int offset = 0; offset < 12; offset++)
      round(offset);
    $display("framer_exchange: %0d retrains within two cycles of an acknowledgement's take, %0d exchange waits ended by an older epoch",
             retrain_in_window, wrong);
    if (retrain_in_window == 0)
      $fatal(1, "framer_exchange: no retrain met an acknowledgement's take, so the case was not reached");
    if (wrong > 0)
      $fatal(1, "framer_exchange: FAILED");
    $display("framer_exchange: passed");
    $finish;
  end

endmodule
