module tile_inflight
  import spray_pkg::*;
#(
  parameter int COPIES = 8
)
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
  input  logic [COPIES*2*THRESHOLD_WIDTH-1:0] lookup_threshold,
  output logic [2*3*NUM_UPLINKS-1:0]          eligible,
  output logic [2*NUM_UPLINKS-1:0]            eligible_replica,
  output logic [NUM_UPLINKS*LOAD_WIDTH-1:0]   loads
);

  localparam int SUM_WIDTH = LENGTH_WIDTH + 1;
  localparam int UPLINKS_PER_COPY = NUM_UPLINKS / COPIES;

  logic [3*LENGTH_WIDTH:0]     spray_length [COPIES];
  logic                        enable;
  logic [COUNT_WIDTH-1:0]      count [NUM_UPLINKS];

  // pin registers
  always_ff @(posedge clk_core) begin
    loads <= bc_load;
  end

  // Credit returns, one copy of the pin registers for each eighth of the uplinks, so that the
  // merge and the choice of each uplink's credit stay local. Keep holds the copies apart.
  for (genvar copy = 0; copy < COPIES; copy++) begin : credits
    (* keep *) logic [1:0]                valid_pin;
    (* keep *) logic [2*UPLINK_WIDTH-1:0] uplink_pin;
    (* keep *) logic [2*LENGTH_WIDTH-1:0] bytes_pin;
    logic                                 same_uplink;
    logic [SUM_WIDTH-1:0]                 both_bytes;
    logic [SUM_WIDTH-1:0]                 merged_bytes;
    logic [SUM_WIDTH-1:0]                 credit [UPLINKS_PER_COPY];

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        valid_pin <= '0;
      end else begin
        valid_pin <= cr_valid;
      end
    end

    always_ff @(posedge clk_core) begin
      uplink_pin <= cr_uplink;
      bytes_pin <= cr_bytes;
    end

    // credit merge: two returns to one uplink become one
    assign same_uplink = valid_pin[0] && valid_pin[1]
                         && uplink_pin[UPLINK_WIDTH-1:0] == uplink_pin[2*UPLINK_WIDTH-1:UPLINK_WIDTH];
    tile_sum #(
      .WIDTH (LENGTH_WIDTH)
    ) u_merge (
      .first  (bytes_pin[LENGTH_WIDTH-1:0]),
      .second (bytes_pin[2*LENGTH_WIDTH-1:LENGTH_WIDTH]),
      .sum    (both_bytes)
    );

    assign merged_bytes = same_uplink ? both_bytes : SUM_WIDTH'(bytes_pin[LENGTH_WIDTH-1:0]);

    // Each uplink holds its own credit for the next cycle, 0 when it has none, so that the
    // loop reads no other uplink's count.
    always_ff @(posedge clk_core) begin
      for (int index = 0; index < UPLINKS_PER_COPY; index++) begin
        if (!reset_n) begin
          credit[index] <= '0;
        end else if (valid_pin[0]
                     && uplink_pin[UPLINK_WIDTH-1:0] == UPLINK_WIDTH'(copy*UPLINKS_PER_COPY + index)) begin
          credit[index] <= merged_bytes;
        end else if (valid_pin[1] && !same_uplink
                     && uplink_pin[2*UPLINK_WIDTH-1:UPLINK_WIDTH] == UPLINK_WIDTH'(copy*UPLINKS_PER_COPY + index)) begin
          credit[index] <= SUM_WIDTH'(bytes_pin[2*LENGTH_WIDTH-1:LENGTH_WIDTH]);
        end else begin
          credit[index] <= '0;
        end
      end
    end
  end

  // Spray amounts for lane 0, lane 1 and both lanes, registered from the lengths in L, one
  // copy for each eighth of the uplinks. Each copy sums the lengths beside itself, so that no
  // sum drives all the copies. Keep holds them apart in synthesis.
  for (genvar copy = 0; copy < COPIES; copy++) begin : amounts
    (* keep *) logic [3*LENGTH_WIDTH:0] amount;
    logic [SUM_WIDTH-1:0]               length_sum;

    tile_sum #(
      .WIDTH (LENGTH_WIDTH)
    ) u_sum (
      .first  (lookup_length[LENGTH_WIDTH-1:0]),
      .second (lookup_length[2*LENGTH_WIDTH-1:LENGTH_WIDTH]),
      .sum    (length_sum)
    );

    always_ff @(posedge clk_core) begin
      amount <= {length_sum, lookup_length};
    end

    assign spray_length[copy] = amount;
  end

  // candidates are taken only while the link is up and out of reset
  assign enable = tm_link_up && reset_n;

  // candidates and view compares of each uplink, formed beside the search and chosen by the
  // winners
  for (genvar uplink = 0; uplink < NUM_UPLINKS; uplink++) begin : uplinks
    logic [4*COUNT_WIDTH-1:0] candidates;
    logic [7:0]               below;
    logic [3:0]               take;
    logic [COUNT_WIDTH-1:0]   next_count;
    logic [1:0]               eligible_next;
    (* keep *) logic [1:0]    replica;

    tile_candidates u_candidates (
      .count        (count[uplink]),
      .spray_length (spray_length[uplink / UPLINKS_PER_COPY]),
      .credit       (credits[uplink / UPLINKS_PER_COPY].credit[uplink % UPLINKS_PER_COPY]),
      .threshold    (lookup_threshold[(uplink / UPLINKS_PER_COPY)*2*THRESHOLD_WIDTH +: 2*THRESHOLD_WIDTH]),
      .candidates   (candidates),
      .below        (below)
    );

    assign take[0] = enable && !winner0[uplink] && !winner1[uplink];
    assign take[1] = enable && winner0[uplink] && !winner1[uplink];
    assign take[2] = enable && !winner0[uplink] && winner1[uplink];
    assign take[3] = enable && winner0[uplink] && winner1[uplink];

    tile_update u_update (
      .enable        (enable),
      .winner0       (winner0[uplink]),
      .winner1       (winner1[uplink]),
      .take          (take),
      .candidates    (candidates),
      .below         (below),
      .next_count    (next_count),
      .eligible_next (eligible_next)
    );

    always_ff @(posedge clk_core) begin
      count[uplink] <= next_count;
    end

    // The eligibility that the descriptors now in L see in their S cycle, four times over to
    // split the fanout at the head of the loop: three copies feed the class terms of the
    // search, a third of the classes each, and the replica its pair compares.
    always_ff @(posedge clk_core) begin
      replica <= eligible_next;
    end

    for (genvar copy = 0; copy < 3; copy++) begin : views
      (* keep *) logic [1:0] view;

      always_ff @(posedge clk_core) begin
        view <= eligible_next;
      end

      assign eligible[copy*NUM_UPLINKS + uplink] = view[0];
      assign eligible[(3 + copy)*NUM_UPLINKS + uplink] = view[1];
    end

    assign eligible_replica[uplink] = replica[0];
    assign eligible_replica[NUM_UPLINKS + uplink] = replica[1];
  end

endmodule
