module le_core
  import le_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic                        core_clk,
  input  logic                        core_rst,

  input  logic                        rxq_valid,
  input  logic [191:0]                rxq_data,
  input  logic                        rxq_first,
  input  logic [3:0]                  rxq_epoch,
  output logic                        rxq_pop,

  output logic [1:0]                  txq_push,
  output reply_t [1:0]                txq_reply,
  output logic [3:0]                  txq_epoch,
  input  logic [9:0]                  txq_room,
  output logic                        core_drained,

  output logic [1:0][1:0]             sreq_push,
  output sram_req_t [1:0][1:0]        sreq,
  input  logic [1:0][5:0]             sreq_room,

  input  logic [1:0]                  sret_valid,
  input  sram_ret_t [1:0]             sret,
  output logic [1:0]                  sret_pop,

  input  logic                        cmd_valid,
  input  host_cmd_t                   cmd,
  output logic                        cmd_done,
  output host_rsp_t                   rsp,

  input  logic                        snap_req,
  output logic                        snap_done,
  input  logic [CORE_INDEX_W-1:0]     count_index,
  output logic [31:0]                 count_word
);

  // Stand-in for placing the shell alone: every shell output reaches a register and every
  // shell input is driven from one, so no shell logic is trimmed. It is not a core.
  logic [255:0] mix;
  logic [255:0] feed;
  logic [31:0]  count;
  logic [CORE_COUNTERS-1:0][31:0] snapshot;
  logic         room;
  logic         take;

  always_ff @(posedge core_clk)
    room <= txq_room > 10'd4 && sreq_room[0] > 6'd2 && sreq_room[1] > 6'd2;

  assign take     = rxq_valid && room;
  assign rxq_pop  = take;
  assign sret_pop = sret_valid;
  assign feed     = 256'(rxq_data) ^ (256'({rxq_first, rxq_epoch}) << 192) ^ 256'({sret[1], sret[0]})
                    ^ 256'(cmd) ^ (256'({cmd_valid, snap_req, sreq_room, txq_room}) << 200);

  always_ff @(posedge core_clk)
    if (core_rst) begin
      mix   <= '0;
      count <= '0;
    end else begin
      mix   <= {mix[254:0], mix[255]} ^ feed;
      count <= count + 32'(take);
    end

  always_ff @(posedge core_clk)
    if (core_rst) begin
      txq_push     <= '0;
      sreq_push    <= '0;
      cmd_done     <= 1'b0;
      snap_done    <= 1'b0;
      core_drained <= 1'b1;
    end else begin
      txq_push     <= {take && mix[0], take};
      sreq_push    <= {{take && mix[1], take}, {take && mix[2], take}};
      cmd_done     <= cmd_valid;
      snap_done    <= snap_req;
      core_drained <= !take;
    end

  always_ff @(posedge core_clk) begin
    txq_reply   <= mix[79:0];
    txq_epoch   <= mix[83:80];
    sreq        <= {mix[$bits(sreq)-257:0], mix};
    rsp         <= mix[$bits(host_rsp_t)-1:0];
    if (snap_req)
      for (int i = 0; i < CORE_COUNTERS; i++)
        snapshot[i] <= count ^ mix[8*i +: 32];
  end

  assign count_word = snapshot[count_index];

endmodule
