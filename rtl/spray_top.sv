module spray_top (
  input  logic          clk_core,
  input  logic          tm_clk,
  input  logic          rst_core_n,
  input  logic          tm_rst_n,
  input  logic [1:0]    quadrant_id,
  input  logic [1:0]    ing0_valid,
  input  logic [191:0]  ing0_desc,
  output logic [1:0]    ing0_credit,
  output logic          ing0_rx_ready,
  input  logic          ing0_tx_ready,
  output logic [1:0]    tmd0_valid,
  output logic [255:0]  tmd0_desc,
  input  logic [1:0]    tmd0_credit,
  output logic          tmd0_tx_ready,
  input  logic          tmd0_rx_ready,
  input  logic [1:0]    ing1_valid,
  input  logic [191:0]  ing1_desc,
  output logic [1:0]    ing1_credit,
  output logic          ing1_rx_ready,
  input  logic          ing1_tx_ready,
  output logic [1:0]    tmd1_valid,
  output logic [255:0]  tmd1_desc,
  input  logic [1:0]    tmd1_credit,
  output logic          tmd1_tx_ready,
  input  logic          tmd1_rx_ready,
  input  logic [1:0]    ing2_valid,
  input  logic [191:0]  ing2_desc,
  output logic [1:0]    ing2_credit,
  output logic          ing2_rx_ready,
  input  logic          ing2_tx_ready,
  output logic [1:0]    tmd2_valid,
  output logic [255:0]  tmd2_desc,
  input  logic [1:0]    tmd2_credit,
  output logic          tmd2_tx_ready,
  input  logic          tmd2_rx_ready,
  input  logic [1:0]    ing3_valid,
  input  logic [191:0]  ing3_desc,
  output logic [1:0]    ing3_credit,
  output logic          ing3_rx_ready,
  input  logic          ing3_tx_ready,
  output logic [1:0]    tmd3_valid,
  output logic [255:0]  tmd3_desc,
  input  logic [1:0]    tmd3_credit,
  output logic          tmd3_tx_ready,
  input  logic          tmd3_rx_ready,
  input  logic [1:0]    ing4_valid,
  input  logic [191:0]  ing4_desc,
  output logic [1:0]    ing4_credit,
  output logic          ing4_rx_ready,
  input  logic          ing4_tx_ready,
  output logic [1:0]    tmd4_valid,
  output logic [255:0]  tmd4_desc,
  input  logic [1:0]    tmd4_credit,
  output logic          tmd4_tx_ready,
  input  logic          tmd4_rx_ready,
  input  logic [1:0]    ing5_valid,
  input  logic [191:0]  ing5_desc,
  output logic [1:0]    ing5_credit,
  output logic          ing5_rx_ready,
  input  logic          ing5_tx_ready,
  output logic [1:0]    tmd5_valid,
  output logic [255:0]  tmd5_desc,
  input  logic [1:0]    tmd5_credit,
  output logic          tmd5_tx_ready,
  input  logic          tmd5_rx_ready,
  input  logic [1:0]    ing6_valid,
  input  logic [191:0]  ing6_desc,
  output logic [1:0]    ing6_credit,
  output logic          ing6_rx_ready,
  input  logic          ing6_tx_ready,
  output logic [1:0]    tmd6_valid,
  output logic [255:0]  tmd6_desc,
  input  logic [1:0]    tmd6_credit,
  output logic          tmd6_tx_ready,
  input  logic          tmd6_rx_ready,
  input  logic [1:0]    ing7_valid,
  input  logic [191:0]  ing7_desc,
  output logic [1:0]    ing7_credit,
  output logic          ing7_rx_ready,
  input  logic          ing7_tx_ready,
  output logic [1:0]    tmd7_valid,
  output logic [255:0]  tmd7_desc,
  input  logic [1:0]    tmd7_credit,
  output logic          tmd7_tx_ready,
  input  logic          tmd7_rx_ready,
  input  logic [255:0]  egs_occupancy,
  input  logic [255:0]  egs_credit,
  input  logic [191:0]  rl_load,
  input  logic [15:0]   ucr_valid,
  input  logic [95:0]   ucr_uplink,
  input  logic [223:0]  ucr_bytes,
  input  logic          cb_in_valid,
  input  logic [1023:0] cb_in_data,
  output logic          cb_out_valid,
  output logic [1023:0] cb_out_data,
  input  logic          scan_en,
  // chains 64 to 67 are stitched at scan insertion and have no RTL connection
  // verilator lint_off UNUSEDSIGNAL
  input  logic [67:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [67:0]   scan_out
);

  // core reset
  logic core_rst_n;
  logic [3:0] row_rst_n;

  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(core_rst_n)
  );

  // quadrant strap
  // The strap is static, so its registers take no reset. A register in the north band
  // feeds the load merge and the row registers, so that no path from the port crosses the die.
  logic [1:0] quadrant_q;
  logic [3:0][1:0] row_quadrant_q;

  always_ff @(posedge clk_core) begin
    quadrant_q <= quadrant_id;
  end

  // one register per tile row, shared by tiles r and r + 4
  // keep stops synthesis from merging the four copies into one flop
  for (genvar row = 0; row < 4; row++) begin : gen_row
    (* keep *)
    always_ff @(posedge clk_core) begin
      row_rst_n[row] <= core_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      row_quadrant_q[row] <= quadrant_q;
    end
  end

  // cell-bus reset
  logic cellbus_rst_n;

  reset_sync u_tm_reset_sync (
    .clk(tm_clk),
    .rst_async_n(tm_rst_n),
    .rst_sync_n(cellbus_rst_n)
  );

  // load broadcast
  logic [63:0] local_load;
  logic [3:0][255:0] bc_load;

  top_quantize u_quantize (
    .clk(clk_core),
    .egs_occupancy(egs_occupancy),
    .egs_credit(egs_credit),
    .local_load(local_load)
  );

  top_loads u_loads (
    .clk(clk_core),
    .quadrant_id(quadrant_q),
    .local_load(local_load),
    .rl_load(rl_load),
    .bc_load(bc_load)
  );

  // credit returns
  logic [15:0] cr_valid;
  logic [95:0] cr_uplink;
  logic [223:0] cr_bytes;

  top_credit u_credit (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .ucr_valid(ucr_valid),
    .ucr_uplink(ucr_uplink),
    .ucr_bytes(ucr_bytes),
    .cr_valid(cr_valid),
    .cr_uplink(cr_uplink),
    .cr_bytes(cr_bytes)
  );

  // cell bus
  top_cellbus u_cellbus (
    .clk(tm_clk),
    .rst_n(cellbus_rst_n),
    .scan_en(scan_en),
    .in_valid(cb_in_valid),
    .in_data(cb_in_data),
    .out_valid(cb_out_valid),
    .out_data(cb_out_data)
  );

  // top chains
  assign scan_out[67:64] = 4'b0;

  // tile 0
  spray_tile u_tile0 (
    .clk_core(clk_core),
    .rst_n(row_rst_n[0]),
    .quadrant_id(row_quadrant_q[0]),
    .tile_id(3'd0),
    .ing_valid(ing0_valid),
    .ing_desc(ing0_desc),
    .ing_credit(ing0_credit),
    .ing_rx_ready(ing0_rx_ready),
    .ing_tx_ready(ing0_tx_ready),
    .tmd_valid(tmd0_valid),
    .tmd_desc(tmd0_desc),
    .tmd_credit(tmd0_credit),
    .tmd_tx_ready(tmd0_tx_ready),
    .tmd_rx_ready(tmd0_rx_ready),
    .bc_load(bc_load[0]),
    .cr_valid(cr_valid[1:0]),
    .cr_uplink(cr_uplink[11:0]),
    .cr_bytes(cr_bytes[27:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  // tile 1
  spray_tile u_tile1 (
    .clk_core(clk_core),
    .rst_n(row_rst_n[1]),
    .quadrant_id(row_quadrant_q[1]),
    .tile_id(3'd1),
    .ing_valid(ing1_valid),
    .ing_desc(ing1_desc),
    .ing_credit(ing1_credit),
    .ing_rx_ready(ing1_rx_ready),
    .ing_tx_ready(ing1_tx_ready),
    .tmd_valid(tmd1_valid),
    .tmd_desc(tmd1_desc),
    .tmd_credit(tmd1_credit),
    .tmd_tx_ready(tmd1_tx_ready),
    .tmd_rx_ready(tmd1_rx_ready),
    .bc_load(bc_load[1]),
    .cr_valid(cr_valid[3:2]),
    .cr_uplink(cr_uplink[23:12]),
    .cr_bytes(cr_bytes[55:28]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  // tile 2
  spray_tile u_tile2 (
    .clk_core(clk_core),
    .rst_n(row_rst_n[2]),
    .quadrant_id(row_quadrant_q[2]),
    .tile_id(3'd2),
    .ing_valid(ing2_valid),
    .ing_desc(ing2_desc),
    .ing_credit(ing2_credit),
    .ing_rx_ready(ing2_rx_ready),
    .ing_tx_ready(ing2_tx_ready),
    .tmd_valid(tmd2_valid),
    .tmd_desc(tmd2_desc),
    .tmd_credit(tmd2_credit),
    .tmd_tx_ready(tmd2_tx_ready),
    .tmd_rx_ready(tmd2_rx_ready),
    .bc_load(bc_load[2]),
    .cr_valid(cr_valid[5:4]),
    .cr_uplink(cr_uplink[35:24]),
    .cr_bytes(cr_bytes[83:56]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  // tile 3
  spray_tile u_tile3 (
    .clk_core(clk_core),
    .rst_n(row_rst_n[3]),
    .quadrant_id(row_quadrant_q[3]),
    .tile_id(3'd3),
    .ing_valid(ing3_valid),
    .ing_desc(ing3_desc),
    .ing_credit(ing3_credit),
    .ing_rx_ready(ing3_rx_ready),
    .ing_tx_ready(ing3_tx_ready),
    .tmd_valid(tmd3_valid),
    .tmd_desc(tmd3_desc),
    .tmd_credit(tmd3_credit),
    .tmd_tx_ready(tmd3_tx_ready),
    .tmd_rx_ready(tmd3_rx_ready),
    .bc_load(bc_load[3]),
    .cr_valid(cr_valid[7:6]),
    .cr_uplink(cr_uplink[47:36]),
    .cr_bytes(cr_bytes[111:84]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // tile 4
  spray_tile u_tile4 (
    .clk_core(clk_core),
    .rst_n(row_rst_n[0]),
    .quadrant_id(row_quadrant_q[0]),
    .tile_id(3'd4),
    .ing_valid(ing4_valid),
    .ing_desc(ing4_desc),
    .ing_credit(ing4_credit),
    .ing_rx_ready(ing4_rx_ready),
    .ing_tx_ready(ing4_tx_ready),
    .tmd_valid(tmd4_valid),
    .tmd_desc(tmd4_desc),
    .tmd_credit(tmd4_credit),
    .tmd_tx_ready(tmd4_tx_ready),
    .tmd_rx_ready(tmd4_rx_ready),
    .bc_load(bc_load[0]),
    .cr_valid(cr_valid[9:8]),
    .cr_uplink(cr_uplink[59:48]),
    .cr_bytes(cr_bytes[139:112]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  // tile 5
  spray_tile u_tile5 (
    .clk_core(clk_core),
    .rst_n(row_rst_n[1]),
    .quadrant_id(row_quadrant_q[1]),
    .tile_id(3'd5),
    .ing_valid(ing5_valid),
    .ing_desc(ing5_desc),
    .ing_credit(ing5_credit),
    .ing_rx_ready(ing5_rx_ready),
    .ing_tx_ready(ing5_tx_ready),
    .tmd_valid(tmd5_valid),
    .tmd_desc(tmd5_desc),
    .tmd_credit(tmd5_credit),
    .tmd_tx_ready(tmd5_tx_ready),
    .tmd_rx_ready(tmd5_rx_ready),
    .bc_load(bc_load[1]),
    .cr_valid(cr_valid[11:10]),
    .cr_uplink(cr_uplink[71:60]),
    .cr_bytes(cr_bytes[167:140]),
    .scan_en(scan_en),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40])
  );

  // tile 6
  spray_tile u_tile6 (
    .clk_core(clk_core),
    .rst_n(row_rst_n[2]),
    .quadrant_id(row_quadrant_q[2]),
    .tile_id(3'd6),
    .ing_valid(ing6_valid),
    .ing_desc(ing6_desc),
    .ing_credit(ing6_credit),
    .ing_rx_ready(ing6_rx_ready),
    .ing_tx_ready(ing6_tx_ready),
    .tmd_valid(tmd6_valid),
    .tmd_desc(tmd6_desc),
    .tmd_credit(tmd6_credit),
    .tmd_tx_ready(tmd6_tx_ready),
    .tmd_rx_ready(tmd6_rx_ready),
    .bc_load(bc_load[2]),
    .cr_valid(cr_valid[13:12]),
    .cr_uplink(cr_uplink[83:72]),
    .cr_bytes(cr_bytes[195:168]),
    .scan_en(scan_en),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48])
  );

  // tile 7
  spray_tile u_tile7 (
    .clk_core(clk_core),
    .rst_n(row_rst_n[3]),
    .quadrant_id(row_quadrant_q[3]),
    .tile_id(3'd7),
    .ing_valid(ing7_valid),
    .ing_desc(ing7_desc),
    .ing_credit(ing7_credit),
    .ing_rx_ready(ing7_rx_ready),
    .ing_tx_ready(ing7_tx_ready),
    .tmd_valid(tmd7_valid),
    .tmd_desc(tmd7_desc),
    .tmd_credit(tmd7_credit),
    .tmd_tx_ready(tmd7_tx_ready),
    .tmd_rx_ready(tmd7_rx_ready),
    .bc_load(bc_load[3]),
    .cr_valid(cr_valid[15:14]),
    .cr_uplink(cr_uplink[95:84]),
    .cr_bytes(cr_bytes[223:196]),
    .scan_en(scan_en),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56])
  );

endmodule
