module tile_lookup
  import spray_pkg::*;
#(
  parameter int COPIES = 8
)
(
  input  logic                                   clk_core,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   tm_link_up,
  input  logic [1:0]                             pop,
  input  logic [2*IN_WIDTH-1:0]                  fifo_head,

  input  logic [NUM_GROUPS*NUM_UPLINKS-1:0]      group_mask,
  input  logic [NUM_GROUPS*THRESHOLD_WIDTH-1:0]  group_threshold,
  output logic [1:0]                             write_valid,
  output logic [2*GROUP_WIDTH-1:0]               write_group,
  output logic [2*NUM_UPLINKS-1:0]               write_mask,
  output logic [2*THRESHOLD_WIDTH-1:0]           write_threshold,

  output logic [1:0]                             lookup_valid,
  output logic [1:0]                             lookup_spray,
  output logic [1:0]                             lookup_config,
  output logic [1:0]                             lookup_unroutable,
  output logic [2*LENGTH_WIDTH-1:0]              lookup_length,
  output logic [2*NUM_UPLINKS-1:0]               lookup_mask,
  output logic [COPIES*2*THRESHOLD_WIDTH-1:0]    lookup_threshold,
  output logic [2*IN_WIDTH-1:0]                  lookup_payload
);

  localparam logic [GROUP_WIDTH-1:0] NO_GROUP = '1;

  logic [1:0]                       valid;
  logic [IN_WIDTH-1:0]              head [2];
  logic [GROUP_WIDTH-1:0]           head_group [2];
  logic [1:0]                       head_write;
  logic [IN_WIDTH-1:0]              desc [2];
  logic [GROUP_WIDTH-1:0]           group [2];
  logic [1:0]                       write_in_range;
  logic [1:0]                       field_empty;
  logic [NUM_GROUPS-1:0]            group_empty;
  logic [NUM_UPLINKS-1:0]           stored_mask [2];
  logic [THRESHOLD_WIDTH-1:0]       stored_threshold [2];
  logic [1:0]                       stored_empty;
  logic [1:0]                       data_in_range;
  logic [1:0]                       read_flag;
  logic [1:0]                       config_flag;
  logic [1:0]                       blocked;
  logic [1:0]                       bypass;
  logic [NUM_UPLINKS-1:0]           read_mask [2];
  logic [THRESHOLD_WIDTH-1:0]       read_threshold [2];
  logic [1:0]                       empty_mask;
  logic [THRESHOLD_WIDTH-1:0]       next_threshold [2];
  logic                             next_bypass;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= pop;
    end
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : empties
    assign group_empty[g] = group_mask[g*NUM_UPLINKS +: NUM_UPLINKS] == '0;
  end

  // The group is read in Q from the registered FIFO head and held in L beside the
  // descriptor. Writes in L in the same cycle are forwarded, so the value held is the one
  // that the configuration registers have in L. The forward ignores the link state, because
  // a lane pops only while the link is up.
  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    logic [1:0]                 kind;
    logic                       in_range;
    logic [NUM_GROUPS-1:0]      hit;
    logic [1:0]                 forward;
    logic [NUM_UPLINKS-1:0]     head_mask;
    logic [THRESHOLD_WIDTH-1:0] head_threshold;
    logic                       head_empty;
    logic                       head_bypass;
    logic                       gated_clk;
    (* keep *) logic [IN_WIDTH-1:0]        data;
    logic [NUM_UPLINKS-1:0]     mask;
    (* keep *) logic [THRESHOLD_WIDTH-1:0] threshold;
    logic                       empty;
    logic                       empty_field;
    logic                       data_flag;
    logic                       write_flag;
    logic                       read_data;
    logic                       config_data;
    logic                       blocked_data;
    (* keep *) logic            bypass_data;

    // Q decode
    assign head[lane] = fifo_head[lane*IN_WIDTH +: IN_WIDTH];
    assign kind = head[lane][KIND_LSB +: 2];
    assign head_group[lane] = head[lane][GROUP_LSB +: GROUP_WIDTH];
    assign in_range = 32'(head_group[lane]) < NUM_GROUPS;
    assign head_write[lane] = kind == KIND_WRITE && in_range;

    for (genvar g = 0; g < NUM_GROUPS; g++) begin : decode
      assign hit[g] = head_group[lane] == GROUP_WIDTH'(g);
    end

    for (genvar writer = 0; writer < 2; writer++) begin : forwards
      assign forward[writer] = valid[writer] && write_in_range[writer] && group[writer] == head_group[lane];
    end

    // Q configuration read, lane 1's write standing over lane 0's. The empty flag comes from
    // each group's own compare, which keeps a 64-bit compare off the end of the read.
    always_comb begin
      head_mask = '0;
      head_threshold = '0;
      head_empty = 1'b1;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        head_mask = head_mask | ({NUM_UPLINKS{hit[g]}} & group_mask[g*NUM_UPLINKS +: NUM_UPLINKS]);
        head_threshold = head_threshold
                         | ({THRESHOLD_WIDTH{hit[g]}} & group_threshold[g*THRESHOLD_WIDTH +: THRESHOLD_WIDTH]);
        head_empty = head_empty && !(hit[g] && !group_empty[g]);
      end
      if (forward[1]) begin
        head_mask = desc[1][MASK_LSB +: NUM_UPLINKS];
        head_threshold = desc[1][THRESHOLD_LSB +: THRESHOLD_WIDTH];
        head_empty = field_empty[1];
      end else if (forward[0]) begin
        head_mask = desc[0][MASK_LSB +: NUM_UPLINKS];
        head_threshold = desc[0][THRESHOLD_LSB +: THRESHOLD_WIDTH];
        head_empty = field_empty[0];
      end
    end

    // Lane 1 in L sees a lane 0 write to its group in the same cycle. The flag leaves out the
    // link state in L, because both descriptors are discarded while the link is down.
    if (lane == 0) begin : first
      assign head_bypass = 1'b0;
    end else begin : second
      assign head_bypass = pop[0] && head_write[0] && head_group[0] == head_group[1];
      assign next_bypass = head_bypass;
    end

    // L registers
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (pop[lane]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= head[lane];
      mask <= head_mask;
      threshold <= head_threshold;
      empty <= head_empty;
      empty_field <= head[lane][MASK_LSB +: NUM_UPLINKS] == '0;
      data_flag <= kind == KIND_DATA && in_range;
      write_flag <= head_write[lane];
      read_data <= kind == KIND_READ;
      config_data <= kind == KIND_WRITE || kind == KIND_READ;
      blocked_data <= kind == KIND_RESERVED || !in_range;
      bypass_data <= head_bypass;
    end

    assign next_threshold[lane] = head_threshold;
    assign desc[lane] = data;
    assign group[lane] = data[GROUP_LSB +: GROUP_WIDTH];
    assign write_in_range[lane] = write_flag;
    assign field_empty[lane] = empty_field;
    assign stored_mask[lane] = mask;
    assign stored_threshold[lane] = threshold;
    assign stored_empty[lane] = empty;
    assign data_in_range[lane] = data_flag;
    assign read_flag[lane] = read_data;
    assign config_flag[lane] = config_data;
    assign blocked[lane] = blocked_data;
    assign bypass[lane] = bypass_data;

    // L configuration write
    // The group reads out of range unless the lane holds a write, so that the
    // configuration registers can choose their data without the link state.
    assign write_valid[lane] = valid[lane] && tm_link_up && write_flag;
    assign write_group[lane*GROUP_WIDTH +: GROUP_WIDTH] = valid[lane] && write_flag ? group[lane] : NO_GROUP;
    assign write_mask[lane*NUM_UPLINKS +: NUM_UPLINKS] = data[MASK_LSB +: NUM_UPLINKS];
    assign write_threshold[lane*THRESHOLD_WIDTH +: THRESHOLD_WIDTH] = data[THRESHOLD_LSB +: THRESHOLD_WIDTH];
  end

  // lane 0 never sees lane 1
  assign read_mask[0] = stored_mask[0];
  assign read_threshold[0] = stored_threshold[0];
  assign empty_mask[0] = stored_empty[0];
  assign read_mask[1] = bypass[1] ? desc[0][MASK_LSB +: NUM_UPLINKS] : stored_mask[1];
  assign read_threshold[1] = bypass[1] ? desc[0][THRESHOLD_LSB +: THRESHOLD_WIDTH] : stored_threshold[1];
  assign empty_mask[1] = bypass[1] ? field_empty[0] : stored_empty[1];

  // Threshold copies for the eligibility compares, one for each eighth of the uplinks, with
  // lane 1's bypass resolved beside each copy to keep the flag's fanout off the compares.
  // Keep holds the copies apart, and holds the L registers apart from them too, because the
  // copies are placed beside the compares and far from the mask select and the payload.
  // The copies run on the free clock, as the in-flight loop that reads them does: behind the
  // lanes' gates their branch of the tree arrived some 50 ps after the loop's registers. They
  // load in every cycle, and a copy is read only in the cycle after a pop (valid follows pop),
  // when it holds what the gated register would hold; in other cycles the mask is 0 and the
  // search takes no winner, whatever the eligibility.
  for (genvar copy = 0; copy < COPIES; copy++) begin : thresholds
    (* keep *) logic [2*THRESHOLD_WIDTH-1:0] first;
    (* keep *) logic [THRESHOLD_WIDTH:0]     second;

    always_ff @(posedge clk_core) begin
      first <= {head[0][THRESHOLD_LSB +: THRESHOLD_WIDTH], next_threshold[0]};
    end

    always_ff @(posedge clk_core) begin
      second <= {next_bypass, next_threshold[1]};
    end

    assign lookup_threshold[copy*2*THRESHOLD_WIDTH +: THRESHOLD_WIDTH] = first[THRESHOLD_WIDTH-1:0];
    assign lookup_threshold[(copy*2 + 1)*THRESHOLD_WIDTH +: THRESHOLD_WIDTH] =
      second[THRESHOLD_WIDTH] ? first[THRESHOLD_WIDTH +: THRESHOLD_WIDTH] : second[THRESHOLD_WIDTH-1:0];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : outputs
    assign lookup_valid[lane] = valid[lane];
    assign lookup_config[lane] = config_flag[lane];
    assign lookup_unroutable[lane] = blocked[lane] || (data_in_range[lane] && empty_mask[lane]);
    assign lookup_spray[lane] = data_in_range[lane] && !empty_mask[lane];
    assign lookup_length[lane*LENGTH_WIDTH +: LENGTH_WIDTH] = desc[lane][LENGTH_LSB +: LENGTH_WIDTH];
    assign lookup_mask[lane*NUM_UPLINKS +: NUM_UPLINKS] = read_mask[lane];

    // a configuration read returns the group in bits 94:21, zero when out of range
    assign lookup_payload[lane*IN_WIDTH +: IN_WIDTH] =
      read_flag[lane] ? {desc[lane][IN_WIDTH-1:THRESHOLD_LSB+THRESHOLD_WIDTH], read_threshold[lane],
                         read_mask[lane], desc[lane][MASK_LSB-1:0]}
                      : desc[lane];
  end

endmodule
