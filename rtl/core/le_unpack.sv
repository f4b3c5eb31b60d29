module le_unpack #(
  parameter int VARIANT = 0,
  localparam int KEY_W  = le_pkg::key_width(VARIANT)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  rxq_valid,
  input  logic [191:0]          rxq_data,
  input  logic                  rxq_first,
  input  logic [3:0]            rxq_epoch,
  output logic                  rxq_pop,

  input  logic                  advance,
  output logic [1:0]            req_valid,
  output logic [1:0][9:0]       req_tag,
  output logic [1:0][1:0]       req_opcode,
  output logic [1:0][KEY_W-1:0] req_key,
  output logic [3:0]            req_epoch
);

  localparam int SLOT_W  = le_pkg::slot_width(VARIANT);
  localparam int SLOTS   = le_pkg::slots_per_frame(VARIANT);
  localparam int STEPS   = (SLOTS + 1) / 2;
  localparam int FIRST   = 927;
  localparam int PAIR_W  = 192;
  localparam int FRAME_W = 5 * PAIR_W;

  // frame assembly
  // pairs 0 to 3 wait in the assembly register, pair 4 goes straight into the emit register
  // together with them, so the next frame can assemble while this one is emitted
  logic [2:0]              pair_index;
  logic [4*PAIR_W-1:0]     assembly;
  logic [FRAME_W-1:0]      frame;
  logic [3:0]              frame_epoch;
  logic                    frame_busy;
  logic [$clog2(STEPS):0]  step;
  logic                    last_step;
  logic                    frame_free;
  logic                    pair_take;
  logic                    pair_drop;
  logic                    frame_load;

  assign last_step  = step == ($clog2(STEPS)+1)'(STEPS - 1);
  assign frame_free = !frame_busy || (advance && last_step);

  always_comb begin
    pair_take  = 1'b0;
    pair_drop  = 1'b0;
    frame_load = 1'b0;
    if (rxq_valid && !rst) begin
      if (rxq_first || pair_index != 3'd0) begin
        if (pair_index == 3'd4 && !rxq_first) begin
          frame_load = frame_free;
          pair_take  = frame_free;
        end else begin
          pair_take = 1'b1;
        end
      end else begin
        pair_drop = 1'b1;
      end
    end
  end

  assign rxq_pop = pair_take || pair_drop;

  always_ff @(posedge clk)
    if (rst)
      pair_index <= 3'd0;
    else if (pair_take) begin
      if (rxq_first)
        pair_index <= 3'd1;
      else if (pair_index == 3'd4)
        pair_index <= 3'd0;
      else
        pair_index <= pair_index + 3'd1;
    end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    always_ff @(posedge clk)
      if (pair_take && (rxq_first ? p == 0 : pair_index == 3'(p)))
        assembly[PAIR_W*(4-p)-1 -: PAIR_W] <= rxq_data;
  end

  always_ff @(posedge clk)
    if (frame_load) begin
      frame       <= {assembly, rxq_data};
      frame_epoch <= rxq_epoch;
    end

  // slot emission
  always_ff @(posedge clk)
    if (rst) begin
      frame_busy <= 1'b0;
      step       <= '0;
    end else if (frame_load) begin
      frame_busy <= 1'b1;
      step       <= '0;
    end else if (advance && frame_busy) begin
      frame_busy <= !last_step;
      step       <= step + 1'b1;
    end

  // lane words
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [11:0]       slot_head;
    logic [KEY_W-1:0]  slot_key;
    logic              slot_present;

    // the zero field between opcode and key is not checked
    always_comb begin
      slot_head    = '0;
      slot_key     = '0;
      slot_present = 1'b0;
      for (int s = 0; s < STEPS; s++)
        if (step == ($clog2(STEPS)+1)'(s) && 2 * s + lane < SLOTS) begin
          slot_head    = frame[FIRST - SLOT_W * (2 * s + lane) -: 12];
          slot_key     = frame[FIRST - SLOT_W * (2 * s + lane + 1) + 1 +: KEY_W];
          slot_present = 1'b1;
        end
    end

    always_ff @(posedge clk)
      if (rst)
        req_valid[lane] <= 1'b0;
      else if (advance)
        req_valid[lane] <= frame_busy && slot_present && slot_head[1:0] != le_pkg::OP_EMPTY;

    always_ff @(posedge clk)
      if (advance) begin
        req_tag[lane]    <= slot_head[11:2];
        req_opcode[lane] <= slot_head[1:0];
        req_key[lane]    <= slot_key;
      end
  end

  always_ff @(posedge clk)
    if (advance)
      req_epoch <= frame_epoch;

endmodule
