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
  localparam int GROUPS  = 4;
  localparam int GROUP_W = PAIR_W / GROUPS;

  // receive buffer
  // rxq_pop leaves a register, so a pair popped while the head waits with pair 4 for the
  // emit register is held in the spill entry, and the pops stop until it moves on
  logic              pop;
  logic [4:0]        expected;
  logic              kept;
  logic [4:0]        arrival;
  logic [4:0]        head_pair;
  logic [4:0]        spill_pair;
  logic [4:0]        head_next;
  logic              spill_full;
  logic              spill_held;
  logic [PAIR_W-1:0] head_data;
  logic [PAIR_W-1:0] spill_data;
  logic [3:0]        head_epoch;
  logic [3:0]        spill_epoch;
  logic              frame_busy;
  logic [STEPS-1:0]  step;
  logic              last_step;
  logic              frame_free;
  logic              head_ready;
  logic              frame_load;

  assign rxq_pop = pop && !rst;

  // expected holds the place of the next pair in its frame, bit 0 meaning no open frame,
  // and a pair that arrives outside a frame is dropped
  assign kept = rxq_valid && pop && (rxq_first || !expected[0]);

  always_comb begin
    arrival = '0;
    if (rxq_valid && pop)
      arrival = rxq_first ? 5'b00001 : {expected[4:1], 1'b0};
  end

  assign last_step  = step[STEPS-1];
  assign frame_free = !frame_busy || (advance && last_step);
  assign head_ready = !head_pair[4] || frame_free;
  assign frame_load = head_pair[4] && frame_free;
  assign head_next  = head_ready ? spill_pair | arrival : head_pair;
  assign spill_held = !head_ready && (spill_full || kept);

  always_ff @(posedge clk)
    if (rst) begin
      expected   <= 5'b00001;
      head_pair  <= '0;
      spill_pair <= '0;
      spill_full <= 1'b0;
      pop        <= 1'b0;
    end else begin
      if (rxq_valid && pop)
        expected <= rxq_first ? 5'b00010 : {expected[3:1], 1'b0, expected[4] || expected[0]};
      head_pair  <= head_next;
      spill_pair <= head_ready ? 5'd0 : spill_pair | arrival;
      spill_full <= spill_held;
      pop        <= !spill_held;
    end

  // enable copies
  // each copy drives the enables of one group of a pair, and each is a flop of its own
  // under keep so that synthesis cannot merge them back into one
  logic [3:0][GROUPS-1:0] pair_copy;
  logic [4:0][GROUPS-1:0] last_copy;
  logic [GROUPS-1:0]      free_copy;

  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    for (genvar p = 0; p < 5; p++) begin : g_pair
      if (p < 4) begin : g_held
        (* keep *)
        always_ff @(posedge clk)
          if (rst)
            pair_copy[p][g] <= 1'b0;
          else
            pair_copy[p][g] <= head_next[p];
      end

      (* keep *)
      always_ff @(posedge clk)
        if (rst)
          last_copy[p][g] <= 1'b0;
        else
          last_copy[p][g] <= head_next[4];
    end

    (* keep *)
    always_ff @(posedge clk)
      if (rst)
        free_copy[g] <= 1'b1;
      else
        free_copy[g] <= !spill_held;
  end

  // head and spill data
  // both load whenever they may, so no enable waits for the fifo's valid
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic head_load;

    assign head_load = !last_copy[4][g] || !frame_busy || (advance && last_step);

    always_ff @(posedge clk) begin
      if (free_copy[g])
        spill_data[g*GROUP_W +: GROUP_W] <= rxq_data[g*GROUP_W +: GROUP_W];
      if (head_load)
        head_data[g*GROUP_W +: GROUP_W] <= free_copy[g] ? rxq_data[g*GROUP_W +: GROUP_W]
                                                        : spill_data[g*GROUP_W +: GROUP_W];
    end
  end

  always_ff @(posedge clk) begin
    if (free_copy[0])
      spill_epoch <= rxq_epoch;
    if (head_ready)
      head_epoch <= free_copy[0] ? rxq_epoch : spill_epoch;
  end

  // frame assembly
  // pairs 0 to 3 wait in the assembly register, pair 4 goes from the head straight into the
  // emit register together with them, so the next frame can assemble while this one is emitted
  logic [4*PAIR_W-1:0]  assembly;
  logic [FRAME_W-1:0]   frame;
  logic [3:0]           frame_epoch;

  for (genvar p = 0; p < 5; p++) begin : g_pair
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int PART   = GROUP_W * g;
      localparam int HELD   = PAIR_W * (3 - p) + PART;
      localparam int FRAMED = PAIR_W * (4 - p) + PART;

      logic load;

      assign load = last_copy[p][g] && (!frame_busy || (advance && last_step));

      if (p < 4) begin : g_assembly
        always_ff @(posedge clk) begin
          if (pair_copy[p][g])
            assembly[HELD +: GROUP_W] <= head_data[PART +: GROUP_W];
          if (load)
            frame[FRAMED +: GROUP_W] <= assembly[HELD +: GROUP_W];
        end
      end else begin : g_head
        always_ff @(posedge clk)
          if (load)
            frame[FRAMED +: GROUP_W] <= head_data[PART +: GROUP_W];
      end
    end
  end

  always_ff @(posedge clk)
    if (frame_load)
      frame_epoch <= head_epoch;

  // slot emission
  always_ff @(posedge clk)
    if (rst) begin
      frame_busy <= 1'b0;
      step       <= '0;
    end else if (frame_load) begin
      frame_busy <= 1'b1;
      step       <= STEPS'(1);
    end else if (advance && frame_busy) begin
      frame_busy <= !last_step;
      step       <= step << 1;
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
        if (step[s] && 2 * s + lane < SLOTS) begin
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
