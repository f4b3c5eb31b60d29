module lane_hits
  import le_pkg::*;
(input logic clk, rst, advance, in_valid, input logic [9:0] in_tag, input logic [1:0] in_opcode,
 input logic [59:0] in_key, input logic [3:0] in_epoch, output logic bad);
  logic out_valid; logic [3:0] out_bank; logic [15:0] out_hit; qmeta_t out_meta; logic [59:0] out_key;

  le_hash_lane #(.VARIANT(0)) u (.*);

  assign bad = out_hit != (out_valid ? 16'(1) << out_bank : 16'(0));
endmodule

module token_hits
  import le_pkg::*;
(input logic clk, rst, upd_tok_valid, input logic [3:0] upd_tok_bank, input qmeta_t upd_tok_meta,
 input logic tok_ready, output logic bad);
  logic tok_valid; logic [3:0] tok_bank; logic [15:0] tok_hit; qmeta_t tok_meta;

`include "token_register.svh"

  assign bad = tok_hit != (tok_valid ? 16'(1) << tok_bank : 16'(0));
endmodule
