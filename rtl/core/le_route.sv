module le_route (
  input  logic                                   clk,
  input  logic                                   rst,

  input  le_core_pkg::bank_bus_t [15:0][1:0]     bank_bus,
  input  logic [35:0]                            write_word,
  output logic                                   token_done,

  input  logic                                   probe_valid,
  input  logic [14:0]                            probe_slot,
  output logic                                   probe_ready,

  input  logic                                   replay_valid,
  input  logic [14:0]                            replay_slot,
  output logic                                   replay_ready,

  input  logic [1:0]                             unacked,
  input  logic                                   write_ahead,
  output le_core_pkg::generation_t [1:0]         generation,

  output logic                                   failed_valid,
  output le_core_pkg::failed_t                   failed,
  input  logic                                   failed_pop,

  input  logic                                   hold,
  output logic                                   allow,
  output logic                                   single,

  input  logic [1:0]                             sram_open,
  output logic [1:0][1:0]                        sreq_push,
  output le_pkg::sram_req_t [1:0][1:0]           sreq,
  input  logic [1:0][5:0]                        sreq_room
);

  import le_pkg::*;
  import le_core_pkg::*;

  // push and room lags
  // items are gathered eight cycles after their grant and pushed two cycles later, and the
  // room lag counts one cycle more than the fifo needs, in case the room is registered
  localparam int GATHER_LAG = 8;
  localparam int PUSH_LAG   = GATHER_LAG + 2;
  localparam int ROOM_LAG   = 2;
  localparam int WINDOW     = PUSH_LAG + ROOM_LAG - 1;

  // gather the two fetched banks
  // each quarter of the die's banks is ORed into a register first, so only four buses per
  // fetch slot cross to the route (banks 0, 1, 4, 5 sit top left, 2, 3, 6, 7 top right)
  bank_bus_t [3:0][1:0] quarter;
  bank_bus_t [1:0]      bus_any;
  bank_bus_t [1:0]      gathered;

  always_ff @(posedge clk) begin
    bank_bus_t [3:0][1:0] any;
    any = '0;
    for (int b = 0; b < 16; b++)
      any[(b / 8) * 2 + (b % 4) / 2] |= bank_bus[b];
    quarter <= rst ? '0 : any;
  end

  always_comb begin
    bus_any = '0;
    for (int q = 0; q < 4; q++)
      bus_any |= quarter[q];
  end

  assign token_done = bus_any[0].token_done || bus_any[1].token_done;

  always_ff @(posedge clk)
    if (rst)
      gathered <= '0;
    else
      gathered <= bus_any;

  // sram state
  // an sram that is closed or owes the pending write takes no lookup, and while one does,
  // the picker grants one fetch a cycle and only the other sram's room counts
  logic [1:0] open_seen;
  logic [1:0] owes;
  logic [1:0] usable;
  logic [1:0] closing;

  always_ff @(posedge clk)
    open_seen <= sram_open;

  assign closing = open_seen & ~sram_open;
  assign usable  = open_seen & ~owes;

  // grant credit
  // every cycle that may grant reserves one pair entry in each usable fifo until the room
  // shows it, and allow leaves a register because it enters the picker's grant loop
  localparam int PENDING_W = $clog2(WINDOW+1) + 1;

  logic [1:0][WINDOW-1:0]    reserved;
  logic [1:0]                reserve;
  logic [1:0]                reserve_next;
  logic [1:0]                room_ok;
  logic                      grant_ok;
  logic [1:0][PENDING_W-1:0] pending;
  logic [1:0]                replay_own;
  logic                      failed_backlog;

  always_comb
    for (int s = 0; s < 2; s++) begin
      logic [WINDOW-1:0] window;
      window     = reserved[s];
      pending[s] = PENDING_W'(reserve[s]);
      for (int i = 0; i < WINDOW; i++)
        pending[s] += PENDING_W'(window[i]);
      room_ok[s] = sreq_room[s] > 6'(pending[s]);
    end

  assign grant_ok     = |usable && (room_ok | ~usable) == 2'b11;
  assign reserve_next = grant_ok ? usable : 2'b00;

  // single stays up for GATHER_LAG + 1 cycles after both srams are usable again, because a
  // write token granted before the reopen reaches the route unbooked and leaves the reopened
  // sram owing its write
  logic [$clog2(GATHER_LAG + 2)-1:0] settle;

  always_ff @(posedge clk)
    if (rst)
      settle <= '0;
    else if (usable != 2'b11)
      settle <= $bits(settle)'(GATHER_LAG + 1);
    else if (settle != '0)
      settle <= settle - 1'b1;

  // a write replayed to one sram books its own entry, as if granted GATHER_LAG cycles before
  always_ff @(posedge clk)
    if (rst) begin
      reserve  <= '0;
      allow    <= 1'b0;
      single   <= 1'b0;
      reserved <= '0;
    end else begin
      reserve <= reserve_next;
      allow   <= grant_ok && !hold && !(probe_valid && !probe_ready) && !failed_backlog;
      single  <= usable != 2'b11 || settle != '0;
      for (int s = 0; s < 2; s++) begin
        logic [WINDOW-1:0] window;
        window             = reserved[s];
        window             = {window[WINDOW-2:0], reserve[s]};
        window[GATHER_LAG] = window[GATHER_LAG] || replay_own[s];
        reserved[s]       <= window;
      end
    end

  // items of this cycle in order
  // item 1 of a bus comes only with item 0, so only the second bus's items move up
  lookup_item_t [3:0] lookup;
  logic [2:0]         count;
  logic               write;
  logic [14:0]        write_slot;

  assign lookup[0] = gathered[0].item[0].valid ? gathered[0].item[0] : gathered[1].item[0];
  assign lookup[1] = gathered[0].item[1].valid ? gathered[0].item[1]
                   : gathered[0].item[0].valid ? gathered[1].item[0] : gathered[1].item[1];
  assign lookup[2] = gathered[0].item[1].valid ? gathered[1].item[0] : gathered[1].item[1];
  assign lookup[3] = gathered[1].item[1];

  assign count = 3'(gathered[0].item[0].valid) + 3'(gathered[0].item[1].valid)
               + 3'(gathered[1].item[0].valid) + 3'(gathered[1].item[1].valid);

`ifndef SYNTHESIS
  always @(posedge clk)
    for (int f = 0; f < 2; f++)
      if (!rst && gathered[f].item[1].valid && !gathered[f].item[0].valid)
        $error("fetch slot %0d carries item 1 without item 0", f);
`endif

  // probes and replays
  // the update engine holds a probe or a replay until it is ready, so the route acts on it
  // from its second cycle and the placement below starts from flops alone
  logic probe_asked;
  logic replay_asked;
  logic probe_take;
  logic replay_take;

  always_ff @(posedge clk)
    if (rst) begin
      probe_asked  <= 1'b0;
      replay_asked <= 1'b0;
    end else begin
      probe_asked  <= probe_valid && !probe_take;
      replay_asked <= replay_valid && !replay_take;
    end

  // places of this cycle
  // a cycle's items go only to an sram that was booked at their grant and is still open,
  // and lookups only to one that does not owe the pending write
  logic [1:0] booked;
  logic [1:0] takes;
  logic       both;
  logic       bank_write;
  logic [1:0] write_to;
  logic [2:0] capacity;
  logic [3:0] excess;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign booked[s] = reserved[s][GATHER_LAG-1] && open_seen[s];
    assign takes[s]  = booked[s] && !owes[s];
  end

  assign both       = takes == 2'b11;
  assign bank_write = gathered[0].write || gathered[1].write;

  // a replayed write after a core reset takes a booked cycle that the banks left empty, and
  // a write that one sram missed goes to it alone once the bank write has passed
  assign replay_take  = replay_asked && !bank_write && count == 3'd0 && |booked;
  assign write        = bank_write || replay_take;
  assign write_to     = write ? booked : replay_own;
  assign write_slot   = gathered[0].write ? gathered[0].write_slot
                      : gathered[1].write ? gathered[1].write_slot : replay_slot;
  assign replay_ready = replay_take;

  always_comb
    for (int s = 0; s < 2; s++)
      replay_own[s] = owes[s] && unacked[s] && open_seen[s] && room_ok[s] && !write_ahead
                   && !bank_write && !replay_asked;

  assign capacity = both ? (bank_write ? 3'd2 : 3'd4)
                  : |takes ? (bank_write ? 3'd1 : 3'd2) : 3'd0;

  always_comb
    for (int k = 0; k < 4; k++)
      excess[k] = 3'(k) < count && 3'(k) >= capacity;

  assign probe_take  = probe_asked && |takes && count < capacity;
  assign probe_ready = probe_take;

  // owed writes
  // the replay is decided when the close is seen, before anything new is placed, and a
  // write placed before it belongs to the older generation
  always_ff @(posedge clk)
    if (rst) begin
      owes       <= '0;
      generation <= '0;
    end else
      for (int s = 0; s < 2; s++) begin
        if (closing[s]) begin
          owes[s]       <= unacked[s];
          generation[s] <= generation[s] + 1'b1;
        end else
          owes[s] <= unacked[s] && (owes[s] || write) && !write_to[s];
      end

  function automatic sram_req_t lookup_request(input lookup_item_t item);
    sram_req_t request;
    request       = '0;
    request.kind  = (item.status == ST_HIT) ? SR_READ : SR_PASS;
    request.slot  = item.slot;
    request.tag   = item.tag;
    request.epoch = item.epoch;
    if (item.valid && item.status != ST_HIT)
      request.data = {6'd0, item.status, 28'd0};
    return request;
  endfunction

  function automatic sram_req_t update_request(input logic [1:0] kind, input logic [14:0] slot,
                                               input logic [35:0] data);
    sram_req_t request;
    request      = '0;
    request.kind = kind;
    request.slot = slot;
    request.data = data;
    return request;
  endfunction

  // sram placement
  // the write takes item 0 of every sram it goes to, then items alternate starting with the
  // sram that had more room in the cycle before; with one sram taking lookups, it takes the
  // first two and the rest are answered at once
  localparam int FROM_WRITE = 4;
  localparam int FROM_PROBE = 5;

  logic       first;
  generation_t [1:0]            write_generation;
  logic [5:0]                   picked [2][2];
  sram_req_t  [3:0] lined;
  sram_req_t  write_request;
  sram_req_t  probe_request;

  always_ff @(posedge clk)
    first <= sreq_room[1] > sreq_room[0];

  // placed items
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      lined[k] <= lookup_request(lookup[k]);
    write_request <= update_request(SR_WRITE, write_slot, write_word);
    probe_request <= update_request(SR_PROBE, probe_slot, 36'd0);
  end

  // a push registered before the reset is withdrawn in its first cycle
  logic [1:0][1:0] push_held;

  assign sreq_push = rst ? '0 : push_held;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    for (genvar i = 0; i < 2; i++) begin : g_item
      logic [2:0]  rank;
      logic [5:0]  pick;
      logic [5:0]  source;
      sram_req_t   request;

      assign rank = 3'(s ^ int'(first));

      // item 0 holds the write or the sram's first item, item 1 its next one
      always_comb begin
        pick = '0;
        if (both) begin
          if (i == 0) begin
            pick[FROM_WRITE]  = write;
            pick[rank]        = !bank_write && rank < count;
            pick[FROM_PROBE]  = !write && probe_take && rank == count;
          end else begin
            pick[rank]        = bank_write && rank < count;
            pick[rank + 3'd2] = !bank_write && rank + 3'd2 < count;
            pick[FROM_PROBE]  = probe_take && (write ? rank : rank + 3'd2) == count;
          end
        end else if (takes[s]) begin
          if (i == 0) begin
            pick[FROM_WRITE]  = write;
            pick[0]           = !bank_write && count != 3'd0;
            pick[FROM_PROBE]  = !write && probe_take && count == 3'd0;
          end else begin
            pick[0]           = bank_write && count != 3'd0;
            pick[1]           = !bank_write && count > 3'd1;
            pick[FROM_PROBE]  = probe_take && count == (write ? 3'd0 : 3'd1);
          end
        end else if (i == 0) begin
          pick[FROM_WRITE]    = write_to[s];
        end
      end

      assign picked[s][i] = pick;

      always_ff @(posedge clk) begin
        source <= rst ? '0 : pick;
        if (i == 0)
          write_generation[s] <= generation[s];
      end

      always_comb begin
        request = '0;
        for (int k = 0; k < 4; k++)
          if (source[k])
            request |= lined[k];
        if (source[FROM_WRITE]) begin
          request     |= write_request;
          request.tag |= 10'(write_generation[s]);
        end
        if (source[FROM_PROBE])
          request |= probe_request;
      end

      always_ff @(posedge clk) begin
        push_held[s][i] <= |source && !rst;
        sreq[s][i]      <= request;
      end
    end
  end

  // lookups answered at the route
  // Items granted before the close was seen can outnumber the places left, at most two a
  // cycle with one sram taking lookups and four with none, for about GATHER_LAG + 1 cycles.
  // Each position keeps its own queue, since the order of replies is free. Grants stop while
  // a queue holds FAILED_HOLD or more, so a picker that ignores single cannot overflow one:
  // at most GATHER_LAG + 3 more lookups reach a queue after it passes that mark.
  localparam int FAILED_LOG2 = 4;
  localparam int FAILED_HOLD = 4;

  logic [3:0]          failed_push;
  failed_t [3:0]       failed_item;
  logic [3:0]          failed_any;
  failed_t [3:0]       failed_head;
  logic [3:0]          failed_take;
  logic [3:0]          failed_many;

  always_ff @(posedge clk)
    failed_backlog <= !rst && |failed_many;

  if (FAILED_HOLD + GATHER_LAG + 3 > 1 << FAILED_LOG2) begin : g_failed_depth
    $error("answer queues of %0d entries are too shallow for GATHER_LAG %0d", 1 << FAILED_LOG2, GATHER_LAG);
  end

  always_ff @(posedge clk) begin
    failed_push <= rst ? '0 : excess;
    for (int k = 0; k < 4; k++)
      failed_item[k] <= {lookup[k].tag, lookup[k].epoch};
  end

  for (genvar k = 0; k < 4; k++) begin : g_failed
    failed_t              store [1 << FAILED_LOG2];
    logic [FAILED_LOG2:0] head_index;
    logic [FAILED_LOG2:0] tail_index;

    always_ff @(posedge clk)
      if (failed_push[k])
        store[tail_index[FAILED_LOG2-1:0]] <= failed_item[k];

    always_ff @(posedge clk)
      if (rst) begin
        head_index <= '0;
        tail_index <= '0;
      end else begin
        head_index <= head_index + (FAILED_LOG2+1)'(failed_take[k]);
        tail_index <= tail_index + (FAILED_LOG2+1)'(failed_push[k]);
      end

    assign failed_any[k]  = head_index != tail_index;
    assign failed_many[k] = tail_index - head_index >= (FAILED_LOG2+1)'(FAILED_HOLD);
    assign failed_head[k] = store[head_index[FAILED_LOG2-1:0]];

`ifndef SYNTHESIS
    always @(posedge clk)
      if (!rst && failed_push[k] && tail_index - head_index == (FAILED_LOG2+1)'(1 << FAILED_LOG2))
        $error("failed lookup queue %0d overflows", k);
`endif
  end

  // the merge sees the next answer in a register, so its take does not wait for the queue
  // reads and the choice between the four queues
  logic    failed_load;
  failed_t failed_next;

  assign failed_load = !failed_valid || failed_pop;

  always_comb begin
    failed_take = '0;
    failed_next = failed_head[3];
    for (int k = 3; k >= 0; k--)
      if (failed_any[k])
        failed_next = failed_head[k];
    for (int k = 0; k < 4; k++)
      if (failed_any[k] && (failed_any & 4'((1 << k) - 1)) == '0)
        failed_take[k] = failed_load;
  end

  always_ff @(posedge clk) begin
    if (rst)
      failed_valid <= 1'b0;
    else if (failed_load)
      failed_valid <= |failed_any;
    if (failed_load)
      failed <= failed_next;
  end

`ifndef SYNTHESIS
  // every gathered lookup is placed exactly once or answered, no sram that is closed or owes
  // the write gets a lookup, and a cycle granted under single carries at most two items
  logic [GATHER_LAG-1:0] single_age;
  logic                  cap_unchecked;

  initial cap_unchecked = $test$plusargs("cap_unchecked");

  always_ff @(posedge clk)
    single_age <= rst ? '0 : {single_age[GATHER_LAG-2:0], single};

  always @(posedge clk)
    if (!rst) begin
      for (int k = 0; k < 4; k++) begin
        int places;
        places = 0;
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < 2; i++)
            places += int'(picked[s][i][k]);
        if (3'(k) < count && places + int'(excess[k]) != 1)
          $error("lookup %0d of this cycle placed %0d times and failed %0d times", k, places,
                 int'(excess[k]));
        for (int s = 0; s < 2; s++)
          if ((picked[s][0][k] || picked[s][1][k]) && !(open_seen[s] && !owes[s]))
            $error("lookup placed in sram %0d, which is closed or owes a write", s);
      end
      for (int s = 0; s < 2; s++)
        if ((picked[s][0][FROM_PROBE] || picked[s][1][FROM_PROBE])
            && !(open_seen[s] && !owes[s]))
          $error("probe placed in sram %0d, which is closed or owes a write", s);
      if (single_age[GATHER_LAG-1] && !cap_unchecked && int'(count) + int'(bank_write) > 2)
        $error("%0d items granted in one cycle under single", int'(count) + int'(bank_write));
      if (bank_write && count > 3'd2)
        $error("a write arrives with %0d lookups", count);
    end
`endif

endmodule
