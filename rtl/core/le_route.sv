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
  // the room lag counts one cycle more than the fifo needs, in case the room is registered
  localparam int PUSH_LAG = 8;
  localparam int ROOM_LAG = 2;
  localparam int WINDOW   = PUSH_LAG + ROOM_LAG - 1;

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
  lookup_item_t  offered [4];
  logic [3:0]    offered_valid;
  lookup_item_t  lookup [4];
  logic [2:0]    count;
  logic          write;
  logic [14:0]   write_slot;

  assign offered[0] = gathered[0].item[0];
  assign offered[1] = gathered[0].item[1];
  assign offered[2] = gathered[1].item[0];
  assign offered[3] = gathered[1].item[1];
  assign offered_valid = {gathered[1].item[1].valid, gathered[1].item[0].valid,
                          gathered[0].item[1].valid, gathered[0].item[0].valid};

  always_comb begin
    count = '0;
    for (int p = 0; p < 4; p++)
      lookup[p] = '0;
    for (int i = 0; i < 4; i++)
      if (offered_valid[i]) begin
        lookup[count[1:0]] = offered[i];
        count += 3'd1;
      end
  end

  // a replayed write after a core reset takes a reserved cycle that the banks left empty
  logic bank_write;
  logic idle_slot;

  assign bank_write   = gathered[0].write || gathered[1].write;
  assign idle_slot    = reserved[PUSH_LAG-2] && !bank_write && count == 3'd0;
  assign write        = bank_write || (replay_valid && idle_slot);
  assign write_slot   = gathered[0].write ? gathered[0].write_slot
                      : gathered[1].write ? gathered[1].write_slot : replay_slot;
  assign replay_ready = replay_valid && idle_slot;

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

  // sram placement
  // the write takes item 0 of both srams, then items alternate starting with the sram with more room
  logic  first;
  logic  probe_take;

  assign first       = sreq_room[1] > sreq_room[0];
  assign probe_take  = probe_valid && reserved[PUSH_LAG-2] && count < (write ? 3'd2 : 3'd4);
  assign probe_ready = probe_take;

  // a push registered before the reset is withdrawn in its first cycle
  logic [1:0][1:0] push_held;

  assign sreq_push = rst ? '0 : push_held;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    for (genvar i = 0; i < 2; i++) begin : g_item
      logic [2:0]  position;
      logic        push;
      sram_req_t   request;

      assign position = 3'(s ^ int'(first)) + ((!write && i == 1) ? 3'd2 : 3'd0);

      always_comb begin
        push    = 1'b0;
        request = '0;
        if (write && i == 0) begin
          push         = 1'b1;
          request.kind = SR_WRITE;
          request.slot = write_slot;
          request.data = write_word;
        end else if (position < count) begin
          push    = 1'b1;
          request = lookup_request(lookup[position[1:0]]);
        end else if (position == count && probe_take) begin
          push         = 1'b1;
          request.kind = SR_PROBE;
          request.slot = probe_slot;
        end
      end

      always_ff @(posedge clk) begin
        push_held[s][i] <= push && !rst;
        sreq[s][i]      <= request;
      end
    end
  end

endmodule
