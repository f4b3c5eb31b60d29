module le_link_rx_framer (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        flow_image,
  input  logic                                        locked,
  input  logic [le_pkg::RX_WORD_W-1:0]                word,
  input  logic [3:0]                                  link_epoch,
  input  logic                                        core_drained,
  input  logic                                        force_retrain,
  output logic                                        relock,
  output logic                                        partner_locked,

  output logic                                        rxq_write,
  output logic [le_link_pkg::RXQ_W-1:0]               rxq_entry,
  input  logic [le_link_pkg::RXQ_DEPTH_LOG2:0]        rxq_room,

  output logic                                        note_write,
  output le_link_pkg::note_t                          note,
  input  logic [le_link_pkg::NOTE_DEPTH_LOG2:0]       note_room,

  output logic [le_link_pkg::RX_COUNTERS-1:0]         count
);

  import le_pkg::*;
  import le_link_pkg::*;

  localparam logic [31:0] CRC_INIT     = 32'hFFFF_FFFF;
  localparam int          STRAY_LIMIT  = 2 * TRAIN_CYCLES;
  localparam int          RXQ_NEEDED   = 2 * RXQ_PAIRS;
  localparam int          NOTES_NEEDED = 8;
  // cycles after which a header that repeats the last nak and gap is queued again
  localparam int          NAK_AGAIN    = 16;

  // epoch of the frames taken, set only at configuration like the expected number
  logic [3:0] epoch = '0;

  // The deskewed word is registered again here, because its lanes' registers span the left
  // edge and the word feeds the crc terms and the pattern checks below.
  logic [RX_WORD_W-1:0] arrived;

  always_ff @(posedge clk)
    arrived <= word;

  // The data terms of the crc and the pattern checks are found two cycles ahead, first per
  // quarter of the word and then combined, so neither stage is more than two LUTs deep.
  localparam int QUARTER = RX_WORD_W / 4;

  logic [RX_WORD_W-1:0] settled, current;
  logic [3:0][31:0]     quarter_part, quarter_next;
  logic [3:0]           quarter_ones, quarter_zero, quarter_signal;
  logic                 head_data, head_idle;

  le_crc32 #(.WIDTH(RX_WORD_W)) u_crc_0 (
    .crc_in  ('0),
    .data    ({{(3*QUARTER){1'b0}}, arrived[QUARTER-1:0]}),
    .crc_out (quarter_next[0])
  );

  le_crc32 #(.WIDTH(RX_WORD_W)) u_crc_1 (
    .crc_in  ('0),
    .data    ({{(2*QUARTER){1'b0}}, arrived[2*QUARTER-1:QUARTER], {QUARTER{1'b0}}}),
    .crc_out (quarter_next[1])
  );

  le_crc32 #(.WIDTH(RX_WORD_W)) u_crc_2 (
    .crc_in  ('0),
    .data    ({{QUARTER{1'b0}}, arrived[3*QUARTER-1:2*QUARTER], {(2*QUARTER){1'b0}}}),
    .crc_out (quarter_next[2])
  );

  le_crc32 #(.WIDTH(RX_WORD_W)) u_crc_3 (
    .crc_in  ('0),
    .data    ({arrived[RX_WORD_W-1:3*QUARTER], {(3*QUARTER){1'b0}}}),
    .crc_out (quarter_next[3])
  );

  always_ff @(posedge clk)
    for (int q = 0; q < 4; q++) begin
      quarter_part[q]   <= quarter_next[q];
      quarter_ones[q]   <= &arrived[QUARTER*q +: QUARTER];
      quarter_zero[q]   <= ~|arrived[QUARTER*q +: QUARTER];
      quarter_signal[q] <= arrived[QUARTER*q +: QUARTER] == {(QUARTER/4){4'b0001}};
    end

  always_ff @(posedge clk) begin
    settled   <= arrived;
    head_data <= arrived[RX_WORD_W-1 -: 8] == SYNC_DATA;
    head_idle <= arrived[RX_WORD_W-1 -: 8] == SYNC_IDLE;
  end

  // training patterns and frame starts
  logic [31:0] data_part;
  logic        sync_data, sync_idle, sync_word, all_ones, all_zero, all_signal;

  always_ff @(posedge clk) begin
    current    <= settled;
    data_part  <= quarter_part[0] ^ quarter_part[1] ^ quarter_part[2] ^ quarter_part[3];
    sync_data  <= head_data;
    sync_idle  <= head_idle;
    all_ones   <= &quarter_ones;
    all_zero   <= &quarter_zero;
    all_signal <= &quarter_signal;
  end

  assign sync_word = sync_data || sync_idle;

  // training words after lock, until the first frame
  logic       framing, framing_now;
  logic       block_seen;
  logic [3:0] train_position;
  logic       train_error;

  assign framing_now = framing || sync_word;

  always_comb
    if (!block_seen)
      train_error = !(all_ones || all_zero || all_signal);
    else if (all_ones)
      train_error = train_position != 4'(TRAIN_CYCLES);
    else if (train_position == 4'd3)
      train_error = !(all_zero || all_signal);
    else
      train_error = !all_zero || train_position == 4'(TRAIN_CYCLES);

  // frame delineation and crc
  logic        in_frame;
  logic [3:0]  word_index;
  logic        start_data, start_idle, frame_word_valid, last_word, stray;
  logic [31:0] crc, crc_next, state_part, start_part;

  // a frame start word carries its kind, so it starts a frame with or without framing
  assign start_data       = !in_frame && sync_data;
  assign start_idle       = !in_frame && sync_idle;
  assign stray            = framing && !in_frame && !sync_word;
  assign frame_word_valid = start_data || in_frame;
  assign last_word        = in_frame && word_index == 4'(RX_FRAME_WORDS - 1);

  le_crc32 #(.WIDTH(RX_WORD_W)) u_crc_state (
    .crc_in  (crc),
    .data    ('0),
    .crc_out (state_part)
  );

  le_crc32 #(.WIDTH(RX_WORD_W)) u_crc_start (
    .crc_in  (CRC_INIT),
    .data    ('0),
    .crc_out (start_part)
  );

  assign crc_next = (in_frame ? state_part : start_part) ^ data_part;

  // frame words wait here until the crc is known
  logic [RX_WORD_W-1:0] frame_ram [16];
  logic [3:0]           write_address, frame_base;

  always_ff @(posedge clk)
    if (frame_word_valid)
      frame_ram[write_address] <= current;

  // frame word in one-hot form, so each slot head is enabled from a flop
  logic [RX_FRAME_WORDS-1:0] at_word;

  always_ff @(posedge clk)
    if (rst || !locked)
      at_word[RX_FRAME_WORDS-1:1] <= '0;
    else
      at_word[RX_FRAME_WORDS-1:1] <= at_word[RX_FRAME_WORDS-2:0];

  assign at_word[0] = start_data;

  // slot heads (tag and opcode), captured as the words pass
  // A flow slot that would end past the frame is kept empty.
  logic [TAG_SLOTS-1:0][11:0] slot_head;

  for (genvar i = 0; i < TAG_SLOTS; i++) begin : g_head
    localparam int L2_AT   = 32 + L2_SLOT_W * i;
    localparam int FLOW_AT = 32 + FLOW_SLOT_W * i;

    if (FLOW_AT + FLOW_SLOT_W > FRAME_W) begin : g_l2_only
      always_ff @(posedge clk)
        if (flow_image ? start_data : at_word[L2_AT / RX_WORD_W])
          slot_head[i] <= flow_image ? '0 : current[RX_WORD_W - 1 - L2_AT % RX_WORD_W -: 12];
    end else begin : g_both
      always_ff @(posedge clk)
        if (flow_image ? at_word[FLOW_AT / RX_WORD_W] : at_word[L2_AT / RX_WORD_W])
          slot_head[i] <= flow_image ? current[RX_WORD_W - 1 - FLOW_AT % RX_WORD_W -: 12]
                                     : current[RX_WORD_W - 1 - L2_AT % RX_WORD_W -: 12];
    end
  end

  // delineation state
  logic    check_data, check_idle;
  logic [7:0] header_seq, header_ack;
  logic       header_nak;
  logic [2:0] header_gap;
  logic [3:0] header_epoch;
  logic [6:0] stray_count;

  always_ff @(posedge clk) begin
    crc <= crc_next;
    if (start_data || start_idle) begin
      header_seq <= current[RX_WORD_W-9 -: 8];
      header_ack <= current[RX_WORD_W-17 -: 8];
      header_nak   <= current[RX_WORD_W-28];
      header_gap   <= current[RX_WORD_W-25 -: 3];
      header_epoch <= current[RX_WORD_W-29 -: 4];
    end
  end

  logic burst_trip;

  always_ff @(posedge clk)
    if (rst || !locked) begin
      relock         <= !rst && force_retrain;
      framing        <= 1'b0;
      block_seen     <= 1'b0;
      train_position <= '0;
      partner_locked <= 1'b0;
      in_frame       <= 1'b0;
      word_index     <= '0;
      check_data     <= 1'b0;
      check_idle     <= 1'b0;
      stray_count    <= '0;
      write_address  <= '0;
      frame_base     <= '0;
    end else begin
      check_data <= last_word;
      check_idle <= start_idle;

      if (!framing_now) begin
        relock <= train_error || force_retrain;
        if (all_ones) begin
          block_seen     <= 1'b1;
          train_position <= 4'd1;
        end else if (train_position != 4'(TRAIN_CYCLES)) begin
          train_position <= train_position + 1'b1;
        end
        if (block_seen && train_position == 4'd3)
          partner_locked <= all_signal;
      end else begin
        framing        <= 1'b1;
        partner_locked <= 1'b1;
        relock         <= (stray && stray_count == 7'(STRAY_LIMIT - 1)) || burst_trip || force_retrain;
      end

      if (start_data) begin
        in_frame   <= 1'b1;
        word_index <= 4'd1;
        frame_base <= write_address;
      end else if (in_frame) begin
        in_frame   <= !last_word;
        word_index <= word_index + 1'b1;
      end

      if (frame_word_valid)
        write_address <= write_address + 1'b1;

      if (stray)
        stray_count <= stray_count + 1'b1;
      else if (start_data || start_idle)
        stray_count <= '0;
    end

  // the expected number is set only at configuration and runs on across every retrain
  // and reset, so a request frame resent after either is never taken twice
  logic [7:0] expected = '0;

  // the frame's header, heads and place are held while its crc is checked,
  // because the next frame may start in the cycle after the last word
  logic                       verdict_data, verdict_idle, crc_good;
  logic [7:0]                 verdict_seq, verdict_ack;
  logic                       verdict_nak;
  logic [2:0]                 verdict_gap;
  logic [3:0]                 verdict_epoch;
  logic [TAG_SLOTS-1:0][11:0] verdict_heads;
  logic [3:0]                 verdict_base;

  // Data frames are ten words long, so the expected number has settled well before
  // a frame's header is compared with it here. A duplicate lies 1 to 16 frames behind the
  // expected one, and its distance takes a cycle more, which the same margin covers.
  logic       in_sequence, epoch_live, live_in_sequence, epoch_new, duplicate;
  logic [7:0] lag;

  always_ff @(posedge clk) begin
    crc_good      <= crc == 0;
    in_sequence   <= header_seq == expected;
    live_in_sequence <= header_seq == expected && header_epoch == link_epoch;
    lag           <= expected + ~header_seq;
    duplicate     <= lag < 8'(REPLAY_FRAMES);
    epoch_live    <= header_epoch == link_epoch;
    epoch_new     <= header_epoch != epoch;
    verdict_epoch <= header_epoch;
    verdict_seq   <= header_seq;
    verdict_ack   <= header_ack;
    verdict_nak   <= header_nak;
    verdict_gap   <= header_gap;
    verdict_heads <= slot_head;
    verdict_base  <= frame_base;
    if (rst || !locked) begin
      verdict_data <= 1'b0;
      verdict_idle <= 1'b0;
    end else begin
      verdict_data <= check_data;
      verdict_idle <= check_idle;
    end
  end

  // verdict, two cycles after the last word
  logic       room_ok, note_space, heard;

  // rooms are taken a cycle old, with a margin for the writes made meanwhile
  always_ff @(posedge clk) begin
    room_ok    <= rxq_room >= (RXQ_DEPTH_LOG2+1)'(RXQ_NEEDED + 1) && note_room >= (NOTE_DEPTH_LOG2+1)'(NOTES_NEEDED + 2);
    note_space <= note_room >= (NOTE_DEPTH_LOG2+1)'(3);
  end

  // drain rule
  // The queue's read pointer and core_drained reach this clock on synchronizers of their own,
  // and a pop can show in either first, so both must hold for DRAIN_SETTLE cycles.
  localparam logic [RXQ_DEPTH_LOG2:0] RXQ_EMPTY = (RXQ_DEPTH_LOG2+1)'(1 << RXQ_DEPTH_LOG2);

  logic [3:0] drain_count;
  logic       drained;

  always_ff @(posedge clk)
    if (rxq_room != RXQ_EMPTY || !core_drained) begin
      drain_count <= '0;
      drained     <= 1'b0;
    end else if (drain_count != 4'(DRAIN_SETTLE)) begin
      drain_count <= drain_count + 1'b1;
    end else begin
      drained <= 1'b1;
    end

  logic       accept, bad_crc, in_order, out_of_order, no_room, taken, nak_cause;

  // Frames of another epoch than the transmit side's are stale and only discarded, and a frame
  // of a new epoch is held back until the old requests have drained. Both count as out of
  // sequence. A verdict that meets rx_rst is not taken, as its notes would not be stopped by it.
  assign heard        = (verdict_data || verdict_idle) && crc_good && epoch_live;
  assign in_order     = live_in_sequence && (!epoch_new || drained);
  assign taken        = verdict_data && crc_good && in_order && room_ok;
  assign bad_crc      = verdict_data && !crc_good;
  assign out_of_order = verdict_data && crc_good && !in_order;
  assign no_room      = verdict_data && crc_good && in_order && !room_ok;
  assign accept       = !rst && taken;

  always_ff @(posedge clk)
    if (accept) begin
      expected <= expected + 1'b1;
      epoch    <= verdict_epoch;
    end

  // crc bursts
  // a window opens at a bad frame and holds it and the next frames up to CRC_BURST_FRAMES
  logic       frame_bad;
  logic [2:0] burst_bad;
  logic [3:0] burst_left;

  assign frame_bad  = (verdict_data || verdict_idle) && !crc_good;
  assign burst_trip = frame_bad && burst_left != 0 && burst_bad == 3'(CRC_BURST_BAD - 1);

  always_ff @(posedge clk)
    if (rst || !locked) begin
      burst_bad  <= '0;
      burst_left <= '0;
    end else if (verdict_data || verdict_idle) begin
      if (burst_left != 0) begin
        burst_left <= burst_left - 1'b1;
        burst_bad  <= burst_bad + 3'(frame_bad);
      end else if (frame_bad) begin
        burst_left <= 4'(CRC_BURST_FRAMES - 1);
        burst_bad  <= 3'd1;
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (verdict_data && crc_good && (in_sequence != (verdict_seq == expected)
        || duplicate != (8'(expected - verdict_seq - 1'b1) < 8'(REPLAY_FRAMES))))
      $error("sequence compared before the expected number settled");
`endif

  // drain an accepted frame into the receive queue as word pairs
  logic                 draining;
  logic [3:0]           drain_address, drain_index;
  logic [RX_WORD_W-1:0] drain_word, even_word;

  assign drain_word = frame_ram[drain_address];

  always_ff @(posedge clk)
    if (rst || !locked) begin
      draining  <= 1'b0;
      rxq_write <= 1'b0;
    end else begin
      rxq_write <= draining && drain_index[0];
      if (accept) begin
        draining      <= 1'b1;
        drain_address <= verdict_base;
        drain_index   <= '0;
      end else if (draining) begin
        draining      <= drain_index != 4'(RX_FRAME_WORDS - 1);
        drain_address <= drain_address + 1'b1;
        drain_index   <= drain_index + 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (!drain_index[0])
      even_word <= drain_word;
    rxq_entry <= {drain_index == 4'd1, epoch, even_word, drain_word};
  end

  // notes to the transmit side, in frame order
  // The notes of a frame taken are written whatever happens to the lock or to rx_rst
  // afterwards, because the host counts the frame as taken once its ACCEPT arrives and the
  // transmit side must then hold all its tags. The note queue keeps them across either.
  logic [7:0]                 ack_last;
  logic [7:0]                 ack_value  = '1;
  logic [3:0]                 ack_epoch  = '0;
  logic                       ack_pending = 1'b0;
  logic                       ack_nak     = 1'b0;
  logic [2:0]                 ack_gap     = '0;
  logic                       job_ack     = 1'b0;
  logic                       job_accept  = 1'b0;
  logic [TAG_NOTES-1:0]       job_tags    = '0;
  logic                       merge, nak_pending, nak_done, nak_last, nak_again;
  logic [2:0]                 gap_last;
  logic [3:0]                 nak_quiet;
  logic [12*TAG_SLOTS-1:0]   job_heads;
  logic [7:0]                 job_seq;
  logic                       take_job_ack, take_tags, take_accept, take_ack, take_nak;
  logic [1:0]                 tag_note;

  // The host names an open gap in every header, so a header that repeats the last nak and gap
  // is queued only every NAK_AGAIN cycles, which keeps the note queue's load near that of the
  // acknowledgements alone.
  assign nak_again = nak_quiet == 4'(NAK_AGAIN - 1);
  assign merge     = heard && (verdict_ack != ack_last || verdict_epoch != ack_epoch
                               || verdict_nak && (!nak_last || verdict_gap != gap_last || nak_again));

  always_comb begin
    tag_note = '0;
    for (int n = TAG_NOTES - 1; n >= 0; n--)
      if (job_tags[n])
        tag_note = 2'(n);
  end

  always_comb begin
    take_job_ack = 1'b0;
    take_tags    = 1'b0;
    take_accept  = 1'b0;
    take_ack     = 1'b0;
    take_nak     = 1'b0;
    if (note_space) begin
      if (job_ack)
        take_job_ack = 1'b1;
      else if (|job_tags)
        take_tags = 1'b1;
      else if (job_accept)
        take_accept = 1'b1;
      else if (ack_pending)
        take_ack = 1'b1;
      else if (nak_pending)
        take_nak = 1'b1;
    end
  end

  // four slot heads per note, the last note short
  logic [TAGS_PER_NOTE-1:0]    group_valid;
  logic [10*TAGS_PER_NOTE-1:0] group_tags;

  always_comb begin
    group_valid = '0;
    group_tags  = '0;
    for (int t = 0; t < TAGS_PER_NOTE; t++)
      for (int i = 0; i < TAG_SLOTS; i++)
        if (i == TAGS_PER_NOTE * tag_note + t) begin
          group_valid[t]          = job_heads[12*i +: 2] != OP_EMPTY;
          group_tags[10*t +: 10]  = job_heads[12*i + 2 +: 10];
        end
  end

  note_t note_next;

  always_comb begin
    note_next = '0;
    note_next.epoch = epoch;
    if (take_job_ack || take_ack) begin
      note_next.kind  = NOTE_ACK;
      note_next.epoch = ack_epoch;
      note_next.seq   = ack_value;
      note_next.nak   = ack_nak;
      // an acknowledgement has no tags, so its note carries the nak's gap in the tag field
      note_next.tags[2:0] = ack_gap;
    end else if (take_tags) begin
      note_next.kind      = NOTE_TAGS;
      note_next.tag_valid = group_valid;
      note_next.tags      = group_tags;
    end else if (take_accept) begin
      note_next.kind = NOTE_ACCEPT;
      note_next.seq  = job_seq;
    end else begin
      note_next.kind = NOTE_NAK;
      note_next.seq  = expected - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    note_write <= take_job_ack || take_tags || take_accept || take_ack || take_nak;
    note       <= note_next;
  end

  function automatic logic [TAG_NOTES-1:0] tag_groups(logic [12*TAG_SLOTS-1:0] heads);
    tag_groups = '0;
    for (int i = 0; i < TAG_SLOTS; i++)
      if (heads[12*i +: 2] != OP_EMPTY)
        tag_groups[i / TAGS_PER_NOTE] = 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    // a newer header replaces the waiting one whole, because a gap is counted from its own
    // acknowledgement and the host names an open gap in every header
    if (merge) begin
      ack_pending <= 1'b1;
      ack_value   <= verdict_ack;
      ack_epoch   <= verdict_epoch;
      ack_nak     <= verdict_nak;
      ack_gap     <= verdict_nak ? verdict_gap : 3'd0;
    end else if (take_ack || take_job_ack) begin
      ack_pending <= 1'b0;
      ack_nak     <= 1'b0;
    end

    if (accept) begin
      job_ack    <= merge || (ack_pending && !take_ack);
      job_tags   <= tag_groups(verdict_heads);
      job_heads  <= verdict_heads;
      job_accept <= 1'b1;
      job_seq    <= verdict_seq;
    end else begin
      if (take_job_ack)
        job_ack <= 1'b0;
      if (take_tags)
        job_tags[tag_note] <= 1'b0;
      if (take_accept)
        job_accept <= 1'b0;
    end
  end

  // The nak of a discarded frame is set a cycle after its verdict, which keeps the verdict's
  // fan-in off nak_pending. No frame is accepted in that cycle, as verdicts of data frames lie
  // a frame apart.
  always_ff @(posedge clk)
    nak_cause <= verdict_data && !taken && !(crc_good && duplicate);

`ifndef SYNTHESIS
  logic verdict_data_last;

  always_ff @(posedge clk)
    verdict_data_last <= verdict_data;

  always @(posedge clk)
    if (verdict_data_last && verdict_data)
      $error("data verdicts in adjacent cycles");
`endif

  always_ff @(posedge clk)
    if (rst || !locked) begin
      ack_last    <= '1;
      nak_last    <= 1'b0;
      gap_last    <= '0;
      nak_quiet   <= '0;
      nak_pending <= 1'b0;
      nak_done    <= 1'b0;
    end else begin
      if (merge) begin
        ack_last <= verdict_ack;
        nak_last <= verdict_nak;
        gap_last <= verdict_gap;
      end
      if (merge && verdict_nak)
        nak_quiet <= '0;
      else if (!nak_again)
        nak_quiet <= nak_quiet + 1'b1;

      if (accept)
        nak_done <= 1'b0;

      // A duplicate repeats frames already taken, so it sets no nak. A nak for it would rewind
      // the host behind frames taken since, whose resends would be duplicates again.
      if (nak_cause && !nak_done) begin
        nak_pending <= 1'b1;
        nak_done    <= 1'b1;
      end else if (take_nak) begin
        nak_pending <= 1'b0;
      end
    end

  // counts
  always_ff @(posedge clk)
    if (rst)
      count <= '0;
    else
      count <= {relock && locked, no_room, out_of_order, bad_crc, accept};

endmodule
