module le_clocks (
  input  logic       clk_25m,
  input  logic       rst_n,
  input  logic [4:0] reset_request,

  output logic       sram_clk,
  output logic       capture_clk,
  output logic       core_clk,
  output logic       mgmt_clk,
  output logic       tx_eclk,
  output logic       pll_s_locked,
  output logic       pll_t_locked,

  output logic       mgmt_rst,
  output logic [5:0] core_rst,
  output logic       sram_rst,
  output logic [1:0] sram_port_rst,
  output logic       rx_arst,
  output logic       tx_arst
);

  // pll s: 25 MHz / 5 x 24 x 5 gives a 600 MHz VCO
  // The capture clock sits 4 5/8 VCO cycles (7.71 ns, 333 degrees) after sram_clk, the middle
  // of the read data window at the I/O registers for the board timing in the documents.
  logic pll_s_op;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(5),
    .CLKFB_DIV(24),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(5),   .CLKOP_CPHASE(4),   .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(5),   .CLKOS_CPHASE(8),   .CLKOS_FPHASE(5),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8),  .CLKOS2_CPHASE(7),  .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(12), .CLKOS3_CPHASE(11), .CLKOS3_FPHASE(0)
  ) u_pll_s (
    .CLKI(clk_25m), .CLKFB(pll_s_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_s_op), .CLKOS(capture_clk), .CLKOS2(core_clk), .CLKOS3(mgmt_clk),
    .LOCK(pll_s_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign sram_clk = pll_s_op;

  // pll t: 25 MHz / 5 x 48 x 2 gives a 480 MHz VCO
  logic pll_t_op;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(5),
    .CLKFB_DIV(48),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) u_pll_t (
    .CLKI(clk_25m), .CLKFB(pll_t_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_t_op), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_t_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign tx_eclk = pll_t_op;

  // requests from the register port, held for 16 mgmt_clk cycles
  // bits: receive, transmit, core, sram a, sram b
  // These registers feed asynchronous resets, so they are cleared asynchronously by the
  // board reset too, before mgmt_clk runs.
  logic            board_arst;
  logic [4:0]      held;
  logic [4:0][3:0] hold_count;

  assign board_arst = !rst_n || !pll_s_locked;

  always_ff @(posedge mgmt_clk or posedge board_arst)
    if (board_arst) begin
      held       <= '0;
      hold_count <= '0;
    end else
      for (int i = 0; i < 5; i++)
        if (reset_request[i]) begin
          held[i]       <= 1'b1;
          hold_count[i] <= '1;
        end else if (hold_count[i] != 0)
          hold_count[i] <= hold_count[i] - 1'b1;
        else
          held[i] <= 1'b0;

  // reset of each fast domain, one flop apiece
  // A synchronizer's asynchronous input comes straight from its flop, which the domain's
  // asynchronous sources set at once and a held request sets at the next mgmt_clk edge.
  // A LUT joining the pin, the lock and the hold in front of the synchronizer would be
  // timed as a path to its flops on the domain's own clock.
  logic link_board_arst, tx_board_arst;
  logic rx_request     = 1'b1;
  logic tx_request     = 1'b1;
  logic core_request   = 1'b1;
  logic sram_request   = 1'b1;
  logic sram_a_request = 1'b1;
  logic sram_b_request = 1'b1;

  assign link_board_arst = !rst_n;
  assign tx_board_arst   = !rst_n || !pll_t_locked;

  always_ff @(posedge mgmt_clk or posedge board_arst)
    if (board_arst) begin
      core_request   <= 1'b1;
      sram_request   <= 1'b1;
      sram_a_request <= 1'b1;
      sram_b_request <= 1'b1;
    end else begin
      core_request   <= held[2];
      sram_request   <= 1'b0;
      sram_a_request <= held[3];
      sram_b_request <= held[4];
    end

  always_ff @(posedge mgmt_clk or posedge link_board_arst)
    if (link_board_arst)
      rx_request <= 1'b1;
    else
      rx_request <= held[0];

  always_ff @(posedge mgmt_clk or posedge tx_board_arst)
    if (tx_board_arst)
      tx_request <= 1'b1;
    else
      tx_request <= held[1];

  // domain resets
  le_reset_sync u_mgmt_rst   (.clk(mgmt_clk), .arst(board_arst),     .rst(mgmt_rst));
  // the core reset drives the whole core and six shell units across the die, so each group
  // takes a copy of its own: the core, the receive and transmit links, the SRAM ports and the
  // register port
  le_reset_sync #(.COPIES(6)) u_core_rst (.clk(core_clk), .arst(core_request), .rst(core_rst));
  le_reset_sync u_sram_rst   (.clk(sram_clk), .arst(sram_request),   .rst(sram_rst));
  le_reset_sync u_sram_a_rst (.clk(sram_clk), .arst(sram_a_request), .rst(sram_port_rst[0]));
  le_reset_sync u_sram_b_rst (.clk(sram_clk), .arst(sram_b_request), .rst(sram_port_rst[1]));

  assign rx_arst = rx_request;
  assign tx_arst = tx_request;

endmodule
