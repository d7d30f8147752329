module top_loads (
  input  logic         clk,
  input  logic [1:0]   quadrant_id,
  input  logic [63:0]  local_load,
  input  logic [191:0] rl_load,
  output logic [3:0][255:0] bc_load
);

  import spray_pkg::*;

  // remote loads, delayed to meet the quantizer output
  logic [191:0] remote_q;
  logic [191:0] remote_delay_q;

  always_ff @(posedge clk) begin
    remote_q <= rl_load;
    remote_delay_q <= remote_q;
  end

  // quadrant select, one copy for each four uplinks
  // One strap register drove the selects of all 256 merged bits, and its fanout tree took
  // 300 ps of the lane to the south row's broadcast copy. The strap changes only in reset.
  logic [NUM_UPLINKS/4-1:0][1:0] select_q;

  for (genvar group = 0; group < NUM_UPLINKS/4; group++) begin : gen_select
    (* keep *)
    always_ff @(posedge clk) begin
      select_q[group] <= quadrant_id;
    end
  end

  // merge by quadrant
  logic [255:0] merged;

  for (genvar uplink = 0; uplink < NUM_UPLINKS; uplink++) begin : gen_uplink
    localparam int QUADRANT = uplink / NUM_LOCAL_PORTS;
    localparam int PORT = uplink % NUM_LOCAL_PORTS;

    logic [3:0] choice [4];

    for (genvar strap = 0; strap < 4; strap++) begin : gen_strap
      if (QUADRANT == strap) begin : gen_local
        assign choice[strap] = local_load[LOAD_WIDTH*PORT +: LOAD_WIDTH];
      end else if (QUADRANT < strap) begin : gen_below
        assign choice[strap] = remote_delay_q[LOAD_WIDTH*uplink +: LOAD_WIDTH];
      end else begin : gen_above
        assign choice[strap] = remote_delay_q[LOAD_WIDTH*(uplink - NUM_LOCAL_PORTS) +: LOAD_WIDTH];
      end
    end

    assign merged[LOAD_WIDTH*uplink +: LOAD_WIDTH] = choice[select_q[uplink/4]];
  end

  // broadcast registers, one copy per tile row
  // One register per bit drove all eight tiles and needed more than a cycle to reach the south
  // row, so each row takes its own copy, placed beside it. keep stops synthesis from merging them.
  for (genvar row = 0; row < 4; row++) begin : gen_row
    (* keep *)
    always_ff @(posedge clk) begin
      bc_load[row] <= merged;
    end
  end

endmodule
