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

  // a write carries its sram's generation in the tag, and a return of an older
  // generation is never an acknowledgement
  typedef logic [3:0] generation_t;

  // a lookup answered with status error at the route, without an sram item
  typedef struct packed {
    logic [9:0] tag;
    logic [3:0] epoch;
  } failed_t;

  // a bucket is stored way-interleaved: EBR e holds 36 / ways bits of every way, so one way
  // is written through its own byte enables and the compare of a key slice stays beside the
  // EBR that holds it
  function automatic logic [287:0] interleave(input logic [287:0] bits, input int ways,
                                              input logic to_ebrs);
    int slice, way_w;
    logic [8:0] stored, plain;
    logic [287:0] moved;
    slice = 36 / ways;
    way_w = 288 / ways;
    for (int w = 0; w < ways; w++)
      for (int j = 0; j < way_w; j++) begin
        stored = 9'((j / slice) * 36 + w * slice + j % slice);
        plain  = 9'(way_w * w + j);
        if (to_ebrs)
          moved[stored] = bits[plain];
        else
          moved[plain] = bits[stored];
      end
    return moved;
  endfunction

endpackage
