`timescale 1ns/1ps

module tb_async_fifo;

  parameter bit BLOCK_RAM = 0;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_en = 0, rd_en = 0;
  logic [31:0] wr_data = 0;
  logic wr_full, rd_valid;
  logic [4:0] wr_room;
  logic [31:0] rd_data;

  always #4.167 wr_clk = !wr_clk;
  always #6.667 rd_clk = !rd_clk;

  le_async_fifo #(.WIDTH(32), .DEPTH_LOG2(4), .BLOCK_RAM(BLOCK_RAM)) dut (.*);

  int unsigned next_write = 0;
  int unsigned expect_read = 0;
  int unsigned reads = 0;
  int unsigned epoch_start = 0;
  bit resync = 0;
  int errors = 0;

  // writer
  always @(posedge wr_clk) begin
    if (wr_en && !wr_full)
      next_write <= next_write + 1;
  end

  // alternate a filling and a draining load so both full and empty are reached
  int unsigned wr_cycle = 0;

  always @(negedge wr_clk) begin
    wr_cycle++;
    wr_en   = !wr_rst && (((wr_cycle / 500) % 2 == 0) ? $urandom_range(0, 3) != 0 : $urandom_range(0, 5) == 0);
    wr_data = next_write;
  end

  // reader
  always @(negedge rd_clk)
    rd_en = $urandom_range(0, 2) != 0;

  always @(posedge rd_clk)
    if (rd_en && rd_valid) begin
      // words read before the reset reached the read side continue the old sequence
      if (rd_data == expect_read) begin
      end else if (resync && rd_data >= epoch_start) begin
        resync = 0;
      end else begin
        $display("error: read %0d expected %0d (reset at %0d)", rd_data, expect_read, epoch_start);
        errors++;
      end
      expect_read = rd_data + 1;
      reads++;
    end

  task automatic side_reset(bit write_side);
    @(posedge wr_clk);
    epoch_start = next_write;
    resync = 1;
    if (write_side) wr_rst = 1; else rd_rst = 1;
    repeat (3) @(posedge wr_clk);
    if (write_side) wr_rst = 0; else rd_rst = 0;
    // no write may be taken while either side is in reset
    repeat (2) @(posedge wr_clk);
    epoch_start = next_write;
  endtask

  initial begin
    repeat (5) @(posedge rd_clk);
    wr_rst = 0;
    rd_rst = 0;
    repeat (2000) @(posedge wr_clk);
    side_reset(1);
    repeat (2000) @(posedge wr_clk);
    side_reset(0);
    repeat (2000) @(posedge wr_clk);
    if (reads < 1500) begin
      $display("error: only %0d reads", reads);
      errors++;
    end
    if (errors == 0) $display("PASS reads=%0d", reads);
    else $display("FAIL errors=%0d", errors);
    $finish;
  end

endmodule
