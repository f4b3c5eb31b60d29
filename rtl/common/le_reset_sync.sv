module le_reset_sync (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  (* async_reg = "true" *) logic [2:0] stage = 3'b111;

  always_ff @(posedge clk or posedge arst)
    if (arst)
      stage <= '1;
    else
      stage <= {stage[1:0], 1'b0};

  assign rst = stage[2];

endmodule
