`timescale 1ps/1ps

module tb_block_ram;

  localparam int WIDTH     = 84;
  localparam int ADDRESS_W = 9;

  logic                 wr_clk = 0, rd_clk = 0;
  logic                 wr_en = 0, rd_en = 0, rd_out_en = 0;
  logic [ADDRESS_W-1:0] wr_address = '0, rd_address = '0;
  logic [WIDTH-1:0]     wr_data = '0;
  logic [WIDTH-1:0]     rtl_data, netlist_data;

  le_block_ram #(.WIDTH(WIDTH), .ADDRESS_W(ADDRESS_W)) rtl (
    .rd_data (rtl_data), .*);

  le_block_ram_netlist netlist (
    .rd_data (netlist_data), .*);

  always #6667 wr_clk = !wr_clk;

  initial begin
    #1500;
    forever #4167 rd_clk = !rd_clk;
  end

  int unsigned seed = 1;
  int          reads, errors;

  always @(negedge wr_clk) begin
    wr_en      <= $urandom_range(0, 1);
    wr_address <= ADDRESS_W'($urandom);
    wr_data    <= {$urandom, $urandom, $urandom};
  end

  always @(negedge rd_clk) begin
    rd_en      <= $urandom_range(0, 3) != 0;
    rd_out_en  <= $urandom_range(0, 3) != 0;
    rd_address <= ADDRESS_W'($urandom);
    if (rtl_data != netlist_data) begin
      errors++;
      if (errors <= 5)
        $display("%0t error: netlist reads %h, RTL %h", $time, netlist_data, rtl_data);
    end
    reads++;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #200_000_000;
    if (errors == 0 && reads > 1000)
      $display("PASS tb_block_ram: %0d reads compared", reads);
    else
      $display("FAIL tb_block_ram: %0d of %0d reads differ", errors, reads);
    $finish;
  end

endmodule
