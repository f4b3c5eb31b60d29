`timescale 1ps/1ps
module le_tb_spi_host
  import le_tb_pkg::*;
#(
  parameter int  VARIANT  = 0,
  parameter real HALF_PS  = 10000.0,
  parameter real GAP_PS   = 200000.0
) (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam logic [6:0] ID         = 7'h00;
  localparam logic [6:0] CONTROL    = 7'h02;
  localparam logic [6:0] KEY0       = 7'h04;
  localparam logic [6:0] RESULT     = 7'h08;
  localparam logic [6:0] SLOT       = 7'h09;
  localparam logic [6:0] COMMAND    = 7'h0A;
  localparam logic [6:0] STATUS     = 7'h01;
  localparam logic [6:0] CMD_STATUS = 7'h0B;
  localparam logic [6:0] RSP_SLOT   = 7'h0C;
  localparam logic [6:0] SNAPSHOT   = 7'h1F;
  localparam logic [6:0] COUNTERS   = 7'h20;
  localparam int RETRIES = 1000;

  // MISO at the host's pins in the register port budget (run pnr-r17): a bit changes between
  // MISO_FIRST_PS and MISO_LAST_PS after the rising edge that launches it, and the host needs
  // it steady for its setup before and its hold after the sampling point
  localparam real MISO_FIRST_PS = 11766.0;
  localparam real MISO_LAST_PS  = 17763.0;
  localparam real HOST_SETUP_PS = 1500.0;
  localparam real HOST_HOLD_PS  = 500.0;

  // the host samples at the earliest point the budget allows, unless told otherwise
  // A launch on the falling edge passes at the latest point and fails only here, at the setup
  // limit. Planted faults move the point 1 ps past the latest or before the earliest point.
  real sample_ps = MISO_LAST_PS + HOST_SETUP_PS - 2.0 * HALF_PS;

  initial begin : sample_point
    string plant;
    void'($value$plusargs("spi_sample_ps=%f", sample_ps));
    if ($value$plusargs("plant=%s", plant)) begin
      if (plant == "spi_late")
        sample_ps = MISO_FIRST_PS - HOST_HOLD_PS + 1.0;
      if (plant == "spi_early")
        sample_ps = MISO_LAST_PS + HOST_SETUP_PS - 2.0 * HALF_PS - 1.0;
    end
    $display("spi host samples MISO %0.0f ps after its rising SCLK edge", sample_ps);
  end

  // every change of MISO in the current transfer, with its time
  localparam int HISTORY = 256;
  real  change_ps [HISTORY];
  logic change_value [HISTORY];
  int   changes;

  always @(miso)
    if (changes < HISTORY) begin
      change_ps[changes]    = $realtime;
      change_value[changes] = miso;
      changes++;
    end

  task automatic restart_history();
    if (changes > 0) begin
      change_ps[0]    = change_ps[changes - 1];
      change_value[0] = change_value[changes - 1];
    end else begin
      change_ps[0]    = 0.0;
      change_value[0] = miso;
    end
    changes = 1;
  endtask

  // the bit the host takes at at_ps, which fails if MISO can change inside its setup and hold
  task automatic sample(input real at_ps, output logic value);
    real from_ps;
    real to_ps;
    from_ps = at_ps - HOST_SETUP_PS - MISO_LAST_PS;
    to_ps   = at_ps + HOST_HOLD_PS - MISO_FIRST_PS;
    value   = 1'bx;
    if (changes >= HISTORY)
      fail("spi", "more MISO changes in one transfer than the host records");
    for (int i = 0; i < changes && i < HISTORY; i++) begin
      if (change_ps[i] > from_ps && change_ps[i] < to_ps)
        fail("spi", $sformatf("MISO changed at %0.0f ps, within the host's sampling window at %0.0f ps",
                              change_ps[i], at_ps));
      if (change_ps[i] < to_ps)
        value = change_value[i];
    end
  endtask

  initial begin
    sclk = 0;
    cs_n = 1;
    mosi = 0;
  end

  int  not_ready;
  int  commands_done;
  int  inserts;
  int  rejected;
  int  deletes;
  bit  finished;
  real command_limit_ps = 2.0e9;

  // one 48-bit mode 0 transfer; last_edge_ps is the 48th rising edge, status_ps the edge of bit 32
  real last_edge_ps;
  real status_ps;

  task automatic shift(input logic [47:0] out, output logic [47:0] in);
    real rise_ps [48];
    restart_history();
    cs_n = 0;
    for (int b = 47; b >= 0; b--) begin
      mosi = out[b];
      #(HALF_PS);
      sclk = 1;
      rise_ps[b] = $realtime;
      if (b == 32)
        status_ps = $realtime;
      if (b == 0)
        last_edge_ps = $realtime;
      #(HALF_PS);
      sclk = 0;
    end
    #(HALF_PS);
    cs_n = 1;
    mosi = 0;
    // icarus drops an output written straight into a bit of another task's output
    for (int b = 47; b >= 0; b--) begin
      logic taken;
      sample(rise_ps[b] + sample_ps, taken);
      in[b] = taken;
    end
    if ($isunknown(in) || in[45:40] != 0)
      fail("spi", $sformatf("MISO word %h has unknown or nonzero reserved bits", in));
    #(GAP_PS);
  endtask

  function automatic logic [47:0] request(input bit write, input logic [6:0] address, input logic [31:0] data);
    return {write, address, 8'd0, data};
  endfunction

  // a batch of transfers, each confirmed by the ready bit of the one after it
  logic [47:0] batch [16];
  logic [31:0] batch_data [16];
  real         batch_ps [16];
  logic [47:0] status;

  task automatic run_batch(input int count);
    logic [47:0] follow;
    int i;
    int tries;
    shift(batch[0], status);
    batch_ps[0] = last_edge_ps;
    i = 0;
    tries = 0;
    while (i < count) begin
      follow = i + 1 < count ? batch[i+1] : request(0, CMD_STATUS, 0);
      shift(follow, status);
      if (i + 1 < count)
        batch_ps[i+1] = last_edge_ps;
      if (status[47]) begin
        batch_data[i] = status[31:0];
        i++;
      end else begin
        not_ready++;
        tries++;
        if (tries > RETRIES) begin
          fail("spi", "register port never ready");
          return;
        end
        shift(batch[i], status);
        batch_ps[i] = last_edge_ps;
      end
    end
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    batch[0] = request(0, address, 0);
    run_batch(1);
    data = batch_data[0];
  endtask

  // every counter, copied at once by SNAPSHOT
  logic [31:0] counters [27];

  task automatic read_counters();
    batch[0] = request(1, SNAPSHOT, 0);
    run_batch(1);
    for (int part = 0; part < 27; part += 9) begin
      for (int r = 0; r < 9; r++)
        batch[r] = request(0, COUNTERS + 7'(part + r), 0);
      run_batch(9);
      for (int r = 0; r < 9; r++)
        counters[part + r] = batch_data[r];
    end
  endtask

  // one more copy while the lookups run, so that the design's own checks of the copy see
  // counters that move
  logic [31:0] counters_in_traffic [27];
  bit          snapped_in_traffic;

  // timed items of the reset plan: a CONTROL write for a domain with a CONTROL bit, and for the
  // register port a forced reset followed by a transfer whose first edge is in the first mgmt_clk
  // cycle after the release; a register port reset waits until no command runs
  int    resets_done;

  task automatic serve_resets(input real until_ps, input bit command_running);
    real at_ps;
    real read_start_ps;
    logic [47:0] first;
    logic [31:0] control;
    string names;
    while (resets_done < resets.timed_count()) begin
      if (!resets.timed(resets_done)) begin
        resets_done++;
        continue;
      end
      if (!resets.due(resets_done) && resets.at_frame(resets_done)) begin
        while (!resets.due(resets_done) && (until_ps < 0.0 || $realtime < until_ps))
          #100000;
        if (!resets.due(resets_done))
          break;
      end
      at_ps = resets.at_frame(resets_done) ? $realtime : real'(resets.item_value[resets_done]) * 1000.0;
      if (until_ps >= 0.0 && at_ps > until_ps)
        break;
      if (resets.domain_name(resets.item_domain[resets_done]) == "regs" && command_running)
        break;
      if (at_ps > $realtime)
        #(at_ps - $realtime);
      if (resets.domain_name(resets.item_domain[resets_done]) == "regs") begin
        resets.reset_regs(resets_done);
        shift(request(0, ID, 0), first);
        if (first[47])
          fail("spi", "the first transfer after a register port reset reported ready");
        read_register(ID, first[31:0]);
        if (first[31:0] != 32'h4C45_0000 + VARIANT)
          fail("spi", $sformatf("ID reads %h after a register port reset", first[31:0]));
      end else begin
        // items joined to this one share its CONTROL write
        control = 32'(1) << resets.item_domain[resets_done];
        names = resets.domain_name(resets.item_domain[resets_done]);
        resets.arm(resets_done);
        while (resets.joined_next(resets_done)) begin
          resets_done++;
          control |= 32'(1) << resets.item_domain[resets_done];
          names = {names, " and ", resets.domain_name(resets.item_domain[resets_done])};
          resets.arm(resets_done);
        end
        batch[0] = request(1, CONTROL, control);
        run_batch(1);
        $display("%0t ps CONTROL written with %h for %s", $realtime, control, names);
        // a held receive or transmit reset: STATUS must show that link half unlocked
        if (resets.item_hold_ps[resets_done] > 0.0 && resets.item_domain[resets_done] <= 1) begin
          read_start_ps = $realtime;
          read_register(STATUS, control);
          resets.check_status_read(resets_done, read_start_ps, control);
        end
      end
      resets_done++;
    end
    if (until_ps > $realtime)
      #(until_ps - $realtime);
  endtask

  task automatic run(input string commands_path, input string out_path);
    int in_fd;
    int out_fd;
    string line;
    int index;
    int fields;
    longint not_before_ns;
    int op;
    logic [127:0] key;
    logic [127:0] result;
    logic [127:0] slot;
    logic [31:0] value;
    logic [7:0] sequence_before;
    real start_ps;
    real done_ps;
    real give_up_ps;
    logic [31:0] response [6];

    in_fd = $fopen(commands_path, "r");
    out_fd = $fopen(out_path, "w");
    if (in_fd == 0 || out_fd == 0) begin
      fail("spi", $sformatf("cannot open %s or %s", commands_path, out_path));
      finished = 1;
      return;
    end

    // wait for the register port
    give_up_ps = $realtime + command_limit_ps;
    do begin
      read_register(ID, value);
    end while (value != 32'h4C45_0000 + VARIANT && $realtime < give_up_ps);
    if (value != 32'h4C45_0000 + VARIANT)
      fail("spi", $sformatf("ID reads %h", value));

    index = 0;
    while ($fgets(line, in_fd) != 0) begin
      fields = $sscanf(line, "%d %d %h %h %h", not_before_ns, op, key, result, slot);
      if (fields != 5 || op < 0 || op > 15 || key >> 104 != 0 || result >> 28 != 0 || slot >> 15 != 0) begin
        fail("spi", $sformatf("commands.txt line %0d not understood: %s", index + 1, line));
        break;
      end
      serve_resets(real'(not_before_ns) * 1000.0, 0);

      batch[0] = request(1, KEY0, key[31:0]);
      batch[1] = request(1, KEY0 + 1, key[63:32]);
      batch[2] = request(1, KEY0 + 2, key[95:64]);
      batch[3] = request(1, KEY0 + 3, {24'd0, key[103:96]});
      batch[4] = request(1, RESULT, result[31:0]);
      batch[5] = request(1, SLOT, slot[31:0]);
      run_batch(6);
      if (status[46])
        fail("spi", "busy before a command was written");
      sequence_before = status[39:32];

      batch[0] = request(1, COMMAND, 32'(op));
      run_batch(1);
      start_ps = batch_ps[0];

      // poll until the sequence moves and the status register agrees
      give_up_ps = $realtime + command_limit_ps;
      done_ps = 0.0;
      value = 32'h8000_0000;
      while (!(value[15:8] == sequence_before + 8'd1 && !value[31]) && $realtime < give_up_ps) begin
        serve_resets($realtime, 1);
        read_register(CMD_STATUS, value);
        if (done_ps == 0.0 && status[39:32] == sequence_before + 8'd1)
          done_ps = status_ps;
      end
      if (done_ps == 0.0)
        done_ps = status_ps;
      if (value[15:8] != sequence_before + 8'd1 || value[31]) begin
        fail("spi", $sformatf("command %0d did not complete (CMD_STATUS %h, sequence before %0d)", index,
                       value, sequence_before));
        break;
      end

      for (int r = 0; r < 6; r++)
        batch[r] = request(0, RSP_SLOT + 7'(r), 0);
      run_batch(6);
      for (int r = 0; r < 6; r++)
        response[r] = batch_data[r];
      if (status[39:32] != sequence_before + 8'd1)
        fail("spi", $sformatf("command sequence moved to %0d after command %0d", status[39:32], index));

      $fdisplay(out_fd, "%0d %0d %0d %0d %0d %h %h %h", index, longint'($floor(start_ps / 1000.0)),
                longint'($ceil(done_ps / 1000.0)), value[3:0], value[4], response[0][14:0],
                {response[4][7:0], response[3], response[2], response[1]}, response[5][27:0]);
      $fflush(out_fd);
      if (value[3:0] == 0 && op == 1)
        inserts++;
      if (value[3:0] == 1 && op == 1)
        rejected++;
      if (value[3:0] == 0 && op == 2)
        deletes++;
      index++;
      commands_done = index;

      if (index == 1) begin
        read_counters();
        for (int c = 0; c < 27; c++)
          counters_in_traffic[c] = counters[c];
        snapped_in_traffic  = 1;
      end
    end
    serve_resets(-1.0, 0);
    $fclose(in_fd);
    $fclose(out_fd);
    finished = 1;
  endtask

endmodule
