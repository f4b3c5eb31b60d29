`timescale 1ps/1ps
// the design signals come by hierarchical reference, so the stand-in and netlist builds count
// only the host's own cover
module le_tb_covers;

  import le_tb_pkg::*;

  localparam int BUCKET_SHARED     = 0;
  localparam int TWO_BANKS         = 1;
  localparam int FOUR_LOOKUPS      = 2;
  localparam int WINDOW_FULL       = 3;
  localparam int QUEUE_FULL        = 4;
  localparam int LINK_BACKPRESSURE = 5;
  localparam int OUTSTANDING_LIMIT = 6;
  localparam int INSERT_REJECTED   = 7;
  localparam int DELETE_ABSENT     = 8;
  localparam int REPLY_MISS        = 9;
  localparam int REPLY_HIT         = 10;
  localparam int REPLY_ERROR       = 11;
  localparam int READ_WRITE_A      = 12;
  localparam int READ_WRITE_B      = 13;
  localparam int WRITE_READ_A      = 14;
  localparam int WRITE_READ_B      = 15;
  localparam int ECC_CORRECTED     = 16;
  localparam int ECC_UNCORRECTABLE = 17;
  localparam int WRITE_RACE_OLD    = 18;
  localparam int WRITE_RACE_NEW    = 19;
  localparam int READ_IN_TRAFFIC   = 20;
  localparam int COVERS            = 21;

  // the specification's limit; a scenario with a lower one does not count
  localparam int OUTSTANDING = 144;

`ifdef LE_DESIGN_PROBES
  localparam bit PROBED = 1;
`else
  localparam bit PROBED = 0;
`endif

  int count [COVERS];

  function automatic string name(input int c);
    case (c)
      BUCKET_SHARED:     return "bucket_shared";
      TWO_BANKS:         return "two_banks";
      FOUR_LOOKUPS:      return "four_lookups";
      WINDOW_FULL:       return "window_full";
      QUEUE_FULL:        return "queue_full";
      LINK_BACKPRESSURE: return "link_backpressure";
      OUTSTANDING_LIMIT: return "outstanding_limit";
      INSERT_REJECTED:   return "insert_rejected";
      DELETE_ABSENT:     return "delete_absent";
      REPLY_MISS:        return "reply_miss";
      REPLY_HIT:         return "reply_hit";
      REPLY_ERROR:       return "reply_error";
      READ_WRITE_A:      return "read_write_a";
      READ_WRITE_B:      return "read_write_b";
      WRITE_READ_A:      return "write_read_a";
      WRITE_READ_B:      return "write_read_b";
      ECC_CORRECTED:     return "ecc_corrected";
      ECC_UNCORRECTABLE: return "ecc_uncorrectable";
      WRITE_RACE_OLD:    return "write_race_old";
      WRITE_RACE_NEW:    return "write_race_new";
      READ_IN_TRAFFIC:   return "read_in_traffic";
      default:           return "";
    endcase
  endfunction

  // host at the limit with a lookup due
  always @(posedge le_tb.clk_25m)
    if (host.limit == OUTSTANDING && host.outstanding >= OUTSTANDING
        && host.pending_index.size() > 0)
      count[OUTSTANDING_LIMIT]++;

`ifdef LE_DESIGN_PROBES
  // a lookup fetched this many cycles before a write of its bucket is still in the bank's
  // pipeline when the bucket is written
  localparam int RACE_CYCLES = 4;

  int cycle;
  int deepest;
  int fifo_held;
  int lookup_at [16*512];
  int write_at [16*512];

  initial
    for (int i = 0; i < 16 * 512; i++) begin
      lookup_at[i] = -1000;
      write_at[i] = -1000;
    end

  always @(posedge `LE_CORE_CLK) begin
    logic [15:0]       fetch, paired;
    le_pkg::qmeta_t    meta;
    le_pkg::host_cmd_t command;
    le_pkg::host_rsp_t response;
    int                place;

    cycle++;
    fetch = dut.u_core.fetch;
    paired = fetch & dut.u_core.fetch_pair;

    if ($countones(fetch) > 2)
      fail("covers", $sformatf("%0d banks fetched in one cycle (%h), the picker grants two", $countones(fetch), fetch));

    if (dut.u_core.rst !== 1'b1) begin
      if (paired != '0)
        count[BUCKET_SHARED]++;
      if ($countones(fetch) == 2)
        count[TWO_BANKS]++;
      if ($countones(paired) == 2)
        count[FOUR_LOOKUPS]++;
      if (dut.u_core.u_dispatch.grant.picker.head_valid == '1)
        count[WINDOW_FULL]++;

      // a queue is full when it might not take two more entries, and the lanes then hold
      // their requests, so the unpack stops reading the receive FIFO once its buffer is full
      if (dut.u_core.u_dispatch.enq_ready && !(&dut.u_core.u_dispatch.lane_room))
        count[QUEUE_FULL]++;
      if (!dut.u_core.u_dispatch.enq_ready && !dut.u_core.tok_valid && |dut.u_core.enq_valid) begin
        count[LINK_BACKPRESSURE]++;
        if (dut.u_core.rxq_valid && !dut.u_core.rxq_pop)
          fifo_held++;
      end
      for (int b = 0; b < 16; b++)
        if (dut.u_core.u_dispatch.head_count[b] > deepest)
          deepest = dut.u_core.u_dispatch.head_count[b];

      command = dut.u_core.cmd;
      response = dut.u_core.rsp;
      if (dut.u_core.cmd_done && response.code == le_pkg::RC_FULL)
        count[INSERT_REJECTED]++;
      if (dut.u_core.cmd_done && response.code == le_pkg::RC_NOT_FOUND && command.op == le_pkg::CMD_DELETE)
        count[DELETE_ABSENT]++;

      count[REPLY_MISS] += dut.u_core.u_merge.misses;
      count[REPLY_HIT] += dut.u_core.u_merge.hits;
      count[REPLY_ERROR] += dut.u_core.u_merge.errors;
      count[ECC_CORRECTED] += dut.u_core.u_merge.corrected;
      count[ECC_UNCORRECTABLE] += dut.u_core.u_merge.uncorrectable;

      // a write token takes its bank's fetch slot, so a lookup of its bucket is fetched
      // before it and sees the old entry, or after it and sees the new one
      for (int b = 0; b < 16; b++)
        if (fetch[b]) begin
          meta = dut.u_core.fetch_meta0[b];
          place = 512 * b + int'(meta.bucket);
          if (meta.kind == le_pkg::Q_WRITE) begin
            if (cycle - lookup_at[place] <= RACE_CYCLES)
              count[WRITE_RACE_OLD]++;
            write_at[place] = cycle;
          end else if (meta.kind == le_pkg::Q_LOOKUP) begin
            if (cycle - write_at[place] <= RACE_CYCLES)
              count[WRITE_RACE_NEW]++;
            lookup_at[place] = cycle;
          end
        end
    end
  end

  // sram ports: a write held a cycle behind a read, and a read issued right after a write
`define LE_TB_SRAM_TURNS(port, read_write, write_read) \
  always @(posedge dut.u_shell.port.sram_clk) begin \
    if (dut.u_shell.port.head_valid && dut.u_shell.port.room_ok && dut.u_shell.port.head_write \
        && dut.u_shell.port.read_last && !dut.u_shell.port.aborting) \
      count[read_write]++; \
    if (dut.u_shell.port.write_event && dut.u_shell.port.issue && dut.u_shell.port.head_read \
        && !dut.u_shell.port.aborting) \
      count[write_read]++; \
  end

  `LE_TB_SRAM_TURNS(u_sram_a, READ_WRITE_A, WRITE_READ_A)
  `LE_TB_SRAM_TURNS(u_sram_b, READ_WRITE_B, WRITE_READ_B)

  // request frames refused for room, as counter 0x33 counts them, reported beside the covers;
  // model/check.py holds a scenario's room_refusals to it
  int room_refused;

  // receive framer: a good in-order frame without room in the receive FIFO or the note queue
  always @(posedge dut.u_shell.u_link_rx.u_fabric.u_framer.clk)
    if (!dut.u_shell.u_link_rx.u_fabric.u_framer.rst && dut.u_shell.u_link_rx.u_fabric.u_framer.no_room) begin
      room_refused++;
      if (room_refused <= 8)
        $display("%0t ps request frame refused for room: receive FIFO room %0d, note queue room %0d", $realtime,
                 dut.u_shell.u_link_rx.u_fabric.rxq_room, dut.u_shell.u_link_rx.u_fabric.note_room);
    end

  // register port: a read taken while lookups are outstanding
  always @(posedge `LE_MGMT_CLK)
    if (dut.u_shell.u_regs.step && dut.u_shell.u_regs.step_read && host.outstanding > 0)
      count[READ_IN_TRAFFIC]++;
`endif

  task automatic finish(input string log_dir);
    int fd;
    fd = $fopen({log_dir, "/covers.txt"}, "w");
    if (fd == 0)
      fail("covers", {"cannot write ", log_dir, "/covers.txt"});
    for (int c = 0; c < COVERS; c++)
      if (PROBED || c == OUTSTANDING_LIMIT) begin
        $display("cover %-18s %0d", name(c), count[c]);
        if (fd != 0)
          $fdisplay(fd, "%s %0d", name(c), count[c]);
      end
`ifdef LE_DESIGN_PROBES
    $display("request frames refused for room %0d", room_refused);
    if (fd != 0)
      $fdisplay(fd, "room_refused %0d", room_refused);
`endif
    if (fd != 0)
      $fclose(fd);
`ifdef LE_DESIGN_PROBES
    $display("covers: deepest bank queue %0d entries, receive FIFO held behind a stall in %0d cycles", deepest,
             fifo_held);
`endif
  endtask

endmodule
