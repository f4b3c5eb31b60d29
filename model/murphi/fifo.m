const
  DEPTH  : 2;
  SETTLE : 3;
  -- reader edges after a write reset at which a word from before it may still be read
  GRACE  : 4;
  -- fair rounds within which the exchange ends once both resets stay low, 0 for no bound
  ROUNDS : 0;
  -- 1 lets a flag pass both synchronizer stages at the first edge after it changes
  EARLY  : 1;

type
  side_t    : enum { WRITE, READ };
  flag_t    : enum { REQUEST, ANSWER };
  pointer_t : 0..2*DEPTH-1;
  slot_t    : 0..DEPTH-1;
  kind_t    : enum { EMPTY, CURRENT, STALE };
  -- a flag change at the first edge after it: taken by the first stage, missed
  -- by a first stage that resolved to the old value, or passed through both
  timing_t  : 0..1+EARLY;

  -- a copy is current while it holds a value the source took since its last
  -- clear; a torn sample never is
  copy_t : record
    value   : pointer_t;
    current : boolean;
  end;

  -- ghost age of a stale word in reader edges, GRACE once it may not be read
  word_t : record
    kind  : kind_t;
    edges : 0..GRACE;
  end;

  side_state_t : record
    reset    : boolean;
    request  : boolean;
    answer   : boolean;
    pending  : boolean;
    answered : boolean;
    -- edges until the settle shift register is empty
    settle   : 0..SETTLE;
    blocked  : boolean;
    pointer  : pointer_t;

    -- the other side's flags, through two stages; late marks a first stage
    -- that resolved to the old value and must take the new one next
    flag_sync : array [flag_t] of boolean;
    flag_seen : array [flag_t] of boolean;
    flag_late : array [flag_t] of boolean;

    -- the other side's pointer, through two stages, with its value at this
    -- side's last edge and whether it was cleared since (ghost)
    pointer_sync   : copy_t;
    pointer_seen   : copy_t;
    pointer_last   : pointer_t;
    pointer_jumped : boolean;
  end;

var
  side      : array [side_t] of side_state_t;

  -- write side's registered limit and room flag, read side's valid flag
  limit     : copy_t;
  room_none : boolean;
  filled    : boolean;

  word      : array [slot_t] of word_t;

  -- both resets low for good, and the fair rounds since (ghost)
  quiet     : boolean;
  rounds    : 0..ROUNDS;
  ticked    : array [side_t] of boolean;

function other(x : side_t) : side_t;
begin
  if x = WRITE then
    return READ;
  end;
  return WRITE;
end;

function advance(p : pointer_t) : pointer_t;
begin
  return (p + 1) % (2 * DEPTH);
end;

procedure set_copy(var c : copy_t; value : pointer_t; current : boolean);
begin
  c.value := value;
  c.current := current;
end;

procedure set_word(s : slot_t; kind : kind_t; edges : 0..GRACE);
begin
  word[s].kind := kind;
  word[s].edges := edges;
end;

-- the other side's copies hold values from before the clear, and its next
-- sample may be any mix of old and new bits
procedure pointer_jumps(y : side_t);
begin
  set_copy(side[y].pointer_sync, 0, false);
  set_copy(side[y].pointer_seen, 0, false);
  side[y].pointer_last := 0;
  side[y].pointer_jumped := true;
  if y = WRITE then
    set_copy(limit, 0, false);
  end;
end;

procedure edge(x : side_t; reset_next : boolean; move : boolean;
               request_timing : timing_t; answer_timing : timing_t; late_pointer : boolean);
var y : side_t;
    s : side_state_t;
    request_seen, answer_seen, blocked_next, clearing, in_reset, take : boolean;
    source : boolean;
    timing : timing_t;
    here : slot_t;
    next_pointer : pointer_t;
begin
  y := other(x);
  s := side[x];
  request_seen := s.flag_seen[REQUEST];
  answer_seen := s.flag_seen[ANSWER];
  blocked_next := s.reset | s.pending | s.request | s.answer | request_seen | answer_seen |
                  s.settle != 0;
  clearing := request_seen | (s.request & answer_seen);
  in_reset := s.reset | s.blocked;
  here := s.pointer % DEPTH;

  -- write side
  if x = WRITE then
    if !in_reset & !limit.current then
      error "write side took a read pointer from before its clear";
    end;
    take := move & !in_reset & !room_none;
    if in_reset then
      room_none := true;
    elsif take then
      room_none := (limit.value + 3 * DEPTH - s.pointer - 1) % (2 * DEPTH) = 0;
    else
      room_none := (limit.value + 3 * DEPTH - s.pointer) % (2 * DEPTH) = 0;
    end;
    cover "write refused for lack of room" move & !in_reset & room_none;

    if take then
      if word[here].kind = CURRENT then
        error "write over an unread word";
      end;
      set_word(here, CURRENT, 0);
    end;

    if s.reset then
      for i : slot_t do
        if word[i].kind = CURRENT then
          set_word(i, STALE, 0);
        end;
      end;
    end;

    -- the clear empties the queue, so every unread word is lost with it, among
    -- them one written at this very edge
    if clearing then
      cover "write at the edge of a clear" take;
      for i : slot_t do
        if word[i].kind = CURRENT then
          set_word(i, STALE, GRACE);
        end;
      end;
    end;
  end;

  -- read side
  if x = READ then
    take := move & filled & !s.reset;
    if take then
      if word[here].kind = EMPTY then
        error "read of an empty slot";
      elsif word[here].kind = STALE & word[here].edges = GRACE then
        error "word from before a reset read after the exchange";
      end;
      cover "word from before a write reset read in its grace" word[here].kind = STALE;
      cover "read at the edge of a clear" clearing;
      set_word(here, EMPTY, 0);
    end;

    for i : slot_t do
      if word[i].kind = STALE & word[i].edges < GRACE then
        word[i].edges := word[i].edges + 1;
      end;
      if s.reset & word[i].kind != EMPTY then
        set_word(i, STALE, GRACE);
      end;
    end;

    if clearing then
      next_pointer := 0;
    elsif take then
      next_pointer := advance(s.pointer);
    else
      next_pointer := s.pointer;
    end;
    filled := false;
    if !blocked_next then
      if !s.pointer_seen.current then
        error "read side took a write pointer from before its clear";
      end;
      filled := s.pointer_seen.value != next_pointer;
    end;
  end;

  -- pointer
  if clearing then
    if s.pointer != 0 then
      if !(side[y].blocked | side[y].reset) then
        error "pointer cleared while the other side was open";
      end;
      cover "write pointer cleared from a non-zero value" x = WRITE;
      cover "read pointer cleared from a non-zero value" x = READ;
      pointer_jumps(y);
    end;
    side[x].pointer := 0;
  elsif take then
    side[x].pointer := advance(s.pointer);
  end;

  -- exchange
  cover "request waits for the old answer to fall" s.reset & !s.request & answer_seen;
  cover "reset held after the answer" s.reset & s.request & s.answered;
  cover "both sides request at once" s.request & side[y].request;
  side[x].pending := !s.request & (s.reset | s.pending) & answer_seen;
  if s.request then
    side[x].request := s.reset | !s.answered;
  else
    side[x].request := (s.reset | s.pending) & !answer_seen;
  end;
  side[x].answered := s.request & (s.answered | answer_seen);
  side[x].answer := request_seen;
  if request_seen | answer_seen then
    side[x].settle := SETTLE;
  elsif s.settle > 0 then
    side[x].settle := s.settle - 1;
  end;
  side[x].blocked := blocked_next;
  side[x].reset := reset_next;

  -- flag synchronizers
  for f : flag_t do
    if f = REQUEST then
      source := side[y].request;
      timing := request_timing;
    else
      source := side[y].answer;
      timing := answer_timing;
    end;
    side[x].flag_seen[f] := s.flag_sync[f];
    if source != s.flag_sync[f] & !s.flag_late[f] & timing = 1 then
      side[x].flag_late[f] := true;
    elsif source != s.flag_sync[f] & s.flag_sync[f] = s.flag_seen[f] & timing = 2 then
      side[x].flag_seen[f] := source;
      side[x].flag_sync[f] := source;
      side[x].flag_late[f] := false;
    else
      side[x].flag_sync[f] := source;
      side[x].flag_late[f] := false;
    end;
  end;

  -- pointer synchronizer
  if x = WRITE then
    limit := s.pointer_seen;
  end;
  side[x].pointer_seen := s.pointer_sync;
  if s.pointer_jumped then
    cover "torn pointer sample" true;
    set_copy(side[x].pointer_sync, 0, false);
  elsif side[y].pointer != s.pointer_last & late_pointer then
    set_copy(side[x].pointer_sync, s.pointer_last, true);
  else
    set_copy(side[x].pointer_sync, side[y].pointer, true);
  end;
  side[x].pointer_last := side[y].pointer;
  side[x].pointer_jumped := false;

  -- fair rounds
  if quiet then
    ticked[x] := true;
    if ticked[WRITE] & ticked[READ] then
      ticked[WRITE] := false;
      ticked[READ] := false;
      if rounds < ROUNDS then
        rounds := rounds + 1;
      end;
    end;
  end;
end;

-- a choice of timing that changes nothing is left out, so that each edge
-- fires once per distinct outcome
function flag_timing(x : side_t; f : flag_t; timing : timing_t) : boolean;
var source : boolean;
begin
  if f = REQUEST then
    source := side[other(x)].request;
  else
    source := side[other(x)].answer;
  end;
  return timing = 0 |
         (timing = 1 & source != side[x].flag_sync[f] & !side[x].flag_late[f]) |
         (timing = 2 & source != side[x].flag_sync[f] &
          side[x].flag_sync[f] = side[x].flag_seen[f]);
end;

function pointer_timing(x : side_t; late : boolean) : boolean;
begin
  return !late | (!side[x].pointer_jumped & side[other(x)].pointer != side[x].pointer_last);
end;

startstate
begin
  for x : side_t do
    side[x].reset := true;
    side[x].request := false;
    side[x].answer := false;
    side[x].pending := false;
    side[x].answered := false;
    side[x].settle := 0;
    side[x].blocked := false;
    side[x].pointer := 0;
    for f : flag_t do
      side[x].flag_sync[f] := false;
      side[x].flag_seen[f] := false;
      side[x].flag_late[f] := false;
    end;
    set_copy(side[x].pointer_sync, 0, true);
    set_copy(side[x].pointer_seen, 0, true);
    side[x].pointer_last := 0;
    side[x].pointer_jumped := false;
    ticked[x] := false;
  end;
  set_copy(limit, 0, true);
  room_none := true;
  filled := false;
  for i : slot_t do
    set_word(i, EMPTY, 0);
  end;
  quiet := false;
  rounds := 0;
end;

-- one clock edge of either side, with the reset level it leaves, the write or
-- read it asks for, and how each synchronizer takes a change
ruleset x : side_t; reset_next : boolean; move : boolean;
        request_timing : timing_t; answer_timing : timing_t; late_pointer : boolean do
  rule "clock edge"
    !(quiet & reset_next) &
    flag_timing(x, REQUEST, request_timing) & flag_timing(x, ANSWER, answer_timing) &
    pointer_timing(x, late_pointer)
  ==>
  begin
    edge(x, reset_next, move, request_timing, answer_timing, late_pointer);
  end;
end;

rule "resets stay low from here"
  ROUNDS > 0 & !quiet & !side[WRITE].reset & !side[READ].reset
==>
begin
  quiet := true;
  rounds := 0;
  ticked[WRITE] := false;
  ticked[READ] := false;
end;

-- checks
invariant "both sides open within the bound once resets stay low"
  (quiet & rounds = ROUNDS) -> (!side[WRITE].blocked & !side[READ].blocked);

liveness "both sides open again"
  !side[WRITE].blocked & !side[READ].blocked & !side[WRITE].reset & !side[READ].reset;
