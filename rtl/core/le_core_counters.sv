module le_core_counters #(
  parameter int COUNT = le_pkg::CORE_COUNTERS
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [COUNT-1:0][1:0]      add,
  input  logic                       snap_req,
  output logic                       snap_done,
  input  logic [le_pkg::CORE_INDEX_W-1:0] count_index,
  output logic [31:0]                count_word
);

  logic [COUNT-1:0][31:0] count;

  always_ff @(posedge clk)
    if (rst)
      count <= '0;
    else
      for (int i = 0; i < COUNT; i++)
        count[i] <= count[i] + 32'(add[i]);

  // the register port reads the snapshot a word at a time after the answer, so it is
  // kept through a core reset and changes only on a request
  /* verilator lint_off PROCASSINIT */
  logic [COUNT-1:0][31:0] snapshot = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (rst)
      snap_done <= 1'b0;
    else
      snap_done <= snap_req;

  always_ff @(posedge clk)
    if (snap_req)
      snapshot <= count;

  // word select, indexed from the register port's clock
  assign count_word = int'(count_index) < COUNT ? snapshot[count_index] : '0;

endmodule
