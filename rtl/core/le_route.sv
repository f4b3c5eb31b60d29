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

  input  logic                                   hold,
  output logic                                   allow,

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

  // grant credit
  // every cycle that may grant reserves one pair entry in each fifo until the room shows it,
  // and allow leaves a register because it enters the picker's grant loop
  logic [WINDOW-1:0]         reserved;
  logic                      reserve;
  logic                      reserve_next;
  logic [$clog2(WINDOW+1):0] pending;

  always_comb begin
    pending = ($clog2(WINDOW+1)+1)'(reserve);
    for (int i = 0; i < WINDOW; i++)
      pending += ($clog2(WINDOW+1)+1)'(reserved[i]);
  end

  assign reserve_next = sreq_room[0] > 6'(pending) && sreq_room[1] > 6'(pending);

  always_ff @(posedge clk)
    if (rst) begin
      reserve  <= 1'b0;
      allow    <= 1'b0;
      reserved <= '0;
    end else begin
      reserve  <= reserve_next;
      allow    <= reserve_next && !hold && !(probe_valid && !probe_ready);
      reserved <= {reserved[WINDOW-2:0], reserve};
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

  // a replayed write after a core reset takes a reserved cycle that the banks left empty, and
  // a probe takes a free place in a reserved cycle
  logic bank_write;
  logic idle_slot;

  assign bank_write   = gathered[0].write || gathered[1].write;
  assign idle_slot    = reserved[GATHER_LAG-1] && !bank_write && count == 3'd0;
  assign replay_take  = replay_asked && idle_slot;
  assign write        = bank_write || replay_take;
  assign write_slot   = gathered[0].write ? gathered[0].write_slot
                      : gathered[1].write ? gathered[1].write_slot : replay_slot;
  assign replay_ready = replay_take;

  assign probe_take  = probe_asked && reserved[GATHER_LAG-1] && count < (bank_write ? 3'd2 : 3'd4);
  assign probe_ready = probe_take;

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
  // the write takes item 0 of both srams, then items alternate starting with the sram that
  // had more room in the cycle before
  localparam int FROM_WRITE = 4;
  localparam int FROM_PROBE = 5;

  logic       first;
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
        if (i == 0) begin
          pick[FROM_WRITE]  = write;
          pick[rank]        = !bank_write && rank < count;
          pick[FROM_PROBE]  = !write && probe_take && rank == count;
        end else begin
          pick[rank]        = bank_write && rank < count;
          pick[rank + 3'd2] = !bank_write && rank + 3'd2 < count;
          pick[FROM_PROBE]  = probe_take && (write ? rank : rank + 3'd2) == count;
        end
      end

      always_ff @(posedge clk)
        source <= rst ? '0 : pick;

      always_comb begin
        request = '0;
        for (int k = 0; k < 4; k++)
          if (source[k])
            request |= lined[k];
        if (source[FROM_WRITE])
          request |= write_request;
        if (source[FROM_PROBE])
          request |= probe_request;
      end

      always_ff @(posedge clk) begin
        push_held[s][i] <= |source && !rst;
        sreq[s][i]      <= request;
      end
    end
  end

endmodule
