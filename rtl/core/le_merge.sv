module le_merge (
  input  logic                         clk,
  input  logic                         rst,

  input  logic [1:0]                   sret_valid,
  input  le_pkg::sram_ret_t [1:0]      sret,
  output logic [1:0]                   sret_pop,

  output logic [1:0]                   txq_push,
  output le_pkg::reply_t [1:0]         txq_reply,
  output logic [3:0]                   txq_epoch,
  input  logic [9:0]                   txq_room,

  output logic                         probe_done,
  output le_pkg::sram_ret_t            probe_ret,
  output logic [1:0]                   write_done,

  output logic [1:0]                   hits,
  output logic [1:0]                   misses,
  output logic [1:0]                   errors,
  output logic [1:0]                   corrected,
  output logic [1:0]                   uncorrectable
);

  import le_pkg::*;
  import le_ecc_pkg::*;

  // cycles from a pop to its push, and from a push until txq_room shows it
  localparam int PUSH_LAG = 3;
  localparam int ROOM_LAG = 2;
  localparam int WINDOW   = PUSH_LAG + ROOM_LAG - 1;

  // transmit credit
  logic [WINDOW-1:0]       reserved;
  logic [$clog2(WINDOW):0] pending;
  logic                    room;
  logic [1:0]              is_reply;
  logic [1:0]              pop;

  always_comb begin
    pending = '0;
    for (int i = 0; i < WINDOW; i++)
      pending += ($clog2(WINDOW)+1)'(reserved[i]);
  end

  assign room = txq_room > 10'(pending);

  // both replies of a push share one epoch, so sram b waits a cycle at an epoch change
  always_comb begin
    for (int s = 0; s < 2; s++)
      is_reply[s] = sret[s].kind == SR_PASS || sret[s].kind == SR_READ;
    pop[0] = sret_valid[0] && (!is_reply[0] || room);
    pop[1] = sret_valid[1] && (!is_reply[1] || (room
             && !(pop[0] && is_reply[0] && sret[0].epoch != sret[1].epoch)));
  end

  assign sret_pop = pop;

  always_ff @(posedge clk)
    if (rst)
      reserved <= '0;
    else
      reserved <= {reserved[WINDOW-2:0], |(pop & is_reply)};

  // taken items
  logic [1:0]        taken;
  sram_ret_t [1:0]   item;

  always_ff @(posedge clk) begin
    taken <= rst ? 2'b00 : pop;
    item  <= sret;
  end

  always_ff @(posedge clk) begin
    probe_done <= 1'b0;
    probe_ret  <= item[0];
    for (int s = 0; s < 2; s++)
      if (taken[s] && item[s].kind == SR_PROBE) begin
        probe_done <= !rst;
        probe_ret  <= item[s];
      end
  end

  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++)
      write_done[s] <= !rst && taken[s] && item[s].kind == SR_WRITE;

  // syndrome
  logic [1:0]        checked_valid;
  sram_ret_t [1:0]   checked;
  logic [1:0][7:0]   syndrome;

  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++) begin
      checked_valid[s] <= !rst && taken[s] && (item[s].kind == SR_PASS || item[s].kind == SR_READ);
      checked[s]       <= item[s];
      syndrome[s]      <= ecc_syndrome(item[s].slot, item[s].data);
    end

  // replies
  reply_t [1:0]  reply;
  logic [1:0]    fixed;
  logic [1:0]    lost;

  always_comb
    for (int s = 0; s < 2; s++) begin
      logic [29:0] decoded;
      decoded      = ecc_correct(syndrome[s], checked[s].data[27:0]);
      reply[s].tag = checked[s].tag;
      fixed[s]     = 1'b0;
      lost[s]      = 1'b0;
      if (checked[s].kind == SR_PASS) begin
        reply[s].status = checked[s].data[29:28];
        reply[s].result = checked[s].data[27:0];
      end else if (checked[s].error) begin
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

  always_ff @(posedge clk) begin
    txq_push <= '0;
    if (!rst)
      case (checked_valid)
        2'b01: txq_push <= 2'b01;
        2'b10: txq_push <= 2'b01;
        2'b11: txq_push <= 2'b11;
        default: txq_push <= 2'b00;
      endcase
    txq_reply[0] <= checked_valid[0] ? reply[0] : reply[1];
    txq_reply[1] <= reply[1];
    txq_epoch    <= checked_valid[0] ? checked[0].epoch : checked[1].epoch;
  end

  // event counts
  function automatic logic [1:0] both(input logic [1:0] flags);
    return 2'(flags[0]) + 2'(flags[1]);
  endfunction

  always_ff @(posedge clk) begin
    logic [1:0] hit, miss, error;
    for (int s = 0; s < 2; s++) begin
      hit[s]   = checked_valid[s] && reply[s].status == ST_HIT;
      miss[s]  = checked_valid[s] && reply[s].status == ST_MISS;
      error[s] = checked_valid[s] && reply[s].status == ST_ERROR;
    end
    hits          <= rst ? 2'd0 : both(hit);
    misses        <= rst ? 2'd0 : both(miss);
    errors        <= rst ? 2'd0 : both(error);
    corrected     <= rst ? 2'd0 : both(checked_valid & fixed);
    uncorrectable <= rst ? 2'd0 : both(checked_valid & lost);
  end

endmodule
