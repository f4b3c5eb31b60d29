module le_crc32 #(
  parameter int WIDTH = 96
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  // one bit at a time, most significant first
  function automatic logic [31:0] serial(logic [31:0] crc, logic [WIDTH-1:0] bits);
    for (int i = WIDTH - 1; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ (le_pkg::LINK_CRC_POLY & {32{crc[31] ^ bits[i]}});
    return crc;
  endfunction

  // the inputs that each output bit depends on, found by feeding single ones
  function automatic logic [WIDTH+31:0] taps(logic [4:0] out_bit);
    logic [31:0] response;
    for (int i = 0; i < 32; i++) begin
      response             = serial(32'(1) << i, '0);
      taps[WIDTH + i]      = response[out_bit];
    end
    for (int i = 0; i < WIDTH; i++) begin
      response = serial('0, WIDTH'(1) << i);
      taps[i]  = response[out_bit];
    end
  endfunction

  // each output bit is one flat xor, which synthesis maps as a balanced tree
  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_bit
    localparam logic [WIDTH+31:0] TAPS = taps(5'(out_bit));
    assign crc_out[out_bit] = ^({crc_in, data} & TAPS);
  end

endmodule
