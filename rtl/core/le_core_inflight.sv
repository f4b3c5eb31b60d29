module le_core_inflight #(
  parameter int VARIANT = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         rxq_valid,
  input  logic         rxq_pop,
  input  logic         rxq_first,
  input  logic [191:0] rxq_data,
  input  logic [1:0]   txq_push,

  output logic         drained
);

  localparam int SLOT_W = le_pkg::slot_width(VARIANT);
  localparam int SLOTS  = le_pkg::slots_per_frame(VARIANT);
  localparam int PAIR_W = 192;
  localparam int PAIRS  = 5;

  // low bit of a slot's opcode in the frame, and where it lies in the frame's pairs
  function automatic int opcode_bit(int slot);
    return 916 - SLOT_W * slot;
  endfunction

  function automatic int pair_of(int slot);
    return PAIRS - 1 - opcode_bit(slot) / PAIR_W;
  endfunction

  // pops, with the opcodes at every slot's place, registered off the block RAM's output
  logic             taken;
  logic             taken_first;
  logic [SLOTS-1:0] present;

  always_ff @(posedge clk) begin
    taken       <= !rst && rxq_valid && rxq_pop;
    taken_first <= rxq_first;
    for (int i = 0; i < SLOTS; i++)
      present[i] <= rxq_data[opcode_bit(i) % PAIR_W +: 2] != le_pkg::OP_EMPTY;
  end

  // requests of a frame are counted once its last pair is taken, as the unpack stage
  // drops a frame cut short by a receive queue reset
  logic [2:0] position;
  logic [2:0] index;
  logic [3:0] found;
  logic [3:0] partial;
  logic [3:0] complete;

  assign index = taken_first ? 3'd0 : position;

  always_comb begin
    found = '0;
    for (int i = 0; i < SLOTS; i++)
      if (pair_of(i) == int'(index) && present[i])
        found = found + 1'b1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      position <= 3'(PAIRS);
      partial  <= '0;
      complete <= '0;
    end else begin
      complete <= '0;
      if (taken && index < 3'(PAIRS)) begin
        position <= index + 1'b1;
        partial  <= (index == 0 ? 4'd0 : partial) + found;
        if (index == 3'(PAIRS - 1))
          complete <= partial + found;
      end
    end

  // requests taken and not yet answered into the transmit queue
  logic [10:0] count;

  always_ff @(posedge clk)
    if (rst) begin
      count   <= '0;
      drained <= 1'b1;
    end else begin
      count   <= count + 11'(complete) - 11'(txq_push[0]) - 11'(txq_push[1]);
      drained <= count == 0 && complete == 0 && !taken && !rxq_valid;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && 12'(count) + 12'(complete) < 12'(txq_push[0]) + 12'(txq_push[1]))
      $error("reply pushed for a request the core did not take");
`endif

endmodule
