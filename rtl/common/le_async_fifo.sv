module le_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter bit BLOCK_RAM  = 0,
  parameter bit OUTPUT_REG = 0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_room,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_valid
);

  localparam int DEPTH   = 1 << DEPTH_LOG2;
  localparam int PTR_W   = DEPTH_LOG2 + 1;

  function automatic logic [PTR_W-1:0] to_gray(logic [PTR_W-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // each bit is one flat XOR, as a chain through the bits above it maps to a LUT per bit
  function automatic logic [PTR_W-1:0] from_gray(logic [PTR_W-1:0] g);
    logic [PTR_W-1:0] b;
    for (int i = 0; i < PTR_W; i++)
      b[i] = ^(g >> i);
    return b;
  endfunction

  // reset exchange
  // A reset of either side empties the queue through a four-phase handshake in each direction.
  // A side raises its request at its own reset and holds it until the other side answers. The
  // answering side clears its pointer while it sees the request, and the requesting side clears
  // its own once it sees the answer, so each pointer is cleared only while the other side is
  // blocked. Nothing completes without both clocks, so a side whose partner's clock has stopped
  // stays blocked until that clock runs again, whatever the length of either reset.
  logic wr_request = 1'b0, wr_answer = 1'b0, wr_pending = 1'b0, wr_answered = 1'b0;
  logic rd_request = 1'b0, rd_answer = 1'b0, rd_pending = 1'b0, rd_answered = 1'b0;
  logic rd_request_at_wr, rd_answer_at_wr, wr_request_at_rd, wr_answer_at_rd;
  logic [2:0] wr_settle = '0, rd_settle = '0;
  logic wr_blocked = 1'b0, rd_blocked = 1'b0;
  logic wr_blocked_next, rd_blocked_next;
  logic wr_clear, rd_clear;
  logic wr_in_reset, rd_in_reset;

  le_sync #(.WIDTH(2)) u_rd_flags_sync (.clk(wr_clk), .d({rd_request, rd_answer}), .q({rd_request_at_wr, rd_answer_at_wr}));
  le_sync #(.WIDTH(2)) u_wr_flags_sync (.clk(rd_clk), .d({wr_request, wr_answer}), .q({wr_request_at_rd, wr_answer_at_rd}));

  // a new request waits until the answer to the last one has gone, so every answer seen is fresh
  always_ff @(posedge wr_clk) begin
    wr_pending  <= !wr_request && (wr_rst || wr_pending) && rd_answer_at_wr;
    wr_request  <= wr_request ? wr_rst || !wr_answered : (wr_rst || wr_pending) && !rd_answer_at_wr;
    wr_answered <= wr_request && (wr_answered || rd_answer_at_wr);
    wr_answer   <= rd_request_at_wr;
    wr_settle   <= {wr_settle[1:0], rd_request_at_wr || rd_answer_at_wr};
    wr_blocked  <= wr_blocked_next;
  end

  always_ff @(posedge rd_clk) begin
    rd_pending  <= !rd_request && (rd_rst || rd_pending) && wr_answer_at_rd;
    rd_request  <= rd_request ? rd_rst || !rd_answered : (rd_rst || rd_pending) && !wr_answer_at_rd;
    rd_answered <= rd_request && (rd_answered || wr_answer_at_rd);
    rd_answer   <= wr_request_at_rd;
    rd_settle   <= {rd_settle[1:0], wr_request_at_rd || wr_answer_at_rd};
    rd_blocked  <= rd_blocked_next;
  end

  // Each side stays blocked for three cycles after the other side's flags fall, because the other
  // side cleared its pointer before dropping them and the pointer's synchronizer must catch up.
  assign wr_blocked_next = wr_rst || wr_pending || wr_request || wr_answer || rd_request_at_wr || rd_answer_at_wr
                           || wr_settle != 0;
  assign rd_blocked_next = rd_rst || rd_pending || rd_request || rd_answer || wr_request_at_rd || wr_answer_at_rd
                           || rd_settle != 0;

  assign wr_clear = rd_request_at_wr || (wr_request && rd_answer_at_wr);
  assign rd_clear = wr_request_at_rd || (rd_request && wr_answer_at_rd);

  // Each side is blocked from a register, so its enables start at a flop. The block starts a cycle
  // after the other side's request is seen, and in that cycle the pointer clear overrides any move.
  assign wr_in_reset = wr_rst || wr_blocked;
  assign rd_in_reset = rd_rst || rd_blocked;

  logic [PTR_W-1:0] wr_bin, wr_gray;
  logic [PTR_W-1:0] rd_bin, rd_gray;

  // storage, left unread when the block RAM is read through its output register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] mem [DEPTH];
  /* verilator lint_on UNUSEDSIGNAL */

  // write side
  // the room is registered from the next write pointer and a registered copy
  // of the read pointer, so the write enable sees a flop; it may under-report
  // by the reads of the last cycle
  logic [PTR_W-1:0]      rd_gray_at_wr, wr_limit;
  logic [DEPTH_LOG2:0]   room_q, room_held, room_taken;
  logic                  room_none;
  logic                  wr_take;

  le_sync #(.WIDTH(PTR_W)) u_rd_ptr_sync (.clk(wr_clk), .d(rd_gray), .q(rd_gray_at_wr));

  // the write pointer at which the queue is full, one depth past the read pointer
  always_ff @(posedge wr_clk)
    wr_limit <= from_gray(rd_gray_at_wr) ^ PTR_W'(DEPTH);

  assign wr_room    = wr_in_reset ? '0 : room_q;
  assign wr_full    = wr_in_reset || room_none;
  assign wr_take    = wr_en && !wr_full;

  // both outcomes are computed from flops, each in one carry chain, and the write only selects one
  assign room_held  = wr_limit - wr_bin;
  assign room_taken = wr_limit + ~wr_bin;

  always_ff @(posedge wr_clk)
    if (wr_in_reset) begin
      room_q    <= '0;
      room_none <= 1'b1;
    end else begin
      room_q    <= wr_take ? room_taken : room_held;
      room_none <= wr_take ? room_taken == 0 : room_held == 0;
    end

  always_ff @(posedge wr_clk)
    if (wr_take)
      mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  // read side
  // the pointers are compared in Gray code, which equals the binary compare and
  // needs no conversion
  logic [PTR_W-1:0] wr_gray_at_rd, wr_gray_seen;
  logic             rd_nonempty;

  le_sync #(.WIDTH(PTR_W)) u_wr_ptr_sync (.clk(rd_clk), .d(wr_gray), .q(wr_gray_at_rd));

  always_ff @(posedge rd_clk)
    wr_gray_seen <= wr_gray_at_rd;

  assign rd_nonempty = !rd_in_reset && wr_gray_seen != rd_gray;

  // read pointer, moved by each storage branch's own fetch or pop
  logic rd_move;

  always_ff @(posedge rd_clk)
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_move) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  if (BLOCK_RAM && OUTPUT_REG) begin : g_block_out
    // The word passes the block RAM's latch and then its output register, each a stage
    // with its own valid flag. The valid flag of the pointer compare is registered as in
    // the LUT branch, so the fetch, the RAM's clock enables and the pointer enables are
    // one LUT of flops and the reader's pop.
    logic             latch_valid, out_valid, out_open, fetch;
    logic             rd_open, filled;
    (* keep *) logic  filled_kept, filled_moved;

    assign out_open = !out_valid || rd_en;
    assign fetch    = filled && !rd_rst && (!latch_valid || out_open);
    assign rd_move  = fetch;
    assign rd_open  = !rd_blocked_next;

    le_block_ram #(.WIDTH(WIDTH), .ADDRESS_W(DEPTH_LOG2)) u_ram (
      .wr_clk     (wr_clk),
      .wr_en      (wr_take),
      .wr_address (wr_bin[DEPTH_LOG2-1:0]),
      .wr_data    (wr_data),
      .rd_clk     (rd_clk),
      .rd_en      (fetch),
      .rd_out_en  (out_open),
      .rd_address (rd_bin[DEPTH_LOG2-1:0]),
      .rd_data    (rd_data)
    );

    // The Gray pointer after the next move is kept in a register, and each compare is kept
    // as a net of flops alone, so the clear and the fetch select among them in the last LUTs.
    logic [PTR_W-1:0] rd_gray_ahead;
    (* keep *) logic  differs_kept, differs_moved, differs_cleared;

    always_ff @(posedge rd_clk)
      if (rd_clear)
        rd_gray_ahead <= to_gray(PTR_W'(1));
      else if (fetch)
        rd_gray_ahead <= to_gray(rd_bin + PTR_W'(2));

    assign differs_kept    = wr_gray_at_rd != rd_gray;
    assign differs_moved   = wr_gray_at_rd != rd_gray_ahead;
    assign differs_cleared = wr_gray_at_rd != '0;
    assign filled_kept     = rd_open && (rd_clear ? differs_cleared : differs_kept);
    assign filled_moved    = rd_open && (rd_clear ? differs_cleared : differs_moved);

    always_ff @(posedge rd_clk)
      filled <= fetch ? filled_moved : filled_kept;

    always_ff @(posedge rd_clk)
      if (rd_in_reset) begin
        latch_valid <= 1'b0;
        out_valid   <= 1'b0;
      end else begin
        if (fetch)
          latch_valid <= 1'b1;
        else if (out_open)
          latch_valid <= 1'b0;
        if (out_open)
          out_valid <= latch_valid;
      end

    assign rd_valid = out_valid && !rd_blocked;

`ifndef SYNTHESIS
    always @(posedge rd_clk)
      if ((filled && !rd_rst) != rd_nonempty)
        $error("registered valid %0b differs from the pointer compare", filled);
`endif
  end else if (BLOCK_RAM) begin : g_block
    // registered read with a show-ahead output word
    logic             out_valid;
    logic             fetch;
    logic [WIDTH-1:0] ram_q;

    assign fetch = rd_nonempty && (!out_valid || rd_en);
    assign rd_move = fetch;

    always_ff @(posedge rd_clk)
      if (fetch)
        ram_q <= mem[rd_bin[DEPTH_LOG2-1:0]];

    always_ff @(posedge rd_clk)
      if (rd_in_reset)
        out_valid <= 1'b0;
      else if (fetch)
        out_valid <= 1'b1;
      else if (rd_en)
        out_valid <= 1'b0;

    assign rd_data  = ram_q;
    assign rd_valid = out_valid && !rd_blocked;
  end else begin : g_lut
    // the valid flag is registered from the next pointers and the next blocked flag, so a
    // reader's pop sees a flop and the reset input rather than the pointer compare
    logic rd_take, rd_open, filled;

    // both outcomes of a pop are kept as nets, so that the pop selects one in the last LUT
    (* keep *) logic filled_kept, filled_moved;

    assign rd_take  = rd_en && rd_valid;
    assign rd_move  = rd_take;
    assign rd_open  = !rd_blocked_next;

    // the next pointers are compared in gray code, as the write pointer arrives
    assign filled_kept  = rd_open && wr_gray_at_rd != (rd_clear ? '0 : rd_gray);
    assign filled_moved = rd_open && wr_gray_at_rd != (rd_clear ? '0 : to_gray(rd_bin + 1'b1));

    always_ff @(posedge rd_clk)
      filled <= rd_take ? filled_moved : filled_kept;

    assign rd_data  = mem[rd_bin[DEPTH_LOG2-1:0]];
    assign rd_valid = filled && !rd_rst;

`ifndef SYNTHESIS
    always @(posedge rd_clk)
      if (rd_valid != rd_nonempty)
        $error("registered valid %0b differs from the pointer compare", rd_valid);
`endif
  end

`ifndef SYNTHESIS
  // pointer clears against the blocked flags
  // Every clear that moves a pointer starts a new epoch, which follows the pointer through
  // flops as deep as its synchronizer. An epoch may enter the other side's compare register
  // only while that side is blocked, and already was a cycle before, so a flag captured one
  // cycle late by its synchronizer is still in time.
  int wr_epoch = 0;
  int rd_epoch = 0;
  int wr_epoch_sync, wr_epoch_at_rd, wr_epoch_seen;
  int rd_epoch_sync, rd_epoch_at_wr, rd_epoch_seen;

  always_ff @(posedge wr_clk)
    if (wr_clear && wr_bin != 0)
      wr_epoch <= wr_epoch + 1;

  always_ff @(posedge rd_clk)
    if (rd_clear && rd_bin != 0)
      rd_epoch <= rd_epoch + 1;

  always_ff @(posedge rd_clk) begin
    wr_epoch_sync  <= wr_epoch;
    wr_epoch_at_rd <= wr_epoch_sync;
    wr_epoch_seen  <= wr_epoch_at_rd;
  end

  always_ff @(posedge wr_clk) begin
    rd_epoch_sync  <= rd_epoch;
    rd_epoch_at_wr <= rd_epoch_sync;
    rd_epoch_seen  <= rd_epoch_at_wr;
  end

  always @(posedge rd_clk)
    if (wr_epoch_at_rd != wr_epoch_seen && !rd_in_reset)
      $error("cleared write pointer reached the read side before it was blocked");

  always @(posedge wr_clk)
    if (rd_epoch_at_wr != rd_epoch_seen && !wr_in_reset)
      $error("cleared read pointer reached the write side before it was blocked");
`endif

endmodule
