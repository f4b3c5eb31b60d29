package le_pkg;

  // images
  localparam int VARIANT_L2   = 0;
  localparam int VARIANT_FLOW = 1;

  function automatic int key_width(int variant);
    return (variant == VARIANT_FLOW) ? 104 : 60;
  endfunction

  function automatic int ways(int variant);
    return (variant == VARIANT_FLOW) ? 2 : 4;
  endfunction

  function automatic int way_width(int variant);
    return (variant == VARIANT_FLOW) ? 144 : 72;
  endfunction

  function automatic int slot_width(int variant);
    return (variant == VARIANT_FLOW) ? 128 : 80;
  endfunction

  function automatic int slots_per_frame(int variant);
    return (variant == VARIANT_FLOW) ? 7 : 11;
  endfunction

  // table geometry
  localparam int BANKS       = 16;
  localparam int BUCKETS     = 512;
  localparam int BUCKET_W    = 288;
  localparam int KEY_MAX     = 104;
  localparam int SLOT_ADDR_W = 15;

  // link words and frames
  localparam int RX_LANES      = 24;
  localparam int TX_LANES      = 12;
  localparam int RX_WORD_W     = 96;
  localparam int TX_WORD_W     = 48;
  localparam int FRAME_W       = 960;
  localparam int RX_FRAME_WORDS = 10;
  localparam int TX_FRAME_WORDS = 20;
  localparam int REPLY_W       = 40;
  localparam int REPLY_SLOTS   = 22;
  localparam logic [7:0] SYNC_DATA = 8'hD5;
  localparam logic [7:0] SYNC_IDLE = 8'h6B;
  localparam logic [31:0] LINK_CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] HASH_CRC_POLY = 32'h1EDC_6F41;

  // request opcode
  localparam logic [1:0] OP_EMPTY  = 2'b00;
  localparam logic [1:0] OP_LOOKUP = 2'b01;

  // reply status
  localparam logic [1:0] ST_EMPTY = 2'b00;
  localparam logic [1:0] ST_MISS  = 2'b01;
  localparam logic [1:0] ST_HIT   = 2'b10;
  localparam logic [1:0] ST_ERROR = 2'b11;

  typedef struct packed {
    logic [9:0]  tag;
    logic [1:0]  status;
    logic [27:0] result;
  } reply_t;

  // queue entry kinds
  localparam logic [1:0] Q_LOOKUP = 2'd0;
  localparam logic [1:0] Q_BAD    = 2'd1;
  localparam logic [1:0] Q_READ   = 2'd2;
  localparam logic [1:0] Q_WRITE  = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [9:0] tag;
    logic [8:0] bucket;
    logic [3:0] epoch;
  } qmeta_t;

  // sram request and return kinds
  localparam logic [1:0] SR_PASS  = 2'd0;
  localparam logic [1:0] SR_READ  = 2'd1;
  localparam logic [1:0] SR_WRITE = 2'd2;
  localparam logic [1:0] SR_PROBE = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [14:0] slot;
    logic [35:0] data;
    logic [9:0]  tag;
    logic [3:0]  epoch;
  } sram_req_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [14:0] slot;
    logic [35:0] data;
    logic        error;
    logic [9:0]  tag;
    logic [3:0]  epoch;
  } sram_ret_t;

  // host commands
  localparam logic [3:0] CMD_NOP       = 4'd0;
  localparam logic [3:0] CMD_INSERT    = 4'd1;
  localparam logic [3:0] CMD_DELETE    = 4'd2;
  localparam logic [3:0] CMD_SEARCH    = 4'd3;
  localparam logic [3:0] CMD_READ_SLOT = 4'd4;
  localparam logic [3:0] CMD_CLEAR     = 4'd5;

  localparam logic [3:0] RC_OK        = 4'd0;
  localparam logic [3:0] RC_FULL      = 4'd1;
  localparam logic [3:0] RC_NOT_FOUND = 4'd2;
  localparam logic [3:0] RC_ECC       = 4'd3;
  localparam logic [3:0] RC_BAD_CMD   = 4'd4;

  typedef struct packed {
    logic [3:0]   op;
    logic [103:0] key;
    logic [27:0]  result;
    logic [14:0]  slot;
  } host_cmd_t;

  typedef struct packed {
    logic [3:0]   code;
    logic         valid;
    logic [14:0]  slot;
    logic [103:0] key;
    logic [27:0]  result;
  } host_rsp_t;

  // core event counters, in snapshot order, read back a word at a time
  // The register port copies and reads all CORE_COUNTER_WORDS words, the unused ones as zero,
  // so that counters added to the core later leave the shell unchanged.
  localparam int CORE_COUNTERS      = 10;
  localparam int CORE_COUNTER_WORDS = 16;
  localparam int CORE_INDEX_W       = $clog2(CORE_COUNTER_WORDS);

endpackage
