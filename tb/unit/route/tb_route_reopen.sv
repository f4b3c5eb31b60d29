`timescale 1ns/1ps

module tb_route_reopen;

  import le_pkg::*;
  import le_core_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.667 clk = !clk;

  // route
  bank_bus_t [15:0][1:0]  bank_bus = '0;
  logic                   token_done;
  logic                   probe_ready;
  logic                   replay_ready;
  logic [1:0]             unacked = '0;
  logic                   write_ahead = 1'b0;
  generation_t [1:0]      generation;
  logic                   failed_valid;
  failed_t                failed;
  logic                   allow, single;
  logic [1:0]             sram_open = 2'b11;
  logic [1:0][1:0]        sreq_push;
  logic                   failed_pop = 1'b1;
  sram_req_t [1:0][1:0]   sreq;

  le_route dut (
    .clk, .rst,
    .bank_bus,
    .write_word   (36'h0),
    .token_done,
    .probe_valid  (1'b0),
    .probe_slot   (15'd0),
    .probe_ready,
    .replay_valid (1'b0),
    .replay_slot  (15'd0),
    .replay_ready,
    .unacked, .write_ahead, .generation,
    .failed_valid, .failed,
    .failed_pop,
    .hold         (1'b0),
    .allow, .single,
    .sram_open, .sreq_push, .sreq,
    .sreq_room    ({6'd32, 6'd32})
  );

  // picker stand-in
  // every cycle with allow grants one fetch under single and two otherwise, each a pair of
  // hits, and the banks put it on their buses six cycles later, so the route gathers it at
  // G + 8 as in the core
  localparam int DELAY_STAGES = 5;

  bank_bus_t [1:0] granted [DELAY_STAGES];
  longint          cycle = 0;
  int              next_tag = 0;
  longint          grant_cycle [1024];
  bit              grant_single [1024];
  bit              token_now = 0;
  bit              ignore_single = 0;

  function automatic lookup_item_t hit(input int tag);
    lookup_item_t item;
    item        = '0;
    item.valid  = 1'b1;
    item.status = ST_HIT;
    item.slot   = 15'(tag);
    item.tag    = 10'(tag);
    return item;
  endfunction

  always @(posedge clk) begin
    bank_bus_t [1:0] grant;
    grant = '0;
    cycle <= cycle + 1;
    if (!rst && allow) begin
      if (token_now) begin
        grant[0].write      = 1'b1;
        grant[0].write_slot = 15'h7fff;
        grant[0].token_done = 1'b1;
      end else begin
        for (int f = 0; f < (single && !ignore_single ? 1 : 2); f++)
          for (int i = 0; i < 2; i++) begin
            grant[f].item[i]           = hit(next_tag);
            grant_cycle[next_tag]      = cycle;
            grant_single[next_tag]     = single;
            next_tag                   = (next_tag + 1) % 1024;
          end
      end
    end
    for (int d = DELAY_STAGES - 1; d > 0; d--)
      granted[d] <= granted[d - 1];
    granted[0] <= grant;
    bank_bus <= '0;
    bank_bus[0][0] <= granted[DELAY_STAGES - 1][0];
    bank_bus[2][1] <= granted[DELAY_STAGES - 1][1];
  end

  // lookups answered at the route, by grant
  longint reopened_at = -1;
  int     answered_late = 0;
  int     answered_total = 0;

  always @(posedge clk)
    if (!rst)
      for (int k = 0; k < 4; k++)
        if (dut.failed_push[k]) begin
          int tag;
          tag = int'(dut.failed_item[k].tag);
          answered_total++;
          if (reopened_at >= 0 && grant_cycle[tag] > reopened_at + 1 && !grant_single[tag]) begin
            answered_late++;
            if (answered_late <= 4)
              $display("tag %0d granted in cycle %0d without single, %0d cycles after sram b reopened, answered at the route in cycle %0d",
                       tag, grant_cycle[tag], grant_cycle[tag] - reopened_at, cycle);
          end
        end

  // deepest answer queue
  int deepest = 0;

  for (genvar k = 0; k < 4; k++) begin : depth
    always @(posedge clk)
      if (int'(5'(dut.g_failed[k].tail_index - dut.g_failed[k].head_index)) > deepest)
        deepest = int'(5'(dut.g_failed[k].tail_index - dut.g_failed[k].head_index));
  end

  // with +fill sram b closes, the picker ignores single and the answers are not taken, which
  // fills the answer queues as far as the grant stop lets them
  task automatic fill_answers();
    ignore_single = 1;
    failed_pop   <= 1'b0;
    sram_open[1] <= 1'b0;
    repeat (60) @(posedge clk);
    $display("route_reopen: sram b closed, single ignored, answers held: deepest answer queue %0d of 16", deepest);
    if (deepest > 16 || deepest < 4)
      $fatal(1, "route_reopen: FAILED");
    $display("route_reopen: passed");
    $finish;
  endtask

  // sram b closes under full traffic and reopens; with +token=<n> a write token is granted n
  // cycles before the reopen
  int token_lead;

  initial begin
    bit with_token;
    with_token = $value$plusargs("token=%d", token_lead);
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (40) @(posedge clk);
    if ($test$plusargs("fill"))
      fill_answers();

    sram_open[1] <= 1'b0;
    repeat (60 - (with_token ? token_lead : 0)) @(posedge clk);

    if (with_token) begin
      @(posedge clk iff allow);
      token_now   <= 1'b1;
      unacked     <= 2'b11;
      write_ahead <= 1'b1;
      @(posedge clk);
      token_now <= 1'b0;
      repeat (token_lead - 1) @(posedge clk);
    end

    sram_open[1] <= 1'b1;
    reopened_at = cycle;
    repeat (20) @(posedge clk);
    write_ahead <= 1'b0;
    repeat (80) @(posedge clk);

    $display("route_reopen: token %s, %0d lookups answered at the route, %0d of them granted without single after the reopen",
             with_token ? $sformatf("%0d cycles before the reopen", token_lead) : "none", answered_total,
             answered_late);
    if (answered_total == 0)
      $fatal(1, "route_reopen: the close answered no lookup at the route, so the case was not reached");
    if (answered_late > 0)
      $fatal(1, "route_reopen: FAILED");
    $display("route_reopen: passed");
    $finish;
  end

endmodule
