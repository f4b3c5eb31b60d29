// one EBR of a bank, read through its output register, so data leaves two cycles after
// its address; the read port reads every cycle, also the word that a write cycle writes,
// whose data is never used. The pins follow yosys's own mapping of an inferred 36-bit
// memory, which flow/check_ebr.py compares.
module le_bank_ebr #(
  parameter int BANK  = 0,
  parameter int INDEX = 0,
  parameter int WAYS  = 4
) (
  input  logic        clk,
  input  logic [3:0]  byte_write,
  input  logic [8:0]  address,
  input  logic [35:0] write_data,
  output logic [35:0] read_data
);

`ifdef SYNTHESIS
  logic [13:0] address_a, address_b;

  // in the 36-bit mode the four low bits of port A's address are its byte write enables
  assign address_a = {address, 1'b0, byte_write};
  assign address_b = {address, 5'd0};

  DP16KD #(
    .DATA_WIDTH_A (36),
    .DATA_WIDTH_B (36),
    .REGMODE_A    ("OUTREG"),
    .REGMODE_B    ("OUTREG"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .GSR          ("DISABLED"),
    .RESETMODE    ("SYNC")
  ) ram (
    .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]), .ADA10 (address_a[10]),
    .ADA9 (address_a[9]), .ADA8 (address_a[8]), .ADA7 (address_a[7]), .ADA6 (address_a[6]),
    .ADA5 (address_a[5]), .ADA4 (address_a[4]), .ADA3 (address_a[3]), .ADA2 (address_a[2]),
    .ADA1 (address_a[1]), .ADA0 (address_a[0]),
    .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]), .ADB10 (address_b[10]),
    .ADB9 (address_b[9]), .ADB8 (address_b[8]), .ADB7 (address_b[7]), .ADB6 (address_b[6]),
    .ADB5 (address_b[5]), .ADB4 (address_b[4]), .ADB3 (address_b[3]), .ADB2 (address_b[2]),
    .ADB1 (address_b[1]), .ADB0 (address_b[0]),
    .DIA17 (write_data[17]), .DIA16 (write_data[16]), .DIA15 (write_data[15]),
    .DIA14 (write_data[14]), .DIA13 (write_data[13]), .DIA12 (write_data[12]),
    .DIA11 (write_data[11]), .DIA10 (write_data[10]), .DIA9 (write_data[9]),
    .DIA8 (write_data[8]), .DIA7 (write_data[7]), .DIA6 (write_data[6]),
    .DIA5 (write_data[5]), .DIA4 (write_data[4]), .DIA3 (write_data[3]),
    .DIA2 (write_data[2]), .DIA1 (write_data[1]), .DIA0 (write_data[0]),
    .DIB17 (write_data[35]), .DIB16 (write_data[34]), .DIB15 (write_data[33]),
    .DIB14 (write_data[32]), .DIB13 (write_data[31]), .DIB12 (write_data[30]),
    .DIB11 (write_data[29]), .DIB10 (write_data[28]), .DIB9 (write_data[27]),
    .DIB8 (write_data[26]), .DIB7 (write_data[25]), .DIB6 (write_data[24]),
    .DIB5 (write_data[23]), .DIB4 (write_data[22]), .DIB3 (write_data[21]),
    .DIB2 (write_data[20]), .DIB1 (write_data[19]), .DIB0 (write_data[18]),
    .DOA17 (read_data[17]), .DOA16 (read_data[16]), .DOA15 (read_data[15]),
    .DOA14 (read_data[14]), .DOA13 (read_data[13]), .DOA12 (read_data[12]),
    .DOA11 (read_data[11]), .DOA10 (read_data[10]), .DOA9 (read_data[9]),
    .DOA8 (read_data[8]), .DOA7 (read_data[7]), .DOA6 (read_data[6]),
    .DOA5 (read_data[5]), .DOA4 (read_data[4]), .DOA3 (read_data[3]),
    .DOA2 (read_data[2]), .DOA1 (read_data[1]), .DOA0 (read_data[0]),
    .DOB17 (read_data[35]), .DOB16 (read_data[34]), .DOB15 (read_data[33]),
    .DOB14 (read_data[32]), .DOB13 (read_data[31]), .DOB12 (read_data[30]),
    .DOB11 (read_data[29]), .DOB10 (read_data[28]), .DOB9 (read_data[27]),
    .DOB8 (read_data[26]), .DOB7 (read_data[25]), .DOB6 (read_data[24]),
    .DOB5 (read_data[23]), .DOB4 (read_data[22]), .DOB3 (read_data[21]),
    .DOB2 (read_data[20]), .DOB1 (read_data[19]), .DOB0 (read_data[18])
  );
`else
  logic [35:0] ram [512];
  logic [35:0] latch;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (byte_write[k])
        ram[address][9*k +: 9] <= write_data[9*k +: 9];
    latch     <= ram[address];
    read_data <= latch;
  end

  // table backdoor for simulation
  initial begin
    string folder;
    logic [287:0] image [512];
    for (int i = 0; i < 512; i++)
      image[i] = '0;
    if ($value$plusargs("table=%s", folder))
      $readmemh($sformatf("%s/bank%02d.hex", folder, BANK), image);
    for (int i = 0; i < 512; i++)
      ram[i] = 36'(le_core_pkg::interleave(image[i], WAYS, 1'b1) >> (INDEX * 36));
  end
`endif

endmodule
