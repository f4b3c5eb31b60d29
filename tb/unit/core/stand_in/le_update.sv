// behavioural stand-in for the table update engine, for the core unit testbench only
module le_update #(
  parameter int VARIANT = 0
) (
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic                                   cmd_valid,
  input  le_pkg::host_cmd_t                      cmd,
  output logic                                   cmd_done,
  output le_pkg::host_rsp_t                      rsp,

  output logic                                   tok_valid,
  output logic [3:0]                             tok_bank,
  output le_pkg::qmeta_t                         tok_meta,
  input  logic                                   tok_ready,

  output logic                                   upd_clear,
  output logic [1:0]                             upd_way,
  output logic [le_pkg::way_width(VARIANT)-1:0]  upd_way_word,
  output logic                                   upd_sram_write,
  output logic [35:0]                            upd_sram_word,

  input  logic                                   tok_done,
  input  logic [287:0]                           tok_bucket,

  output logic                                   probe_valid,
  output logic [14:0]                            probe_slot,
  input  logic                                   probe_ready,
  input  logic                                   probe_done,
  input  le_pkg::sram_ret_t                      probe_ret,

  input  logic [1:0]                             write_done,
  output logic                                   hold_grants,
  output logic                                   replay_valid,
  output logic [14:0]                            replay_slot,
  input  logic                                   replay_ready,
  output logic                                   busy,
  output logic [2:0]                             events
);

  import le_pkg::*;

  localparam int KEY_W   = key_width(VARIANT);
  localparam int WAYS    = ways(VARIANT);
  localparam int WAY_W   = way_width(VARIANT);
  localparam int WAY_BITS = (WAYS == 4) ? 2 : 1;

  logic [1:0]   writes_seen;
  logic         writes_clear;
  logic [287:0] bucket_read;

  always_ff @(posedge clk)
    if (rst || writes_clear)
      writes_seen <= '0;
    else
      writes_seen <= writes_seen | write_done;

  task automatic send_token(input logic [1:0] kind, input logic [3:0] bank, input logic [8:0] bucket);
    tok_valid       <= 1'b1;
    tok_bank        <= bank;
    tok_meta.kind   <= kind;
    tok_meta.tag    <= '0;
    tok_meta.bucket <= bucket;
    tok_meta.epoch  <= '0;
    do @(posedge clk); while (!tok_ready);
    tok_valid <= 1'b0;
    do @(posedge clk); while (!tok_done);
    bucket_read = tok_bucket;
  endtask

  task automatic read_result(input logic [14:0] slot, output logic [29:0] decoded);
    probe_valid <= 1'b1;
    probe_slot  <= slot;
    do @(posedge clk); while (!probe_ready);
    probe_valid <= 1'b0;
    do @(posedge clk); while (!probe_done);
    decoded = le_ecc_pkg::ecc_decode(slot, probe_ret.data);
  endtask

  function automatic logic [14:0] slot_of(input logic [3:0] bank, input logic [8:0] bucket, input int way);
    return 15'({bank, bucket} << WAY_BITS) | 15'(way);
  endfunction

  task automatic find(input logic [KEY_W-1:0] key, output logic [3:0] bank, output logic [8:0] bucket,
                      output int match, output int free);
    logic [31:0] hash;
    hash   = le_hash_pkg::key_hash(VARIANT, 104'(key));
    bank   = hash[3:0];
    bucket = hash[12:4];
    send_token(Q_READ, bank, bucket);
    match = -1;
    free  = -1;
    for (int w = 0; w < WAYS; w++) begin
      logic [WAY_W-1:0] word;
      word = bucket_read[WAY_W*w +: WAY_W];
      if (word[WAY_W-1] && word[KEY_W-1:0] == key && match < 0)
        match = w;
      if (!word[WAY_W-1] && free < 0)
        free = w;
    end
  endtask

  task automatic run(input host_cmd_t command);
    logic [3:0]        bank;
    logic [8:0]        bucket;
    int                match, free;
    logic [KEY_W-1:0]  key;
    logic [29:0]       decoded;
    logic [14:0]       slot;
    host_rsp_t         answer;
    answer = '0;
    key = command.key[KEY_W-1:0];
    case (command.op)
      CMD_INSERT: begin
        find(key, bank, bucket, match, free);
        if (match < 0 && free < 0) begin
          answer.code = RC_FULL;
          answer.key  = command.key;
          answer.result = command.result;
          events <= 3'b010;
        end else begin
          int way;
          way  = (match >= 0) ? match : free;
          slot = slot_of(bank, bucket, way);
          upd_clear      <= 1'b0;
          upd_way        <= 2'(way);
          upd_way_word   <= {1'b1, (WAY_W-KEY_W-2)'(0), ~^key, key};
          upd_sram_write <= 1'b1;
          upd_sram_word  <= {~le_ecc_pkg::ecc_check_bits(slot, command.result), command.result};
          writes_clear   <= 1'b1;
          @(posedge clk);
          writes_clear   <= 1'b0;
          send_token(Q_WRITE, bank, bucket);
          while (writes_seen != 2'b11)
            @(posedge clk);
          answer = '{code: RC_OK, valid: 1'b1, slot: slot, key: command.key, result: command.result};
          events <= 3'b001;
        end
      end
      CMD_DELETE: begin
        find(key, bank, bucket, match, free);
        if (match < 0) begin
          answer.code = RC_NOT_FOUND;
          answer.key  = command.key;
        end else begin
          upd_clear      <= 1'b0;
          upd_way        <= 2'(match);
          upd_way_word   <= '0;
          upd_sram_write <= 1'b0;
          @(posedge clk);
          send_token(Q_WRITE, bank, bucket);
          answer = '{code: RC_OK, valid: 1'b0, slot: slot_of(bank, bucket, match), key: command.key, result: '0};
          events <= 3'b100;
        end
      end
      CMD_SEARCH: begin
        find(key, bank, bucket, match, free);
        if (match < 0) begin
          answer.code = RC_NOT_FOUND;
          answer.key  = command.key;
        end else begin
          slot = slot_of(bank, bucket, match);
          read_result(slot, decoded);
          answer.valid = 1'b1;
          answer.slot  = slot;
          answer.key   = command.key;
          if (decoded[29:28] == le_ecc_pkg::ECC_UNCORRECTABLE)
            answer.code = RC_ECC;
          else
            answer.result = decoded[27:0];
        end
      end
      CMD_READ_SLOT: begin
        logic [WAY_W-1:0] word;
        slot   = command.slot;
        bank   = 4'(slot >> (9 + WAY_BITS));
        bucket = 9'(slot >> WAY_BITS);
        send_token(Q_READ, bank, bucket);
        word = bucket_read[WAY_W * int'(slot[WAY_BITS-1:0]) +: WAY_W];
        answer.slot = slot;
        if (word[WAY_W-1]) begin
          answer.valid = 1'b1;
          answer.key   = 104'(word[KEY_W-1:0]);
          read_result(slot, decoded);
          if (decoded[29:28] == le_ecc_pkg::ECC_UNCORRECTABLE)
            answer.code = RC_ECC;
          else
            answer.result = decoded[27:0];
        end
      end
      CMD_CLEAR: begin
        upd_clear      <= 1'b1;
        upd_sram_write <= 1'b0;
        @(posedge clk);
        for (int b = 0; b < 16; b++)
          for (int k = 0; k < 512; k++)
            send_token(Q_WRITE, 4'(b), 9'(k));
        upd_clear <= 1'b0;
      end
      default:
        answer.code = RC_BAD_CMD;
    endcase
    rsp      <= answer;
    cmd_done <= 1'b1;
    @(posedge clk);
    cmd_done <= 1'b0;
    events   <= '0;
  endtask

  initial begin
    cmd_done       = 1'b0;
    rsp            = '0;
    tok_valid      = 1'b0;
    tok_bank       = '0;
    tok_meta       = '0;
    upd_clear      = 1'b0;
    upd_way        = '0;
    upd_way_word   = '0;
    upd_sram_write = 1'b0;
    upd_sram_word  = '0;
    probe_valid    = 1'b0;
    probe_slot     = '0;
    busy           = 1'b0;
    hold_grants    = 1'b0;
    replay_valid   = 1'b0;
    replay_slot    = '0;
    events         = '0;
    writes_clear   = 1'b0;
  end

  always begin
    @(posedge clk);
    if (!rst && cmd_valid) begin
      busy <= 1'b1;
      run(cmd);
      busy <= 1'b0;
    end
  end

endmodule
