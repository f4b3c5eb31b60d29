`timescale 1ps/1ps
module le_tb_link_end #(
  parameter int TX_LANES = 24,
  parameter int RX_LANES = 12
) (
  output logic                tx_clk_pad,
  output logic [TX_LANES-1:0] tx_data_pad,
  input  logic                rx_clk_pad,
  input  logic [RX_LANES-1:0] rx_data_pad,
  output logic                word_clk,
  output logic                rx_word_clk
);

  import le_tb_pkg::*;

  localparam int TX_W = TX_LANES * 4;
  localparam int RX_W = RX_LANES * 4;
  localparam int TX_FRAME = 960 / TX_W;
  localparam int TX_IDLE  = 96 / TX_W;
  localparam int RX_FRAME = 960 / RX_W;
  localparam int RX_IDLE  = 96 / RX_W;
  localparam int WINDOW   = 16;
  localparam int TIMEOUT  = 512;
  localparam int BURST_FRAMES = 16;

  // the reply direction is the 12-lane one: its receiver takes frames ahead of a gap and names
  // the gap with nak in every header while it is open, and its sender resends just the frames
  // named, except those it repaired within REPAIR_HOLD of its word cycles
  localparam bit HOLDS   = RX_LANES == 12;
  localparam bit REPAIRS = TX_LANES == 12;
  localparam int REPAIR_HOLD = 64;

  // settings; hold_data makes a device send idle frames only, and open_windows counts the reset
  // and retrain windows open, inside which a cut frame or lost alignment retrains the host
  string name;
  bit    bad_crc_fatal;
  string corrupt_list = "none";
  string discard_list = "none";
  int    burst_limit;
  int    ack_lag;
  bit    hold_data;
  int    open_windows;

  // with follow_slots set, the first corrupted data frame's tags are recorded, and the first new
  // reply frame that answers one of them is discarded as well
  int    follow_slots;
  int    follow_slot_bits;
  bit    follow_armed;
  bit    follow_done;
  bit    follow_tags [1024];

  // with retrain_discard_epoch set to n, the first retrain_discard_count new data frames of the
  // epoch that the n-th epoch change starts are discarded, each number only on its first arrival,
  // so its repair is taken
  int    retrain_discard_epoch;
  int    retrain_discard_count;
  int    retrain_discards;
  bit    retrain_discarded [256];

  // a sender whose forwarded clock is stopped sends idle frames only, into its stopped pins; once
  // the clock runs again it trains its direction and leaves training only on S = 1 in a training
  // block received after the restart
  bit    stopped;
  bit    restart_hold;

  task automatic setup(input string link_name, input bit fatal, input string corrupt, input string discard);
    name = link_name;
    bad_crc_fatal = fatal;
    corrupt_list = corrupt;
    discard_list = discard;
    ack_lag = 0;
    hold_data = 0;
    open_windows = 0;
  endtask

  task automatic discard_after_retrain(input int epoch_change, input int count);
    retrain_discard_epoch = epoch_change;
    retrain_discard_count = count;
  endtask

  task automatic follow_first_corrupt(input int slots, input int slot_bits);
    follow_slots = slots;
    follow_slot_bits = slot_bits;
  endtask

  logic [TX_W-1:0] tx_word;
  logic [RX_W-1:0] rx_word;
  real             rx_word_ps;

  le_tb_serdes #(
    .TX_LANES(TX_LANES),
    .RX_LANES(RX_LANES)
  ) serdes (
    .tx_clk_pad (tx_clk_pad),
    .tx_data_pad(tx_data_pad),
    .rx_clk_pad (rx_clk_pad),
    .rx_data_pad(rx_data_pad),
    .word_clk   (word_clk),
    .tx_word    (tx_word),
    .rx_word_clk(rx_word_clk),
    .rx_word    (rx_word),
    .rx_word_ps (rx_word_ps)
  );

  // receive state, needed by the transmit side for lock, ack and nak
  bit   lanes_locked;
  bit   rx_frames;
  int   rx_cycle;
  int   rx_blocks;
  bit   partner_s;
  logic [959:0] rx_frame;
  int   rx_pos;
  int   rx_len;
  int   expected;
  bit   nak_state;
  bit   lost_above;
  int   naks_sent;
  int   rx_words;
  bit   held_valid [256];
  int   held_frames;
  int   held_now;
  int   last_seq;
  int   previous_seq = -1;
  logic [3:0] rx_epoch = '0;
  int   rx_data_index;

  int   accepted;
  int   idles_in;
  int   out_of_sequence;
  int   bad_crc;
  int   injected_rx;
  int   replays_seen;
  int   filled_in_order;
  int   framing_errors;
  int   retrains_seen;
  int   epochs_seen;
  bit   relock_request;
  bit   crc_suspect;
  int   burst_bad;
  int   burst_left;
  int   burst_injected;
  int   injected_retrained;
  int   reply_bursts;
  int   burst_retrains;
  int   realigned;

  // transmit state
  bit   tx_frames;
  bit   tx_retrain;
  int   tx_cycle;
  int   s_blocks;
  logic [959:0] tx_frame;
  int   tx_pos;
  int   tx_len;
  logic [959:0] replay [256];
  int   base;
  int   next_new;
  int   resend;
  int   repair_next;
  int   repair_left;
  int   repair_word = -REPAIR_HOLD;
  int   tx_words;
  int   timer;
  int   tx_data_index;

  int   sent_new;
  int   resent;
  int   repairs;
  int   naks_seen;
  int   nak_key = -1;
  int   timeouts;
  int   injected_tx;
  int   tx_retrains;
  int   request_bursts;

  // acknowledgements: the time each request frame was covered, the highest number sent so far
  // and the number a data frame must acknowledge at least
  real  acked_ps [256];
  int   acked_seq [256];
  int   ack_sent = -1;
  int   ack_floor = -1;

  function automatic bit own_lock();
    return lanes_locked && (rx_frames || rx_blocks >= 1);
  endfunction

  // at least two blocks carry S before frames start, so the other end sees it
  function automatic bit may_leave_training();
    return !tx_frames && tx_cycle == 0 && own_lock() && s_blocks >= 2
           && (restart_hold ? partner_s : partner_s || rx_frames);
  endfunction

  // a new data frame would start with the next word; leaving training resends every unacknowledged
  // frame first, and a repair goes ahead of new frames, so a new frame offered then would be dropped
  function automatic bit can_take();
    return tx_pos == tx_len && !hold_data && !stopped && (tx_frames && !tx_retrain || may_leave_training() && base == next_new)
           && resend == next_new && next_new - base < WINDOW && !repair_waits();
  endfunction

  function automatic bit repair_waits();
    return repair_left > 0 && repair_next >= base && repair_next < next_new;
  endfunction

  function automatic int unacked();
    return next_new - base;
  endfunction

  // the epoch of the other direction is echoed; with ack_lag a data frame acknowledges that many
  // frames late, but never less than its own reused tags need, and an idle frame acknowledges all;
  // no header lags while a gap is open, because gap counts from the ack it is sent with
  function automatic logic [31:0] header(input logic [7:0] sync, input logic [7:0] seq);
    logic [31:0] value;
    int ack;
    ack = expected - 1;
    if (sync == SYNC_DATA && ack_lag > 0 && !gap_open())
      ack = expected - 1 - ack_lag > ack_floor ? expected - 1 - ack_lag : ack_floor;
    if (ack > expected - 1)
      ack = expected - 1;
    if (ack < ack_sent)
      ack = ack_sent;
    ack_sent = ack;
    if (HOLDS) begin
      value = {sync, seq, 8'(ack), gap_open() ? 3'(gap_run() - 1) : 3'b000, gap_open(), rx_epoch};
      naks_sent += int'(gap_open());
    end else
      value = {sync, seq, 8'(ack), 3'b000, nak_state, rx_epoch};
    return value;
  endfunction

  // a gap is open while frames are held ahead of the expected one or a frame was lost after the
  // newest one taken
  function automatic bit gap_open();
    return held_now > 0 || lost_above;
  endfunction

  // distance from the expected frame to the newest one held, zero when none is held
  function automatic int newest_held();
    int newest;
    newest = 0;
    for (int d = 1; d < WINDOW; d++)
      if (held_valid[8'(expected + d)])
        newest = d;
    return newest;
  endfunction

  // the gap runs from the expected frame to the first one held ahead of it, at most 8 frames,
  // or is the expected frame alone when nothing is held
  function automatic int gap_run();
    int run;
    run = 1;
    while (run < WINDOW && !held_valid[8'(expected + run)])
      run++;
    if (run >= WINDOW || held_now == 0)
      run = 1;
    return run > 8 ? 8 : run;
  endfunction

  // a listed frame that starts a run of at least burst_limit listed frames
  function automatic bit burst_start(input string list, input int index);
    int length;
    if (burst_limit <= 0 || list_has(list, index - 1))
      return 0;
    length = 0;
    while (list_has(list, index + length))
      length++;
    return length >= burst_limit;
  endfunction

  // lanes lost or a new lock: both directions train again
  task automatic rx_lost();
    lanes_locked = 0;
    rx_frames = 0;
    rx_blocks = 0;
    rx_pos = 0;
    partner_s = 0;
    nak_state = 0;
    tx_retrain = tx_frames;
  endtask

  // sequence numbers run on across a retrain, and every unacknowledged frame is sent again
  task automatic enter_frames();
    restart_hold = 0;
    resend = base;
    timer = 0;
    tx_frames = 1;
  endtask

  task automatic build_data(input int seq);
    logic [959:0] frame;
    frame = replay[seq % 256];
    frame[959:928] = header(SYNC_DATA, 8'(seq));
    frame[31:0] = link_crc(frame, 928);
    if (list_has(corrupt_list, tx_data_index)) begin
      if (follow_slots > 0 && !follow_done) begin
        for (int i = 0; i < follow_slots; i++)
          if (frame[917 - follow_slot_bits*i -: 2] != 0)
            follow_tags[frame[927 - follow_slot_bits*i -: 10]] = 1;
        follow_armed = 1;
        follow_done = 1;
      end
      frame[500] = ~frame[500];
      injected_tx++;
      if (burst_start(corrupt_list, tx_data_index))
        request_bursts++;
    end
    tx_data_index++;
    tx_frame = frame;
    tx_len = TX_FRAME;
  endtask

  task automatic build_idle();
    logic [959:0] frame;
    frame = '0;
    frame[959:928] = header(SYNC_IDLE, 8'(resend));
    frame[895:864] = link_crc(frame, 64);
    tx_frame = frame;
    tx_len = TX_IDLE;
  endtask

  // next word to send; have and frame offer a new data frame when can_take() is true
  task automatic tx_word_out(input bit have, input logic [959:0] frame, output logic [TX_W-1:0] word);
    if (tx_pos == tx_len) begin
      if (tx_frames && tx_retrain) begin
        tx_frames = 0;
        tx_retrain = 0;
        tx_cycle = 0;
        s_blocks = 0;
        tx_retrains++;
      end
      if (may_leave_training())
        enter_frames();
    end

    if (!tx_frames) begin
      case (tx_cycle)
        0: word = '1;
        3: begin
          word = own_lock() ? {TX_LANES{4'b0001}} : '0;
          s_blocks = own_lock() ? s_blocks + 1 : 0;
        end
        default: word = '0;
      endcase
      tx_cycle = (tx_cycle + 1) % 10;
      return;
    end

    if (tx_pos == tx_len) begin
      if (hold_data || stopped)
        build_idle();
      else if (repair_waits()) begin
        build_data(repair_next);
        repair_next++;
        repair_left--;
        repair_word = tx_words;
        resent++;
        repairs++;
      end else if (resend < next_new) begin
        build_data(resend);
        resend++;
        resent++;
      end else if (have && next_new - base < WINDOW) begin
        replay[next_new % 256] = frame;
        build_data(next_new);
        next_new++;
        resend = next_new;
        sent_new++;
      end else
        build_idle();
      tx_pos = 0;
    end
    word = tx_frame[959 - tx_pos*TX_W -: TX_W];
    tx_pos++;
    tx_words++;

    if (next_new != base) begin
      timer++;
      if (timer >= TIMEOUT) begin
        resend = base;
        end_repairs();
        timer = 0;
        timeouts++;
      end
    end else
      timer = 0;
  endtask

  // application side, called at the word clocks: send() offers a frame when can_take() is
  // true, receive() returns an accepted data frame and the time its last bit left the pins
  task automatic send(input bit have, input logic [959:0] frame);
    logic [TX_W-1:0] word;
    if (lanes_locked && !serdes.lanes_locked)
      rx_lost();
    if (relock_request) begin
      relock_request = 0;
      serdes.relock();
      rx_lost();
    end
    tx_word_out(have, frame, word);
    tx_word <= word;
  endtask

  // the forwarded clock stops and starts again
  task automatic stop_clock();
    stopped = 1;
    serdes.stopped = 1;
  endtask

  task automatic restart_clock();
    serdes.stopped = 0;
    stopped = 0;
    restart_hold = 1;
    partner_s = 0;
    tx_retrain = tx_frames;
  endtask

  task automatic receive(output bit got, output logic [959:0] frame, output real end_ps);
    rx_word_in(rx_word, got, frame);
    end_ps = rx_word_ps;
  endtask

  // a run ends at a timeout or an exchange, and the frames repaired before it are forgotten
  task automatic end_repairs();
    repair_left = 0;
    repair_word = tx_words - REPAIR_HOLD;
  endtask

  // An acknowledgement moves a repair run up to the new base and shortens it. A nak with a gap
  // resends the frames named, but a run resumes after the frames repaired within REPAIR_HOLD
  // word cycles, whose repairs the host has not seen yet. A nak without a gap is a go-back-N
  // request, and it stays set until the next frame is accepted, so it is taken once per
  // acknowledgement and epoch.
  task automatic take_ack(input logic [7:0] ack, input bit nak, input logic [2:0] gap, input logic [3:0] epoch);
    int covered;
    int named_end;
    covered = int'(8'(ack - 8'(base)));
    if (covered < next_new - base) begin
      for (int s = base; s <= base + covered; s++) begin
        acked_ps[s % 256] = $realtime;
        acked_seq[s % 256] = s;
      end
      base += covered + 1;
      timer = 0;
      if (resend < base)
        resend = base;
      if (repair_next < base) begin
        repair_left -= base - repair_next;
        repair_next = base;
      end
    end
    if (nak && next_new != base) begin
      if (REPAIRS) begin
        named_end = base + int'(gap) + 1;
        if (tx_words - repair_word < REPAIR_HOLD && repair_next >= base && repair_next < base + WINDOW) begin
          repair_left = named_end - repair_next;
        end else begin
          repair_next = base;
          repair_left = int'(gap) + 1;
        end
        naks_seen++;
      end
    end

    // the key is spent even with nothing outstanding, because the nak stays set until the device
    // accepts a frame and would otherwise rewind over the next one sent
    if (!REPAIRS && nak && nak_key != int'({epoch, ack})) begin
      nak_key = int'({epoch, ack});
      if (next_new != base) begin
        resend = base;
        timer = 0;
        naks_seen++;
      end
    end
  endtask


  // burst_limit bad frames, data or idle, among the BURST_FRAMES counted from the first bad one
  // retrain this receiver, as the device's do; the count starts afresh with the frames after
  // every lock, so a burst that outlasts its retrain retrains the link again
  // the injected frames of a burst that retrains are answered by the retrain, not by a repair
  task automatic count_frame(input bit bad, input bit injected);
    if (burst_left > 0) begin
      burst_left--;
      burst_bad += int'(bad);
      burst_injected += int'(injected);
    end else if (bad) begin
      burst_left = BURST_FRAMES - 1;
      burst_bad = 1;
      burst_injected = int'(injected);
    end
    if (bad && burst_limit > 0 && burst_bad == burst_limit) begin
      relock_request = 1;
      burst_retrains++;
      injected_retrained += burst_injected;
      burst_left = 0;
      burst_bad = 0;
      burst_injected = 0;
    end
  endtask

  task automatic bad_frame(input bit injected);
    count_frame(1, injected);
    discard();
  endtask

  // a discard is taken as a frame lost after the newest one, until a newer frame or an idle frame
  // shows what is missing; without holding, nak is set from a discard until a frame is accepted
  task automatic discard();
    if (HOLDS)
      lost_above = 1;
    else
      nak_state = 1;
  endtask

  task automatic training_word(input logic [RX_W-1:0] word);
    if (word == '1) begin
      if (rx_cycle == 10)
        rx_blocks++;
      else
        rx_blocks = 0;
      rx_cycle = 1;
    end else if (rx_cycle == 3 && (word == '0 || word == {RX_LANES{4'b0001}})) begin
      partner_s = word[0];
      if (tx_frames && !word[0])
        tx_retrain = 1;
      rx_cycle++;
    end else if (word == '0 && rx_cycle >= 1 && rx_cycle <= 9) begin
      rx_cycle++;
    end else begin
      rx_blocks = 0;
      rx_cycle = 0;
    end
  endtask

  // one received word; got is set with the frame when a data frame is accepted
  function automatic bit training_shape(input logic [RX_W-1:0] word);
    return word == '0 || word == '1 || word == {RX_LANES{4'b0001}};
  endfunction

  // one received word; got is set with the frame when a data frame is accepted
  task automatic rx_word_in(input logic [RX_W-1:0] word, output bit got, output logic [959:0] frame);
    logic [7:0] sync;
    got = 0;
    frame = '0;
    lanes_locked = 1;
    rx_words++;
    sync = word[RX_W-1 -: 8];

    if (!rx_frames) begin
      if (training_shape(word)) begin
        training_word(word);
        return;
      end
      if (!((sync == SYNC_DATA || sync == SYNC_IDLE) && rx_blocks >= 1)) begin
        framing_errors++;
        rx_blocks = 0;
        relock_request = 1;
        return;
      end
      rx_frames = 1;
      rx_pos = 0;
      burst_left = 0;
      burst_bad = 0;
      burst_injected = 0;
    end

    // a frame with a bad CRC that training follows at once was cut short by a retrain
    if (rx_pos == 0 && sync != SYNC_DATA && sync != SYNC_IDLE) begin
      rx_frames = 0;
      rx_blocks = 0;
      rx_cycle = 0;
      crc_suspect = 0;
      if (training_shape(word)) begin
        retrains_seen++;
        training_word(word);
      end else if (open_windows > 0) begin
        realigned++;
        relock_request = 1;
      end else begin
        framing_errors++;
        fail(name, $sformatf("lost frame alignment (word %h)", word));
        relock_request = 1;
      end
      return;
    end
    if (rx_pos == 0 && crc_suspect && open_windows == 0)
      fail(name, "frame with a bad CRC");
    if (rx_pos == 0)
      crc_suspect = 0;

    if (rx_pos == 0)
      rx_len = sync == SYNC_DATA ? RX_FRAME : RX_IDLE;
    rx_frame[959 - rx_pos*RX_W -: RX_W] = word;
    rx_pos++;
    if (rx_pos == rx_len) begin
      rx_pos = 0;
      take_frame(got, frame);
    end
  endtask

  task automatic take_frame(output bit got, output logic [959:0] frame);
    logic [23:0] head;
    bit data;
    int seq_full;
    got = 0;
    frame = rx_frame;
    head = rx_frame[951:928];
    data = rx_len == RX_FRAME;

    if ((data ? rx_frame[31:0] : rx_frame[895:864]) != link_crc(rx_frame, data ? 928 : 64)) begin
      bad_crc++;
      crc_suspect = bad_crc_fatal;
      bad_frame(0);
      return;
    end
    if (data) begin
      if (list_has(discard_list, rx_data_index) || follows_corrupt() || after_retrain()) begin
        if (burst_start(discard_list, rx_data_index))
          reply_bursts++;
        rx_data_index++;
        injected_rx++;
        bad_frame(1);
        return;
      end
      rx_data_index++;
    end
    count_frame(0, 0);

    if ((HOLDS || !head[4]) && head[7:5] != 0 || !data && rx_frame[927:896] != 0)
      fail(name, $sformatf("reserved header or idle bits set (%h)", rx_frame[959:896]));
    take_ack(head[15:8], head[4], head[7:5], head[3:0]);
    if (head[3:0] != rx_epoch) begin
      resend = base;
      epochs_seen++;
      drop_held();
    end
    rx_epoch = head[3:0];
    if (!data) begin
      idles_in++;
      // an idle frame carries the device's send pointer, and every frame numbered below it has
      // been sent, so with nothing held one ahead of the expected number shows a loss
      if (head[23:16] == 8'(expected) && held_now == 0)
        lost_above = 0;
      else if (HOLDS && held_now == 0 && 8'(head[23:16] - 8'(expected)) < 8'(WINDOW))
        lost_above = 1;
      return;
    end

    seq_full = expected + int'($signed(8'(head[23:16] - 8'(expected))));
    if (seq_full <= previous_seq)
      replays_seen++;
    previous_seq = seq_full;
    last_seq = seq_full;
    if (head[23:16] != 8'(expected)) begin
      out_of_sequence++;
      if (HOLDS && 8'(head[23:16] - 8'(expected)) < 8'(WINDOW)) begin
        if (int'(8'(head[23:16] - 8'(expected))) > newest_held())
          lost_above = 0;
        if (!held_valid[head[23:16]]) begin
          held_valid[head[23:16]] = 1;
          held_frames++;
          held_now++;
          accepted++;
          got = 1;
        end
      end else if (HOLDS ? 8'(8'(expected) - head[23:16]) > 8'(WINDOW)
                         : 8'(8'(expected) - head[23:16] - 8'd1) >= 8'(WINDOW))
        discard();
      return;
    end
    if (held_now == 0 && lost_above)
      filled_in_order++;
    if (held_now == 0)
      lost_above = 0;
    expected++;
    accepted++;
    nak_state = 0;
    got = 1;

    // the acknowledgement moves over the frames taken ahead of the gap
    while (HOLDS && held_valid[8'(expected)]) begin
      held_valid[8'(expected)] = 0;
      held_now--;
      expected++;
    end
  endtask

  // a reply frame of the current epoch that the host has not taken yet, with a reply to a tag of
  // the corrupted request frame; older frames and repeats may carry an earlier use of the tag
  function automatic bit follows_corrupt();
    logic [39:0] slot;
    logic [7:0] ahead;
    if (!follow_armed || rx_frame[931:928] != rx_epoch)
      return 0;
    ahead = 8'(rx_frame[951:944] - 8'(expected));
    if (ahead >= 8'(WINDOW) || held_valid[rx_frame[951:944]])
      return 0;
    for (int s = 0; s < 22; s++) begin
      slot = rx_frame[927 - 40*s -: 40];
      if (slot[29:28] != 0 && follow_tags[slot[39:30]]) begin
        follow_armed = 0;
        return 1;
      end
    end
    return 0;
  endfunction

  // a data frame numbered at or ahead of the expected one in the chosen epoch, not yet held or
  // discarded; the epoch of a frame that changes it counts already
  function automatic bit after_retrain();
    logic [7:0] seq;
    seq = rx_frame[951:944];
    if (retrain_discards >= retrain_discard_count
        || epochs_seen + int'(rx_frame[931:928] != rx_epoch) != retrain_discard_epoch
        || 8'(seq - 8'(expected)) >= 8'(WINDOW) || held_valid[seq] || retrain_discarded[seq])
      return 0;
    retrain_discarded[seq] = 1;
    retrain_discards++;
    $display("%0t ps %s: reply frame %0d discarded, %0d of %0d after epoch change %0d", $realtime, name, seq,
             retrain_discards, retrain_discard_count, retrain_discard_epoch);
    return 1;
  endfunction

  // frames taken ahead of a gap belong to their epoch, whose numbers the device uses again after
  // the exchange
  task automatic drop_held();
    for (int s = 0; s < 256; s++)
      held_valid[s] = 0;
    held_now = 0;
    lost_above = 0;
  endtask

endmodule
