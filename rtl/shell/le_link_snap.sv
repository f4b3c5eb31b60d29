module le_link_snap #(
  parameter int COUNTERS = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [COUNTERS-1:0]      count,

  input  logic                     mgmt_clk,
  input  logic                     mgmt_rst,
  input  logic                     snap_req,
  output logic                     snap_done,
  output logic [COUNTERS*32-1:0]   counts
);

  // counters in their own domain
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk)
    if (rst)
      counter <= '0;
    else
      for (int i = 0; i < COUNTERS; i++)
        counter[i] <= counter[i] + 32'(count[i]);

  // copy on a request edge, then answer
  logic request, request_seen, answer, answer_seen;

  le_sync u_request_sync (.clk(clk), .d(request), .q(request_seen));

  always_ff @(posedge clk) begin
    answer <= request_seen;
    if (rst)
      counts <= '0;
    else if (request_seen != answer)
      counts <= counter;
  end

  // management side
  // a stopped domain clock (no forwarded clock from the host) would hold the handshake
  // for good, so the request gives up after 255 cycles and the copies stay as they were
  logic       pending;
  logic [7:0] waited;

  le_sync u_answer_sync (.clk(mgmt_clk), .d(answer), .q(answer_seen));

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      request   <= 1'b0;
      pending   <= 1'b0;
      waited    <= '0;
      snap_done <= 1'b0;
    end else begin
      snap_done <= 1'b0;
      if (!pending) begin
        if (snap_req) begin
          request <= !request;
          pending <= 1'b1;
          waited  <= '0;
        end
      end else begin
        waited <= waited + 1'b1;
        if (answer_seen == request || &waited) begin
          pending   <= 1'b0;
          snap_done <= 1'b1;
        end
      end
    end

endmodule
