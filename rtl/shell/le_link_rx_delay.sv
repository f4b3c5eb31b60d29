module le_link_rx_delay (
  input  logic                               clk,
  input  logic                               rst,
  input  logic [le_pkg::RX_LANES-1:0]        steady,
  input  logic [le_pkg::RX_LANES-1:0][1:0]   slip,
  input  logic [le_pkg::RX_LANES-1:0][3:0]   phase,
  output logic                               delay_load_n,
  output logic [le_pkg::RX_LANES-1:0]        delay_move,
  output logic                               calibrated
);

  import le_pkg::*;
  import le_link_pkg::*;

  // a step shows in the lane's alignment within a block, and is judged four blocks later
  localparam int JUDGE_AFTER = 16 + 4 * TRAIN_CYCLES;

  localparam logic [2:0] LOAD  = 3'd0;
  localparam logic [2:0] JUDGE = 3'd1;
  localparam logic [2:0] STEP  = 3'd2;
  localparam logic [2:0] PLACE = 3'd3;
  localparam logic [2:0] DONE  = 3'd4;

  logic [2:0]                state;
  logic                      placing;
  logic [5:0]                timer;
  logic [6:0]                tap;
  logic [RX_LANES-1:0]       seen, found, found_now;
  logic [RX_LANES-1:0][5:0]  signature;
  logic [RX_LANES-1:0][6:0]  centre;
  logic [6:0]                tap_centre;

  // a data edge is the first step at which a lane's slip or block position changes,
  // or at which it stops holding a steady alignment
  always_comb
    for (int lane = 0; lane < RX_LANES; lane++)
      found_now[lane] = found[lane] || (seen[lane] && (!steady[lane] || signature[lane] != {slip[lane], phase[lane]}));

  // the centre of the eye is half a bit either side of an edge at this step
  assign tap_centre = (tap >= 7'(HALF_BIT)) ? tap - 7'(HALF_BIT) : tap + 7'(HALF_BIT);

  always_ff @(posedge clk)
    if (rst) begin
      state        <= LOAD;
      placing      <= 1'b0;
      timer        <= '0;
      tap          <= '0;
      seen         <= '0;
      found        <= '0;
      centre       <= '0;
      delay_load_n <= 1'b0;
      delay_move   <= '0;
      calibrated   <= 1'b0;
    end else begin
      delay_move <= '0;
      case (state)
        // scan up from the smallest delay, then load it again to place each lane
        LOAD: begin
          delay_load_n <= 1'b0;
          timer        <= timer + 1'b1;
          if (timer == 6'd1) begin
            delay_load_n <= 1'b1;
            timer        <= '0;
            tap          <= '0;
            state        <= placing ? PLACE : JUDGE;
          end
        end

        JUDGE: begin
          timer <= timer + 1'b1;
          if (timer == 6'(JUDGE_AFTER - 1)) begin
            timer <= '0;
            for (int lane = 0; lane < RX_LANES; lane++)
              if (!found[lane]) begin
                found[lane]     <= found_now[lane];
                centre[lane]    <= found_now[lane] ? tap_centre : '0;
                seen[lane]      <= steady[lane];
                signature[lane] <= {slip[lane], phase[lane]};
              end
            placing <= &found_now || tap == 7'(DELAY_STEPS - 1);
            state   <= (&found_now || tap == 7'(DELAY_STEPS - 1)) ? LOAD : STEP;
          end
        end

        STEP: begin
          delay_move <= '1;
          tap        <= tap + 1'b1;
          state      <= JUDGE;
        end

        // up to each lane's centre, a step every two cycles
        PLACE: begin
          timer <= timer + 1'b1;
          if (!timer[0])
            for (int lane = 0; lane < RX_LANES; lane++)
              delay_move[lane] <= centre[lane] > tap;
          else
            tap <= tap + 1'b1;
          if (timer[0] && tap == 7'(DELAY_STEPS - 1))
            state <= DONE;
        end

        default:
          calibrated <= 1'b1;
      endcase
    end

endmodule
