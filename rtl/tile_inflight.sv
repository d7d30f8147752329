module tile_inflight
  import spray_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                reset_n,
  input  logic                                tm_link_up,
  input  logic [NUM_UPLINKS*LOAD_WIDTH-1:0]   bc_load,
  input  logic [1:0]                          cr_valid,
  input  logic [2*UPLINK_WIDTH-1:0]           cr_uplink,
  input  logic [2*LENGTH_WIDTH-1:0]           cr_bytes,
  input  logic [NUM_UPLINKS-1:0]              winner0,
  input  logic [NUM_UPLINKS-1:0]              winner1,
  input  logic [2*LENGTH_WIDTH-1:0]           lookup_length,
  input  logic [2*THRESHOLD_WIDTH-1:0]        lookup_threshold,
  output logic [2*NUM_UPLINKS-1:0]            eligible,
  output logic [2*NUM_UPLINKS-1:0]            eligible_replica,
  output logic [NUM_UPLINKS*LOAD_WIDTH-1:0]   loads
);

  localparam int SUM_WIDTH = LENGTH_WIDTH + 1;
  localparam int COPIES = 4;
  localparam int UPLINKS_PER_COPY = NUM_UPLINKS / COPIES;

  logic [1:0]                  credit_valid_pin;
  logic [UPLINK_WIDTH-1:0]     credit_uplink_pin [2];
  logic [LENGTH_WIDTH-1:0]     credit_bytes_pin [2];
  logic                        same_uplink;
  logic [NUM_UPLINKS-1:0]      credit_hit [2];
  logic [NUM_UPLINKS-1:0]      credit_read [2];
  logic [SUM_WIDTH-1:0]        credit_bytes [2];
  logic [SUM_WIDTH-1:0]        length_sum;
  logic [3*SUM_WIDTH-1:0]      spray_length [COPIES];
  logic                        enable;
  logic [COUNT_WIDTH-1:0]      count [NUM_UPLINKS];
  logic [NUM_UPLINKS*COUNT_WIDTH-1:0] counts;
  logic [4*COUNT_WIDTH-1:0]    shared_next [2];

  // pin registers
  always_ff @(posedge clk_core) begin
    loads <= bc_load;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      credit_valid_pin <= '0;
    end else begin
      credit_valid_pin <= cr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 2; lane++) begin
      credit_uplink_pin[lane] <= cr_uplink[lane*UPLINK_WIDTH +: UPLINK_WIDTH];
      credit_bytes_pin[lane] <= cr_bytes[lane*LENGTH_WIDTH +: LENGTH_WIDTH];
    end
  end

  // credit merge: two returns to one uplink become one
  assign same_uplink = credit_valid_pin[0] && credit_valid_pin[1]
                       && credit_uplink_pin[0] == credit_uplink_pin[1];

  for (genvar copy = 0; copy < 2; copy++) begin : hits
    logic [NUM_UPLINKS-1:0] hit [2];

    // one copy selects the credited counts, the other substitutes their candidates at each
    // uplink, which halves the fanout of a wide one-hot register
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        hit[0] <= '0;
        hit[1] <= '0;
      end else begin
        for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
          hit[0][uplink] <= credit_valid_pin[0] && credit_uplink_pin[0] == UPLINK_WIDTH'(uplink);
          hit[1][uplink] <= credit_valid_pin[1] && !same_uplink
                            && credit_uplink_pin[1] == UPLINK_WIDTH'(uplink);
        end
      end
    end
  end

  assign credit_read = hits[0].hit;
  assign credit_hit = hits[1].hit;

  always_ff @(posedge clk_core) begin
    if (same_uplink) begin
      credit_bytes[0] <= SUM_WIDTH'(credit_bytes_pin[0]) + SUM_WIDTH'(credit_bytes_pin[1]);
    end else begin
      credit_bytes[0] <= SUM_WIDTH'(credit_bytes_pin[0]);
    end
    credit_bytes[1] <= SUM_WIDTH'(credit_bytes_pin[1]);
  end

  // spray amounts for lane 0, lane 1 and both lanes, registered from the lengths in L, with a
  // copy for each quarter of the uplinks to keep the fanout down
  assign length_sum = SUM_WIDTH'(lookup_length[LENGTH_WIDTH-1:0])
                      + SUM_WIDTH'(lookup_length[2*LENGTH_WIDTH-1:LENGTH_WIDTH]);

  for (genvar copy = 0; copy < COPIES; copy++) begin : amounts
    (* keep *)
    always_ff @(posedge clk_core) begin
      spray_length[copy] <= {length_sum, SUM_WIDTH'(lookup_length[2*LENGTH_WIDTH-1:LENGTH_WIDTH]),
                             SUM_WIDTH'(lookup_length[LENGTH_WIDTH-1:0])};
    end
  end

  // shared path for the credited uplinks
  for (genvar uplink = 0; uplink < NUM_UPLINKS; uplink++) begin : flat
    assign counts[uplink*COUNT_WIDTH +: COUNT_WIDTH] = count[uplink];
  end

  for (genvar hit = 0; hit < 2; hit++) begin : credited
    tile_credited u_credited (
      .hit          (credit_read[hit]),
      .counts       (counts),
      .spray_length (spray_length[0]),
      .credit_bytes (credit_bytes[hit]),
      .candidates   (shared_next[hit])
    );
  end

  // while the link is down or in reset no candidate is taken, so the count goes to 0
  assign enable = tm_link_up && reset_n;

  // own candidates and view compares of each uplink, formed beside the search and chosen by
  // the winners
  for (genvar uplink = 0; uplink < NUM_UPLINKS; uplink++) begin : uplinks
    logic [COUNT_WIDTH-1:0]   own_next [4];
    logic [3:0]               take;
    logic [COUNT_WIDTH-1:0]   next_count;
    logic [1:0]               eligible_next;
    logic [3*COUNT_WIDTH-1:0] sums;
    logic [7:0]               below;

    tile_candidates u_candidates (
      .count        (count[uplink]),
      .spray_length (spray_length[uplink / UPLINKS_PER_COPY]),
      .threshold    (lookup_threshold),
      .sums         (sums),
      .below        (below)
    );

    assign own_next[0] = count[uplink];

    for (genvar sum = 1; sum < 4; sum++) begin : split
      assign own_next[sum] = sums[(sum-1)*COUNT_WIDTH +: COUNT_WIDTH];
    end

    assign take[0] = enable && !winner0[uplink] && !winner1[uplink];
    assign take[1] = enable && winner0[uplink] && !winner1[uplink];
    assign take[2] = enable && !winner0[uplink] && winner1[uplink];
    assign take[3] = enable && winner0[uplink] && winner1[uplink];

    // a credited uplink takes the shared candidates in place of its own
    always_comb begin
      next_count = '0;
      eligible_next = '0;
      for (int index = 0; index < 4; index++) begin
        next_count = next_count
                     | ({COUNT_WIDTH{take[index]}}
                        & (credit_hit[0][uplink] ? shared_next[0][index*COUNT_WIDTH +: COUNT_WIDTH]
                           : credit_hit[1][uplink] ? shared_next[1][index*COUNT_WIDTH +: COUNT_WIDTH]
                           : own_next[index]));
        eligible_next = eligible_next | ({2{take[index]}} & {below[4 + index], below[index]});
      end
    end

    always_ff @(posedge clk_core) begin
      count[uplink] <= next_count;
    end

    // the eligibility that the descriptors now in L see in their S cycle, twice: the copy
    // feeds the pair compares of the search, to split the fanout at the head of the loop
    (* keep *)
    always_ff @(posedge clk_core) begin
      eligible[uplink] <= eligible_next[0];
      eligible[NUM_UPLINKS + uplink] <= eligible_next[1];
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      eligible_replica[uplink] <= eligible_next[0];
      eligible_replica[NUM_UPLINKS + uplink] <= eligible_next[1];
    end
  end

endmodule
