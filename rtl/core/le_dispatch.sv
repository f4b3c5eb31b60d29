module le_dispatch
  import le_pkg::*;
#(
  parameter int KEY_W = 60
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [1:0]                  enq_valid,
  input  logic [1:0][3:0]             enq_bank,
  input  qmeta_t [1:0]                enq_meta,
  input  logic [1:0][KEY_W-1:0]       enq_key,
  output logic                        enq_ready,

  input  logic                        tok_valid,
  input  logic [3:0]                  tok_bank,
  input  qmeta_t                      tok_meta,
  output logic                        tok_ready,

  input  logic                        allow,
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
  // a token is taken only with enq_ready low, into lane 0
  logic [15:0][1:0]       arrival;
  qmeta_t [1:0]           arrival_meta;
  logic [15:0][1:0]       write;
  logic [15:0]            written;
  qmeta_t [1:0]           write_meta;
  logic [1:0][KEY_W-1:0]  write_key;
  logic                   lane_pair;
  logic [STAMP_W-1:0]     stamp;
  logic                   token_taken;

  assign token_taken     = tok_valid && tok_ready;
  assign arrival_meta[0] = tok_ready ? tok_meta : enq_meta[0];
  assign arrival_meta[1] = enq_meta[1];

  for (genvar b = 0; b < 16; b++) begin : target
    assign arrival[b][0] = (enq_ready && enq_valid[0] && enq_bank[0] == 4'(b))
                           || (token_taken && tok_bank == 4'(b));
    assign arrival[b][1] = enq_ready && enq_valid[1] && enq_bank[1] == 4'(b);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write   <= '0;
      written <= '0;
    end else begin
      write <= arrival;
      for (int b = 0; b < 16; b++)
        written[b] <= |arrival[b];
    end
    write_meta <= arrival_meta;
    write_key  <= enq_key;
    lane_pair  <= arrival_meta[0].kind == Q_LOOKUP && arrival_meta[1].kind == Q_LOOKUP
                  && arrival_meta[0].bucket == arrival_meta[1].bucket;
  end

  always_ff @(posedge clk) begin
    if (rst)
      stamp <= '0;
    else if (|write)
      stamp <= stamp + 1'b1;
  end

  // bank queues
  logic [15:0]              chosen, next_valid;
  logic [15:0][STAMP_W-1:0] head_stamp, next_stamp;
  logic [15:0][16:11]       fill;

  for (genvar b = 0; b < 16; b++) begin : bank
    le_bank_queue #(
      .KEY_W   (KEY_W),
      .STAMP_W (STAMP_W)
    ) queue (
      .clk           (clk),
      .rst           (rst),
      .arrival_lane0 (arrival[b][0]),
      .arrival_meta  (arrival_meta),
      .write         (write[b]),
      .write_meta    (write_meta),
      .write_key     (write_key),
      .lane_pair     (lane_pair),
      .stamp         (stamp),
      .allow         (allow),
      .chosen        (chosen[b]),
      .next_valid    (next_valid[b]),
      .head_stamp    (head_stamp[b]),
      .next_stamp    (next_stamp[b]),
      .fill          (fill[b]),
      .fetch         (fetch[b]),
      .fetch_pair    (fetch_pair[b]),
      .fetch_meta0   (fetch_meta0[b]),
      .fetch_meta1   (fetch_meta1[b]),
      .fetch_key0    (fetch_key0[b]),
      .fetch_key1    (fetch_key1[b])
    );
  end

  le_picker #(
    .STAMP_W (STAMP_W)
  ) picker (
    .clk        (clk),
    .rst        (rst),
    .allow      (allow),
    .written    (written),
    .next_valid (next_valid),
    .head_stamp (head_stamp),
    .next_stamp (next_stamp),
    .chosen     (chosen)
  );

  // admission
  // this cycle's pops are left out of the load to keep the grant out of this path
  logic [15:0] room_two, room_one;
  logic        token_waiting;

  for (genvar b = 0; b < 16; b++) begin : room
    logic [3:0] coming;
    logic [4:0] least;

    // at least k of the coming entries
    assign coming   = {write[b], arrival[b]};
    assign least[0] = 1'b1;
    assign least[1] = |coming;
    assign least[2] = (coming[0] && |coming[3:1]) || (coming[1] && |coming[3:2]) || &coming[3:2];
    assign least[3] = &coming[2:0] || &coming[3:1] || &{coming[3], coming[1:0]}
                      || &{coming[3:2], coming[0]};
    assign least[4] = &coming;

    // no room for two with 15 - k entries held, none for one with 16 - k
    assign room_two[b] = !(|(fill[b][15:11] & {least[0], least[1], least[2], least[3], least[4]}));
    assign room_one[b] = !(|(fill[b][16:12] & {least[0], least[1], least[2], least[3], least[4]}));
  end

  assign token_waiting = tok_valid && !tok_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_ready <= 1'b0;
      tok_ready <= 1'b0;
    end else begin
      enq_ready <= &room_two && !token_waiting;
      tok_ready <= token_waiting && room_one[tok_bank];
    end
  end

  assign stall = !enq_ready;

endmodule
