module le_update
  import le_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          cmd_valid,
  input  host_cmd_t                     cmd,
  output logic                          cmd_done,
  output host_rsp_t                     rsp,

  output logic                          tok_valid,
  output logic [3:0]                    tok_bank,
  output qmeta_t                        tok_meta,
  input  logic                          tok_ready,
  output logic                          upd_clear,
  output logic [1:0]                    upd_way,
  output logic [way_width(VARIANT)-1:0] upd_way_word,
  output logic                          upd_sram_write,
  output logic [35:0]                   upd_sram_word,
  input  logic                          tok_done,
  input  logic                          tok_beat_valid,
  input  logic [35:0]                   tok_beat,

  output logic                          probe_valid,
  output logic [14:0]                   probe_slot,
  input  logic                          probe_ready,
  input  logic                          probe_done,
  // one probe is in flight at a time, so only its data and error are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  sram_ret_t                     probe_ret,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                    write_done,

  output logic                          hold_grants,
  output logic [1:0]                    unacked,
  output logic                          write_ahead,
  output logic                          replay_valid,
  output logic [14:0]                   replay_slot,
  input  logic                          replay_ready,

  output logic                          busy,
  output logic [2:0]                    events
);

  localparam int  KEY_W    = key_width(VARIANT);
  localparam int  WAYS     = ways(VARIANT);
  localparam int  WAY_W    = way_width(VARIANT);
  localparam int  SLICE    = 36 / WAYS;
  localparam bit  FLOW     = VARIANT == VARIANT_FLOW;
  localparam int  CHUNK    = 16;
  localparam int  CHUNKS   = (104 + CHUNK - 1) / CHUNK;
  localparam logic [31:0]      OFFSET    = le_hash_pkg::hash_offset(VARIANT);
  localparam logic [WAY_W-1:0] KEY_BITS  = {{WAY_W-KEY_W{1'b0}}, {KEY_W{1'b1}}};

  function automatic logic [14:0] slot_of(input logic [3:0] bank, input logic [8:0] bucket, input logic [1:0] way);
    return FLOW ? {1'b0, bank, bucket, way[0]} : {bank, bucket, way};
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    HASH,
    LOCATE,
    READ_TOKEN,
    READ_WAIT,
    CHOOSE,
    PREPARE,
    WRITE_TOKEN,
    WRITE_WAIT,
    PROBE,
    PROBE_WAIT,
    SYNDROME,
    CORRECT,
    RESPOND,
    REPLAY,
    REPLAY_WAIT
  } state_t;

  state_t              state;
  logic                command_waiting;
  logic [KEY_W-1:0]    key;
  logic [12:0]         hash;
  logic [3:0]          bank;
  logic [8:0]          bucket;
  logic [1:0]          way;
  logic [14:0]         slot;
  logic [12:0]         clear_index;
  logic [2:0]          beat_index;
  logic [WAYS-1:0]     hit_ways;
  logic [WAYS-1:0]     free_ways;
  logic [WAY_W-1:0]    way_data;
  logic                token_finished;
  logic [1:0]          acked;
  logic                replaying;
  logic [2:0]          outcome;
  host_rsp_t           response;
  logic [35:0]         probe_word;
  logic [7:0]          syndrome;
  logic [29:0]         corrected;

  // the pending mirrored write survives a core reset and is replayed to both
  // srams afterwards, so a bucket written just before the reset never points
  // at the previous owner's result word
  /* verilator lint_off PROCASSINIT */
  logic                pending = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [14:0]         pending_slot;

  // the key is copied while idle, so each bit of the command bus from the register port
  // ends in one flop and the hash and way compares fan out from here
  always_ff @(posedge clk)
    if (state == IDLE)
      key <= cmd.key[KEY_W-1:0];

  // key and way slices
  logic [103:0]     key_wide;
  logic [WAY_W-1:0] key_way;
  logic [SLICE-1:0] way_slice;

  assign key_wide = 104'(key);
  assign key_way  = WAY_W'(key);

  always_comb begin
    way_slice = tok_beat[SLICE-1:0];
    for (int w = 1; w < WAYS; w++)
      if (way == 2'(w))
        way_slice = tok_beat[SLICE*w +: SLICE];
  end

  // hash in two stages, like the parse lanes, while the key copy holds still
  for (genvar j = 0; j < 13; j++) begin : g_hash
    localparam logic [103:0] BIT_MASK = le_hash_pkg::hash_mask(VARIANT, 5'(j));
    logic [CHUNKS-1:0] part;

    for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
      localparam int LOW  = c * CHUNK;
      localparam int HIGH = LOW + CHUNK > 104 ? 103 : LOW + CHUNK - 1;

      always_ff @(posedge clk)
        part[c] <= ^(key_wide[HIGH:LOW] & BIT_MASK[HIGH:LOW]);
    end

    assign hash[j] = ^part ^ OFFSET[j];
  end

  assign slot = slot_of(bank, bucket, way);
  assign corrected = le_ecc_pkg::ecc_correct(syndrome, probe_word[27:0]);

  // way search, lowest way first
  function automatic logic [1:0] first_way(input logic [WAYS-1:0] ways_set);
    for (int w = 0; w < WAYS; w++)
      if (ways_set[w])
        return 2'(w);
    return 2'd0;
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      state           <= IDLE;
      command_waiting <= 1'b0;
      response        <= '0;
      outcome         <= '0;
      upd_clear       <= 1'b0;
      upd_way         <= '0;
      upd_way_word    <= '0;
      upd_sram_write  <= 1'b0;
      token_finished  <= 1'b0;
      acked           <= '0;
    end else begin
      if (cmd_valid)
        command_waiting <= 1'b1;
      if (write_done[0])
        acked[0] <= 1'b1;
      if (write_done[1])
        acked[1] <= 1'b1;
      if (tok_done)
        token_finished <= 1'b1;

      case (state)
        IDLE: begin
          outcome <= '0;
          if (replaying) begin
            acked <= '0;
            state <= REPLAY;
          end else if (command_waiting) begin
            command_waiting <= 1'b0;
            state           <= HASH;
          end
        end

        HASH:
          state <= LOCATE;

        LOCATE: begin
          bank     <= hash[3:0];
          bucket   <= hash[12:4];
          response <= {RC_OK, 1'b0, 15'd0, 104'(key), 28'd0};
          state    <= READ_TOKEN;
          case (cmd.op)
            CMD_INSERT, CMD_DELETE, CMD_SEARCH: ;
            CMD_READ_SLOT: begin
              {bank, bucket, way} <= FLOW ? {cmd.slot[13:1], 1'b0, cmd.slot[0]} : cmd.slot;
              response            <= {RC_OK, 1'b0, cmd.slot, 104'd0, 28'd0};
              if (FLOW && cmd.slot[14]) begin
                response <= {RC_BAD_CMD, 148'd0};
                state    <= RESPOND;
              end
            end
            CMD_CLEAR: begin
              clear_index    <= '0;
              bank           <= '0;
              bucket         <= '0;
              response       <= '0;
              upd_clear      <= 1'b1;
              upd_sram_write <= 1'b0;
              state          <= WRITE_TOKEN;
            end
            default: begin
              response <= {RC_BAD_CMD, 148'd0};
              state    <= RESPOND;
            end
          endcase
        end

        READ_TOKEN:
          if (tok_ready) begin
            token_finished <= 1'b0;
            beat_index     <= '0;
            hit_ways       <= '1;
            state          <= READ_WAIT;
          end

        // the bucket arrives as the eight EBR words, each holding one slice of every way,
        // so the key is compared one slice at a time and the valid bits come last
        READ_WAIT:
          if (tok_beat_valid) begin
            for (int w = 0; w < WAYS; w++) begin
              if (((tok_beat[SLICE*w +: SLICE] ^ key_way[SLICE*beat_index +: SLICE])
                   & KEY_BITS[SLICE*beat_index +: SLICE]) != '0)
                hit_ways[w] <= 1'b0;
              if (beat_index == 3'd7) begin
                free_ways[w] <= !tok_beat[SLICE*w + SLICE-1];
                if (!tok_beat[SLICE*w + SLICE-1])
                  hit_ways[w] <= 1'b0;
              end
            end
            way_data   <= {way_slice, way_data[WAY_W-1:SLICE]};
            beat_index <= beat_index + 3'd1;
            if (beat_index == 3'd7)
              state <= CHOOSE;
          end

        CHOOSE: begin
          state <= RESPOND;
          case (cmd.op)
            CMD_INSERT:
              if (|hit_ways || |free_ways) begin
                way     <= |hit_ways ? first_way(hit_ways) : first_way(free_ways);
                outcome <= 3'b001;
                state   <= PREPARE;
              end else begin
                response.code   <= RC_FULL;
                response.result <= cmd.result;
                outcome         <= 3'b010;
              end
            CMD_DELETE:
              if (|hit_ways) begin
                way     <= first_way(hit_ways);
                outcome <= 3'b100;
                state   <= PREPARE;
              end else begin
                response.code <= RC_NOT_FOUND;
              end
            CMD_SEARCH:
              if (|hit_ways) begin
                way   <= first_way(hit_ways);
                state <= PROBE;
              end else begin
                response.code <= RC_NOT_FOUND;
              end
            default:
              if (way_data[WAY_W-1]) begin
                response.key <= 104'(way_data[KEY_W-1:0]);
                state        <= PROBE;
              end
          endcase
        end

        PREPARE: begin
          upd_clear      <= 1'b0;
          upd_way        <= way;
          upd_sram_write <= cmd.op == CMD_INSERT;
          response.slot  <= slot;
          if (cmd.op == CMD_INSERT) begin
            upd_way_word    <= {1'b1, {WAY_W-KEY_W-2{1'b0}}, ~^key, key};
            response.valid  <= 1'b1;
            response.result <= cmd.result;
          end else begin
            upd_way_word <= '0;
          end
          state <= WRITE_TOKEN;
        end

        WRITE_TOKEN:
          if (tok_ready) begin
            token_finished <= 1'b0;
            acked          <= '0;
            state          <= WRITE_WAIT;
          end

        WRITE_WAIT:
          if (token_finished && (!upd_sram_write || acked == 2'b11)) begin
            state <= RESPOND;
            if (upd_clear && clear_index != '1) begin
              clear_index     <= clear_index + 13'd1;
              {bucket, bank}  <= clear_index + 13'd1;
              state           <= WRITE_TOKEN;
            end
          end

        PROBE:
          if (probe_ready)
            state <= PROBE_WAIT;

        // an access aborted by an sram reset is simply asked again
        PROBE_WAIT:
          if (probe_done) begin
            probe_word <= probe_ret.data;
            if (probe_ret.error)
              state <= PROBE;
            else
              state <= SYNDROME;
          end

        SYNDROME: begin
          syndrome <= le_ecc_pkg::ecc_syndrome(slot, probe_word);
          state    <= CORRECT;
        end

        CORRECT: begin
          response.slot  <= slot;
          response.valid <= 1'b1;
          if (corrected[29:28] == le_ecc_pkg::ECC_UNCORRECTABLE)
            response.code <= RC_ECC;
          else
            response.result <= corrected[27:0];
          state <= RESPOND;
        end

        RESPOND:
          state <= IDLE;

        REPLAY:
          if (replay_ready)
            state <= REPLAY_WAIT;

        REPLAY_WAIT:
          if (acked == 2'b11)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

  // pending mirrored write, cleared by nothing but its completion
  always_ff @(posedge clk) begin
    if (rst)
      replaying <= pending;
    else if (state == REPLAY_WAIT && acked == 2'b11)
      replaying <= 1'b0;

    if (!rst && state == PREPARE && cmd.op == CMD_INSERT) begin
      pending_slot  <= slot;
      upd_sram_word <= {~le_ecc_pkg::ecc_check_bits(slot, cmd.result), cmd.result};
    end

    if (!rst) begin
      if (state == WRITE_TOKEN && tok_ready && upd_sram_write)
        pending <= 1'b1;
      else if (state == WRITE_WAIT && token_finished && acked == 2'b11)
        pending <= 1'b0;
      else if (state == REPLAY_WAIT && acked == 2'b11)
        pending <= 1'b0;
    end
  end

  // token and probe requests
  assign tok_valid   = state == READ_TOKEN || state == WRITE_TOKEN;
  assign tok_bank    = bank;
  assign tok_meta    = {state == WRITE_TOKEN ? Q_WRITE : Q_READ, 10'd0, bucket, 4'd0};
  assign probe_valid = state == PROBE;
  assign probe_slot  = slot;

  assign hold_grants  = replaying;
  assign unacked      = {2{pending}} & ~acked;
  assign write_ahead  = state == WRITE_TOKEN || (state == WRITE_WAIT && !token_finished);
  assign replay_valid = state == REPLAY;
  assign replay_slot  = pending_slot;

  assign cmd_done = state == RESPOND;
  assign rsp      = response;
  assign events   = state == RESPOND ? outcome : 3'd0;
  assign busy     = state != IDLE || command_waiting || replaying;

endmodule
