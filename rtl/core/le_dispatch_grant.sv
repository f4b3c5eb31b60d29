module le_dispatch_grant #(
  parameter int STAMP_W = 12
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [15:0][1:0]  stage,
  input  logic [15:0]       stage_first,
  input  logic              stage_pair,
  input  logic              stage_any,

  input  logic              allow,
  input  logic              single,
  output logic [15:0]       pop_command,
  output logic [15:0]       pop_pair
);

  logic [15:0]              chosen, enable, written, next_valid;
  logic [15:0][STAMP_W-1:0] head_stamp, next_stamp;

  for (genvar b = 0; b < 16; b++) begin : bank
    le_bank_queue_head #(
      .STAMP_W (STAMP_W)
    ) head (
      .clk         (clk),
      .rst         (rst),
      .stage       (stage[b]),
      .stage_first (stage_first[b]),
      .stage_pair  (stage_pair),
      .stage_any   (stage_any),
      .enable      (enable[b]),
      .chosen      (chosen[b]),
      .written     (written[b]),
      .next_valid  (next_valid[b]),
      .head_stamp  (head_stamp[b]),
      .next_stamp  (next_stamp[b]),
      .pop_command (pop_command[b]),
      .pop_pair    (pop_pair[b])
    );
  end

  le_picker #(
    .STAMP_W (STAMP_W)
  ) picker (
    .clk        (clk),
    .rst        (rst),
    .allow      (allow),
    .single     (single),
    .written    (written),
    .next_valid (next_valid),
    .head_stamp (head_stamp),
    .next_stamp (next_stamp),
    .chosen     (chosen),
    .enable     (enable)
  );

endmodule
