`timescale 1ps/1ps
module le_tb_serdes
  import le_tb_pkg::*;
#(
  parameter int TX_LANES = 24,
  parameter int RX_LANES = 12
) (
  output logic                  tx_clk_pad,
  output logic [TX_LANES-1:0]   tx_data_pad,
  input  logic                  rx_clk_pad,
  input  logic [RX_LANES-1:0]   rx_data_pad,
  output logic                  word_clk,
  input  logic [TX_LANES*4-1:0] tx_word,
  output logic                  rx_word_clk,
  output logic [RX_LANES*4-1:0] rx_word,
  output real                   rx_word_ps
);

  localparam real NOMINAL_BIT_PS = 1.0e6 / 480.0;
  localparam real PI = 3.14159265358979;
  localparam int  CALIBRATION_EDGES = 256;

  task automatic wait_until(input real time_ps);
    if (time_ps > $realtime)
      #(time_ps - $realtime);
  endtask

  // sending side

  real bit_ps = NOMINAL_BIT_PS;
  real start_ps;
  real min_skew_ps;
  real skew_ps [TX_LANES];
  bit  running;
  bit  stopped;
  bit  check_window;
  bit  plant_eye;
  logic [TX_LANES*4-1:0] ring [64];
  longint words_in;

  // lane faults: lanes that carry random bits, or stop toggling, from one time to another
  logic [TX_LANES-1:0] fault_lanes [$];
  real fault_from_ps [$];
  real fault_to_ps [$];
  bit  fault_garbage [$];

  task automatic add_fault(input logic [TX_LANES-1:0] lanes, input real from_ps, input real to_ps,
                           input bit garbage);
    fault_lanes.push_back(lanes);
    fault_from_ps.push_back(from_ps);
    fault_to_ps.push_back(to_ps);
    fault_garbage.push_back(garbage);
  endtask

  function automatic logic faulty_bit(input int l, input longint n, input logic good, input logic previous);
    logic [63:0] noise;
    logic [TX_LANES-1:0] lanes;
    noise = mix64(64'(n) ^ (64'(l) << 48));
    for (int f = 0; f < fault_lanes.size(); f++) begin
      lanes = fault_lanes[f];
      if (lanes[l] && $realtime >= fault_from_ps[f] && $realtime < fault_to_ps[f])
        return fault_garbage[f] ? noise[0] : previous;
    end
    return good;
  endfunction

  task automatic start(input real ppm, input real max_skew_ps, input logic [63:0] seed, input bit check,
                       input bit eye);
    check_window = check;
    plant_eye = eye;
    bit_ps = NOMINAL_BIT_PS / (1.0 + ppm * 1.0e-6);
    min_skew_ps = max_skew_ps;
    for (int l = 0; l < TX_LANES; l++) begin
      skew_ps[l] = max_skew_ps * real'(mix64(seed ^ 64'(l)) % 64'd1000001) / 1.0e6;
      if (skew_ps[l] < min_skew_ps)
        min_skew_ps = skew_ps[l];
    end
    start_ps = $realtime;
    running = 1;
  endtask

  // pin time of the first bit of a word handed over at the word clock edge at edge_ps
  function automatic real word_pin_ps(input real edge_ps);
    longint k;
    k = longint'((edge_ps - start_ps) / (4.0 * bit_ps));
    return start_ps + real'(k + 2) * 4.0 * bit_ps + min_skew_ps;
  endfunction

  initial begin
    word_clk = 0;
    wait (running);
    for (longint k = 0; ; k++) begin
      wait_until(start_ps + real'(k) * 4.0 * bit_ps);
      word_clk = 1;
      wait_until(start_ps + (real'(k) + 0.5) * 4.0 * bit_ps);
      word_clk = 0;
    end
  end

  always @(posedge word_clk) begin
    ring[int'(words_in % 64)] = tx_word;
    words_in++;
  end

  // the first edge of the forwarded clock is a rising edge in the middle of bit 0; while stopped
  // the clock and every lane stay low, and the clock resumes in its own phase
  initial begin
    tx_clk_pad = 0;
    wait (running);
    for (longint n = 0; ; n++) begin
      wait_until(start_ps + (real'(n) + 4.5) * bit_ps);
      tx_clk_pad = !stopped && n % 2 == 0;
    end
  end

  for (genvar l = 0; l < TX_LANES; l++) begin : lane
    logic value = 0;
    assign tx_data_pad[l] = value;

    initial begin
      wait (running);
      for (longint n = 0; ; n++) begin
        wait_until(start_ps + (real'(n) + 4.0) * bit_ps + skew_ps[l]);
        value = stopped ? 1'b0 : faulty_bit(l, n, ring[int'((n / 4) % 64)][4*l + 3 - int'(n % 4)], value);
      end
    end
  end

  // receiving side

  real edge_ps;
  real gap_ps = NOMINAL_BIT_PS;
  int  regular_edges;
  bit  calibrated;
  real sample_offset_ps;
  real phase_cos;
  real phase_sin;
  int  phase_count;
  longint flip_sample = -1;

  logic [RX_LANES-1:0] history [256];
  longint samples;
  logic [5:0] shape [RX_LANES];
  longint run_at [RX_LANES];
  int runs [RX_LANES];
  longint read_at [RX_LANES];
  bit lanes_locked;
  int locks;

  task automatic relock();
    lanes_locked = 0;
    for (int l = 0; l < RX_LANES; l++)
      runs[l] = 0;
  endtask

  // eye centre from the circular mean of the data transition phase
  task automatic finish_calibration();
    real angle;
    angle = $atan2(phase_sin, phase_cos);
    sample_offset_ps = gap_ps * (angle / (2.0 * PI) + 0.5);
    while (sample_offset_ps >= gap_ps)
      sample_offset_ps -= gap_ps;
    while (sample_offset_ps < 0.0)
      sample_offset_ps += gap_ps;
    if (sample_offset_ps > 0.9 * gap_ps)
      sample_offset_ps = 0.02 * gap_ps;
    if (sample_offset_ps < 0.02 * gap_ps)
      sample_offset_ps = 0.02 * gap_ps;
    if (plant_eye)
      sample_offset_ps = sample_offset_ps > gap_ps / 2.0 ? sample_offset_ps - gap_ps / 2.0
                                                       : sample_offset_ps + gap_ps / 2.0;
    calibrated = 1;
  endtask

  always @(rx_data_pad) begin
    real phase;
    real distance;
    if (regular_edges > 8) begin
      phase = $realtime - edge_ps;
      if (!calibrated) begin
        phase_cos += $cos(2.0 * PI * phase / gap_ps);
        phase_sin += $sin(2.0 * PI * phase / gap_ps);
        phase_count++;
        if (phase_count >= CALIBRATION_EDGES)
          finish_calibration();
      end else if (check_window) begin
        distance = phase - sample_offset_ps;
        while (distance > gap_ps / 2.0)
          distance -= gap_ps;
        while (distance < -gap_ps / 2.0)
          distance += gap_ps;
        if (distance < 0.0)
          distance = -distance;
        if (distance < 0.15 * gap_ps)
          fail("host receiver", $sformatf("lane changed %0.0f ps from the sampling point", distance));
      end
    end
  end

  task automatic take_sample();
    logic [RX_LANES-1:0] bits;
    longint first;
    longint last;
    logic [RX_LANES*4-1:0] word;
    bit complete;

    rx_word_clk = 0;
    bits = rx_data_pad;
    if (lanes_locked && $isunknown(bits))
      fail("receiver", "unknown value on a lane");
    if (samples == flip_sample)
      bits[0] = ~bits[0];
    history[int'(samples % 256)] = bits;

    for (int l = 0; l < RX_LANES; l++) begin
      shape[l] = {shape[l][4:0], bits[l]};
      if (shape[l] == 6'b011110) begin
        runs[l] = (samples - 4 - run_at[l] == 40) ? runs[l] + 1 : 1;
        run_at[l] = samples - 4;
      end
    end
    samples++;

    if (!lanes_locked) begin
      first = run_at[0];
      last = run_at[0];
      complete = 1;
      for (int l = 0; l < RX_LANES; l++) begin
        if (runs[l] < 4)
          complete = 0;
        if (run_at[l] < first)
          first = run_at[l];
        if (run_at[l] > last)
          last = run_at[l];
      end
      if (complete && last - first <= 20) begin
        for (int l = 0; l < RX_LANES; l++)
          read_at[l] = run_at[l];
        lanes_locked = 1;
        locks++;
      end
    end

    if (lanes_locked) begin
      complete = 1;
      for (int l = 0; l < RX_LANES; l++)
        if (samples - read_at[l] < 4)
          complete = 0;
      if (complete) begin
        for (int l = 0; l < RX_LANES; l++) begin
          for (int b = 0; b < 4; b++)
            word[4*l + 3 - b] = history[int'((read_at[l] + longint'(b)) % 256)][l];
          read_at[l] += 4;
        end
        rx_word = word;
        rx_word_ps = $realtime + gap_ps / 2.0;
        rx_word_clk = 1;
      end
    end
  endtask

  initial begin
    rx_word_clk = 0;
    forever begin
      @(rx_clk_pad);
      gap_ps = $realtime - edge_ps;
      edge_ps = $realtime;
      if (gap_ps > 0.9 * NOMINAL_BIT_PS && gap_ps < 1.1 * NOMINAL_BIT_PS) begin
        if (regular_edges < CALIBRATION_EDGES)
          regular_edges++;
      end else begin
        regular_edges = 0;
        calibrated = 0;
        phase_cos = 0.0;
        phase_sin = 0.0;
        phase_count = 0;
        relock();
      end
      if (calibrated) begin
        #(sample_offset_ps);
        take_sample();
      end
    end
  end

endmodule
