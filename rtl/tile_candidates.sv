// stays a block of its own where synthesis keeps the hierarchy, and is then mapped for its own depth
(* keep_hierarchy *)
module tile_candidates
  import spray_pkg::*;
(
  input  logic [COUNT_WIDTH-1:0]         count,
  input  logic [3*(LENGTH_WIDTH+1)-1:0]  spray_length,
  input  logic [2*THRESHOLD_WIDTH-1:0]   threshold,
  output logic [3*COUNT_WIDTH-1:0]       sums,
  output logic [7:0]                     below
);

  localparam int SUM_WIDTH = LENGTH_WIDTH + 1;
  localparam int HIGH_WIDTH = COUNT_WIDTH - SUM_WIDTH;
  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;

  logic [COUNT_WIDTH-1:0] candidate [4];
  logic [HIGH_WIDTH:0]    high_next;

  assign candidate[0] = count;

  // the high bits are shared by the three sums and only take their carry
  assign high_next = (HIGH_WIDTH + 1)'(count[COUNT_WIDTH-1:SUM_WIDTH]) + 1'b1;

  for (genvar sum = 1; sum < 4; sum++) begin : adders
    logic [SUM_WIDTH:0]  low;
    logic [HIGH_WIDTH:0] high;

    assign low = {1'b0, count[SUM_WIDTH-1:0]} + {1'b0, spray_length[(sum-1)*SUM_WIDTH +: SUM_WIDTH]};
    assign high = low[SUM_WIDTH] ? high_next : {1'b0, count[COUNT_WIDTH-1:SUM_WIDTH]};
    assign candidate[sum] = high[HIGH_WIDTH] ? COUNT_MAX : {high[HIGH_WIDTH-1:0], low[SUM_WIDTH-1:0]};
    assign sums[(sum-1)*COUNT_WIDTH +: COUNT_WIDTH] = candidate[sum];
  end

  // view compares for the next descriptors of both lanes
  for (genvar lane = 0; lane < 2; lane++) begin : views
    for (genvar sum = 0; sum < 4; sum++) begin : compares
      assign below[4*lane + sum] = candidate[sum][COUNT_WIDTH-1 -: THRESHOLD_WIDTH]
                                   < threshold[lane*THRESHOLD_WIDTH +: THRESHOLD_WIDTH];
    end
  end

endmodule
