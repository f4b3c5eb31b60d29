module le_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              arst,
  output logic [COPIES-1:0] rst
);

  (* async_reg = "true" *) logic [2:0] stage = 3'b111;

  always_ff @(posedge clk or posedge arst)
    if (arst)
      stage <= '1;
    else
      stage <= {stage[1:0], 1'b0};

  assign rst[0] = stage[2];

  // further copies of the last stage, one per group of loads, released in the same cycle; they
  // are device flops because synthesis merged inferred copies into one, keep or not
  for (genvar c = 1; c < COPIES; c++) begin : copy
    FD1S3BX u_last (.PD(arst), .D(stage[1]), .CK(clk), .Q(rst[c]));
  end

endmodule
