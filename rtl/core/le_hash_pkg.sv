package le_hash_pkg;

  // key bytes
  function automatic int key_bytes(input int variant);
    return (variant == le_pkg::VARIANT_FLOW) ? 13 : 8;
  endfunction

  // crc-32c of a key, most significant byte first
  function automatic logic [31:0] key_hash(input int variant, input logic [103:0] key);
    logic [31:0] crc;
    crc = '1;
    for (int i = key_bytes(variant) - 1; i >= 0; i--) begin
      crc ^= {24'd0, key[8*i +: 8]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    end
    return ~crc;
  endfunction

  // xor matrix of the hash
  function automatic logic [103:0] hash_mask(input int variant, input logic [4:0] j);
    logic [31:0] zero;
    logic [31:0] unit;
    logic [103:0] mask;
    zero = key_hash(variant, '0);
    mask = '0;
    for (int i = 0; i < 8 * key_bytes(variant); i++) begin
      unit = key_hash(variant, 104'd1 << i);
      mask[i] = unit[j] ^ zero[j];
    end
    return mask;
  endfunction

  function automatic logic [31:0] hash_offset(input int variant);
    return key_hash(variant, '0);
  endfunction

endpackage
