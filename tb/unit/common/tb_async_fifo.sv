`timescale 1ns/1ps

module tb_async_fifo;

  parameter bit BLOCK_RAM  = 0;
  parameter bit OUTPUT_REG = 0;

  localparam int DEPTH = 16;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_en = 0, rd_en = 0;
  logic [31:0] wr_data = 0;
  logic wr_full, rd_valid;
  logic [4:0] wr_room;
  logic [31:0] rd_data;

  le_async_fifo #(.WIDTH(32), .DEPTH_LOG2(4), .BLOCK_RAM(BLOCK_RAM), .OUTPUT_REG(OUTPUT_REG)) dut (.*);

  int unsigned seed     = 1;
  int unsigned resets   = 40;
  int unsigned rounds   = 12;
  int unsigned cycles   = 60000;
  int unsigned wr_ps    = 0;
  int unsigned rd_ps    = 0;
  int unsigned jitter   = 0;
  string       scenario = "traffic";
  bit          read_faster;
  int          errors   = 0;

  // checks, each reported three times at most and counted
  localparam int FLAGS = 0, WRITE_WAIT = 1, LIVENESS = 2, READ_WAIT = 3, UNWRITTEN = 4, REPEATED = 5;
  localparam int OLD_WORD = 6, LOST = 7, STOPPED = 8, ENDING = 9, REACHED = 10, CHECKS = 11;

  string check_name [CHECKS] = '{"flags", "write side open while waiting", "liveness",
                                 "read side valid while waiting", "unwritten word", "repeated word",
                                 "word from before a reset", "lost word", "one clock stopped",
                                 "end of run", "scenario reached"};
  int    check_errors [CHECKS];

  task automatic fail(int check, string what);
    errors++;
    check_errors[check]++;
    if (check_errors[check] <= 3)
      $display("%0t error: %s", $time, what);
  endtask

  function automatic int unsigned max(int unsigned a, int unsigned b);
    return a > b ? a : b;
  endfunction

  // reset bookkeeping
  // Words are numbered as they are taken. A word numbered below floor was written before a
  // reset whose exchange has blocked the reader, so it must never be delivered. A word at or
  // above drop_limit was taken once the last completed exchange had finished on both sides,
  // so it must be delivered unless a later reset drops it. While a reset is pending any
  // queued word may be dropped.
  int unsigned floor = 0, drop_limit = 0;
  int unsigned floor_due = 0, floor_due_starts, floor_due_edges;
  int unsigned wr_old = 0, rd_old = 0;
  bit          wr_pending = 0, rd_pending = 0;
  bit          wr_seen = 0, rd_seen = 0;
  bit          wr_waiting = 0, rd_waiting = 0;
  int unsigned wr_waiting_starts, rd_waiting_starts;
  int unsigned exchanges = 0;

  // scenario coverage
  int unsigned loaded_read_waits = 0, loaded_write_waits = 0;
  int unsigned both_stopped = 0, stops_in_exchange = 0;

  // clocks
  // A stopped clock parks low after its falling edge and restarts with a full low phase.
  bit          wr_run = 1, rd_run = 1;
  bit          wr_parked = 0, rd_parked = 0;
  int unsigned wr_starts = 0, rd_starts = 0;
  real         slow_ns;

  function automatic real half_period(int unsigned ps);
    int jitter_ps = (jitter == 0) ? 0 : int'($urandom_range(0, 2 * jitter)) - int'(jitter);
    return (ps / 2.0 + jitter_ps) / 1000.0;
  endfunction

  task automatic stop_clock(bit write);
    if (wr_pending || rd_pending)
      stops_in_exchange++;
    if (write) begin
      wr_run = 0;
      wait (wr_parked);
    end else begin
      rd_run = 0;
      wait (rd_parked);
    end
  endtask

  task automatic start_clock(bit write);
    if (write) begin
      wr_run = 1;
      wait (!wr_parked);
    end else begin
      rd_run = 1;
      wait (!rd_parked);
    end
  endtask

  // quiet time
  // Both clocks run and neither reset is asserted. After 64 cycles of the slower clock of
  // quiet time every reset exchange must have completed.
  bit  quiet = 0;
  real quiet_since = 0;

  always @(wr_rst or rd_rst or wr_run or rd_run or wr_parked or rd_parked) begin
    if (!quiet && !wr_rst && !rd_rst && wr_run && rd_run && !wr_parked && !rd_parked)
      quiet_since = $realtime;
    quiet = !wr_rst && !rd_rst && wr_run && rd_run && !wr_parked && !rd_parked;
  end

  function automatic bit settled();
    return quiet && $realtime - quiet_since >= 64 * slow_ns;
  endfunction

  // writer
  int unsigned next_write = 0;
  int unsigned expect_read = 0;
  bit          filling    = 1;
  bit          stop       = 0;
  bit          fill_all   = 0;
  int unsigned full_seen  = 0;
  real         last_open  = 0;
  bit          drain      = 0;
  bit          hold_reads = 0;
  real         reads_free = 0;

  // the liveness window opens with quiet time, at each open cycle of the write side and
  // when the reader is let go
  task automatic release_reads();
    hold_reads = 0;
    reads_free = $realtime;
  endtask

  function automatic real live_since();
    real since = quiet_since;
    if (last_open > since)
      since = last_open;
    if (reads_free > since)
      since = reads_free;
    return since;
  endfunction

  always @(posedge wr_clk) begin
    if (!wr_rst && wr_full != (wr_room == 0))
      fail(FLAGS, $sformatf("full flag %0d with room %0d", wr_full, wr_room));
    if (wr_room > DEPTH)
      fail(FLAGS, $sformatf("room %0d above the depth", wr_room));

    if (wr_waiting && rd_starts != wr_waiting_starts)
      wr_waiting = 0;
    if (wr_waiting && (!wr_full || wr_room != 0))
      fail(WRITE_WAIT, $sformatf("write side open (full %0d, room %0d) while its reset waits for the stopped read clock",
                     wr_full, wr_room));

    if (settled() && !wr_pending && !rd_pending && wr_full)
      full_seen++;

    // liveness
    if (quiet && !wr_full)
      last_open = $realtime;
    if (quiet && !hold_reads && $realtime - live_since() > 64 * slow_ns) begin
      fail(LIVENESS, "write side blocked for 64 cycles of the slower clock with both clocks running and no reset");
      last_open = $realtime;
    end

    // exchange completion
    if (wr_pending && !wr_rst && !wr_full) begin
      wr_pending = 0;
      drop_limit = max(drop_limit, next_write);
      floor      = max(floor, wr_old);
      exchanges++;
    end
    if (rd_pending && settled() && !wr_full) begin
      rd_pending = 0;
      drop_limit = max(drop_limit, next_write);
      exchanges++;
    end

    if (wr_rst && !wr_seen) begin
      wr_seen    = 1;
      wr_pending = 1;
      if (rd_parked) begin
        floor_due         = max(floor_due, wr_old);
        floor_due_starts  = rd_starts;
        floor_due_edges   = 0;
        wr_waiting        = 1;
        wr_waiting_starts = rd_starts;
        if (next_write > expect_read)
          loaded_write_waits++;
      end
    end
    if (!wr_rst)
      wr_seen = 0;

    if (wr_en && !wr_full)
      next_write <= next_write + 1;
  end

  always @(negedge wr_clk) begin
    wr_en   <= fill_all || !stop && (filling ? $urandom_range(0, 3) != 0 : $urandom_range(0, 5) == 0);
    wr_data <= next_write;
  end

  // reader
  int unsigned reads       = 0;
  int unsigned empty_seen  = 0;

  always @(negedge rd_clk)
    rd_en <= drain || !hold_reads && (filling ? $urandom_range(0, 3) == 0 : $urandom_range(0, 3) != 0);

  // A reader whose clock restarts without a reset of its own sees a write reset raised while it
  // was stopped only through its synchronizer, so it may still deliver older words at its first
  // four edges.
  always @(posedge rd_clk) begin
    if (floor_due != 0 && rd_starts != floor_due_starts) begin
      floor_due_edges++;
      if (floor_due_edges > 4) begin
        floor     = max(floor, floor_due);
        floor_due = 0;
      end
    end

    if (rd_waiting && wr_starts != rd_waiting_starts)
      rd_waiting = 0;
    if (rd_waiting && rd_valid)
      fail(READ_WAIT, "read side valid while its reset waits for the stopped write clock");

    if (settled() && !wr_pending && !rd_pending && !rd_valid)
      empty_seen++;

    if (rd_en && rd_valid) begin
      if (rd_data >= next_write)
        fail(UNWRITTEN, $sformatf("read %0d, which was never written", rd_data));
      else if (rd_data < expect_read)
        fail(REPEATED, $sformatf("read %0d again or out of order, expected %0d", rd_data, expect_read));
      else if (rd_data < floor)
        fail(OLD_WORD, $sformatf("read %0d, written before a reset that had blocked the reader (words from %0d on)",
                       rd_data, floor));
      else if (rd_data > expect_read && !wr_pending && !rd_pending && rd_data > drop_limit)
        fail(LOST, $sformatf("read %0d, expected %0d, and no reset dropped the words between", rd_data, expect_read));
      expect_read = rd_data + 1;
      reads++;
    end

    if (rd_rst && !rd_seen) begin
      rd_seen    = 1;
      rd_pending = 1;
      floor      = max(floor, rd_old);
      if (wr_parked) begin
        rd_waiting        = 1;
        rd_waiting_starts = wr_starts;
        if (next_write > expect_read)
          loaded_read_waits++;
      end
    end
    if (!rd_rst)
      rd_seen = 0;

    if (wr_rst && rd_rst && (wr_parked || rd_parked))
      both_stopped++;
  end

  // resets
  // Each is held for whole cycles of its own clock, as a reset synchronizer holds it. It is
  // asserted at once when its clock is stopped and released only after its clock has run.
  task automatic reset_write(int unsigned length);
    if (!wr_parked)
      @(negedge wr_clk);
    wr_old = next_write;
    wr_rst = 1;
    repeat (length) @(posedge wr_clk);
    @(negedge wr_clk) wr_rst = 0;
  endtask

  task automatic reset_read(int unsigned length);
    if (!rd_parked)
      @(negedge rd_clk);
    rd_old = next_write;
    rd_rst = 1;
    repeat (length) @(posedge rd_clk);
    @(negedge rd_clk) rd_rst = 0;
  endtask

  function automatic int unsigned reset_length();
    return ($urandom_range(0, 3) == 0) ? $urandom_range(7, 40) : $urandom_range(1, 6);
  endfunction

  function automatic int unsigned stop_length();
    return ($urandom_range(0, 3) == 0) ? $urandom_range(1, 5) : $urandom_range(10, 400);
  endfunction

  task automatic traffic(int unsigned low, int unsigned high);
    repeat ($urandom_range(low, high)) @(posedge wr_clk);
  endtask

  task automatic slow_cycles(int unsigned count);
    #(count * slow_ns);
  endtask

  // let the writer fill the queue with the reader held
  task automatic load();
    hold_reads = 1;
    traffic(20, 120);
  endtask

  // scenarios
  task automatic scenario_traffic();
    for (int i = 0; i < int'(resets); i++) begin
      repeat (($urandom_range(0, 3) == 0) ? $urandom_range(0, 30) : $urandom_range(100, 1500)) @(posedge wr_clk);
      case ($urandom_range(0, 4))
        0, 1:    reset_write(reset_length());
        2, 3:    reset_read(reset_length());
        default:
          fork
            reset_write(reset_length());
            begin
              repeat ($urandom_range(0, 8)) @(posedge rd_clk);
              reset_read(reset_length());
            end
          join
      endcase
    end
  endtask

  task automatic scenario_stopped();
    repeat (rounds) begin
      traffic(200, 800);
      if ($urandom_range(0, 1)) begin
        stop_clock(1);
        drain = 1;
        repeat (4 * DEPTH + 40) @(posedge rd_clk);
        @(negedge rd_clk);
        if (rd_valid || next_write > drop_limit && expect_read != next_write)
          fail(STOPPED, $sformatf("write clock stopped: reader stopped at word %0d of %0d, valid %0d",
                         expect_read, next_write, rd_valid));
        drain = 0;
        start_clock(1);
      end else begin
        stop_clock(0);
        fill_all = 1;
        repeat (4 * DEPTH + 40) @(posedge wr_clk);
        @(negedge wr_clk);
        if (!wr_full || wr_room != 0 || next_write - expect_read < DEPTH)
          fail(STOPPED, $sformatf("read clock stopped: writer stopped with %0d words queued, full %0d, room %0d",
                         next_write - expect_read, wr_full, wr_room));
        fill_all = 0;
        start_clock(0);
      end
    end
  endtask

  task automatic scenario_read_reset();
    repeat (rounds) begin
      traffic(100, 600);
      load();
      stop_clock(1);
      fork
        reset_read(reset_length());
        begin
          wait (rd_rst);
          repeat ($urandom_range(0, 3)) @(posedge rd_clk);
          release_reads();
        end
      join
      repeat ($urandom_range(10, 300)) @(posedge rd_clk);
      start_clock(1);
    end
  endtask

  task automatic scenario_write_reset();
    repeat (rounds) begin
      traffic(100, 600);
      load();
      stop_clock(0);
      release_reads();
      reset_write(reset_length());
      repeat ($urandom_range(10, 300)) @(posedge wr_clk);
      start_clock(0);
    end
  endtask

  task automatic scenario_both_resets();
    repeat (rounds) begin
      bit write;
      write = $urandom_range(0, 1);
      traffic(100, 600);
      load();
      stop_clock(write);
      fork
        reset_write(reset_length());
        reset_read(reset_length());
        begin
          if (write) begin
            wait (rd_rst);
            release_reads();
            wait (!rd_rst);
            repeat ($urandom_range(0, 300)) @(posedge rd_clk);
          end else begin
            wait (wr_rst);
            release_reads();
            wait (!wr_rst);
            repeat ($urandom_range(0, 300)) @(posedge wr_clk);
          end
          start_clock(write);
        end
      join
    end
  endtask

  // the other side's clock stops at a random point of the exchange
  task automatic scenario_mid_exchange();
    repeat (rounds) begin
      bit          write;
      int unsigned length;
      write  = $urandom_range(0, 1);
      length = reset_length();
      traffic(100, 600);
      if ($urandom_range(0, 1))
        load();
      release_reads();
      fork
        if (write)
          reset_write(length);
        else
          reset_read(length);
        begin
          if (write) begin
            wait (wr_rst);
            repeat ($urandom_range(0, length + 30)) @(posedge wr_clk);
          end else begin
            wait (rd_rst);
            repeat ($urandom_range(0, length + 30)) @(posedge rd_clk);
          end
          stop_clock(!write);
          if (write)
            repeat ($urandom_range(1, 300)) @(posedge wr_clk);
          else
            repeat ($urandom_range(1, 300)) @(posedge rd_clk);
          start_clock(!write);
        end
      join
    end
  endtask

  // independent resets and stops of both sides, timed in cycles of the slower clock
  bit done = 0;

  task automatic resets_of(bit write);
    while (!done) begin
      slow_cycles(($urandom_range(0, 3) == 0) ? $urandom_range(0, 30) : $urandom_range(50, 1500));
      if (write)
        reset_write(reset_length());
      else
        reset_read(reset_length());
    end
  endtask

  task automatic stops_of(bit write);
    while (!done) begin
      slow_cycles($urandom_range(50, 2000));
      stop_clock(write);
      slow_cycles(stop_length());
      start_clock(write);
    end
  endtask

  task automatic scenario_random();
    fork
      resets_of(1);
      resets_of(0);
      stops_of(1);
      stops_of(0);
      begin
        #(cycles * wr_ps / 1000.0);
        done = 1;
      end
    join
  endtask

  // alternate a filling and a draining load so both full and empty are reached
  initial
    forever begin
      repeat ($urandom_range(200, 800)) @(posedge wr_clk);
      filling = !filling;
    end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("wr_ps=%d", wr_ps));
    void'($value$plusargs("rd_ps=%d", rd_ps));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("scenario=%s", scenario));
    $display("seed %0d", seed);
    read_faster = seed % 2;
    void'($urandom(seed));

    // Unless given, the periods are drawn up to 3:1 apart with a jitter of 0.5 % of the
    // slower one. Odd seeds run the read clock faster and even seeds the write clock, and
    // the seed is taken before Icarus writes it back through $urandom.
    if (wr_ps == 0 || rd_ps == 0) begin
      real factor;
      factor = 1.0 + $urandom_range(0, 2000) / 1000.0;
      wr_ps  = $urandom_range(6000, 14000);
      rd_ps  = read_faster ? int'(wr_ps / factor) : int'(wr_ps * factor);
      jitter = max(wr_ps, rd_ps) / 200;
    end
    slow_ns = max(wr_ps, rd_ps) * 1.05 / 1000.0;
    $display("%0s, write clock %0d ps, read clock %0d ps, jitter %0d ps, %0s%0s",
             scenario, wr_ps, rd_ps, jitter, BLOCK_RAM ? "block RAM" : "LUT RAM",
             OUTPUT_REG ? " with output register" : "");

    fork
      forever begin
        if (!wr_run) begin
          wr_parked = 1;
          wait (wr_run);
          wr_parked = 0;
          wr_starts++;
        end
        #(half_period(wr_ps)) wr_clk = 1;
        #(half_period(wr_ps)) wr_clk = 0;
      end
      begin
        #($urandom_range(0, rd_ps - 1) / 1000.0);
        forever begin
          if (!rd_run) begin
            rd_parked = 1;
            wait (rd_run);
            rd_parked = 0;
            rd_starts++;
          end
          #(half_period(rd_ps)) rd_clk = 1;
          #(half_period(rd_ps)) rd_clk = 0;
        end
      end
    join_none

    rd_old = 0;
    wr_old = 0;
    repeat (5) @(negedge rd_clk);
    rd_rst = 0;
    @(negedge wr_clk) wr_rst = 0;

    if (scenario == "traffic")
      scenario_traffic();
    else if (scenario == "stopped")
      scenario_stopped();
    else if (scenario == "read_reset")
      scenario_read_reset();
    else if (scenario == "write_reset")
      scenario_write_reset();
    else if (scenario == "both_resets")
      scenario_both_resets();
    else if (scenario == "mid_exchange")
      scenario_mid_exchange();
    else if (scenario == "random")
      scenario_random();
    else
      $fatal(1, "FAIL tb_async_fifo: unknown scenario %0s", scenario);

    // every word taken since the last reset must come out
    release_reads();
    repeat (1500) @(posedge wr_clk);
    repeat (100) @(posedge rd_clk);
    stop = 1;
    repeat (4) @(posedge wr_clk);
    drain = 1;
    repeat (4 * DEPTH + 20) @(posedge rd_clk);
    if (wr_pending || rd_pending)
      fail(ENDING, $sformatf("reset exchange still open at the end (write %0d, read %0d)", wr_pending, rd_pending));
    if (next_write > drop_limit && expect_read != next_write)
      fail(ENDING, $sformatf("drained up to word %0d, written up to %0d", expect_read, next_write));

    // the scenario must have reached its case
    if (scenario == "traffic" && reads < 10 * resets + 1000 || reads < 200)
      fail(REACHED, $sformatf("only %0d reads", reads));
    if (full_seen == 0 || empty_seen == 0)
      fail(REACHED, $sformatf("full seen %0d cycles, empty %0d cycles", full_seen, empty_seen));
    if (scenario == "read_reset" && loaded_read_waits == 0)
      fail(REACHED, "no read reset with words queued while the write clock was stopped");
    if (scenario == "write_reset" && loaded_write_waits == 0)
      fail(REACHED, "no write reset with words queued while the read clock was stopped");
    if (scenario == "both_resets" && both_stopped == 0)
      fail(REACHED, "no two resets with a clock stopped");
    if ((scenario == "mid_exchange" || scenario == "random") && stops_in_exchange == 0)
      fail(REACHED, "no clock stopped during a reset exchange");
    if (scenario == "random" && loaded_read_waits + loaded_write_waits == 0)
      fail(REACHED, "no reset with words queued while the other clock was stopped");

    $display("%0d words written, %0d read, %0d exchanges, full %0d cycles, empty %0d cycles",
             next_write, reads, exchanges, full_seen, empty_seen);
    $display("resets while the other clock was stopped, with words queued: %0d read, %0d write",
             loaded_read_waits, loaded_write_waits);
    $display("stops during an exchange %0d, cycles with both resets and a clock stopped %0d",
             stops_in_exchange, both_stopped);
    for (int i = 0; i < CHECKS; i++)
      if (check_errors[i] != 0)
        $display("%0d errors: %0s", check_errors[i], check_name[i]);
    if (errors != 0)
      $fatal(1, "FAIL tb_async_fifo: %0d errors", errors);
    $display("PASS tb_async_fifo");
    $finish;
  end

endmodule
