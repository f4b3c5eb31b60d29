module le_regs_request (
  input  logic clk,
  input  logic rst,
  input  logic want,
  input  logic hold,
  input  logic acknowledge,
  output logic request,
  output logic pending,
  output logic complete
);

  logic acknowledge_seen;
  logic wanted;
  logic launch;

  le_sync acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // a new request waits until the previous one is fully released
  assign launch = wanted && !hold && !request && !acknowledge_seen;

  always_ff @(posedge clk)
    if (rst) begin
      wanted  <= 1'b0;
      request <= 1'b0;
    end else begin
      if (want)
        wanted <= 1'b1;
      else if (launch)
        wanted <= 1'b0;

      if (launch)
        request <= 1'b1;
      else if (complete)
        request <= 1'b0;
    end

  assign pending  = wanted || request;
  assign complete = request && acknowledge_seen;

endmodule
