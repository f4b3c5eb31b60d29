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

  int unsigned seed    = 1;
  int unsigned resets  = 40;
  int unsigned wr_ps   = 8333;
  int unsigned rd_ps   = 13333;
  int          errors  = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 10)
      $display("%0t error: %s", $time, what);
  endtask

  // writer
  // Words carry their own number, given when the FIFO takes them.
  int unsigned next_write = 0;
  bit          filling    = 1;
  bit          stop       = 0;
  int unsigned full_seen  = 0;

  always @(posedge wr_clk) begin
    if (!wr_rst && wr_full != (wr_room == 0))
      fail($sformatf("full flag %0d with room %0d", wr_full, wr_room));
    if (wr_room > DEPTH)
      fail($sformatf("room %0d above the depth", wr_room));
    if (wr_full && !dut.wr_in_reset)
      full_seen++;
    if (wr_en && !wr_full)
      next_write <= next_write + 1;
  end

  always @(negedge wr_clk) begin
    wr_en   <= !stop && (filling ? $urandom_range(0, 3) != 0 : $urandom_range(0, 5) == 0);
    wr_data <= next_write;
  end

  // reset windows
  // A word taken after the write side's last blocked cycle must be delivered, so the number
  // of the first such word starts an epoch. Older words may be lost in a reset, but only as
  // a run that ends at an epoch start.
  int unsigned epoch_starts [$];
  bit          window = 1;

  always @(posedge wr_clk)
    if (dut.wr_in_reset)
      window <= 1;
    else if (window) begin
      window <= 0;
      epoch_starts.push_back(next_write);
    end

  function automatic bit starts_epoch(int unsigned word);
    foreach (epoch_starts[i])
      if (epoch_starts[i] == word)
        return 1;
    return 0;
  endfunction

  // reader
  int unsigned expect_read = 0;
  int unsigned reads       = 0;
  int unsigned empty_seen  = 0;
  bit          drain       = 0;

  always @(negedge rd_clk)
    rd_en <= drain || (filling ? $urandom_range(0, 3) == 0 : $urandom_range(0, 3) != 0);

  always @(posedge rd_clk) begin
    if (!rd_valid && !dut.rd_in_reset)
      empty_seen++;
    if (rd_en && rd_valid) begin
      if (rd_data >= next_write)
        fail($sformatf("read %0d, which was never written", rd_data));
      else if (rd_data != expect_read && !(rd_data > expect_read && starts_epoch(rd_data)))
        fail($sformatf("read %0d, expected %0d or the start of a later epoch", rd_data, expect_read));
      expect_read = rd_data + 1;
      reads++;
    end
  end

  // a blocked side's pointer holds, unless it is being cleared
  logic [4:0] wr_bin_was, rd_bin_was;
  logic       wr_held_was, rd_held_was;

  task automatic pointer_held(string side, logic held, logic [4:0] was, logic [4:0] now);
    if (held && now != was)
      fail($sformatf("%s pointer moved from %0d to %0d while blocked", side, was, now));
  endtask

  always @(posedge wr_clk) begin
    wr_bin_was  = dut.wr_bin;
    wr_held_was = dut.wr_in_reset && !(dut.wr_hold_age[2] || dut.rd_hold_at_wr);
  end

  always @(posedge rd_clk) begin
    rd_bin_was  = dut.rd_bin;
    rd_held_was = dut.rd_in_reset && !(dut.rd_hold_age[2] || dut.wr_hold_at_rd);
  end

  always @(negedge wr_clk)
    pointer_held("write", wr_held_was, wr_bin_was, dut.wr_bin);

  always @(negedge rd_clk)
    pointer_held("read", rd_held_was, rd_bin_was, dut.rd_bin);

  // resets, each held for whole cycles of its own clock as a reset synchronizer holds it
  task automatic reset_write(int unsigned cycles);
    @(negedge wr_clk) wr_rst <= 1;
    repeat (cycles) @(negedge wr_clk);
    wr_rst <= 0;
  endtask

  task automatic reset_read(int unsigned cycles);
    @(negedge rd_clk) rd_rst <= 1;
    repeat (cycles) @(negedge rd_clk);
    rd_rst <= 0;
  endtask

  function automatic int unsigned reset_length();
    return ($urandom_range(0, 3) == 0) ? $urandom_range(7, 40) : $urandom_range(1, 6);
  endfunction

  // alternate a filling and a draining load so both full and empty are reached
  initial
    forever begin
      repeat ($urandom_range(200, 800)) @(posedge wr_clk);
      filling = !filling;
    end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("wr_ps=%d", wr_ps));
    void'($value$plusargs("rd_ps=%d", rd_ps));
    void'($urandom(seed));
    $display("seed %0d, write clock %0d ps, read clock %0d ps, %0s, %0d resets",
             seed, wr_ps, rd_ps, BLOCK_RAM ? "block RAM" : "LUT RAM", resets);

    fork
      forever #(wr_ps / 2000.0) wr_clk = !wr_clk;
      begin
        #($urandom_range(0, rd_ps - 1) / 1000.0);
        forever #(rd_ps / 2000.0) rd_clk = !rd_clk;
      end
    join_none

    repeat (5) @(negedge rd_clk);
    rd_rst <= 0;
    @(negedge wr_clk) wr_rst <= 0;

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

    // every word taken since the last reset must come out
    repeat (1500) @(posedge wr_clk);
    stop = 1;
    repeat (4) @(posedge wr_clk);
    drain = 1;
    repeat (4 * DEPTH + 20) @(posedge rd_clk);
    if (next_write > epoch_starts[$] && expect_read != next_write)
      fail($sformatf("drained up to word %0d, written up to %0d", expect_read, next_write));

    if (reads < 10 * resets + 1000)
      fail($sformatf("only %0d reads", reads));
    if (full_seen == 0 || empty_seen == 0)
      fail($sformatf("full seen %0d cycles, empty %0d cycles", full_seen, empty_seen));

    $display("%0d words written, %0d read, %0d epochs, full %0d cycles, empty %0d cycles",
             next_write, reads, epoch_starts.size(), full_seen, empty_seen);
    if (errors != 0)
      $fatal(1, "FAIL tb_async_fifo: %0d errors", errors);
    $display("PASS tb_async_fifo");
    $finish;
  end

endmodule
