`timescale 1ps/1ps
module le_tb_sram
  import le_tb_pkg::*;
#(
  parameter string NAME     = "sram",
  parameter real   TRACE_PS = 800.0,
  parameter real   TCO_PS   = 3200.0,
  parameter real   TOH_PS   = 1000.0,
  parameter real   SETUP_PS = 1500.0,
  parameter real   HOLD_PS  = 500.0
) (
  input  logic        clk,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic [17:0] addr,
  inout  wire  [35:0] dq
);

  localparam int WORDS = 32768;
  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] READ  = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;

  logic [35:0] memory [WORDS];

  logic        drive = 0;
  logic [35:0] drive_value;
  assign dq = drive ? drive_value : 'z;

  int reads;
  int writes;

  // strict load: 32768 lines of 9 hex digits
  task automatic load(input string path);
    int fd;
    string line;
    logic [35:0] value;
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail(NAME, {"cannot read ", path});
      return;
    end
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (count < WORDS && $sscanf(line, "%h", value) == 1 && !$isunknown(value))
        memory[count] = value;
      else begin
        fail(NAME, $sformatf("%s line %0d not understood", path, count + 1));
        break;
      end
      count++;
    end
    $fclose(fd);
    if (count != WORDS)
      fail(NAME, $sformatf("%s has %0d lines, %0d expected", path, count, WORDS));
  endtask

  // garbage outside the data valid window, so a mis-timed capture reads wrong data
  function automatic logic [35:0] invalid_value();
`ifdef VERILATOR
    logic [63:0] value;
    value = {$urandom, $urandom};
    return value[35:0];
`else
    return 'x;
`endif
  endfunction

  // $isunknown() of a concatenation is always true in icarus 13, so the reduction is used instead

  // pin timing, referred to the clock at the device pin: inputs are seen as at the clock edge
  // (equal trace delays cancel), read data leaves the window at 2 traces plus hold after the
  // next edge and is valid from 2 traces plus clock-to-output after its edge. The model stops
  // driving before a following write's data setup window, because the simulators cannot show
  // the short contention that the real part has there, and reports the write at its edge.
  real edge_ps;
  real period_ps = 8333.0;
  real select_change_ps = -1.0e9;
  real control_change_ps = -1.0e9;
  real data_change_ps = -1.0e9;
  logic [1:0]  operation [3] = '{IDLE, IDLE, IDLE};
  logic [14:0] address [3];
  logic [1:0]  previous = IDLE;
  bit          started;

  always @(ce_n or adv_ld_n) begin
    if (started && $realtime - edge_ps < HOLD_PS)
      fail(NAME, $sformatf("CE# or ADV/LD# changed %0.0f ps after the clock edge", $realtime - edge_ps));
    select_change_ps = $realtime;
  end

  always @(we_n or addr) begin
    if (started && $realtime - edge_ps < HOLD_PS && operation[0] != IDLE)
      fail(NAME, $sformatf("address or WE# changed %0.0f ps after the clock edge", $realtime - edge_ps));
    control_change_ps = $realtime;
  end

  always @(dq) begin
    if (started && $realtime - edge_ps < HOLD_PS && operation[2] == WRITE)
      fail(NAME, $sformatf("write data changed %0.0f ps after the clock edge", $realtime - edge_ps));
    data_change_ps = $realtime;
  end

  always @(posedge clk) begin
    logic [1:0] current;
    bit bad;
    if (started)
      period_ps = $realtime - edge_ps;
    edge_ps = $realtime;

    bad = 0;
    current = IDLE;
    if ((^{ce_n, adv_ld_n}) === 1'bx)
      bad = started;
    else if (adv_ld_n)
      bad = previous != IDLE;
    else if (!ce_n) begin
      bad = (^{we_n, addr}) === 1'bx;
      current = we_n ? READ : WRITE;
    end
    if (bad) begin
      fail(NAME, $sformatf("unknown control or address, or a burst cycle, at a clock edge (CE# %b WE# %b ADV/LD# %b address %h)", ce_n, we_n, adv_ld_n, addr));
      current = IDLE;
    end
    if (current == WRITE && previous == READ)
      fail(NAME, "a write in the cycle after a read, whose data is still on the bus");
    if (current != IDLE)
      started = 1;
    if (started && $realtime - select_change_ps < SETUP_PS)
      fail(NAME, $sformatf("CE# or ADV/LD# changed %0.0f ps before the clock edge", $realtime - select_change_ps));
    if (current != IDLE) begin
      if ($realtime - control_change_ps < SETUP_PS)
        fail(NAME, $sformatf("address or WE# changed %0.0f ps before the clock edge",
                       $realtime - control_change_ps));
      if (addr[17:15] != 0)
        fail(NAME, $sformatf("address %h beyond the result words", addr));
    end
    previous = current;

    operation[2] = operation[1];
    address[2] = address[1];
    operation[1] = operation[0];
    address[1] = address[0];
    operation[0] = current;
    address[0] = addr[14:0];

    if (operation[2] == WRITE) begin
      if ($realtime - data_change_ps < SETUP_PS)
        fail(NAME, $sformatf("write data changed %0.0f ps before the clock edge", $realtime - data_change_ps));
      if ($isunknown(dq))
        fail(NAME, "unknown write data");
      memory[address[2]] = dq;
      writes++;
    end

    if (operation[2] == READ)
      reads++;
    if (started && period_ps < 2.0 * TRACE_PS + TCO_PS + SETUP_PS)
      fail(NAME, $sformatf("clock period %0.0f ps is too short for the model", period_ps));

    // output window of this edge, finished before the next edge
    #(2.0 * TRACE_PS + TOH_PS);
    drive = operation[2] == READ;
    drive_value = invalid_value();
    if (operation[2] == READ) begin
      #(TCO_PS - TOH_PS);
      drive_value = memory[address[2]];
      if (operation[1] == WRITE) begin
        #(period_ps - SETUP_PS - 2.0 * TRACE_PS - TCO_PS - 50.0);
        drive = 0;
      end
    end
  end

endmodule
