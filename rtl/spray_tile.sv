module spray_tile
  import spray_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic [1:0]                          quadrant_id,
  input  logic [2:0]                          tile_id,

  input  logic [1:0]                          ing_valid,
  input  logic [2*IN_WIDTH-1:0]               ing_desc,
  output logic [1:0]                          ing_credit,
  output logic                                ing_rx_ready,
  input  logic                                ing_tx_ready,

  output logic [1:0]                          tmd_valid,
  output logic [2*OUT_WIDTH-1:0]              tmd_desc,
  input  logic [1:0]                          tmd_credit,
  output logic                                tmd_tx_ready,
  input  logic                                tmd_rx_ready,

  input  logic [NUM_UPLINKS*LOAD_WIDTH-1:0]   bc_load,
  input  logic [1:0]                          cr_valid,
  input  logic [2*UPLINK_WIDTH-1:0]           cr_uplink,
  input  logic [2*LENGTH_WIDTH-1:0]           cr_bytes,

  input  logic                                scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]         scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]         scan_out
);

  localparam int RESET_COPIES = 9;
  localparam int UPLINK_COPIES = 8;

  logic [RESET_COPIES-1:0]                   reset_copy_n;
  logic [1:0]                                quadrant_strap;
  logic [2:0]                                tile_strap;
  logic [15:0]                               lfsr;
  logic                                      tm_link_up;
  logic [1:0]                                pop;
  logic [1:0]                                fifo_nonempty;
  logic [2*IN_WIDTH-1:0]                     fifo_head;
  logic [NUM_GROUPS*NUM_UPLINKS-1:0]         group_mask;
  logic [NUM_GROUPS*THRESHOLD_WIDTH-1:0]     group_threshold;
  logic [1:0]                                write_valid;
  logic [2*GROUP_WIDTH-1:0]                  write_group;
  logic [2*NUM_UPLINKS-1:0]                  write_mask;
  logic [2*THRESHOLD_WIDTH-1:0]              write_threshold;
  logic [1:0]                                lookup_valid;
  logic [1:0]                                lookup_spray;
  logic [1:0]                                lookup_config;
  logic [1:0]                                lookup_unroutable;
  logic [2*LENGTH_WIDTH-1:0]                 lookup_length;
  logic [2*NUM_UPLINKS-1:0]                  lookup_mask;
  logic [UPLINK_COPIES*2*THRESHOLD_WIDTH-1:0] lookup_threshold;
  logic [2*IN_WIDTH-1:0]                     lookup_payload;
  logic [2*3*NUM_UPLINKS-1:0]                eligible;
  logic [2*NUM_UPLINKS-1:0]                  eligible_replica;
  logic [NUM_UPLINKS*LOAD_WIDTH-1:0]         loads;
  logic [2*UPLINK_WIDTH-1:0]                 dither;
  logic [1:0]                                select_valid;
  logic [1:0]                                select_spray;
  logic [1:0]                                select_config;
  logic [1:0]                                select_unroutable;
  logic [1:0]                                select_fallback;
  logic [2*NUM_UPLINKS-1:0]                  select_winner;
  logic [2*IN_WIDTH-1:0]                     select_payload;
  logic [1:0]                                stamp_valid;
  logic [2*OUT_WIDTH-1:0]                    stamp_desc;

  // reset copies, one per unit; keep stops synthesis from merging them
  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : resets
    (* keep *)
    always_ff @(posedge clk_core) begin
      reset_copy_n[copy] <= rst_n;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

  tile_lfsr u_lfsr (
    .clk_core       (clk_core),
    .reset_n        (reset_copy_n[0]),
    .quadrant_id    (quadrant_id),
    .tile_id        (tile_id),
    .quadrant_strap (quadrant_strap),
    .tile_strap     (tile_strap),
    .lfsr           (lfsr)
  );

  assign dither[UPLINK_WIDTH-1:0] = lfsr[5:0];
  assign dither[2*UPLINK_WIDTH-1:UPLINK_WIDTH] = lfsr[13:8];

  tile_ingress u_ingress (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .reset_n       (reset_copy_n[1]),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_desc      (ing_desc),
    .ing_credit    (ing_credit),
    .ing_rx_ready  (ing_rx_ready),
    .ing_tx_ready  (ing_tx_ready),
    .pop           (pop),
    .fifo_nonempty (fifo_nonempty),
    .fifo_head     (fifo_head)
  );

  tile_lookup #(
    .COPIES (UPLINK_COPIES)
  ) u_lookup (
    .clk_core          (clk_core),
    .reset_n           (reset_copy_n[2]),
    .scan_en           (scan_en),
    .tm_link_up        (tm_link_up),
    .pop               (pop),
    .fifo_head         (fifo_head),
    .group_mask        (group_mask),
    .group_threshold   (group_threshold),
    .write_valid       (write_valid),
    .write_group       (write_group),
    .write_mask        (write_mask),
    .write_threshold   (write_threshold),
    .lookup_valid      (lookup_valid),
    .lookup_spray      (lookup_spray),
    .lookup_config     (lookup_config),
    .lookup_unroutable (lookup_unroutable),
    .lookup_length     (lookup_length),
    .lookup_mask       (lookup_mask),
    .lookup_threshold  (lookup_threshold),
    .lookup_payload    (lookup_payload)
  );

  tile_config u_config (
    .clk_core        (clk_core),
    .reset_n         (reset_copy_n[3]),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_group     (write_group),
    .write_mask      (write_mask),
    .write_threshold (write_threshold),
    .group_mask      (group_mask),
    .group_threshold (group_threshold)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    tile_select u_select (
      .clk_core          (clk_core),
      .reset_n           (reset_copy_n[4 + lane]),
      .scan_en           (scan_en),
      .tm_link_up        (tm_link_up),
      .lookup_valid      (lookup_valid[lane]),
      .lookup_spray      (lookup_spray[lane]),
      .lookup_config     (lookup_config[lane]),
      .lookup_unroutable (lookup_unroutable[lane]),
      .lookup_mask       (lookup_mask[lane*NUM_UPLINKS +: NUM_UPLINKS]),
      .lookup_payload    (lookup_payload[lane*IN_WIDTH +: IN_WIDTH]),
      .eligible          (eligible[lane*3*NUM_UPLINKS +: 3*NUM_UPLINKS]),
      .eligible_replica  (eligible_replica[lane*NUM_UPLINKS +: NUM_UPLINKS]),
      .loads             (loads),
      .bc_load           (bc_load),
      .dither            (dither[lane*UPLINK_WIDTH +: UPLINK_WIDTH]),
      .select_valid      (select_valid[lane]),
      .select_spray      (select_spray[lane]),
      .select_config     (select_config[lane]),
      .select_unroutable (select_unroutable[lane]),
      .select_fallback   (select_fallback[lane]),
      .select_winner     (select_winner[lane*NUM_UPLINKS +: NUM_UPLINKS]),
      .select_payload    (select_payload[lane*IN_WIDTH +: IN_WIDTH])
    );
  end

  tile_inflight #(
    .COPIES (UPLINK_COPIES)
  ) u_inflight (
    .clk_core         (clk_core),
    .reset_n          (reset_copy_n[6]),
    .tm_link_up       (tm_link_up),
    .bc_load          (bc_load),
    .cr_valid         (cr_valid),
    .cr_uplink        (cr_uplink),
    .cr_bytes         (cr_bytes),
    .winner0          (select_winner[NUM_UPLINKS-1:0]),
    .winner1          (select_winner[2*NUM_UPLINKS-1:NUM_UPLINKS]),
    .lookup_length    (lookup_length),
    .lookup_threshold (lookup_threshold),
    .eligible         (eligible),
    .eligible_replica (eligible_replica),
    .loads            (loads)
  );

  tile_stamp u_stamp (
    .clk_core          (clk_core),
    .reset_n           (reset_copy_n[7]),
    .scan_en           (scan_en),
    .tm_link_up        (tm_link_up),
    .quadrant_strap    (quadrant_strap),
    .tile_strap        (tile_strap),
    .select_valid      (select_valid),
    .select_spray      (select_spray),
    .select_config     (select_config),
    .select_unroutable (select_unroutable),
    .select_fallback   (select_fallback),
    .select_winner     (select_winner),
    .select_payload    (select_payload),
    .stamp_valid       (stamp_valid),
    .stamp_desc        (stamp_desc)
  );

  tile_egress u_egress (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .reset_n       (reset_copy_n[8]),
    .scan_en       (scan_en),
    .tmd_valid     (tmd_valid),
    .tmd_desc      (tmd_desc),
    .tmd_credit    (tmd_credit),
    .tmd_tx_ready  (tmd_tx_ready),
    .tmd_rx_ready  (tmd_rx_ready),
    .fifo_nonempty (fifo_nonempty),
    .pop           (pop),
    .tm_link_up    (tm_link_up),
    .stamp_valid   (stamp_valid),
    .stamp_desc    (stamp_desc)
  );

endmodule
