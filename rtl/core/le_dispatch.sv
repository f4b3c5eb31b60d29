module le_dispatch
  import le_pkg::*;
#(
  parameter int KEY_W = 60
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [1:0]                  enq_valid,
  input  logic [1:0][3:0]             enq_bank,
  input  logic [1:0][15:0]            enq_hit,
  input  qmeta_t [1:0]                enq_meta,
  input  logic [1:0][KEY_W-1:0]       enq_key,
  output logic                        enq_ready,

  input  logic                        tok_valid,
  input  logic [3:0]                  tok_bank,
  input  logic [15:0]                 tok_hit,
  input  qmeta_t                      tok_meta,
  output logic                        tok_ready,

  input  logic                        allow,
  input  logic                        single,
  output logic [15:0]                 fetch,
  output logic [15:0]                 fetch_pair,
  output qmeta_t [15:0]               fetch_meta0,
  output qmeta_t [15:0]               fetch_meta1,
  output logic [15:0][KEY_W-1:0]      fetch_key0,
  output logic [15:0][KEY_W-1:0]      fetch_key1,
  output logic                        stall
);

  // stamps advance once per write cycle: a queued entry is granted within 256 cycles with
  // allow high, in which at most 1,024 entries leave, so it sees at most 1,536 write cycles
  // and 12 bits order any two queued stamps
  localparam int STAMP_W = 12;

  // input stage
  // a token is taken only with enq_ready low, into lane 0. Entries spend a cycle in the stage
  // and are written into the head stores in the next, because each head store registers them
  // again beside itself. The entry stores take them a cycle later still, through the quarter
  // registers.
  logic [15:0][1:0]       arrival, stage;
  qmeta_t [1:0]           arrival_meta, stage_meta;
  logic [15:0]            stage_first;
  logic [1:0][KEY_W-1:0]  stage_key;
  logic                   stage_pair, stage_any;
  logic                   token_taken;

  assign token_taken     = tok_valid && tok_ready;
  assign arrival_meta[0] = tok_ready ? tok_meta : enq_meta[0];
  assign arrival_meta[1] = enq_meta[1];

  // the lanes and the token register send their banks decoded as well (enq_hit, tok_hit),
  // so that every arrival and room test starts from a register bit of its own queue
  for (genvar b = 0; b < 16; b++) begin : target
    assign arrival[b][0] = (enq_ready && enq_hit[0][b]) || (tok_ready && tok_hit[b]);
    assign arrival[b][1] = enq_ready && enq_hit[1][b];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      for (int l = 0; l < 2; l++)
        if (enq_hit[l] != (enq_valid[l] ? 16'(1) << enq_bank[l] : 16'(0)))
          $error("lane %0d sends bank hits %h for bank %0d, valid %0b", l, enq_hit[l],
                 enq_bank[l], enq_valid[l]);
      if (tok_hit != (tok_valid ? 16'(1) << tok_bank : 16'(0)))
        $error("token sends bank hits %h for bank %0d, valid %0b", tok_hit, tok_bank, tok_valid);
    end
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      stage     <= '0;
      stage_any <= 1'b0;
    end else begin
      stage     <= arrival;
      stage_any <= (enq_ready && |enq_valid) || token_taken;
    end
    stage_meta <= arrival_meta;
    stage_key  <= enq_key;
    stage_pair <= arrival_meta[0].kind == Q_LOOKUP && arrival_meta[1].kind == Q_LOOKUP
                  && arrival_meta[0].bucket == arrival_meta[1].bucket;
  end

  // queue tails
  // each queue's last accepted entry is kept here, and the first arrival is compared with
  // it, so that the head blocks take only flags from the stage
  logic [15:0]      tail_lookup;
  logic [15:0][8:0] tail_bucket;

  for (genvar b = 0; b < 16; b++) begin : tail
    logic [1:0] follows;

    for (genvar l = 0; l < 2; l++) begin : lane
      assign follows[l] = tail_lookup[b] && arrival_meta[l].kind == Q_LOOKUP
                          && arrival_meta[l].bucket == tail_bucket[b];
    end

    always_ff @(posedge clk) begin
      if (rst)
        tail_lookup[b] <= 1'b0;
      else if (|arrival[b])
        tail_lookup[b] <= arrival_meta[arrival[b][1]].kind == Q_LOOKUP;
      if (|arrival[b])
        tail_bucket[b] <= arrival_meta[arrival[b][1]].bucket;
      stage_first[b] <= arrival[b][0] ? follows[0] : follows[1];
    end
  end

  // grant block
  // the head stores, the age matrix and the grant logic sit together, so the whole grant
  // loop stays inside the block, and the block sends each entry store its pops as a
  // registered command
  logic [15:0] pop_command, pop_pair;

  le_dispatch_grant #(
    .STAMP_W (STAMP_W)
  ) grant (
    .clk         (clk),
    .rst         (rst),
    .stage       (stage),
    .stage_first (stage_first),
    .stage_pair  (stage_pair),
    .stage_any   (stage_any),
    .allow       (allow),
    .single      (single),
    .pop_command (pop_command),
    .pop_pair    (pop_pair)
  );

  // quarter registers
  // the stage reaches the entry stores through one register per quarter of the die (banks
  // 0, 1, 4, 5 top left, 2, 3, 6, 7 top right, 8, 9, 12, 13 bottom left), so no wire from
  // the stage spans more than half the die. The four copies are kept, because synthesis
  // would merge them.
  logic [15:0][1:0]           quarter_stage;
  qmeta_t [3:0][1:0]          quarter_meta;
  logic [3:0][1:0][KEY_W-1:0] quarter_key;

  always_ff @(posedge clk)
    if (rst)
      quarter_stage <= '0;
    else
      quarter_stage <= stage;

  for (genvar q = 0; q < 4; q++) begin : quarter
    (* keep *)
    always_ff @(posedge clk) begin
      quarter_meta[q] <= stage_meta;
      quarter_key[q]  <= stage_key;
    end
  end

  // entry stores
  for (genvar b = 0; b < 16; b++) begin : bank
    localparam int Q = (b / 8) * 2 + (b % 4) / 2;

    le_bank_queue #(
      .KEY_W (KEY_W)
    ) queue (
      .clk         (clk),
      .rst         (rst),
      .stage       (quarter_stage[b]),
      .stage_meta  (quarter_meta[Q]),
      .stage_key   (quarter_key[Q]),
      .pop_command (pop_command[b]),
      .pop_pair    (pop_pair[b]),
      .fetch       (fetch[b]),
      .fetch_pair  (fetch_pair[b]),
      .fetch_meta0 (fetch_meta0[b]),
      .fetch_meta1 (fetch_meta1[b]),
      .fetch_key0  (fetch_key0[b]),
      .fetch_key1  (fetch_key1[b])
    );
  end

  // admission
  // each queue's load is counted here from the lanes and the pop commands, so that no queue
  // state is gathered across the die. The pop commands are registered again here before
  // they are counted, because the head stores lie across the grant block from this logic.
  // The count therefore exceeds the load by the pops of the last two cycles, and the room
  // tests take off only the older of them, so a queue popped in this cycle is judged up to
  // two entries fuller than it is. The entry stores follow the head stores a cycle later in
  // both writes and pops, so the head stores' room is theirs as well. Only lane entries can
  // arrive while enq_ready is high, and only a token while it is low.
  localparam int LOAD_W = 20;

  // thermometer moved up by the arrivals and down by the pops
  function automatic logic [LOAD_W:1] moved(input logic [LOAD_W:1] at_least,
                                            input logic [1:0] up, input logic [1:0] down);
    logic [LOAD_W+2:-1] wide;
    wide = {2'b00, at_least, 2'b11};
    case (int'(down) - int'(up))
      -2:      return wide[LOAD_W-2:-1];
      -1:      return wide[LOAD_W-1:0];
      1:       return wide[LOAD_W+1:2];
      2:       return wide[LOAD_W+2:3];
      default: return at_least;
    endcase
  endfunction

  logic [15:0] pop_seen, pair_seen;

  always_ff @(posedge clk)
    if (rst) begin
      pop_seen  <= '0;
      pair_seen <= '0;
    end else begin
      pop_seen  <= pop_command;
      pair_seen <= pop_pair;
    end

  logic [15:0][LOAD_W:1] load;
  logic [15:0]       lane_room, token_room, lane_one, still_one;
  logic              token_waiting;

  for (genvar b = 0; b < 16; b++) begin : room
    logic [1:0] lanes;
    logic       token;
    logic [1:0] arriving, popped;
    logic [2:0] two_after, one_after;

    assign lanes  = {enq_hit[1][b], enq_hit[0][b]};
    assign token  = tok_hit[b];
    assign popped = pop_seen[b] ? 2'd1 + 2'(pair_seen[b]) : 2'd0;

    // room for two and for one after k arrivals
    for (genvar k = 0; k < 3; k++) begin : after
      assign two_after[k] = pair_seen[b] ? !load[b][17-k] : pop_seen[b] ? !load[b][16-k] : !load[b][15-k];
      assign one_after[k] = pair_seen[b] ? !load[b][18-k] : pop_seen[b] ? !load[b][17-k] : !load[b][16-k];
    end

    assign lane_room[b]  = &lanes ? two_after[2] : |lanes ? two_after[1] : two_after[0];
    assign token_room[b] = token ? two_after[1] : two_after[0];
    assign lane_one[b]   = &lanes ? one_after[2] : |lanes ? one_after[1] : one_after[0];
    assign still_one[b]  = one_after[0];

    assign arriving = enq_ready ? 2'(lanes[0]) + 2'(lanes[1]) : 2'(tok_ready && token);

    always_ff @(posedge clk)
      if (rst)
        load[b] <= '0;
      else
        load[b] <= moved(load[b], arriving, popped);

`ifndef SYNTHESIS
    // count against the entries held, written or staged, plus the pops of the last two cycles
    int held, commanded;

    assign held = $countones(grant.bank[b].head.level) + $countones(grant.bank[b].head.write)
                  + $countones(stage[b]);
    assign commanded = pop_command[b] ? 1 + int'(pop_pair[b]) : 0;

    always_ff @(posedge clk)
      if (!rst && $countones(load[b]) != held + commanded + int'(popped))
        $error("admission counts %0d in queue %0d, which holds %0d and popped %0d and %0d",
               $countones(load[b]), b, held, commanded, popped);
`endif
  end

  assign token_waiting = tok_valid && !tok_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_ready <= 1'b0;
      tok_ready <= 1'b0;
    end else begin
      enq_ready <= !token_waiting && (enq_ready ? &lane_room : &token_room);
      tok_ready <= !tok_ready && |(tok_hit & (enq_ready ? lane_one : still_one));
    end
  end

  assign stall = !enq_ready;

`ifndef SYNTHESIS
  // head and entry stores
  // an entry store follows its head store a cycle later in writes and pops, so its count and
  // pointers equal those of the head store in the previous cycle, and are zero after a reset
  int         head_count [16];
  logic [3:0] head_read_ptr [16];
  logic [3:0] head_write_ptr [16];
  int         entry_count [16];
  logic [3:0] entry_read_ptr [16];
  logic [3:0] entry_write_ptr [16];
  // cycles from the RAM write to the pop command's read, for testbenches
  /* verilator lint_off UNUSEDSIGNAL */
  int         entry_margin [16];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < 16; b++) begin : store
    int         count_before;
    logic [3:0] read_before, write_before;

    assign head_count[b]      = $countones(grant.bank[b].head.level);
    assign head_read_ptr[b]   = grant.bank[b].head.read_ptr;
    assign head_write_ptr[b]  = grant.bank[b].head.write_ptr;
    assign entry_count[b]     = bank[b].queue.count;
    assign entry_read_ptr[b]  = bank[b].queue.read_ptr;
    assign entry_write_ptr[b] = bank[b].queue.write_ptr;
    assign entry_margin[b]    = bank[b].queue.margin;

    always_ff @(posedge clk) begin
      count_before <= rst ? 0 : head_count[b];
      read_before  <= rst ? '0 : head_read_ptr[b];
      write_before <= rst ? '0 : head_write_ptr[b];
    end

    always_ff @(posedge clk)
      if (entry_count[b] != count_before || entry_read_ptr[b] != read_before
          || entry_write_ptr[b] != write_before)
        $error("entry store %0d holds %0d from %0d to %0d, its head store held %0d from %0d to %0d",
               b, entry_count[b], entry_read_ptr[b], entry_write_ptr[b], count_before,
               read_before, write_before);
  end
`endif

endmodule
