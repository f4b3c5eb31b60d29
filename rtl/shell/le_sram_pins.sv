module le_sram_pins (
  input  logic        sram_clk,
  input  logic        capture_clk,
  input  logic        sram_rst,

  input  logic        access,
  input  logic        write,
  input  logic [14:0] slot,
  input  logic [35:0] write_data,
  output logic [35:0] read_data,

  output logic        pin_clk,
  output logic        pin_ce_n,
  output logic        pin_we_n,
  output logic        pin_adv_ld_n,
  output logic [17:0] pin_addr,
  inout  wire  [35:0] pin_dq
);

  // clock forwarded inverted, so the part samples mid-cycle
  ODDRX1F #(.GSR("DISABLED")) u_clk_out (
    .SCLK(sram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(pin_clk)
  );

  // address and control registers
  (* syn_useioff *) logic        ce_n_q;
  (* syn_useioff *) logic        we_n_q;
  (* syn_useioff *) logic [14:0] addr_q;

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      ce_n_q <= 1'b1;
      we_n_q <= 1'b1;
    end else begin
      ce_n_q <= !access;
      we_n_q <= !(access && write);
    end

  // The address only moves with an access, which also keeps synthesis from merging this
  // register with the copy of the slot the port keeps for the return.
  always_ff @(posedge sram_clk)
    if (access)
      addr_q <= slot;

  assign pin_ce_n     = ce_n_q;
  assign pin_we_n     = we_n_q;
  assign pin_addr     = {3'b000, addr_q};
  assign pin_adv_ld_n = 1'b0;

  // write data, two edges behind its address
  // The drive flag is kept in true form, as its inverse is the WE# register, which
  // synthesis would merge with it.
  logic        drive_1;
  logic [35:0] data_1, data_2;

  always_ff @(posedge sram_clk)
    if (sram_rst)
      drive_1 <= 1'b0;
    else
      drive_1 <= access && write;

  always_ff @(posedge sram_clk) begin
    data_1 <= write_data;
    data_2 <= data_1;
  end

  // dq resets and output enables
  // Each group of nine pins takes its own copy of the reset on the capture clock, so the
  // hop from sram_clk drives four flops and each copy reaches only its group within a full
  // capture_clk cycle. The output enable is copied per group on sram_clk, already inverted,
  // so each copy drives its group's nine I/O registers with no LUT on the way within the
  // sram_clk to capture_clk phase. The copies are primitives, as synthesis merges identical
  // registers.
  localparam int GROUP_PINS = 9;

  logic [36/GROUP_PINS-1:0] dq_rst, release_2;

  for (genvar g = 0; g < 36 / GROUP_PINS; g++) begin : g_dq_rst
    FD1S3BX u_copy (.PD(1'b0), .D(sram_rst), .CK(capture_clk), .Q(dq_rst[g]));
    FD1S3JX u_release (.PD(sram_rst), .D(!drive_1), .CK(sram_clk), .Q(release_2[g]));
  end

  // dq registers on the capture clock
  // Every register of a dq pin shares one I/O clock, so the output side runs on the
  // capture clock too. It takes data_2 about 0.6 ns before the sram_clk edge that follows.
  // The input register shares its pin's reset line with the output registers.
  (* syn_useioff *) logic [35:0] dq_out_q;
  (* syn_useioff *) logic [35:0] dq_in_q;
  logic [35:0] dq_off_q;
  logic [35:0] dq_in;

  // The enables are one primitive per pin, because synthesis would merge 36 identical
  // inferred registers into one, which no I/O register can take.
  for (genvar i = 0; i < 36; i++) begin : g_dq
    always_ff @(posedge capture_clk)
      if (dq_rst[i / GROUP_PINS]) begin
        dq_out_q[i] <= 1'b0;
        dq_in_q[i]  <= 1'b0;
      end else begin
        dq_out_q[i] <= data_2[i];
        dq_in_q[i]  <= dq_in[i];
      end

    OFS1P3JX u_off (.PD(dq_rst[i / GROUP_PINS]), .D(release_2[i / GROUP_PINS]), .SP(1'b1), .SCLK(capture_clk), .Q(dq_off_q[i]));
    BB u_pad (.I(dq_out_q[i]), .T(dq_off_q[i]), .O(dq_in[i]), .B(pin_dq[i]));
  end

  // read data into sram_clk
  // A falling-edge stage sits between the capture clock and sram_clk, which rises only
  // 0.6 ns after the capture edge, so each hop gets at least half a cycle.
  logic [35:0] read_half;

  always_ff @(negedge capture_clk)
    read_half <= dq_in_q;

  always_ff @(posedge sram_clk)
    read_data <= read_half;

endmodule
