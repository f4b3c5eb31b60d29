module le_spi_target (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        port_up,
  input  logic        port_ready,
  input  logic        ack_toggle,
  input  logic [46:0] reply,
  output logic        word_toggle,
  output logic [39:0] word,
  output logic        word_long
);

  // these flops keep their state between transfers and have no clock while
  // sclk is idle, so they start from their configuration value, not a reset
  /* verilator lint_off PROCASSINIT */
  logic        handed = 1'b0;
  logic        toggle = 1'b0;
  logic        first_bit = 1'b1;
  logic [5:0]  count = '0;
  /* verilator lint_on PROCASSINIT */

  logic        long_word;
  logic [39:0] taken;
  logic [46:0] shift;
  logic [46:0] out_shift;
  logic        ack_seen;
  logic        start_ok;

  // bit count, cleared by cs# high
  always_ff @(posedge spi_sclk or posedge spi_cs_n)
    if (spi_cs_n)
      count <= '0;
    else if (count != 6'd49)
      count <= count + 6'd1;

  // a transfer is taken only if the register port was out of reset from its
  // first bit to its last, and dropping port_up clears this flag at once
  always_ff @(posedge spi_sclk or negedge port_up)
    if (!port_up)
      start_ok <= 1'b0;
    else if (count == 6'd0)
      start_ok <= 1'b1;

  le_sync ack_sync (
    .clk (spi_sclk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // shift in and hand over
  always_ff @(posedge spi_sclk) begin
    shift <= {shift[45:0], spi_mosi};

    if (count == 6'd47) begin
      handed    <= start_ok && ack_seen == toggle;
      long_word <= 1'b0;
      if (start_ok && ack_seen == toggle) begin
        taken  <= {shift[46:39], shift[30:0], spi_mosi};
        toggle <= ~toggle;
      end
    end else if (count == 6'd48) begin
      long_word <= 1'b1;
    end else if (count == 6'd0) begin
      handed <= 1'b0;
    end
  end

  // shift out on the rising edge
  // Each bit leaves on the edge at which the host samples the bit before it, so MISO has a
  // whole SCLK period for the round trip through the pins (see the register port budget).
  always_ff @(posedge spi_sclk or posedge spi_cs_n)
    if (spi_cs_n)
      first_bit <= 1'b1;
    else
      first_bit <= 1'b0;

  always_ff @(posedge spi_sclk)
    if (first_bit)
      out_shift <= reply;
    else
      out_shift <= {out_shift[45:0], 1'b0};

  // the ready bit leaves before the first sclk edge, so it is formed from
  // levels that are static between transfers
  assign spi_miso = first_bit ? port_ready && ack_toggle == toggle && handed : out_shift[46];

  assign word_toggle = toggle;
  assign word        = taken;
  assign word_long   = long_word;

endmodule
