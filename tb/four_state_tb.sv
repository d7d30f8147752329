`timescale 1ns/1ps

module four_state_tb;

  localparam int TILES = 8;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 48;

  // clocks at the func periods, tm_clk on the 1 ps grid
  logic clk_core = 1'b0;
  logic tm_clk = 1'b0;

  always #0.420 clk_core = !clk_core;

  initial forever begin
    #0.454 tm_clk = 1'b1;
    #0.455 tm_clk = 1'b0;
  end

  // every input known from time 0
  logic rst_core_n = 1'b0;
  logic tm_rst_n = 1'b0;
  logic [1:0] quadrant_id = 2'd1;
  logic [2*TILES-1:0] ing_valid = '0;
  logic [192*TILES-1:0] ing_desc = '0;
  logic [TILES-1:0] ing_tx_ready = '1;
  logic [2*TILES-1:0] tmd_credit = '0;
  logic [TILES-1:0] tmd_rx_ready = '1;
  logic [255:0] egs_occupancy = '0;
  logic [255:0] egs_credit = '1;
  logic [191:0] rl_load = '0;
  logic [15:0] ucr_valid = '0;
  logic [95:0] ucr_uplink = '0;
  logic [223:0] ucr_bytes = '0;
  logic cb_in_valid = 1'b0;
  logic [1023:0] cb_in_data = '0;
  logic scan_en = 1'b0;
  logic [67:0] scan_in = '0;

  wire [2*TILES-1:0] ing_credit;
  wire [TILES-1:0] ing_rx_ready;
  wire [2*TILES-1:0] tmd_valid;
  wire [256*TILES-1:0] tmd_desc;
  wire [TILES-1:0] tmd_tx_ready;
  wire cb_out_valid;
  wire [1023:0] cb_out_data;
  wire [67:0] scan_out;

  spray_top dut (
    .clk_core(clk_core), .tm_clk(tm_clk), .rst_core_n(rst_core_n), .tm_rst_n(tm_rst_n),
    .quadrant_id(quadrant_id),
    .ing0_valid(ing_valid[1:0]), .ing0_desc(ing_desc[191:0]), .ing0_credit(ing_credit[1:0]),
    .ing0_rx_ready(ing_rx_ready[0]), .ing0_tx_ready(ing_tx_ready[0]),
    .tmd0_valid(tmd_valid[1:0]), .tmd0_desc(tmd_desc[255:0]), .tmd0_credit(tmd_credit[1:0]),
    .tmd0_tx_ready(tmd_tx_ready[0]), .tmd0_rx_ready(tmd_rx_ready[0]),
    .ing1_valid(ing_valid[3:2]), .ing1_desc(ing_desc[383:192]), .ing1_credit(ing_credit[3:2]),
    .ing1_rx_ready(ing_rx_ready[1]), .ing1_tx_ready(ing_tx_ready[1]),
    .tmd1_valid(tmd_valid[3:2]), .tmd1_desc(tmd_desc[511:256]), .tmd1_credit(tmd_credit[3:2]),
    .tmd1_tx_ready(tmd_tx_ready[1]), .tmd1_rx_ready(tmd_rx_ready[1]),
    .ing2_valid(ing_valid[5:4]), .ing2_desc(ing_desc[575:384]), .ing2_credit(ing_credit[5:4]),
    .ing2_rx_ready(ing_rx_ready[2]), .ing2_tx_ready(ing_tx_ready[2]),
    .tmd2_valid(tmd_valid[5:4]), .tmd2_desc(tmd_desc[767:512]), .tmd2_credit(tmd_credit[5:4]),
    .tmd2_tx_ready(tmd_tx_ready[2]), .tmd2_rx_ready(tmd_rx_ready[2]),
    .ing3_valid(ing_valid[7:6]), .ing3_desc(ing_desc[767:576]), .ing3_credit(ing_credit[7:6]),
    .ing3_rx_ready(ing_rx_ready[3]), .ing3_tx_ready(ing_tx_ready[3]),
    .tmd3_valid(tmd_valid[7:6]), .tmd3_desc(tmd_desc[1023:768]), .tmd3_credit(tmd_credit[7:6]),
    .tmd3_tx_ready(tmd_tx_ready[3]), .tmd3_rx_ready(tmd_rx_ready[3]),
    .ing4_valid(ing_valid[9:8]), .ing4_desc(ing_desc[959:768]), .ing4_credit(ing_credit[9:8]),
    .ing4_rx_ready(ing_rx_ready[4]), .ing4_tx_ready(ing_tx_ready[4]),
    .tmd4_valid(tmd_valid[9:8]), .tmd4_desc(tmd_desc[1279:1024]), .tmd4_credit(tmd_credit[9:8]),
    .tmd4_tx_ready(tmd_tx_ready[4]), .tmd4_rx_ready(tmd_rx_ready[4]),
    .ing5_valid(ing_valid[11:10]), .ing5_desc(ing_desc[1151:960]), .ing5_credit(ing_credit[11:10]),
    .ing5_rx_ready(ing_rx_ready[5]), .ing5_tx_ready(ing_tx_ready[5]),
    .tmd5_valid(tmd_valid[11:10]), .tmd5_desc(tmd_desc[1535:1280]), .tmd5_credit(tmd_credit[11:10]),
    .tmd5_tx_ready(tmd_tx_ready[5]), .tmd5_rx_ready(tmd_rx_ready[5]),
    .ing6_valid(ing_valid[13:12]), .ing6_desc(ing_desc[1343:1152]), .ing6_credit(ing_credit[13:12]),
    .ing6_rx_ready(ing_rx_ready[6]), .ing6_tx_ready(ing_tx_ready[6]),
    .tmd6_valid(tmd_valid[13:12]), .tmd6_desc(tmd_desc[1791:1536]), .tmd6_credit(tmd_credit[13:12]),
    .tmd6_tx_ready(tmd_tx_ready[6]), .tmd6_rx_ready(tmd_rx_ready[6]),
    .ing7_valid(ing_valid[15:14]), .ing7_desc(ing_desc[1535:1344]), .ing7_credit(ing_credit[15:14]),
    .ing7_rx_ready(ing_rx_ready[7]), .ing7_tx_ready(ing_tx_ready[7]),
    .tmd7_valid(tmd_valid[15:14]), .tmd7_desc(tmd_desc[2047:1792]), .tmd7_credit(tmd_credit[15:14]),
    .tmd7_tx_ready(tmd_tx_ready[7]), .tmd7_rx_ready(tmd_rx_ready[7]),
    .egs_occupancy(egs_occupancy), .egs_credit(egs_credit), .rl_load(rl_load),
    .ucr_valid(ucr_valid), .ucr_uplink(ucr_uplink), .ucr_bytes(ucr_bytes),
    .cb_in_valid(cb_in_valid), .cb_in_data(cb_in_data),
    .cb_out_valid(cb_out_valid), .cb_out_data(cb_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  int checks = 0;
  int errors = 0;
  int core_cycle = 0;
  int tm_cycle = 0;
  int cells_seen = 0;

  // a narrow output is zero-extended, which leaves its unknown bits unknown
  task automatic expect_known(string name, logic [1023:0] value, int cycle, string clock);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("FAIL  %0s has unknown bits in %0s cycle %0d", name, clock, cycle);
    end
  endtask

  // Counting, reset release, input changes and output checks share one process for each
  // clock, so that they agree on the cycle number.
  always @(negedge clk_core) begin
    core_cycle++;
    if (core_cycle == RESET_CYCLES) rst_core_n <= 1'b1;

    // control outputs, and descriptors with their valid
    if (core_cycle > RESET_CYCLES) begin
      for (int tile = 0; tile < TILES; tile++) begin
        expect_known($sformatf("ing%0d_credit", tile), ing_credit[2*tile +: 2], core_cycle, "clk_core");
        expect_known($sformatf("ing%0d_rx_ready", tile), ing_rx_ready[tile], core_cycle, "clk_core");
        expect_known($sformatf("tmd%0d_valid", tile), tmd_valid[2*tile +: 2], core_cycle, "clk_core");
        expect_known($sformatf("tmd%0d_tx_ready", tile), tmd_tx_ready[tile], core_cycle, "clk_core");
        for (int lane = 0; lane < 2; lane++)
          if (tmd_valid[2*tile + lane] === 1'b1)
            expect_known($sformatf("tmd%0d_desc lane %0d", tile, lane), tmd_desc[256*tile + 128*lane +: 128],
                         core_cycle, "clk_core");
      end
      expect_known("scan_out", scan_out, core_cycle, "clk_core");
    end
  end

  // cell bus, with a few cells so that its data is seen with valid
  always @(negedge tm_clk) begin
    tm_cycle++;
    if (tm_cycle == RESET_CYCLES) tm_rst_n <= 1'b1;
    cb_in_valid <= tm_cycle >= RESET_CYCLES + 4 && tm_cycle < RESET_CYCLES + 8;
    cb_in_data <= {32{tm_cycle}};

    if (tm_cycle > RESET_CYCLES) begin
      expect_known("cb_out_valid", cb_out_valid, tm_cycle, "tm_clk");
      if (cb_out_valid === 1'b1) begin
        cells_seen++;
        expect_known("cb_out_data", cb_out_data, tm_cycle, "tm_clk");
      end
    end
  end

  initial begin
    wait (core_cycle == RESET_CYCLES + RUN_CYCLES);
    if (cells_seen != 4) begin
      errors++;
      $display("FAIL  %0d cells left the cell bus, 4 were sent", cells_seen);
    end
    if ((ing_rx_ready & tmd_tx_ready) !== '1) begin
      errors++;
      $display("FAIL  ready outputs %b and %b, all high expected by now", ing_rx_ready, tmd_tx_ready);
    end
    $display("%0d checks over %0d clk_core cycles after reset, %0d failed", checks, RUN_CYCLES, errors);
    if (errors) $display("FOUR STATE FAIL");
    else $display("FOUR STATE PASS");
    $finish;
  end

endmodule
