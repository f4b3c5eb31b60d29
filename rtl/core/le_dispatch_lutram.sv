module le_dispatch_lutram #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             write,
  input  logic [2:0]       write_addr,
  input  logic [WIDTH-1:0] write_data,
  input  logic [2:0]       read_addr,
  output logic [WIDTH-1:0] read_data
);

`ifdef SYNTHESIS
  // explicit cells, because inference folds the registered read address into a
  // synchronous read port and pulls the address logic into the cycle before
  localparam int CELLS = (WIDTH + 3) / 4;

  logic [4*CELLS-1:0] cell_in, cell_out;

  assign cell_in = (4*CELLS)'(write_data);

  for (genvar c = 0; c < CELLS; c++) begin : column
    TRELLIS_DPR16X4 ram (
      .DI  (cell_in[4*c +: 4]),
      .WAD ({1'b0, write_addr}),
      .WRE (write),
      .WCK (clk),
      .RAD ({1'b0, read_addr}),
      .DO  (cell_out[4*c +: 4])
    );
  end

  assign read_data = cell_out[WIDTH-1:0];
`else
  logic [WIDTH-1:0] words [8];

  always_ff @(posedge clk)
    if (write)
      words[write_addr] <= write_data;

  assign read_data = words[read_addr];
`endif

endmodule
