const
  SEQ_MOD       : 4;
  WINDOW        : 2;
  TAGS          : 1;
  CHANNEL_DEPTH : 2;
  QUEUE_DEPTH   : 2;
  RETRAINS      : 1;
  FAULTS        : 1;
  -- 0 keeps faults off the request wire and the receive buffer
  REQUEST_FAULTS : 1;
  -- 0 keeps faults off idle frames
  IDLE_FAULTS   : 1;
  -- 0 lets the receive side's acknowledgement cross at once
  ACK_LAG       : 1;
  -- requests sent in all, 0 for no limit
  REQUEST_LIMIT : 0;
  -- longest run a gap field names
  MAX_RUN       : 8;

type
  seq_t    : 0..SEQ_MOD-1;
  slot_t   : 0..WINDOW-1;
  gap_t    : 0..WINDOW-1;
  run_t    : 0..WINDOW;
  tag_t    : scalarset(TAGS);
  epoch_t  : 0..1;
  use_t    : 0..1;
  status_t : enum { ST_HIT, ST_ERROR };
  entry_kind_t : enum { ENTRY_ACK, ENTRY_SET };
  wire_t   : enum { REQUESTS, REPLIES };

  -- use and stale are ghost fields for the checks, as are early (a request header sent
  -- before the host took or lost the last repair) and repair (a reply frame sent as one)
  request_t : record
    tag : tag_t;
    use : use_t;
  end;

  reply_t : record
    tag    : tag_t;
    status : status_t;
    use    : use_t;
    stale  : boolean;
  end;

  frame_t : record
    data    : boolean;
    bad     : boolean;
    epoch   : epoch_t;
    ack     : seq_t;
    nak     : boolean;
    gap     : gap_t;
    seq     : seq_t;
    request : request_t;
    reply   : reply_t;
    early   : boolean;
    repair  : boolean;
  end;

  entry_t : record
    kind  : entry_kind_t;
    epoch : epoch_t;
    ack   : seq_t;
    nak   : boolean;
    gap   : gap_t;
    early : boolean;
    tag   : tag_t;
    use   : use_t;
  end;

  lookup_t : record
    valid : boolean;
    use   : use_t;
    stale : boolean;
  end;

var
  -- link
  link_up       : boolean;
  epoch         : epoch_t;
  retrains_left : 0..RETRAINS;
  faults_left   : 0..FAULTS;
  requests_left : 0..REQUEST_LIMIT;

  -- wires
  wire_count    : array [wire_t] of 0..CHANNEL_DEPTH;
  wire          : array [wire_t] of array [0..CHANNEL_DEPTH-1] of frame_t;

  -- host
  -- a tag answered in a frame ahead of a gap is held until the gap fills, and owed is set
  -- for a held tag when a retrain makes the exchange answer it once more
  host_tag      : array [tag_t] of record
                    waiting : boolean;
                    use     : use_t;
                    held    : boolean;
                    frame   : seq_t;
                    owed    : boolean;
                  end;
  host_base     : seq_t;
  host_next     : seq_t;
  host_send     : seq_t;
  host_buffer   : array [slot_t] of request_t;
  host_expect   : seq_t;
  host_ahead    : array [seq_t] of boolean;
  -- a discarded reply frame that no later frame has explained yet
  host_discarded : boolean;
  -- rewound already for the device's nak at this acknowledgement
  host_rewound  : boolean;

  -- device receive side
  rx_expect     : seq_t;
  -- set from the first discard after an accept until the next accept
  rx_nak        : boolean;
  rx_ack_lags   : boolean;
  -- ghost: a loss the device has seen and whose nak has not rewound the host yet
  loss_seen     : boolean;
  -- the acknowledgement note waiting for the queue, and the header last put into it
  rx_waiting    : boolean;
  rx_note       : entry_t;
  rx_last       : record
                    valid : boolean;
                    epoch : epoch_t;
                    ack   : seq_t;
                    nak   : boolean;
                    gap   : gap_t;
                  end;
  -- NAK_AGAIN cycles have passed since the last nak queued
  rx_again      : boolean;
  queue_count   : 0..QUEUE_DEPTH;
  queue         : array [0..QUEUE_DEPTH-1] of entry_t;

  -- core and transmit fifo as one bag, a place per tag and epoch
  core          : array [tag_t] of array [epoch_t] of lookup_t;

  -- device transmit side
  tx_base       : seq_t;
  tx_next       : seq_t;
  tx_send       : seq_t;
  tx_buffer     : array [slot_t] of reply_t;
  tag_map       : array [tag_t] of record set : boolean; use : use_t; end;
  error_owed    : array [tag_t] of boolean;
  tx_exchange   : boolean;

  -- repair run and hold
  repair_due    : boolean;
  repair_seq    : seq_t;
  repair_left   : run_t;
  repair_recent : boolean;
  -- the copy of the last repair, sent next unless the run goes on
  copy_due      : boolean;
  copy_seq      : seq_t;
  -- ghosts: a repair of this run was sent, a lost repair's number and whether its other copy
  -- is still due or on its way, frames the host took from a repair, and the device has heard
  -- the host's present header with the hold over
  run_first     : boolean;
  repair_lost   : record valid : boolean; seq : seq_t; covered : boolean; end;
  tx_repaired   : array [slot_t] of boolean;
  tx_heard      : boolean;

function advance(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function distance(first : seq_t; last : seq_t) : seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function behind(s : seq_t) : seq_t;
begin
  return (s + SEQ_MOD - 1) % SEQ_MOD;
end;

function old_lookups() : boolean;
begin
  return exists t : tag_t do core[t][1 - epoch].valid end;
end;

function old_entries() : boolean;
begin
  return (rx_waiting & rx_note.epoch != epoch) |
         exists i : 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].epoch != epoch end;
end;

-- idle frames and timeouts only while nothing is in flight
function quiet_wires() : boolean;
begin
  return forall w : wire_t do wire_count[w] = 0 end;
end;

-- a receiver tells a duplicate from a frame after a loss only while the modulus is at
-- least twice the window
function duplicate(s : seq_t) : boolean;
begin
  return distance(s, rx_expect) >= 1 & distance(s, rx_expect) <= WINDOW;
end;

-- ghost: frames before the host's base were acknowledged, the rest were taken only if
-- they lie before the expected one
function taken_before(s : seq_t) : boolean;
begin
  return distance(host_base, s) >= distance(host_base, host_next) |
         distance(host_base, s) < distance(host_base, rx_expect);
end;

-- ghost: reply frames the host has taken, before the expected one or ahead of it
function host_has(s : seq_t) : boolean;
begin
  return distance(tx_base, s) >= distance(tx_base, tx_next) |
         distance(tx_base, s) < distance(tx_base, host_expect) | host_ahead[s];
end;

function host_holds() : boolean;
begin
  return exists s : seq_t do host_ahead[s] end;
end;

function host_gap_open() : boolean;
begin
  return host_holds() | host_discarded;
end;

-- missing frames from the expected one up to the first frame held, less one
function host_gap() : gap_t;
var run : 0..SEQ_MOD;
    s : seq_t;
begin
  run := 1;
  if host_holds() then
    s := advance(host_expect);
    while !host_ahead[s] do
      run := run + 1;
      s := advance(s);
    end;
  end;
  if run > MAX_RUN then
    run := MAX_RUN;
  end;
  return run - 1;
end;

function host_nak() : boolean;
begin
  return host_gap_open();
end;

-- ghost: a header that says what the host would say now
function host_says(ack : seq_t; nak : boolean; gap : gap_t) : boolean;
begin
  return ack = behind(host_expect) & nak = host_nak() & (!nak | gap = host_gap());
end;

function reply_behind(s : seq_t) : boolean;
begin
  return distance(s, host_expect) >= 1 & distance(s, host_expect) <= WINDOW;
end;

function queued_nak() : boolean;
begin
  return (rx_waiting & rx_note.nak) |
         exists i : 0..QUEUE_DEPTH-1 do
           i < queue_count & queue[i].kind = ENTRY_ACK & queue[i].nak
         end;
end;

-- ghost: the hold lasts while a repair is on its way and while a header sent before the
-- host took it may still reach the transmit side
function repair_flying() : boolean;
begin
  return exists i : 0..CHANNEL_DEPTH-1 do
    i < wire_count[REPLIES] & wire[REPLIES][i].repair
  end;
end;

function early_headers() : boolean;
begin
  return (rx_waiting & rx_note.early) |
         (exists i : 0..CHANNEL_DEPTH-1 do
            i < wire_count[REQUESTS] & wire[REQUESTS][i].early
          end) |
         (exists i : 0..QUEUE_DEPTH-1 do
            i < queue_count & queue[i].kind = ENTRY_ACK & queue[i].early
          end);
end;

-- tags answered in a frame that the cumulative acknowledgement now passes
procedure host_release(s : seq_t);
begin
  for t : tag_t do
    if host_tag[t].held & !host_tag[t].owed & host_tag[t].frame = s then
      cover "tag taken ahead of a gap released" true;
      host_tag[t].held := false;
      undefine host_tag[t].frame;
    end;
  end;
end;

-- the acknowledgement moves over the frames taken ahead once the gap fills
procedure host_advance();
begin
  host_release(host_expect);
  host_expect := advance(host_expect);
  while host_ahead[host_expect] do
    host_ahead[host_expect] := false;
    host_release(host_expect);
    host_expect := advance(host_expect);
  end;
end;

-- a bad data frame that is no duplicate, or a frame after a lost one, shows a loss, which
-- needs a nak unless one was given since the last accept
procedure rx_loss();
begin
  if !rx_nak then
    loss_seen := true;
  end;
end;

-- the nak carries the last accepted number with it, as both cross in one note
procedure rx_discard();
begin
  rx_nak := true;
  rx_ack_lags := false;
end;

procedure push(w : wire_t; f : frame_t);
begin
  assert wire_count[w] < CHANNEL_DEPTH "wire overflow";
  wire[w][wire_count[w]] := f;
  wire_count[w] := wire_count[w] + 1;
end;

procedure remove(w : wire_t; i : 0..CHANNEL_DEPTH-1);
var j : 0..CHANNEL_DEPTH-1;
begin
  j := i;
  while j < CHANNEL_DEPTH-1 do
    wire[w][j] := wire[w][j+1];
    j := j + 1;
  end;
  undefine wire[w][CHANNEL_DEPTH-1];
  wire_count[w] := wire_count[w] - 1;
end;

procedure queue_push(e : entry_t);
begin
  assert queue_count < QUEUE_DEPTH "queue overflow";
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for j := 0 to QUEUE_DEPTH-2 do
    queue[j] := queue[j+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure push_waiting();
begin
  queue_push(rx_note);
  undefine rx_note;
  rx_waiting := false;
end;

-- a header that changes the acknowledgement or the epoch, or names a new gap, is queued at
-- once, or replaces the waiting note whole while the queue is full; a repeated nak and gap
-- waits for NAK_AGAIN
procedure rx_header(f : frame_t);
var merge : boolean;
begin
  if !rx_last.valid then
    merge := true;
  elsif f.ack != rx_last.ack | f.epoch != rx_last.epoch then
    merge := true;
  elsif f.nak & (!rx_last.nak | f.gap != rx_last.gap) then
    merge := true;
  else
    merge := f.nak & rx_again;
    cover "nak repeated for an open gap" merge;
  end;

  if merge then
    undefine rx_note;
    rx_note.kind := ENTRY_ACK;
    rx_note.epoch := f.epoch;
    rx_note.ack := f.ack;
    rx_note.nak := f.nak;
    rx_note.gap := f.gap;
    rx_note.early := f.early;
    rx_waiting := true;
    rx_last.valid := true;
    rx_last.epoch := f.epoch;
    rx_last.ack := f.ack;
    rx_last.nak := f.nak;
    rx_last.gap := f.gap;
    if f.nak then
      rx_again := false;
    end;
  end;
  if !rx_last.nak then
    rx_again := false;
  end;
  if rx_waiting & queue_count < QUEUE_DEPTH then
    push_waiting();
  end;
end;

procedure push_set(f : frame_t);
var e : entry_t;
begin
  undefine e;
  e.kind := ENTRY_SET;
  e.epoch := f.epoch;
  e.tag := f.request.tag;
  e.use := f.request.use;
  queue_push(e);
end;

-- frame headers; the host names an open gap in every header
procedure request_header(var f : frame_t);
begin
  undefine f;
  f.bad := false;
  f.epoch := epoch;
  f.ack := behind(host_expect);
  f.nak := host_nak();
  if f.nak then
    f.gap := host_gap();
  else
    f.gap := 0;
  end;
  f.early := repair_recent & repair_flying();
end;

function reply_ack() : seq_t;
begin
  if rx_ack_lags then
    return behind(behind(rx_expect));
  else
    return behind(rx_expect);
  end;
end;

procedure reply_header(var f : frame_t);
begin
  undefine f;
  f.bad := false;
  f.epoch := epoch;
  f.ack := reply_ack();
  f.nak := rx_nak;
  f.repair := false;
end;

-- frames newly acknowledged
function acknowledged(ack : seq_t; base : seq_t; next : seq_t) : seq_t;
var newly : seq_t;
begin
  newly := distance(behind(base), ack);
  if newly > distance(base, next) then
    error "ack outside the window";
  end;
  return newly;
end;

-- acknowledgements at the host, with one rewind per acknowledgement and epoch
procedure host_take_ack(ack : seq_t; nak : boolean);
var newly : seq_t;
    rewind : boolean;
begin
  newly := acknowledged(ack, host_base, host_next);
  rewind := distance(host_base, host_send) < newly;
  if newly > 0 then
    host_rewound := false;
  end;
  -- the nak has done its part once the host rewinds for it
  if nak & !host_rewound then
    rewind := true;
    host_rewound := true;
    loss_seen := false;
  end;
  while newly > 0 do
    for j : slot_t do
      if j < WINDOW-1 then
        host_buffer[j] := host_buffer[j+1];
      end;
    end;
    undefine host_buffer[WINDOW-1];
    host_base := advance(host_base);
    newly := newly - 1;
  end;
  if rewind then
    host_send := host_base;
  end;
end;

-- a run ends once its next frame is no longer outstanding, and a run's number matters only
-- while it is due or the hold lasts
procedure run_check();
begin
  if repair_due & distance(tx_base, repair_seq) >= distance(tx_base, tx_next) then
    repair_due := false;
  end;
  if !repair_due then
    undefine repair_left;
    run_first := false;
  end;
  if !repair_due & !repair_recent then
    undefine repair_seq;
  end;
  if copy_due & distance(tx_base, copy_seq) >= distance(tx_base, tx_next) then
    copy_due := false;
  end;
  if !copy_due then
    undefine copy_seq;
  end;
end;

-- ghost: at a repair every header in flight was sent before the host could take it
procedure mark_early(early : boolean);
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i < wire_count[REQUESTS] then
      wire[REQUESTS][i].early := early;
    end;
  end;
  if rx_waiting then
    rx_note.early := early;
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].kind = ENTRY_ACK then
      queue[i].early := early;
    end;
  end;
end;

-- once the hold is over no header naming a frame the host took from a repair is left
procedure hold_end();
begin
  repair_recent := false;
  for i : slot_t do
    tx_repaired[i] := false;
  end;
  for i : 0..CHANNEL_DEPTH-1 do
    if i < wire_count[REPLIES] then
      wire[REPLIES][i].repair := false;
    end;
  end;
  mark_early(false);
  run_check();
end;

-- a timeout, the exchange and a stop of framing end the run and the hold
procedure repair_stop();
begin
  if copy_due & repair_lost.valid & repair_lost.seq = copy_seq then
    repair_lost.covered := false;
  end;
  repair_due := false;
  copy_due := false;
  hold_end();
  tx_heard := false;
end;

-- acknowledgements at the transmit side clear the map, and a nak asks for a repair run
procedure tx_take_ack(e : entry_t);
var newly : seq_t;
    passed : boolean;
    t : tag_t;
    resume : -WINDOW..WINDOW;
    run : -WINDOW..WINDOW;
    near : boolean;
begin
  newly := acknowledged(e.ack, tx_base, tx_next);
  passed := distance(tx_base, tx_send) < newly;

  -- the run's next frame from the frame after the acknowledgement, both taken from the base
  if repair_due | repair_recent then
    resume := distance(tx_base, repair_seq) - distance(tx_base, advance(e.ack));
  else
    resume := 0;
  end;

  while newly > 0 do
    t := tx_buffer[0].tag;
    if !tag_map[t].set then
      error "acknowledged tag not in the map";
    end;
    if tx_base = host_expect then
      error "reply frame acknowledged that the host has not taken in order";
    end;
    undefine tag_map[t];
    tag_map[t].set := false;
    for j : slot_t do
      if j < WINDOW-1 then
        tx_buffer[j] := tx_buffer[j+1];
        tx_repaired[j] := tx_repaired[j+1];
      end;
    end;
    undefine tx_buffer[WINDOW-1];
    tx_repaired[WINDOW-1] := false;
    if repair_lost.valid & repair_lost.seq = tx_base then
      undefine repair_lost;
      repair_lost.valid := false;
    end;
    tx_base := advance(tx_base);
    newly := newly - 1;
  end;
  if passed then
    tx_send := tx_base;
  end;
  tx_heard := link_up & !tx_exchange & !repair_recent & e.epoch = epoch &
              host_says(e.ack, e.nak, e.gap) & tx_base != tx_next;

  -- a nak before the exchange asks for nothing; while the hold lasts the frames repaired
  -- since the acknowledgement are skipped
  if e.nak & link_up & !tx_exchange then
    near := repair_recent & resume >= 0;
    if near then
      cover "repair suppressed by the hold" resume > 0;
      run := e.gap + 1 - resume;
    else
      run := e.gap + 1;
      repair_seq := tx_base;
    end;
    run_first := false;
    repair_due := run > 0;
    if repair_due then
      repair_left := run;
    end;
  elsif (repair_due | repair_recent) & resume < 0 then
    if repair_due then
      if repair_left > -resume then
        cover "run shortened by an acknowledgement" true;
        repair_left := repair_left + resume;
      else
        cover "repair cancelled by a later acknowledgement" true;
        repair_due := false;
      end;
    end;
    repair_seq := tx_base;
  end;
  run_check();
end;

procedure retrain_start();
begin
  link_up := false;
  retrains_left := retrains_left - 1;
  repair_stop();
  rx_nak := false;
  loss_seen := false;
  undefine rx_last;
  rx_last.valid := false;
  rx_again := false;
end;

-- custody of every outstanding request
function in_host_buffer(t : tag_t; u : use_t) : boolean;
begin
  return exists i : slot_t do
    i < distance(host_base, host_next) & host_buffer[i].tag = t & host_buffer[i].use = u
  end;
end;

function in_queue(t : tag_t; u : use_t) : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
    i < queue_count & queue[i].kind = ENTRY_SET & queue[i].tag = t & queue[i].use = u
  end;
end;

function reply_held(t : tag_t; u : use_t) : boolean;
begin
  return (exists i : slot_t do
            i < distance(tx_base, tx_next) & tx_buffer[i].tag = t & tx_buffer[i].use = u
          end) |
         (exists i : 0..CHANNEL_DEPTH-1 do
            i < wire_count[REPLIES] & wire[REPLIES][i].data & wire[REPLIES][i].reply.tag = t &
            wire[REPLIES][i].reply.use = u
          end);
end;

function mapped_and_answered(t : tag_t; u : use_t) : boolean;
begin
  return tag_map[t].set & tag_map[t].use = u &
         (error_owed[t] | !link_up | tx_exchange |
          (core[t][epoch].valid & core[t][epoch].use = u));
end;

startstate
begin
  undefine wire;
  undefine host_buffer;
  undefine queue;
  undefine tx_buffer;

  link_up := true;
  epoch := 0;
  retrains_left := RETRAINS;
  faults_left := FAULTS;
  requests_left := REQUEST_LIMIT;
  for w : wire_t do
    wire_count[w] := 0;
  end;

  for t : tag_t do
    host_tag[t].waiting := false;
    host_tag[t].use := 0;
    host_tag[t].held := false;
    undefine host_tag[t].frame;
    host_tag[t].owed := false;
    undefine tag_map[t];
    tag_map[t].set := false;
    error_owed[t] := false;
    for e : epoch_t do
      undefine core[t][e];
      core[t][e].valid := false;
    end;
  end;

  host_base := 0;
  host_next := 0;
  host_send := 0;
  host_expect := 0;
  for s : seq_t do
    host_ahead[s] := false;
  end;
  host_discarded := false;
  host_rewound := false;

  rx_expect := 0;
  rx_nak := false;
  rx_ack_lags := false;
  loss_seen := false;
  rx_waiting := false;
  undefine rx_note;
  undefine rx_last;
  rx_last.valid := false;
  rx_again := false;
  queue_count := 0;

  tx_base := 0;
  tx_next := 0;
  tx_send := 0;
  tx_exchange := false;

  repair_due := false;
  undefine repair_seq;
  undefine repair_left;
  repair_recent := false;
  copy_due := false;
  undefine copy_seq;
  run_first := false;
  undefine repair_lost;
  repair_lost.valid := false;
  for i : slot_t do
    tx_repaired[i] := false;
  end;
  tx_heard := false;
end;

-- host sender, any free tag so a lifo free list is covered
ruleset t : tag_t do
  rule "host sends a request"
    link_up & !host_tag[t].waiting & !host_tag[t].held & host_send = host_next &
    (REQUEST_LIMIT = 0 | requests_left > 0) &
    distance(host_base, host_next) < WINDOW & wire_count[REQUESTS] < CHANNEL_DEPTH
  ==>
  var f : frame_t;
  begin
    cover "tag reused before its frame is acknowledged" in_host_buffer(t, host_tag[t].use);
    host_tag[t].waiting := true;
    if REQUEST_LIMIT > 0 then
      requests_left := requests_left - 1;
    end;
    host_tag[t].use := 1 - host_tag[t].use;
    request_header(f);
    f.data := true;
    f.seq := host_next;
    f.request.tag := t;
    f.request.use := host_tag[t].use;
    host_buffer[distance(host_base, host_next)] := f.request;
    host_next := advance(host_next);
    host_send := host_next;
    push(REQUESTS, f);
  end;
end;

rule "host resends"
  link_up & host_send != host_next & wire_count[REQUESTS] < CHANNEL_DEPTH
==>
var f : frame_t;
begin
  request_header(f);
  f.data := true;
  f.seq := host_send;
  f.request := host_buffer[distance(host_base, host_send)];
  host_send := advance(host_send);
  push(REQUESTS, f);
end;

-- an open gap is also named while reply frames are on their way, so that its headers can
-- cross a repair
rule "host sends idle"
  link_up & wire_count[REQUESTS] = 0 & (wire_count[REPLIES] = 0 | host_nak())
==>
var f : frame_t;
begin
  request_header(f);
  f.data := false;
  push(REQUESTS, f);
end;

-- a nak that would still rewind the host is sent before any timeout, and a timeout is
-- needed only when the host has nothing left to send
rule "host timeout"
  link_up & host_send != host_base & quiet_wires() &
  !(rx_nak & (!host_rewound | reply_ack() != behind(host_base)))
==>
begin
  if loss_seen & host_send = host_next then
    error "the host timed out on a loss that the device had seen";
  end;
  host_send := host_base;
end;

-- host receiver
rule "host receives a reply frame"
  wire_count[REPLIES] > 0
==>
var f : frame_t;
    t : tag_t;
    k : seq_t;
    ahead : boolean;
    said_expect : seq_t;
    said_nak : boolean;
    said_gap : gap_t;
begin
  f := wire[REPLIES][0];
  remove(REPLIES, 0);
  said_expect := host_expect;
  said_nak := host_nak();
  said_gap := host_gap();

  if f.bad then
    host_discarded := true;
  elsif f.epoch != epoch then
    error "reply frame of another epoch";
  else
    host_take_ack(f.ack, f.nak);
    if !f.data then
      -- an idle frame at the expected number shows that nothing was lost
      if host_discarded & !host_holds() & f.seq = host_expect then
        host_discarded := false;
      end;
    else
      if reply_behind(f.seq) != (host_has(f.seq) & !host_ahead[f.seq]) then
        error "reply frame number taken for a duplicate wrongly";
      end;
      ahead := distance(host_expect, f.seq) >= 1 & distance(host_expect, f.seq) < WINDOW;
      if f.seq = host_expect | (ahead & !host_ahead[f.seq]) then
        k := distance(tx_base, f.seq);
        if k >= distance(tx_base, tx_next) then
          error "reply frame accepted that is not outstanding";
        end;
        if tx_buffer[k] != f.reply then
          error "reply frame accepted out of order";
        end;
        if f.repair then
          tx_repaired[k] := true;
        end;

        t := f.reply.tag;
        if !host_tag[t].waiting & host_tag[t].owed & f.reply.status = ST_ERROR then
          -- the exchange answered a tag taken ahead of a gap once more
          cover "second reply discarded after a retrain" true;
          host_tag[t].owed := false;
          host_tag[t].frame := f.seq;
        else
          if !host_tag[t].waiting then
            error "second reply for one request";
          end;
          if f.reply.use != host_tag[t].use then
            error "reply of an earlier use of the tag";
          end;
          if f.reply.status = ST_HIT & f.reply.stale then
            error "hit of an older epoch after a retrain";
          end;
          cover "error reply reaches the host" f.reply.status = ST_ERROR;
          host_tag[t].waiting := false;
          if ahead then
            host_tag[t].held := true;
            host_tag[t].frame := f.seq;
          end;
        end;

        host_discarded := false;
        if ahead then
          cover "frame taken ahead of a gap" true;
          host_ahead[f.seq] := true;
        else
          host_advance();
        end;
      end;
    end;
  end;

  if host_expect != said_expect | host_nak() != said_nak | host_gap() != said_gap then
    tx_heard := false;
  end;
end;

-- device receiver, a frame without room costs a fault
ruleset room : boolean do
  rule "device receives a request frame"
    wire_count[REQUESTS] > 0 & (room | (REQUEST_FAULTS = 1 & faults_left > 0))
  ==>
  var f : frame_t;
      k : seq_t;
  begin
    f := wire[REQUESTS][0];
    remove(REQUESTS, 0);
    if !room then
      faults_left := faults_left - 1;
    end;

    if f.bad then
      if f.data & !taken_before(f.seq) then
        rx_loss();
      end;
      rx_discard();
    elsif f.epoch != epoch then
      error "request frame of another epoch";
    elsif f.data & f.seq = rx_expect & room &
          queue_count + 2 <= QUEUE_DEPTH & !old_lookups() then
      k := distance(host_base, rx_expect);
      if k >= distance(host_base, host_next) then
        error "request frame accepted that is not outstanding";
      end;
      if host_buffer[k] != f.request then
        error "request frame accepted out of order";
      end;

      -- acknowledgement ahead of the frame's tag
      rx_header(f);
      push_set(f);

      if core[f.request.tag][epoch].valid then
        error "two requests of one tag and epoch in the core";
      end;
      core[f.request.tag][epoch].valid := true;
      core[f.request.tag][epoch].use := f.request.use;
      core[f.request.tag][epoch].stale := false;
      rx_expect := advance(rx_expect);
      rx_ack_lags := ACK_LAG = 1;
      rx_nak := false;
      loss_seen := false;
    else
      -- a duplicate repeats frames already taken and needs no nak
      if f.data & duplicate(f.seq) != taken_before(f.seq) then
        error "frame number taken for a duplicate wrongly";
      end;
      if f.data & duplicate(f.seq) then
        cover "duplicate discarded" true;
      elsif f.data & f.seq != rx_expect then
        cover "frame after a lost one discarded" true;
        rx_loss();
        rx_discard();
      elsif f.data then
        -- the lost frame has come, and if it is refused for room or held for the drain rule
        -- once more, only the timeout resends it
        loss_seen := false;
        rx_discard();
      end;
      -- the header of a good frame is still used
      rx_header(f);
    end;
  end;
end;

rule "nak repeat period passes"
  rx_last.valid & rx_last.nak & !rx_again
==>
begin
  rx_again := true;
end;

-- the last good request sequence crosses by handshake, modelled as a lag of one frame
rule "receive state crosses to the transmit side"
  rx_ack_lags
==>
begin
  rx_ack_lags := false;
end;

-- transmit side takes the receive side's queue
rule "transmit side takes a queue entry"
  queue_count > 0
==>
var e : entry_t;
begin
  e := queue[0];
  queue_pop();
  if rx_waiting then
    push_waiting();
  end;
  if e.kind = ENTRY_ACK then
    cover "one frame clears and sets a tag"
      queue_count > 0 & queue[0].kind = ENTRY_SET & tag_map[queue[0].tag].set;
    tx_take_ack(e);

    -- the first header of a new epoch ends the exchange
    if tx_exchange & e.epoch = epoch then
      undefine tx_buffer;
      tx_next := tx_base;
      tx_send := tx_base;
      for t : tag_t do
        error_owed[t] := tag_map[t].set;
      end;
      cover "exchange owes an error" exists t : tag_t do error_owed[t] end;
      tx_exchange := false;
      repair_stop();
      undefine repair_lost;
      repair_lost.valid := false;
    end;
  else
    if tag_map[e.tag].set then
      error "tag set twice in the map";
    end;
    tag_map[e.tag].set := true;
    tag_map[e.tag].use := e.use;
  end;
end;

-- framer
ruleset t : tag_t do
  rule "transmit side frames a reply"
    link_up & !tx_exchange & !repair_due & !copy_due & tx_send = tx_next &
    distance(tx_base, tx_next) < WINDOW & wire_count[REPLIES] < CHANNEL_DEPTH &
    (error_owed[t] | core[t][epoch].valid)
  ==>
  var f : frame_t;
  begin
    reply_header(f);
    f.data := true;
    f.seq := tx_next;
    f.reply.tag := t;
    if error_owed[t] then
      if core[t][epoch].valid then
        error "error owed for a tag with a current request";
      end;
      f.reply.status := ST_ERROR;
      f.reply.use := tag_map[t].use;
      error_owed[t] := false;
    else
      f.reply.status := ST_HIT;
      f.reply.use := core[t][epoch].use;
      f.reply.stale := core[t][epoch].stale;
      undefine core[t][epoch];
      core[t][epoch].valid := false;
    end;
    tx_buffer[distance(tx_base, tx_next)] := f.reply;
    tx_next := advance(tx_next);
    tx_send := tx_next;
    push(REPLIES, f);
  end;
end;

rule "transmit side resends"
  link_up & !tx_exchange & !repair_due & !copy_due & tx_send != tx_next & wire_count[REPLIES] < CHANNEL_DEPTH
==>
var f : frame_t;
begin
  reply_header(f);
  f.data := true;
  f.seq := tx_send;
  f.reply := tx_buffer[distance(tx_base, tx_send)];
  tx_send := advance(tx_send);
  push(REPLIES, f);
end;

-- a run's frames go back to back ahead of every other frame and leave the send pointer
-- where it is, and each one starts the hold again; the run's next frame takes the place of
-- the last one's copy
rule "transmit side repairs a frame"
  link_up & !tx_exchange & repair_due & wire_count[REPLIES] < CHANNEL_DEPTH
==>
var f : frame_t;
    k : slot_t;
begin
  k := distance(tx_base, repair_seq);
  if tx_repaired[k] then
    error "frame repaired again after the host took its repair";
  end;
  cover "repair sent" true;
  cover "repair run of two frames" run_first;
  cover "copy given up for the run's next frame" copy_due;
  if copy_due & repair_lost.valid & repair_lost.seq = copy_seq then
    repair_lost.covered := false;
  end;
  -- naming the frame takes a fault and losing both copies two more, unless the run went on,
  -- which also took a fault
  if repair_lost.valid & repair_lost.seq = repair_seq then
    if repair_lost.covered | FAULTS - faults_left < 3 then
      error "lost repair repaired again";
    end;
    cover "lost repair repaired again" true;
    undefine repair_lost;
    repair_lost.valid := false;
  end;
  mark_early(true);

  reply_header(f);
  f.data := true;
  f.seq := repair_seq;
  f.reply := tx_buffer[k];
  f.repair := true;
  if repair_seq = host_expect then
    tx_heard := false;
  end;

  copy_due := true;
  copy_seq := repair_seq;
  repair_seq := advance(repair_seq);
  repair_left := repair_left - 1;
  repair_due := repair_left > 0;
  run_first := true;
  repair_recent := true;
  run_check();
  push(REPLIES, f);
end;

-- the copy follows its repair at once and starts the hold again, so one lost copy costs no
-- round trip
rule "transmit side sends a repair's copy"
  link_up & !tx_exchange & copy_due & !repair_due & wire_count[REPLIES] < CHANNEL_DEPTH
==>
var f : frame_t;
begin
  cover "repair's copy sent" true;
  cover "copy of a lost repair sent" repair_lost.valid & repair_lost.seq = copy_seq;
  mark_early(true);

  reply_header(f);
  f.data := true;
  f.seq := copy_seq;
  f.reply := tx_buffer[distance(tx_base, copy_seq)];
  f.repair := true;
  if copy_seq = host_expect then
    tx_heard := false;
  end;

  copy_due := false;
  repair_recent := true;
  run_check();
  push(REPLIES, f);
end;

-- the hold ends once the last repair has reached the host or been lost, and every header
-- the host sent before that has been applied; a copy leaves long before the hold's 64 cycles
rule "repair hold ends"
  repair_recent & !copy_due & !repair_flying() & !early_headers()
==>
begin
  hold_end();
end;

rule "transmit side sends idle"
  link_up & !repair_due & !copy_due & quiet_wires()
==>
var f : frame_t;
begin
  reply_header(f);
  f.data := false;
  f.seq := tx_send;
  push(REPLIES, f);
end;

-- as at the host, a timeout waits for a nak still on its way and for its run; it is a miss
-- when the device has heard the host name its present gap with the hold over
rule "transmit side timeout"
  link_up & !tx_exchange & tx_send != tx_base & quiet_wires() & !queued_nak() & !repair_due & !copy_due
==>
begin
  if tx_heard & !repair_recent & host_gap_open() & tx_send = tx_next &
     distance(tx_base, host_expect) < distance(tx_base, tx_next) then
    error "the device timed out on a loss that the host had seen";
  end;
  tx_send := tx_base;
  repair_stop();
end;

ruleset t : tag_t do
  rule "framer drops a stale reply"
    core[t][1 - epoch].valid
  ==>
  begin
    cover "framer drops a stale reply" true;
    undefine core[t][1 - epoch];
    core[t][1 - epoch].valid := false;
  end;
end;

-- wire faults
ruleset w : wire_t; i : 0..CHANNEL_DEPTH-1; drop : boolean do
  rule "frame lost or corrupted"
    faults_left > 0 & i < wire_count[w] & (w = REPLIES | REQUEST_FAULTS = 1) &
    (IDLE_FAULTS = 1 | wire[w][i].data)
  ==>
  begin
    faults_left := faults_left - 1;
    if w = REPLIES & wire[w][i].data & wire[w][i].repair then
      if !repair_lost.valid then
        repair_lost.valid := true;
        repair_lost.seq := wire[w][i].seq;
        repair_lost.covered := (copy_due & copy_seq = wire[w][i].seq) |
          exists j : 0..CHANNEL_DEPTH-1 do
            j < wire_count[w] & j != i & wire[w][j].data & wire[w][j].repair & wire[w][j].seq = wire[w][i].seq
          end;
      elsif repair_lost.seq = wire[w][i].seq then
        repair_lost.covered := false;
      end;
    end;
    if drop then
      remove(w, i);
    else
      wire[w][i].bad := true;
    end;
  end;
end;

-- retrain of one direction
ruleset w : wire_t do
  rule "direction retrains"
    link_up & retrains_left > 0
  ==>
  begin
    undefine wire[w];
    wire_count[w] := 0;
    retrain_start();
  end;
end;

-- a core reset empties the same bag, so it is covered here
rule "transmit reset"
  link_up & retrains_left > 0
==>
begin
  undefine wire[REPLIES];
  wire_count[REPLIES] := 0;
  for t : tag_t do
    for e : epoch_t do
      undefine core[t][e];
      core[t][e].valid := false;
    end;
  end;
  retrain_start();
end;

-- the one-bit epoch must not wrap onto anything still in the core or the queue
rule "retrain ends"
  !link_up & quiet_wires() & !old_lookups() & !old_entries()
==>
begin
  for t : tag_t do
    if core[t][epoch].valid then
      core[t][epoch].stale := true;
    end;
  end;
  for i : slot_t do
    if i < distance(tx_base, tx_next) & tx_buffer[i].status = ST_HIT then
      tx_buffer[i].stale := true;
    end;
  end;
  epoch := 1 - epoch;
  link_up := true;
  host_send := host_base;
  tx_exchange := true;

  -- the host forgets the numbers it took ahead and closes its gap, and every tag it holds
  -- for a gap will be answered once more
  for s : seq_t do
    host_ahead[s] := false;
  end;
  for t : tag_t do
    if host_tag[t].held then
      host_tag[t].owed := true;
    end;
  end;
  host_discarded := false;
  host_rewound := false;
  tx_heard := false;
end;

-- checks
invariant "every outstanding request has a custodian"
  forall t : tag_t do
    host_tag[t].waiting ->
      (in_host_buffer(t, host_tag[t].use) | in_queue(t, host_tag[t].use) |
       reply_held(t, host_tag[t].use) | mapped_and_answered(t, host_tag[t].use))
  end;

invariant "owed errors only for mapped tags"
  forall t : tag_t do error_owed[t] -> tag_map[t].set end;

invariant "every tag the host holds back is still in the map"
  forall t : tag_t do
    host_tag[t].held ->
      ((tag_map[t].set & tag_map[t].use = host_tag[t].use) | in_queue(t, host_tag[t].use))
  end;

-- the run's number is compared with the acknowledgement from the base
invariant "the run's next frame lies in the window"
  (repair_due | repair_recent) -> distance(tx_base, repair_seq) <= distance(tx_base, tx_next);

invariant "the copy's frame is outstanding"
  copy_due -> distance(tx_base, copy_seq) < distance(tx_base, tx_next);
