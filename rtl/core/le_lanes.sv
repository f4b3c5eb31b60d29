module le_lanes #(
  parameter int VARIANT = 0,
  localparam int KEY_W  = le_pkg::key_width(VARIANT)
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         rxq_valid,
  input  logic [191:0]                 rxq_data,
  input  logic                         rxq_first,
  input  logic [3:0]                   rxq_epoch,
  output logic                         rxq_pop,

  output logic [1:0]                   enq_valid,
  output logic [1:0][3:0]              enq_bank,
  output logic [1:0][15:0]             enq_hit,
  output le_pkg::qmeta_t [1:0]         enq_meta,
  output logic [1:0][KEY_W-1:0]        enq_key,
  input  logic                         enq_ready
);

  logic [1:0]             req_valid;
  logic [1:0][9:0]        req_tag;
  logic [1:0][1:0]        req_opcode;
  logic [1:0][KEY_W-1:0]  req_key;
  logic [3:0]             req_epoch;

  le_unpack #(.VARIANT(VARIANT)) u_unpack (
    .clk, .rst,
    .rxq_valid, .rxq_data, .rxq_first, .rxq_epoch, .rxq_pop,
    .advance    (enq_ready),
    .req_valid, .req_tag, .req_opcode, .req_key, .req_epoch
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    le_hash_lane #(.VARIANT(VARIANT)) u_hash (
      .clk, .rst,
      .advance    (enq_ready),
      .in_valid   (req_valid[lane]),
      .in_tag     (req_tag[lane]),
      .in_opcode  (req_opcode[lane]),
      .in_key     (req_key[lane]),
      .in_epoch   (req_epoch),
      .out_valid  (enq_valid[lane]),
      .out_bank   (enq_bank[lane]),
      .out_hit    (enq_hit[lane]),
      .out_meta   (enq_meta[lane]),
      .out_key    (enq_key[lane])
    );
  end

endmodule
