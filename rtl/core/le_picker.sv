module le_picker #(
  parameter int STAMP_W = 12
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     allow,
  input  logic                     single,
  input  logic [15:0]              written,
  input  logic [15:0]              next_valid,
  input  logic [15:0][STAMP_W-1:0] head_stamp,
  input  logic [15:0][STAMP_W-1:0] next_stamp,
  output logic [15:0]              chosen,
  output logic [15:0]              enable
);

  // x was written no later than y, equal stamps go by bank order
  function automatic logic no_later(input logic [STAMP_W-1:0] x, input logic [STAMP_W-1:0] y);
    logic [STAMP_W-1:0] gap;
    gap = y - x;
    return !gap[STAMP_W-1];
  endfunction

  localparam int BANKS = 16;

  // age matrix
  // older[j][i]: queue j has a head, older than the head of queue i
  logic [BANKS-1:0]            head_valid;
  logic [BANKS-1:0][BANKS-1:0] older;
  wire  [BANKS-1:0][BANKS-1:0] older_next;

  // a queue has a head next cycle without or with a pop
  logic [BANKS-1:0] stay_valid, pop_valid;

  assign stay_valid = head_valid | written;
  assign pop_valid  = next_valid | written;

  // LUT4 contents
  localparam int NONE_OF_FOUR  = 0;
  localparam int ONE_OF_FOUR   = 1;
  localparam int NONE_OF_THREE = 2;
  localparam int ONE_OF_THREE  = 3;
  localparam int NONE_OF_BOTH  = 4;
  localparam int ONE_OF_BOTH   = 5;
  localparam int GRANT_ENABLE  = 6;

  function automatic logic [15:0] lut_init(input int kind);
    logic [15:0] init;
    for (int n = 0; n < 16; n++) begin
      logic       a, b, c, d;
      logic [2:0] ones;
      {d, c, b, a} = 4'(n);
      ones = 3'(a) + 3'(b) + 3'(c);
      case (kind)
        NONE_OF_FOUR:  init[n] = ones + 3'(d) == 3'd0;
        ONE_OF_FOUR:   init[n] = ones + 3'(d) <= 3'd1;
        NONE_OF_THREE: init[n] = d && ones == 3'd0;
        ONE_OF_THREE:  init[n] = d && ones <= 3'd1;
        NONE_OF_BOTH:  init[n] = a && c;
        ONE_OF_BOTH:   init[n] = (a && d) || (b && c);
        default:       init[n] = a && (!b || (c && d));
      endcase
    end
    return init;
  endfunction

  // at most one older head
  // three levels of hand-placed LUT4, because the mapper shares the queues' allow-qualified
  // grant and adds levels. Allow and single are left to enable, which the users of chosen
  // take on a spare LUT input, so neither adds a level to the loop.
  for (genvar i = 0; i < BANKS; i++) begin : bank
    logic [3:0][1:0] quad;
    logic [1:0][1:0] half;

    for (genvar q = 0; q < 4; q++) begin : quads
      if (q == i / 4) begin : own_quad
        logic [2:0] others;

        for (genvar k = 0; k < 3; k++) begin : leaves
          assign others[k] = older[4*q + (k < i % 4 ? k : k + 1)][i];
        end
        le_dispatch_lut #(.INIT(lut_init(NONE_OF_THREE))) none_lut (
          .a (others[0]), .b (others[1]), .c (others[2]), .d (head_valid[i]), .z (quad[q][1]));
        le_dispatch_lut #(.INIT(lut_init(ONE_OF_THREE))) one_lut (
          .a (others[0]), .b (others[1]), .c (others[2]), .d (head_valid[i]), .z (quad[q][0]));
      end else begin : other_quad
        logic [3:0] bits;

        for (genvar k = 0; k < 4; k++) begin : leaves
          assign bits[k] = older[4*q+k][i];
        end
        le_dispatch_lut #(.INIT(lut_init(NONE_OF_FOUR))) none_lut (
          .a (bits[0]), .b (bits[1]), .c (bits[2]), .d (bits[3]), .z (quad[q][1]));
        le_dispatch_lut #(.INIT(lut_init(ONE_OF_FOUR))) one_lut (
          .a (bits[0]), .b (bits[1]), .c (bits[2]), .d (bits[3]), .z (quad[q][0]));
      end
    end

    for (genvar h = 0; h < 2; h++) begin : halves
      le_dispatch_lut #(.INIT(lut_init(NONE_OF_BOTH))) none_lut (
        .a (quad[2*h][1]), .b (quad[2*h][0]), .c (quad[2*h+1][1]), .d (quad[2*h+1][0]),
        .z (half[h][1]));
      le_dispatch_lut #(.INIT(lut_init(ONE_OF_BOTH))) one_lut (
        .a (quad[2*h][1]), .b (quad[2*h][0]), .c (quad[2*h+1][1]), .d (quad[2*h+1][0]),
        .z (half[h][0]));
    end

    le_dispatch_lut #(.INIT(lut_init(ONE_OF_BOTH))) chosen_lut (
      .a (half[0][1]), .b (half[0][0]), .c (half[1][1]), .d (half[1][0]), .z (chosen[i]));

    // with single high only a head without an older one is granted
    le_dispatch_lut #(.INIT(lut_init(GRANT_ENABLE))) enable_lut (
      .a (allow), .b (single), .c (half[0][1]), .d (half[1][1]), .z (enable[i]));
  end

  // matrix update
  // orders are compared for every head a queue can show next cycle, and a head written this
  // cycle is younger than every queued one, so the grant only selects among four results
  for (genvar i = 0; i < BANKS; i++) begin : row
    assign older_next[i][i] = 1'b0;

    for (genvar j = i + 1; j < BANKS; j++) begin : column
      logic [1:0] present_i, present_j, valid_i, valid_j;
      logic [3:0] ahead;
      logic [3:0] outcome_i, outcome_j;
      logic [1:0] bit_next;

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

      for (genvar k = 0; k < 4; k++) begin : result
        assign outcome_i[k] = valid_i[k/2] && ahead[k];
        assign outcome_j[k] = valid_j[k%2] && !ahead[k];
      end

      // two levels of hand-placed muxes, chosen[j] first
      for (genvar side = 0; side < 2; side++) begin : select
        logic [3:0] outcome;
        logic [1:0] by_j;

        assign outcome = side == 0 ? outcome_i : outcome_j;
        le_dispatch_select #(.WIDTH(2)) by_j_mux (
          .select (chosen[j]), .enable (enable[j]), .low ({outcome[2], outcome[0]}),
          .high ({outcome[3], outcome[1]}), .z (by_j));
        le_dispatch_select #(.WIDTH(1)) out_mux (
          .select (chosen[i]), .enable (enable[i]), .low (by_j[0]), .high (by_j[1]),
          .z (bit_next[side]));
      end

      assign older_next[i][j] = bit_next[0];
      assign older_next[j][i] = bit_next[1];
    end
  end

  // head presence
  logic [BANKS-1:0] head_next;

  for (genvar b = 0; b < BANKS; b++) begin : advance
    le_dispatch_select #(.WIDTH(1)) mux (
      .select (chosen[b]), .enable (enable[b]), .low (stay_valid[b]), .high (pop_valid[b]),
      .z (head_next[b]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      older      <= '0;
    end else begin
      head_valid <= head_next;
      older      <= older_next;
    end
  end

endmodule
