package le_link_pkg;

  // training block
  localparam int TRAIN_CYCLES = 10;
  localparam int LOCK_BLOCKS  = 4;
  localparam int MAX_SKEW     = 2;

  // delay calibration: 25 ps a step, so half a bit of 2083 ps is 42 steps
  localparam int DELAY_STEPS = 128;
  localparam int HALF_BIT    = 42;

  // replay
  localparam int REPLAY_FRAMES  = 16;
  localparam int REPLAY_TIMEOUT = 512;
  localparam int REPAIR_HOLD    = 64;

  // retrain on four bad frames among the sixteen from the first of them
  localparam int CRC_BURST_BAD    = 4;
  localparam int CRC_BURST_FRAMES = 16;

  // cycles the drain condition must hold before a new epoch is taken
  localparam int DRAIN_SETTLE = 8;

  // receive buffering
  localparam int RXQ_DEPTH_LOG2 = 7;
  localparam int RXQ_PAIRS      = 5;
  localparam int RXQ_W          = 2 * le_pkg::RX_WORD_W + 1 + 4;

  // request slot tags, both layouts
  localparam int L2_SLOT_W     = 80;
  localparam int FLOW_SLOT_W   = 128;
  localparam int TAG_SLOTS     = 11;
  localparam int TAGS_PER_NOTE = 4;
  localparam int TAG_NOTES     = 3;

  // receive to transmit notes, in one ordered queue
  localparam logic [1:0] NOTE_ACK    = 2'd0;
  localparam logic [1:0] NOTE_TAGS   = 2'd1;
  localparam logic [1:0] NOTE_ACCEPT = 2'd2;
  localparam logic [1:0] NOTE_NAK    = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  epoch;
    logic [7:0]  seq;
    logic        nak;
    logic [3:0]  tag_valid;
    logic [39:0] tags;
  } note_t;

  localparam int NOTE_W          = $bits(note_t);
  localparam int NOTE_DEPTH_LOG2 = 7;

  // counters, in register order from 0x30
  localparam int RX_COUNTERS = 5;
  localparam int TX_COUNTERS = 3;

  typedef struct packed {
    logic [7:0] sync;
    logic [7:0] seq;
    logic [7:0] ack;
    logic [2:0] zero;
    logic       nak;
    logic [3:0] epoch;
  } header_t;

endpackage
