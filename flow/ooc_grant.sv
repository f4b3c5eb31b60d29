module ooc_grant (
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0][1:0] stage,
  input  logic [15:0]      stage_first,
  input  logic             stage_pair,
  input  logic             stage_any,
  input  logic             allow,
  input  logic             single,
  output logic [15:0]      pop_command,
  output logic [15:0]      pop_pair
);

  // every port passes a flip-flop held in the block's region, so the paths from and to the
  // ports are timed, as far as the region reaches
  logic             rst_in, stage_pair_in, stage_any_in, allow_in, single_in;
  logic [15:0][1:0] stage_in;
  logic [15:0]      stage_first_in, pop_command_out, pop_pair_out;

  always_ff @(posedge clk) begin
    rst_in         <= rst;
    stage_in       <= stage;
    stage_first_in <= stage_first;
    stage_pair_in  <= stage_pair;
    stage_any_in   <= stage_any;
    allow_in       <= allow;
    single_in      <= single;
    pop_command    <= pop_command_out;
    pop_pair       <= pop_pair_out;
  end

  le_dispatch_grant grant (
    .clk         (clk),
    .rst         (rst_in),
    .stage       (stage_in),
    .stage_first (stage_first_in),
    .stage_pair  (stage_pair_in),
    .stage_any   (stage_any_in),
    .allow       (allow_in),
    .single      (single_in),
    .pop_command (pop_command_out),
    .pop_pair    (pop_pair_out)
  );

endmodule
