`timescale 1ps/1ps
module le_tb_host #(
  parameter int VARIANT = 0
) (
  output logic        rx_clk_pad,
  output logic [23:0] rx_data_pad,
  input  logic        tx_clk_pad,
  input  logic [11:0] tx_data_pad
);

  import le_tb_pkg::*;

  localparam int SLOTS  = request_slots(VARIANT);
  localparam int KEY_W  = VARIANT == 1 ? 104 : 60;
  localparam int HISTOGRAM = 65536;

  logic word_clk;
  logic rx_word_clk;

  le_tb_link_end #(
    .TX_LANES(24),
    .RX_LANES(12)
  ) link (
    .tx_clk_pad (rx_clk_pad),
    .tx_data_pad(rx_data_pad),
    .rx_clk_pad (tx_clk_pad),
    .rx_data_pad(tx_data_pad),
    .word_clk   (word_clk),
    .rx_word_clk(rx_word_clk)
  );

  // settings
  int    lookups_fd;
  int    replies_fd;
  int    lookups_total;
  real   interval_ps;
  int    limit;
  string plant = "";
  bit    running;
  bit    hold;
  // a pause (le_tb_resets): lookups from pause_after on wait while pause_hold is set
  int    pause_after = -1;
  bit    pause_hold;
  // retrain_offer: the schedule pauses while this direction trains again (pause), stops from a
  // reset's assertion until both directions carry frames again after its retrain (hold), or runs on
  // through the retrain, so the lookups due meanwhile follow at the link's peak (keep)
  string retrain_offer = "pause";
  bit    offer_stopped;
  int    stop_retrains;

  // lookups
  int         next_index;
  bit         next_ready;
  logic [1:0] next_opcode;
  logic [103:0] next_key;
  real        offer_start_ps = -1.0;
  int         lookups_sent;
  logic [1:0]   pending_opcode [$];
  logic [103:0] pending_key [$];
  int           pending_index [$];

  // tags, a last-in first-out free list
  logic [9:0] free_tags [TAGS];
  int  free_count;
  bit  tag_busy [TAGS];
  int  tag_index [TAGS];
  real tag_send_ps [TAGS];
  int  tag_frame [TAGS];
  int  tag_freed [TAGS];
  int  outstanding;
  int  outstanding_peak;

  // A tag answered from a frame ahead of a gap stays mapped at the device until the cumulative
  // acknowledgement covers the frame, so it is reused only then. A retrain before that makes
  // the device answer it once more with an error, which is discarded.
  int  tag_held_frame [TAGS];
  bit  tag_owed [TAGS];
  int  held_tags [$];
  int  epochs_known;
  int  errors_discarded;

  // replies
  int  replies;
  int  status_count [4];
  real latency_max_ps;
  int  latency_histogram [HISTOGRAM];
  int  mark_low;
  int  mark_high;
  real mark_low_ps;
  real mark_high_ps;
  bit  planted;
  bit  stalled;

  task automatic start(input string lookups_path, input string replies_path, input int lookups,
                       input real rate_mlps, input int outstanding_limit, input real ppm,
                       input real skew_ps, input logic [63:0] seed, input string corrupt,
                       input string discard, input string plant_name);
    lookups_fd = $fopen(lookups_path, "r");
    if (lookups_fd == 0)
      fail("host", {"cannot read ", lookups_path});
    replies_fd = $fopen(replies_path, "w");
    if (replies_fd == 0)
      fail("host", {"cannot write ", replies_path});
    lookups_total = lookups;
    interval_ps = 1.0e6 / rate_mlps;
    limit = outstanding_limit;
    plant = plant_name;
    link.setup("host link", 1, corrupt, discard);
    mark_low = lookups / 10 + 1;
    mark_high = lookups * 9 / 10 + 1;
    for (int t = 0; t < TAGS; t++) begin
      free_tags[t] = 10'(TAGS - 1 - t);
      tag_freed[t] = -1;
    end
    free_count = TAGS;
    if (lookups_fd != 0)
      read_next();
    running = 1;
    link.serdes.start(ppm, skew_ps, seed, 1, plant == "eye");
  endtask

  task automatic read_next();
    string line;
    int fields;
    logic [31:0] opcode;
    logic [127:0] key;
    next_ready = 0;
    if (next_index >= lookups_total) begin
      if ($fgets(line, lookups_fd) != 0)
        fail("host", $sformatf("lookups.txt has more than the %0d lines given in params.txt", lookups_total));
      return;
    end
    if ($fgets(line, lookups_fd) == 0) begin
      fail("host", $sformatf("lookups.txt ends after %0d lines, params.txt gives %0d", next_index, lookups_total));
      lookups_total = next_index;
      return;
    end
    fields = $sscanf(line, "%h %h", opcode, key);
    if (fields != 2 || opcode == 0 || opcode > 3 || key >> KEY_W != 0) begin
      fail("host", $sformatf("lookups.txt line %0d not understood: %s", next_index + 1, line));
      lookups_total = next_index;
      return;
    end
    next_opcode = opcode[1:0];
    next_key = key[103:0];
    next_ready = 1;
  endtask

  // the time the device acknowledged the request's frame, or -1 if that is not known
  function automatic real acked_ps(input logic [9:0] tag);
    int seq;
    seq = tag_frame[tag];
    if (seq >= link.base || link.acked_seq[seq % 256] != seq)
      return -1.0;
    return link.acked_ps[seq % 256];
  endfunction

  task automatic take_reply(input logic [39:0] slot, input real end_ps, input int seq);
    logic [9:0] tag;
    int index;
    real latency_ps;
    real acked;
    int bin;
    tag = slot[39:30];
    if (!tag_busy[tag] && tag_owed[tag] && slot[29:28] == 2'b11) begin
      tag_owed[tag] = 0;
      tag_held_frame[tag] = seq;
      errors_discarded++;
      return;
    end
    if (!tag_busy[tag]) begin
      fail("host", $sformatf("reply for tag %0d, which has no request outstanding", tag));
      return;
    end
    index = tag_index[tag];
    latency_ps = end_ps - tag_send_ps[tag];
    acked = acked_ps(tag);
    $fdisplay(replies_fd, "%0d %0d %0d %07h %0d %0d %0d", index, tag, slot[29:28], slot[27:0],
              longint'($floor(tag_send_ps[tag] / 1000.0)), longint'($ceil(end_ps / 1000.0)),
              acked < 0.0 ? -1 : longint'($floor(acked / 1000.0)));
    status_count[slot[29:28]]++;
    tag_busy[tag] = 0;
    if (seq >= link.expected) begin
      tag_held_frame[tag] = seq;
      held_tags.push_back(int'(tag));
    end else begin
      tag_freed[tag] = link.expected - 1;
      free_tags[free_count] = tag;
      free_count++;
    end
    outstanding--;
    replies++;
    if (latency_ps > latency_max_ps)
      latency_max_ps = latency_ps;
    bin = int'($ceil(latency_ps / 1000.0));
    latency_histogram[bin < HISTOGRAM ? bin : HISTOGRAM - 1]++;
    if (replies == mark_low)
      mark_low_ps = end_ps;
    if (replies == mark_high)
      mark_high_ps = end_ps;
  endtask

  // held tags still owed their error reply after a retrain; le_tb reads them through these two
  // functions, since a foreach over another module's queue does not compile in Icarus
  function automatic int held_owed_count();
    int n;
    n = 0;
    foreach (held_tags[i])
      if (tag_owed[held_tags[i]])
        n++;
    return n;
  endfunction

  function automatic int held_owed_tag(input int k);
    int n;
    n = 0;
    foreach (held_tags[i])
      if (tag_owed[held_tags[i]]) begin
        if (n == k)
          return held_tags[i];
        n++;
      end
    return -1;
  endfunction

  // tags whose frames the acknowledgement now covers
  task automatic free_held();
    int keep [$];
    foreach (held_tags[i]) begin
      automatic int tag = held_tags[i];
      if (!tag_owed[tag] && tag_held_frame[tag] < link.expected) begin
        tag_freed[tag] = tag_held_frame[tag];
        free_tags[free_count] = 10'(tag);
        free_count++;
      end else
        keep.push_back(tag);
    end
    held_tags = keep;
  endtask

  task automatic take_frame(input logic [959:0] frame, input real end_ps, input int seq);
    logic [39:0] slot;
    if (plant == "crc" && !planted) begin
      link.serdes.flip_sample = link.serdes.samples + 2000;
      planted = 1;
    end
    if (plant == "stall") begin
      stalled = planted;
      planted = 1;
    end
    if (stalled)
      return;
    for (int s = 0; s < 22; s++) begin
      slot = frame[927 - 40*s -: 40];
      if (slot[29:28] != 0) begin
        if (plant == "drop" && !planted)
          planted = 1;
        else
          take_reply(slot, end_ps, seq);
        if (plant == "duplicate" && !planted) begin
          planted = 1;
          take_reply(slot, end_ps, seq);
        end
      end
    end
  endtask

  function automatic int latency_percentile_ns(input real fraction);
    int needed;
    int seen;
    needed = int'($ceil(fraction * real'(replies)));
    seen = 0;
    for (int b = 0; b < HISTOGRAM; b++) begin
      seen += latency_histogram[b];
      if (seen >= needed)
        return b;
    end
    return HISTOGRAM - 1;
  endfunction

  function automatic real rate_mlps();
    if (replies < mark_high || mark_high_ps <= mark_low_ps)
      return 0.0;
    return real'(mark_high - mark_low) * 1.0e6 / (mark_high_ps - mark_low_ps);
  endfunction

  function automatic bit finished();
    return running && next_index >= lookups_total && pending_index.size() == 0 && outstanding == 0;
  endfunction

  function automatic bit pause_held();
    return pause_hold && next_index >= pause_after;
  endfunction

  // called by le_tb_resets as the reset of an item that retrains the link asserts
  task automatic stop_offers();
    if (retrain_offer == "hold" && !offer_stopped) begin
      offer_stopped = 1;
      stop_retrains = link.tx_retrains;
      $display("%0t ps host offers no lookups until the link returns", $realtime);
    end
  endtask

  // sending
  always @(posedge word_clk) begin
    logic [959:0] frame;
    real pin_ps;
    logic [9:0] tag;
    bit have;

    if (link.tx_frames && offer_start_ps < 0.0 && !hold)
      offer_start_ps = $realtime;

    if (offer_stopped && link.tx_retrains > stop_retrains && link.tx_frames && link.rx_frames && !link.tx_retrain) begin
      offer_stopped = 0;
      $display("%0t ps host offers lookups again", $realtime);
    end

    // unless the schedule is kept, it pauses while this direction trains again, so no backlog
    // builds up
    if (offer_start_ps >= 0.0 && (!link.tx_frames && retrain_offer != "keep" || offer_stopped || pause_held()))
      offer_start_ps += 4.0 * link.serdes.bit_ps;

    while (offer_start_ps >= 0.0 && next_ready && pending_index.size() < 2 * SLOTS && !pause_held() && !offer_stopped
           && offer_start_ps + real'(next_index) * interval_ps <= $realtime) begin
      pending_opcode.push_back(next_opcode);
      pending_key.push_back(next_key);
      pending_index.push_back(next_index);
      next_index++;
      read_next();
    end

    have = 0;
    frame = '0;
    if (link.can_take() && pending_index.size() > 0 && free_count > 0 && outstanding < limit) begin
      pin_ps = link.serdes.word_pin_ps($realtime);
      for (int i = 0; i < SLOTS && pending_index.size() > 0 && free_count > 0 && outstanding < limit; i++) begin
        free_count--;
        tag = free_tags[free_count];
        tag_busy[tag] = 1;
        tag_index[tag] = pending_index.pop_front();
        tag_send_ps[tag] = pin_ps;
        tag_frame[tag] = link.next_new;
        if (tag_freed[tag] > link.ack_floor)
          link.ack_floor = tag_freed[tag];
        if (VARIANT == 1)
          frame[927 - 128*i -: 128] = pack_flow_request(tag, pending_opcode.pop_front(), pending_key.pop_front());
        else
          frame[927 - 80*i -: 80] = pack_l2_request(tag, pending_opcode.pop_front(), pending_key.pop_front());
        outstanding++;
        lookups_sent++;
      end
      if (outstanding > outstanding_peak)
        outstanding_peak = outstanding;
      have = 1;
    end
    link.send(have, frame);
  end

  // receiving
  always @(posedge rx_word_clk) begin
    logic [959:0] frame;
    real end_ps;
    bit got;
    link.receive(got, frame, end_ps);
    if (link.epochs_seen != epochs_known) begin
      epochs_known = link.epochs_seen;
      foreach (held_tags[i])
        tag_owed[held_tags[i]] = 1;
    end
    if (got)
      take_frame(frame, end_ps, link.last_seq);
    if (held_tags.size() > 0)
      free_held();
  end

endmodule
