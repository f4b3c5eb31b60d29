`timescale 1ps/1ps
`ifndef LE_DUT
`define LE_DUT le_top
`endif
// a synthesized le_top has lost its parameter, so a netlist run defines this as empty
`ifndef LE_DUT_PARAMETERS
`define LE_DUT_PARAMETERS #(.VARIANT(VARIANT))
`endif
module le_tb #(
  parameter int VARIANT = 0
);

  import le_tb_pkg::*;

  logic        clk_25m;
  logic        rst_n;
  logic        rx_clk_pad;
  logic [23:0] rx_data_pad;
  logic        tx_clk_pad;
  logic [11:0] tx_data_pad;
  logic        sa_clk;
  logic        sa_ce_n;
  logic        sa_we_n;
  logic        sa_adv_ld_n;
  logic [17:0] sa_addr;
  wire  [35:0] sa_dq;
  logic        sb_clk;
  logic        sb_ce_n;
  logic        sb_we_n;
  logic        sb_adv_ld_n;
  logic [17:0] sb_addr;
  wire  [35:0] sb_dq;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq_n;
  logic [3:0]  status;

  `LE_DUT `LE_DUT_PARAMETERS dut (
    .clk_25m    (clk_25m),
    .rst_n      (rst_n && !resets.board_low),
    .rx_clk_pad (rx_clk_pad),
    .rx_data_pad(rx_data_pad),
    .tx_clk_pad (tx_clk_pad),
    .tx_data_pad(tx_data_pad),
    .sa_clk     (sa_clk),
    .sa_ce_n    (sa_ce_n),
    .sa_we_n    (sa_we_n),
    .sa_adv_ld_n(sa_adv_ld_n),
    .sa_addr    (sa_addr),
    .sa_dq      (sa_dq),
    .sb_clk     (sb_clk),
    .sb_ce_n    (sb_ce_n),
    .sb_we_n    (sb_we_n),
    .sb_adv_ld_n(sb_adv_ld_n),
    .sb_addr    (sb_addr),
    .sb_dq      (sb_dq),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq_n      (irq_n),
    .status     (status)
  );

  le_tb_host #(
    .VARIANT(VARIANT)
  ) host (
    .rx_clk_pad (rx_clk_pad),
    .rx_data_pad(rx_data_pad),
    .tx_clk_pad (tx_clk_pad),
    .tx_data_pad(tx_data_pad)
  );

  le_tb_sram #(
    .NAME("SRAM A")
  ) sram_a (
    .clk     (sa_clk),
    .ce_n    (sa_ce_n),
    .we_n    (sa_we_n),
    .adv_ld_n(sa_adv_ld_n),
    .addr    (sa_addr),
    .dq      (sa_dq)
  );

  le_tb_sram #(
    .NAME("SRAM B")
  ) sram_b (
    .clk     (sb_clk),
    .ce_n    (sb_ce_n),
    .we_n    (sb_we_n),
    .adv_ld_n(sb_adv_ld_n),
    .addr    (sb_addr),
    .dq      (sb_dq)
  );

  le_tb_resets resets ();

  le_tb_booking booking ();

  le_tb_notes notes ();

  le_tb_covers covers_seen ();

  le_tb_spi_host #(
    .VARIANT(VARIANT)
  ) spi (
    .sclk(spi_sclk),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  // board reference, exactly 25 MHz
  initial begin
    clk_25m = 0;
    forever #20000 clk_25m = ~clk_25m;
  end

  // scenario settings
  string scenario;
  string log_dir;
  string plant = "";
  string variant_name = "";
  longint seed = -1;
  real   rate_mlps = -1.0;
  int    outstanding = 144;
  real   host_ppm = 1.0e9;
  real   lane_skew_ps = -1.0;
  string crc_error_frames = "";
  string reply_crc_error_frames = "";
  int    reply_crc_follows_request;
  int    lookups = -1;
  int    lookups_after_commands;
  string reset_plan = "none";
  string lane_faults = "none";
  string pause = "none";
  int    ack_lag;
  int    burst_limit;
  string retrain_offer = "pause";
  string reply_crc_after_retrain = "none";
  int    discard_epoch;
  int    discard_count;
  string covers = "";
  // read by model/check.py alone
  string room_refusals = "";
  string crossing_wait_max = "";
  int    commands;
  real   time_limit_ps;
  real   watchdog_ps = 200.0e6;
  real   drain_ps = 10.0e6;

  task automatic read_params();
    int fd;
    string line;
    string name;
    string value;
    int line_number;
    fd = $fopen({scenario, "/params.txt"}, "r");
    if (fd == 0) begin
      fail("testbench", {"cannot read ", scenario, "/params.txt"});
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      name = field(line, 0);
      value = field(line, 1);
      if (value == "" || field(line, 2) != "") begin
        fail("testbench", $sformatf("params.txt line %0d not understood: %s", line_number, line));
        continue;
      end
      if (name == "variant")
        variant_name = value;
      else if (name == "seed")
        void'($sscanf(value, "%d", seed));
      else if (name == "rate_mlps")
        rate_mlps = value.atoreal();
      else if (name == "outstanding")
        outstanding = value.atoi();
      else if (name == "host_ppm")
        host_ppm = value.atoreal();
      else if (name == "lane_skew_ps")
        lane_skew_ps = value.atoreal();
      else if (name == "crc_error_frames")
        crc_error_frames = value;
      else if (name == "reply_crc_error_frames")
        reply_crc_error_frames = value;
      else if (name == "reply_crc_follows_request")
        reply_crc_follows_request = value.atoi();
      else if (name == "lookups")
        lookups = value.atoi();
      else if (name == "lookups_after_commands")
        lookups_after_commands = value.atoi();
      else if (name == "resets")
        reset_plan = value;
      else if (name == "lane_faults")
        lane_faults = value;
      else if (name == "pause")
        pause = value;
      else if (name == "ack_lag")
        ack_lag = value.atoi();
      else if (name == "burst_limit")
        burst_limit = value.atoi();
      else if (name == "retrain_offer")
        retrain_offer = value;
      else if (name == "reply_crc_after_retrain")
        reply_crc_after_retrain = value;
      else if (name == "covers")
        covers = value;
      else if (name == "room_refusals")
        room_refusals = value;
      else if (name == "crossing_wait_max")
        crossing_wait_max = value;
      else
        fail("testbench", $sformatf("params.txt line %0d has an unknown key: %s", line_number, line));
    end
    $fclose(fd);

    if (variant_name != (VARIANT == 1 ? "flow" : "l2"))
      fail("testbench", $sformatf("params.txt variant '%s' does not match the built image", variant_name));
    if (seed < 0 || rate_mlps <= 0.0 || outstanding < 1 || outstanding > TAGS || host_ppm > 1.0e6
        || lane_skew_ps < 0.0 || lookups < 0 || ack_lag < 0 || ack_lag > 15 || burst_limit < 0
        || reply_crc_follows_request < 0 || reply_crc_follows_request > 1)
      fail("testbench", "params.txt lacks a key or has a value out of range");
    if (list_item(crc_error_frames, 0) < -1 || list_item(reply_crc_error_frames, 0) < -1
        || crc_error_frames == "" || reply_crc_error_frames == "")
      fail("testbench", "params.txt frame lists not understood");
    for (int k = 0; list_item(crc_error_frames, k) >= 0 || list_item(reply_crc_error_frames, k) >= 0; k++)
      if (list_item(crc_error_frames, k) == -2 || list_item(reply_crc_error_frames, k) == -2)
        fail("testbench", "params.txt frame lists not understood");
    if (reply_crc_follows_request != 0 && list_item(crc_error_frames, 0) < 0)
      fail("testbench", "params.txt: reply_crc_follows_request needs a request frame in crc_error_frames");
    if (retrain_offer != "pause" && retrain_offer != "hold" && retrain_offer != "keep")
      fail("testbench", {"params.txt: retrain_offer is pause, hold or keep, not ", retrain_offer});
    if (reply_crc_after_retrain != "none"
        && ($sscanf(reply_crc_after_retrain, "%d:%d", discard_epoch, discard_count) != 2
            || discard_epoch < 1 || discard_count < 1 || discard_count > 15))
      fail("testbench", {"params.txt: reply_crc_after_retrain is RETRAIN:COUNT, not ", reply_crc_after_retrain});
  endtask

  function automatic int count_lines(input string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(line, fd) != 0)
      count++;
    $fclose(fd);
    return count;
  endfunction

  // checks at the end of a run

  int mirror_mismatches;

  task automatic check_mirrors();
    if (plant == "mirror")
      sram_b.memory[12345] = ~sram_b.memory[12345];
    for (int a = 0; a < 32768; a++)
      if (sram_a.memory[a] !== sram_b.memory[a]) begin
        mirror_mismatches++;
        if (mirror_mismatches <= 4)
          fail("testbench", $sformatf("SRAM mirrors differ at %h: A %h, B %h", a, sram_a.memory[a], sram_b.memory[a]));
      end
    if (mirror_mismatches > 0)
      fail("testbench", $sformatf("%0d SRAM words differ between A and B", mirror_mismatches));
  endtask

  // the device's counters against what the testbench saw; resets and retrains make them inexact
  bit disturbed;

  task automatic check_counters();
    string names [27] = '{"lookups", "hits", "misses", "error replies", "corrected", "uncorrectable",
                          "inserts", "rejected inserts", "deletes", "stalled cycles", "", "", "", "", "",
                          "", "request frames", "bad CRC", "out of sequence", "no room", "reply frames",
                          "resent", "receive retrains", "transmit retrains", "SRAM A reads",
                          "SRAM B reads", "SRAM writes"};
    int expected [27];
    spi.read_counters();
    if (plant == "counter")
      spi.counters[1]++;
    for (int c = 0; c < 27; c++)
      expected[c] = -1;
    expected[1] = host.status_count[2];
    expected[2] = host.status_count[1];
    expected[3] = host.status_count[3];
    expected[6] = spi.inserts;
    expected[7] = spi.rejected;
    expected[8] = spi.deletes;
    expected[16] = host.link.sent_new;
    expected[17] = host.link.injected_tx;
    expected[24] = sram_a.reads;
    expected[25] = sram_b.reads;
    expected[26] = sram_a.writes + sram_b.writes;
    for (int c = 0; c < 27; c++)
      if (names[c] != "") begin
        $display("counter %02h %-18s %0d", 8'(32 + c), names[c], spi.counters[c]);
        if (expected[c] >= 0 && spi.counters[c] != 32'(expected[c]) && !disturbed)
          fail("testbench", $sformatf("counter %s reads %0d, the testbench saw %0d", names[c],
                                      spi.counters[c], expected[c]));
        if (spi.snapped_in_traffic && spi.counters_in_traffic[c] > spi.counters[c] && !disturbed)
          fail("testbench", $sformatf("counter %s read %0d during the lookups and %0d after them", names[c],
                                      spi.counters_in_traffic[c], spi.counters[c]));
      end
  endtask

  // the table as the design holds it at the end, through the bank RAMs' simulation backdoor
  logic [287:0] read_back [16*512];
  event         read_back_request;

`ifdef LE_DESIGN_PROBES
  for (genvar b = 0; b < 16; b++) begin : g_read_back
    for (genvar e = 0; e < 8; e++) begin : g_ebr
      always @(read_back_request)
        for (int i = 0; i < 512; i++)
          read_back[512*b + i][36*e +: 36] = dut.u_core.g_bank[b].u_bank.g_ebr[e].u_ebr.ram[i];
    end
  end
`elsif LE_STUB_PROBES
  always @(read_back_request)
    for (int i = 0; i < 16 * 512; i++)
      read_back[i] = dut.buckets[i];
`endif

  task automatic write_read_back();
    int fd;
`ifdef LE_DESIGN_PROBES
    -> read_back_request;
    #1;
    for (int i = 0; i < 16 * 512; i++)
      read_back[i] = le_core_pkg::interleave(read_back[i], VARIANT == 1 ? 2 : 4, 1'b0);
`elsif LE_STUB_PROBES
    -> read_back_request;
    #1;
`else
    return;
`endif
    fd = $fopen({log_dir, "/banks.hex"}, "w");
    if (fd == 0) begin
      fail("testbench", {"cannot write ", log_dir, "/banks.hex"});
      return;
    end
    for (int i = 0; i < 16 * 512; i++)
      $fdisplay(fd, "%072h", read_back[i]);
    $fclose(fd);
    fd = $fopen({log_dir, "/sram.hex"}, "w");
    if (fd == 0) begin
      fail("testbench", {"cannot write ", log_dir, "/sram.hex"});
      return;
    end
    for (int a = 0; a < 32768; a++)
      $fdisplay(fd, "%09h", sram_a.memory[a]);
    $fclose(fd);
  endtask

  task automatic report_missing();
    int shown;
    int owed;
    shown = 0;
    for (int t = 0; t < TAGS; t++)
      if (host.tag_busy[t]) begin
        shown++;
        if (shown <= 8)
          fail("testbench", $sformatf("no reply for lookup %0d (tag %0d, sent at %0.0f ns)", host.tag_index[t], t,
                         host.tag_send_ps[t] / 1000.0));
      end
    if (shown > 0)
      fail("testbench", $sformatf("%0d replies missing", shown));
    owed = host.held_owed_count();
    for (int k = 0; k < owed; k++)
      fail("testbench", $sformatf("no error reply after the retrain for tag %0d, answered ahead of a gap",
                                  host.held_owed_tag(k)));
    if (host.lookups_sent != lookups)
      fail("testbench", $sformatf("%0d of %0d lookups sent", host.lookups_sent, lookups));
  endtask

  task automatic finish_run(input string reason);
    int fd;
    bit pass;
    if (reason != "")
      fail("testbench", reason);
    if (host.link.crc_suspect)
      fail("host link", "frame with a bad CRC");
    report_missing();
    check_mirrors();
    resets.finish(log_dir);
    booking.finish();
    notes.finish();
    covers_seen.finish(log_dir);
    write_read_back();
    if (spi.commands_done != commands)
      fail("testbench", $sformatf("%0d of %0d commands done", spi.commands_done, commands));
    if (reply_crc_follows_request != 0 && !(host.link.follow_done && !host.link.follow_armed))
      fail("testbench", "no reply frame with a reply to the corrupted request frame was discarded");
    if (host.link.retrain_discards < discard_count)
      fail("testbench", $sformatf("%0d of the %0d reply frames after epoch change %0d were discarded",
                                  host.link.retrain_discards, discard_count, discard_epoch));
    pass = errors == 0;

    $display("link: %0d request frames, %0d resent, %0d naks and %0d timeouts seen, %0d injected",
             host.link.sent_new, host.link.resent, host.link.naks_seen, host.link.timeouts,
             host.link.injected_tx);
    $display("link: %0d reply frames, %0d idle, %0d out of sequence, %0d replays, %0d injected, %0d retrains",
             host.link.accepted, host.link.idles_in, host.link.out_of_sequence, host.link.replays_seen,
             host.link.injected_rx, host.link.retrains_seen);
    $display("link: %0d host retrains, %0d after bad frame bursts, %0d realignments inside windows",
             host.link.tx_retrains, host.link.burst_retrains, host.link.realigned);
    $display("link: %0d reply frames taken ahead of a gap, %0d in order into a gap, %0d second error replies discarded",
             host.link.held_frames, host.link.filled_in_order, host.errors_discarded);
    $display("link: %0d reply epoch changes, %0d reply frames discarded after one", host.link.epochs_seen,
             host.link.retrain_discards);
    $display("sram: A %0d reads %0d writes, B %0d reads %0d writes", sram_a.reads, sram_a.writes,
             sram_b.reads, sram_b.writes);
    $display("host: %0d lookups sent, %0d replies, peak %0d outstanding, %0d commands, %0d SPI retries",
             host.lookups_sent, host.replies, host.outstanding_peak, spi.commands_done, spi.not_ready);

    fd = $fopen({log_dir, "/summary.txt"}, "w");
    if (fd == 0) begin
      pass = 0;
      $display("error: cannot write %s/summary.txt", log_dir);
    end else begin
      $fdisplay(fd, "lookups_sent %0d", host.lookups_sent);
      $fdisplay(fd, "replies %0d", host.replies);
      $fdisplay(fd, "rate_mlps %0.3f", host.rate_mlps());
      $fdisplay(fd, "latency_max_ns %0d", longint'($ceil(host.latency_max_ps / 1000.0)));
      $fdisplay(fd, "latency_p99_ns %0d", host.latency_percentile_ns(0.99));
      $fdisplay(fd, "crc_errors_injected %0d", host.link.injected_tx + host.link.injected_rx);
      $fdisplay(fd, "replays_seen %0d", host.link.replays_seen + host.link.filled_in_order);
      $fdisplay(fd, "reply_errors_retrained %0d", host.link.injected_retrained);
      $fdisplay(fd, "sim_end_ns %0d", longint'($ceil($realtime / 1000.0)));
      $fdisplay(fd, "result %s", pass ? "pass" : "fail");
      $fclose(fd);
    end
    if (host.replies_fd != 0)
      $fclose(host.replies_fd);

    $display("summary: %0d replies, %0.3f M/s, latency max %0.0f ns p99 %0d ns, result %s", host.replies,
             host.rate_mlps(), host.latency_max_ps / 1000.0, host.latency_percentile_ns(0.99),
             pass ? "pass" : "fail");
    if (!pass)
      $fatal(1, "testbench failed with %0d errors", errors);
    $finish;
  endtask

  // progress watch: replies must keep coming while requests are outstanding
  real progress_ps;
  int  progress_replies;

  always #1000000 begin
    if (host.replies != progress_replies || host.outstanding == 0 && host.pending_index.size() == 0) begin
      progress_replies = host.replies;
      progress_ps = $realtime;
    end
    if (host.running && !host.link.tx_frames && host.link.sent_new == 0 && $realtime > watchdog_ps)
      finish_run("the link did not come up");
    if ($realtime - progress_ps > watchdog_ps)
      finish_run($sformatf("no reply for %0.0f us with %0d requests outstanding", watchdog_ps / 1.0e6,
                           host.outstanding));
    if ($realtime > time_limit_ps)
      finish_run($sformatf("time limit of %0.0f us reached", time_limit_ps / 1.0e6));
  end

  initial begin
    real value;
    rst_n = 0;
    if (!$value$plusargs("scenario=%s", scenario) || !$value$plusargs("log=%s", log_dir)) begin
      $display("error: +scenario=<folder> and +log=<folder> are required");
      $fatal(1, "no scenario");
    end
    void'($value$plusargs("plant=%s", plant));
    read_params();
    void'($value$plusargs("resets=%s", reset_plan));
    void'($value$plusargs("lane_faults=%s", lane_faults));
    disturbed = reset_plan != "none" || lane_faults != "none" || burst_limit > 0 || pause != "none";
    commands = count_lines({scenario, "/commands.txt"});
    if (commands < 0)
      fail("testbench", {"cannot read ", scenario, "/commands.txt"});
    time_limit_ps = 1.0e9 + 3.0e6 * real'(lookups) / rate_mlps + 200.0e6 * real'(commands);
    if ($value$plusargs("time_limit_us=%f", value))
      time_limit_ps = value * 1.0e6;
    if ($value$plusargs("watchdog_us=%f", value))
      watchdog_ps = value * 1.0e6;
    spi.command_limit_ps = watchdog_ps;
    if (errors != 0)
      finish_run("scenario not usable");

    sram_a.load({scenario, "/sram.hex"});
    sram_b.load({scenario, "/sram.hex"});
    $display("scenario %s: %s, %0d lookups at %0.1f M/s, host %0.0f ppm, skew up to %0.0f ps, %0d commands",
             scenario, variant_name, lookups, rate_mlps, host_ppm, lane_skew_ps, commands);

    host.hold = lookups_after_commands != 0;
    host.start({scenario, "/lookups.txt"}, {log_dir, "/replies.txt"}, lookups, rate_mlps, outstanding,
               host_ppm, lane_skew_ps, 64'(seed), crc_error_frames, reply_crc_error_frames, plant);
    if (reply_crc_follows_request != 0)
      host.link.follow_first_corrupt(request_slots(VARIANT), VARIANT == 1 ? 128 : 80);
    host.link.ack_lag = ack_lag;
    host.link.burst_limit = burst_limit;
    host.link.discard_after_retrain(discard_epoch, discard_count);
    host.retrain_offer = retrain_offer;
    resets.start(reset_plan, lane_faults, 24);
    resets.start_pause(pause);
    #1000000;
    rst_n = 1;

    fork
      spi.run({scenario, "/commands.txt"}, {log_dir, "/commands_out.txt"});
      begin
        wait (spi.finished);
        host.hold = 0;
      end
    join_none
    while (!(host.finished() && spi.finished))
      #100000;
    #(drain_ps);
    check_counters();
    finish_run("");
  end

  always @(status or irq_n)
    $display("%0t ps status pins %b, irq_n %b", $realtime, status, irq_n);

  // once the core is out of reset no control output may be unknown (four-state runs only)
  bit out_of_reset;

  always @(status or irq_n or sa_ce_n or sa_we_n or sa_adv_ld_n or sb_ce_n or sb_we_n or sb_adv_ld_n
           or sa_clk or sb_clk or tx_clk_pad) begin
    out_of_reset |= status[0] === 1'b1;
    if (out_of_reset && (^{status, irq_n, sa_ce_n, sa_we_n, sa_adv_ld_n, sb_ce_n, sb_we_n, sb_adv_ld_n,
                           sa_clk, sb_clk, tx_clk_pad}) === 1'bx)
      fail("testbench", $sformatf("unknown control output: status %b irq_n %b SRAM A %b%b%b%b SRAM B %b%b%b%b tx clock %b",
                                  status, irq_n, sa_clk, sa_ce_n, sa_we_n, sa_adv_ld_n, sb_clk, sb_ce_n, sb_we_n,
                                  sb_adv_ld_n, tx_clk_pad));
  end

endmodule
