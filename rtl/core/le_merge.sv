module le_merge (
  input  logic                         clk,
  input  logic                         rst,

  input  logic [1:0]                   sret_valid,
  input  le_pkg::sram_ret_t [1:0]      sret,
  output logic [1:0]                   sret_pop,

  input  logic                         failed_valid,
  input  le_core_pkg::failed_t         failed,
  output logic                         failed_pop,

  output logic [1:0]                   txq_push,
  output le_pkg::reply_t [1:0]         txq_reply,
  output logic [3:0]                   txq_epoch,
  input  logic [9:0]                   txq_room,

  output logic                         probe_done,
  output le_pkg::sram_ret_t            probe_ret,
  input  le_core_pkg::generation_t [1:0] generation,
  output logic [1:0]                   write_done,

  output logic [1:0]                   hits,
  output logic [1:0]                   misses,
  output logic [1:0]                   errors,
  output logic [1:0]                   corrected,
  output logic [1:0]                   uncorrectable
);

  import le_pkg::*;
  import le_ecc_pkg::*;
  import le_core_pkg::generation_t;

  // push and room lags
  // the transmit room shows a push within two cycles, and room_seen one cycle after that
  localparam int PUSH_LAG = 3;
  localparam int ROOM_LAG = 3;
  localparam int WINDOW   = PUSH_LAG + ROOM_LAG - 1;

  // return buffers
  // a buffer pops its fifo on its own count alone, so a pop never waits for the other
  // sram or for the transmit room
  logic [1:0]      pop;
  logic [1:0]      take;
  logic [1:0]      head_valid;
  sram_ret_t [1:0] head;
  logic [1:0]      buffered;
  sram_ret_t [1:0] buffer_head;
  logic [1:0]      inject;

  for (genvar s = 0; s < 2; s++) begin : g_buffer
    sram_ret_t [1:0] entry;
    logic [1:0]      count;
    logic            write_slot;
    logic            read_slot;

    assign pop[s] = sret_valid[s] && !count[1] && !rst;

    always_ff @(posedge clk)
      if (pop[s])
        entry[write_slot] <= sret[s];

    always_ff @(posedge clk)
      if (rst) begin
        count      <= '0;
        write_slot <= 1'b0;
        read_slot  <= 1'b0;
      end else begin
        count      <= count + 2'(pop[s]) - 2'(take[s] && buffered[s]);
        write_slot <= write_slot ^ pop[s];
        read_slot  <= read_slot ^ (take[s] && buffered[s]);
      end

    assign buffered[s]    = count != 2'd0;
    assign buffer_head[s] = entry[read_slot];
  end

  assign sret_pop = pop;

  // lookups answered at the route take a return place that its buffer leaves empty
  sram_ret_t failed_ret;

  always_comb begin
    failed_ret       = '0;
    failed_ret.kind  = SR_PASS;
    failed_ret.data  = {6'd0, ST_ERROR, 28'd0};
    failed_ret.tag   = failed.tag;
    failed_ret.epoch = failed.epoch;
  end

  assign inject[0]  = failed_valid && !buffered[0];
  assign inject[1]  = failed_valid && buffered[0] && !buffered[1];
  assign failed_pop = |(take & inject);

  for (genvar s = 0; s < 2; s++) begin : g_head
    assign head_valid[s] = buffered[s] || inject[s];
    assign head[s]       = buffered[s] ? buffer_head[s] : failed_ret;
  end

  // transmit credit
  // room_ok is registered before the take of its own cycle is known, so that take is
  // always counted on top of the WINDOW takes that room_seen does not show yet
  logic [WINDOW-1:0]       reserved;
  logic [$clog2(WINDOW):0] pending;
  logic [9:0]              room_seen;
  logic                    room_ok;

  always_comb begin
    pending = '0;
    for (int i = 0; i < WINDOW; i++)
      pending += ($clog2(WINDOW)+1)'(reserved[i]);
  end

  always_ff @(posedge clk)
    if (rst) begin
      room_seen <= '0;
      room_ok   <= 1'b0;
    end else begin
      room_seen <= txq_room;
      room_ok   <= room_seen > 10'(pending) + 10'd1;
    end

  // takes
  // both replies of a push share one epoch, so sram b waits a cycle at an epoch change
  logic [1:0] is_reply;

  always_comb begin
    is_reply[0] = head[0].kind == SR_PASS || head[0].kind == SR_READ;
    is_reply[1] = head[1].kind == SR_PASS || head[1].kind == SR_READ;
    take[0] = head_valid[0] && (!is_reply[0] || room_ok);
    take[1] = head_valid[1] && (!is_reply[1] || (room_ok
              && !(take[0] && is_reply[0] && head[0].epoch != head[1].epoch)));
  end

  always_ff @(posedge clk)
    if (rst)
      reserved <= '0;
    else
      reserved <= {reserved[WINDOW-2:0], |(take & is_reply)};

  // per sram: taken item and syndrome, then the corrected word, then the reply
  logic [1:0]       taken_probe;
  sram_ret_t [1:0]  taken_item;
  logic [1:0]       checked_valid;
  reply_t [1:0]     reply;
  logic [1:0][3:0]  reply_epoch;
  logic [1:0]       fixed;
  logic [1:0]       lost;

  for (genvar s = 0; s < 2; s++) begin : g_return
    logic        taken;
    sram_ret_t   item;
    logic [7:0]  syndrome;
    logic        checked_reply;
    logic        checked_pass;
    logic        checked_error;
    logic [29:0] checked_data;
    logic [9:0]  checked_tag;
    logic [3:0]  checked_epoch;
    logic [29:0] decoded;

    always_ff @(posedge clk) begin
      taken    <= take[s] && !rst;
      item     <= head[s];
      syndrome <= ecc_syndrome(head[s].slot, head[s].data);
    end

    assign taken_probe[s] = taken && item.kind == SR_PROBE;
    assign taken_item[s]  = item;

    // a write's return counts only without the error flag and from the sram's current generation
    always_ff @(posedge clk)
      write_done[s] <= !rst && taken && item.kind == SR_WRITE && !item.error
                    && item.tag[$bits(generation_t)-1:0] == generation[s];

`ifndef SYNTHESIS
    logic aborted_write;

    always_ff @(posedge clk)
      aborted_write <= taken && item.kind == SR_WRITE && item.error;

    always @(posedge clk)
      if (write_done[s] && aborted_write)
        $error("an aborted write's return from sram %0d counted as an acknowledgement", s);
`endif

    always_ff @(posedge clk) begin
      checked_reply <= !rst && taken && (item.kind == SR_PASS || item.kind == SR_READ);
      checked_pass  <= item.kind == SR_PASS;
      checked_error <= item.error;
      checked_data  <= item.data[29:0];
      checked_tag   <= item.tag;
      checked_epoch <= item.epoch;
      decoded       <= ecc_correct(syndrome, item.data[27:0]);
    end

    assign checked_valid[s] = checked_reply;
    assign reply_epoch[s]   = checked_epoch;

    always_comb begin
      reply[s].tag = checked_tag;
      fixed[s]     = 1'b0;
      lost[s]      = 1'b0;
      if (checked_pass) begin
        reply[s].status = checked_data[29:28];
        reply[s].result = checked_data[27:0];
      end else if (checked_error) begin
        reply[s].status = ST_ERROR;
        reply[s].result = '0;
      end else if (decoded[29:28] == ECC_UNCORRECTABLE) begin
        reply[s].status = ST_ERROR;
        reply[s].result = '0;
        lost[s]         = 1'b1;
      end else begin
        reply[s].status = ST_HIT;
        reply[s].result = decoded[27:0];
        fixed[s]        = decoded[29:28] != ECC_GOOD;
      end
    end
  end

  // probe returns
  always_ff @(posedge clk) begin
    probe_done <= !rst && |taken_probe;
    probe_ret  <= taken_probe[1] ? taken_item[1] : taken_item[0];
  end

  // replies of this cycle, packed from item 0
  // a push registered before the reset is withdrawn in its first cycle
  logic [1:0] push_held;

  assign txq_push = rst ? 2'b00 : push_held;

  always_ff @(posedge clk) begin
    push_held <= '0;
    if (!rst)
      case (checked_valid)
        2'b01: push_held <= 2'b01;
        2'b10: push_held <= 2'b01;
        2'b11: push_held <= 2'b11;
        default: push_held <= 2'b00;
      endcase
    txq_reply[0] <= checked_valid[0] ? reply[0] : reply[1];
    txq_reply[1] <= reply[1];
    txq_epoch    <= checked_valid[0] ? reply_epoch[0] : reply_epoch[1];
  end

  // event counts
  function automatic logic [1:0] both(input logic [1:0] flags);
    return 2'(flags[0]) + 2'(flags[1]);
  endfunction

  logic [1:0] hit, miss, error;

  always_comb begin
    hit[0]   = checked_valid[0] && reply[0].status == ST_HIT;
    hit[1]   = checked_valid[1] && reply[1].status == ST_HIT;
    miss[0]  = checked_valid[0] && reply[0].status == ST_MISS;
    miss[1]  = checked_valid[1] && reply[1].status == ST_MISS;
    error[0] = checked_valid[0] && reply[0].status == ST_ERROR;
    error[1] = checked_valid[1] && reply[1].status == ST_ERROR;
  end

  always_ff @(posedge clk) begin
    hits          <= rst ? 2'd0 : both(hit);
    misses        <= rst ? 2'd0 : both(miss);
    errors        <= rst ? 2'd0 : both(error);
    corrected     <= rst ? 2'd0 : both(checked_valid & fixed);
    uncorrectable <= rst ? 2'd0 : both(checked_valid & lost);
  end

endmodule
