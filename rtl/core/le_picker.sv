module le_picker #(
  parameter int BANKS   = 16,
  parameter int STAMP_W = 12
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          allow,
  input  logic [BANKS-1:0]              stay_valid,
  input  logic [BANKS-1:0]              pop_valid,
  input  logic [BANKS-1:0]              next_valid,
  input  logic [BANKS-1:0][STAMP_W-1:0] head_stamp,
  input  logic [BANKS-1:0][STAMP_W-1:0] next_stamp,
  output logic [BANKS-1:0]              grant
);

  // x was written no later than y, equal stamps go by bank order
  function automatic logic no_later(input logic [STAMP_W-1:0] x, input logic [STAMP_W-1:0] y);
    logic [STAMP_W-1:0] gap;
    gap = y - x;
    return !gap[STAMP_W-1];
  endfunction

  // age matrix
  // older[j][i] is set when queue j has a head and it is older than the head of queue i.
  // Both triangles are stored with the head-valid terms folded in, so each grant leaf is one
  // flip-flop.
  logic [BANKS-1:0]            head_valid;
  logic [BANKS-1:0][BANKS-1:0] older;
  wire  [BANKS-1:0][BANKS-1:0] older_next;

  // at most one older head
  // Each bank reduces a none / at-most-one pair over a tree whose own leaf is head_valid, the
  // neutral element when set. allow is left to the users of the result to keep the tree at
  // three levels of LUT4.
  localparam int LEAVES = 1 << $clog2(BANKS);

  function automatic logic at_most_one_of(input logic [LEAVES-1:0] leaf_none,
                                          input logic [LEAVES-1:0] leaf_one);
    logic [LEAVES-1:0] none, one;
    none = leaf_none;
    one  = leaf_one;
    for (int width = LEAVES / 2; width >= 1; width = width / 2)
      for (int k = 0; k < width; k++) begin
        one[k]  = (none[2*k] && one[2*k+1]) || (one[2*k] && none[2*k+1]);
        none[k] = none[2*k] && none[2*k+1];
      end
    return one[0];
  endfunction

  logic [BANKS-1:0] chosen;

  for (genvar i = 0; i < BANKS; i++) begin : bank
    logic [LEAVES-1:0] leaf_none, leaf_one;

    for (genvar j = 0; j < LEAVES; j++) begin : leaf
      if (j == i) begin : own
        assign leaf_none[j] = head_valid[i];
        assign leaf_one[j]  = head_valid[i];
      end else if (j < BANKS) begin : other
        assign leaf_none[j] = !older[j][i];
        assign leaf_one[j]  = 1'b1;
      end else begin : pad
        assign leaf_none[j] = 1'b1;
        assign leaf_one[j]  = 1'b1;
      end
    end

    assign chosen[i] = at_most_one_of(leaf_none, leaf_one);
  end

  assign grant = allow ? chosen : '0;

  // matrix update
  // The order is prepared for every head a queue can show next cycle: the present one, or
  // after a pop the next one. A head written this cycle is younger than every queued entry.
  // The grant only selects among the four results, so no comparator sits in the grant loop.
  for (genvar i = 0; i < BANKS; i++) begin : row
    assign older_next[i][i] = 1'b0;

    for (genvar j = i + 1; j < BANKS; j++) begin : column
      logic [1:0] present_i, present_j, valid_i, valid_j;
      logic [3:0] ahead, keep_i, keep_j;

      assign present_i = {next_valid[i], head_valid[i]};
      assign present_j = {next_valid[j], head_valid[j]};
      assign valid_i   = {pop_valid[i], stay_valid[i]};
      assign valid_j   = {pop_valid[j], stay_valid[j]};

      // index {pop i, pop j}
      assign ahead[0] = present_i[0] ? (present_j[0] ? older[i][j] : 1'b1) : !present_j[0];
      assign ahead[2] = present_i[1] ? (present_j[0] ? no_later(next_stamp[i], head_stamp[j]) : 1'b1)
                                     : !present_j[0];
      assign ahead[1] = present_i[0] ? (present_j[1] ? no_later(head_stamp[i], next_stamp[j]) : 1'b1)
                                     : !present_j[1];
      assign ahead[3] = present_i[1] ? (present_j[1] ? no_later(next_stamp[i], next_stamp[j]) : 1'b1)
                                     : !present_j[1];

      for (genvar k = 0; k < 4; k++) begin : outcome
        assign keep_i[k] = valid_i[k/2] && ahead[k];
        assign keep_j[k] = valid_j[k%2] && !ahead[k];
      end

      assign older_next[i][j] = keep_i[{grant[i], grant[j]}];
      assign older_next[j][i] = keep_j[{grant[i], grant[j]}];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      older      <= '0;
    end else begin
      head_valid <= (grant & pop_valid) | (~grant & stay_valid);
      older      <= older_next;
    end
  end

endmodule
