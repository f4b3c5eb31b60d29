module le_link_tx_framer (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  rx_locked,
  input  logic                                  partner_locked,
  output logic                                  tx_locked,

  input  logic                                  note_valid,
  input  le_link_pkg::note_t                    note,
  output logic                                  note_pop,

  input  logic                                  reply_valid,
  input  logic [2*le_pkg::REPLY_W+3:0]          reply_entry,
  output logic                                  reply_pop,

  output logic [le_pkg::TX_WORD_W-1:0]          word,
  output logic [3:0]                            epoch_gray,
  output logic [le_link_pkg::TX_COUNTERS-1:0]   count
);

  import le_pkg::*;
  import le_link_pkg::*;

  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam int          LAST_DATA   = TX_FRAME_WORDS - 1;
  localparam int          LAST_IDLE   = 1;
  localparam int          LAST_SLOTS  = TX_FRAME_WORDS - 2;
  localparam int          STAGED      = 4;

  localparam logic [1:0] KIND_IDLE   = 2'd0;
  localparam logic [1:0] KIND_NEW    = 2'd1;
  localparam logic [1:0] KIND_RESEND = 2'd2;
  localparam logic [1:0] KIND_REPAIR = 2'd3;

  // training until both ends have locked
  logic       framing, framing_next;
  logic [3:0] train_position;
  logic [3:0] train_nibble;

  assign tx_locked = framing;

  // link epoch
  // The epoch steps as framing stops, for a retrain or a transmit reset, and the replies of
  // the old epoch are dropped from then on. Data frames wait for the exchange, the first
  // acknowledgement of the new epoch. None of this is reset.
  // The exchange applies its acknowledgement like any other and resets the window from the
  // new base a cycle later, so the resets stay out of the acknowledgement's own paths; data
  // frames wait until then.
  logic [3:0] epoch        = '0;
  logic       live         = 1'b0;
  logic       exchange_due = 1'b0;
  logic       exchange_q   = 1'b0;
  logic       retrain_start, exchange;
  // epoch in which the exchange's acknowledgement was taken; an exchange whose epoch has
  // passed by the time it is made leaves exchange_due set, so every retrain_start leads to
  // an exchange of the epoch it starts
  logic [3:0] ack_epoch, exchange_epoch;

  assign retrain_start = live && !framing;

  always_ff @(posedge clk) begin
    live       <= framing;
    exchange_q <= exchange;
    if (retrain_start)
      epoch <= epoch + 1'b1;
    if (retrain_start)
      exchange_due <= 1'b1;
    else if (exchange_q && exchange_epoch == epoch)
      exchange_due <= 1'b0;
    if (exchange)
      exchange_epoch <= ack_epoch;
    epoch_gray <= epoch ^ (epoch >> 1);
  end

  always_comb
    case (train_position)
      4'd0:    train_nibble = 4'b1111;
      4'd3:    train_nibble = {3'b000, rx_locked};
      default: train_nibble = 4'b0000;
    endcase

  always_ff @(posedge clk)
    if (rst) begin
      framing        <= 1'b0;
      train_position <= '0;
    end else begin
      framing <= framing_next;
      if (framing)
        train_position <= '0;
      else
        train_position <= (train_position == 4'(TRAIN_CYCLES - 1)) ? '0 : train_position + 1'b1;
    end

  // Framing starts only after two whole blocks have carried S = 1. A lock that comes after
  // the S nibble of a block would otherwise start framing with no S = 1 ever sent, and the
  // other end, still waiting for it, would never leave training.
  logic [1:0] s_blocks;

  always_ff @(posedge clk)
    if (rst || framing || !rx_locked)
      s_blocks <= '0;
    else if (train_position == 4'd3 && s_blocks != 2'd2)
      s_blocks <= s_blocks + 1'b1;

  // replay window; it and the acknowledgement sent are set only at configuration and run on
  // across every retrain and reset, so a frame resent after either keeps its number
  logic [7:0] next_seq      = '0;
  logic [7:0] send_seq      = '0;
  logic [7:0] base          = '0;
  logic [7:0] outstanding   = '0;
  logic [7:0] send_distance = '0;
  logic [7:0] ack_out       = '1;
  logic       caught_up     = 1'b1;
  logic [7:0] next_after    = 8'd1;
  logic       nak_out;
  logic [9:0] timer;

  // replies staged for the slots, in a ring of four, with a fill in thermometer code
  // (bit i set while more than i replies are staged)
  reply_t [STAGED-1:0] staged;
  logic [1:0]          read_pointer, write_pointer;
  logic [STAGED-1:0]   staged_fill;
  reply_t              staged_first, staged_second;

  assign staged_first  = staged[read_pointer];
  assign staged_second = staged[read_pointer + 1'b1];

  // frame kind, chosen a cycle ahead; a resend found empty at the start
  // (an acknowledgement moved the send pointer up meanwhile) becomes an idle frame, and so
  // does a repair due to start in the cycle an acknowledgement is applied or the cycle after
  logic [1:0] kind_q, kind, kind_ahead, kind_choice;
  logic       list_room, repair_start, copy_start, repair_ready, new_ready;
  logic       copy_ahead    = 1'b0;
  logic       repair_due    = 1'b0;
  logic       repair_live   = 1'b0;
  logic       repair_recent = 1'b0;
  logic [7:0] repair_seq    = '0;
  logic [3:0] repair_left   = '0;
  logic [6:0] repair_age    = '0;
  logic       copy_due      = 1'b0;
  logic       copy_live     = 1'b0;
  logic [7:0] copy_seq      = '0;
  logic [7:0] repair_number;
  logic       ack_valid     = 1'b0;
  logic       ack_near      = 1'b0;
  logic [4:0] word_count, frame_last;
  logic [7:0] frame_seq_q, frame_seq;
  logic       at_start, last_word, new_frame;
  header_t    header;

  assign new_frame    = at_start ? kind_ahead == KIND_NEW : kind_q == KIND_NEW;
  assign repair_ready  = (repair_due && repair_live) || (copy_due && copy_live);
  assign repair_start  = kind_ahead == KIND_REPAIR && repair_due && repair_live && !ack_near;
  assign copy_start    = kind_ahead == KIND_REPAIR && copy_ahead && copy_due && copy_live && !ack_near;
  assign repair_number = copy_ahead ? copy_seq : repair_seq;

  always_comb begin
    kind = kind_q;
    if (at_start)
      kind = ((kind_ahead == KIND_RESEND && caught_up) || (kind_ahead == KIND_REPAIR && !(repair_start || copy_start)))
             ? KIND_IDLE : kind_ahead;

    new_ready = staged_fill[0] && outstanding < 8'(REPLAY_FRAMES) && list_room;
    if (exchange_due)
      kind_choice = KIND_IDLE;
    else if (repair_ready)
      kind_choice = KIND_REPAIR;
    else if (!caught_up)
      kind_choice = KIND_RESEND;
    else if (new_ready)
      kind_choice = KIND_NEW;
    else
      kind_choice = KIND_IDLE;
  end

  // the last word of a frame is known a cycle ahead: an idle frame has two words
  assign frame_last = (kind_q == KIND_IDLE) ? 5'(LAST_IDLE) : 5'(LAST_DATA);
  assign frame_seq  = !at_start ? frame_seq_q : new_frame ? next_seq
                    : repair_start || copy_start ? repair_number : send_seq;

  // framing ends at a frame boundary, so every reply taken into a frame is in the replay buffer
  always_comb begin
    framing_next = framing;
    if (framing)
      framing_next = rx_locked || !last_word;
    else if (train_position == 4'(TRAIN_CYCLES - 1) && rx_locked && partner_locked && s_blocks == 2'd2)
      framing_next = 1'b1;
  end

  always_comb begin
    header.sync  = (kind == KIND_IDLE) ? SYNC_IDLE : SYNC_DATA;
    header.seq   = frame_seq;
    header.ack   = ack_out;
    header.zero  = '0;
    header.nak   = nak_out;
    header.epoch = epoch;
  end

  // slots for this word; the schedule of 40-bit slots in 48-bit words repeats every
  // five words, so the bits left over from the last word follow from the word count alone
  logic       filling, filling_next, needs_two;
  logic [5:0] left_count, left_count_next;
  logic [1:0] slots_taken;
  reply_t     slot_first, slot_second;

  assign filling_next = framing_next && (last_word ? kind_choice == KIND_NEW
                                         : new_frame && word_count < 5'(LAST_SLOTS));

  always_comb begin
    slots_taken = '0;
    if (filling)
      slots_taken = (needs_two && staged_fill[1]) ? 2'd2 : 2'(staged_fill[0]);

    slot_first  = (slots_taken != 0) ? staged_first : '0;
    slot_second = (slots_taken == 2) ? staged_second : '0;

    left_count_next = left_count;
    if (filling)
      left_count_next = at_start ? 6'd24 : needs_two ? left_count + 6'd32 : left_count - 6'd8;
  end

  // reply intake, dropping replies of another epoch
  // The entry comes straight from the output register of the queue's block RAM. Its valid
  // replies are packed to the front in an intake register, so the ring's write selects
  // depend on the write pointer alone and its enables on flags. The intake register loads
  // whenever it is open, valid or not, so its enable is one LUT of flops.
  logic                 first_valid, second_valid, space_for_two;
  reply_t               first_reply, second_reply;
  logic [3:0]           reply_epoch;
  logic                 intake_valid, intake_open, intake_take, packed_first, packed_second;
  reply_t               packed_reply, spare_reply;

  // Error replies owed after an exchange share the intake register with the queue, so the
  // staging ring keeps its one source. An error enters while the queue offers nothing, or
  // ahead of the queue's entry once the intake has taken at least nine of the queue's replies
  // since the last error. The queue's replies, which the latency bound covers, so keep at
  // least nine of every ten reply slots while errors are owed, and the errors at least one of
  // every eleven when the queue never empties. The queue's read side is not reset with the
  // framer, so nothing is popped during rst.
  logic       owed_valid, owed_ready, error_take;
  logic [9:0] owed_tag;
  reply_t     error_reply;
  // replies taken from the queue since the last error, held once it reaches nine (at most ten)
  logic [3:0] since_error = '0;
  logic       error_turn;

  assign {reply_epoch, second_reply, first_reply} = reply_entry;
  assign first_valid   = reply_epoch == epoch && first_reply.status != ST_EMPTY;
  assign second_valid  = reply_epoch == epoch && second_reply.status != ST_EMPTY;
  assign space_for_two = !staged_fill[STAGED-2];
  assign intake_take   = framing && intake_valid && space_for_two;
  assign intake_open   = !intake_valid || (framing && space_for_two);
  // no owed tag is taken while an exchange is due: the exchange scans the map again, and an
  // error reply staged before it would answer that tag twice in the new epoch
  assign error_turn    = since_error >= 4'd9;
  assign owed_ready    = owed_valid && !exchange_due && (!reply_valid || error_turn);
  assign error_take    = intake_open && owed_ready && !rst;
  assign reply_pop     = reply_valid && intake_open && !owed_ready && !rst;

  always_ff @(posedge clk)
    if (rst || error_take)
      since_error <= '0;
    else if (reply_pop && !error_turn)
      since_error <= since_error + 4'(first_valid) + 4'(second_valid);
  always_comb begin
    error_reply        = '0;
    error_reply.tag    = owed_tag;
    error_reply.status = ST_ERROR;
  end

  // the intake was packed against the old epoch, so it is emptied as a retrain starts
  always_ff @(posedge clk)
    if (rst || retrain_start)
      intake_valid <= 1'b0;
    else if (intake_open)
      intake_valid <= reply_valid || owed_ready;

  always_ff @(posedge clk) begin
    if (intake_open) begin
      packed_first  <= owed_ready || first_valid || second_valid;
      packed_second <= !owed_ready && first_valid && second_valid;
      packed_reply  <= owed_ready ? error_reply : first_valid ? first_reply : second_reply;
      spare_reply   <= second_reply;
    end
  end

  // The fill moves down by the slots taken and up by the replies added. Shifts rather than
  // an adder keep the space for two more replies a few LUTs from flops.
  logic [STAGED-1:0] fill_taken, fill_next;

  assign fill_taken = staged_fill >> slots_taken;

  always_comb begin
    fill_next = fill_taken;
    if (intake_take && packed_second)
      fill_next = {fill_taken[STAGED-3:0], 2'b11};
    else if (intake_take && packed_first)
      fill_next = {fill_taken[STAGED-2:0], 1'b1};
  end

  always_ff @(posedge clk)
    if (rst || retrain_start) begin
      staged        <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      staged_fill   <= '0;
    end else begin
      read_pointer  <= read_pointer + slots_taken;
      staged_fill   <= fill_next;
      if (intake_take)
        write_pointer <= write_pointer + 2'(packed_first) + 2'(packed_second);
      if (intake_take) begin
        if (packed_first)
          staged[write_pointer] <= packed_reply;
        if (packed_second)
          staged[write_pointer + 1'b1] <= spare_reply;
      end
    end

  // notes from the receive side, registered with their distance from the base
  // The queue is not reset with the framer, so nothing is taken during rst. A note's epoch
  // is compared as the note is taken. A note already taken waits through rst and is applied
  // after it, like the window it moves, because a lost acknowledgement leaves its tags set
  // when the host reuses them, and a lost set leaves a tag unanswered after a retrain. It is
  // no longer current after rst, so it is never taken for the exchange.
  /* verilator lint_off UNUSEDSIGNAL */
  note_t      note_q = '0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       note_q_valid   = 1'b0;
  logic       note_q_current = 1'b0;
  logic       map_ready;
  logic [7:0] clear_seq;
  logic [7:0] note_distance, base_next, send_next, outstanding_next, send_distance_next;
  logic       note_ack, advance, behind, rewind, timeout, sending, sent, created, nak_taken, repair_set;

  assign note_ack = note_q_valid && note_q.kind == NOTE_ACK;

  always_ff @(posedge clk)
    if (rst) begin
      note_q_current <= 1'b0;
    end else begin
      note_q_valid <= note_pop;
      if (note_pop) begin
        note_q         <= note;
        // a note taken as the epoch steps belongs to the old epoch, though it still matches
        // the epoch register
        note_q_current <= note.epoch == epoch && !retrain_start;
        note_distance  <= note.seq - base;
      end
    end

  // acknowledgement stage
  // An acknowledgement is compared with the window a cycle before it is applied, against the
  // values the window will have then. The next note waits while an acknowledgement is in
  // either stage and for one cycle after it is applied, until the moved base shows in the
  // map's registered ready flag. Neither the base nor the distance is then stale, and the map
  // takes every note after the clears of the acknowledgement before it.
  logic       ack_held  = 1'b0;
  logic       ack_nak, ack_exchange, ack_counted, ack_within, ack_behind;
  logic [2:0] ack_gap;
  logic [7:0] ack_following, ack_distance, ack_resume;
  logic       repair_starting, copy_starting;

  assign repair_starting = framing && at_start && repair_start;
  assign copy_starting   = framing && at_start && copy_start;

  assign note_pop = !rst && note_valid && map_ready && !note_ack && !ack_valid && !ack_held;
  assign exchange = !rst && ack_valid && ack_exchange && !exchange_q;

  always_ff @(posedge clk)
    if (!rst) begin
      ack_valid <= note_ack;
      ack_held  <= ack_valid;
      ack_near  <= note_ack || ack_valid;
    end

  always_ff @(posedge clk) begin
    ack_nak       <= note_q.nak;
    ack_gap       <= note_q.tags[2:0];
    ack_exchange  <= exchange_due && note_q_current;
    ack_epoch     <= epoch;
    ack_following <= note_q.seq + 1'b1;
    ack_distance  <= note_distance;
    ack_counted   <= note_distance != 8'hFF;
    ack_within    <= created ? note_distance <= outstanding : note_distance < outstanding;
    ack_behind    <= rewind || (sent ? send_distance < note_distance : send_distance <= note_distance);
    // the next frame to repair, counted from the frame after the acknowledged one; no other
    // acknowledgement is applied in this cycle, so only a repair's start can move it
    ack_resume    <= repair_seq + ~note_q.seq + 8'(repair_starting);
  end

  // the acknowledged count is the distance plus one, and minus that is the distance inverted
  assign advance   = ack_valid && ack_counted && ack_within;
  assign behind    = ack_behind;
  assign nak_taken = ack_valid && ack_nak;
  assign rewind    = timeout || !framing;
  assign base_next = advance ? ack_following : base;
  assign sending   = framing && at_start && (kind == KIND_RESEND || (kind == KIND_NEW && caught_up));

  // The send pointer can meet the next frame number in three ways, each compared from flops
  // alone, so the window's own decision only selects among them. No data frame leaves
  // between a retrain and the exchange, so the send pointer is at the base when the exchange
  // moves the next number there, and the flag is simply set.
  logic       moved_to_base, caught_at_ack, caught_at_base, caught_at_send;
  logic [7:0] next_seq_next;

  assign next_seq_next  = created ? next_after : next_seq;
  assign moved_to_base  = rewind || (advance && behind);
  assign caught_at_ack  = ack_following == next_seq_next;
  assign caught_at_base = base == next_seq_next;
  assign caught_at_send = send_seq + 8'(sent) == next_seq_next;

  // repair
  // A nak names a run of frames from the one after its acknowledgement. The frames already
  // repaired within REPAIR_HOLD cycles are not sent again, because the host names them until
  // their repairs have reached it, so the run resumes at the next frame not yet repaired. A
  // later acknowledgement moves a run up to the new base and shortens it, and the run ends
  // when it is empty or its next frame is no longer outstanding. A nak before the exchange
  // asks for nothing. No repair starts in the cycle an acknowledgement is applied or the
  // cycle after, when the live flag still shows the window before it, so a repair never
  // carries an acknowledged number, and a nak that leaves nothing outstanding costs at most
  // an idle frame. The live flag is set at once by a nak, whose run is most often live.
  logic       resume_behind, resume_near;
  logic [4:0] run_left, left_after_ack;

  assign repair_set     = nak_taken && framing && !exchange_due;
  assign resume_behind  = ack_resume[7];
  assign resume_near    = repair_recent && ack_resume[7:4] == 4'h0;
  assign run_left       = resume_near ? 5'(ack_gap) + 5'd1 - 5'(ack_resume[3:0]) : 5'(ack_gap) + 5'd1;
  // the run left after an acknowledgement 1 to 16 frames past its next frame, plus 16
  assign left_after_ack = 5'(repair_left) + 5'(ack_resume[3:0]);

  always_ff @(posedge clk) begin
    repair_live <= repair_set || 8'(repair_seq - base) < outstanding;
    if (!framing || timeout || exchange_q) begin
      repair_due <= 1'b0;
    end else if (repair_set) begin
      repair_due  <= !run_left[4] && run_left != 0;
      repair_seq  <= resume_near ? repair_seq : base_next;
      repair_left <= run_left[3:0];
    end else if (advance && resume_behind) begin
      repair_due  <= repair_due && ack_resume[7:4] == 4'hF && left_after_ack[4] && left_after_ack[3:0] != 0;
      repair_seq  <= base_next;
      repair_left <= left_after_ack[3:0];
    end else if (!repair_live) begin
      repair_due <= 1'b0;
    end else if (repair_starting) begin
      repair_due  <= repair_left != 4'd1;
      repair_seq  <= repair_seq + 1'b1;
      repair_left <= repair_left - 1'b1;
    end
  end

  // second copy
  // A repair frame is sent again at once, so a lost repair costs one frame and not a round
  // trip. The next frame of a run goes first and takes the copy's place, because a run of two
  // frames means two frames were lost, which spends the fault budget. The copy moves nothing
  // in the run, and repair_start needs no term for it: a run that was not ready when
  // copy_ahead was set can only become ready through an acknowledgement, which blocks the
  // start. The acknowledgement's stages are therefore unchanged.
  always_ff @(posedge clk) begin
    copy_live <= repair_starting || 8'(copy_seq - base) < outstanding;
    if (repair_starting)
      copy_seq <= repair_seq;
    if (!framing || timeout || exchange_q)
      copy_due <= 1'b0;
    else if (repair_starting)
      copy_due <= 1'b1;
    else if (copy_starting || !copy_live)
      copy_due <= 1'b0;
  end

  // the hold restarts at the copy, the host's last chance to take the frame
  always_ff @(posedge clk)
    if (!framing || timeout || exchange_q) begin
      repair_recent <= 1'b0;
    end else if (repair_starting || copy_starting) begin
      repair_recent <= 1'b1;
      repair_age    <= '0;
    end else begin
      repair_age <= repair_age + 1'b1;
      if (repair_age == 7'(REPAIR_HOLD - 1))
        repair_recent <= 1'b0;
    end

  // a data frame's start moves the pointers a cycle later, long before the next start, unless
  // the send pointer is set in the start cycle itself; a send pointer left behind the new base
  // moves up to it, and waits at the base in training
  always_comb begin
    outstanding_next = advance ? outstanding + ~ack_distance + 8'(created) : outstanding + 8'(created);
    if (moved_to_base) begin
      send_next          = base_next;
      send_distance_next = '0;
    end else begin
      send_next          = send_seq + 8'(sent);
      send_distance_next = advance ? send_distance + ~ack_distance + 8'(sent) : send_distance + 8'(sent);
    end
  end

  // The exchange drops every unacknowledged frame and numbers on from the acknowledged one.
  // Until then only idle frames leave, and every acknowledgement leaves the send pointer at
  // the base, so it needs no reset.
  always_ff @(posedge clk)
    if (!rst) begin
      base          <= base_next;
      send_seq      <= send_next;
      next_seq      <= exchange_q ? base : next_seq_next;
      next_after    <= exchange_q ? base + 1'b1 : next_seq_next + 1'b1;
      outstanding   <= exchange_q ? '0 : outstanding_next;
      send_distance <= send_distance_next;
      caught_up     <= exchange_q || (moved_to_base ? (advance ? caught_at_ack : caught_at_base) : caught_at_send);
      if (note_q_valid && (note_q.kind == NOTE_ACCEPT || note_q.kind == NOTE_NAK))
        ack_out <= note_q.seq;
    end

  // The tags of a frame are kept until the map has cleared them, so a new frame needs their
  // place. The room is taken from the registered pointers with one frame to spare, because a
  // frame may start in the cycle the flag is registered.
  always_ff @(posedge clk)
    list_room <= 8'(next_seq - clear_seq) < 8'(REPLAY_FRAMES - 1);

  // outstanding tags, with the tags of every reply slot of the frames in the window
  logic [4:0] slot_index, slot_at;
  logic       note_tags;

  assign slot_at = at_start ? '0 : slot_index;

  // Icarus takes a package constant in a port expression for an implicit net
  assign note_tags = !rst && note_q_valid && note_q.kind == NOTE_TAGS;

  always_ff @(posedge clk)
    if (filling)
      slot_index <= slot_at + (needs_two ? 5'd2 : 5'd1);

  le_link_tag_map u_map (
    .clk        (clk),
    .rst        (rst),
    .set_valid  (note_tags),
    .set_mask   (note_q.tag_valid),
    .set_tags   (note_q.tags),
    .base       (base),
    .clear_seq  (clear_seq),
    .ready      (map_ready),
    .slot_write (filling),
    .slot_frame (frame_seq[3:0]),
    .slot_index (slot_at),
    .slot_count (needs_two ? 2'd2 : 2'd1),
    .slot_used  ({needs_two && staged_fill[1], staged_fill[0]}),
    .slot_tags  ({staged_second.tag, staged_first.tag}),
    .scan_start (exchange),
    .owed_valid (owed_valid),
    .owed_tag   (owed_tag),
    .owed_take  (error_take)
  );

`ifndef SYNTHESIS
  // a new frame fills exactly its reply slots
  always @(posedge clk)
    if (filling && slot_at + (needs_two ? 5'd2 : 5'd1) > 5'(REPLY_SLOTS))
      $error("reply slot %0d beyond the frame", slot_at + 1'b1);
`endif

  // nak stays set in every header until a frame is accepted, so a reply frame lost with it
  // costs the host one frame; the host rewinds once per acknowledgement and epoch
  always_ff @(posedge clk)
    if (rst || retrain_start)
      nak_out <= 1'b0;
    else if (note_q_valid && note_q.kind == NOTE_NAK)
      nak_out <= 1'b1;
    else if (note_q_valid && note_q.kind == NOTE_ACCEPT)
      nak_out <= 1'b0;

  always_ff @(posedge clk)
    if (rst || !framing) begin
      timer       <= '0;
      timeout     <= 1'b0;
      word_count  <= '0;
      at_start    <= 1'b1;
      last_word   <= 1'b0;
      kind_q      <= KIND_IDLE;
      kind_ahead  <= KIND_IDLE;
      copy_ahead  <= 1'b0;
      frame_seq_q <= '0;
      filling     <= 1'b0;
      needs_two   <= 1'b0;
      left_count  <= '0;
      sent        <= 1'b0;
      created     <= 1'b0;
    end else begin
      sent    <= sending && !(rewind || (advance && behind));
      created <= at_start && kind == KIND_NEW;

      if (outstanding == 0 || advance || rewind)
        timer <= '0;
      else
        timer <= timer + 1'b1;
      timeout <= timer == 10'(REPLAY_TIMEOUT - 2) && !(outstanding == 0 || advance || rewind);

      word_count  <= last_word ? '0 : word_count + 1'b1;
      at_start    <= last_word;
      last_word   <= at_start ? kind == KIND_IDLE : word_count + 1'b1 == frame_last;
      kind_q      <= kind;
      kind_ahead  <= kind_choice;
      copy_ahead  <= !(repair_due && repair_live);
      frame_seq_q <= frame_seq;
      filling     <= filling_next;
      needs_two   <= !last_word && left_count_next < 6'd8;
      left_count  <= left_count_next;
    end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (next_after != next_seq + 1'b1)
      $error("next frame number %0d with %0d after it", next_seq, next_after);
    if (caught_up != (send_seq == next_seq))
      $error("caught-up flag %0b with send %0d and next %0d", caught_up, send_seq, next_seq);
    if (timeout != (timer == 10'(REPLAY_TIMEOUT - 1)))
      $error("timeout flag %0b at timer %0d", timeout, timer);
    if (exchange_q && (send_seq != base || sent || created))
      $error("exchange with send %0d and base %0d while a frame leaves", send_seq, base);
    if ((repair_starting || copy_starting) && 8'(frame_seq - base) >= outstanding)
      $error("repair of frame %0d with base %0d and %0d outstanding", frame_seq, base, outstanding);
    if (repair_starting && frame_seq != repair_seq)
      $error("repair of frame %0d while the run is at %0d", frame_seq, repair_seq);
    if (copy_starting && frame_seq != copy_seq)
      $error("copy of frame %0d after the repair of %0d", frame_seq, copy_seq);
    if (repair_starting && copy_ahead)
      $error("repair of frame %0d in a slot chosen for a copy", frame_seq);
    if (ack_valid && !rst && framing && live && ack_resume != 8'(repair_seq - ack_following))
      $error("repair resumes at %0d, not %0d frames after the acknowledgement", repair_seq, ack_resume);
    // an acknowledgement held through rst is compared again once framing resumes
    if (ack_valid && !rst && framing && live &&
        (ack_within != (ack_distance < outstanding) || ack_behind != (send_distance <= ack_distance)))
      $error("acknowledgement at distance %0d compared with a stale window", ack_distance);
  end

  always @(posedge clk)
    if (!rst && (left_count[2:0] != 0 || left_count > 6'd32))
      $error("left count %0d is not a whole byte of 0 to 32", left_count);
`endif

  // gearbox stage: slots merged behind the bits left over from the last word
  logic                 g_fill, g_start, g_new, g_train, g_first, g_last, g_resend;
  logic [4:0]           g_shift;
  reply_t               g_slot_first, g_slot_second;
  logic [8:0]           g_address;
  header_t              g_header;
  logic [TX_WORD_W-1:0] g_train_word;
  logic [31:0]          left, left_next;
  logic [79:0]          merged;
  logic [TX_WORD_W-1:0] generated;

  always_ff @(posedge clk) begin
    g_fill        <= filling;
    g_start       <= at_start;
    g_new         <= framing && kind == KIND_NEW;
    g_train       <= !framing;
    g_first       <= framing && at_start;
    g_last        <= framing && last_word;
    g_resend      <= framing && (kind == KIND_RESEND || kind == KIND_REPAIR);
    g_shift       <= 5'(1) << left_count[5:3];
    g_slot_first  <= slot_first;
    g_slot_second <= slot_second;
    g_address     <= {frame_seq[3:0], word_count};
    g_header      <= header;
    g_train_word  <= {TX_LANES{train_nibble}};
  end

  // The bits left over are always a whole number of bytes, 0 to 32, so the shift is one
  // of five and is kept one-hot rather than as a count.
  logic [79:0] shifted;

  always_comb begin
    shifted = '0;
    for (int k = 0; k < 5; k++)
      if (g_shift[k])
        shifted |= {g_slot_first, g_slot_second} >> (8 * k);
  end

  always_comb begin
    merged    = {left, 48'b0} | shifted;
    generated = '0;
    left_next = left;
    if (g_fill) begin
      if (g_start) begin
        generated = {32'b0, merged[79 -: 16]};
        left_next = merged[63 -: 32];
      end else begin
        generated = merged[79 -: TX_WORD_W];
        left_next = merged[31:0];
      end
    end
  end

  always_ff @(posedge clk)
    if (rst || g_train)
      left <= '0;
    else
      left <= left_next;

  // buffer read and word select, then header and crc
  logic                 b_train, b_first, b_last, b_resend, b_new;
  logic [8:0]           b_address;
  logic [TX_WORD_W-1:0] b_word;
  header_t              b_header;
  logic                 r_train, r_first, r_last, r_resend;
  logic [TX_WORD_W-1:0] r_word;
  header_t              r_header;
  logic                 s_train, s_first, s_last;
  logic [TX_WORD_W-1:0] s_word;
  header_t              s_header;
  logic                 c_train, c_first, c_last;
  logic [TX_WORD_W-1:0] c_word;
  header_t              c_header;

  // replay buffer, one word per address, read through the RAM's output register
  // A word is written a cycle after the read of its own address, so the addresses of a
  // cycle differ in the word count, and a frame is resent no sooner than a frame after it
  // was written. The resent word is selected into a register of its own before the crc
  // stage, at the cost of a cycle, because the select fans out across the word and the
  // crc terms would otherwise follow it in the same cycle.
  logic [TX_WORD_W-1:0] replay_word;

  le_block_ram #(.WIDTH(TX_WORD_W), .ADDRESS_W($bits(b_address))) u_replay (
    .wr_clk     (clk),
    .wr_en      (b_new),
    .wr_address (b_address),
    .wr_data    (b_word),
    .rd_clk     (clk),
    .rd_en      (1'b1),
    .rd_out_en  (1'b1),
    .rd_address (g_address),
    .rd_data    (replay_word)
  );

  always_ff @(posedge clk) begin
    b_train   <= g_train;
    b_first   <= g_first;
    b_last    <= g_last;
    b_resend  <= g_resend;
    b_new     <= g_new;
    b_address <= g_address;
    b_word    <= g_train ? g_train_word : generated;
    b_header  <= g_header;

    r_train  <= b_train;
    r_first  <= b_first;
    r_last   <= b_last;
    r_resend <= b_resend;
    r_word   <= b_word;
    r_header <= b_header;

    s_train  <= r_train;
    s_first  <= r_first;
    s_last   <= r_last;
    s_word   <= r_resend ? replay_word : r_word;
    s_header <= r_header;

    c_train  <= s_train;
    c_first  <= s_first;
    c_last   <= s_last;
    c_word   <= s_word;
    c_header <= s_header;
  end

  // the data terms of the crc are found a cycle ahead, as the word enters the crc stage,
  // so only the 32 state bits remain in the loop; each half of the word is folded alone
  // and the halves meet in the loop's last LUT
  logic [TX_WORD_W-1:0] with_header, with_header_next;
  logic [31:0]          crc, crc_word, crc_tail;
  logic [31:0]          high_part, high_part_next, low_part, low_part_next, tail_part, tail_part_next;
  logic [31:0]          state_part, start_part, tail_state;

  assign with_header      = c_first ? {c_header, c_word[15:0]} : c_word;
  assign with_header_next = s_first ? {s_header, s_word[15:0]} : s_word;

  le_crc32 #(.WIDTH(TX_WORD_W)) u_crc_high (
    .crc_in  ('0),
    .data    ({with_header_next[TX_WORD_W-1 -: TX_WORD_W/2], {(TX_WORD_W/2){1'b0}}}),
    .crc_out (high_part_next)
  );

  le_crc32 #(.WIDTH(TX_WORD_W)) u_crc_low (
    .crc_in  ('0),
    .data    ({{(TX_WORD_W/2){1'b0}}, with_header_next[TX_WORD_W/2-1:0]}),
    .crc_out (low_part_next)
  );

  le_crc32 #(.WIDTH(16)) u_crc_tail_data (
    .crc_in  ('0),
    .data    (with_header_next[TX_WORD_W-1 -: 16]),
    .crc_out (tail_part_next)
  );

  always_ff @(posedge clk) begin
    high_part <= high_part_next;
    low_part  <= low_part_next;
    tail_part <= tail_part_next;
  end

  le_crc32 #(.WIDTH(TX_WORD_W)) u_crc_state (
    .crc_in  (crc),
    .data    ('0),
    .crc_out (state_part)
  );

  le_crc32 #(.WIDTH(TX_WORD_W)) u_crc_start (
    .crc_in  (CRC_INIT),
    .data    ('0),
    .crc_out (start_part)
  );

  le_crc32 #(.WIDTH(16)) u_crc_tail (
    .crc_in  (crc),
    .data    ('0),
    .crc_out (tail_state)
  );

  assign crc_word = (c_first ? start_part : state_part) ^ high_part ^ low_part;
  assign crc_tail = tail_state ^ tail_part;

  always_ff @(posedge clk) begin
    crc <= crc_word;
    if (c_train)
      word <= c_word;
    else if (c_last)
      word <= {with_header[TX_WORD_W-1 -: 16], crc_tail};
    else
      word <= with_header;
  end

  // counts
  always_ff @(posedge clk)
    if (rst)
      count <= '0;
    else
      count <= {retrain_start, g_first && g_resend, g_first && g_new};

endmodule
