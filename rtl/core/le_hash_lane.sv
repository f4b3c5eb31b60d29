module le_hash_lane #(
  parameter int VARIANT = 0,
  localparam int KEY_W  = le_pkg::key_width(VARIANT)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,

  input  logic              in_valid,
  input  logic [9:0]        in_tag,
  input  logic [1:0]        in_opcode,
  input  logic [KEY_W-1:0]  in_key,
  input  logic [3:0]        in_epoch,

  output logic              out_valid,
  output logic [3:0]        out_bank,
  output logic [15:0]       out_hit,
  output le_pkg::qmeta_t    out_meta,
  output logic [KEY_W-1:0]  out_key
);

  import le_pkg::*;

  localparam int HASH_BITS = 13;
  localparam int CHUNK     = 16;
  localparam int CHUNKS    = (KEY_W + CHUNK - 1) / CHUNK;

  // xor matrix
  localparam logic [31:0] OFFSET = le_hash_pkg::hash_offset(VARIANT);

  // partial sums
  logic                              mid_valid;
  logic [9:0]                        mid_tag;
  logic [1:0]                        mid_opcode;
  logic [KEY_W-1:0]                  mid_key;
  logic [3:0]                        mid_epoch;

  logic [CHUNKS*CHUNK-1:0] key_padded;
  assign key_padded = (CHUNKS*CHUNK)'(in_key);

  always_ff @(posedge clk)
    if (rst)
      mid_valid <= 1'b0;
    else if (advance)
      mid_valid <= in_valid;

  always_ff @(posedge clk)
    if (advance) begin
      mid_tag    <= in_tag;
      mid_opcode <= in_opcode;
      mid_key    <= in_key;
      mid_epoch  <= in_epoch;
    end

  logic [HASH_BITS-1:0] hash;

  for (genvar j = 0; j < HASH_BITS; j++) begin : g_bit
    localparam logic [103:0] BIT_MASK = le_hash_pkg::hash_mask(VARIANT, 5'(j));
    logic [CHUNKS-1:0] part;

    for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
      always_ff @(posedge clk)
        if (advance)
          part[c] <= ^(key_padded[c*CHUNK +: CHUNK] & CHUNK'(BIT_MASK >> (c*CHUNK)));
    end

    assign hash[j] = ^part ^ OFFSET[j];
  end

  // bank, bucket and kind

  // the bank also leaves decoded, one bit per bank and zero without an entry, so that the
  // dispatch's admission takes each queue's arrivals straight from a register
  always_ff @(posedge clk)
    if (rst) begin
      out_valid <= 1'b0;
      out_hit   <= '0;
    end else if (advance) begin
      out_valid <= mid_valid;
      out_hit   <= mid_valid ? 16'(1) << hash[3:0] : '0;
    end

  always_ff @(posedge clk)
    if (advance) begin
      out_bank        <= hash[3:0];
      out_meta.kind   <= (mid_opcode == OP_LOOKUP) ? Q_LOOKUP : Q_BAD;
      out_meta.tag    <= mid_tag;
      out_meta.bucket <= hash[12:4];
      out_meta.epoch  <= mid_epoch;
      out_key         <= mid_key;
    end

endmodule
