// stays a block of its own where synthesis keeps the hierarchy, and is then mapped for its own depth
(* keep_hierarchy *)
module tile_credited
  import spray_pkg::*;
(
  input  logic [NUM_UPLINKS-1:0]               hit,
  input  logic [NUM_UPLINKS*COUNT_WIDTH-1:0]   counts,
  input  logic [3*(LENGTH_WIDTH+1)-1:0]        spray_length,
  input  logic [LENGTH_WIDTH:0]                credit_bytes,
  output logic [4*COUNT_WIDTH-1:0]             candidates
);

  localparam int SUM_WIDTH = LENGTH_WIDTH + 1;
  localparam int WIDE_WIDTH = COUNT_WIDTH + 2;
  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;

  logic [COUNT_WIDTH-1:0] count;

  // count of the credited uplink, hit is one-hot or 0
  always_comb begin
    count = '0;
    for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
      count = count | (hit[uplink] ? counts[uplink*COUNT_WIDTH +: COUNT_WIDTH] : '0);
    end
  end

  for (genvar take = 0; take < 4; take++) begin : sums
    logic [WIDE_WIDTH-1:0] count_term;
    logic [WIDE_WIDTH-1:0] spray_term;
    logic [WIDE_WIDTH-1:0] credit_term;
    logic [WIDE_WIDTH-1:0] partial_sum;
    logic [WIDE_WIDTH-1:0] partial_carry;
    logic [WIDE_WIDTH-1:0] total;

    // count + spray - credit, reduced to two terms before the count arrives from its
    // multiplexer; the credit is added as its complement plus the carry-in of bit 0
    assign count_term = WIDE_WIDTH'(count);
    if (take == 0) begin : none
      assign spray_term = '0;
    end else begin : some
      assign spray_term = WIDE_WIDTH'(spray_length[(take-1)*SUM_WIDTH +: SUM_WIDTH]);
    end
    assign credit_term = ~WIDE_WIDTH'(credit_bytes);
    assign partial_sum = count_term ^ spray_term ^ credit_term;
    assign partial_carry = {(count_term[WIDE_WIDTH-2:0] & spray_term[WIDE_WIDTH-2:0])
                            | (count_term[WIDE_WIDTH-2:0] & credit_term[WIDE_WIDTH-2:0])
                            | (spray_term[WIDE_WIDTH-2:0] & credit_term[WIDE_WIDTH-2:0]), 1'b1};
    assign total = partial_sum + partial_carry;

    // held at 0 and at the maximum
    assign candidates[take*COUNT_WIDTH +: COUNT_WIDTH] = total[WIDE_WIDTH-1] ? '0
                                                        : total[WIDE_WIDTH-2:COUNT_WIDTH] != '0 ? COUNT_MAX
                                                        : total[COUNT_WIDTH-1:0];
  end

endmodule
