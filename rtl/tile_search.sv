// stays a block of its own where synthesis keeps the hierarchy, and is then mapped for its own depth
(* keep_hierarchy *)
module tile_search
  import spray_pkg::*;
(
  input  logic [NUM_UPLINKS-1:0]              mask,
  input  logic [NUM_UPLINKS*((1 << LOAD_WIDTH)-1)-1:0] members,
  input  logic [3*NUM_UPLINKS-1:0]            eligible,
  input  logic [NUM_UPLINKS-1:0]              replica,
  input  logic [NUM_UPLINKS*LOAD_WIDTH-1:0]   loads,
  input  logic [UPLINK_WIDTH-1:0]             dither,
  output logic [NUM_UPLINKS-1:0]              winner
);

  localparam int LOADS = 1 << LOAD_WIDTH;
  localparam int LEVELS = UPLINK_WIDTH;

  // nodes below this level compare their uplinks pair by pair, the others compare the loads
  // present in each half
  localparam int PAIRWISE_LEVELS = 2;

  logic [LOAD_WIDTH-1:0] load [NUM_UPLINKS];
  logic [LOADS-1:0]      member_at_most [NUM_UPLINKS];
  logic [LOADS-1:0]      eligible_at_most [NUM_UPLINKS];

  // An uplink's class is its load, plus 16 when it is not eligible, so that the least class
  // is an eligible uplink whenever there is one and the mask alone is used otherwise.
  for (genvar uplink = 0; uplink < NUM_UPLINKS; uplink++) begin : decode
    assign load[uplink] = loads[uplink*LOAD_WIDTH +: LOAD_WIDTH];

    for (genvar limit = 0; limit < LOADS; limit++) begin : limits
      if (limit == LOADS - 1) begin : top
        assign member_at_most[uplink][limit] = mask[uplink];
      end else begin : below
        assign member_at_most[uplink][limit] = members[uplink*(LOADS-1) + limit];
      end

      assign eligible_at_most[uplink][limit] = member_at_most[uplink][limit]
                                               && eligible[(limit * 3 / LOADS)*NUM_UPLINKS + uplink];
    end
  end

  // loads present per block, as thermometers over the eligible uplinks and over the mask: bit c
  // is set when some uplink has load c or less
  for (genvar level = PAIRWISE_LEVELS; level < LEVELS; level++) begin : presence
    logic [LOADS-1:0] eligible_present [NUM_UPLINKS >> level];
    logic [LOADS-1:0] member_present [NUM_UPLINKS >> level];

    for (genvar block = 0; block < (NUM_UPLINKS >> level); block++) begin : blocks
      if (level == PAIRWISE_LEVELS) begin : leaf
        always_comb begin
          eligible_present[block] = '0;
          member_present[block] = '0;
          for (int member = 0; member < (1 << level); member++) begin
            eligible_present[block] = eligible_present[block] | eligible_at_most[(block << level) + member];
            member_present[block] = member_present[block] | member_at_most[(block << level) + member];
          end
        end
      end else begin : merged
        assign eligible_present[block] = presence[level-1].eligible_present[2*block]
                                         | presence[level-1].eligible_present[2*block+1];
        assign member_present[block] = presence[level-1].member_present[2*block]
                                       | presence[level-1].member_present[2*block+1];
      end
    end
  end

  // The pair compares take the eligibility from a register copy, to split its fanout.

  // each node keeps the half with the lower least class, and on a tie the half that the dither
  // bit prefers, which gives the lowest (uplink xor dither) within the least class
  for (genvar level = 0; level < LEVELS; level++) begin : nodes
    logic [(NUM_UPLINKS >> (level + 1))-1:0] keep_lower;

    for (genvar node = 0; node < (NUM_UPLINKS >> (level + 1)); node++) begin : pairs
      localparam int BASE = node << (level + 1);
      localparam int SIZE = 1 << level;

      logic lower_less;
      logic upper_less;

      if (level < PAIRWISE_LEVELS) begin : pairwise
        always_comb begin
          lower_less = 1'b0;
          upper_less = 1'b0;
          for (int first = 0; first < SIZE; first++) begin
            logic lower_beats;
            logic upper_beats;
            lower_beats = mask[BASE + first];
            upper_beats = mask[BASE + SIZE + first];
            for (int second = 0; second < SIZE; second++) begin
              lower_beats = lower_beats && less(mask[BASE + SIZE + second],
                                                replica[BASE + first], replica[BASE + SIZE + second],
                                                load[BASE + first], load[BASE + SIZE + second]);
              upper_beats = upper_beats && less(mask[BASE + second],
                                                replica[BASE + SIZE + first], replica[BASE + second],
                                                load[BASE + SIZE + first], load[BASE + second]);
            end
            lower_less = lower_less || lower_beats;
            upper_less = upper_less || upper_beats;
          end
        end
      end else begin : classes
        logic [LOADS-1:0] eligible_lower;
        logic [LOADS-1:0] eligible_upper;
        logic [LOADS-1:0] member_lower;
        logic [LOADS-1:0] member_upper;

        assign eligible_lower = presence[level].eligible_present[2*node];
        assign eligible_upper = presence[level].eligible_present[2*node+1];
        assign member_lower = presence[level].member_present[2*node];
        assign member_upper = presence[level].member_present[2*node+1];

        // The mask compare counts only when the other half has no eligible uplink. It does not
        // depend on eligibility, so it is ready before the eligible compare.
        assign lower_less = |(eligible_lower & ~eligible_upper)
                            || (!eligible_upper[LOADS-1] && |(member_lower & ~member_upper));
        assign upper_less = |(eligible_upper & ~eligible_lower)
                            || (!eligible_lower[LOADS-1] && |(member_upper & ~member_lower));
      end

      assign keep_lower[node] = dither[level] ? lower_less : !upper_less;
    end
  end

  for (genvar uplink = 0; uplink < NUM_UPLINKS; uplink++) begin : pick
    logic [LEVELS-1:0] kept;

    for (genvar level = 0; level < LEVELS; level++) begin : steps
      if (((uplink >> level) & 1) == 1) begin : upper
        assign kept[level] = !nodes[level].keep_lower[uplink >> (level + 1)];
      end else begin : lower
        assign kept[level] = nodes[level].keep_lower[uplink >> (level + 1)];
      end
    end

    assign winner[uplink] = mask[uplink] && &kept;
  end

  // class of a masked uplink below that of another uplink, or the other not in the mask
  function automatic logic less(input logic other_member, input logic first_eligible,
                                input logic second_eligible, input logic [LOAD_WIDTH-1:0] first_load,
                                input logic [LOAD_WIDTH-1:0] second_load);
    return !other_member || (first_eligible && !second_eligible)
           || (first_eligible == second_eligible && first_load < second_load);
  endfunction

endmodule
