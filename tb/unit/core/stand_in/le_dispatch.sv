// behavioural stand-in for the dispatch unit, for the core unit testbench only
module le_dispatch #(
  parameter int KEY_W = 60
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [1:0]                  enq_valid,
  input  logic [1:0][3:0]             enq_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][15:0]            enq_hit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  le_pkg::qmeta_t [1:0]        enq_meta,
  input  logic [1:0][KEY_W-1:0]       enq_key,
  output logic                        enq_ready,

  input  logic                        tok_valid,
  input  logic [3:0]                  tok_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                 tok_hit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  le_pkg::qmeta_t              tok_meta,
  output logic                        tok_ready,

  input  logic                        allow,
  input  logic                        single,
  output logic [15:0]                 fetch,
  output logic [15:0]                 fetch_pair,
  output le_pkg::qmeta_t [15:0]       fetch_meta0,
  output le_pkg::qmeta_t [15:0]       fetch_meta1,
  output logic [15:0][KEY_W-1:0]      fetch_key0,
  output logic [15:0][KEY_W-1:0]      fetch_key1,
  output logic                        stall
);

  import le_pkg::*;

  localparam int DEPTH = 16;

  typedef struct {
    qmeta_t           meta;
    logic [KEY_W-1:0] key;
    logic             same;
    longint           stamp;
  } entry_t;

  entry_t queue [16][$];
  longint now;

  function automatic bit has_room(int need);
    for (int b = 0; b < 16; b++)
      if (queue[b].size() + need > DEPTH)
        return 0;
    return 1;
  endfunction

  function automatic void put(int bank, qmeta_t meta, logic [KEY_W-1:0] key);
    entry_t entry;
    entry.meta  = meta;
    entry.key   = key;
    entry.stamp = now;
    entry.same  = 0;
    if (queue[bank].size() > 0 && meta.kind == Q_LOOKUP)
      entry.same = queue[bank][$].meta.kind == Q_LOOKUP && queue[bank][$].meta.bucket == meta.bucket;
    queue[bank].push_back(entry);
  endfunction

  assign stall = !enq_ready;

  logic [15:0]            granted, granted_pair;
  qmeta_t [15:0]          granted_meta0, granted_meta1;
  logic [15:0][KEY_W-1:0] granted_key0, granted_key1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 16; b++)
        queue[b].delete();
      now        <= 0;
      enq_ready  <= 1'b0;
      tok_ready  <= 1'b0;
      granted      <= '0;
      granted_pair <= '0;
    end else begin
      int picked [2];
      int count;

      // oldest heads first, at most two banks
      granted      <= '0;
      granted_pair <= '0;
      count = 0;
      // the route's single, taken from the core directly, as the port list is the real unit's
      if (allow)
        for (int n = 0; n < (tb_core.dut.single ? 1 : 2); n++) begin
          int best;
          best = -1;
          for (int b = 0; b < 16; b++)
            if (queue[b].size() > 0 && !(count > 0 && picked[0] == b))
              if (best < 0 || queue[b][0].stamp < queue[best][0].stamp)
                best = b;
          if (best >= 0) begin
            picked[count] = best;
            count++;
          end
        end
      for (int n = 0; n < count; n++) begin
        int b;
        entry_t head;
        b = picked[n];
        head = queue[b].pop_front();
        granted[b]       <= 1'b1;
        granted_meta0[b] <= head.meta;
        granted_key0[b]  <= head.key;
        if (queue[b].size() > 0 && queue[b][0].same) begin
          entry_t next;
          next = queue[b].pop_front();
          granted_pair[b]  <= 1'b1;
          granted_meta1[b] <= next.meta;
          granted_key1[b]  <= next.key;
        end
      end

      // lanes, then the token
      if (enq_ready)
        for (int lane = 0; lane < 2; lane++)
          if (enq_valid[lane])
            put(int'(enq_bank[lane]), enq_meta[lane], enq_key[lane]);
      if (tok_valid && tok_ready)
        put(int'(tok_bank), tok_meta, '0);
      now <= now + 1;

      enq_ready <= has_room(4);
      tok_ready <= has_room(4) && !(tok_valid && tok_ready);
    end
  end

  // the fetch follows its grant by two cycles, as in the dispatch unit
  always_ff @(posedge clk) begin
    fetch       <= rst ? '0 : granted;
    fetch_pair  <= rst ? '0 : granted_pair;
    fetch_meta0 <= granted_meta0;
    fetch_meta1 <= granted_meta1;
    fetch_key0  <= granted_key0;
    fetch_key1  <= granted_key1;
  end

endmodule
