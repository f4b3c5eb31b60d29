module le_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // cleared at configuration like every flop of the device, which the reset handshakes of the
  // async FIFOs rely on
  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] stage = '0;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++)
      stage[i] <= stage[i-1];
  end

  assign q = stage[STAGES-1];

endmodule
