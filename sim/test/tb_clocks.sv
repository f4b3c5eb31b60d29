`timescale 1ps/1ps
module tb_clocks;

  logic       clk_25m = 1'b0;
  logic       rst_n = 1'bx;
  logic [4:0] reset_request = '0;
  logic       sram_clk, capture_clk, core_clk, mgmt_clk, tx_eclk;
  logic       pll_s_locked, pll_t_locked;
  logic       mgmt_rst, core_rst, sram_rst, rx_arst, tx_arst;
  logic [1:0] sram_port_rst;
  real        ref_half_ps = 20000.0;

  always #(ref_half_ps) clk_25m = !clk_25m;

  le_clocks u_clocks (
    .clk_25m, .rst_n, .reset_request,
    .sram_clk, .capture_clk, .core_clk, .mgmt_clk, .tx_eclk, .pll_s_locked, .pll_t_locked,
    .mgmt_rst, .core_rst, .sram_rst, .sram_port_rst, .rx_arst, .tx_arst
  );

  int failures;

  task automatic fail(input string text);
    failures++;
    $display("%0t ps FAIL: %s", $realtime, text);
  endtask

  // clock edges: sram_clk, core_clk, mgmt_clk, tx_eclk
  logic [3:0] clocks;
  real        last_edge [4];
  real        period [4];
  real        capture_delay;

  assign clocks = {tx_eclk, mgmt_clk, core_clk, sram_clk};

  for (genvar i = 0; i < 4; i++) begin : g_meter
    always @(posedge clocks[i]) begin
      period[i]    = $realtime - last_edge[i];
      last_edge[i] = $realtime;
    end
  end

  always @(posedge capture_clk)
    capture_delay = $realtime - last_edge[0];

  task automatic near(input string name, input real value, input real want);
    if (value < want - 2.0 || value > want + 2.0)
      fail($sformatf("%s is %0.1f ps, expected %0.1f ps", name, value, want));
  endtask

  task automatic check_clocks(input real scale);
    repeat (3) @(posedge mgmt_clk);
    near("sram_clk period", period[0], 8333.3 * scale);
    near("core_clk period", period[1], 13333.3 * scale);
    near("mgmt_clk period", period[2], 20000.0 * scale);
    near("tx_eclk period", period[3], 4166.7 * scale);
    near("capture clock delay after sram_clk", capture_delay, 7708.3 * scale);
  endtask

  // reset of one domain alone: only the domains of the request go through reset
  logic [5:0] seen;

  always @(posedge core_rst)         seen[0] = 1'b1;
  always @(posedge mgmt_rst)         seen[1] = 1'b1;
  always @(posedge sram_rst)         seen[2] = 1'b1;
  always @(posedge sram_port_rst[0]) seen[3] = 1'b1;
  always @(posedge sram_port_rst[1]) seen[4] = 1'b1;
  always @(posedge rx_arst)          seen[5] = 1'b1;

  task automatic request(input int bit_number, input logic [5:0] expected, input bit transmit);
    seen = '0;
    @(posedge mgmt_clk);
    reset_request[bit_number] <= 1'b1;
    @(posedge mgmt_clk);
    reset_request[bit_number] <= 1'b0;
    fork
      begin : watch_tx
        bit tx_seen;
        tx_seen = 1'b0;
        repeat (100) begin
          @(posedge mgmt_clk);
          tx_seen = tx_seen || tx_arst;
        end
        if (tx_seen != transmit)
          fail($sformatf("request %0d: transmit reset %0s", bit_number, transmit ? "missing" : "unexpected"));
      end
    join
    if (seen != expected)
      fail($sformatf("request %0d reset domains %b, expected %b", bit_number, seen, expected));
    if ({core_rst, mgmt_rst, sram_rst, sram_port_rst, rx_arst, tx_arst} !== '0)
      fail($sformatf("request %0d left a domain in reset", bit_number));
  endtask

  // the board reset falls just after time zero, so the reset synchronizers see an edge
  initial begin
    #1 rst_n = 1'b0;
    #(10 * 2.0 * ref_half_ps);
    if ({core_rst, mgmt_rst, sram_rst, sram_port_rst, rx_arst, tx_arst} !== '1)
      fail("a domain is not in reset while the board reset is low");
    rst_n = 1'b1;
    wait (pll_s_locked && pll_t_locked);
    repeat (10) @(posedge mgmt_clk);
    if ({core_rst, mgmt_rst, sram_rst, sram_port_rst, rx_arst, tx_arst} !== '0)
      fail("a domain is not out of reset after lock");
    check_clocks(1.0);

    // bits: receive, transmit, core, sram a, sram b
    request(0, 6'b100000, 1'b0);
    request(1, 6'b000000, 1'b1);
    request(2, 6'b000001, 1'b0);
    request(3, 6'b001000, 1'b0);
    request(4, 6'b010000, 1'b0);

    // board reset
    seen = '0;
    rst_n = 1'b0;
    #100000;
    if (seen != 6'b111111 || !tx_arst)
      fail($sformatf("board reset reached domains %b", seen));
    rst_n = 1'b1;
    repeat (10) @(posedge mgmt_clk);

    // a slower reference: the clocks follow, still locked
    ref_half_ps = 20002.0;
    repeat (40) @(posedge clk_25m);
    if (!pll_s_locked || !pll_t_locked)
      fail("lock lost on a 100 ppm reference change");
    check_clocks(1.0001);

    if (failures == 0)
      $display("PASS tb_clocks");
    else
      $display("FAIL tb_clocks: %0d failures", failures);
    $finish;
  end

  initial begin
    #(2.0e8);
    $display("FAIL tb_clocks: time limit");
    $finish;
  end

endmodule
