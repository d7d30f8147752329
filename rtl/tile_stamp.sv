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

  logic [1:0]              spray;
  logic [1:0]              config_flag;
  logic [1:0]              unroutable_flag;
  logic [1:0]              fallback_flag;
  logic [NUM_UPLINKS-1:0]  winner [2];
  logic [UPLINK_WIDTH-1:0] uplink [2];
  logic [IN_WIDTH-1:0]     payload [2];
  logic [PSN_WIDTH-1:0]    psn [NUM_UPLINKS];
  logic [NUM_UPLINKS-1:0]  restart;
  logic                    same_uplink;
  logic [PSN_WIDTH-1:0]    read_psn [2];
  logic [1:0]              read_restart;
  logic [PSN_WIDTH-1:0]    lane_psn [2];
  logic [1:0]              lane_restart;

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

  // The winners are registered one-hot, so that S ends on the search and P reads the
  // sequence numbers without a decoder. A lane without a spray has no winner.
  for (genvar lane = 0; lane < 2; lane++) begin : reads
    always_comb begin
      uplink[lane] = '0;
      read_psn[lane] = '0;
      read_restart[lane] = 1'b0;
      for (int target = 0; target < NUM_UPLINKS; target++) begin
        uplink[lane] = uplink[lane] | (winner[lane][target] ? UPLINK_WIDTH'(target) : '0);
        read_psn[lane] = read_psn[lane] | (winner[lane][target] ? psn[target] : '0);
        read_restart[lane] = read_restart[lane] || (winner[lane][target] && restart[target]);
      end
    end
  end

  // sequence number read; lane 1 follows lane 0 on a shared uplink
  assign same_uplink = spray[0] && spray[1] && |(winner[0] & winner[1]);

  assign lane_psn[0] = read_psn[0];
  assign lane_restart[0] = read_restart[0];
  assign lane_psn[1] = same_uplink ? read_psn[0] + 1'b1 : read_psn[1];
  assign lane_restart[1] = same_uplink ? 1'b0 : read_restart[1];

  // sequence number update
  for (genvar target = 0; target < NUM_UPLINKS; target++) begin : sequence_numbers
    logic hit0;
    logic hit1;

    assign hit0 = spray[0] && winner[0][target];
    assign hit1 = spray[1] && winner[1][target];

    always_ff @(posedge clk_core) begin
      if (!reset_n || !tm_link_up) begin
        psn[target] <= '0;
        restart[target] <= 1'b1;
      end else if (hit1) begin
        psn[target] <= lane_psn[1] + 1'b1;
        restart[target] <= 1'b0;
      end else if (hit0) begin
        psn[target] <= lane_psn[0] + 1'b1;
        restart[target] <= 1'b0;
      end
    end
  end

  // stamped descriptor
  for (genvar lane = 0; lane < 2; lane++) begin : stamps
    localparam int BASE = lane * OUT_WIDTH;

    assign stamp_desc[BASE +: IN_WIDTH] = payload[lane];
    assign stamp_desc[BASE + UPLINK_LSB +: UPLINK_WIDTH] = spray[lane] ? uplink[lane] : '0;
    assign stamp_desc[BASE + PSN_LSB +: PSN_WIDTH] = spray[lane] ? lane_psn[lane] : '0;
    assign stamp_desc[BASE + TILE_ID_LSB +: 3] = tile_strap;
    assign stamp_desc[BASE + QUADRANT_ID_LSB +: 2] = quadrant_strap;
    assign stamp_desc[BASE + FLAG_RESTART] = spray[lane] && lane_restart[lane];
    assign stamp_desc[BASE + FLAG_FALLBACK] = spray[lane] && fallback_flag[lane];
    assign stamp_desc[BASE + FLAG_UNROUTABLE] = unroutable_flag[lane];
    assign stamp_desc[BASE + FLAG_CONFIG] = config_flag[lane];
    assign stamp_desc[BASE + FLAG_CONFIG + 1 +: OUT_WIDTH - FLAG_CONFIG - 1] = '0;
  end

endmodule
