module le_dispatch_tb;
  import le_pkg::*;

  parameter int KEY_W = 60;

  localparam int DEPTH = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [1:0]             enq_valid;
  logic [1:0][3:0]        enq_bank;
  qmeta_t [1:0]           enq_meta;
  logic [1:0][KEY_W-1:0]  enq_key;
  logic                   enq_ready;
  logic                   tok_valid;
  logic [3:0]             tok_bank;
  qmeta_t                 tok_meta;
  logic                   tok_ready;
  logic                   allow;
  logic                   single;
  logic [15:0]            fetch, fetch_pair;
  qmeta_t [15:0]          fetch_meta0, fetch_meta1;
  logic [15:0][KEY_W-1:0] fetch_key0, fetch_key1;
  logic                   stall;

  le_dispatch #(.KEY_W(KEY_W)) dut (.*);

  // model
  // an entry accepted in cycle c is written in c + 2 and can be granted from c + 3
  typedef struct {
    int unsigned      id;
    qmeta_t           meta;
    logic [KEY_W-1:0] key;
    longint           accepted;
  } entry_t;

  entry_t model [16][$];

  longint cycle = 0;
  int     errors;
  int     accepted_count, fetched_count, token_count;
  int     fetch_count, pair_count, stall_cycles, busy_cycles, two_grant_cycles;
  int unsigned next_id;
  bit     seen [int unsigned];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("error at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic is_lookup(input qmeta_t meta);
    return meta.kind == Q_LOOKUP;
  endfunction

  function automatic logic is_token(input qmeta_t meta);
    return meta.kind == Q_READ || meta.kind == Q_WRITE;
  endfunction

  // admission check
  logic prev_tok_valid, prev_tok_ready, prev_rst;
  logic [3:0] prev_tok_bank;

  task automatic check_admission();
    logic room_two, room_token, want_ready, want_token;
    room_two = 1'b1;
    for (int b = 0; b < 16; b++)
      if (model[b].size() > DEPTH - 2)
        room_two = 1'b0;
    room_token = model[prev_tok_bank].size() <= DEPTH - 1;
    want_ready = !prev_rst && room_two && !(prev_tok_valid && !prev_tok_ready);
    want_token = !prev_rst && prev_tok_valid && !prev_tok_ready && room_token;
    if (enq_ready !== want_ready)
      fail($sformatf("enq_ready %0b, expected %0b", enq_ready, want_ready));
    if (tok_ready !== want_token)
      fail($sformatf("tok_ready %0b, expected %0b", tok_ready, want_token));
    if (stall !== !enq_ready)
      fail("stall is not the inverse of enq_ready");
  endtask

  // grant check
  // the grant of cycle c - 2 shows on fetch in cycle c, and single allows one fetch
  logic [1:0] allow_before, single_before;

  task automatic check_fetch();
    longint     visible;
    logic [15:0] want;
    int         first, second;
    visible = cycle - 5;
    first  = -1;
    second = -1;
    for (int b = 0; b < 16; b++) begin
      if (model[b].size() == 0 || model[b][0].accepted > visible)
        continue;
      if (first < 0 || model[b][0].accepted < model[first][0].accepted) begin
        second = first;
        first  = b;
      end else if (second < 0 || model[b][0].accepted < model[second][0].accepted)
        second = b;
    end
    want = '0;
    if (allow_before[1]) begin
      if (first >= 0)
        want[first] = 1'b1;
      if (second >= 0 && !single_before[1])
        want[second] = 1'b1;
    end
    if (allow_before[1] && second >= 0 && !single_before[1])
      busy_cycles++;
    if (fetch !== want)
      fail($sformatf("fetch %04h, expected %04h", fetch, want));
    if ($countones(fetch) == 2)
      two_grant_cycles++;

    for (int b = 0; b < 16; b++) begin
      entry_t head, second_entry;
      logic   want_pair;
      if (!(want[b] && fetch[b]))
        continue;
      head = model[b][0];
      want_pair = model[b].size() >= 2 && model[b][1].accepted <= visible
                  && is_lookup(head.meta) && is_lookup(model[b][1].meta)
                  && head.meta.bucket == model[b][1].meta.bucket;
      if (fetch_meta0[b] !== head.meta)
        fail($sformatf("bank %0d meta0 %h, expected %h (id %0d)", b, fetch_meta0[b], head.meta, head.id));
      if (!is_token(head.meta) && fetch_key0[b] !== head.key)
        fail($sformatf("bank %0d key0 %h, expected %h (id %0d)", b, fetch_key0[b], head.key, head.id));
      if (fetch_pair[b] !== want_pair)
        fail($sformatf("bank %0d fetch_pair %0b, expected %0b", b, fetch_pair[b], want_pair));
      take(b);
      fetch_count++;
      if (want_pair) begin
        second_entry = model[b][0];
        if (fetch_meta1[b] !== second_entry.meta)
          fail($sformatf("bank %0d meta1 %h, expected %h (id %0d)", b, fetch_meta1[b], second_entry.meta, second_entry.id));
        if (fetch_key1[b] !== second_entry.key)
          fail($sformatf("bank %0d key1 %h, expected %h (id %0d)", b, fetch_key1[b], second_entry.key, second_entry.id));
        take(b);
        pair_count++;
      end
    end
    if ((fetch_pair & ~fetch) != '0)
      fail($sformatf("fetch_pair %04h without fetch %04h", fetch_pair, fetch));

    // written and not yet granted, which must fit the queue
    for (int b = 0; b < 16; b++) begin
      int held;
      held = 0;
      foreach (model[b][k])
        if (model[b][k].accepted <= cycle - 3)
          held++;
      if (held > DEPTH)
        fail($sformatf("bank %0d holds %0d entries", b, held));
    end
  endtask

  task automatic take(input int b);
    entry_t e;
    e = model[b].pop_front();
    if (seen.exists(e.id))
      fail($sformatf("id %0d fetched twice", e.id));
    seen[e.id] = 1'b1;
    fetched_count++;
  endtask

  // stimulus
  typedef enum int {UNIFORM, HOT_KEY, RUNS, TWO_HOT, FEW_BANKS, HOT_FULL_RATE} traffic_t;

  traffic_t   traffic;
  int         lane_rate;
  int         allow_mode;
  int         token_rate;
  int         bad_rate;
  int         single_rate;
  logic [3:0] hot_bank;
  logic [8:0] hot_bucket, other_bucket;
  logic [3:0] few [3];
  int         run_left;
  logic       sending;
  logic       allow_burst;
  int         allow_left;

  function automatic entry_t make_entry(input logic [3:0] bank, input logic [8:0] bucket, input logic [1:0] kind);
    entry_t       e;
    logic [127:0] wide;
    e.id          = next_id;
    e.meta.kind   = kind;
    e.meta.tag    = 10'($urandom);
    e.meta.bucket = bucket;
    e.meta.epoch  = 4'($urandom);
    wide          = {$urandom, $urandom, $urandom, next_id};
    e.key         = wide[KEY_W-1:0];
    e.accepted = -1;
    next_id++;
    return e;
  endfunction

  function automatic int percent();
    return int'($urandom_range(99));
  endfunction

  logic [3:0] pending_bank [2];
  entry_t     pending [2];
  logic [1:0] pending_valid;
  logic [3:0] pending_tok_bank;
  entry_t     pending_tok;

  task automatic new_request(input int lane);
    logic [3:0] bank;
    logic [8:0] bucket;
    logic [1:0] kind;
    bank   = 4'($urandom);
    bucket = 9'($urandom);
    case (traffic)
      HOT_KEY: if (percent() < 90) begin bank = hot_bank; bucket = hot_bucket; end
      TWO_HOT: if (percent() < 90) begin bank = hot_bank; bucket = $urandom_range(1) == 1 ? hot_bucket : other_bucket; end
      FEW_BANKS: bank = few[$urandom_range(2)];
      RUNS: begin
        if (run_left == 0) begin
          run_left   = $urandom_range(1, 9);
          hot_bank   = 4'($urandom);
          hot_bucket = 9'($urandom);
        end
        run_left--;
        bank   = hot_bank;
        bucket = hot_bucket;
      end
      HOT_FULL_RATE: begin bank = hot_bank; bucket = hot_bucket; end
      default: ;
    endcase
    kind = (percent() < bad_rate) ? Q_BAD : Q_LOOKUP;
    pending[lane]       = make_entry(bank, bucket, kind);
    pending_bank[lane]  = bank;
    pending_valid[lane] = 1'b1;
  endtask

  task automatic new_phase();
    traffic    = traffic_t'($urandom_range(5));
    lane_rate  = $urandom_range(30, 100);
    allow_mode = $urandom_range(3);
    token_rate = $urandom_range(3) == 0 ? 0 : $urandom_range(1, 8);
    bad_rate   = $urandom_range(3) == 0 ? 10 : 0;
    single_rate = $urandom_range(3) == 0 ? $urandom_range(5, 50) : 0;
    hot_bank   = 4'($urandom);
    hot_bucket = 9'($urandom);
    other_bucket = hot_bucket ^ 9'($urandom_range(1, 511));
    for (int k = 0; k < 3; k++)
      few[k] = 4'($urandom);
    run_left = 0;
    if (traffic == HOT_FULL_RATE) begin
      lane_rate  = 100;
      allow_mode = 0;
      bad_rate   = 0;
      single_rate = 0;
    end
  endtask

  // lanes and the token source hold an offer until it is taken, one token at a time
  logic pending_tok_valid;

  task automatic drive();
    logic took [2];
    logic tok_took;

    case (allow_mode)
      0: allow = 1'b1;
      1: allow = percent() < 70;
      2: begin
        if (allow_left == 0) begin
          allow_burst = !allow_burst;
          allow_left  = allow_burst ? $urandom_range(20, 60) : $urandom_range(5, 40);
        end
        allow_left--;
        allow = !allow_burst;
      end
      3: allow = percent() < 95;
      default: allow = 1'b0;
    endcase
    if (!sending)
      allow = 1'b1;
    single = sending && percent() < single_rate;

    for (int l = 0; l < 2; l++)
      if (sending && !pending_valid[l] && percent() < lane_rate)
        new_request(l);
    if (!sending) begin
      pending_valid     = '0;
      pending_tok_valid = 1'b0;
    end else if (!pending_tok_valid && percent() < token_rate) begin
      logic       aimed;
      logic [3:0] bank;
      logic [8:0] bucket;
      aimed  = traffic == HOT_KEY || traffic == HOT_FULL_RATE || traffic == TWO_HOT;
      bank   = aimed ? hot_bank : 4'($urandom);
      bucket = aimed ? hot_bucket : 9'($urandom);
      pending_tok       = make_entry(bank, bucket, $urandom_range(1) == 1 ? Q_READ : Q_WRITE);
      pending_tok_bank  = bank;
      pending_tok_valid = 1'b1;
    end
    apply();

    // acceptance in this cycle
    took[0]  = enq_ready && enq_valid[0];
    took[1]  = enq_ready && enq_valid[1];
    tok_took = tok_ready && tok_valid;
    if (tok_took && enq_ready)
      fail("token taken in a cycle with enq_ready high");
    for (int l = 0; l < 2; l++)
      if (took[l]) begin
        pending[l].accepted = cycle;
        model[pending_bank[l]].push_back(pending[l]);
        pending_valid[l] = 1'b0;
        accepted_count++;
      end
    if (tok_took) begin
      pending_tok.accepted = cycle;
      model[pending_tok_bank].push_back(pending_tok);
      pending_tok_valid = 1'b0;
      accepted_count++;
      token_count++;
    end
    if (!enq_ready)
      stall_cycles++;

    prev_tok_valid = tok_valid;
    prev_tok_ready = tok_ready;
    prev_tok_bank  = tok_bank;
    allow_before   = {allow_before[0], allow};
    single_before  = {single_before[0], single};
    prev_rst       = rst;
  endtask

  task automatic apply();
    for (int l = 0; l < 2; l++) begin
      enq_valid[l] = pending_valid[l];
      enq_bank[l]  = pending_bank[l];
      enq_meta[l]  = pending[l].meta;
      enq_key[l]   = pending[l].key;
    end
    tok_valid = pending_tok_valid;
    tok_bank  = pending_tok_bank;
    tok_meta  = pending_tok.meta;
  endtask

  task automatic step();
    @(negedge clk);
    check_fetch();
    check_admission();
    drive();
  endtask

  // directed hot-bucket drain
  int   drain_queued, drain_fetches, drain_lookups;

  // main loop
  int   phase_left, phase_age, hot_cycles;
  longint cycles, drain_limit;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    void'($urandom(seed));
    $display("le_dispatch_tb KEY_W=%0d seed=%0d cycles=%0d", KEY_W, seed, cycles);

    enq_valid = '0;
    enq_bank = '0;
    enq_meta = '0;
    enq_key = '0;
    tok_valid = 1'b0;
    tok_bank = '0;
    tok_meta = '0;
    allow = 1'b0;
    single = 1'b0;
    single_rate = 0;
    pending_valid = '0;
    pending_tok_valid = 1'b0;
    pending_tok_bank = '0;
    sending = 1'b0;
    allow_burst = 1'b0;
    allow_left = 0;
    prev_rst = 1'b1;
    allow_before = '0;
    single_before = '0;
    prev_tok_valid = 1'b0;
    prev_tok_ready = 1'b0;
    prev_tok_bank = '0;
    next_id = 0;

    repeat (4) @(negedge clk);
    rst      = 1'b0;
    prev_rst = 1'b0;

    // hot-bucket fill with allow low, then drain
    traffic    = HOT_FULL_RATE;
    hot_bank   = 4'd9;
    hot_bucket = 9'd300;
    lane_rate  = 100;
    token_rate = 0;
    bad_rate   = 0;
    allow_mode = 4;
    sending    = 1'b1;
    repeat (12)
      step();
    sending = 1'b0;
    drain_queued  = model[hot_bank].size();
    drain_fetches = 0;
    drain_lookups = 0;
    while (model[hot_bank].size() != 0 && cycle < 200) begin
      @(negedge clk);
      if (fetch[hot_bank]) begin
        drain_fetches++;
        drain_lookups += fetch_pair[hot_bank] ? 2 : 1;
      end
      check_fetch();
      check_admission();
      drive();
    end
    $display("hot bucket drain: %0d queued, %0d lookups in %0d fetches", drain_queued, drain_lookups,
             drain_fetches);
    if (drain_queued < DEPTH - 2 || drain_lookups != drain_queued
        || drain_fetches != (drain_queued + 1) / 2)
      fail("hot bucket drain did not pair every fetch");

    // random phases
    sending = 1'b1;
    phase_left = 0;
    while (cycle < cycles) begin
      if (phase_left == 0) begin
        new_phase();
        phase_left = $urandom_range(200, 3000);
        phase_age  = 0;
      end
      phase_left--;
      phase_age++;
      step();
      if (traffic == HOT_FULL_RATE && token_rate == 0 && phase_age > 100) begin
        hot_cycles++;
        if (!enq_ready)
          fail("a single hot bucket at two lookups per cycle stalled the lanes");
      end
    end

    // drain
    sending = 1'b0;
    drain_limit = cycles + 2000;
    while (cycle < drain_limit) begin
      int left;
      step();
      left = 0;
      for (int b = 0; b < 16; b++)
        left += model[b].size();
      if (left == 0)
        drain_limit = (cycle + 8 < drain_limit) ? cycle + 8 : drain_limit;
    end
    for (int b = 0; b < 16; b++)
      if (model[b].size() != 0)
        fail($sformatf("bank %0d still holds %0d entries after the drain", b, model[b].size()));
    if (fetched_count != accepted_count)
      fail($sformatf("%0d entries accepted, %0d fetched", accepted_count, fetched_count));

    $display("accepted %0d (tokens %0d), fetches %0d, pairs %0d, stall cycles %0d", accepted_count,
             token_count, fetch_count, pair_count, stall_cycles);
    $display("cycles of one hot bucket at full rate without a stall %0d", hot_cycles);
    $display("cycles with two or more grantable heads and allow high %0d, cycles with two grants %0d",
             busy_cycles, two_grant_cycles);
    if (errors == 0)
      $display("le_dispatch_tb: 1 passed, 0 failed");
    else begin
      $display("le_dispatch_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
