module le_cdc_example (
  input  logic        a_clk,
  input  logic        a_rst,
  input  logic        b_clk,
  input  logic        b_rst,

  input  logic        push,
  input  logic [7:0]  push_data,
  output logic        push_full,
  output logic [4:0]  push_room,
  input  logic        pop,
  output logic [7:0]  pop_data,
  output logic        pop_valid,

  input  logic        back_push,
  input  logic [35:0] back_data,
  output logic        back_full,
  input  logic        back_pop,
  output logic [35:0] back_out,
  output logic        back_valid,

  input  logic        send,
  input  logic [15:0] send_data,
  output logic [15:0] taken
);

  // lut ram queue from a to b
  logic [7:0] pop_word;

  le_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_forward (
    .wr_clk(a_clk), .wr_rst(a_rst), .wr_en(push), .wr_data(push_data), .wr_full(push_full), .wr_room(push_room),
    .rd_clk(b_clk), .rd_rst(b_rst), .rd_en(pop), .rd_data(pop_word), .rd_valid(pop_valid)
  );

  always_ff @(posedge b_clk)
    pop_data <= pop_word;

  // block ram queue from b to a
  /* verilator lint_off PINCONNECTEMPTY */
  le_async_fifo #(.WIDTH(36), .DEPTH_LOG2(9), .BLOCK_RAM(1)) u_backward (
    .wr_clk(b_clk), .wr_rst(b_rst), .wr_en(back_push), .wr_data(back_data), .wr_full(back_full), .wr_room(),
    .rd_clk(a_clk), .rd_rst(a_rst), .rd_en(back_pop), .rd_data(back_out), .rd_valid(back_valid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // toggle handshake from a to b
  logic        toggle;
  logic [15:0] held;
  logic        toggle_seen;
  logic        toggle_last;

  always_ff @(posedge a_clk)
    if (a_rst)
      toggle <= 1'b0;
    else if (send) begin
      toggle <= !toggle;
      held   <= send_data;
    end

  le_sync u_toggle_sync (.clk(b_clk), .d(toggle), .q(toggle_seen));

  always_ff @(posedge b_clk) begin
    toggle_last <= toggle_seen;
    if (toggle_seen != toggle_last)
      taken <= held;
  end

endmodule
