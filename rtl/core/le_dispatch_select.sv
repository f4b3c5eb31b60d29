module le_dispatch_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic             enable,
  input  logic [WIDTH-1:0] low,
  input  logic [WIDTH-1:0] high,
  output logic [WIDTH-1:0] z
);

  // high when select and enable, one LUT4 per bit with select on its fastest input
  for (genvar n = 0; n < WIDTH; n++) begin : lane
    le_dispatch_lut #(.INIT(16'hE4CC)) mux (
      .a (select), .b (low[n]), .c (high[n]), .d (enable), .z (z[n]));
  end

endmodule
