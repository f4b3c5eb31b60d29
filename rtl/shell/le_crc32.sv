module le_crc32 #(
  parameter int WIDTH = 96
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  always_comb begin
    crc_out = crc_in;
    for (int i = WIDTH - 1; i >= 0; i--)
      crc_out = {crc_out[30:0], 1'b0} ^ (le_pkg::LINK_CRC_POLY & {32{crc_out[31] ^ data[i]}});
  end

endmodule
