module le_core #(
  parameter int VARIANT = 0
) (
  input  logic                                   core_clk,
  input  logic                                   core_rst,

  input  logic                                   rxq_valid,
  input  logic [191:0]                           rxq_data,
  input  logic                                   rxq_first,
  input  logic [3:0]                             rxq_epoch,
  output logic                                   rxq_pop,

  output logic [1:0]                             txq_push,
  output le_pkg::reply_t [1:0]                   txq_reply,
  output logic [3:0]                             txq_epoch,
  input  logic [9:0]                             txq_room,
  output logic                                   core_drained,

  output logic [1:0][1:0]                        sreq_push,
  output le_pkg::sram_req_t [1:0][1:0]           sreq,
  input  logic [1:0][5:0]                        sreq_room,
  input  logic [1:0]                             sram_open,

  input  logic [1:0]                             sret_valid,
  input  le_pkg::sram_ret_t [1:0]                sret,
  output logic [1:0]                             sret_pop,

  input  logic                                   cmd_valid,
  input  le_pkg::host_cmd_t                      cmd,
  output logic                                   cmd_done,
  output le_pkg::host_rsp_t                      rsp,

  input  logic                                   snap_req,
  output logic                                   snap_done,
  input  logic [le_pkg::CORE_INDEX_W-1:0]        count_index,
  output logic [31:0]                            count_word
);

  import le_pkg::*;
  import le_core_pkg::*;

  localparam int KEY_W = key_width(VARIANT);
  localparam int WAYS  = ways(VARIANT);
  localparam int WAY_W = way_width(VARIANT);

  logic clk, rst;
  assign clk = core_clk;
  assign rst = core_rst;

  // parse and hash
  logic [1:0]             enq_valid;
  logic [1:0][3:0]        enq_bank;
  logic [1:0][15:0]       enq_hit;
  qmeta_t [1:0]           enq_meta;
  logic [1:0][KEY_W-1:0]  enq_key;
  logic                   enq_ready;

  le_lanes #(.VARIANT(VARIANT)) u_lanes (
    .clk, .rst,
    .rxq_valid, .rxq_data, .rxq_first, .rxq_epoch, .rxq_pop,
    .enq_valid, .enq_bank, .enq_hit, .enq_meta, .enq_key, .enq_ready
  );

  // queues and picker
  logic                          tok_valid;
  logic [3:0]                    tok_bank;
  logic [15:0]                   tok_hit;
  qmeta_t                        tok_meta;
  logic                          tok_ready;
  logic                          allow;
  logic                          single;
  logic [15:0]                   fetch;
  logic [15:0]                   fetch_pair;
  qmeta_t [15:0]                 fetch_meta0;
  qmeta_t [15:0]                 fetch_meta1;
  logic [15:0][KEY_W-1:0]        fetch_key0;
  logic [15:0][KEY_W-1:0]        fetch_key1;
  logic                          stall;

  le_dispatch #(.KEY_W(KEY_W)) u_dispatch (
    .clk, .rst,
    .enq_valid, .enq_bank, .enq_hit, .enq_meta, .enq_key, .enq_ready,
    .tok_valid, .tok_bank, .tok_hit, .tok_meta, .tok_ready,
    .allow,
    .single,
    .fetch, .fetch_pair, .fetch_meta0, .fetch_meta1, .fetch_key0, .fetch_key1,
    .stall
  );

  // update engine
  logic                   upd_clear;
  logic [1:0]             upd_way;
  logic [WAY_W-1:0]       upd_way_word;
  logic                   upd_sram_write;
  logic [35:0]            upd_sram_word;
  logic                   tok_done;
  logic                   beat_valid;
  logic [35:0]            beat;
  logic                   probe_valid;
  logic [14:0]            probe_slot;
  logic                   probe_ready;
  logic                   probe_done;
  sram_ret_t              probe_ret;
  logic [1:0]             write_done;
  logic [2:0]             events;
  logic                   hold_grants;
  logic                   replay_valid;
  logic [14:0]            replay_slot;
  logic                   replay_ready;
  logic [1:0]             unacked;
  logic                   write_ahead;
  logic                   upd_tok_valid;
  logic [3:0]             upd_tok_bank;
  qmeta_t                 upd_tok_meta;
  logic                   upd_tok_ready;

  // busy is only needed by the register port, which sees it through the command handshake
  /* verilator lint_off PINCONNECTEMPTY */
  le_update #(.VARIANT(VARIANT)) u_update (
    .clk, .rst,
    .cmd_valid, .cmd, .cmd_done, .rsp,
    .tok_valid (upd_tok_valid), .tok_bank (upd_tok_bank), .tok_meta (upd_tok_meta),
    .tok_ready (upd_tok_ready),
    .upd_clear, .upd_way, .upd_way_word, .upd_sram_write, .upd_sram_word,
    .tok_done, .tok_beat_valid(beat_valid), .tok_beat(beat),
    .probe_valid, .probe_slot, .probe_ready, .probe_done, .probe_ret,
    .write_done,
    .hold_grants, .unacked, .write_ahead, .replay_valid, .replay_slot, .replay_ready,
    .busy   (),
    .events
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // token request
  // the update engine sits far from the dispatch stage, so its request crosses in a register
  // of its own. The engine leaves its token state in the cycle of the take, so the register
  // clears then and never offers a token twice. Its bank also crosses decoded, one bit per
  // bank and zero without a token.
  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid <= 1'b0;
      tok_hit   <= '0;
    end else begin
      tok_valid <= upd_tok_valid && !(tok_valid && tok_ready);
      tok_hit   <= upd_tok_valid && !(tok_valid && tok_ready) ? 16'(1) << upd_tok_bank : '0;
    end
    tok_bank <= upd_tok_bank;
    tok_meta <= upd_tok_meta;
  end

  assign upd_tok_ready = tok_valid && tok_ready;

  // write token data
  // upd_* are stable from the token's enqueue, and each bank keeps its own copy a cycle later
  logic [WAY_W-1:0]  write_word;
  logic [WAYS-1:0]   write_ways;
  logic [1:0]        write_way;
  logic              write_sram;

  always_ff @(posedge clk) begin
    write_word <= upd_clear ? '0 : upd_way_word;
    write_ways <= upd_clear ? '1 : WAYS'(1) << upd_way;
    write_way  <= upd_way;
    write_sram <= upd_sram_write && !upd_clear;
  end

`ifndef SYNTHESIS
  // a write token's fetch must find the banks' copies of upd_* ready
  logic [1:0] token_age;

  always_ff @(posedge clk)
    if (rst)
      token_age <= 2'd3;
    else if (tok_valid && tok_ready)
      token_age <= 2'd0;
    else if (token_age != 2'd3)
      token_age <= token_age + 2'd1;

  always @(posedge clk)
    for (int b = 0; b < 16; b++)
      if (!rst && fetch[b] && fetch_meta0[b].kind == Q_WRITE && token_age == 2'd0)
        $error("write token fetched from bank %0d in the cycle after it was taken", b);
`endif

  // banks
  logic [15:0]               fetch_second;
  bank_bus_t [15:0][1:0]     bank_bus;
  logic [15:0]               read_valid;
  logic [15:0][35:0]         read_beat;

  always_comb
    for (int b = 0; b < 16; b++)
      fetch_second[b] = fetch[b] && (fetch & ((16'd1 << b) - 16'd1)) != '0;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    le_bank #(.VARIANT(VARIANT), .BANK(b)) u_bank (
      .clk, .rst,
      .fetch        (fetch[b]),
      .fetch_pair   (fetch_pair[b]),
      .fetch_second (fetch_second[b]),
      .fetch_meta0  (fetch_meta0[b]),
      .fetch_meta1  (fetch_meta1[b]),
      .fetch_key0   (fetch_key0[b]),
      .fetch_key1   (fetch_key1[b]),
      .write_word, .write_ways, .write_way, .write_sram,
      .bus          (bank_bus[b]),
      .read_valid   (read_valid[b]),
      .read_beat    (read_beat[b])
    );
  end

  // read token beats
  // every bank but the one holding the read token drives zero beats
  always_ff @(posedge clk) begin
    logic [35:0] any;
    any = '0;
    for (int b = 0; b < 16; b++)
      any |= read_beat[b];
    beat       <= any;
    beat_valid <= |read_valid && !rst;
  end

  // sram requests
  generation_t [1:0]            generation;
  logic                         failed_valid;
  failed_t                      failed;
  logic                         failed_pop;

  le_route u_route (
    .clk, .rst,
    .bank_bus,
    .write_word   (upd_sram_word),
    .token_done   (tok_done),
    .probe_valid, .probe_slot, .probe_ready,
    .replay_valid, .replay_slot, .replay_ready,
    .unacked, .write_ahead, .generation,
    .failed_valid, .failed, .failed_pop,
    .hold         (hold_grants),
    .allow, .single,
    .sram_open, .sreq_push, .sreq, .sreq_room
  );

  // replies
  logic [1:0] hits, misses, errors, corrected, uncorrectable;

  le_merge u_merge (
    .clk, .rst,
    .sret_valid, .sret, .sret_pop,
    .failed_valid, .failed, .failed_pop,
    .txq_push, .txq_reply, .txq_epoch, .txq_room,
    .probe_done, .probe_ret, .generation, .write_done,
    .hits, .misses, .errors, .corrected, .uncorrectable
  );

  // requests taken and not yet answered, for the link's drain rule
  le_core_inflight #(.VARIANT(VARIANT)) u_inflight (
    .clk, .rst,
    .rxq_valid, .rxq_pop, .rxq_first, .rxq_data, .txq_push,
    .drained (core_drained)
  );

  // event counters
  logic [CORE_COUNTERS-1:0][1:0] add;
  logic [1:0]                    lookups;
  logic                          stalled;

  always_ff @(posedge clk) begin
    lookups <= 2'(enq_ready && enq_valid[0] && enq_meta[0].kind == Q_LOOKUP)
             + 2'(enq_ready && enq_valid[1] && enq_meta[1].kind == Q_LOOKUP);
    stalled <= stall && |enq_valid;
  end

  assign add = {
    {1'b0, stalled},
    {1'b0, events[2]},
    {1'b0, events[1]},
    {1'b0, events[0]},
    uncorrectable,
    corrected,
    errors,
    misses,
    hits,
    lookups
  };

  le_core_counters u_counters (
    .clk, .rst,
    .add,
    .snap_req, .snap_done,
    .count_index, .count_word
  );

endmodule
