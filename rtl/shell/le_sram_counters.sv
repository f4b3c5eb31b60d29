module le_sram_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  read,
  input  logic [1:0]  write,
  input  logic        snap_req,
  input  logic [1:0]  count_index,
  output logic [31:0] count_word
);

  // The ports lie at opposite edges of the die, so their events are registered here
  // before they reach the adders, and the counts lag the accesses by a cycle.
  logic [1:0] read_seen, write_seen;

  always_ff @(posedge clk) begin
    read_seen  <= read;
    write_seen <= write;
  end

  logic [2:0][31:0] count;

  always_ff @(posedge clk)
    if (rst) begin
      count <= '0;
    end else begin
      count[0] <= count[0] + 32'(read_seen[0]);
      count[1] <= count[1] + 32'(read_seen[1]);
      count[2] <= count[2] + {30'd0, write_seen[0] & write_seen[1], write_seen[0] ^ write_seen[1]};
    end

  // kept through a reset, because the register port may be reading it
  /* verilator lint_off PROCASSINIT */
  logic [2:0][31:0] snapshot = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (snap_req)
      snapshot <= count;

  // word select, indexed from the register port's clock
  assign count_word = count_index == 2'd3 ? '0 : snapshot[count_index];

endmodule
