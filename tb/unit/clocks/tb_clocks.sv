`timescale 1ps/1ps
// the board reset pin pulled low while the clocks run: every domain's reset must assert at once
// and release after the pin rises; the top-level testbench holds the pin low only from time zero,
// before any clock runs
module tb_clocks;

  logic       clk_25m = 1'b0;
  logic       rst_n = 1'b0;
  logic [4:0] reset_request = '0;
  logic       sram_clk, capture_clk, core_clk, mgmt_clk, tx_eclk, pll_s_locked, pll_t_locked;
  logic       mgmt_rst, sram_rst, rx_arst, tx_arst;
  logic [5:0] core_rst;
  logic [1:0] sram_port_rst;

  le_clocks dut (.*);

  always #20000 clk_25m = !clk_25m;

  int passed, failed;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t ps: %s", $realtime, what);
    end
  endtask

  function automatic bit all_reset();
    return mgmt_rst && &core_rst && sram_rst && &sram_port_rst && rx_arst && tx_arst;
  endfunction

  function automatic bit none_reset();
    return !mgmt_rst && core_rst == '0 && !sram_rst && sram_port_rst == '0 && !rx_arst && !tx_arst;
  endfunction

  initial begin
    #1000000;
    rst_n = 1'b1;
    wait (pll_s_locked === 1'b1 && pll_t_locked === 1'b1);
    #2000000;
    check(none_reset(), "a domain still in reset after the lock");

    // the pin alone, while mgmt_clk runs
    for (int round = 0; round < 3; round++) begin
      #(1000 * (7 + 13 * round));
      rst_n = 1'b0;
      #1000;
      check(rx_arst && tx_arst, "link resets not asserted within 1 ns of the pin");
      #500000;
      check(all_reset(), "a domain not in reset while the pin is low");
      rst_n = 1'b1;
      #2000000;
      check(none_reset(), "a domain still in reset 2 us after the pin rose");
    end

    $display("tb_clocks: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_clocks failed");
    $finish;
  end

endmodule
