module le_dispatch_tb;
  import le_pkg::*;

  parameter int KEY_W     = 60;
  parameter int FETCH_LAT = 2;
  parameter int ADMIT_LAG = 3;

  // an entry accepted in cycle c can be granted from c + GRANT_LAT, a grant in G shows on the
  // fetch outputs in G + FETCH_LAT, and enq_ready in cycle t counts the pops of grants up to
  // t - ADMIT_LAG
  localparam int DEPTH     = 16;
  localparam int GRANT_LAT = 3;
  localparam int RING      = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [1:0]             enq_valid;
  logic [1:0][3:0]        enq_bank;
  logic [1:0][15:0]       enq_hit;
  qmeta_t [1:0]           enq_meta;
  logic [1:0][KEY_W-1:0]  enq_key;
  logic                   enq_ready;
  logic                   tok_valid;
  logic [3:0]             tok_bank;
  logic [15:0]            tok_hit;
  qmeta_t                 tok_meta;
  logic                   tok_ready;
  logic                   allow;
  logic                   single;
  logic [15:0]            fetch, fetch_pair;
  qmeta_t [15:0]          fetch_meta0, fetch_meta1;
  logic [15:0][KEY_W-1:0] fetch_key0, fetch_key1;
  logic                   stall;

  le_dispatch #(.KEY_W(KEY_W)) dut (.*);

  initial
    if (ADMIT_LAG < FETCH_LAT)
      $fatal(1, "ADMIT_LAG %0d is below FETCH_LAT %0d, so admission could not be checked from the ports",
             ADMIT_LAG, FETCH_LAT);

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic int ring(input longint c);
    return int'(c % RING);
  endfunction

  // failures by check
  int errors;
  int failures [string];

  task automatic fail(input string check, input string message);
    errors++;
    if (failures.exists(check))
      failures[check]++;
    else
      failures[check] = 1;
    if (errors <= 20)
      $display("error at cycle %0d (%s): %s", cycle, check, message);
  endtask

  // corners
  typedef enum int {
    EMPTY_EARLIEST, CONSECUTIVE, LATE_PARTNER, TOKEN_BETWEEN, QUEUE_FULL, STALLED, TOKEN_HELD,
    RESET_BUSY, SINGLE_CUT, ALLOW_HELD, TWO_GRANTS, MARGIN_ONE, WIDE_STAMPS, CORNERS
  } corner_t;

  int    corner [CORNERS];
  string corner_label [CORNERS] = '{
    "entry into an empty queue granted at the earliest cycle",
    "bank granted in consecutive cycles",
    "pair with the partner accepted a cycle after the head",
    "token between lookups of one bucket",
    "queue holding 16 entries",
    "cycles with enq_ready low",
    "token held by a full queue",
    "reset with entries queued",
    "cycles with single cutting a grant",
    "cycles with allow low and a head waiting",
    "cycles with two grants",
    "entry read by the pop command a cycle after its write",
    "cycles with queued entries more than 128 write cycles apart"
  };

  // model
  typedef struct {
    int unsigned      id;
    qmeta_t           meta;
    logic [KEY_W-1:0] key;
    longint           accepted;
    longint           write_cycle;
    logic             into_empty;
  } entry_t;

  entry_t model [16][$];

  int     accepted_count, fetched_count, dropped_count, token_count;
  int     fetch_count, pair_count, reset_count;
  int unsigned next_id;

  logic   allow_at [RING], single_at [RING], rst_at [RING];
  int     popped [16][RING];
  longint last_grant [16];
  qmeta_t last_meta [16];
  logic   last_valid [16];

  function automatic logic is_lookup(input qmeta_t meta);
    return meta.kind == Q_LOOKUP;
  endfunction

  function automatic logic is_token(input qmeta_t meta);
    return meta.kind == Q_READ || meta.kind == Q_WRITE;
  endfunction

  function automatic logic eligible_at(input int b, input int k, input longint granted_in);
    return model[b].size() > k && model[b][k].accepted <= granted_in - GRANT_LAT;
  endfunction

  function automatic logic pairs(input qmeta_t head, input qmeta_t next);
    return is_lookup(head) && is_lookup(next) && head.bucket == next.bucket;
  endfunction

  task automatic compare(input int b, input int place, input qmeta_t meta,
                         input logic [KEY_W-1:0] key);
    entry_t want;
    want = model[b][0];
    if (meta !== want.meta)
      fail("order", $sformatf("bank %0d meta%0d %h, expected %h (id %0d)", b, place, meta, want.meta,
                              want.id));
    if (!is_token(want.meta) && key !== want.key)
      fail("order", $sformatf("bank %0d key%0d %h, expected %h (id %0d)", b, place, key, want.key,
                              want.id));
  endtask

  task automatic take(input int b, input int slot);
    last_meta[b]  = model[b][0].meta;
    last_valid[b] = 1'b1;
    void'(model[b].pop_front());
    popped[b][slot]++;
    fetched_count++;
  endtask

  // fetch check
  // the model holds every entry not granted before the grant cycle of this cycle's fetch
  task automatic check_fetch();
    longint      granted_in;
    int          slot, limit, want_count;
    logic        reset_seen;
    logic [15:0] eligible, taken;

    granted_in = cycle - FETCH_LAT;
    reset_seen = granted_in < 1;
    for (longint c = granted_in; c < cycle && !reset_seen; c++)
      reset_seen = rst_at[ring(c)];
    slot = granted_in < 0 ? 0 : ring(granted_in);
    for (int b = 0; b < 16; b++)
      popped[b][slot] = 0;
    if (reset_seen) begin
      if (fetch !== '0 || fetch_pair !== '0)
        fail("reset", $sformatf("fetch %04h, pair %04h across a reset", fetch, fetch_pair));
      return;
    end

    limit = !allow_at[slot] ? 0 : single_at[slot] ? 1 : 2;
    for (int b = 0; b < 16; b++)
      eligible[b] = eligible_at(b, 0, granted_in);
    taken      = fetch & eligible;
    want_count = $countones(eligible) < limit ? $countones(eligible) : limit;

    // grant rules
    if ($countones(fetch) > 2)
      fail("width", $sformatf("fetch %04h grants more than two banks", fetch));
    if (!allow_at[slot] && fetch != '0)
      fail("allow", $sformatf("fetch %04h granted with allow low", fetch));
    if (allow_at[slot] && single_at[slot] && $countones(fetch) > 1)
      fail("single", $sformatf("fetch %04h granted with single high", fetch));
    if ((fetch & ~eligible) != '0)
      fail("early", $sformatf("fetch %04h, eligible heads %04h", fetch, eligible));
    if ($countones(taken) < want_count)
      fail("idle", $sformatf("fetch %04h with eligible heads %04h and room for %0d", fetch, eligible,
                             limit));
    if ((fetch_pair & ~fetch) != '0)
      fail("pair", $sformatf("fetch_pair %04h without fetch %04h", fetch_pair, fetch));

    // oldest first
    for (int g = 0; g < 16; g++)
      for (int w = 0; w < 16; w++)
        if (taken[g] && eligible[w] && !fetch[w] && model[w][0].accepted < model[g][0].accepted)
          fail("age", $sformatf("bank %0d granted (accepted %0d) while bank %0d waits (accepted %0d)",
                                g, model[g][0].accepted, w, model[w][0].accepted));

    // queue size
    for (int b = 0; b < 16; b++) begin
      int held;
      held = 0;
      foreach (model[b][k])
        if (model[b][k].accepted <= granted_in - 2)
          held++;
      if (held > DEPTH)
        fail("depth", $sformatf("bank %0d holds %0d entries", b, held));
    end

    if ($countones(fetch) == 2)
      corner[TWO_GRANTS]++;
    if (allow_at[slot] && single_at[slot] && $countones(eligible) >= 2)
      corner[SINGLE_CUT]++;
    if (!allow_at[slot] && eligible != '0)
      corner[ALLOW_HELD]++;

    // entries
    for (int b = 0; b < 16; b++) begin
      entry_t head;
      logic   want_pair;
      if (!fetch[b] || model[b].size() == 0)
        continue;
      head      = model[b][0];
      want_pair = eligible_at(b, 1, granted_in) && pairs(head.meta, model[b][1].meta);
      if (fetch_pair[b] !== want_pair)
        fail("pair", $sformatf("bank %0d fetch_pair %0b, expected %0b (id %0d)", b, fetch_pair[b], want_pair,
                               head.id));

      if (head.into_empty && granted_in == head.accepted + GRANT_LAT)
        corner[EMPTY_EARLIEST]++;
      if (last_grant[b] == granted_in - 1)
        corner[CONSECUTIVE]++;
      if (want_pair && fetch_pair[b] && model[b][1].accepted == head.accepted + 1)
        corner[LATE_PARTNER]++;
      if (is_token(head.meta) && eligible_at(b, 1, granted_in) && last_valid[b]
          && pairs(last_meta[b], model[b][1].meta))
        corner[TOKEN_BETWEEN]++;
      last_grant[b] = granted_in;

      compare(b, 0, fetch_meta0[b], fetch_key0[b]);
      take(b, slot);
      fetch_count++;
      if (fetch_pair[b] && model[b].size() != 0) begin
        compare(b, 1, fetch_meta1[b], fetch_key1[b]);
        take(b, slot);
        pair_count++;
      end
    end
  endtask

  // admission check
  logic       prev_tok_valid, prev_tok_ready;
  logic [3:0] prev_tok_bank;

  task automatic check_admission();
    int   count [16];
    logic in_reset, waiting, room_two, want_ready, want_token;

    for (int b = 0; b < 16; b++) begin
      count[b] = model[b].size();
      for (longint g = cycle - ADMIT_LAG + 1; g <= cycle - FETCH_LAT; g++)
        count[b] += popped[b][ring(g)];
      if (count[b] == DEPTH)
        corner[QUEUE_FULL]++;
    end

    in_reset   = rst_at[ring(cycle - 1)];
    waiting    = prev_tok_valid && !prev_tok_ready;
    room_two   = 1'b1;
    for (int b = 0; b < 16; b++)
      if (count[b] > DEPTH - 2)
        room_two = 1'b0;
    want_ready = !in_reset && room_two && !waiting;
    want_token = !in_reset && waiting && count[prev_tok_bank] <= DEPTH - 1;

    if (enq_ready !== want_ready)
      fail("admission", $sformatf("enq_ready %0b, expected %0b", enq_ready, want_ready));
    if (stall !== !enq_ready)
      fail("admission", "stall is not the inverse of enq_ready");
    if (tok_ready !== want_token)
      fail("token", $sformatf("tok_ready %0b, expected %0b", tok_ready, want_token));
    if (tok_ready && enq_ready)
      fail("token", "tok_ready and enq_ready both high");

    if (!in_reset && !enq_ready)
      corner[STALLED]++;
    if (!in_reset && waiting && count[prev_tok_bank] == DEPTH)
      corner[TOKEN_HELD]++;
  endtask

  // head and entry stores
  // every entry store repeats its head store's writes and pops a cycle later, so its count and
  // pointers equal the head store's of the cycle before
  localparam int STORE_LAG = 1;

  int         head_count_at [16][RING];
  logic [3:0] head_read_at [16][RING], head_write_at [16][RING];
  logic [3:0] entry_read_seen [16], entry_write_seen [16];
  int         store_margin [16];
  longint     written_in [16][16];
  logic       unread [16][16];

  task automatic check_stores();
    logic in_reset;
    in_reset = 1'b0;
    for (longint c = cycle - STORE_LAG; c < cycle; c++)
      in_reset |= rst_at[ring(c)];

    for (int b = 0; b < 16; b++) begin
      int         want_count;
      logic [3:0] want_read, want_write;
      want_count = in_reset ? 0 : head_count_at[b][ring(cycle - STORE_LAG)];
      want_read  = in_reset ? '0 : head_read_at[b][ring(cycle - STORE_LAG)];
      want_write = in_reset ? '0 : head_write_at[b][ring(cycle - STORE_LAG)];
      if (dut.entry_count[b] != want_count || dut.entry_read_ptr[b] !== want_read
          || dut.entry_write_ptr[b] !== want_write)
        fail("store", $sformatf("entry store %0d holds %0d from %0d to %0d, its head store %0d from %0d to %0d", b,
                                dut.entry_count[b], dut.entry_read_ptr[b], dut.entry_write_ptr[b], want_count,
                                want_read, want_write));
      if (dut.entry_write_ptr[b] - dut.entry_read_ptr[b] != 4'(dut.entry_count[b]))
        fail("store", $sformatf("entry store %0d holds %0d between pointers %0d and %0d", b,
                                dut.entry_count[b], dut.entry_read_ptr[b], dut.entry_write_ptr[b]));
      head_count_at[b][ring(cycle)] = dut.head_count[b];
      head_read_at[b][ring(cycle)]  = dut.head_read_ptr[b];
      head_write_at[b][ring(cycle)] = dut.head_write_ptr[b];
    end

    // write to read margin
    // a pointer that moves at the start of cycle t was used for a RAM write or read in t - 1.
    // The store's own margin, taken at its RAM ports, is checked for the same reads, because
    // the pointers do not show a wrong RAM address.
    for (int b = 0; b < 16; b++) begin
      if (rst_at[ring(cycle - 1)]) begin
        for (int p = 0; p < 16; p++)
          unread[b][p] = 1'b0;
      end else begin
        if (entry_read_seen[b] != dut.entry_read_ptr[b] && store_margin[b] < 1)
          fail("margin", $sformatf("entry store %0d read its RAM in cycle %0d with a margin of %0d at its ports", b,
                                   cycle - 1, store_margin[b]));
        for (logic [3:0] p = entry_write_seen[b]; p != dut.entry_write_ptr[b]; p++) begin
          if (unread[b][p])
            fail("store", $sformatf("entry store %0d wrote place %0d in cycle %0d before it was read", b, p,
                                    cycle - 1));
          unread[b][p]     = 1'b1;
          written_in[b][p] = cycle - 1;
        end
        for (logic [3:0] p = entry_read_seen[b]; p != dut.entry_read_ptr[b]; p++) begin
          if (!unread[b][p] || written_in[b][p] >= cycle - 1)
            fail("margin", $sformatf("entry store %0d read place %0d in cycle %0d, not after its write", b, p,
                                     cycle - 1));
          else if (written_in[b][p] == cycle - 2)
            corner[MARGIN_ONE]++;
          unread[b][p] = 1'b0;
        end
      end
      entry_write_seen[b] = dut.entry_write_ptr[b];
      entry_read_seen[b]  = dut.entry_read_ptr[b];
      store_margin[b]     = dut.entry_margin[b];
    end
  endtask

  // stimulus
  typedef enum int {UNIFORM, HOT_KEY, RUNS, TWO_HOT, FEW_BANKS, HOT_FULL_RATE, IN_TURN} traffic_t;

  traffic_t   traffic;
  int         lane_rate;
  int         allow_mode, single_mode;
  int         token_rate;
  int         bad_rate;
  logic [3:0] hot_bank;
  logic [8:0] hot_bucket, other_bucket;
  logic [3:0] few [3];
  int         run_left;
  int         phases;
  logic       sending;
  logic       allow_burst, single_burst;
  int         allow_left, single_left;
  int         reset_left;
  int         turn_first, turn_count, turn_next;
  longint     write_cycles, widest;

  function automatic entry_t make_entry(input logic [8:0] bucket, input logic [1:0] kind);
    entry_t       e;
    logic [127:0] wide;
    e.id          = next_id;
    e.meta.kind   = kind;
    e.meta.tag    = 10'($urandom);
    e.meta.bucket = bucket;
    e.meta.epoch  = 4'($urandom);
    wide          = {$urandom, $urandom, $urandom, next_id};
    e.key         = wide[KEY_W-1:0];
    e.accepted    = -1;
    e.into_empty  = 1'b0;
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
  logic       pending_tok_valid;

  task automatic new_request(input int lane);
    logic [3:0] bank;
    logic [8:0] bucket;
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
      IN_TURN: begin bank = 4'(turn_first + turn_next % turn_count); turn_next++; end
      default: ;
    endcase
    pending[lane]       = make_entry(bucket, (percent() < bad_rate) ? Q_BAD : Q_LOOKUP);
    pending_bank[lane]  = bank;
    pending_valid[lane] = 1'b1;
  endtask

  task automatic new_phase(input traffic_t kind);
    traffic      = kind;
    lane_rate    = $urandom_range(30, 100);
    allow_mode   = $urandom_range(3);
    single_mode  = $urandom_range(3);
    token_rate   = $urandom_range(3) == 0 ? 0 : $urandom_range(1, 8);
    bad_rate     = $urandom_range(3) == 0 ? 10 : 0;
    hot_bank     = 4'($urandom);
    hot_bucket   = 9'($urandom);
    other_bucket = hot_bucket ^ 9'($urandom_range(1, 511));
    for (int k = 0; k < 3; k++)
      few[k] = 4'($urandom);
    run_left = 0;
    if (traffic == HOT_FULL_RATE) begin
      token_rate = phases == 0 ? 0 : token_rate;
      lane_rate  = 100;
      allow_mode = 0;
      bad_rate   = 0;
    end
  endtask

  // bursts of either level, low for 20 to 60 cycles and high for 5 to 40
  task automatic burst(inout logic level, inout int left);
    if (left == 0) begin
      level = !level;
      left  = level ? $urandom_range(5, 40) : $urandom_range(20, 60);
    end
    left--;
  endtask

  task automatic clear_model();
    int queued;
    queued = 0;
    for (int b = 0; b < 16; b++) begin
      queued += model[b].size();
      model[b].delete();
      last_valid[b] = 1'b0;
      for (int k = 0; k < RING; k++)
        popped[b][k] = 0;
    end
    dropped_count += queued;
    if (queued != 0 && !rst_at[ring(cycle - 1)])
      corner[RESET_BUSY]++;
  endtask

  // write cycles between the oldest and the newest queued entry, which the stamps must order
  task automatic track_stamps();
    longint oldest, newest;
    oldest = write_cycles;
    newest = -1;
    for (int b = 0; b < 16; b++)
      if (model[b].size() != 0) begin
        if (model[b][0].write_cycle < oldest)
          oldest = model[b][0].write_cycle;
        if (model[b][$].write_cycle > newest)
          newest = model[b][$].write_cycle;
      end
    if (newest - oldest > widest)
      widest = newest - oldest;
    if (newest - oldest > 128)
      corner[WIDE_STAMPS]++;
  endtask

  // lanes and the token source hold an offer until it is taken, one token at a time
  task automatic drive();
    logic took [2];
    logic tok_took;

    rst = reset_left != 0;
    if (reset_left != 0)
      reset_left--;
    if (rst)
      clear_model();

    case (allow_mode)
      0: allow = 1'b1;
      1: allow = percent() < 70;
      2: begin burst(allow_burst, allow_left); allow = !allow_burst; end
      3: allow = percent() < 95;
      default: allow = 1'b0;
    endcase
    if (!sending)
      allow = 1'b1;

    case (single_mode)
      1: single = percent() < 30;
      2: begin burst(single_burst, single_left); single = single_burst; end
      3: single = 1'b1;
      default: single = 1'b0;
    endcase
    if (!sending)
      single = 1'b0;

    for (int l = 0; l < 2; l++)
      if (sending && !pending_valid[l] && percent() < lane_rate && !(traffic == IN_TURN && l == 1))
        new_request(l);
    if (!sending) begin
      pending_valid     = '0;
      pending_tok_valid = 1'b0;
    end else if (!pending_tok_valid && percent() < token_rate) begin
      logic aimed;
      aimed             = traffic == HOT_KEY || traffic == HOT_FULL_RATE || traffic == TWO_HOT;
      pending_tok       = make_entry(aimed ? hot_bucket : 9'($urandom), $urandom_range(1) == 1 ? Q_READ : Q_WRITE);
      pending_tok_bank  = aimed ? hot_bank : 4'($urandom);
      pending_tok_valid = 1'b1;
    end
    apply();

    // acceptance in this cycle
    took[0]  = !rst && enq_ready && enq_valid[0];
    took[1]  = !rst && enq_ready && enq_valid[1];
    tok_took = !rst && tok_ready && tok_valid;
    for (int l = 0; l < 2; l++)
      if (took[l]) begin
        pending[l].accepted    = cycle;
        pending[l].write_cycle = write_cycles;
        pending[l].into_empty = model[pending_bank[l]].size() == 0;
        model[pending_bank[l]].push_back(pending[l]);
        pending_valid[l] = 1'b0;
        accepted_count++;
      end
    if (tok_took) begin
      pending_tok.accepted    = cycle;
      pending_tok.write_cycle = write_cycles;
      pending_tok.into_empty = model[pending_tok_bank].size() == 0;
      model[pending_tok_bank].push_back(pending_tok);
      pending_tok_valid = 1'b0;
      accepted_count++;
      token_count++;
    end
    if (took[0] || took[1] || tok_took)
      write_cycles++;
    track_stamps();

    prev_tok_valid         = tok_valid;
    prev_tok_ready         = tok_ready;
    prev_tok_bank          = tok_bank;
    allow_at[ring(cycle)]  = allow;
    single_at[ring(cycle)] = single;
    rst_at[ring(cycle)]    = rst;
  endtask

  task automatic apply();
    for (int l = 0; l < 2; l++) begin
      enq_valid[l] = pending_valid[l];
      enq_bank[l]  = pending_bank[l];
      enq_hit[l]   = pending_valid[l] ? 16'(1) << pending_bank[l] : '0;
      enq_meta[l]  = pending[l].meta;
      enq_key[l]   = pending[l].key;
    end
    tok_valid = pending_tok_valid;
    tok_bank  = pending_tok_bank;
    tok_hit   = pending_tok_valid ? 16'(1) << pending_tok_bank : '0;
    tok_meta  = pending_tok.meta;
  endtask

  task automatic step();
    @(negedge clk);
    check_fetch();
    check_admission();
    check_stores();
    drive();
  endtask

  // main loop
  int     drain_queued, drain_fetches, drain_lookups;
  int     phase_left, phase_age, reset_age, alone_age, hot_cycles;
  longint cycles, drain_limit;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    void'($urandom(seed));
    $display("le_dispatch_tb KEY_W=%0d FETCH_LAT=%0d ADMIT_LAG=%0d seed=%0d cycles=%0d", KEY_W, FETCH_LAT,
             ADMIT_LAG, seed, cycles);

    enq_valid         = '0;
    enq_bank          = '0;
    enq_hit           = '0;
    enq_meta          = '0;
    enq_key           = '0;
    tok_valid         = 1'b0;
    tok_bank          = '0;
    tok_hit           = '0;
    tok_meta          = '0;
    allow             = 1'b0;
    single            = 1'b0;
    pending_valid     = '0;
    pending_tok_valid = 1'b0;
    pending_tok_bank  = '0;
    sending           = 1'b0;
    allow_mode        = 0;
    single_mode       = 0;
    allow_burst       = 1'b0;
    single_burst      = 1'b0;
    allow_left        = 0;
    single_left       = 0;
    prev_tok_valid    = 1'b0;
    prev_tok_ready    = 1'b0;
    prev_tok_bank     = '0;
    next_id           = 0;
    write_cycles      = 0;
    widest            = 0;
    turn_next         = 0;
    for (int k = 0; k < RING; k++) begin
      allow_at[k]  = 1'b0;
      single_at[k] = 1'b0;
      rst_at[k]    = 1'b1;
    end
    for (int b = 0; b < 16; b++) begin
      last_grant[b]       = -10;
      last_valid[b]       = 1'b0;
      entry_read_seen[b]  = '0;
      entry_write_seen[b] = '0;
      for (int p = 0; p < 16; p++)
        unread[b][p] = 1'b0;
    end

    reset_left = 4;
    repeat (5)
      step();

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
    sending       = 1'b0;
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
      check_stores();
      drive();
    end
    $display("hot bucket drain: %0d queued, %0d lookups in %0d fetches", drain_queued, drain_lookups,
             drain_fetches);
    if (drain_queued < DEPTH - 2 || drain_lookups != drain_queued
        || drain_fetches != (drain_queued + 1) / 2)
      fail("hot drain", "the hot bucket drain did not pair every fetch");

    // wide stamps
    // at the hot fill's rates lane 0 fills banks 0 to 13 in turn with allow low until the lanes
    // stall, then feeds banks 14 and 15 while single drains one fetch a cycle, so a new head waits
    // behind about 180 older entries and is compared with heads written that long before it
    traffic     = IN_TURN;
    turn_first  = 0;
    turn_count  = 14;
    allow_mode  = 4;
    single_mode = 3;
    sending     = 1'b1;
    repeat (250)
      step();
    turn_first = 14;
    turn_count = 2;
    allow_mode = 0;
    repeat (400)
      step();
    single_mode = 0;

    // random phases
    sending    = 1'b1;
    phase_left = 0;
    while (cycle < cycles) begin
      // the first phase is one hot bucket at full rate without tokens
      if (phase_left == 0) begin
        new_phase(phases == 0 ? HOT_FULL_RATE : traffic_t'($urandom_range(5)));
        phases++;
        phase_left = $urandom_range(200, 3000);
        phase_age  = 0;
        reset_age  = (traffic != HOT_FULL_RATE && $urandom_range(2) == 0) ? $urandom_range(20, phase_left - 1) : -1;
      end
      phase_left--;
      phase_age++;
      if (phase_age == reset_age) begin
        reset_left = $urandom_range(1, 4);
        reset_count++;
      end
      step();

      // one hot bucket alone, once older entries of other banks have left
      alone_age = traffic == HOT_FULL_RATE && token_rate == 0 ? alone_age + 1 : 0;
      for (int b = 0; b < 16; b++)
        if (b != hot_bank && model[b].size() != 0)
          alone_age = 0;
      if (alone_age > 50) begin
        hot_cycles++;
        if (!enq_ready)
          fail("hot stall", "a single hot bucket at two lookups per cycle stalled the lanes");
      end
    end

    // drain
    sending     = 1'b0;
    drain_limit = cycles + 2000;
    while (cycle < drain_limit) begin
      int left;
      step();
      left = 0;
      for (int b = 0; b < 16; b++)
        left += model[b].size();
      if (left == 0 && cycle + 8 < drain_limit)
        drain_limit = cycle + 8;
    end
    for (int b = 0; b < 16; b++)
      if (model[b].size() != 0)
        fail("once", $sformatf("bank %0d still holds %0d entries after the drain", b, model[b].size()));
    if (fetched_count + dropped_count != accepted_count)
      fail("once", $sformatf("%0d entries accepted, %0d fetched and %0d dropped by resets", accepted_count,
                             fetched_count, dropped_count));

    // report
    $display("accepted %0d (tokens %0d), fetches %0d, pairs %0d, resets %0d dropping %0d entries", accepted_count,
             token_count, fetch_count, pair_count, reset_count, dropped_count);
    $display("cycles of one hot bucket at full rate without a stall %0d", hot_cycles);
    $display("queued entries at most %0d write cycles apart", widest);
    for (int k = 0; k < CORNERS; k++) begin
      $display("corner: %s: %0d", corner_label[k], corner[k]);
      if (corner[k] == 0)
        fail("corner", $sformatf("corner not reached: %s", corner_label[k]));
    end
    if (hot_cycles == 0)
      fail("corner", "no cycles of one hot bucket at full rate");
    if (errors == 0) begin
      $display("failed checks: none");
      $display("le_dispatch_tb: 1 passed, 0 failed");
    end else begin
      string list;
      list = "";
      foreach (failures[check])
        list = {list, list == "" ? "" : ", ", $sformatf("%s %0d", check, failures[check])};
      $display("failed checks: %s", list);
      $display("le_dispatch_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
