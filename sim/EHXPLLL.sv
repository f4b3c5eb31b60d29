`timescale 1ps/1ps
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // The loop is not modelled. Each phase detector period is measured on CLKI and the
  // outputs are laid out over it from the dividers, so they follow a drifting reference.
  // Output n has its rising edge (CPHASE - DIV + 1 + FPHASE / 8) VCO cycles after CLKI.
  localparam int VCO_PER_PFD  = CLKFB_DIV * CLKOP_DIV;
  localparam int LOCK_PERIODS = 8;

  function automatic int divider(input int n);
    case (n)
      0:       divider = CLKOP_DIV;
      1:       divider = CLKOS_DIV;
      2:       divider = CLKOS2_DIV;
      default: divider = CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase(input int n);
    case (n)
      0:       phase = real'(CLKOP_CPHASE - CLKOP_DIV + 1) + real'(CLKOP_FPHASE) / 8.0;
      1:       phase = real'(CLKOS_CPHASE - CLKOS_DIV + 1) + real'(CLKOS_FPHASE) / 8.0;
      2:       phase = real'(CLKOS2_CPHASE - CLKOS2_DIV + 1) + real'(CLKOS2_FPHASE) / 8.0;
      default: phase = real'(CLKOS3_CPHASE - CLKOS3_DIV + 1) + real'(CLKOS3_FPHASE) / 8.0;
    endcase
  endfunction

  function automatic bit enabled(input int n);
    case (n)
      0:       enabled = CLKOP_ENABLE == "ENABLED";
      1:       enabled = CLKOS_ENABLE == "ENABLED";
      2:       enabled = CLKOS2_ENABLE == "ENABLED";
      default: enabled = CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  initial begin
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP")
      $fatal(1, "EHXPLLL model: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    for (int n = 0; n < 4; n++) begin
      if (enabled(n) && (2 * VCO_PER_PFD) % divider(n) != 0)
        $fatal(1, "EHXPLLL model: output %0d divider does not fit a PFD period", n);
      if (enabled(n) && phase(n) < 0.0)
        $fatal(1, "EHXPLLL model: output %0d has a negative phase", n);
    end
  end

  // device limits: phase detector 3.125 to 400 MHz, VCO 400 to 800 MHz, outputs to 400 MHz
  task automatic check_limits(input realtime period);
    real pfd_mhz, vco_mhz;
    pfd_mhz = 1.0e6 / period;
    vco_mhz = pfd_mhz * VCO_PER_PFD;
    if (pfd_mhz < 3.125 || pfd_mhz > 400.0)
      $fatal(1, "EHXPLLL model: phase detector at %0.3f MHz is outside 3.125 to 400 MHz", pfd_mhz);
    if (vco_mhz < 400.0 || vco_mhz > 800.0)
      $fatal(1, "EHXPLLL model: VCO at %0.1f MHz is outside 400 to 800 MHz", vco_mhz);
    for (int n = 0; n < 4; n++)
      if (enabled(n) && vco_mhz / divider(n) > 400.0)
        $fatal(1, "EHXPLLL model: output %0d at %0.1f MHz is above 400 MHz", n, vco_mhz / divider(n));
  endtask

  // reference measurement
  // LOCK is unknown until the first reference edge, as on a part just configured, which
  // also gives the reset synchronizers a rising edge to act on in four-state simulation.
  int      ref_count;
  int      stable;
  realtime pfd_edge;
  realtime pfd_period;
  realtime last_period;
  logic    tick;
  logic    locked;

  initial begin
    ref_count   = 0;
    stable      = 0;
    pfd_edge    = 0.0;
    pfd_period  = 0.0;
    last_period = 0.0;
    tick        = 1'b0;
    locked      = 1'bx;
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      ref_count = 0;
      stable    = 0;
      locked    = 1'b0;
    end else begin
      ref_count++;
      if (ref_count >= CLKI_DIV) begin
        ref_count   = 0;
        last_period = pfd_period;
        pfd_period  = $realtime - pfd_edge;
        pfd_edge    = $realtime;
        if (last_period > 0.0 && pfd_period > 0.99 * last_period && pfd_period < 1.01 * last_period)
          stable++;
        else
          stable = 0;
        locked = stable >= LOCK_PERIODS;
        if (stable == 1)
          check_limits(pfd_period);
        if (stable > 0)
          tick = !tick;
      end
    end

  // outputs
  // Each period is laid out by its own call, and a late output's last edges run into the
  // next period, so the calls overlap and keep their own variables.
  for (genvar n = 0; n < 4; n++) begin : g_out
    logic level;

    task automatic lay_out(input realtime period);
      realtime vco;
      realtime start;
      realtime half;
      vco   = period / VCO_PER_PFD;
      start = $realtime + vco * phase(n);
      half  = vco * divider(n) / 2.0;
      for (int k = 0; k < 2 * VCO_PER_PFD / divider(n); k++) begin
        if (start + k * half > $realtime)
          #(start + k * half - $realtime);
        level = (k % 2) == 0;
      end
    endtask

    initial begin
      level = 1'b0;
      forever begin
        @(tick);
        if (enabled(n) && !RST)
          fork
            lay_out(pfd_period);
          join_none
      end
    end
  end

  assign CLKOP    = g_out[0].level && locked;
  assign CLKOS    = g_out[1].level && locked;
  assign CLKOS2   = g_out[2].level && locked;
  assign CLKOS3   = g_out[3].level && locked;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
