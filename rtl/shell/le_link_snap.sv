module le_link_snap #(
  parameter int COUNTERS = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [COUNTERS-1:0]           count,

  input  logic                          mgmt_clk,
  input  logic                          mgmt_rst,
  input  logic                          snap_req,
  output logic                          snap_done,
  output logic                          snap_missed,
  input  logic [$clog2(COUNTERS)-1:0]   count_index,
  output logic [31:0]                   count_word
);

  // counters in their own domain
  // The events are registered once more here, because the counters sit with the register
  // port at the top of the link's region, and the receive framer's verdict would otherwise
  // reach them in the cycle it is decided.
  logic [COUNTERS-1:0]       count_q;
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk)
    if (rst) begin
      count_q <= '0;
      counter <= '0;
    end else begin
      count_q <= count;
      for (int i = 0; i < COUNTERS; i++)
        counter[i] <= counter[i] + 32'(count_q[i]);
    end

  // copy on a request edge, then answer
  // the copy is not cleared by the link reset, since the register port may be reading it
  logic request, request_seen, answer, answer_seen;

  /* verilator lint_off PROCASSINIT */
  logic [COUNTERS-1:0][31:0] counts = '0;
  /* verilator lint_on PROCASSINIT */

  le_sync u_request_sync (.clk(clk), .d(request), .q(request_seen));

  always_ff @(posedge clk) begin
    answer <= request_seen;
    if (request_seen != answer)
      counts <= counter;
  end

  // management side
  // a stopped domain clock (no forwarded clock from the host) would hold the handshake
  // for good, so the request gives up after 255 cycles and reports the copy as missed
  // a request that gave up stays outstanding, and the next one is toggled only after its
  // answer, so that a late answer cannot change the copy while the register port reads it
  logic       pending;
  logic       issued;
  logic [7:0] waited;

  le_sync u_answer_sync (.clk(mgmt_clk), .d(answer), .q(answer_seen));

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      request     <= 1'b0;
      pending     <= 1'b0;
      issued      <= 1'b0;
      waited      <= '0;
      snap_done   <= 1'b0;
      snap_missed <= 1'b0;
    end else begin
      snap_done <= 1'b0;
      if (!pending) begin
        if (snap_req) begin
          pending <= 1'b1;
          issued  <= 1'b0;
          waited  <= '0;
        end
      end else begin
        waited <= waited + 1'b1;
        if (answer_seen == request && !issued) begin
          request <= !request;
          issued  <= 1'b1;
        end else if (answer_seen == request || &waited) begin
          pending     <= 1'b0;
          snap_done   <= 1'b1;
          snap_missed <= answer_seen != request;
        end
      end
    end

  // word select, registered here at the far side of the die from the register port
  always_ff @(posedge mgmt_clk)
    count_word <= counts[count_index];

endmodule
