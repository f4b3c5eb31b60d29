const
  KEYS         : 2;
  RESULTS      : 3;
  QUEUE_DEPTH  : 2;
  SRAM_DEPTH   : 3;
  SRAM_RESETS  : 1;
  CORE_RESETS  : 1;
  OTHER_ITEMS  : 0;
  RESET_HELD   : 0;
  IN_FLIGHT    : 20;

type
  key_t    : 0..KEYS-1;
  result_t : 0..RESULTS-1;
  sram_t   : 0..1;
  lane_t   : 0..1;
  kind_t   : enum { LOOKUP, READ_TOKEN, WRITE_TOKEN };
  item_kind_t : enum { SR_PASS, SR_READ, SR_WRITE };
  operation_t : enum { INSERT, DELETE };
  engine_state_t : enum { IDLE, READ_WAIT, WRITE_QUEUE, WRITE_FETCH, ACK_WAIT };

  entry_t : record
    kind   : kind_t;
    key    : key_t;
    paired : boolean;
  end;

  -- one fetch, with up to two lookups or one token; expect is the result of
  -- the table at the lookup's place in the queue (ghost)
  fetch_t : record
    valid  : boolean;
    kind   : kind_t;
    count  : 0..2;
    hit    : array [lane_t] of boolean;
    expect : array [lane_t] of result_t;
    other  : 0..OTHER_ITEMS;
    capped : boolean;
    room   : array [sram_t] of boolean;
  end;

  item_t : record
    kind   : item_kind_t;
    data   : result_t;
    done   : boolean;
    failed : boolean;
  end;

var
  -- bucket of one way, shared by both keys
  bucket_valid : boolean;
  bucket_key   : key_t;
  sram_word    : array [sram_t] of result_t;

  queue_count  : 0..QUEUE_DEPTH;
  queue        : array [0..QUEUE_DEPTH-1] of entry_t;
  match        : fetch_t;
  route        : fetch_t;

  sram_count   : array [sram_t] of 0..SRAM_DEPTH;
  sram_queue   : array [sram_t] of array [0..SRAM_DEPTH-1] of item_t;

  -- update engine, with the command it holds stable from its tokens
  engine       : engine_state_t;
  command      : record waiting : boolean; operation : operation_t; key : key_t; result : result_t; end;
  next_result  : result_t;

  -- pending mirrored write, outside the core reset
  pending      : record active : boolean; travelling : boolean; data : result_t;
                        queued : array [sram_t] of boolean; acked : array [sram_t] of boolean; end;

  closed       : array [sram_t] of boolean;
  unanswered   : 0..IN_FLIGHT;

  sram_resets_left : 0..SRAM_RESETS;
  core_resets_left : 0..CORE_RESETS;

  -- result of the slot's entry in the table (ghost)
  table_result : result_t;

function holds_key(k : key_t) : boolean;
begin
  return bucket_valid & bucket_key = k;
end;

-- an sram can take reads while it is open and does not miss the pending write
function readable(s : sram_t) : boolean;
begin
  return !closed[s] &
         (!pending.active | pending.travelling | pending.queued[s] | pending.acked[s]);
end;

function all_readable() : boolean;
begin
  return forall s : sram_t do readable(s) end;
end;

-- places a fetch can take in one sram queue, which the route fills with at
-- most one pair entry per cycle
function load(f : fetch_t) : 0..2;
begin
  if !f.valid then
    return 0;
  elsif f.count + f.other > 2 then
    return 2;
  end;
  return f.count + f.other;
end;

-- the result path must take the batch and the fetch ahead of it, with one
-- place in each readable sram queue kept for a replayed write; while an sram
-- is closed or misses the write, only the other one's room counts and a
-- cycle's grant takes at most two places
function room_for(g : fetch_t) : boolean;
begin
  return forall s : sram_t do
    !readable(s) | sram_count[s] + load(route) + load(g) + 1 <= SRAM_DEPTH
  end & exists s : sram_t do readable(s) end;
end;

procedure answer();
begin
  if unanswered = 0 then
    error "lookup answered twice";
  end;
  unanswered := unanswered - 1;
end;

procedure sram_push(s : sram_t; it : item_t);
begin
  if sram_count[s] >= SRAM_DEPTH then
    error "sram request queue overflow";
  end;
  sram_queue[s][sram_count[s]] := it;
  sram_count[s] := sram_count[s] + 1;
end;

procedure sram_pop(s : sram_t);
begin
  for i : 0..SRAM_DEPTH-1 do
    if i < SRAM_DEPTH-1 then
      sram_queue[s][i] := sram_queue[s][i+1];
    end;
  end;
  undefine sram_queue[s][SRAM_DEPTH-1];
  sram_count[s] := sram_count[s] - 1;
end;

procedure queue_pop();
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure queue_push(e : entry_t);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count] := e;
  -- only two adjacent lookups of one bucket are paired, never a token
  queue[queue_count].paired :=
    e.kind = LOOKUP & queue_count > 0 & queue[queue_count-1].kind = LOOKUP;
  queue_count := queue_count + 1;
end;

procedure clear_fetch(var f : fetch_t);
begin
  undefine f;
  f.valid := false;
end;

procedure write_pending(s : sram_t);
var it : item_t;
begin
  undefine it;
  it.kind := SR_WRITE;
  it.data := pending.data;
  it.done := false;
  it.failed := false;
  sram_push(s, it);
  pending.queued[s] := true;
end;

-- everything a core reset empties, with the sram request and return fifos
procedure empty_core();
begin
  queue_count := 0;
  undefine queue;
  clear_fetch(match);
  clear_fetch(route);
  engine := IDLE;
  undefine command;
  command.waiting := false;
  for s : sram_t do
    sram_count[s] := 0;
    undefine sram_queue[s];
  end;
  unanswered := 0;
end;

startstate
begin
  bucket_valid := true;
  bucket_key := 0;
  for s : sram_t do
    sram_word[s] := 0;
  end;
  empty_core();
  next_result := 1;

  undefine pending;
  pending.active := false;

  for s : sram_t do
    closed[s] := false;
  end;
  sram_resets_left := SRAM_RESETS;
  core_resets_left := CORE_RESETS;

  table_result := 0;
end;

-- host writes a command through the register port
ruleset operation : operation_t; k : key_t do
  rule "host issues a command"
    !command.waiting & engine = IDLE
  ==>
  begin
    command.waiting := true;
    command.operation := operation;
    command.key := k;
    if operation = INSERT then
      command.result := next_result;
      next_result := (next_result + 1) % RESULTS;
    else
      undefine command.result;
    end;
  end;
end;

-- one core clock cycle
ruleset arrival : 0..KEYS; first : sram_t; second : sram_t; extra : 0..OTHER_ITEMS do
  rule "core cycle"
    true
  ==>
  var e : entry_t;
      f : fetch_t;
      it : item_t;
      s : sram_t;
      batch : 0..2;
      others : 0..OTHER_ITEMS;
      ours : 0..2;
      places : array [sram_t] of 0..2;
      granted : boolean;
      seen_valid : boolean;
      seen_key : key_t;
  begin
    -- route stage, with one pair entry of two places in each sram that had
    -- room at the grant and is still open
    if route.valid then
      for t : sram_t do
        places[t] := 0;
        if !closed[t] & route.room[t] then
          places[t] := 2;
        end;
      end;
      ours := 0;
      if route.kind = WRITE_TOKEN then
        if pending.active then
          pending.travelling := false;
          for t : sram_t do
            if places[t] > 0 then
              write_pending(t);
              places[t] := places[t] - 1;
            end;
          end;
        end;
      elsif route.kind = LOOKUP then
        ours := route.count;
      end;

      for l : 0..3 do
        if l < ours + route.other then
          if l = 0 then
            s := first;
          else
            s := second;
          end;
          if !readable(s) | places[s] = 0 then
            s := 1 - s;
          end;
          if !readable(s) | places[s] = 0 then
            cover "lookup answered with error at the route" true;
            if route.capped then
              error "lookup granted under the cap finds no place";
            end;
            answer();
          else
            undefine it;
            it.done := false;
            it.failed := false;
            it.kind := SR_PASS;
            if l < ours then
              if route.hit[l] then
                it.kind := SR_READ;
                it.data := route.expect[l];
              end;
            end;
            sram_push(s, it);
            places[s] := places[s] - 1;
          end;
        end;
      end;
    end;

    -- replay of a write an sram missed
    for t : sram_t do
      if pending.active & !pending.travelling & !pending.queued[t] & !pending.acked[t] &
         !closed[t] & sram_count[t] < SRAM_DEPTH then
        cover "mirrored write replayed" true;
        write_pending(t);
      end;
    end;

    route := match;

    -- grant and fetch
    undefine f;
    batch := 0;
    if queue_count > 0 then
      batch := 1;
      if queue_count > 1 & queue[1].paired then
        batch := 2;
      end;
    end;
    -- while an sram is closed or misses the pending write, one fetch of at most two items
    others := extra;
    if !all_readable() & batch > 0 then
      others := 0;
    end;
    f.valid := batch + others > 0;
    f.kind := LOOKUP;
    if batch > 0 then
      f.kind := queue[0].kind;
    end;
    f.count := batch;
    f.other := others;
    f.capped := !all_readable();
    for t : sram_t do
      f.room[t] := readable(t);
    end;
    granted := f.valid & room_for(f);
    if granted then
      cover "two lookups share a fetch" batch = 2;
      cover "four items granted in one cycle" batch + others = 4;
      unanswered := unanswered + others;
      if f.kind = LOOKUP then
        unanswered := unanswered + batch;
      end;

      -- the read port shows the bucket as it was at the start of the cycle
      seen_valid := bucket_valid;
      undefine seen_key;
      if bucket_valid then
        seen_key := bucket_key;
      end;

      for l : lane_t do
        if l < batch then
          e := queue[0];
          queue_pop();

          if e.kind = LOOKUP then
            f.hit[l] := seen_valid;
            if seen_valid then
              f.hit[l] := seen_key = e.key;
            end;
            if f.hit[l] != holds_key(e.key) then
              error "lookup compared against another version of its bucket";
            end;
            if f.hit[l] then
              f.expect[l] := table_result;
            end;

          elsif e.kind = READ_TOKEN then
            engine := WRITE_QUEUE;
            if command.operation = INSERT & bucket_valid & bucket_key != command.key then
              engine := IDLE;
              command.waiting := false;
            end;
            if command.operation = DELETE & !holds_key(command.key) then
              engine := IDLE;
              command.waiting := false;
            end;

          -- the write takes the fetch slot and changes the table
          elsif command.operation = INSERT then
            bucket_valid := true;
            bucket_key := command.key;
            table_result := command.result;
            pending.active := true;
            pending.travelling := true;
            pending.data := command.result;
            for t : sram_t do
              pending.queued[t] := false;
              pending.acked[t] := false;
            end;
            engine := ACK_WAIT;
          else
            bucket_valid := false;
            undefine bucket_key;
            undefine table_result;
            engine := IDLE;
            command.waiting := false;
          end;
        end;
      end;
    end;
    if !granted then
      clear_fetch(f);
    end;
    match := f;

    -- update engine
    if engine = IDLE & command.waiting & !pending.active & queue_count < QUEUE_DEPTH then
      undefine e;
      e.kind := READ_TOKEN;
      queue_push(e);
      engine := READ_WAIT;
    elsif engine = WRITE_QUEUE & queue_count < QUEUE_DEPTH then
      undefine e;
      e.kind := WRITE_TOKEN;
      queue_push(e);
      engine := WRITE_FETCH;
    elsif engine = ACK_WAIT & pending.acked[0] & pending.acked[1] then
      undefine pending;
      pending.active := false;
      engine := IDLE;
      command.waiting := false;
    end;

    -- lookup arrival
    if arrival < KEYS & queue_count < QUEUE_DEPTH then
      undefine e;
      e.kind := LOOKUP;
      e.key := arrival;
      queue_push(e);
    end;
  end;
end;

-- each sram serves its oldest request on its own clock, and its returns
-- reach the core through a clock crossing
ruleset s : sram_t do
  rule "core takes an sram return"
    sram_count[s] > 0 & sram_queue[s][0].done
  ==>
  var it : item_t;
  begin
    it := sram_queue[s][0];
    sram_pop(s);
    if it.kind = SR_WRITE & !it.failed then
      pending.acked[s] := true;
    end;
    if it.kind != SR_WRITE then
      answer();
    end;
  end;

  rule "sram serves a request"
    exists i : 0..SRAM_DEPTH-1 do i < sram_count[s] & !sram_queue[s][i].done end
  ==>
  var i : 0..SRAM_DEPTH-1;
  begin
    i := 0;
    while sram_queue[s][i].done do
      i := i + 1;
    end;
    if sram_queue[s][i].kind = SR_READ then
      if sram_word[s] != sram_queue[s][i].data then
        error "lookup reads another record than its fetch saw";
      end;
      cover "read served after its slot was rewritten"
        !bucket_valid | table_result != sram_queue[s][i].data;
      undefine sram_queue[s][i].data;
    elsif sram_queue[s][i].kind = SR_WRITE then
      sram_word[s] := sram_queue[s][i].data;
    end;
    sram_queue[s][i].done := true;
  end;

  -- a started access finishes, and the core learns of the reset before the
  -- request queue takes anything new
  rule "sram reset"
    sram_resets_left > 0 & !closed[s]
  ==>
  begin
    sram_resets_left := sram_resets_left - 1;
    closed[s] := RESET_HELD > 0;
    for i : 0..SRAM_DEPTH-1 do
      if i < sram_count[s] & !sram_queue[s][i].done then
        sram_queue[s][i].done := true;
        sram_queue[s][i].failed := true;
        cover "sram access aborted" sram_queue[s][i].kind = SR_READ;
        if sram_queue[s][i].kind = SR_WRITE then
          pending.queued[s] := false;
        end;
      end;
    end;
  end;
end;

ruleset s : sram_t do
  rule "sram reset ends"
    closed[s]
  ==>
  begin
    closed[s] := false;
  end;
end;

-- lookups dropped here are answered by the link's tag map
rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  empty_core();
  for s : sram_t do
    if pending.active & !pending.acked[s] then
      pending.queued[s] := false;
    end;
  end;
  if pending.active then
    pending.travelling := false;
  end;
  cover "core reset with a write pending" pending.active;
end;

-- checks
invariant "mirrors equal when no write is pending"
  !pending.active -> sram_word[0] = sram_word[1];

invariant "result word matches the table when no write is pending"
  (!pending.active & bucket_valid) ->
    forall s : sram_t do sram_word[s] = table_result end;

invariant "every granted lookup is answered"
  (!match.valid & !route.valid & sram_count[0] = 0 & sram_count[1] = 0) -> unanswered = 0;
