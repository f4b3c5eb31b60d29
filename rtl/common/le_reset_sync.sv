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

  // further copies of the last stage, one per group of loads, released in the same cycle
  for (genvar c = 1; c < COPIES; c++) begin : copy
    (* keep *) logic last = 1'b1;

    always_ff @(posedge clk or posedge arst)
      if (arst)
        last <= 1'b1;
      else
        last <= stage[1];

    assign rst[c] = last;
  end

endmodule
