module le_core_counters #(
  parameter int COUNT = le_pkg::CORE_COUNTERS
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [COUNT-1:0][1:0]    add,
  input  logic                     snap_req,
  output logic                     snap_done,
  output logic [COUNT*32-1:0]      snapshot
);

  logic [COUNT-1:0][31:0] count;

  always_ff @(posedge clk)
    if (rst)
      count <= '0;
    else
      for (int i = 0; i < COUNT; i++)
        count[i] <= count[i] + 32'(add[i]);

  always_ff @(posedge clk)
    if (rst) begin
      snap_done <= 1'b0;
      snapshot  <= '0;
    end else begin
      snap_done <= snap_req;
      if (snap_req)
        snapshot <= count;
    end

endmodule
