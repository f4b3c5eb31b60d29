module le_sram_port
  import le_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic [1:0]          req_push,
  input  sram_req_t [1:0]     req,
  output logic [5:0]          req_room,
  output logic                open,
  output logic                ret_valid,
  output sram_ret_t           ret,
  input  logic                ret_pop,

  input  logic                sram_clk,
  input  logic                capture_clk,
  input  logic                sram_clk_rst,
  input  logic                port_rst,
  output logic                read_event,
  output logic                write_event,

  output logic                pin_clk,
  output logic                pin_ce_n,
  output logic                pin_we_n,
  output logic                pin_adv_ld_n,
  output logic [17:0]         pin_addr,
  inout  wire  [35:0]         pin_dq
);

  localparam int PAIR_W = 2 * $bits(sram_req_t) + 1;

  // read data of an item issued at edge n is in read_data after edge n + READ_DELAY
  localparam int READ_DELAY = 6;
  localparam int RETURN_LOG2 = 4;
  localparam int FLIGHT_W    = RETURN_LOG2 + 1;

  // The board reset reaches both ports and their pins from one place, so the port takes
  // its own registered copies, one for its queues and controller and a later one for the
  // pins around the die edge, to keep those long nets out of the timing paths. They are
  // primitives, because synthesis merged the two ports' identical copies into one.
  logic sram_rst, pins_rst;

  FD1S3BX u_sram_rst (.PD(1'b0), .D(sram_clk_rst), .CK(sram_clk), .Q(sram_rst));
  FD1S3BX u_pins_rst (.PD(1'b0), .D(sram_rst), .CK(sram_clk), .Q(pins_rst));

  // request queue
  logic [5:0]        request_room;
  logic              pair_valid;
  logic [PAIR_W-1:0] pair_word;
  logic              pair_pop;

  /* verilator lint_off PINCONNECTEMPTY */
  le_async_fifo #(.WIDTH(PAIR_W), .DEPTH_LOG2(5)) u_request (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(req_push[0]), .wr_data({req[1], req[0], req_push[1]}),
    .wr_full(), .wr_room(request_room),
    .rd_clk(sram_clk), .rd_rst(sram_rst), .rd_en(pair_pop), .rd_data(pair_word), .rd_valid(pair_valid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // port reset
  // The abort starts from shut, five core cycles after open falls, so the core's last push
  // is already in the fifo, and it runs until the reset is released and the fifo is empty.
  // No item behind an aborted one is then served. shut is raised again only after done has
  // been seen low, so every close gets an abort of its own.
  /* verilator lint_off PROCASSINIT */
  logic       open_flag = 1'b0;
  logic       shut      = 1'b0;
  logic [1:0] delay     = '0;
  /* verilator lint_on PROCASSINIT */
  logic       reset_seen, port_down, port_closed, aborting, done, done_seen;

  always_ff @(posedge sram_clk)
    reset_seen <= port_rst;

  le_sync u_port_down (.clk(core_clk), .d(reset_seen), .q(port_down));
  le_sync u_port_done (.clk(core_clk), .d(done), .q(done_seen));

  always_ff @(posedge core_clk)
    if (open_flag) begin
      open_flag <= !port_down;
      delay     <= '0;
    end else if (!shut) begin
      delay <= done_seen || core_rst ? 2'd0 : delay + 2'd1;
      shut  <= delay == 2'd3;
    end else if (done_seen && !port_down) begin
      shut      <= 1'b0;
      open_flag <= 1'b1;
    end

  le_sync u_port_closed (.clk(sram_clk), .d(shut), .q(port_closed));

  assign open     = open_flag && !port_down;
  assign req_room = open ? request_room : '0;

  // core reset
  // The port registers core_rst on core_clk before its synchronizer, so the crossing starts
  // beside the port and the long route from the core's reset stays inside core_clk. The
  // register is a primitive, as synthesis would merge the two ports' copies. The controller
  // then follows a copy of the synchronizer's output, while the return room flag falls with
  // the synchronizer itself a cycle earlier, which keeps the copy out of the issue decision.
  logic core_reset, core_down, down;

  FD1S3BX u_core_reset (.PD(1'b0), .D(core_rst), .CK(core_clk), .Q(core_reset));
  le_sync u_core_down (.clk(sram_clk), .d(core_reset), .q(core_down));
  FD1S3BX u_down (.PD(1'b0), .D(core_down), .CK(sram_clk), .Q(down));

  // head item
  // The next item waits in a register, so the issue decision starts from flops and not
  // from the FIFO's distributed RAM.
  sram_req_t            head;
  logic                 head_valid, head_read, head_write, head_access;
  logic                 second, load, issue;
  sram_req_t            next_item;

  assign next_item = second ? pair_word[PAIR_W-1 -: $bits(sram_req_t)]
                            : pair_word[$bits(sram_req_t) -: $bits(sram_req_t)];
  assign load      = pair_valid && !down && (issue || !head_valid);
  assign pair_pop  = load && (second || !pair_word[0]);

  always_ff @(posedge sram_clk)
    if (sram_rst || down) begin
      head_valid <= 1'b0;
      second     <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
      second     <= !second && pair_word[0];
    end else if (issue)
      head_valid <= 1'b0;

  always_ff @(posedge sram_clk)
    if (load) begin
      head       <= next_item;
      head_read  <= next_item.kind == SR_READ || next_item.kind == SR_PROBE;
      head_write <= next_item.kind == SR_WRITE;
    end

  always_ff @(posedge sram_clk)
    if (sram_rst || !port_closed) begin
      aborting <= 1'b0;
      done     <= 1'b0;
    end else if (!done) begin
      aborting <= 1'b1;
      if (aborting && !reset_seen && !pair_valid && !head_valid) begin
        aborting <= 1'b0;
        done     <= 1'b1;
      end
    end

  assign head_access = (head_read || head_write) && !aborting;

  // issue
  // Read data leaves the part through the edge where a write issued right after the read
  // would put its data, so a write waits one cycle behind a read. The wait leaves out the
  // abort flag, to keep the issue decision to one LUT, so an aborted write behind a read
  // may wait a cycle it did not need.
  // The return room is registered and checked a cycle early against two more items than
  // are in flight, which keeps the FIFO pointer arithmetic out of the issue path at the
  // cost of two entries. That count is kept in a register beside the stage flags.
  logic [FLIGHT_W-1:0]  return_room, return_room_q, needed;
  logic [READ_DELAY:0]  stage_valid;
  logic                 room_ok;
  logic                 read_last;

  always_ff @(posedge sram_clk)
    if (sram_rst || down) begin
      return_room_q <= '0;
      needed        <= FLIGHT_W'(2);
    end else begin
      return_room_q <= return_room;
      needed        <= needed + FLIGHT_W'(issue) - FLIGHT_W'(stage_valid[READ_DELAY]);
    end

  always_ff @(posedge sram_clk)
    if (sram_rst || down || core_down)
      room_ok <= 1'b0;
    else
      room_ok <= return_room_q > needed;

  assign issue = head_valid && room_ok && !(head_write && read_last);

`ifndef SYNTHESIS
  always @(posedge sram_clk)
    if (issue && down)
      $error("item issued during a core reset");
  always @(posedge sram_clk)
    if (!sram_rst && !down && needed != FLIGHT_W'($countones(stage_valid) + 2))
      $error("items in flight counted as %0d, %0d staged", needed, $countones(stage_valid));
`endif

  always_ff @(posedge sram_clk)
    if (sram_rst)
      read_last <= 1'b0;
    else
      read_last <= issue && head_access && head_read;

  // command register in front of the pins, so the issue logic does not reach across the
  // die to the I/O registers in the same cycle
  logic        command_access, command_write;
  logic [14:0] command_slot;
  logic [35:0] command_data;

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      command_access <= 1'b0;
      read_event     <= 1'b0;
      write_event    <= 1'b0;
    end else begin
      command_access <= issue && head_access;
      read_event     <= issue && head_access && head_read;
      write_event    <= issue && head_access && head_write;
    end

  always_ff @(posedge sram_clk) begin
    command_write <= head_write;
    command_slot  <= head.slot;
    command_data  <= head.data;
  end

  // pins
  logic [35:0] read_data;

  le_sram_pins u_pins (
    .sram_clk, .capture_clk, .sram_rst(pins_rst),
    .access(command_access), .write(command_write), .slot(command_slot), .write_data(command_data),
    .read_data,
    .pin_clk, .pin_ce_n, .pin_we_n, .pin_adv_ld_n, .pin_addr, .pin_dq
  );

  // items in flight, one stage per cycle until their read data arrives
  sram_ret_t                entry;
  logic      [READ_DELAY:0] stage_read;
  logic      [READ_DELAY:0] stage_error;
  sram_ret_t [READ_DELAY:0] stage;

  always_comb begin
    entry.kind  = head.kind;
    entry.slot  = head.slot;
    entry.data  = head.data;
    entry.error = 1'b0;
    entry.tag   = head.tag;
    entry.epoch = head.epoch;
  end

  always_ff @(posedge sram_clk)
    if (sram_rst || down)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[READ_DELAY-1:0], issue};

  always_ff @(posedge sram_clk) begin
    stage       <= {stage[READ_DELAY-1:0], entry};
    stage_read  <= {stage_read[READ_DELAY-1:0], head_read && head_access};
    stage_error <= {stage_error[READ_DELAY-1:0], 1'b0} | {(READ_DELAY+1){aborting}};
  end

  // return queue
  sram_ret_t returned;

  always_comb begin
    returned       = stage[READ_DELAY];
    returned.error = stage_error[READ_DELAY];
    if (stage_read[READ_DELAY])
      returned.data = read_data;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  le_async_fifo #(.WIDTH($bits(sram_ret_t)), .DEPTH_LOG2(RETURN_LOG2)) u_return (
    .wr_clk(sram_clk), .wr_rst(sram_rst), .wr_en(stage_valid[READ_DELAY]), .wr_data(returned),
    .wr_full(), .wr_room(return_room),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(ret_pop), .rd_data(ret), .rd_valid(ret_valid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
