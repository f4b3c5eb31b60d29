module le_regs_agent #(
  parameter int               WIDTH   = 32,
  parameter logic [WIDTH-1:0] REFUSED = '0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             request,
  output logic             acknowledge,
  output logic [WIDTH-1:0] held,

  output logic             start,
  input  logic             done,
  input  logic [WIDTH-1:0] result
);

  logic request_seen;
  logic issued;
  logic running;

  le_sync request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // the agent follows the request level rather than the local reset, so a
  // request is always answered, and refused while the target is in reset
  always_ff @(posedge clk) begin
    start <= 1'b0;

    if (!request_seen) begin
      issued      <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!acknowledge) begin
      if (issued && done) begin
        acknowledge <= 1'b1;
        held        <= result;
      end else if (rst) begin
        acknowledge <= 1'b1;
        held        <= REFUSED;
      end else if (!issued && !running) begin
        start  <= 1'b1;
        issued <= 1'b1;
      end
    end
  end

  // a start whose request was withdrawn still runs to its done, and the next
  // start waits for it
  always_ff @(posedge clk)
    if (rst || done)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;

endmodule
