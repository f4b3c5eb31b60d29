module le_lane_align (
  input  logic       clk,
  input  logic       rst,
  input  logic       hunt,
  input  logic [3:0] bits,
  input  logic [3:0] block_phase,
  output logic [3:0] aligned,
  output logic [1:0] slip,
  output logic [3:0] phase,
  output logic       steady,
  output logic       good
);

  import le_link_pkg::*;

  logic [3:0] previous;
  logic [7:0] window, window_seen;
  logic [3:0] block_phase_seen;
  logic [3:0] hit;
  logic [1:0] first_hit;
  logic [3:0] position;
  logic [2:0] blocks;
  logic [3:0] at_slip, seen_at_slip;
  logic       pattern_ok;

  assign window  = {previous, bits};
  assign at_slip = window[7 - slip -: 4];

  // The block search and the pattern checks run a cycle behind the data, on registered copies
  // of the window and the block phase, because the gearbox registers lie along the left edge
  // by their pins. A block is found and checked in the same order as the words arrive.
  always_ff @(posedge clk) begin
    window_seen      <= window;
    block_phase_seen <= block_phase;
  end

  assign seen_at_slip = window_seen[7 - slip -: 4];

  always_comb begin
    first_hit = '0;
    for (int k = 3; k >= 0; k--) begin
      hit[k] = window_seen[7 - k -: 4] == 4'b1111;
      if (hit[k])
        first_hit = 2'(k);
    end
  end

  // expected nibble at each position of the block
  always_comb
    case (position)
      4'd0:    pattern_ok = seen_at_slip == 4'b1111;
      4'd3:    pattern_ok = seen_at_slip[3:1] == 3'b000;
      default: pattern_ok = seen_at_slip == 4'b0000;
    endcase

  always_ff @(posedge clk) begin
    previous <= bits;
    aligned  <= at_slip;
  end

  always_ff @(posedge clk)
    if (rst) begin
      slip     <= '0;
      position <= '0;
      phase    <= '0;
      blocks   <= '0;
    end else if (hunt) begin
      if (blocks == 0) begin
        if (|hit) begin
          slip     <= first_hit;
          phase    <= block_phase_seen;
          position <= 4'd1;
          blocks   <= 3'd1;
        end
      end else begin
        position <= (position == 4'(TRAIN_CYCLES - 1)) ? '0 : position + 1'b1;
        if (!pattern_ok)
          blocks <= '0;
        else if (position == 0 && blocks != 3'(LOCK_BLOCKS))
          blocks <= blocks + 1'b1;
      end
    end

  assign steady = blocks >= 3'd2;
  assign good   = blocks == 3'(LOCK_BLOCKS);

endmodule
