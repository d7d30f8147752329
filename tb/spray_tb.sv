`timescale 1ns/1ps

module spray_tb;

  import spray_pkg::*;
  import spray_bench_pkg::*;

  real period_ns;
  spray_bench bench;

  // Clocks start low: from a power-up 1 the first assignment is a falling edge at time 0,
  // which runs the bench one extra cycle and moves its random traffic.
  logic clk_core = 1'b0;
  logic tm_clk = 1'b0;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.840;
    forever begin
      #(period_ns / 2.0);
      check_held();
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // 0.909 ns on the 1 ps grid
  initial begin
    tm_clk = 1'b0;
    forever begin
      #0.454;
      tm_clk = 1'b1;
      #0.455;
      tm_clk = 1'b0;
    end
  end

  // design
  logic rst_core_n = 1'b0;
  logic tm_rst_n = 1'b0;
  logic [1:0] quadrant_id = 2'd0;
  logic [1:0] ing_valid [NUM_TILES];
  logic [191:0] ing_desc [NUM_TILES];
  logic [1:0] ing_credit [NUM_TILES];
  logic ing_rx_ready [NUM_TILES];
  logic ing_tx_ready [NUM_TILES];
  logic [1:0] tmd_valid [NUM_TILES];
  logic [255:0] tmd_desc [NUM_TILES];
  logic [1:0] tmd_credit [NUM_TILES];
  logic tmd_tx_ready [NUM_TILES];
  logic tmd_rx_ready [NUM_TILES];
  logic [255:0] egs_occupancy = '0;
  logic [255:0] egs_credit = '1;
  logic [191:0] rl_load = '0;
  logic [15:0] ucr_valid = '0;
  logic [95:0] ucr_uplink = '0;
  logic [223:0] ucr_bytes = '0;
  logic cb_in_valid = 1'b0;
  logic [1023:0] cb_in_data = '0;
  logic cb_out_valid;
  logic [1023:0] cb_out_data;
  logic scan_en = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;

  spray_top dut (
    .clk_core(clk_core), .tm_clk(tm_clk), .rst_core_n(rst_core_n), .tm_rst_n(tm_rst_n),
    .quadrant_id(quadrant_id),
    .ing0_valid(ing_valid[0]), .ing0_desc(ing_desc[0]), .ing0_credit(ing_credit[0]),
    .ing0_rx_ready(ing_rx_ready[0]), .ing0_tx_ready(ing_tx_ready[0]),
    .tmd0_valid(tmd_valid[0]), .tmd0_desc(tmd_desc[0]), .tmd0_credit(tmd_credit[0]),
    .tmd0_tx_ready(tmd_tx_ready[0]), .tmd0_rx_ready(tmd_rx_ready[0]),
    .ing1_valid(ing_valid[1]), .ing1_desc(ing_desc[1]), .ing1_credit(ing_credit[1]),
    .ing1_rx_ready(ing_rx_ready[1]), .ing1_tx_ready(ing_tx_ready[1]),
    .tmd1_valid(tmd_valid[1]), .tmd1_desc(tmd_desc[1]), .tmd1_credit(tmd_credit[1]),
    .tmd1_tx_ready(tmd_tx_ready[1]), .tmd1_rx_ready(tmd_rx_ready[1]),
    .ing2_valid(ing_valid[2]), .ing2_desc(ing_desc[2]), .ing2_credit(ing_credit[2]),
    .ing2_rx_ready(ing_rx_ready[2]), .ing2_tx_ready(ing_tx_ready[2]),
    .tmd2_valid(tmd_valid[2]), .tmd2_desc(tmd_desc[2]), .tmd2_credit(tmd_credit[2]),
    .tmd2_tx_ready(tmd_tx_ready[2]), .tmd2_rx_ready(tmd_rx_ready[2]),
    .ing3_valid(ing_valid[3]), .ing3_desc(ing_desc[3]), .ing3_credit(ing_credit[3]),
    .ing3_rx_ready(ing_rx_ready[3]), .ing3_tx_ready(ing_tx_ready[3]),
    .tmd3_valid(tmd_valid[3]), .tmd3_desc(tmd_desc[3]), .tmd3_credit(tmd_credit[3]),
    .tmd3_tx_ready(tmd_tx_ready[3]), .tmd3_rx_ready(tmd_rx_ready[3]),
    .ing4_valid(ing_valid[4]), .ing4_desc(ing_desc[4]), .ing4_credit(ing_credit[4]),
    .ing4_rx_ready(ing_rx_ready[4]), .ing4_tx_ready(ing_tx_ready[4]),
    .tmd4_valid(tmd_valid[4]), .tmd4_desc(tmd_desc[4]), .tmd4_credit(tmd_credit[4]),
    .tmd4_tx_ready(tmd_tx_ready[4]), .tmd4_rx_ready(tmd_rx_ready[4]),
    .ing5_valid(ing_valid[5]), .ing5_desc(ing_desc[5]), .ing5_credit(ing_credit[5]),
    .ing5_rx_ready(ing_rx_ready[5]), .ing5_tx_ready(ing_tx_ready[5]),
    .tmd5_valid(tmd_valid[5]), .tmd5_desc(tmd_desc[5]), .tmd5_credit(tmd_credit[5]),
    .tmd5_tx_ready(tmd_tx_ready[5]), .tmd5_rx_ready(tmd_rx_ready[5]),
    .ing6_valid(ing_valid[6]), .ing6_desc(ing_desc[6]), .ing6_credit(ing_credit[6]),
    .ing6_rx_ready(ing_rx_ready[6]), .ing6_tx_ready(ing_tx_ready[6]),
    .tmd6_valid(tmd_valid[6]), .tmd6_desc(tmd_desc[6]), .tmd6_credit(tmd_credit[6]),
    .tmd6_tx_ready(tmd_tx_ready[6]), .tmd6_rx_ready(tmd_rx_ready[6]),
    .ing7_valid(ing_valid[7]), .ing7_desc(ing_desc[7]), .ing7_credit(ing_credit[7]),
    .ing7_rx_ready(ing_rx_ready[7]), .ing7_tx_ready(ing_tx_ready[7]),
    .tmd7_valid(tmd_valid[7]), .tmd7_desc(tmd_desc[7]), .tmd7_credit(tmd_credit[7]),
    .tmd7_tx_ready(tmd_tx_ready[7]), .tmd7_rx_ready(tmd_rx_ready[7]),
    .egs_occupancy(egs_occupancy), .egs_credit(egs_credit), .rl_load(rl_load),
    .ucr_valid(ucr_valid), .ucr_uplink(ucr_uplink), .ucr_bytes(ucr_bytes),
    .cb_in_valid(cb_in_valid), .cb_in_data(cb_in_data),
    .cb_out_valid(cb_out_valid), .cb_out_data(cb_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always @(posedge clk_core) -> core_tick;

  // the bench takes the outputs at the falling edge, and the rising edge that ends the cycle must see the
  // same values, so the check runs in the clock process just before the edge
  function automatic void check_held();
    if (bench == null || !bench.running || bench.cycle == 0) return;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (!bench.model.tiles[tile].known) continue;
      if (ing_credit[tile] !== bench.ing_credit[tile] || ing_rx_ready[tile] !== bench.ing_rx_ready[tile] ||
          tmd_valid[tile] !== bench.tmd_valid[tile] || tmd_tx_ready[tile] !== bench.tmd_tx_ready[tile])
        bench.fail($sformatf("tile %0d: credit, ready or valid output changed within the cycle", tile));
      for (int k = 0; k < 2; k++)
        if (bench.tmd_valid[tile][k] === 1'b1 && tmd_desc[tile][128*k +: 128] !== bench.tmd_desc[tile][128*k +: 128])
          bench.fail($sformatf("tile %0d lane %0d: tmd_desc changed within the cycle", tile, k));
    end
  endfunction

  // outputs of the cycle in, inputs of the same cycle out
  always @(negedge clk_core) begin
    if (bench != null && bench.running) begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        bench.ing_credit[tile] = ing_credit[tile];
        bench.ing_rx_ready[tile] = ing_rx_ready[tile];
        bench.tmd_valid[tile] = tmd_valid[tile];
        bench.tmd_desc[tile] = tmd_desc[tile];
        bench.tmd_tx_ready[tile] = tmd_tx_ready[tile];
      end
      bench.core_cycle();
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        ing_valid[tile] = bench.ing_valid[tile];
        ing_desc[tile] = bench.ing_desc[tile];
        ing_tx_ready[tile] = bench.ing_tx_ready[tile];
        tmd_credit[tile] = bench.tmd_credit[tile];
        tmd_rx_ready[tile] = bench.tmd_rx_ready[tile];
      end
      rst_core_n = bench.rst_core_n;
      egs_occupancy = bench.egs_occupancy;
      egs_credit = bench.egs_credit;
      rl_load = bench.rl_load;
      ucr_valid = bench.ucr_valid;
      ucr_uplink = bench.ucr_uplink;
      ucr_bytes = bench.ucr_bytes;
    end
  end

  always @(negedge tm_clk) begin
    if (bench != null && bench.running) begin
      bench.cb_out_valid = cb_out_valid;
      bench.cb_out_data = cb_out_data;
      bench.cell_cycle();
      tm_rst_n = bench.tm_rst_n;
      cb_in_valid = bench.cb_in_valid;
      cb_in_data = bench.cb_in_data;
    end
  end

  // backstop to the cycle limit of the bench
  initial begin
    #25us;
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $finish;
  end

  initial begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      ing_valid[tile] = '0;
      ing_desc[tile] = '0;
      ing_tx_ready[tile] = 1'b1;
      tmd_credit[tile] = '0;
      tmd_rx_ready[tile] = 1'b1;
    end
    bench = new();
    quadrant_id = bench.quadrant_id;
    bench.running = 1;
    bench.run();
  end

endmodule
