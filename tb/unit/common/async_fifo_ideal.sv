// Behavioural stand-in for le_async_fifo with the same ports, for checking the testbench
// itself. Each side reads the other side's state directly, without synchronizers, so the
// queue empties at the edge that sees a reset and both sides stay blocked until each has
// had an edge out of reset since.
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

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] mem [DEPTH];

  int wr_count = 0, rd_count = 0;
  int wr_base = 0, rd_base = 0;
  int wr_resets = 0, rd_resets = 0;
  int wr_ack = 0, rd_ack = 0;
  bit wr_seen = 0, rd_seen = 0;

  int  base, first, queued;
  bit  blocked;

  assign base    = wr_base > rd_base ? wr_base : rd_base;
  assign first   = rd_count > base ? rd_count : base;
  assign queued  = wr_count - first;
  assign blocked = wr_ack != wr_resets + rd_resets || rd_ack != wr_resets + rd_resets;

  assign wr_full  = blocked || wr_rst || queued >= DEPTH;
  assign wr_room  = wr_full ? '0 : (DEPTH_LOG2 + 1)'(DEPTH - queued);
  assign rd_valid = !blocked && !rd_rst && queued > 0;
  assign rd_data  = mem[first % DEPTH];

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) begin
      mem[wr_count % DEPTH] <= wr_data;
      wr_count <= wr_count + 1;
    end
    if (wr_rst && !wr_seen) begin
      wr_resets <= wr_resets + 1;
      wr_base   <= wr_count;
    end
    wr_seen <= wr_rst;
    if (!wr_rst)
      wr_ack <= wr_resets + rd_resets;
  end

  always @(posedge rd_clk) begin
    if (rd_en && rd_valid)
      rd_count <= first + 1;
    if (rd_rst && !rd_seen) begin
      rd_resets <= rd_resets + 1;
      rd_base   <= wr_count;
    end
    rd_seen <= rd_rst;
    if (!rd_rst)
      rd_ack <= wr_resets + rd_resets;
  end

endmodule
