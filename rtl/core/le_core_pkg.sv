package le_core_pkg;

  // one lookup leaving a bank
  typedef struct packed {
    logic        valid;
    logic [1:0]  status;
    logic [14:0] slot;
    logic [9:0]  tag;
    logic [3:0]  epoch;
  } lookup_item_t;

  // what a fetched bank puts on its result bus, all zero when idle
  typedef struct packed {
    lookup_item_t [1:0] item;
    logic               write;
    logic [14:0]        write_slot;
    logic               token_done;
  } bank_bus_t;

endpackage
