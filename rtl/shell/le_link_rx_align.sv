module le_link_rx_align (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [le_pkg::RX_LANES-1:0][3:0]      lane_bits,
  input  logic                                  relock,
  output logic                                  locked,
  output logic [le_pkg::RX_WORD_W-1:0]          word,
  output logic                                  delay_load_n,
  output logic [le_pkg::RX_LANES-1:0]           delay_move
);

  import le_pkg::*;
  import le_link_pkg::*;

  // block phase shared by every lane
  logic [3:0] block_phase;

  always_ff @(posedge clk)
    if (rst)
      block_phase <= '0;
    else
      block_phase <= (block_phase == 4'(TRAIN_CYCLES - 1)) ? '0 : block_phase + 1'b1;

  // restart copies
  // The lanes and the calibration restart from registered copies, one per group of lanes and
  // one for the calibration, so no single net resets the whole receive side. The lock itself
  // falls at once. The copies are primitives, as synthesis merges identical registers.
  localparam int GROUP_LANES = 6;
  localparam int GROUPS      = RX_LANES / GROUP_LANES;

  logic              restart_now;
  logic [GROUPS:0]   restart;

  assign restart_now = rst || relock;

  for (genvar g = 0; g <= GROUPS; g++) begin : g_restart
    FD1S3BX u_copy (.PD(1'b0), .D(restart_now), .CK(clk), .Q(restart[g]));
  end

  // bit slip and block position per lane
  logic [RX_LANES-1:0][3:0] aligned;
  logic [RX_LANES-1:0][1:0] slip;
  logic [RX_LANES-1:0][3:0] phase;
  logic [RX_LANES-1:0]      steady, good;

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_lane
    le_lane_align u_lane (
      .clk         (clk),
      .rst         (restart[lane / GROUP_LANES]),
      .hunt        (!locked),
      .bits        (lane_bits[lane]),
      .block_phase (block_phase),
      .aligned     (aligned[lane]),
      .slip        (slip[lane]),
      .phase       (phase[lane]),
      .steady      (steady[lane]),
      .good        (good[lane])
    );
  end

  // each lane's delay is centred in its eye before the lanes may lock
  logic calibrated;

  le_link_rx_delay u_delay (
    .clk          (clk),
    .rst          (restart[GROUPS]),
    .steady       (steady),
    .slip         (slip),
    .phase        (phase),
    .delay_load_n (delay_load_n),
    .delay_move   (delay_move),
    .calibrated   (calibrated)
  );

  // phases present over all lanes, gathered per group of four lanes a cycle before
  localparam int QUADS = RX_LANES / 4;

  logic [QUADS-1:0][TRAIN_CYCLES-1:0] quad_present;
  logic [TRAIN_CYCLES-1:0]            present, present_next;
  logic                               all_good;

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    logic [TRAIN_CYCLES-1:0] seen;

    always_comb
      for (int p = 0; p < TRAIN_CYCLES; p++) begin
        seen[p] = 1'b0;
        for (int lane = 4 * q; lane < 4 * q + 4; lane++)
          seen[p] = seen[p] || phase[lane] == 4'(p);
      end

    always_ff @(posedge clk)
      quad_present[q] <= seen;
  end

  always_comb begin
    present_next = '0;
    for (int q = 0; q < QUADS; q++)
      present_next = present_next | quad_present[q];
  end

  always_ff @(posedge clk) begin
    all_good <= &good;
    present  <= present_next;
  end

  // the present phases must fit one circular window of MAX_SKEW + 1,
  // and the last phase of that window is the latest lane
  logic [3:0] latest, latest_next;
  logic       skew_ok, skew_ok_next;

  always_comb begin
    skew_ok_next = 1'b0;
    latest_next  = '0;
    for (int start = 0; start < TRAIN_CYCLES; start++) begin
      logic [TRAIN_CYCLES-1:0] span;
      logic [3:0]              last;
      span = '0;
      last   = 4'(start);
      for (int step = 0; step <= MAX_SKEW; step++) begin
        span[(start + step) % TRAIN_CYCLES] = 1'b1;
        if (present[(start + step) % TRAIN_CYCLES])
          last = 4'((start + step) % TRAIN_CYCLES);
      end
      if (present[start] && !present[(start + TRAIN_CYCLES - 1) % TRAIN_CYCLES] && (present & ~span) == 0) begin
        skew_ok_next = 1'b1;
        latest_next  = last;
      end
    end
  end

  always_ff @(posedge clk) begin
    skew_ok <= skew_ok_next;
    latest  <= latest_next;
  end

  // latest phase per group of lanes
  // The lanes of one group lie close together, but the groups span the left edge, so each
  // group computes its delays from its own copy of the latest phase, a cycle later. The
  // copies are primitives, as synthesis merges identical registers.
  logic [GROUPS-1:0][3:0] group_latest;

  for (genvar g = 0; g < GROUPS; g++) begin : g_latest
    for (genvar b = 0; b < 4; b++) begin : g_bit
      FD1S3BX u_copy (.PD(1'b0), .D(latest[b]), .CK(clk), .Q(group_latest[g][b]));
    end
  end

  // lane delays, frozen at lock
  logic [RX_LANES-1:0][1:0] delay, delay_next;

  always_comb
    for (int lane = 0; lane < RX_LANES; lane++) begin
      logic [4:0] distance;
      distance = 5'(group_latest[lane / GROUP_LANES]) + 5'(TRAIN_CYCLES) - 5'(phase[lane]);
      if (distance >= 5'(TRAIN_CYCLES))
        distance = distance - 5'(TRAIN_CYCLES);
      delay_next[lane] = distance[1:0];
    end

  always_ff @(posedge clk)
    if (!locked)
      delay <= delay_next;

  // lock after the window has held for a few cycles
  logic [2:0] settle;

  always_ff @(posedge clk)
    if (rst || relock) begin
      settle <= '0;
      locked <= 1'b0;
    end else if (!locked) begin
      if (!(calibrated && all_good && skew_ok))
        settle <= '0;
      else if (settle != 3'd7)
        settle <= settle + 1'b1;
      locked <= settle == 3'd7;
    end

`ifndef SYNTHESIS
  // the lane delays are frozen at lock from phases up to four cycles old
  logic [RX_LANES-1:0][3:0] phase_1, phase_2, phase_3, phase_4, phase_5;
  logic                     locked_1;

  always_ff @(posedge clk) begin
    phase_1  <= phase;
    phase_2  <= phase_1;
    phase_3  <= phase_2;
    phase_4  <= phase_3;
    phase_5  <= phase_4;
    locked_1 <= locked;
  end

  always @(posedge clk)
    if (locked && !locked_1 && (phase_1 != phase_2 || phase_2 != phase_3 || phase_3 != phase_4 || phase_4 != phase_5))
      $error("lock taken on lane phases that moved in the four cycles before");
`endif

  // deskew
  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_deskew
    logic [3:0] late, later;

    always_ff @(posedge clk) begin
      late  <= aligned[lane];
      later <= late;
      case (delay[lane])
        2'd0:    word[4*lane +: 4] <= aligned[lane];
        2'd1:    word[4*lane +: 4] <= late;
        default: word[4*lane +: 4] <= later;
      endcase
    end
  end

endmodule
