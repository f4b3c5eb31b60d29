`timescale 1ps / 1fs

module tb_link;

  import le_pkg::*;
  import le_link_pkg::*;

  // run settings
  int unsigned seed           = 1;
  bit          flow           = 1'b0;
  bit          full           = 1'b0;
  int          slots          = 11;
  int          slot_width     = 80;
  int          request_total  = 900;
  int          outstanding_max = 144;
  real         host_ppm       = -100.0;
  real         ui_device      = 1.0e6 / 480.0;
  real         ui_host;

  // faults: request transmissions to corrupt or cut, reply frames to treat as bad or lose,
  // and the request transmission from which the line noise may start
  // The places are those of a run of 900 requests, scaled down for a shorter run and kept
  // in order, so that a short run applies every fault too.
  localparam int FULL_RUN     = 900;
  localparam int SHORTEST_RUN = 40;

  int bad_request_send;
  int cut_request_send;
  int noise_send;
  int bad_reply_seq;
  int lost_reply_seq;

  function automatic int scaled(int place, int least);
    int at;
    at = place * request_total / FULL_RUN;
    return (at < least) ? least : (at > place) ? place : at;
  endfunction

  int checks_passed;
  int checks_failed;

  task automatic check(bit condition, string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("%0t FAIL %s", $time, what);
    end
  endtask

  function automatic logic [31:0] crc_bits(logic [FRAME_W-1:0] bits, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = count - 1; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ (LINK_CRC_POLY & {32{crc[31] ^ bits[i]}});
    return crc;
  endfunction

  // clocks
  logic tx_eclk  = 1'b0;
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;

  always #(ui_device) tx_eclk = !tx_eclk;
  always #(1.0e6 / 75.0 / 2.0) core_clk = !core_clk;
  always #(1.0e6 / 50.0 / 2.0) mgmt_clk = !mgmt_clk;

  // device
  logic                   link_arst;
  logic                   core_rst;
  logic                   mgmt_rst;
  logic                   rx_clk_pad;
  logic [RX_LANES-1:0]    rx_data_pad;
  logic                   tx_clk_pad;
  logic [TX_LANES-1:0]    tx_data_pad;
  logic                   rx_locked, partner_locked, tx_locked;
  logic                   tx_clk, tx_rst;
  note_t                  note;
  logic                   note_valid, note_pop;

  logic                   rxq_valid, rxq_first, rxq_pop;
  logic [2*RX_WORD_W-1:0] rxq_data;
  logic [3:0]             rxq_epoch;
  logic [1:0]             txq_push;
  reply_t [1:0]           txq_reply;
  logic [9:0]             txq_room;
  logic [3:0]             txq_epoch;
  logic [3:0]             tx_epoch_gray;
  logic                   core_drained;

  logic                             snap_req, rx_snap_done, snap_done;
  logic                             rx_missed, tx_missed;
  logic [$clog2(RX_COUNTERS)-1:0]   rx_index = '0;
  logic [$clog2(TX_COUNTERS)-1:0]   tx_index = '0;
  logic [31:0]                      rx_word, tx_word;
  logic [RX_COUNTERS*32-1:0]        rx_counts;
  logic [TX_COUNTERS*32-1:0]        tx_counts;

  le_link_rx u_rx (
    .link_arst      (link_arst),
    .rx_clk_pad     (rx_clk_pad),
    .rx_data_pad    (rx_data_pad),
    .flow_image     (flow),
    .rx_locked      (rx_locked),
    .rx_locked_status (),
    .partner_locked (partner_locked),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .core_drained   (core_drained),
    .rxq_valid      (rxq_valid),
    .rxq_data       (rxq_data),
    .rxq_first      (rxq_first),
    .rxq_epoch      (rxq_epoch),
    .rxq_pop        (rxq_pop),
    .tx_clk         (tx_clk),
    .tx_locked      (tx_locked),
    .tx_epoch_gray  (tx_epoch_gray),
    .note_valid     (note_valid),
    .note           (note),
    .note_pop       (note_pop),
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst       (mgmt_rst),
    .snap_req       (snap_req),
    .snap_done      (rx_snap_done),
    .snap_missed    (rx_missed),
    .count_index    (rx_index),
    .count_word     (rx_word)
  );

  le_link_tx u_tx (
    .link_arst      (link_arst),
    .tx_eclk        (tx_eclk),
    .tx_clk_pad     (tx_clk_pad),
    .tx_data_pad    (tx_data_pad),
    .tx_clk         (tx_clk),
    .tx_rst         (tx_rst),
    .tx_locked      (tx_locked),
    .tx_locked_status (),
    .tx_epoch_gray  (tx_epoch_gray),
    .rx_locked      (rx_locked),
    .partner_locked (partner_locked),
    .note_valid     (note_valid),
    .note           (note),
    .note_pop       (note_pop),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .txq_push       (txq_push),
    .txq_reply      (txq_reply),
    .txq_epoch      (txq_epoch),
    .txq_room       (txq_room),
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst       (mgmt_rst),
    .snap_req       (rx_snap_done),
    .snap_done      (snap_done),
    .snap_missed    (tx_missed),
    .count_index    (tx_index),
    .count_word     (tx_word)
  );

  // latency through the link alone: first bit of a request frame at the pins to its first
  // pair at the core, and a reply's push to the end of its frame at the host
  real frame_sent_time[$];
  real reply_push_time [1024];
  real request_shortest = 1.0e9;
  real request_longest  = 0.0;
  real reply_shortest   = 1.0e9;
  real reply_longest    = 0.0;
  bit  pair_seen;

  // host request bookkeeping
  logic [103:0] tag_key [1024];
  bit          tag_busy [1024];
  int          free_tags[$];
  int          requests_made;
  int          replies_seen;
  int          outstanding;

  // host transmit window
  logic [FRAME_W-1:0] host_frame [256];
  int  h_next_seq, h_send_seq, h_base, h_timer;
  int  h_frames_made, h_data_sends, h_resends;
  int  h_last_good = 255;
  bit  h_nak_pending;
  bit  h_tx_framing;
  bit  hr_locked;
  bit  device_s;

  // the device's epoch, echoed in every header; a change starts the window again
  logic [3:0] hr_epoch = '0;

  // requests outstanding when the device leaves its frames may be answered with an error
  bit error_allowed [1024];
  int error_replies;

  // frames the core must see, in order
  logic [FRAME_W-1:0] core_expect[$];

  function automatic int mod256(int value);
    return value & 255;
  endfunction

  function automatic logic [FRAME_W-1:0] with_header(logic [FRAME_W-1:0] frame, int seq);
    header_t header;
    header.sync  = SYNC_DATA;
    header.seq   = 8'(seq);
    header.ack   = 8'(h_last_good);
    header.zero  = '0;
    header.nak   = h_nak_pending;
    header.epoch = hr_epoch;
    frame[FRAME_W-1 -: 32] = header;
    frame[31:0]            = crc_bits(frame >> 32, FRAME_W - 32);
    return frame;
  endfunction

  function automatic logic [FRAME_W-1:0] idle_frame(int seq);
    logic [RX_WORD_W-1:0] idle;
    idle       = {SYNC_IDLE, 8'(seq), 8'(h_last_good), 3'b000, h_nak_pending, hr_epoch, 64'd0};
    idle[31:0] = crc_bits(FRAME_W'(idle[95:32]), 64);
    return {idle, 864'd0};
  endfunction

  // a cut header must not leave a sync byte in the words behind it, or the count of bad frames is not exact
  function automatic bit clean_to_cut(logic [FRAME_W-1:0] frame);
    for (int w = 1; w < RX_FRAME_WORDS; w++)
      if (frame[FRAME_W - 1 - RX_WORD_W * w -: 8] == SYNC_DATA || frame[FRAME_W - 1 - RX_WORD_W * w -: 8] == SYNC_IDLE)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [FRAME_W-1:0] new_request_frame(int most);
    logic [FRAME_W-1:0] frame;
    int                 made;
    frame = '0;
    made  = 0;
    for (int slot = 0; slot < slots; slot++) begin
      logic [127:0] request;
      request = '0;
      if (made < most && requests_made < request_total && outstanding < outstanding_max && free_tags.size() != 0
          && (full || $urandom_range(0, 9) != 0)) begin
        int tag;
        made++;
        tag = free_tags.pop_back();
        tag_key[tag]  = {$urandom(), $urandom(), $urandom(), $urandom()};
        if (!flow)
          tag_key[tag][103:60] = '0;
        tag_busy[tag] = 1'b1;
        outstanding++;
        requests_made++;
        if (flow)
          request = {10'(tag), OP_LOOKUP, 12'd0, tag_key[tag]};
        else
          request = {10'(tag), OP_LOOKUP, 8'd0, tag_key[tag][59:0], 48'd0};
      end
      frame[927 - slot_width * slot -: 128] = request;
    end
    return frame;
  endfunction

  function automatic bit frame_has_requests(logic [FRAME_W-1:0] frame);
    for (int slot = 0; slot < slots; slot++)
      if (frame[927 - slot_width * slot - 10 -: 2] != OP_EMPTY)
        return 1'b1;
    return 1'b0;
  endfunction

  // host transmit words, one per word cycle
  int                 ht_train_position;
  logic [FRAME_W-1:0] ht_frame;
  int                 ht_words, ht_index;
  bit                 cut_done;

  // the noise is longer than the receiver's limit of 20 words without a frame
  localparam int NOISE_WORDS = 40;
  int noise_words;
  bit noise_done, noise_retrained;

  // The noise comes after the reply faults have been repaired and the directed timeout case
  // has run, while a new reply frame is on its way in. The host loses that frame, so the
  // exchange always has a frame to drop. A short run can answer every request before then,
  // so one request is kept back until the noise is armed.
  localparam int NOISE_KEPT = 1;

  // new request frames wait while the directed timeout case holds the notes
  bit requests_held;
  bit rewind_checked, glitch_checked, timeout_checked;

  // directed nak case after the retrain
  // Once every frame has been acknowledged for a while, a new frame is sent and acknowledged,
  // then sent again, and as a duplicate right after an accepted frame it must set no nak.
  // The next new frame is then withheld and the one after it sent, which must set a nak. The
  // case's frames carry one request each, and the host keeps back three requests for them,
  // starting the noise early if a short run would otherwise stop before it.
  localparam int NAK_QUIET = 200;
  localparam int NAK_KEPT  = 3;

  typedef enum {NAK_WAIT, NAK_SETTLE, NAK_FIRST, NAK_ACKED, NAK_QUIET_WAIT, NAK_WITHHOLD, NAK_GAP, NAK_GAP_WAIT,
                NAK_DONE} nak_step_t;
  nak_step_t nak_step = NAK_WAIT;
  int        nak_words;
  int        naks_noted, naks_before;
  int        duplicate_seq;
  bit        nak_checked;

  // a resend on a nak comes well inside the 512-cycle timeout
  localparam int NAK_BOUND = 300;
  int  bad_request_seq = -1;
  real bad_request_time;
  int  h_resends_of_bad;
  real bad_reply_time;
  real noise_time = -1.0;
  bit  host_nak_lost;
  int  nak_checks_waived;

  // a retrain loses the nak in flight, and the frame then comes back after the retrain
  function automatic bit retrained_since(real since);
    if (noise_time >= 0.0 && noise_time > since - NAK_BOUND * 4.0 * ui_host) begin
      nak_checks_waived++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // requests a new frame may take
  function automatic int frame_room();
    int left;
    if (nak_step == NAK_DONE)
      return slots;
    if (nak_step != NAK_WAIT)
      return 1;
    left = request_total - NAK_KEPT - requests_made - ((noise_armed() || noise_done) ? 0 : NOISE_KEPT);
    return (left < slots) ? left : slots;
  endfunction

  task automatic nak_case_step();
    if (nak_step == NAK_WAIT && noise_retrained && hr_locked && h_tx_framing
        && rewind_checked && glitch_checked && timeout_checked) begin
      $display("%0t nak case starts with %0d requests left", $time, request_total - requests_made);
      nak_step  = NAK_SETTLE;
      nak_words = 0;
    end
    if (nak_step == NAK_SETTLE && nak_words >= NAK_QUIET)
      nak_step = NAK_FIRST;
    if (nak_step == NAK_QUIET_WAIT && nak_words >= NAK_QUIET) begin
      check(naks_noted == naks_before, "a duplicate request frame after the retrain sets no nak");
      nak_step = NAK_WITHHOLD;
    end
    if (nak_step == NAK_GAP_WAIT && (naks_noted != naks_before || nak_words >= NAK_BOUND)) begin
      check(naks_noted != naks_before, "a request frame after a lost one sets nak");
      nak_step    = NAK_DONE;
      nak_checked = 1'b1;
    end
  endtask

  // a new frame was made and put in ht_frame
  task automatic nak_case_frame_made();
    case (nak_step)
      NAK_FIRST: begin
        duplicate_seq = mod256(h_next_seq - 1);
        nak_step      = NAK_ACKED;
      end
      NAK_WITHHOLD: begin
        ht_frame = idle_frame(h_send_seq);
        ht_words = 1;
        nak_step = NAK_GAP;
        $display("%0t request frame %0d withheld", $time, mod256(h_next_seq - 1));
      end
      NAK_GAP: begin
        naks_before = naks_noted;
        nak_words   = 0;
        nak_step    = NAK_GAP_WAIT;
      end
      default: ;
    endcase
  endtask

  task automatic host_next_word(output logic [RX_WORD_W-1:0] word);
    if (nak_step == NAK_SETTLE && (h_base != h_next_seq || h_send_seq != h_next_seq))
      nak_words = 0;
    else
      nak_words++;
    // a burst of line noise makes the device drop its receive lock, so both directions retrain
    if (noise_words > 0) begin
      word = {8'h00, 24'($urandom()), $urandom(), $urandom()};
      noise_words--;
      return;
    end
    if (h_tx_framing && ht_index == ht_words) begin
      if (!hr_locked) begin
        h_tx_framing      = 1'b0;
        ht_train_position = 0;
        h_send_seq        = h_base;
        $display("%0t host transmit back in training", $time);
      end else if ((h_data_sends >= noise_send || requests_made + NAK_KEPT >= request_total)
                   && noise_armed() && new_reply_arriving() && !noise_done) begin
        noise_done  = 1'b1;
        noise_time  = $realtime;
        noise_words = NOISE_WORDS - 1;
        word        = '0;
        return;
      end
    end

    if (!h_tx_framing) begin
      logic [3:0] nibble;
      nibble = (ht_train_position == 0) ? 4'b1111 : (ht_train_position == 3) ? {3'b000, hr_locked} : 4'b0000;
      word   = {RX_LANES{nibble}};
      if (ht_train_position == TRAIN_CYCLES - 1) begin
        ht_train_position = 0;
        if (hr_locked && device_s)
          h_tx_framing = 1'b1;
      end else begin
        ht_train_position++;
      end
      return;
    end

    if (ht_index == ht_words) begin
      ht_words = RX_FRAME_WORDS;
      nak_case_step();
      if (nak_step == NAK_ACKED && h_base == h_next_seq && h_send_seq == h_next_seq) begin
        ht_frame    = with_header(host_frame[duplicate_seq], duplicate_seq);
        naks_before = naks_noted;
        nak_words   = 0;
        nak_step    = NAK_QUIET_WAIT;
        $display("%0t request frame %0d sent again as a duplicate", $time, duplicate_seq);
      end else if (h_send_seq != h_next_seq) begin
        ht_frame   = with_header(host_frame[h_send_seq], h_send_seq);
        h_send_seq = mod256(h_send_seq + 1);
        h_resends++;
      end else if (mod256(h_next_seq - h_base) < REPLAY_FRAMES && requests_made < request_total
                   && outstanding < outstanding_max && !requests_held && nak_step != NAK_SETTLE
                   && nak_step != NAK_ACKED && nak_step != NAK_QUIET_WAIT
                   && frame_room() > 0) begin
        logic [FRAME_W-1:0] frame;
        frame = new_request_frame(frame_room());
        if (frame_has_requests(frame)) begin
          host_frame[h_next_seq] = frame;
          core_expect.push_back(frame);
          tag_expect.push_back(frame);
          ht_frame   = with_header(frame, h_next_seq);
          h_next_seq = mod256(h_next_seq + 1);
          h_send_seq = h_next_seq;
          h_frames_made++;
          frame_sent_time.push_back($realtime);
          nak_case_frame_made();
        end else begin
          ht_frame = idle_frame(h_send_seq);
          ht_words = 1;
        end
      end else begin
        ht_frame = idle_frame(h_send_seq);
        ht_words = 1;
      end
      if (ht_words == RX_FRAME_WORDS) begin
        h_data_sends++;
        if (h_resends_of_bad == 0 && bad_request_seq >= 0 && ht_frame[FRAME_W-9 -: 8] == 8'(bad_request_seq)
            && h_data_sends != bad_request_send) begin
          h_resends_of_bad++;
          check(retrained_since(bad_request_time) || $realtime - bad_request_time < NAK_BOUND * 4.0 * ui_host,
                "a bad request frame is resent on the nak");
        end
        if (h_data_sends == bad_request_send) begin
          host_nak_lost    = host_nak_lost || h_nak_pending;
          ht_frame[500]    = !ht_frame[500];
          bad_request_seq  = int'(ht_frame[FRAME_W-9 -: 8]);
          bad_request_time = $realtime;
        end
        if (h_data_sends >= cut_request_send && !cut_done && clean_to_cut(ht_frame)) begin
          host_nak_lost            = host_nak_lost || h_nak_pending;
          ht_frame[FRAME_W-1 -: 8] = 8'h00;
          cut_done = 1'b1;
        end
      end
      h_nak_pending = 1'b0;
      ht_index      = 0;
    end
    word = ht_frame[FRAME_W - 1 - RX_WORD_W * ht_index -: RX_WORD_W];
    ht_index++;
  endtask

  // host transmit lanes, each with its own skew, every edge placed at an absolute time
  localparam int WORD_RING = 64;
  real                  host_start = 1000.0;
  logic [RX_WORD_W-1:0] host_words [WORD_RING];
  int                   host_word_count;
  real                  lane_skew [RX_LANES];

  initial begin
    logic [RX_WORD_W-1:0] word;
    #1;
    forever begin
      #(host_start + 4.0 * ui_host * host_word_count - $realtime);
      host_next_word(word);
      host_words[host_word_count % WORD_RING] = word;
      host_word_count++;
      if (h_tx_framing && h_next_seq != h_base) begin
        h_timer++;
        if (h_timer == REPLAY_TIMEOUT) begin
          h_send_seq = h_base;
          h_timer    = 0;
        end
      end else begin
        h_timer = 0;
      end
    end
  end

  initial begin
    int edges;
    rx_clk_pad = 1'b0;
    #1;
    forever begin
      #(host_start + (edges + 0.5) * ui_host - $realtime);
      rx_clk_pad = !rx_clk_pad;
      edges++;
    end
  end

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_lane
    logic level = 1'b0;

    assign rx_data_pad[lane] = level;

    initial begin
      int bits;
      #1;
      forever begin
        #(host_start + lane_skew[lane] + bits * ui_host - $realtime);
        level = host_words[(bits / 4) % WORD_RING][4 * lane + 3 - bits % 4];
        bits++;
      end
    end
  end

  // host receive: sample each lane half a bit after the edge aligned clock

  localparam int HISTORY = 4096;
  bit  hr_bits [TX_LANES][HISTORY];
  int  hr_count;
  int  hr_mark [TX_LANES];
  int  hr_blocks [TX_LANES];
  int  hr_start [TX_LANES];
  int  hr_word_index;

  always @(tx_clk_pad) begin
    #(ui_device / 2.0);
    if (!link_arst) begin
      for (int lane = 0; lane < TX_LANES; lane++)
        hr_bits[lane][hr_count % HISTORY] = tx_data_pad[lane] === 1'b1;
      hr_count++;
      if (!hr_locked)
        host_align();
      else
        while (host_word_ready())
          host_take_word();
    end
  end

  task automatic host_align();
    int low, high;
    bit all_good;
    for (int lane = 0; lane < TX_LANES; lane++) begin
      bit seen;
      seen = hr_count > 9;
      for (int i = 0; i < 9; i++)
        if (seen && hr_bits[lane][(hr_count - 9 + i) % HISTORY] != (i >= 1 && i <= 4))
          seen = 1'b0;
      if (seen) begin
        hr_blocks[lane] = (hr_count - 8 - hr_mark[lane] == 4 * TRAIN_CYCLES) ? hr_blocks[lane] + 1 : 1;
        hr_mark[lane]   = hr_count - 8;
      end
    end
    all_good = 1'b1;
    low      = hr_mark[0];
    high     = hr_mark[0];
    for (int lane = 0; lane < TX_LANES; lane++) begin
      all_good = all_good && hr_blocks[lane] >= LOCK_BLOCKS;
      low      = (hr_mark[lane] < low) ? hr_mark[lane] : low;
      high     = (hr_mark[lane] > high) ? hr_mark[lane] : high;
    end
    if (all_good && high - low <= 4 * MAX_SKEW && hr_count - high < 4 * TRAIN_CYCLES - 4) begin
      hr_locked     = 1'b1;
      hr_word_index = 0;
      for (int lane = 0; lane < TX_LANES; lane++)
        hr_start[lane] = hr_mark[lane];
      $display("%0t host receive locked", $time);
    end
  endtask

  function automatic bit host_word_ready();
    for (int lane = 0; lane < TX_LANES; lane++)
      if (hr_start[lane] + 4 * hr_word_index + 4 > hr_count)
        return 1'b0;
    return 1'b1;
  endfunction

  // host receive framing
  bit                 hr_framing, hr_in_frame, hr_nak_done;
  int                 hr_expected;
  int                 hr_frame_words, hr_frame_index;
  logic [FRAME_W-1:0] hr_frame;
  int                 hr_accepted, hr_bad, hr_discarded, hr_lost, full_reply_frames;
  bit                 hr_bad_done, hr_lost_done, hr_bad_resent, hr_lost_resent;

  function automatic bit noise_armed();
    return hr_bad_resent && hr_lost_resent && timeout_checked && !requests_held;
  endfunction

  function automatic bit new_reply_arriving();
    return hr_in_frame && hr_frame_words == TX_FRAME_WORDS && hr_frame[FRAME_W-9 -: 8] == 8'(hr_expected);
  endfunction

  task automatic host_take_word();
    logic [TX_WORD_W-1:0] word;
    for (int lane = 0; lane < TX_LANES; lane++)
      for (int b = 0; b < 4; b++)
        word[4 * lane + 3 - b] = hr_bits[lane][(hr_start[lane] + 4 * hr_word_index + b) % HISTORY];
    if (hr_framing && !hr_in_frame && &word) begin
      hr_locked  = 1'b0;
      hr_framing = 1'b0;
      device_s   = 1'b0;
      for (int lane = 0; lane < TX_LANES; lane++)
        hr_blocks[lane] = 0;
      noise_retrained = noise_done;
      $display("%0t host receive sees training, lock dropped", $time);
      return;
    end
    if (!hr_framing && (word[47:40] == SYNC_DATA || word[47:40] == SYNC_IDLE))
      hr_framing = 1'b1;
    if (!hr_framing) begin
      if (hr_word_index % TRAIN_CYCLES == 3)
        device_s = word == {TX_LANES{4'b0001}};
    end else if (!hr_in_frame) begin
      if (word[47:40] == SYNC_DATA || word[47:40] == SYNC_IDLE) begin
        hr_in_frame    = 1'b1;
        hr_frame_words = (word[47:40] == SYNC_DATA) ? TX_FRAME_WORDS : 2;
        hr_frame_index = 0;
        hr_frame       = '0;
      end
    end
    if (hr_in_frame) begin
      hr_frame[FRAME_W - 1 - TX_WORD_W * hr_frame_index -: TX_WORD_W] = word;
      hr_frame_index++;
      if (hr_frame_index == hr_frame_words) begin
        hr_in_frame = 1'b0;
        host_frame_in();
      end
    end
    hr_word_index++;
  endtask

  task automatic host_nak();
    if (!hr_nak_done) begin
      h_nak_pending = 1'b1;
      hr_nak_done   = 1'b1;
    end
  endtask

  task automatic host_frame_in();
    header_t header;
    bit      data, good;
    int      length, used;
    data   = hr_frame_words == TX_FRAME_WORDS;
    length = data ? FRAME_W : 2 * TX_WORD_W;
    header = hr_frame[FRAME_W-1 -: 32];
    good   = crc_bits(hr_frame >> (FRAME_W - length), length) == 0;
    if (!good) begin
      hr_bad++;
      if (data)
        host_nak();
      return;
    end

    if (header.epoch != hr_epoch) begin
      hr_epoch   = header.epoch;
      h_send_seq = h_base;
      h_timer    = 0;
    end

    // acknowledgements for the host's own frames
    if (mod256(header.ack - h_base + 1) != 0 && mod256(header.ack - h_base + 1) <= mod256(h_next_seq - h_base)) begin
      if (mod256(h_send_seq - h_base) < mod256(header.ack - h_base + 1))
        h_send_seq = mod256(header.ack + 1);
      h_base  = mod256(header.ack + 1);
      h_timer = 0;
    end
    if (header.nak) begin
      h_send_seq = h_base;
      h_timer    = 0;
    end

    if (!data)
      return;

    if (header.seq == 8'(bad_reply_seq) && !hr_bad_done) begin
      hr_bad_done    = 1'b1;
      bad_reply_time = $realtime;
      hr_bad++;
      host_nak();
      return;
    end
    if (header.seq == 8'(lost_reply_seq) && !hr_lost_done) begin
      hr_lost_done = 1'b1;
      hr_lost++;
      hr_nak_done = 1'b1;
      return;
    end
    // reply frames are lost from the noise to the retrain, so the exchange finds frames to drop
    if (noise_done && !noise_retrained) begin
      hr_lost++;
      hr_nak_done = 1'b1;
      return;
    end
    if (header.seq != 8'(hr_expected)) begin
      hr_discarded++;
      host_nak();
      return;
    end

    if (header.seq == 8'(bad_reply_seq) && hr_bad_done && !hr_bad_resent) begin
      hr_bad_resent = 1'b1;
      // a nak carried by a corrupted request frame is lost, and the timeout resends instead
      check(host_nak_lost || retrained_since(bad_reply_time) || $realtime - bad_reply_time < NAK_BOUND * 4.0 * ui_device,
            "a bad reply frame is resent on the nak");
    end
    if (header.seq == 8'(lost_reply_seq) && hr_lost_done)
      hr_lost_resent = 1'b1;
    hr_accepted++;
    hr_expected = mod256(hr_expected + 1);
    h_last_good = header.seq;
    hr_nak_done = 1'b0;
    check(hr_frame[47:32] == 0, "reply frame bits 47:32 are zero");
    used = 0;
    for (int slot = 0; slot < REPLY_SLOTS; slot++) begin
      reply_t reply;
      reply = hr_frame[927 - REPLY_W * slot -: REPLY_W];
      if (reply.status != ST_EMPTY) begin
        used++;
        check(tag_busy[reply.tag], $sformatf("reply for tag %0d is outstanding", reply.tag));
        if (reply.status == ST_ERROR) begin
          check(error_allowed[reply.tag] && reply.result == 0,
                $sformatf("error reply for tag %0d, outstanding across a retrain", reply.tag));
          error_replies++;
        end else begin
          check(reply.status == ST_HIT && reply.result == (tag_key[reply.tag][27:0] ^ 28'h5A5_A5A5),
                $sformatf("reply for tag %0d carries its result", reply.tag));
        end
        error_allowed[reply.tag] = 1'b0;
        tag_busy[reply.tag] = 1'b0;
        free_tags.push_back(int'(reply.tag));
        outstanding--;
        replies_seen++;
        reply_shortest = ($realtime - reply_push_time[reply.tag] < reply_shortest) ? $realtime - reply_push_time[reply.tag] : reply_shortest;
        reply_longest  = ($realtime - reply_push_time[reply.tag] > reply_longest) ? $realtime - reply_push_time[reply.tag] : reply_longest;
      end
    end
    if (used == REPLY_SLOTS)
      full_reply_frames++;
  endtask

  always @(posedge core_clk)
    if (!core_rst && rxq_valid && rxq_first && !pair_seen && frame_sent_time.size() != 0) begin
      real latency;
      pair_seen = 1'b1;
      latency   = $realtime - frame_sent_time.pop_front();
      request_shortest = (latency < request_shortest) ? latency : request_shortest;
      request_longest  = (latency > request_longest) ? latency : request_longest;
    end

  // core stand-in: frames in, one reply per request out
  logic [FRAME_W-1:0] core_frame;
  int                 core_pairs;
  int                 core_frames;
  logic [REPLY_W+3:0] core_replies[$];
  logic [3:0]         core_epoch;

  always @(posedge core_clk)
    core_drained <= core_replies.size() == 0 && core_pairs == 0 && !rxq_valid;

  always @(negedge tx_locked)
    foreach (tag_busy[t])
      if (tag_busy[t])
        error_allowed[t] = 1'b1;

  // with full frames the core first holds off until the host has its limit outstanding
  // and every frame is acknowledged, which the receive FIFO must absorb; it then answers
  // only once all those replies are waiting, so that they can fill reply frames
  logic core_stall;
  bit   core_held = 1'b1;
  bit   backlog_built;
  int   held_accepted;

  // a limit above what the receive FIFO takes (25 frames in its 128 pairs) makes the
  // receiver refuse frames until the core resumes
  localparam real HOLD_LIMIT = 8_000_000.0;
  localparam int  FIFO_FRAMES = 25;

  initial begin
    wait (full && h_tx_framing);
    fork
      wait (outstanding == outstanding_max && h_base == h_next_seq);
      #(HOLD_LIMIT);
    join_any
    disable fork;
    held_accepted = h_base;
    $display("%0t core released with %0d requests outstanding, %0d frames accepted", $time, outstanding, held_accepted);
    core_held = 1'b0;
  end

  assign rxq_pop = rxq_valid && !core_rst && !core_stall;

  always @(posedge core_clk) begin
    core_stall <= full ? core_held : $urandom_range(0, 7) == 0;
    if (core_rst) begin
      core_pairs = 0;
    end else if (rxq_pop) begin
      check(rxq_first == (core_pairs == 0), "first pair flag");
      if (core_pairs == 0)
        core_epoch = rxq_epoch;
      check(rxq_epoch == core_epoch, "one epoch in every pair of a frame");
      core_frame[FRAME_W - 1 - 2 * RX_WORD_W * core_pairs -: 2 * RX_WORD_W] = rxq_data;
      core_pairs++;
      if (core_pairs == RXQ_PAIRS) begin
        core_pairs = 0;
        pair_seen  = 1'b0;
        core_frames++;
        if (core_expect.size() == 0) begin
          check(1'b0, "core frame was sent by the host");
        end else begin
          logic [FRAME_W-1:0] sent;
          sent = core_expect.pop_front();
          check(core_frame[927:32] == sent[927:32], $sformatf("core frame %0d matches the host's frame", core_frames));
        end
        for (int slot = 0; slot < slots; slot++) begin
          logic [127:0] request;
          reply_t       reply;
          request      = core_frame[927 - slot_width * slot -: 128];
          reply.tag    = request[127:118];
          reply.status = ST_HIT;
          reply.result = request[128 - slot_width +: 28] ^ 28'h5A5_A5A5;
          if (request[117:116] != OP_EMPTY)
            core_replies.push_back({core_epoch, reply});
        end
      end
    end
  end

  always @(posedge core_clk) begin
    logic [REPLY_W+3:0] reply, following;
    txq_push  <= '0;
    txq_reply <= '0;
    if (core_replies.size() >= outstanding_max)
      backlog_built = 1'b1;
    if (!core_rst && txq_room > 4 && core_replies.size() != 0 && (full ? backlog_built : $urandom_range(0, 3) != 0)) begin
      txq_push[0]  <= 1'b1;
      reply                        = core_replies.pop_front();
      reply_push_time[reply[39:30]] = $realtime;
      txq_reply[0] <= reply[REPLY_W-1:0];
      txq_epoch    <= reply[REPLY_W +: 4];
      following = core_replies.size() != 0 ? core_replies[0] : '0;
      if (core_replies.size() != 0 && following[REPLY_W +: 4] == reply[REPLY_W +: 4]
          && (full || $urandom_range(0, 1) != 0)) begin
        txq_push[1]  <= 1'b1;
        reply                         = core_replies.pop_front();
        reply_push_time[reply[39:30]] = $realtime;
        txq_reply[1] <= reply[REPLY_W-1:0];
      end
    end
  end

  // notes crossing to the transmit side: a frame's tags in slot order, then its number
  logic [FRAME_W-1:0] tag_expect[$];
  int                 tags_collected[$];
  int                 notes_accepted;

  always @(posedge tx_clk)
    if (note_valid && note_pop && tx_locked) begin
      case (note.kind)
        NOTE_TAGS: begin
          logic [TAGS_PER_NOTE-1:0]    valid;
          logic [10*TAGS_PER_NOTE-1:0] tags;
          valid = note.tag_valid;
          tags  = note.tags;
          for (int t = 0; t < TAGS_PER_NOTE; t++)
            if (valid[t])
              tags_collected.push_back(int'(tags[10 * t +: 10]));
        end
        NOTE_ACCEPT: begin
          logic [FRAME_W-1:0] frame;
          int                 position;
          bit                 same;
          frame    = tag_expect.pop_front();
          position = 0;
          same     = 1'b1;
          for (int slot = 0; slot < slots; slot++)
            if (frame[927 - slot_width * slot - 10 -: 2] != OP_EMPTY) begin
              same = same && position < tags_collected.size()
                     && tags_collected[position] == int'(frame[927 - slot_width * slot -: 10]);
              position++;
            end
          check(same && position == tags_collected.size(), $sformatf("tags of accepted frame %0d", notes_accepted));
          check(note.seq == 8'(notes_accepted), "accepted frame number");
          tags_collected.delete();
          notes_accepted++;
        end
        NOTE_ACK:
          check(tags_collected.size() == 0, "no acknowledgement between a frame's tags and its number");
        NOTE_NAK:
          naks_noted++;
        default: ;
      endcase
    end

  // no unknown control output once the resets are over (a four-state simulator shows it)
  always @(posedge tx_clk)
    if (!tx_rst && ((^{tx_locked, note_pop, txq_room}) === 1'bx || (tx_locked && (^u_tx.u_fabric.word) === 1'bx)))
      check(1'b0, "transmit outputs known after reset");

  always @(posedge core_clk)
    if (!core_rst && !link_arst && (^{rxq_valid, rx_locked, partner_locked, rxq_valid && rxq_first}) === 1'bx)
      check(1'b0, "receive outputs known after reset");

  // after calibration each lane samples near the middle of its bit: the host's clock edges
  // fall at the middle of its own bits, and a lane's data edges are moved by its skew and delay
  real lane_margin [RX_LANES];

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_margin
    always @(posedge rx_locked) begin
      real offset;
      offset = 0.5 * ui_host - lane_skew[lane] - 25.0 * u_rx.u_phy.g_lane[lane].u_delay.steps;
      offset = offset - ui_host * $floor(offset / ui_host);
      lane_margin[lane] = (offset < ui_host - offset) ? offset : ui_host - offset;
    end
  end

  // calibration and lock time
  // Each scan step is judged for 59 rx_clk cycles, and a clean eye shows every lane's edge
  // within 85 steps of 25 ps, a bit of 2,083 ps and one step more. Loading, placing and the
  // last judgement take 319 cycles, and the lanes must then hold their alignment to lock.
  localparam int STEP_CYCLES  = 59;
  localparam int SCAN_STEPS   = 85;
  localparam int PLACE_CYCLES = 319;
  localparam int LOCK_CYCLES  = 64;

  int calibration_cycles, calibration_steps, calibrations, lock_cycles;
  bit calibration_running, lock_waiting;

  always @(posedge u_rx.u_fabric.rx_clk) begin
    if (u_rx.u_fabric.u_align.u_delay.rst) begin
      calibration_running = 1'b1;
      lock_waiting        = 1'b0;
      calibration_cycles  = 0;
    end else if (calibration_running && !u_rx.u_fabric.u_align.u_delay.calibrated) begin
      calibration_cycles++;
      if (!u_rx.u_fabric.u_align.u_delay.placing)
        calibration_steps = int'(u_rx.u_fabric.u_align.u_delay.tap);
    end else if (calibration_running) begin
      calibration_running = 1'b0;
      lock_waiting        = 1'b1;
      lock_cycles         = 0;
      calibrations++;
      $display("%0t calibration took %0d cycles, %0d scan steps", $time, calibration_cycles, calibration_steps);
      check(calibration_steps <= SCAN_STEPS, "every lane's edge found within 85 steps");
      check(calibration_cycles == STEP_CYCLES * calibration_steps + PLACE_CYCLES,
            "calibration takes 59 cycles a scan step and 319 more");
    end else if (lock_waiting && u_rx.u_fabric.u_align.locked) begin
      lock_waiting = 1'b0;
      $display("%0t receive locked %0d cycles after calibration", $time, lock_cycles);
      check(lock_cycles <= LOCK_CYCLES, "the receive side locks within 64 cycles of calibration");
    end else if (lock_waiting) begin
      lock_cycles++;
    end
  end

  // the transmit window keeps its distances as registers of their own
  always @(posedge tx_clk)
    if (u_tx.u_fabric.u_framer.framing) begin
      if (u_tx.u_fabric.u_framer.outstanding != 8'(u_tx.u_fabric.u_framer.next_seq - u_tx.u_fabric.u_framer.base))
        check(1'b0, "outstanding frame count matches the window");
      if (u_tx.u_fabric.u_framer.send_distance != 8'(u_tx.u_fabric.u_framer.send_seq - u_tx.u_fabric.u_framer.base))
        check(1'b0, "send distance matches the window");
      if (u_tx.u_fabric.u_framer.outstanding > REPLAY_FRAMES)
        check(1'b0, "at most 16 reply frames unacknowledged");
    end

  // counter snapshot, then its words one at a time, each registered a cycle after its index
  task automatic snapshot();
    @(posedge mgmt_clk);
    snap_req <= 1'b1;
    @(posedge mgmt_clk);
    snap_req <= 1'b0;
    while (!snap_done)
      @(posedge mgmt_clk);
    check(!rx_missed && !tx_missed, "both halves answered the snapshot");
    for (int i = 0; i < RX_COUNTERS; i++) begin
      rx_index <= $clog2(RX_COUNTERS)'(i);
      repeat (2) @(posedge mgmt_clk);
      rx_counts[32*i +: 32] = rx_word;
    end
    for (int i = 0; i < TX_COUNTERS; i++) begin
      tx_index <= $clog2(TX_COUNTERS)'(i);
      repeat (2) @(posedge mgmt_clk);
      tx_counts[32*i +: 32] = tx_word;
    end
  endtask

  // directed cases at the transmit framer
  // A rewind in the cycle that starts a data frame must leave the send pointer at the base.
  // The rewind is forced at such a start, and the pointer is checked two cycles later,
  // unless the window moved in between, in which case the rewind is forced again at a
  // later start. A receive lock lost for a single cycle in mid-frame must leave the frame
  // running, as framing ends only at a frame boundary. With frames outstanding and no
  // acknowledgement applied, the replay timeout must fire within its 512 cycles. A rewind
  // for another cause in that time restarts the case, and the forced rewind waits for it.
  // The timeout case holds every note in the queue instead of dropping acknowledgements,
  // because a dropped acknowledgement leaves tags in the map that the host then reuses. The
  // host makes no request frames meanwhile to keep the queue's room, and the case waits for
  // both nak timing checks, as a held nak note delays the resend.
  initial begin
    wait (timeout_checked && hr_accepted >= 1);
    while (!rewind_checked) begin
      bit moved;

      @(negedge tx_clk);
      if (!(u_tx.u_fabric.u_framer.sending && !u_tx.u_fabric.u_framer.rewind))
        continue;
      force u_tx.u_fabric.u_framer.rewind = 1'b1;
      @(posedge tx_clk);
      #1;
      release u_tx.u_fabric.u_framer.rewind;

      @(negedge tx_clk);
      moved = u_tx.u_fabric.u_framer.rewind || u_tx.u_fabric.u_framer.advance;
      @(negedge tx_clk);
      if (!moved) begin
        check(u_tx.u_fabric.u_framer.send_seq == u_tx.u_fabric.u_framer.base,
              "a rewind at a frame start leaves the send pointer at the base");
        rewind_checked = 1'b1;
      end
    end
  end

  initial begin
    wait (hr_accepted >= 1);
    forever begin
      @(negedge tx_clk);
      if (u_tx.u_fabric.u_framer.framing && u_tx.u_fabric.u_framer.kind_q != 2'd0
          && u_tx.u_fabric.u_framer.word_count == 5'd5)
        break;
    end
    force u_tx.u_fabric.u_framer.rx_locked = 1'b0;
    @(posedge tx_clk);
    #1;
    release u_tx.u_fabric.u_framer.rx_locked;
    @(negedge tx_clk);
    check(u_tx.u_fabric.u_framer.framing, "a receive lock lost for one cycle in mid-frame leaves the frame running");
    glitch_checked = 1'b1;
  end

  initial begin
    wait (h_resends_of_bad == 1 && hr_bad_resent);
    while (!timeout_checked) begin
      int cycles;
      bit rewound;

      @(negedge tx_clk);
      if (!(u_tx.u_fabric.u_framer.framing && u_tx.u_fabric.u_framer.outstanding != 0))
        continue;
      requests_held = 1'b1;
      force u_tx.u_fabric.u_framer.note_pop = 1'b0;
      cycles  = 0;
      rewound = 1'b0;
      while (!u_tx.u_fabric.u_framer.timeout && cycles < REPLAY_TIMEOUT + 8) begin
        @(negedge tx_clk);
        cycles++;
        rewound = rewound || (u_tx.u_fabric.u_framer.rewind && !u_tx.u_fabric.u_framer.timeout);
      end
      release u_tx.u_fabric.u_framer.note_pop;
      if (!rewound) begin
        check(u_tx.u_fabric.u_framer.timeout, "the replay timeout fires with every note held");
        timeout_checked = 1'b1;
      end

      // Every reply frame acknowledged during the hold left a note of its own, and each takes
      // about ten cycles once released. New request frames are kept back until the queue is
      // empty, because their notes would otherwise fill it and frames would be refused for room.
      while (note_valid)
        @(negedge tx_clk);
      requests_held = 1'b0;
    end
  end

  // exchanges that drop unacknowledged reply frames
  int exchanges_dropping;

  always @(posedge tx_clk)
    if (u_tx.u_fabric.u_framer.exchange_q && u_tx.u_fabric.u_framer.next_seq != u_tx.u_fabric.u_framer.base)
      exchanges_dropping++;

  // run
  real margin_least;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    flow       = $test$plusargs("flow");
    full       = $test$plusargs("full");
    slots      = flow ? 7 : 11;
    slot_width = flow ? 128 : 80;
    void'($value$plusargs("requests=%d", request_total));
    void'($value$plusargs("ppm=%f", host_ppm));
    void'($value$plusargs("outstanding=%d", outstanding_max));
    bad_request_send = scaled(6, 1);
    cut_request_send = scaled(70, bad_request_send + 1);
    noise_send       = scaled(90, cut_request_send + 1);
    bad_reply_seq    = scaled(20, 1);
    lost_reply_seq   = scaled(30, bad_reply_seq + 1);
    $display("seed %0d, %0s frames, %0d requests, host clock %0.1f ppm",
             seed, flow ? "flow" : "L2", request_total, host_ppm);

    // A short run puts its reply faults on reply frames 1 and 2, and the noise needs a new
    // reply frame after both resends. Below 40 requests the replies of some seeds fit in too
    // few frames, and the run would wait for the noise until it timed out.
    if (request_total < SHORTEST_RUN)
      $fatal(1, "refused: %0d requests, the fault schedule needs at least %0d", request_total, SHORTEST_RUN);

    // full frames wait until the outstanding limit has been reached, besides the requests kept
    // back for the noise and the nak case, which a shorter run never does
    if (full && request_total < outstanding_max + NOISE_KEPT + NAK_KEPT)
      $fatal(1, "refused: +full with %0d requests, fewer than the %0d outstanding it waits for and %0d kept back",
             request_total, outstanding_max, NOISE_KEPT + NAK_KEPT);

    void'($urandom(seed));
    ui_host = ui_device * (1.0 - host_ppm * 1.0e-6);

    for (int lane = 0; lane < RX_LANES; lane++)
      lane_skew[lane] = ui_host * ($urandom_range(0, 4 * MAX_SKEW - 1) + $urandom_range(0, 999) / 1000.0);
    for (int tag = 0; tag < 1024; tag++)
      free_tags.push_back(tag);

    $write("lane skew in bits:");
    for (int lane = 0; lane < RX_LANES; lane++)
      $write(" %0.2f", lane_skew[lane] / ui_host);
    $display("");

    link_arst = 1'b1;
    core_rst  = 1'b1;
    mgmt_rst  = 1'b1;
    snap_req  = 1'b0;
    #(200_000.0);
    link_arst = 1'b0;
    #(100_000.0);
    core_rst  = 1'b0;
    mgmt_rst  = 1'b0;

    fork
      begin
        wait (rx_locked && tx_locked && hr_locked && h_tx_framing);
        $display("%0t both directions locked", $time);
        wait (requests_made == request_total && replies_seen == request_total
              && rewind_checked && glitch_checked && timeout_checked && nak_checked);
        $display("%0t all %0d replies received", $time, replies_seen);
      end
      begin
        #(400_000_000.0);
        check(1'b0, "run finished in time");
      end
    join_any
    disable fork;

    #(2_000_000.0);
    snapshot();

    $display("request frames: %0d made, %0d sends, %0d resends; reply frames: %0d accepted (%0d full), %0d bad, %0d lost, %0d discarded",
             h_frames_made, h_data_sends, h_resends, hr_accepted, full_reply_frames, hr_bad, hr_lost, hr_discarded);
    $display("link latency (ns): request pins to core %0.1f to %0.1f, reply push to frame end %0.1f to %0.1f",
             request_shortest / 1000.0, request_longest / 1000.0, reply_shortest / 1000.0, reply_longest / 1000.0);
    if (host_nak_lost)
      $display("reply resend on nak not timed, the host's nak was in a corrupted frame");
    if (nak_checks_waived != 0)
      $display("%0d resend on nak not timed, a retrain came between", nak_checks_waived);
    $display("receive counters: accepted %0d, bad crc %0d, out of sequence %0d, no room %0d, retrains %0d",
             rx_counts[0 +: 32], rx_counts[32 +: 32], rx_counts[64 +: 32], rx_counts[96 +: 32], rx_counts[128 +: 32]);
    $display("transmit counters: sent %0d, resent %0d, retrains %0d",
             tx_counts[0 +: 32], tx_counts[32 +: 32], tx_counts[64 +: 32]);
    $display("%0d requests answered with an error after the retrain", error_replies);

    margin_least = ui_host;
    for (int lane = 0; lane < RX_LANES; lane++)
      margin_least = (lane_margin[lane] < margin_least) ? lane_margin[lane] : margin_least;
    $display("least receive margin after calibration %0.0f ps of %0.0f", margin_least, ui_host / 2.0);
    check(margin_least > ui_host / 2.0 - 150.0, "every receive lane is sampled within 150 ps of its bit's middle");
    check(replies_seen == request_total && outstanding == 0, "every request answered once");
    check(core_expect.size() == 0, "the core saw every request frame");
    check(core_frames == h_frames_made, "the core saw each request frame once");
    check(rx_counts[0 +: 32] == h_frames_made, "request frames accepted counter");
    check(rx_counts[32 +: 32] == 1, "one request frame with bad crc");
    check(rx_counts[64 +: 32] >= 1, "frames after the cut one are out of sequence");
    if (!full)
      check(rx_counts[96 +: 32] == 0, "no room counter stays zero");
    check(rx_counts[128 +: 32] == 1 && tx_counts[64 +: 32] == 1, "one retrain in each direction after the noise");
    // frames cut or left unacknowledged by the retrain are numbered again after the exchange
    check(tx_counts[0 +: 32] >= hr_accepted && tx_counts[0 +: 32] <= hr_accepted + REPLAY_FRAMES,
          "reply frames sent counter");
    check(tx_counts[32 +: 32] >= 2, "reply frames resent after the nak and the timeout");
    check(exchanges_dropping == 1, "the exchange after the noise drops unacknowledged frames");
    check(h_resends >= 2, "the host resent request frames");
    check(notes_accepted == h_frames_made && tag_expect.size() == 0, "every accepted frame crossed to the transmit side");
    if (full) begin
      if (outstanding_max <= FIFO_FRAMES * slots) begin
        check(held_accepted * slots >= outstanding_max, "the receive FIFO held the outstanding limit in full frames");
        check(rx_counts[96 +: 32] == 0, "no frame refused for room within the limit");
      end else begin
        check(held_accepted == FIFO_FRAMES, "the receive FIFO held 25 frames");
        check(rx_counts[96 +: 32] >= 1, "frames beyond the receive FIFO were refused for room");
      end
      check(full_reply_frames >= 4, "the replies of the buffered requests leave in full frames");
    end
    check(hr_bad_done && hr_bad_resent && hr_lost_done && hr_lost_resent && cut_done && noise_done && h_resends_of_bad == 1, "every fault was applied");
    check(rewind_checked, "the directed rewind case was applied");
    check(glitch_checked, "the directed lock case was applied");
    check(timeout_checked, "the directed timeout case was applied");
    check(calibrations == 2, "a calibration at the start and one after the noise");
    check(nak_checked, "the directed nak case was applied");

    $display("tb_link: %0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0)
      $fatal(1, "tb_link failed");
    $finish;
  end

endmodule
