`timescale 1ps/1ps
package le_tb_pkg;

  localparam int L2_SLOTS   = 11;
  localparam int FLOW_SLOTS = 7;
  localparam int TAGS       = 1024;

  localparam logic [7:0] SYNC_DATA = 8'hD5;
  localparam logic [7:0] SYNC_IDLE = 8'h6B;

  // every check of the testbench counts here, and the first ones are printed
  int errors;

  task automatic fail(input string source, input string text);
    errors++;
    if (errors <= 40)
      $display("%0t ps error: %s: %s", $realtime, source, text);
  endtask

  function automatic int request_slots(input int variant);
    return variant == 1 ? FLOW_SLOTS : L2_SLOTS;
  endfunction

  // link crc over the top count bits of a frame, most significant first
  function automatic logic [31:0] link_crc(input logic [959:0] frame, input int count);
    logic [31:0] crc;
    logic feedback;
    crc = '1;
    for (int i = 0; i < count; i++) begin
      feedback = frame[959-i] ^ crc[31];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc ^= 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // crc-32c of the key bytes, most significant byte first
  function automatic logic [31:0] key_hash(input logic [103:0] key, input int variant);
    logic [31:0] crc;
    int bytes;
    bytes = variant == 1 ? 13 : 8;
    crc = '1;
    for (int i = bytes - 1; i >= 0; i--) begin
      crc ^= {24'd0, key[8*i +: 8]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    end
    return ~crc;
  endfunction

  // splitmix64 finalizer, used as a counter-based random source
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [79:0] pack_l2_request(input logic [9:0] tag, input logic [1:0] opcode,
                                                  input logic [103:0] key);
    return {tag, opcode, 8'd0, key[59:0]};
  endfunction

  function automatic logic [127:0] pack_flow_request(input logic [9:0] tag, input logic [1:0] opcode,
                                                     input logic [103:0] key);
    return {tag, opcode, 12'd0, key};
  endfunction

  // request slot i of a frame, left-justified in 128 bits
  function automatic logic [127:0] request_slot(input logic [959:0] frame, input int variant, input int i);
    if (variant == 1)
      return frame[927 - 128*i -: 128];
    return {frame[927 - 80*i -: 80], 48'd0};
  endfunction

  // field k of a text split at one separator character, empty past the last
  function automatic string field_at(input string text, input logic [7:0] separator, input int k);
    int start;
    int count;
    start = 0;
    count = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == separator) begin
        if (count == k && i == start)
          return "";
        if (count == k)
          return text.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    return "";
  endfunction

  // field k of a line split at white space, empty past the last
  function automatic string field(input string line, input int k);
    int start;
    int count;
    bit space;
    start = -1;
    count = 0;
    for (int i = 0; i <= line.len(); i++) begin
      space = i == line.len() || line[i] == 8'd32 || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13;
      if (!space && start < 0)
        start = i;
      else if (space && start >= 0) begin
        if (count == k)
          return line.substr(start, i - 1);
        count++;
        start = -1;
      end
    end
    return "";
  endfunction

  // item k of a comma list of decimal indices: -1 past the end or for none, -2 if malformed
  function automatic int list_item(input string text, input int k);
    int value;
    int digits;
    int item;
    if (text == "none")
      return -1;
    value = 0;
    digits = 0;
    item = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + int'(text[i]) - 48;
        digits++;
      end else if ((i == text.len() || text[i] == ",") && digits > 0) begin
        if (item == k)
          return value;
        item++;
        value = 0;
        digits = 0;
      end else
        return -2;
    end
    return -1;
  endfunction

  function automatic bit list_has(input string text, input int index);
    int item;
    for (int k = 0; ; k++) begin
      item = list_item(text, k);
      if (item < 0)
        return 0;
      if (item == index)
        return 1;
    end
  endfunction

endpackage
