const
  SEQ_MOD       : 4;
  WINDOW        : 2;
  TAGS          : 1;
  CHANNEL_DEPTH : 2;
  QUEUE_DEPTH   : 2;
  RETRAINS      : 1;
  FAULTS        : 1;
  -- requests sent in all, 0 for no limit
  REQUEST_LIMIT : 0;

type
  seq_t    : 0..SEQ_MOD-1;
  slot_t   : 0..WINDOW-1;
  tag_t    : scalarset(TAGS);
  epoch_t  : 0..1;
  use_t    : 0..1;
  status_t : enum { ST_HIT, ST_ERROR };
  entry_kind_t : enum { ENTRY_ACK, ENTRY_SET };
  wire_t   : enum { REQUESTS, REPLIES };

  -- use and stale are ghost fields for the checks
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
    seq     : seq_t;
    request : request_t;
    reply   : reply_t;
  end;

  entry_t : record
    kind  : entry_kind_t;
    epoch : epoch_t;
    ack   : seq_t;
    nak   : boolean;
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
  host_nak_sent : boolean;
  host_nak      : boolean;
  -- ghost: a reply loss seen while no nak was sent for the expected frame
  host_loss_seen : boolean;

  -- device receive side
  rx_expect     : seq_t;
  rx_nak_sent   : boolean;
  rx_nak        : boolean;
  rx_ack_lags   : boolean;
  rx_nak_held   : boolean;
  -- ghosts: a loss the device has seen and owes a nak for, and a nak given since the last accept
  loss_seen     : boolean;
  nak_given     : boolean;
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
  tx_repair     : boolean;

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
  return exists i : 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].epoch != epoch end;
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

function reply_behind(s : seq_t) : boolean;
begin
  return distance(s, host_expect) >= 1 & distance(s, host_expect) <= WINDOW;
end;

function queued_nak() : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
    i < queue_count & queue[i].kind = ENTRY_ACK & queue[i].nak
  end;
end;

-- nak once per expected sequence and epoch
procedure host_discard();
begin
  if !host_nak_sent then
    host_nak := true;
    host_nak_sent := true;
  end;
end;

-- a bad reply frame that the host has not taken, or a frame ahead of a gap, shows a loss,
-- counted only while no nak was sent for the expected frame
procedure host_loss();
begin
  if !host_nak_sent then
    host_loss_seen := true;
  end;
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
  host_nak_sent := false;
  host_loss_seen := false;
end;

procedure rx_discard();
begin
  if !rx_nak_sent then
    rx_nak := true;
    rx_nak_sent := true;
    nak_given := true;
  end;
end;

-- a bad data frame that is no duplicate, or a frame after a lost one, shows a loss, which
-- needs a nak unless one was given for the same expected frame
procedure rx_loss();
begin
  if !nak_given then
    loss_seen := true;
  end;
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

procedure push_ack(f : frame_t);
var e : entry_t;
begin
  undefine e;
  e.kind := ENTRY_ACK;
  e.epoch := f.epoch;
  e.ack := f.ack;
  e.nak := f.nak | rx_nak_held;
  rx_nak_held := false;
  queue_push(e);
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

-- frame headers
procedure request_header(var f : frame_t);
begin
  undefine f;
  f.bad := false;
  f.epoch := epoch;
  f.ack := behind(host_expect);
  f.nak := host_nak;
  host_nak := false;
end;

procedure reply_header(var f : frame_t);
begin
  undefine f;
  f.bad := false;
  f.epoch := epoch;
  if rx_ack_lags then
    f.ack := behind(behind(rx_expect));
  else
    f.ack := behind(rx_expect);
  end;
  f.nak := rx_nak;
  rx_nak := false;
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

-- acknowledgements at the host
procedure host_take_ack(ack : seq_t; nak : boolean);
var newly : seq_t;
    rewind : boolean;
begin
  newly := acknowledged(ack, host_base, host_next);
  rewind := nak | distance(host_base, host_send) < newly;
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

-- acknowledgements at the transmit side clear the map, and a nak asks for a repair
procedure tx_take_ack(ack : seq_t; nak : boolean);
var newly : seq_t;
    passed : boolean;
    t : tag_t;
begin
  newly := acknowledged(ack, tx_base, tx_next);
  passed := distance(tx_base, tx_send) < newly;
  if newly > 0 & tx_repair then
    cover "repair cancelled by a later acknowledgement" true;
    tx_repair := false;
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
      end;
    end;
    undefine tx_buffer[WINDOW-1];
    tx_base := advance(tx_base);
    newly := newly - 1;
  end;
  if passed then
    tx_send := tx_base;
  end;

  -- no repair before the exchange
  if nak & link_up & !tx_exchange & tx_base != tx_next then
    tx_repair := true;
  end;
end;

procedure retrain_start();
begin
  link_up := false;
  tx_repair := false;
  retrains_left := retrains_left - 1;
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
  host_nak_sent := false;
  host_nak := false;
  host_loss_seen := false;

  rx_expect := 0;
  rx_nak_sent := false;
  rx_nak := false;
  rx_ack_lags := false;
  rx_nak_held := false;
  loss_seen := false;
  nak_given := false;
  queue_count := 0;

  tx_base := 0;
  tx_next := 0;
  tx_send := 0;
  tx_exchange := false;
  tx_repair := false;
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

rule "host sends idle"
  link_up & quiet_wires()
==>
var f : frame_t;
begin
  request_header(f);
  f.data := false;
  push(REQUESTS, f);
end;

-- a nak waiting for a header is sent before any timeout, and a timeout is needed only
-- when the host has nothing left to send
rule "host timeout"
  link_up & host_send != host_base & quiet_wires() & !rx_nak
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
begin
  f := wire[REPLIES][0];
  remove(REPLIES, 0);

  if f.bad then
    if f.data & !host_has(f.seq) then
      host_loss();
    end;
    host_discard();
  elsif f.epoch != epoch then
    error "reply frame of another epoch";
  else
    host_take_ack(f.ack, f.nak);
    if f.data then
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

        if ahead then
          cover "frame taken ahead of a gap" true;
          host_ahead[f.seq] := true;
          host_loss();
          host_discard();
        else
          host_advance();
        end;
      else
        host_discard();
      end;
    end;
  end;
end;

-- while a gap stays open the nak is sent again, after longer than a repair's round trip
rule "host repeats its nak"
  link_up & host_nak_sent & !host_nak & host_holds() & quiet_wires() &
  !rx_nak_held & !queued_nak() & !tx_repair
==>
begin
  cover "nak repeated for an open gap" true;
  host_nak := true;
end;

-- device receiver, a frame without room costs a fault
ruleset room : boolean do
  rule "device receives a request frame"
    wire_count[REQUESTS] > 0 & (room | faults_left > 0)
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
      push_ack(f);
      push_set(f);

      if core[f.request.tag][epoch].valid then
        error "two requests of one tag and epoch in the core";
      end;
      core[f.request.tag][epoch].valid := true;
      core[f.request.tag][epoch].use := f.request.use;
      core[f.request.tag][epoch].stale := false;
      rx_expect := advance(rx_expect);
      rx_ack_lags := true;
      rx_nak_sent := false;
      nak_given := false;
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
      -- the header of a good frame is still used, and a nak that finds the queue full goes
      -- with the next acknowledgement queued
      if queue_count < QUEUE_DEPTH then
        push_ack(f);
      elsif f.nak then
        rx_nak_held := true;
      end;
    end;
  end;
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
  if e.kind = ENTRY_ACK then
    cover "one frame clears and sets a tag"
      queue_count > 0 & queue[0].kind = ENTRY_SET & tag_map[queue[0].tag].set;
    tx_take_ack(e.ack, e.nak);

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
    link_up & !tx_exchange & !tx_repair & tx_send = tx_next &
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
  link_up & !tx_exchange & !tx_repair & tx_send != tx_next & wire_count[REPLIES] < CHANNEL_DEPTH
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

-- a repair goes ahead of every other frame and leaves the send pointer where it is
rule "transmit side repairs its oldest frame"
  link_up & !tx_exchange & tx_repair & wire_count[REPLIES] < CHANNEL_DEPTH
==>
var f : frame_t;
begin
  cover "repair sent" true;
  reply_header(f);
  f.data := true;
  f.seq := tx_base;
  f.reply := tx_buffer[0];
  tx_repair := false;
  push(REPLIES, f);
end;

rule "transmit side sends idle"
  link_up & !tx_repair & quiet_wires()
==>
var f : frame_t;
begin
  reply_header(f);
  f.data := false;
  push(REPLIES, f);
end;

-- as at the host, a timeout waits for a nak still on its way and for its repair
rule "transmit side timeout"
  link_up & !tx_exchange & tx_send != tx_base & quiet_wires() &
  !host_nak & !rx_nak_held & !queued_nak() & !tx_repair
==>
begin
  if host_loss_seen & tx_send = tx_next then
    error "the device timed out on a loss that the host had seen";
  end;
  tx_send := tx_base;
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
    faults_left > 0 & i < wire_count[w]
  ==>
  begin
    faults_left := faults_left - 1;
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

  -- the host forgets the numbers it took ahead, and every tag it holds for a gap will be
  -- answered once more
  for s : seq_t do
    host_ahead[s] := false;
  end;
  for t : tag_t do
    if host_tag[t].held then
      host_tag[t].owed := true;
    end;
  end;
  host_nak_sent := false;
  host_loss_seen := false;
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

