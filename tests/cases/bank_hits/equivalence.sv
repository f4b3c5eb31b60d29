`define DISPATCH_PORTS \
  input  logic clk, rst, \
  input  logic [1:0] enq_valid, input logic [1:0][3:0] enq_bank, \
  input  qmeta_t [1:0] enq_meta, input logic [1:0][KEY_W-1:0] enq_key, output logic enq_ready, \
  input  logic tok_valid, input logic [3:0] tok_bank, input qmeta_t tok_meta, output logic tok_ready, \
  input  logic allow, single, \
  output logic [15:0] fetch, fetch_pair, output qmeta_t [15:0] fetch_meta0, fetch_meta1, \
  output logic [15:0][KEY_W-1:0] fetch_key0, fetch_key1, output logic stall

module gate
  import le_pkg::*;
#(parameter int KEY_W = 60) (`DISPATCH_PORTS);
  logic [1:0][15:0] enq_hit;
  logic [15:0]      tok_hit;

  assign enq_hit[0] = enq_valid[0] ? 16'(1) << enq_bank[0] : '0;
  assign enq_hit[1] = enq_valid[1] ? 16'(1) << enq_bank[1] : '0;
  assign tok_hit    = tok_valid ? 16'(1) << tok_bank : '0;

  le_dispatch #(.KEY_W(KEY_W)) u (.*);
endmodule

module gold
  import le_pkg::*;
#(parameter int KEY_W = 60) (`DISPATCH_PORTS);
  le_dispatch_old #(.KEY_W(KEY_W)) u (.*);
endmodule
