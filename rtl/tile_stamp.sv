module tile_stamp
  import spray_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      tm_link_up,
  input  logic [1:0]                quadrant_strap,
  input  logic [2:0]                tile_strap,
  input  logic [1:0]                select_valid,
  input  logic [1:0]                select_spray,
  input  logic [1:0]                select_config,
  input  logic [1:0]                select_unroutable,
  input  logic [1:0]                select_fallback,
  input  logic [2*NUM_UPLINKS-1:0]  select_winner,
  input  logic [2*IN_WIDTH-1:0]     select_payload,
  output logic [1:0]                stamp_valid,
  output logic [2*OUT_WIDTH-1:0]    stamp_desc
);

  localparam int COPIES = 8;
  localparam int UPLINKS_PER_COPY = NUM_UPLINKS / COPIES;

  logic [1:0]              spray;
  logic [1:0]              near_spray [COPIES];
  logic [1:0]              config_flag;
  logic [1:0]              unroutable_flag;
  logic [1:0]              fallback_flag;
  logic [NUM_UPLINKS-1:0]  winner [2];
  logic [UPLINK_WIDTH-1:0] uplink [2];
  logic [IN_WIDTH-1:0]     payload [2];
  logic [PSN_WIDTH-1:0]    psn [NUM_UPLINKS];
  logic [PSN_WIDTH-1:0]    psn_next [NUM_UPLINKS];
  logic [PSN_WIDTH-1:0]    psn_skip [NUM_UPLINKS];
  logic [NUM_UPLINKS-1:0]  restart;
  logic [NUM_UPLINKS-1:0]  shared;
  logic [PSN_WIDTH-1:0]    read_psn [2];
  logic [1:0]              read_restart;

  // P registers
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stamp_valid <= '0;
      spray <= '0;
    end else begin
      stamp_valid <= select_valid & {2{tm_link_up}};
      spray <= select_spray & {2{tm_link_up}};
    end
  end

  // The spray flags again for each eighth of the uplinks, so that no flag drives all the
  // sequence number updates. Keep holds the copies apart.
  for (genvar copy = 0; copy < COPIES; copy++) begin : sprays
    (* keep *) logic [1:0] flags;

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        flags <= '0;
      end else begin
        flags <= select_spray & {2{tm_link_up}};
      end
    end

    assign near_spray[copy] = flags;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : registers
    logic                    gated_clk;
    logic                    config_data;
    logic                    unroutable_data;
    logic                    fallback_data;
    logic [NUM_UPLINKS-1:0]  winner_data;
    logic [IN_WIDTH-1:0]     payload_data;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (select_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      config_data <= select_config[lane];
      unroutable_data <= select_unroutable[lane];
      fallback_data <= select_fallback[lane];
      winner_data <= select_winner[lane*NUM_UPLINKS +: NUM_UPLINKS];
      payload_data <= select_payload[lane*IN_WIDTH +: IN_WIDTH];
    end

    assign config_flag[lane] = config_data;
    assign unroutable_flag[lane] = unroutable_data;
    assign fallback_flag[lane] = fallback_data;
    assign winner[lane] = winner_data;
    assign payload[lane] = payload_data;
  end

  // next numbers, and the uplinks that both lanes spray to
  for (genvar target = 0; target < NUM_UPLINKS; target++) begin : increments
    tile_increments u_increments (
      .psn      (psn[target]),
      .plus_one (psn_next[target]),
      .plus_two (psn_skip[target])
    );

    assign shared[target] = &near_spray[target / UPLINKS_PER_COPY]
                            && winner[0][target] && winner[1][target];
  end

  // The winners are registered one-hot, so that S ends on the search and P reads the
  // sequence numbers without a decoder. A lane without a spray has no winner. Lane 1 follows
  // lane 0 on a shared uplink by reading that uplink's next number, so no adder follows the
  // read.
  for (genvar lane = 0; lane < 2; lane++) begin : reads
    always_comb begin
      uplink[lane] = '0;
      read_psn[lane] = '0;
      read_restart[lane] = 1'b0;
      for (int target = 0; target < NUM_UPLINKS; target++) begin
        uplink[lane] = uplink[lane] | (winner[lane][target] ? UPLINK_WIDTH'(target) : '0);
        if (lane == 1 && shared[target]) begin
          read_psn[lane] = read_psn[lane] | (winner[lane][target] ? psn_next[target] : '0);
        end else begin
          read_psn[lane] = read_psn[lane] | (winner[lane][target] ? psn[target] : '0);
          read_restart[lane] = read_restart[lane] || (winner[lane][target] && restart[target]);
        end
      end
    end
  end

  // Sequence number update. Each uplink advances from its own number by one for every lane
  // that sprays to it, which is the number read, because a winner is at most one-hot.
  for (genvar target = 0; target < NUM_UPLINKS; target++) begin : sequence_numbers
    logic hit0;
    logic hit1;

    assign hit0 = near_spray[target / UPLINKS_PER_COPY][0] && winner[0][target];
    assign hit1 = near_spray[target / UPLINKS_PER_COPY][1] && winner[1][target];

    always_ff @(posedge clk_core) begin
      if (!reset_n || !tm_link_up) begin
        psn[target] <= '0;
        restart[target] <= 1'b1;
      end else if (hit0 || hit1) begin
        psn[target] <= hit0 && hit1 ? psn_skip[target] : psn_next[target];
        restart[target] <= 1'b0;
      end
    end
  end

  // stamped descriptor
  for (genvar lane = 0; lane < 2; lane++) begin : stamps
    localparam int BASE = lane * OUT_WIDTH;

    assign stamp_desc[BASE +: IN_WIDTH] = payload[lane];
    assign stamp_desc[BASE + UPLINK_LSB +: UPLINK_WIDTH] = spray[lane] ? uplink[lane] : '0;
    assign stamp_desc[BASE + PSN_LSB +: PSN_WIDTH] = spray[lane] ? read_psn[lane] : '0;
    assign stamp_desc[BASE + TILE_ID_LSB +: 3] = tile_strap;
    assign stamp_desc[BASE + QUADRANT_ID_LSB +: 2] = quadrant_strap;
    assign stamp_desc[BASE + FLAG_RESTART] = spray[lane] && read_restart[lane];
    assign stamp_desc[BASE + FLAG_FALLBACK] = spray[lane] && fallback_flag[lane];
    assign stamp_desc[BASE + FLAG_UNROUTABLE] = unroutable_flag[lane];
    assign stamp_desc[BASE + FLAG_CONFIG] = config_flag[lane];
    assign stamp_desc[BASE + FLAG_CONFIG + 1 +: OUT_WIDTH - FLAG_CONFIG - 1] = '0;
  end

endmodule
