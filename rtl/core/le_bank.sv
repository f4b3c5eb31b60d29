module le_bank #(
  parameter int VARIANT = 0,
  parameter int BANK    = 0,
  localparam int KEY_W  = le_pkg::key_width(VARIANT),
  localparam int WAYS   = le_pkg::ways(VARIANT),
  localparam int WAY_W  = le_pkg::way_width(VARIANT)
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          fetch,
  input  logic                          fetch_pair,
  input  logic                          fetch_second,
  input  le_pkg::qmeta_t                fetch_meta0,
  input  le_pkg::qmeta_t                fetch_meta1,
  input  logic [KEY_W-1:0]              fetch_key0,
  input  logic [KEY_W-1:0]              fetch_key1,

  input  logic [WAY_W-1:0]              write_word,
  input  logic [WAYS-1:0]               write_ways,
  input  logic [1:0]                    write_way,
  input  logic                          write_sram,

  output le_core_pkg::bank_bus_t [1:0]  bus,
  output logic                          read_valid,
  output logic [35:0]                   read_beat
);

  import le_pkg::*;
  import le_core_pkg::*;

  localparam int EBRS  = 8;
  localparam int EBR_W = 36;
  localparam int SLICE = EBR_W / WAYS;

  // bits of a way word that hold the key, and those that its parity covers
  localparam logic [WAY_W-1:0] KEY_BITS     = WAY_W'({KEY_W{1'b1}});
  localparam logic [WAY_W-1:0] CHECKED_BITS = KEY_BITS | (WAY_W'(1) << KEY_W) | (WAY_W'(1) << (WAY_W - 1));

  // write token data
  // a local copy cuts the broadcast from the core, so the token's fetch must come at least
  // two cycles after the update engine hands the token over
  logic [WAY_W-1:0]  local_word;
  logic [WAYS-1:0]   local_ways;
  logic [1:0]        local_way;
  logic              local_sram;

  // keep stops synthesis from merging the 16 identical copies back into one
  (* keep *)
  always_ff @(posedge clk) begin
    local_word <= write_word;
    local_ways <= write_ways;
    local_way  <= write_way;
    local_sram <= write_sram;
  end

  // bucket memory
  // a write token takes the fetch cycle, so the bank never reads and writes in one cycle;
  // each EBR registers its read data in its own output register, so the bucket is valid two
  // cycles after the fetch, in the compare stage. EBR e holds slice e of every way, so a way
  // is written through its byte enables.
  logic [8:0]           address;
  logic                 is_write;
  logic [3:0]           byte_write;
  logic [287:0]         bucket;

  assign address  = fetch_meta0.bucket;
  assign is_write = fetch && fetch_meta0.kind == Q_WRITE;

  for (genvar k = 0; k < 4; k++) begin : g_byte
    assign byte_write[k] = is_write && local_ways[k * WAYS / 4];
  end

  for (genvar e = 0; e < EBRS; e++) begin : g_ebr
    le_bank_ebr #(.BANK(BANK), .INDEX(e), .WAYS(WAYS)) u_ebr (
      .clk,
      .byte_write,
      .address,
      .write_data ({WAYS{local_word[e * SLICE +: SLICE]}}),
      .read_data  (bucket[e * EBR_W +: EBR_W])
    );
  end

  // pipeline state
  typedef struct packed {
    logic           valid;
    logic           pair;
    logic           second;
    qmeta_t         meta0;
    qmeta_t         meta1;
    logic [1:0]     way;
    logic           sram;
  } stage_t;

  stage_t            read_stage, compare_stage, match_stage;
  logic [KEY_W-1:0]  read_key0, read_key1, compare_key0, compare_key1;

  always_ff @(posedge clk) begin
    read_stage.valid  <= fetch && !rst;
    read_stage.pair   <= fetch_pair;
    read_stage.second <= fetch_second;
    read_stage.meta0  <= fetch_meta0;
    read_stage.meta1  <= fetch_meta1;
    read_stage.way    <= local_way;
    read_stage.sram   <= local_sram;
    read_key0         <= fetch_key0;
    read_key1         <= fetch_key1;

    compare_stage       <= read_stage;
    compare_stage.valid <= read_stage.valid && !rst;
    compare_key0        <= read_key0;
    compare_key1        <= read_key1;

    match_stage       <= compare_stage;
    match_stage.valid <= compare_stage.valid && !rst;
  end

  // compare, first half
  // each key slice is compared beside the EBR that holds it
  logic [WAYS-1:0]  match0, match1, way_bad;
  logic [WAY_W-1:0] key_word0, key_word1;

  assign key_word0 = WAY_W'(compare_key0);
  assign key_word1 = WAY_W'(compare_key1);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [EBRS-1:0] equal0, equal1, parity_part;
    logic            valid;

    for (genvar e = 0; e < EBRS; e++) begin : g_slice
      localparam logic [SLICE-1:0] KEYED   = KEY_BITS[e * SLICE +: SLICE];
      localparam logic [SLICE-1:0] CHECKED = CHECKED_BITS[e * SLICE +: SLICE];

      logic [SLICE-1:0] stored, key0, key1;

      assign stored = bucket[e * EBR_W + w * SLICE +: SLICE];
      assign key0   = key_word0[e * SLICE +: SLICE];
      assign key1   = key_word1[e * SLICE +: SLICE];

      always_ff @(posedge clk) begin
        equal0[e]      <= ((stored ^ key0) & KEYED) == '0;
        equal1[e]      <= ((stored ^ key1) & KEYED) == '0;
        parity_part[e] <= ^(stored & CHECKED);
      end
    end

    always_ff @(posedge clk)
      valid <= bucket[(EBRS - 1) * EBR_W + w * SLICE + SLICE - 1];

    // compare, second half
    assign match0[w]  = valid && &equal0;
    assign match1[w]  = valid && &equal1;
    assign way_bad[w] = ^parity_part;
  end

  // read token copy
  // the bucket leaves as it is stored, one EBR's word a beat, lowest first, one beat a cycle
  // from F+3, so the gather over the banks is 36 bits wide; the copy shifts down by one EBR
  // a cycle, so each bit moves only to the neighbouring EBR's column; the update engine runs
  // one command at a time, so the beats of two read tokens never overlap
  logic [287:0] read_bucket;
  logic [7:0]   read_select;
  logic         read_load;

  assign read_load = compare_stage.valid && compare_stage.meta0.kind == Q_READ;

  always_ff @(posedge clk) begin
    if (read_load)
      read_bucket <= bucket;
    else
      read_bucket <= {36'd0, read_bucket[287:36]};
    if (rst)
      read_select <= '0;
    else
      read_select <= {read_select[6:0], read_load};
  end

  always_ff @(posedge clk) begin
    read_beat  <= |read_select ? read_bucket[35:0] : '0;
    read_valid <= |read_select && !rst;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && read_load && read_select != '0)
      $error("bank %0d: read token while the last bucket is still leaving", BANK);
`endif

  // status and way
  function automatic logic [1:0] way_of(input logic [WAYS-1:0] match);
    logic [1:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++)
      if (match[w])
        index |= 2'(w);
    return index;
  endfunction

  function automatic logic [1:0] status_of(input logic [WAYS-1:0] match, input logic error);
    if (error)
      return ST_ERROR;
    else if (|match)
      return ST_HIT;
    else
      return ST_MISS;
  endfunction

  logic       error;
  bank_bus_t  result;

  assign error = match_stage.meta0.kind == Q_BAD || |way_bad;

  function automatic logic [14:0] slot_of(input logic [8:0] bucket_index, input logic [1:0] way_index);
    if (WAYS == 2)
      return {1'b0, 4'(BANK), bucket_index, way_index[0]};
    else
      return {4'(BANK), bucket_index, way_index};
  endfunction

  always_comb begin
    result = '0;
    if (match_stage.meta0.kind == Q_LOOKUP || match_stage.meta0.kind == Q_BAD) begin
      result.item[0].valid  = 1'b1;
      result.item[0].status = status_of(match0, error);
      result.item[0].slot   = slot_of(match_stage.meta0.bucket, way_of(match0));
      result.item[0].tag    = match_stage.meta0.tag;
      result.item[0].epoch  = match_stage.meta0.epoch;
      result.item[1].valid  = match_stage.pair && match_stage.meta0.kind == Q_LOOKUP;
      result.item[1].status = status_of(match1, error);
      result.item[1].slot   = slot_of(match_stage.meta0.bucket, way_of(match1));
      result.item[1].tag    = match_stage.meta1.tag;
      result.item[1].epoch  = match_stage.meta1.epoch;
    end else begin
      result.write      = match_stage.meta0.kind == Q_WRITE && match_stage.sram;
      result.write_slot = slot_of(match_stage.meta0.bucket, match_stage.way);
      result.token_done = 1'b1;
    end
  end

  // result bus
  always_ff @(posedge clk) begin
    bus[0] <= (match_stage.valid && !match_stage.second && !rst) ? result : '0;
    bus[1] <= (match_stage.valid && match_stage.second && !rst) ? result : '0;
  end

endmodule

