module le_dispatch_lut #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic a,
  input  logic b,
  input  logic c,
  input  logic d,
  output logic z
);

`ifdef SYNTHESIS
  LUT4 #(.INIT(INIT)) lut (.A(a), .B(b), .C(c), .D(d), .Z(z));
`else
  logic [15:0] table_bits;

  assign table_bits = INIT;
  assign z          = table_bits[{d, c, b, a}];
`endif

endmodule

`ifdef SYNTHESIS
// slang needs the parameter list, which the cell library read by yosys does not carry
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule
`endif
