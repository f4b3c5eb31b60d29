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

  localparam logic [2:0] LOAD   = 3'd0;
  localparam logic [2:0] JUDGE  = 3'd1;
  localparam logic [2:0] DECIDE = 3'd2;
  localparam logic [2:0] STEP   = 3'd3;
  localparam logic [2:0] PLACE  = 3'd4;
  localparam logic [2:0] DONE   = 3'd5;

  logic [2:0]                state;
  logic                      placing;
  logic [5:0]                timer;
  logic [6:0]                tap, tap_centre;
  logic                      last_tap, judge_soon, all_found, place_step;
  logic [RX_LANES-1:0]       judging, seen, found, found_now;
  logic [RX_LANES-1:0][5:0]  signature;
  logic [RX_LANES-1:0][6:0]  centre;

  // figures of the tap, which holds still for a whole judgement
  always_ff @(posedge clk) begin
    tap_centre <= (tap >= 7'(HALF_BIT)) ? tap - 7'(HALF_BIT) : tap + 7'(HALF_BIT);
    last_tap   <= tap == 7'(DELAY_STEPS - 1);
    all_found  <= &found;
  end

  // lanes judged in the last cycle of JUDGE, each by its own flag registered a cycle ahead
  always_ff @(posedge clk) begin
    judge_soon <= !rst && state == JUDGE && timer == 6'(JUDGE_AFTER - 3);
    judging    <= {RX_LANES{judge_soon && !rst}} & ~found;
  end

  // a data edge is the first step at which a lane's slip or block position changes,
  // or at which it stops holding a steady alignment
  // The lanes are sampled and compared a cycle before they are judged, and the samples are
  // kept with the verdict, so every figure of one judgement comes from the same cycle.
  logic [RX_LANES-1:0]      found_then, steady_then;
  logic [RX_LANES-1:0][5:0] signature_then;

  always_comb
    for (int lane = 0; lane < RX_LANES; lane++)
      found_now[lane] = seen[lane] && (!steady[lane] || signature[lane] != {slip[lane], phase[lane]});

  always_ff @(posedge clk)
    for (int lane = 0; lane < RX_LANES; lane++) begin
      found_then[lane]     <= found_now[lane];
      steady_then[lane]    <= steady[lane];
      signature_then[lane] <= {slip[lane], phase[lane]};
    end

  always_ff @(posedge clk)
    for (int lane = 0; lane < RX_LANES; lane++)
      if (rst) begin
        seen[lane]  <= 1'b0;
        found[lane] <= 1'b0;
      end else if (judging[lane]) begin
        seen[lane]  <= steady_then[lane];
        found[lane] <= found_then[lane];
      end

  // the centre of the eye is half a bit either side of an edge at this step
  // While placing, each lane steps until its centre has counted down to zero, which is the
  // same number of steps as the placing steps below the centre, but needs no shared tap.
  always_ff @(posedge clk)
    place_step <= !rst && state == PLACE && !timer[0];

  always_ff @(posedge clk)
    for (int lane = 0; lane < RX_LANES; lane++)
      if (judging[lane]) begin
        signature[lane] <= signature_then[lane];
        centre[lane]    <= found_then[lane] ? tap_centre : '0;
      end else if (place_step && centre[lane] != 0) begin
        centre[lane] <= centre[lane] - 1'b1;
      end

  // moves: every lane on a scan step, and while placing each lane short of its centre
  always_ff @(posedge clk)
    for (int lane = 0; lane < RX_LANES; lane++)
      delay_move[lane] <= !rst && (state == STEP || (place_step && centre[lane] != 0));

  // control
  always_ff @(posedge clk)
    if (rst) begin
      state        <= LOAD;
      placing      <= 1'b0;
      timer        <= '0;
      tap          <= '0;
      delay_load_n <= 1'b0;
      calibrated   <= 1'b0;
    end else begin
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
            state <= DECIDE;
          end
        end

        // the judged lanes are counted a cycle after the judgement
        DECIDE: begin
          timer <= timer + 1'b1;
          if (timer[0]) begin
            timer   <= '0;
            placing <= all_found || last_tap;
            state   <= (all_found || last_tap) ? LOAD : STEP;
          end
        end

        STEP: begin
          tap   <= tap + 1'b1;
          state <= JUDGE;
        end

        // up to each lane's centre, a step every two cycles
        PLACE: begin
          timer <= timer + 1'b1;
          if (timer[0])
            tap <= tap + 1'b1;
          if (timer[0] && last_tap)
            state <= DONE;
        end

        default:
          calibrated <= 1'b1;
      endcase
    end

`ifndef SYNTHESIS
  // registered figures against the live tap and lanes where they are used
  always @(posedge clk)
    if (!rst) begin
      if (judging != ((state == JUDGE && timer == 6'(JUDGE_AFTER - 1)) ? ~found : '0))
        $error("lanes judged outside the last cycle of a judgement");
      if (|judging && tap_centre != ((tap >= 7'(HALF_BIT)) ? tap - 7'(HALF_BIT) : tap + 7'(HALF_BIT)))
        $error("eye centre taken from a stale tap");
      if ((state == DECIDE || state == PLACE) && timer[0] && last_tap != (tap == 7'(DELAY_STEPS - 1)))
        $error("last tap flag stale");
      if (state == DECIDE && timer[0] && all_found != &found)
        $error("found lanes counted before the judgement settled");
      if (place_step != (state == PLACE && timer[0]))
        $error("placing step out of phase with the tap");
    end
`endif

endmodule
