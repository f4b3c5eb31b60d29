`timescale 1ps/1ps
module tb_sram_port;
  import le_pkg::*;

  localparam int    ITEMS      = 30000;
  localparam int    SLOTS      = 64;
  localparam real   REF_PS     = 40000.0;

  // clocks and resets from the real clock block
  logic       clk_25m = 1'b0;
  logic       rst_n = 1'bx;
  logic [4:0] reset_request = '0;
  logic       sram_clk, capture_clk, core_clk, mgmt_clk, tx_eclk;
  logic       pll_s_locked, pll_t_locked;
  logic       mgmt_rst, core_rst, sram_rst, rx_arst, tx_arst;
  logic [1:0] sram_port_rst;

  always #(REF_PS / 2.0) clk_25m = !clk_25m;

  le_clocks u_clocks (
    .clk_25m, .rst_n, .reset_request,
    .sram_clk, .capture_clk, .core_clk, .mgmt_clk, .tx_eclk, .pll_s_locked, .pll_t_locked,
    .mgmt_rst, .core_rst, .sram_rst, .sram_port_rst, .rx_arst, .tx_arst
  );

  // port under test and the board's SRAM
  logic [1:0]      req_push = '0;
  sram_req_t [1:0] req;
  logic [5:0]      req_room;
  logic            ret_valid;
  sram_ret_t       ret;
  logic            ret_pop = 1'b0;
  logic            read_event, write_event;
  logic            pin_clk, pin_ce_n, pin_we_n, pin_adv_ld_n;
  logic [17:0]     pin_addr;
  wire  [35:0]     pin_dq;

  // the testbench can hold the port in reset itself, to place a reset exactly
  logic port_hold = 1'b0;

  le_sram_port u_port (
    .core_clk, .core_rst, .req_push, .req, .req_room, .ret_valid, .ret, .ret_pop,
    .sram_clk, .capture_clk, .sram_clk_rst(sram_rst), .port_rst(sram_port_rst[0] || port_hold), .read_event, .write_event,
    .pin_clk, .pin_ce_n, .pin_we_n, .pin_adv_ld_n, .pin_addr, .pin_dq
  );

  le_tb_sram #(.NAME("sram")) u_sram (
    .clk(pin_clk), .ce_n(pin_ce_n), .we_n(pin_we_n), .adv_ld_n(pin_adv_ld_n), .addr(pin_addr), .dq(pin_dq)
  );

  // reference: the result words as the returns say they are
  logic [35:0] memory [SLOTS];
  bit          known [SLOTS];
  // items kept as plain vectors, because Icarus has no queues of structs
  logic [$bits(sram_req_t)-1:0] sent [$];
  int          sent_reopens [$];
  int          reopens, aborted_reopens = -1;
  bit          stall_pops = 1'b0;
  int          pushed, returned, errors, failures, checked_reads;
  int          pop_percent = 100;
  bit          traffic = 1'b0;
  bit          in_port_reset_window = 1'b0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 10)
      $display("%0t ps FAIL: %s", $realtime, text);
  endtask

  function automatic sram_req_t random_item(input int number);
    sram_req_t item;
    int pick;
    pick       = $urandom_range(99);
    item.kind  = pick < 50 ? SR_READ : pick < 60 ? SR_PROBE : pick < 80 ? SR_WRITE : SR_PASS;
    item.slot  = 15'($urandom_range(SLOTS - 1));
    item.data  = {$urandom, $urandom} & 36'hF_FFFF_FFFF;
    item.tag   = 10'(number);
    item.epoch = 4'(number >> 10);
    return item;
  endfunction

  // core side driver
  // The room seen at an edge does not yet count the pair being written in the cycle
  // before it, so one pair is held back for it.
  always @(posedge core_clk) begin
    req_push <= '0;
    ret_pop  <= 1'b0;
    if (traffic && !core_rst && req_room > 6'(req_push[0]) && pushed < ITEMS) begin
      sram_req_t first, second;
      first  = random_item(pushed);
      second = random_item(pushed + 1);
      req[0] <= first;
      req[1] <= second;
      sent.push_back(first);
      sent_reopens.push_back(reopens);
      pushed++;
      if ($urandom_range(1) == 1 && pushed < ITEMS) begin
        sent.push_back(second);
        sent_reopens.push_back(reopens);
        pushed++;
        req_push <= 2'b11;
      end else
        req_push <= 2'b01;
    end
    if (ret_valid && !core_rst && !stall_pops && $urandom_range(99) < pop_percent)
      ret_pop <= 1'b1;
  end

  // time from each port reset to the close of the request side
  real reset_rise_ps = -1.0;
  real worst_close_ps = 0.0;

  always @(posedge u_port.port_rst)
    reset_rise_ps = $realtime;

  always @(negedge u_port.open)
    if (reset_rise_ps >= 0.0 && $realtime - reset_rise_ps > worst_close_ps)
      worst_close_ps = $realtime - reset_rise_ps;

  // reopens of the request side, so that an item can be told from one pushed after the reopen
  logic open_before = 1'b0;
  always @(posedge core_clk) begin
    if (u_port.open && !open_before)
      reopens++;
    open_before <= u_port.open;
  end

  // checker, on the returns the driver pops
  always @(posedge core_clk)
    if (ret_pop && ret_valid) begin
      sram_req_t want;
      int        pushed_reopens;
      returned++;
      if (sent.size() == 0)
        fail("a return with nothing outstanding");
      else begin
        want = sent.pop_front();
        pushed_reopens = sent_reopens.pop_front();
        if (ret.error)
          aborted_reopens = pushed_reopens;
        else if (pushed_reopens == aborted_reopens)
          fail($sformatf("tag %0d served behind an aborted item pushed before the same reopen", ret.tag));
        if (ret.kind != want.kind || ret.slot != want.slot || ret.tag != want.tag || ret.epoch != want.epoch)
          fail($sformatf("return %0d out of order: tag %0d, expected %0d", returned, ret.tag, want.tag));
        else if (ret.error) begin
          errors++;
          if (!in_port_reset_window)
            fail($sformatf("error return for tag %0d outside a port reset", ret.tag));
          if (ret.kind == SR_WRITE)
            known[ret.slot] = 1'b0;
        end else
          case (ret.kind)
            SR_WRITE: begin
              if (ret.data != want.data)
                fail($sformatf("write acknowledgement for tag %0d changed its data", ret.tag));
              memory[ret.slot] = want.data;
              known[ret.slot]  = 1'b1;
            end
            SR_PASS:
              if (ret.data != want.data)
                fail($sformatf("pass item tag %0d returned %h, sent %h", ret.tag, ret.data, want.data));
            default: begin
              if (known[ret.slot]) begin
                checked_reads++;
                if (ret.data !== memory[ret.slot])
                  fail($sformatf("read of slot %0d (tag %0d) returned %h, expected %h",
                                 ret.slot, ret.tag, ret.data, memory[ret.slot]));
              end
            end
          endcase
      end
    end

  // the part and the port never drive the data pins at once
  always @(u_sram.drive or u_port.u_pins.g_dq[0].u_pad.drive)
    if (u_sram.drive && u_port.u_pins.g_dq[0].u_pad.drive)
      fail("the SRAM and the port drive the data pins at the same time");

  // the return fifo is never written while full, except while a core reset blocks it
  int least_return_room = 1 << 16;

  always @(posedge sram_clk) begin
    if (u_port.stage_valid[6] && !u_port.u_return.wr_in_reset) begin
      if (u_port.u_return.wr_full)
        fail("an item reached the return fifo while it was full");
      else if (int'(u_port.return_room) < least_return_room)
        least_return_room = int'(u_port.return_room);
    end
  end

  // the part never sees a write in the cycle after a read, whose data is still on the bus
  always @(posedge pin_clk) begin
    #1;
    if (u_sram.operation[0] == 2'd2 && u_sram.operation[1] == 2'd1)
      fail("a write follows a read at the part with no idle cycle");
  end

  // no request is taken while the controller is in reset, checked at every change
  always @(u_port.aborting or req_room or core_rst)
    if (u_port.aborting && req_room != 0 && !core_rst)
      fail("request room shown while the controller is in reset");

  task automatic request_reset(input int bit_number);
    @(posedge mgmt_clk);
    reset_request[bit_number] <= 1'b1;
    @(posedge mgmt_clk);
    reset_request[bit_number] <= 1'b0;
  endtask

  // polled, because Icarus does not wake a wait on a queue's size
  task automatic drain();
    while (sent.size() != 0)
      @(posedge core_clk);
  endtask

  task automatic port_reset(input int count);
    in_port_reset_window = 1'b1;
    $display("%0t ps port reset, %0d items pushed", $realtime, pushed);
    repeat (count) begin
      request_reset(3);
      wait (sram_port_rst[0]);
      wait (!sram_port_rst[0]);
    end
    wait_items(200);
    traffic = 1'b0;
    drain();
    in_port_reset_window = 1'b0;
    traffic = 1'b1;
  endtask

  task automatic wait_items(input int count);
    int target;
    target = pushed + count;
    while (pushed < target && pushed < ITEMS)
      @(posedge core_clk);
  endtask

  // every slot starts with a known word
  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      memory[i] = {$urandom, $urandom} & 36'hF_FFFF_FFFF;
      known[i]  = 1'b1;
      u_sram.memory[i] = memory[i];
    end
  end

  int  reads_seen, writes_seen;
  real start_ps;

  always @(posedge sram_clk) begin
    reads_seen  += int'(read_event);
    writes_seen += int'(write_event);
  end

  // the board reset falls just after time zero, so the reset synchronizers see an edge
  initial begin
    #1 rst_n = 1'b0;
    #(20 * REF_PS);
    rst_n = 1'b1;
    wait (!core_rst && !sram_port_rst[0]);
    repeat (40) @(posedge core_clk);

    // steady traffic with a slow consumer, then a fast one
    traffic = 1'b1;
    pop_percent = 60;
    wait_items(4000);
    pop_percent = 100;
    start_ps = $realtime;
    wait_items(4000);
    $display("throughput: %0.1f M items/s into the port at full pop rate",
             4000.0 / (($realtime - start_ps) * 1.0e-6));

    // a consumer that stops for 2 us, so the return fifo fills, and a port reset under it
    stall_pops = 1'b1;
    #(2.0e6);
    stall_pops = 1'b0;
    wait_items(500);
    stall_pops = 1'b1;
    fork
      port_reset(1);
      begin
        #(1.0e6);
        stall_pops = 1'b0;
      end
    join

    // port reset alone in mid-traffic, at several points, then two back to back, the
    // second before the request side has reopened
    repeat (4) begin
      wait_items($urandom_range(300, 1200));
      port_reset(1);
    end
    port_reset(2);

    // a reset that comes back in the cycle the request side reopens, with the queue empty
    // so that any room shown under the abort is seen
    traffic = 1'b0;
    drain();
    in_port_reset_window = 1'b1;
    request_reset(3);
    wait (sram_port_rst[0]);
    wait (!sram_port_rst[0]);
    @(negedge u_port.port_down);
    port_hold = 1'b1;
    repeat (40) @(posedge core_clk);
    port_hold = 1'b0;
    traffic = 1'b1;
    wait_items(200);
    traffic = 1'b0;
    drain();
    in_port_reset_window = 1'b0;
    traffic = 1'b1;

    // core reset alone in mid-traffic: pending items are dropped with the core
    repeat (4) begin
      wait_items($urandom_range(300, 1200));
      $display("%0t ps core reset, %0d items pushed, %0d outstanding", $realtime, pushed, sent.size());
      request_reset(2);
      wait (core_rst);
      foreach (sent[i]) begin
        sram_req_t pending;
        pending = sent[i];
        if (pending.kind == SR_WRITE)
          known[pending.slot] = 1'b0;
      end
      sent.delete();
      sent_reopens.delete();
      wait (!core_rst);
    end
    wait_items(2000);

    traffic = 1'b0;
    repeat (200) @(posedge core_clk);

    if (sent.size() != 0)
      fail($sformatf("%0d items never returned", sent.size()));
    if (le_tb_pkg::errors != 0)
      fail($sformatf("the SRAM model saw %0d timing or protocol errors", le_tb_pkg::errors));
    if (checked_reads < 1000)
      fail($sformatf("only %0d reads were checked", checked_reads));
    if (errors == 0)
      fail("the port reset returned no error items");
    $display("items %0d, returned %0d, reads checked %0d, error returns %0d, sram reads %0d writes %0d",
             pushed, returned, checked_reads, errors, reads_seen, writes_seen);
    $display("least return fifo room seen at a write: %0d", least_return_room);
    $display("latest close of the request side after a port reset: %0.0f ps", worst_close_ps);
    if (failures == 0)
      $display("PASS tb_sram_port");
    else
      $display("FAIL tb_sram_port: %0d failures", failures);
    $finish;
  end

  initial begin
    #(5.0e9);
    fail("time limit");
    $display("FAIL tb_sram_port: time limit");
    $finish;
  end

endmodule
