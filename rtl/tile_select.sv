module tile_select
  import spray_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                tm_link_up,

  input  logic                                lookup_valid,
  input  logic                                lookup_spray,
  input  logic                                lookup_config,
  input  logic                                lookup_unroutable,
  input  logic [NUM_UPLINKS-1:0]              lookup_mask,
  input  logic [IN_WIDTH-1:0]                 lookup_payload,

  input  logic [3*NUM_UPLINKS-1:0]            eligible,
  input  logic [NUM_UPLINKS-1:0]              eligible_replica,
  input  logic [NUM_UPLINKS*LOAD_WIDTH-1:0]   loads,
  input  logic [NUM_UPLINKS*LOAD_WIDTH-1:0]   bc_load,
  input  logic [UPLINK_WIDTH-1:0]             dither,

  output logic                                select_valid,
  output logic                                select_spray,
  output logic                                select_config,
  output logic                                select_unroutable,
  output logic                                select_fallback,
  output logic [NUM_UPLINKS-1:0]              select_winner,
  output logic [IN_WIDTH-1:0]                 select_payload
);

  localparam int LOADS = 1 << LOAD_WIDTH;

  logic                                 spray_next;
  logic                                 gated_clk;
  logic                                 config_flag;
  logic                                 unroutable_flag;
  logic [NUM_UPLINKS-1:0]               mask;
  logic [NUM_UPLINKS*(LOADS-1)-1:0]     member;
  logic                                 any_eligible;
  logic [NUM_UPLINKS-1:0]               winner;

  // S registers
  assign spray_next = lookup_valid && tm_link_up && lookup_spray;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_spray <= 1'b0;
    end else begin
      select_valid <= lookup_valid && tm_link_up;
      select_spray <= spray_next;
    end
  end

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    config_flag <= lookup_config;
    unroutable_flag <= lookup_unroutable;
    select_payload <= lookup_payload;
  end

  assign select_config = config_flag;
  assign select_unroutable = unroutable_flag;

  // The mask is held at 0 unless the descriptor sprays, so that the search finds no winner
  // and the winner needs no gate of its own. It is cleared in the cycle after a spray.
  // The mask and the members launch the in-flight loop, whose counts and views run on the
  // free clock, so they run on the free clock too: behind a gate of their own, their branch of
  // the tree parted from the counts' at the clock port, and the loop lost that branch's later
  // arrival and the derate on the whole latency. With no enable, the mask takes 0 in every
  // cycle without a spray, which is what it held before.
  always_ff @(posedge clk_core) begin
    mask <= spray_next && reset_n ? lookup_mask : '0;
  end

  // Mask members by load class, bit c set when the uplink is in the mask with load c or less.
  // The load pins carry in L the loads that the load register holds in S. The spray and the
  // reset are left out to spare their fanout, because the search gives no winner and no
  // fallback flag outside the mask register, which they clear.
  always_ff @(posedge clk_core) begin
    for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
      for (int limit = 0; limit < LOADS - 1; limit++) begin
        member[uplink*(LOADS-1) + limit] <= lookup_mask[uplink]
                                            && bc_load[uplink*LOAD_WIDTH +: LOAD_WIDTH] <= LOAD_WIDTH'(limit);
      end
    end
  end

  // least load among the eligible uplinks, else among the mask
  tile_search u_search (
    .mask     (mask),
    .members  (member),
    .eligible (eligible),
    .replica  (eligible_replica),
    .loads    (loads),
    .dither   (dither),
    .winner   (winner)
  );

  assign any_eligible = |(eligible_replica & mask);
  assign select_winner = winner;
  assign select_fallback = !any_eligible;

endmodule
