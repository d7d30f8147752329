// stays a block of its own where synthesis keeps the hierarchy, and is then mapped for its own depth
(* keep_hierarchy *)
module tile_candidates
  import spray_pkg::*;
(
  input  logic [COUNT_WIDTH-1:0]         count,
  input  logic [3*LENGTH_WIDTH:0]        spray_length,
  input  logic [LENGTH_WIDTH:0]          credit,
  input  logic [2*THRESHOLD_WIDTH-1:0]   threshold,
  output logic [4*COUNT_WIDTH-1:0]       candidates,
  output logic [7:0]                     below
);

  localparam int SUM_WIDTH = LENGTH_WIDTH + 1;
  localparam int HIGH_WIDTH = COUNT_WIDTH - SUM_WIDTH;
  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;

  logic [HIGH_WIDTH-1:0] high;
  logic [HIGH_WIDTH:0]   high_up;
  logic [HIGH_WIDTH:0]   high_down;
  logic [SUM_WIDTH-1:0]  amount [4];

  // the high bits are shared by every sum and only take its carry or borrow
  assign high = count[COUNT_WIDTH-1:SUM_WIDTH];
  assign high_up = {1'b0, high} + 1'b1;
  assign high_down = {1'b0, high} - 1'b1;

  assign amount[0] = '0;

  // The lanes' lengths are widened here, because a constant bit at the port of this block
  // would reach its gates through a tie cell instead of being folded into them.
  assign amount[1] = SUM_WIDTH'(spray_length[LENGTH_WIDTH-1:0]);
  assign amount[2] = SUM_WIDTH'(spray_length[2*LENGTH_WIDTH-1:LENGTH_WIDTH]);
  assign amount[3] = spray_length[2*LENGTH_WIDTH +: SUM_WIDTH];

  for (genvar take = 0; take < 4; take++) begin : sums
    logic [SUM_WIDTH-1:0] credit_term;
    logic [SUM_WIDTH-1:0] partial_sum;
    logic [SUM_WIDTH:0]   partial_carry;
    logic [SUM_WIDTH+1:0] low;

    // Count plus spray less credit, with the three low terms reduced to two so that only one
    // carry chain sits in the loop. The credit enters as its complement with a carry-in, which
    // puts an offset of 2^15 on the low sum: its top two bits then give a borrow (0), no
    // change (1) or a carry (2) for the high bits.
    assign credit_term = ~credit;
    assign partial_sum = count[SUM_WIDTH-1:0] ^ amount[take] ^ credit_term;
    assign partial_carry = {(count[SUM_WIDTH-1:0] & amount[take])
                            | (count[SUM_WIDTH-1:0] & credit_term)
                            | (amount[take] & credit_term), 1'b1};
    assign low = {2'b0, partial_sum} + {1'b0, partial_carry};

    // held at 0 and at the maximum
    always_comb begin
      case (low[SUM_WIDTH+1:SUM_WIDTH])
        2'd0: candidates[take*COUNT_WIDTH +: COUNT_WIDTH] =
                high_down[HIGH_WIDTH] ? '0 : {high_down[HIGH_WIDTH-1:0], low[SUM_WIDTH-1:0]};
        2'd1: candidates[take*COUNT_WIDTH +: COUNT_WIDTH] = {high, low[SUM_WIDTH-1:0]};
        default: candidates[take*COUNT_WIDTH +: COUNT_WIDTH] =
                   high_up[HIGH_WIDTH] ? COUNT_MAX : {high_up[HIGH_WIDTH-1:0], low[SUM_WIDTH-1:0]};
      endcase
    end
  end

  // The next descriptors judge eligibility on the count before this cycle's credit, by the
  // bits of the count plus spray above the low ten against the threshold. For each spray the
  // high bits are compared in carry-save form once for each carry out of the low bits, and
  // that carry selects, so no carry chain waits on another. A sum past the maximum is not
  // below any threshold, as the held count would not be.
  localparam int LOW_WIDTH = COUNT_WIDTH - THRESHOLD_WIDTH;
  localparam int WIDE = THRESHOLD_WIDTH + 2;

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    logic [WIDE-1:0] limit;

    // the threshold's complement, so that a carry out of the sum means at or above it
    assign limit = ~WIDE'(threshold[lane*THRESHOLD_WIDTH +: THRESHOLD_WIDTH]);

    assign below[4*lane] = count[COUNT_WIDTH-1 -: THRESHOLD_WIDTH]
                           < threshold[lane*THRESHOLD_WIDTH +: THRESHOLD_WIDTH];

    for (genvar take = 1; take < 4; take++) begin : compares
      logic [LOW_WIDTH:0] low;
      logic [WIDE-1:0]    high_count;
      logic [WIDE-1:0]    high_amount;
      logic [WIDE-1:0]    partial_sum;
      logic [WIDE:0]      partial_carry;
      logic [WIDE:0]      without_carry;
      logic [WIDE:0]      with_carry;

      assign low = {1'b0, count[LOW_WIDTH-1:0]} + {1'b0, amount[take][LOW_WIDTH-1:0]};
      assign high_count = WIDE'(count[COUNT_WIDTH-1:LOW_WIDTH]);
      assign high_amount = WIDE'(amount[take][SUM_WIDTH-1:LOW_WIDTH]);
      assign partial_sum = high_count ^ high_amount ^ limit;
      assign partial_carry = {(high_count & high_amount) | (high_count & limit) | (high_amount & limit),
                              1'b1};
      assign without_carry = {1'b0, partial_sum} + partial_carry;
      assign with_carry = {1'b0, partial_sum} + partial_carry + 1'b1;
      assign below[4*lane + take] = low[LOW_WIDTH] ? !with_carry[WIDE] : !without_carry[WIDE];
    end
  end

endmodule
