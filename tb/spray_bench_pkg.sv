package spray_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import spray_pkg::*;
  import spray_model::*;

  event core_tick;

  localparam int TM_CAPACITY = 7;
  localparam int TM_CAPACITY_MAX = 31;
  localparam int TM_CREDIT_AGE = 6;
  localparam int LINK_UP_GRANT_DELAY = 2;
  localparam int ERROR_LIMIT = 20;
  localparam int DITHER_SAMPLES = 256;
  localparam int DITHER_SHIFT = 32;
  localparam int WALK_SLOTS = 8;
  localparam int WALK_QUEUE = 3;
  localparam int WALK_AUDITS = 5;
  localparam int WALK_BOTH_MIN = 8;
  localparam int WALK_RAMP_LIMIT = 4000;
  localparam int EDGE_THRESHOLD = 6;
  localparam int EDGE_CASES = 3;

  localparam int CELLS_IDLE = 0;
  localparam int CELLS_TOGGLE = 1;
  localparam int CELLS_RANDOM = 2;

  typedef struct packed {
    int uplink;
    int bytes;
    int due;
  } return_t;

  class spray_bench;

    // run options
    string test_name;
    int unsigned seed;
    int quadrant;
    real period_ns;
    int cycle_limit = 12000;
    bit running = 0;
    int errors = 0;
    int cycle = 0;
    int tm_cycle = 0;

    // pins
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

    top_model model;

    // random numbers, own generator so that every simulator draws the same traffic
    logic [63:0] random_state = 64'h9e3779b97f4a7c15;

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    // The cell bus draws from a generator of its own. Its clock falls together with clk_core
    // every 303 cycles, and the order of the two processes in that step is the simulator's.
    logic [63:0] cell_random_state = 64'hd1b54a32d192ed03;

    function logic [31:0] cell_random32();
      cell_random_state = cell_random_state ^ (cell_random_state << 13);
      cell_random_state = cell_random_state ^ (cell_random_state >> 7);
      cell_random_state = cell_random_state ^ (cell_random_state << 17);
      return cell_random_state[63:32] ^ cell_random_state[31:0];
    endfunction

    function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [63:0] random64();
      return {random32(), random32()};
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // requests from the test program, applied by the drivers on the falling edge
    bit core_reset_level = 1'b0;
    bit tm_reset_hold = 1'b1;
    int tm_reset_pulse = 0;

    // ingress pipes
    ingress_desc_t script [NUM_TILES][2][$];
    bit pipe_stream [NUM_TILES];
    bit pipe_lockstep [NUM_TILES];
    bit pipe_want_ready [NUM_TILES];
    bit pipe_ready [NUM_TILES];
    int pipe_low_cycles [NUM_TILES];
    bit pipe_burst_on [NUM_TILES];
    int pipe_burst_left [NUM_TILES];
    bit pipe_up [NUM_TILES];
    bit pipe_up_1 [NUM_TILES];
    bit pipe_up_2 [NUM_TILES];
    int pipe_credits [NUM_TILES][2];
    bit pipe_pulse [NUM_TILES][2];
    int credit_due [NUM_TILES][2][$];
    int credit_due_last [NUM_TILES][2];
    int last_sent [NUM_TILES][2];
    bit credit_due_pop [NUM_TILES][2][$];
    int credit_latency_min [2] = '{1 << 30, 1 << 30};
    int credit_latency_max [2] = '{-1, -1};
    int tag_serial [NUM_TILES][2];
    bit pipe_bursty = 0;
    bit pipe_stray = 0;

    // generator settings
    int gen_group_low = 0;
    int gen_group_high = 7;
    int gen_length_low = 64;
    int gen_length_high = 9000;
    int gen_write_percent = 0;
    int gen_read_percent = 0;
    int gen_reserved_percent = 0;
    int gen_outside_percent = 0;
    int gen_config_low = 0;
    int gen_config_high = 7;
    int gen_threshold_high = 64;

    // traffic managers
    bit tm_want_ready [NUM_TILES];
    bit tm_ready [NUM_TILES];
    int tm_low_cycles [NUM_TILES];
    bit tm_up [NUM_TILES];
    bit tm_starve [NUM_TILES];
    int tm_capacity [NUM_TILES];
    int tm_owed [NUM_TILES][2];
    int tm_return_due [NUM_TILES][2][$];
    int tm_return_last [NUM_TILES][2];
    int tm_grants [NUM_TILES][2][$];
    int tm_matured [NUM_TILES][2];
    int tm_held [NUM_TILES][2];
    int tm_received [NUM_TILES][2];
    int tm_delay_min = 1;
    int tm_delay_max = 1;
    int tm_stall_percent = 0;
    int tm_stray_percent = 0;

    // uplink credit returns
    return_t returns [NUM_TILES][$];
    int return_delay_min = 4;
    int return_delay_max = 12;
    bit return_random_order = 0;
    bit return_fill = 0;
    int return_split_percent = 0;
    int return_extra_percent = 0;
    logic [31:0] return_hold_groups = '0;

    // loads
    bit load_virus = 0;
    bit load_wander = 0;
    logic [255:0] occupancy_next = '0;
    logic [255:0] credit_next = '1;
    logic [191:0] remote_next = '0;

    // cell bus
    int cell_mode = CELLS_RANDOM;
    int cell_burst = 0;
    bit cell_rst_low [8];
    bit cell_valid_history [4];
    logic [1023:0] cell_data_history [4];
    bit cell_known = 0;
    bit cell_checked_1 = 0;
    logic [1023:0] cell_out_1;
    int cells_in = 0;
    int cells_out = 0;

    // measurements
    int window_start = 1 << 30;
    int window_end = 1 << 30;
    int received [NUM_TILES];
    int total_received [NUM_TILES];
    int restarts_seen [NUM_TILES];
    int latency_change = -1;
    int latency_target = -1;
    int latency_seen [NUM_TILES];
    int latency_result [$];
    int dither_start = 1 << 30;
    int dither_seen [NUM_TILES][2][DITHER_SAMPLES];
    int sweep_change [$];
    int sweep_target [$];
    int sweep_checked = 0;
    int tie_group_count = 0;
    logic [63:0] tie_mask [4];
    int tie_wins [4][NUM_UPLINKS];

    // count walk: one uplink per slot and group, counts walked through their whole range
    bit walk_on = 0;
    int walk_uplink [WALK_SLOTS];
    int walk_planned [NUM_TILES][WALK_SLOTS];
    int walk_recent [NUM_TILES][WALK_SLOTS][8];
    int walk_chosen [NUM_TILES][2];
    int walk_credit_cycle [NUM_TILES][8];
    int walk_credit_uplink [NUM_TILES][8][2];
    int walk_count_1 [NUM_TILES][NUM_UPLINKS];
    logic [31:0] walk_carry_up [NUM_TILES][NUM_UPLINKS];
    logic [31:0] walk_carry_down [NUM_TILES][NUM_UPLINKS];
    bit walk_held [NUM_TILES][NUM_UPLINKS];
    bit walk_emptied [NUM_TILES][NUM_UPLINKS];
    int walk_hits [NUM_TILES][NUM_UPLINKS][4];
    int walk_merged_both [NUM_TILES][NUM_UPLINKS];
    int walk_audits [NUM_TILES][NUM_UPLINKS];

    // threshold edges: readings of the view compare that follows a spray
    bit edge_on = 0;
    int edge_readings [NUM_TILES][4];

    // descriptors
    function ingress_desc_t make_data(int tile, int lane, int group, int length);
      ingress_desc_t desc;
      desc = '0;
      desc[KIND_LSB +: 2] = KIND_DATA;
      desc[GROUP_LSB +: GROUP_WIDTH] = GROUP_WIDTH'(group);
      desc[LENGTH_LSB +: LENGTH_WIDTH] = LENGTH_WIDTH'(length);
      desc[63:21] = random64()[42:0];
      desc[95:64] = {3'(tile), 1'(lane), 28'(tag_serial[tile][lane])};
      tag_serial[tile][lane]++;
      return desc;
    endfunction

    function ingress_desc_t make_config(int tile, int lane, logic [1:0] kind, int group,
                                                  logic [63:0] mask, logic [9:0] threshold);
      ingress_desc_t desc;
      desc = '0;
      desc[KIND_LSB +: 2] = kind;
      desc[GROUP_LSB +: GROUP_WIDTH] = GROUP_WIDTH'(group);
      desc[LENGTH_LSB +: LENGTH_WIDTH] = LENGTH_WIDTH'(tag_serial[tile][lane]);
      desc[MASK_LSB +: 64] = mask;
      desc[THRESHOLD_LSB +: THRESHOLD_WIDTH] = threshold;
      desc[95] = random32()[0];
      tag_serial[tile][lane]++;
      return desc;
    endfunction

    function ingress_desc_t make_write(int tile, int lane, int group, logic [63:0] mask,
                                                 logic [9:0] threshold);
      return make_config(tile, lane, KIND_WRITE, group, mask, threshold);
    endfunction

    function ingress_desc_t make_read(int tile, int lane, int group);
      return make_config(tile, lane, KIND_READ, group, random64(), random32()[9:0]);
    endfunction

    function ingress_desc_t make_reserved(int tile, int lane, int group);
      ingress_desc_t desc;
      desc = make_data(tile, lane, group, random_range(0, 16383));
      desc[KIND_LSB +: 2] = KIND_RESERVED;
      return desc;
    endfunction

    function logic [63:0] random_mask();
      case (random_range(0, 3))
        0: return random64();
        1: return random64() & random64() & random64();
        2: return 64'(1) << random_range(0, 63);
        default: return random64() | random64();
      endcase
    endfunction

    function ingress_desc_t generate_desc(int tile, int lane);
      int roll;
      roll = random_range(0, 99);
      if (roll < gen_write_percent)
        return make_write(tile, lane, random_range(gen_config_low, gen_config_high), random_mask(),
                          10'(random_range(0, gen_threshold_high)));
      roll -= gen_write_percent;
      if (roll < gen_read_percent)
        return make_read(tile, lane, random_range(gen_config_low, gen_config_high));
      roll -= gen_read_percent;
      if (roll < gen_reserved_percent)
        return make_reserved(tile, lane, random_range(gen_group_low, gen_group_high));
      roll -= gen_reserved_percent;
      if (roll < gen_outside_percent)
        return make_data(tile, lane, random_range(NUM_GROUPS, 31), random_range(0, 16383));
      return make_data(tile, lane, random_range(gen_group_low, gen_group_high),
                       random_range(gen_length_low, gen_length_high));
    endfunction

    // loads
    function void set_uplink_load(int uplink, int load);
      int port;
      int slot;
      if (is_local(2'(quadrant), uplink)) begin
        port = uplink % NUM_LOCAL_PORTS;
        occupancy_next[16*port +: 16] = load == 0 ? 16'h0000 : 16'(1) << (load - 1);
        credit_next[16*port +: 16] = 16'hffff;
      end else begin
        slot = remote_slot(2'(quadrant), uplink);
        remote_next[4*slot +: 4] = 4'(load);
      end
    endfunction

    function void set_random_loads();
      for (int port = 0; port < NUM_LOCAL_PORTS; port++) begin
        occupancy_next[16*port +: 16] = random32()[15:0] >> random_range(0, 16);
        credit_next[16*port +: 16] = random32()[15:0] >> random_range(0, 16);
      end
      remote_next = {random64(), random64(), random64()};
    endfunction

    function void drive_loads();
      bit low;
      if (load_wander && chance(20)) begin
        if (chance(50)) begin
          occupancy_next[16*random_range(0, 15) +: 16] = random32()[15:0] >> random_range(0, 16);
          credit_next[16*random_range(0, 15) +: 16] = random32()[15:0] >> random_range(0, 16);
        end else begin
          remote_next[4*random_range(0, 47) +: 4] = random32()[3:0];
        end
      end
      if (load_virus) begin
        // alternate halves of the uplinks between load 1 and load 14 or 15 every cycle
        for (int port = 0; port < NUM_LOCAL_PORTS; port++) begin
          low = ((port + cycle) % 2) == 0;
          egs_occupancy[16*port +: 16] = low ? 16'h0001 : 16'h7ffe;
          egs_credit[16*port +: 16] = low ? 16'hfffe : 16'h0001;
        end
        for (int slot = 0; slot < NUM_REMOTE_LOADS; slot++)
          rl_load[4*slot +: 4] = ((slot + cycle) % 2) == 0 ? 4'h1 : 4'he;
      end else begin
        egs_occupancy = occupancy_next;
        egs_credit = credit_next;
        rl_load = remote_next;
      end
    endfunction

    // ingress pipe of one tile
    function void pipe_step(int tile);
      bit up;
      bit send [2];
      ingress_desc_t desc [2];
      int free;
      int credit_latency;
      bit from_pop;
      tile_model view;

      view = model.tiles[tile];
      if (pipe_ready[tile] && !pipe_want_ready[tile]) begin
        pipe_ready[tile] = 0;
        pipe_low_cycles[tile] = 0;
      end
      if (!pipe_ready[tile]) begin
        pipe_low_cycles[tile]++;
        if (pipe_want_ready[tile] && pipe_low_cycles[tile] > READY_HOLD_CYCLES) pipe_ready[tile] = 1;
      end
      ing_tx_ready[tile] = pipe_ready[tile];
      up = ing_rx_ready[tile] === 1'b1 && pipe_ready[tile];

      if (pipe_bursty) begin
        if (pipe_burst_left[tile] == 0) begin
          pipe_burst_on[tile] = !pipe_burst_on[tile];
          pipe_burst_left[tile] = pipe_burst_on[tile] ? random_range(1, 24) : random_range(1, 12);
        end else begin
          pipe_burst_left[tile]--;
        end
      end else begin
        pipe_burst_on[tile] = 1;
      end

      for (int k = 0; k < 2; k++) begin
        if (!up) pipe_credits[tile][k] = 0;
        else pipe_credits[tile][k] += int'(pipe_pulse[tile][k]);
        if (view.known && pipe_credits[tile][k] + view.occupancy(k) > FIFO_DEPTH)
          fail($sformatf("tile %0d lane %0d: ingress credits granted beyond free entries (%0d credits, %0d entries)",
                         tile, k, pipe_credits[tile][k], view.occupancy(k)));
        send[k] = 0;
        desc[k] = {random32(), random64()};
      end

      if (up) begin
        if (pipe_lockstep[tile]) begin
          if (script[tile][0].size() > 0 && script[tile][1].size() > 0 &&
              pipe_credits[tile][0] > 0 && pipe_credits[tile][1] > 0) begin
            for (int k = 0; k < 2; k++) begin
              send[k] = 1;
              desc[k] = script[tile][k].pop_front();
            end
          end
        end else begin
          for (int k = 0; k < 2; k++) begin
            if (pipe_credits[tile][k] == 0) continue;
            if (script[tile][k].size() > 0) begin
              send[k] = 1;
              desc[k] = script[tile][k].pop_front();
            end else if (pipe_stream[tile] && pipe_burst_on[tile]) begin
              send[k] = 1;
              desc[k] = generate_desc(tile, k);
            end
          end
        end
      end else if (pipe_stray) begin
        // the tile must ignore valid while the link is down
        for (int k = 0; k < 2; k++) send[k] = chance(30);
      end

      for (int k = 0; k < 2; k++) begin
        if (send[k] && up) begin
          pipe_credits[tile][k]--;
          last_sent[tile][k] = cycle;
        end
      end
      ing_valid[tile] = {send[1], send[0]};
      ing_desc[tile] = {desc[1], desc[0]};

      for (int k = 0; k < 2; k++) begin
        pipe_pulse[tile][k] = up && ing_credit[tile][k] === 1'b1;
        if (!up) begin
          credit_due[tile][k].delete();
          credit_due_pop[tile][k].delete();
        end else begin
          if (!pipe_up[tile] && view.known) begin
            free = FIFO_DEPTH - view.occupancy(k);
            // the tile sees a partner's ready one cycle late and drives credits from a register
            for (int i = 0; i < free; i++) begin
              credit_due[tile][k].push_back(cycle + LINK_UP_GRANT_DELAY + i);
              credit_due_pop[tile][k].push_back(0);
            end
            credit_due_last[tile][k] = cycle + LINK_UP_GRANT_DELAY + free - 1;
          end
          if (ing_credit[tile][k] === 1'b1 && credit_due[tile][k].size() > 0) begin
            credit_latency = cycle - credit_due[tile][k].pop_front();
            from_pop = credit_due_pop[tile][k].pop_front();
            if (credit_latency < credit_latency_min[from_pop]) credit_latency_min[from_pop] = credit_latency;
            if (credit_latency > credit_latency_max[from_pop]) credit_latency_max[from_pop] = credit_latency;
          end
          if (credit_due[tile][k].size() > 0 && credit_due[tile][k][0] < cycle) begin
            fail($sformatf("tile %0d lane %0d: ingress credit due in cycle %0d not granted", tile, k,
                           credit_due[tile][k][0]));
            void'(credit_due[tile][k].pop_front());
            void'(credit_due_pop[tile][k].pop_front());
          end
        end
      end
      pipe_up_2[tile] = pipe_up_1[tile];
      pipe_up_1[tile] = pipe_up[tile];
      pipe_up[tile] = up;
    endfunction

    // traffic manager of one tile
    function void tm_step(int tile);
      bit up;
      bit pulse [2];
      int due;
      stamped_desc_t seen;

      if (tm_ready[tile] && !tm_want_ready[tile]) begin
        tm_ready[tile] = 0;
        tm_low_cycles[tile] = 0;
      end
      if (!tm_ready[tile]) begin
        tm_low_cycles[tile]++;
        // stay down until every credit return for earlier sprays is out
        if (tm_want_ready[tile] && tm_low_cycles[tile] > READY_HOLD_CYCLES && returns[tile].size() == 0)
          tm_ready[tile] = 1;
      end
      tmd_rx_ready[tile] = tm_ready[tile];
      up = tmd_tx_ready[tile] === 1'b1 && tm_ready[tile];
      walk_chosen[tile] = '{-1, -1};

      for (int k = 0; k < 2; k++) begin
        pulse[k] = 0;
        if (!up) begin
          tm_owed[tile][k] = 0;
          tm_return_due[tile][k].delete();
          tm_grants[tile][k].delete();
          tm_matured[tile][k] = 0;
          tm_held[tile][k] = 0;
          tm_received[tile][k] = 0;
          tm_return_last[tile][k] = 0;
          // grants while the link is down break the link rules on purpose, so that the tile is seen to
          // ignore them; no check in the bench judges the TM's own grants
          pulse[k] = tm_stray_percent > 0 && chance(tm_stray_percent);
          continue;
        end
        if (!tm_up[tile]) tm_owed[tile][k] = tm_capacity[tile];
        while (tm_grants[tile][k].size() > 0 && tm_grants[tile][k][0] <= cycle - TM_CREDIT_AGE) begin
          void'(tm_grants[tile][k].pop_front());
          tm_matured[tile][k]++;
          // the tile holds at most TM_CREDIT_MAX and drops the rest
          if (tm_held[tile][k] < TM_CREDIT_MAX) tm_held[tile][k]++;
        end
        if (tmd_valid[tile][k] === 1'b1 && model.tiles[tile].known) begin
          seen = tmd_desc[tile][128*k +: 128];
          if (tm_held[tile][k] == 0)
            fail($sformatf("tile %0d lane %0d: descriptor sent without a TM credit (%0d received, %0d credits old enough, none held)",
                           tile, k, tm_received[tile][k], tm_matured[tile][k]));
          else
            tm_held[tile][k]--;
          tm_received[tile][k]++;
          due = cycle + random_range(tm_delay_min, tm_delay_max);
          if (tm_stall_percent > 0 && chance(tm_stall_percent)) due += random_range(10, 40);
          if (due < tm_return_last[tile][k]) due = tm_return_last[tile][k];
          tm_return_last[tile][k] = due;
          tm_return_due[tile][k].push_back(due);
          take(tile, k, seen);
        end
        while (tm_return_due[tile][k].size() > 0 && tm_return_due[tile][k][0] <= cycle) begin
          void'(tm_return_due[tile][k].pop_front());
          tm_owed[tile][k]++;
        end
        if (!tm_starve[tile] && tm_owed[tile][k] > 0) begin
          pulse[k] = 1;
          tm_owed[tile][k]--;
          tm_grants[tile][k].push_back(cycle);
        end
      end
      tmd_credit[tile] = {pulse[1], pulse[0]};
      tm_up[tile] = up;
      if (walk_on) walk_note(tile, cycle - 2);
    endfunction

    // a stamped descriptor taken by the traffic manager
    function void take(int tile, int lane, stamped_desc_t seen);
      int group;
      int uplink;
      int s_cycle;
      return_t entry;

      total_received[tile]++;
      if (cycle >= window_start && cycle < window_end) received[tile]++;
      group = desc_group(seen[IN_WIDTH-1:0]);
      uplink = int'(seen[UPLINK_LSB +: UPLINK_WIDTH]);
      s_cycle = cycle - 2;
      if (seen[FLAG_RESTART]) restarts_seen[tile]++;
      if (seen[FLAG_UNROUTABLE] || seen[FLAG_CONFIG]) return;
      walk_chosen[tile][lane] = uplink;

      if (!return_hold_groups[group]) begin
        entry.uplink = uplink;
        entry.bytes = desc_length(seen[IN_WIDTH-1:0]);
        entry.due = cycle + random_range(return_delay_min, return_delay_max);
        returns[tile].push_back(entry);
      end

      // load latency
      if (latency_change >= 0 && latency_seen[tile] < 0 && s_cycle >= latency_change && uplink == latency_target)
        latency_seen[tile] = s_cycle - latency_change;

      // dither sequence
      if (s_cycle >= dither_start && s_cycle < dither_start + DITHER_SAMPLES && group == 0)
        dither_seen[tile][lane][s_cycle - dither_start] = uplink;

      // remote load order
      if (sweep_change.size() > 0 && group == 0) begin
        for (int i = sweep_change.size() - 1; i >= 0; i--) begin
          if (sweep_change[i] + 4 <= s_cycle) begin
            sweep_checked++;
            if (uplink != sweep_target[i])
              fail($sformatf("tile %0d lane %0d: S cycle %0d chose uplink %0d, least-loaded uplink is %0d",
                             tile, lane, s_cycle, uplink, sweep_target[i]));
            break;
          end
        end
      end

      // tie spreading
      for (int i = 0; i < tie_group_count; i++)
        if (group == i) tie_wins[i][uplink]++;
    endfunction

    // uplink credit returns of one tile, ucr lanes 2t and 2t+1
    function void return_step(int tile);
      bit flush;
      int found;
      int candidates;
      int part;
      return_t entry;
      bit valid [2];
      int uplink [2];
      int bytes [2];

      if (model.tiles[tile].in_reset) returns[tile].delete();
      flush = !tm_up[tile];
      for (int j = 0; j < 2; j++) begin
        valid[j] = 0;
        uplink[j] = random_range(0, 63);
        bytes[j] = random_range(0, 16383);
      end
      for (int j = 0; j < 2; j++) begin
        if (valid[j]) continue;
        found = -1;
        candidates = 0;
        foreach (returns[tile][i]) begin
          if (returns[tile][i].due > cycle && !flush) continue;
          candidates++;
          if (found < 0 || (return_random_order && random_range(1, candidates) == 1)) found = i;
          if (candidates >= 8) break;
        end
        if (found >= 0) begin
          entry = returns[tile][found];
          returns[tile].delete(found);
          if (return_extra_percent > 0 && chance(return_extra_percent)) begin
            entry.bytes += random_range(1, 3000);
            if (entry.bytes > 16383) entry.bytes = 16383;
          end
          if (j == 0 && entry.bytes >= 2 && return_split_percent > 0 && chance(return_split_percent)) begin
            part = random_range(1, entry.bytes - 1);
            valid[1] = 1;
            uplink[1] = entry.uplink;
            bytes[1] = entry.bytes - part;
            entry.bytes = part;
          end
          valid[j] = 1;
          uplink[j] = entry.uplink;
          bytes[j] = entry.bytes;
        end else if (return_fill) begin
          valid[j] = 1;
          bytes[j] = 0;
        end
      end
      for (int j = 0; j < 2; j++) begin
        ucr_valid[2*tile + j] = valid[j];
        ucr_uplink[6*(2*tile + j) +: 6] = 6'(uplink[j]);
        ucr_bytes[14*(2*tile + j) +: 14] = 14'(bytes[j]);
      end

      // a return on ucr in cycle c reaches the counts in c + 3
      walk_credit_cycle[tile][(cycle + 3) % 8] = cycle + 3;
      for (int j = 0; j < 2; j++) walk_credit_uplink[tile][(cycle + 3) % 8][j] = valid[j] ? uplink[j] : -1;
    endfunction

    // checks on the tile's own outputs after the model has seen the cycle
    function void after_model(int tile);
      tile_model view;
      int due;

      view = model.tiles[tile];
      while (view.errors.size() > 0) fail(view.errors.pop_front());
      if (!view.known) return;

      if (ing_rx_ready[tile] !== view.ready())
        fail($sformatf("tile %0d: ing_rx_ready %b, expected %b (%0d cycles after reset)", tile, ing_rx_ready[tile],
                       view.ready(), view.since_reset));
      if (tmd_tx_ready[tile] !== view.ready())
        fail($sformatf("tile %0d: tmd_tx_ready %b, expected %b (%0d cycles after reset)", tile, tmd_tx_ready[tile],
                       view.ready(), view.since_reset));
      for (int k = 0; k < 2; k++) begin
        if (view.in_reset && ing_credit[tile][k] !== 1'b0)
          fail($sformatf("tile %0d lane %0d: ingress credit granted in reset", tile, k));
        if (!view.in_reset && ing_credit[tile][k] === 1'b1 && !pipe_up[tile] && !pipe_up_1[tile] && !pipe_up_2[tile])
          fail($sformatf("tile %0d lane %0d: ingress credit granted with the link down", tile, k));
        if (pipe_up[tile] && view.lane[k].last_pop == cycle) begin
          due = cycle + 1 > credit_due_last[tile][k] + 1 ? cycle + 1 : credit_due_last[tile][k] + 1;
          credit_due[tile][k].push_back(due);
          credit_due_pop[tile][k].push_back(1);
          credit_due_last[tile][k] = due;
        end
      end
    endfunction

    // waits and setup
    task wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    function bit links_up();
      for (int tile = 0; tile < NUM_TILES; tile++)
        if (!pipe_up[tile] || !tm_up[tile]) return 0;
      return 1;
    endfunction

    task wait_links(int limit);
      int start;
      start = cycle;
      while (!links_up()) begin
        @(core_tick);
        if (cycle - start > limit) begin
          fail("links did not come up");
          return;
        end
      end
    endtask

    function bit drained();
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (!model.tiles[tile].idle()) return 0;
        for (int k = 0; k < 2; k++) if (script[tile][k].size() > 0) return 0;
      end
      return 1;
    endfunction

    task wait_drained(int limit);
      int start;
      start = cycle;
      while (!drained()) begin
        @(core_tick);
        if (cycle - start > limit) begin
          fail("descriptors did not drain");
          return;
        end
      end
      wait_cycles(2);
    endtask

    task streams(bit on);
      for (int tile = 0; tile < NUM_TILES; tile++) pipe_stream[tile] = on;
    endtask

    task start_up();
      core_reset_level = 0;
      tm_reset_hold = 1;
      wait_cycles(8);
      core_reset_level = 1;
      wait_cycles(2);
      tm_reset_hold = 0;
      wait_links(64);
    endtask

    function void configure(int tile, int group, logic [63:0] mask, int threshold);
      script[tile][group % 2].push_back(make_write(tile, group % 2, group, mask, 10'(threshold)));
    endfunction

    function logic [63:0] local_mask();
      return 64'hffff << (16 * quadrant);
    endfunction

    function void configure_standard(int tile);
      configure(tile, 0, '1, 64);
      configure(tile, 1, local_mask(), 16);
      configure(tile, 2, 64'h00ff00ff00ff00ff, 8);
      configure(tile, 3, (64'(1) << 3) | (64'(1) << 40), 2);
      configure(tile, 4, random64() & random64(), 4);
      configure(tile, 5, random64() & random64() & random64(), 32);
      configure(tile, 6, 64'haaaaaaaaaaaaaaaa, 1023);
      configure(tile, 7, 64'(1) << (3 * tile + 1), 3);
    endfunction

    function void require(tile_model view, cover_t bin);
      if (view.covered[bin] == 0) fail($sformatf("tile %0d: case not reached: %s", view.tile, cover_name(bin)));
    endfunction

    // tests

    task test_virus();
      logic [63:0] mask;
      real lowest;
      real rate;

      start_up();
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        for (int group = 0; group < NUM_GROUPS; group++) begin
          case (group)
            0: mask = '1;
            1: mask = 64'h5555555555555555;
            2: mask = 64'haaaaaaaaaaaaaaaa;
            3: mask = 64'h00000000ffffffff;
            4: mask = 64'hffffffff00000000;
            5: mask = 64'h0f0f0f0f0f0f0f0f;
            6: mask = 64'hf0f0f0f0f0f0f0f0;
            7: mask = local_mask();
            default: mask = random64() | random64();
          endcase
          configure(tile, group, mask, group < NUM_GROUPS - 2 ? random_range(2, 24) : random_range(24, 1023));
        end
      end
      wait_drained(400);

      gen_group_low = 0;
      gen_group_high = NUM_GROUPS - 1;
      gen_length_low = 0;
      gen_length_high = 16383;
      return_delay_min = 8;
      return_delay_max = 8;
      return_fill = 1;
      tm_delay_min = 1;
      tm_delay_max = 1;
      load_virus = 1;
      cell_mode = CELLS_TOGGLE;
      streams(1);
      window_start = cycle + 96;
      wait_cycles(96);
      $display("FIGURE virus_start_ns %0d", int'($realtime));
      wait_cycles(2400);
      window_end = cycle;
      $display("FIGURE virus_end_ns %0d", int'($realtime));
      streams(0);
      wait_drained(200);
      load_virus = 0;
      return_fill = 0;
      cell_mode = CELLS_IDLE;

      lowest = 2.0;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        rate = real'(received[tile]) / real'(window_end - window_start);
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE desc_per_cycle %0.3f", lowest);
      if (lowest < 2.0) fail($sformatf("lowest tile rate %0.3f descriptors a cycle, full rate is 2.0", lowest));
      for (int tile = 0; tile < NUM_TILES; tile++) require(model.tiles[tile], COVER_PARTLY_ELIGIBLE);
    endtask

    task core_reset_round(int length);
      tile_model view;
      // full ingress FIFOs on tiles 0 to 3, TM credits parked in tiles 4 to 7
      for (int tile = 0; tile < 4; tile++) tm_starve[tile] = 1;
      for (int tile = 4; tile < NUM_TILES; tile++) pipe_stream[tile] = 0;
      wait_cycles(40);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        view = model.tiles[tile];
        for (int k = 0; k < 2; k++) begin
          if (tile < 4 && view.occupancy(k) != FIFO_DEPTH)
            fail($sformatf("setup: tile %0d lane %0d FIFO holds %0d before the reset", tile, k, view.occupancy(k)));
          if (tile >= 4 && view.lane[k].tm_credits == 0)
            fail($sformatf("setup: tile %0d lane %0d holds no TM credit before the reset", tile, k));
        end
      end
      pipe_stray = 1;
      core_reset_level = 0;
      wait_cycles(length);
      core_reset_level = 1;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        tm_starve[tile] = 0;
        script[tile][0].push_back(make_write(tile, 0, 0, '1, 64));
        script[tile][1].push_back(make_read(tile, 1, 0));
        for (int group = 1; group < NUM_GROUPS; group++) configure(tile, group, random_mask(), random_range(1, 64));
      end
      wait_cycles(8);
      streams(1);
      wait_links(80);
      pipe_stray = 0;
    endtask

    task test_core_reset();
      start_up();
      for (int tile = 0; tile < NUM_TILES; tile++) configure_standard(tile);
      set_random_loads();
      wait_drained(400);
      gen_write_percent = 3;
      gen_read_percent = 3;
      gen_reserved_percent = 2;
      gen_outside_percent = 2;
      return_random_order = 1;
      return_delay_min = 4;
      return_delay_max = 30;
      tm_delay_min = 1;
      tm_delay_max = 4;
      cell_mode = CELLS_RANDOM;
      load_wander = 1;
      tm_capacity[6] = TM_CAPACITY_MAX;
      tm_capacity[7] = TM_CAPACITY_MAX;
      // credits in every cycle that the TM link is down, also while the tile holds its ready low after
      // a reset with the TM's ready high
      tm_stray_percent = 100;
      streams(1);
      wait_cycles(150);
      core_reset_round(6);
      wait_cycles(150);
      core_reset_round(1);
      wait_cycles(150);

      // a second reset while the links are still in their restart hold
      core_reset_level = 0;
      wait_cycles(2);
      core_reset_level = 1;
      wait_cycles(10);
      core_reset_level = 0;
      wait_cycles(1);
      core_reset_level = 1;
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int group = 0; group < NUM_GROUPS; group++) configure(tile, group, random_mask(), random_range(1, 64));
      wait_links(80);
      wait_cycles(200);

      // a reset with the ingress links down and a TM link down
      for (int tile = 0; tile < 4; tile++) pipe_want_ready[tile] = 0;
      pipe_stream[7] = 0;
      drop_tm_link(7, 60);
      pipe_stream[7] = 1;
      wait_cycles(5);
      core_reset_level = 0;
      wait_cycles(3);
      core_reset_level = 1;
      wait_cycles(10);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        pipe_want_ready[tile] = 1;
        tm_want_ready[tile] = 1;
        for (int group = 0; group < NUM_GROUPS; group++) configure(tile, group, random_mask(), random_range(1, 64));
      end
      wait_links(80);
      wait_cycles(200);
      streams(0);
      wait_drained(400);
      if (cells_out == 0) fail("no cell passed the cell bus");
    endtask

    task test_tm_reset();
      start_up();
      for (int tile = 0; tile < NUM_TILES; tile++) configure_standard(tile);
      set_random_loads();
      wait_drained(400);
      gen_write_percent = 2;
      gen_read_percent = 2;
      return_random_order = 1;
      cell_mode = CELLS_RANDOM;
      streams(1);
      wait_cycles(60);

      // cells in every cycle through the reset
      cell_mode = CELLS_TOGGLE;
      wait_cycles(20);
      tm_reset_pulse = 3;
      wait_cycles(30);
      tm_reset_pulse = 1;
      wait_cycles(30);
      cell_mode = CELLS_RANDOM;
      tm_reset_pulse = 2;
      wait_cycles(30);

      // one cell and gaps on an idle bus, then a reset with nothing moving
      cell_mode = CELLS_IDLE;
      wait_cycles(10);
      cell_burst = 1;
      wait_cycles(10);
      tm_reset_pulse = 2;
      wait_cycles(12);
      cell_burst = 3;
      wait_cycles(10);
      tm_reset_hold = 1;
      wait_cycles(6);
      tm_reset_hold = 0;
      wait_cycles(10);
      cell_burst = 1;
      wait_cycles(4);
      cell_mode = CELLS_RANDOM;
      for (int round = 0; round < 12; round++) begin
        wait_cycles(random_range(20, 60));
        tm_reset_pulse = random_range(1, 4);
      end
      wait_cycles(60);
      streams(0);
      wait_drained(400);
    endtask

    task push_pair(int tile, ingress_desc_t lane0, ingress_desc_t lane1);
      script[tile][0].push_back(lane0);
      script[tile][1].push_back(lane1);
    endtask

    task test_lanes();
      int single;
      int low;
      int high;
      start_up();
      single = 16 * quadrant + 5;
      low = 16 * quadrant + 9;
      high = remote_uplink(2'(quadrant), 30);
      set_uplink_load(low, 1);
      set_uplink_load(high, 7);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        configure(tile, 0, 64'(1) << single, 1023);
        configure(tile, 1, (64'(1) << low) | (64'(1) << high), 2);
        configure(tile, 2, random64(), 3);
        configure(tile, 3, random64(), 5);
      end
      wait_drained(400);
      return_delay_min = 30;
      return_delay_max = 60;

      for (int tile = 0; tile < NUM_TILES; tile++) begin
        pipe_lockstep[tile] = 1;
        // one uplink for both lanes
        for (int i = 0; i < 3; i++)
          push_pair(tile, make_data(tile, 0, 0, random_range(1, 400)), make_data(tile, 1, 0, random_range(1, 400)));
        // counts take both lengths
        for (int i = 0; i < 4; i++) push_pair(tile, make_data(tile, 0, 1, 600), make_data(tile, 1, 1, 600));
        // configuration in both lanes on one group
        push_pair(tile, make_write(tile, 0, 2, random64(), 10'd3), make_read(tile, 1, 2));
        push_pair(tile, make_write(tile, 0, 2, random64(), 10'd4), make_data(tile, 1, 2, 100));
        push_pair(tile, make_read(tile, 0, 2), make_write(tile, 1, 2, random64(), 10'd5));
        push_pair(tile, make_data(tile, 0, 2, 100), make_write(tile, 1, 2, random64(), 10'd6));
        push_pair(tile, make_write(tile, 0, 2, random64(), 10'd7), make_write(tile, 1, 2, random64(), 10'd8));
        push_pair(tile, make_read(tile, 0, 2), make_read(tile, 1, 2));
        push_pair(tile, make_write(tile, 0, 3, 64'h0, 10'd1), make_write(tile, 1, 3, random64(), 10'd2));
        push_pair(tile, make_data(tile, 0, 3, 100), make_data(tile, 1, 3, 200));
        push_pair(tile, make_read(tile, 0, 3), make_data(tile, 1, 3, 300));
      end
      wait_drained(400);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        pipe_lockstep[tile] = 0;
        require(model.tiles[tile], COVER_L0_WRITE_L1_READ);
        require(model.tiles[tile], COVER_L0_WRITE_L1_DATA);
        require(model.tiles[tile], COVER_L1_WRITE_L0_READ);
        require(model.tiles[tile], COVER_L1_WRITE_L0_DATA);
        require(model.tiles[tile], COVER_BOTH_WRITE);
        require(model.tiles[tile], COVER_WRITE_THEN_BOTH);
        require(model.tiles[tile], COVER_SAME_UPLINK);
        require(model.tiles[tile], COVER_SAME_UPLINK_RESTART);
      end

      // random conflicts on a few groups
      gen_group_low = 0;
      gen_group_high = 3;
      gen_config_low = 2;
      gen_config_high = 3;
      gen_write_percent = 15;
      gen_read_percent = 15;
      gen_threshold_high = 8;
      gen_length_low = 64;
      gen_length_high = 3000;
      return_delay_min = 4;
      return_delay_max = 20;
      return_random_order = 1;
      streams(1);
      wait_cycles(1500);
      streams(0);
      wait_drained(400);

      // psn wrap on the single uplink of group 0
      gen_group_low = 0;
      gen_group_high = 0;
      gen_write_percent = 0;
      gen_read_percent = 0;
      gen_length_low = 0;
      gen_length_high = 200;
      streams(1);
      wait_cycles(2100);
      streams(0);
      wait_drained(400);
      for (int tile = 0; tile < NUM_TILES; tile++) require(model.tiles[tile], COVER_PSN_WRAP);
    endtask

    task push_return(int tile, int uplink, int bytes);
      return_t entry;
      entry.uplink = uplink;
      entry.bytes = bytes;
      entry.due = cycle + 1;
      returns[tile].push_back(entry);
    endtask

    task push_return_at(int tile, int uplink, int bytes, int due);
      return_t entry;
      entry.uplink = uplink;
      entry.bytes = bytes;
      entry.due = due;
      returns[tile].push_back(entry);
    endtask

    task wait_returns(int limit);
      int start;
      start = cycle;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        while (returns[tile].size() > 0) begin
          @(core_tick);
          if (cycle - start > limit) begin
            fail("credit returns did not drain");
            return;
          end
        end
      end
    endtask

    task probe(int group);
      for (int tile = 0; tile < NUM_TILES; tile++) script[tile][0].push_back(make_data(tile, 0, group, 0));
      wait_drained(100);
    endtask

    task test_credits();
      int saturate;
      int floor_uplink;
      int saturate_group;
      int floor_group;
      cycle_limit = 28000;
      start_up();
      saturate_group = NUM_GROUPS - 2;
      floor_group = NUM_GROUPS - 1;
      saturate = remote_uplink(2'(quadrant), 45);
      floor_uplink = remote_uplink(2'(quadrant), 46);
      set_random_loads();
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        for (int group = 0; group < saturate_group; group++)
          configure(tile, group, random64() & random64() & ~((64'(1) << saturate) | (64'(1) << floor_uplink)),
                    random_range(1, 4));
        configure(tile, saturate_group, 64'(1) << saturate, 1023);
        configure(tile, floor_group, 64'(1) << floor_uplink, 1);
      end
      wait_drained(400);
      return_hold_groups = (32'(1) << saturate_group) | (32'(1) << floor_group);
      gen_group_low = 0;
      gen_group_high = saturate_group - 1;
      return_random_order = 1;
      return_delay_min = 2;
      return_delay_max = 60;
      return_split_percent = 25;
      return_extra_percent = 4;
      gen_length_low = 200;
      gen_length_high = 6000;
      streams(1);
      wait_cycles(1500);
      streams(0);
      wait_drained(400);
      // two return lanes a tile drain about 1,900 returns after the stream
      wait_returns(3000);
      return_random_order = 0;
      return_split_percent = 0;
      return_extra_percent = 0;

      // count held at the maximum, then walked down across the threshold edge
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int i = 0; i < 40; i++)
          push_pair(tile, make_data(tile, 0, saturate_group, 16383), make_data(tile, 1, saturate_group, 16383));
      wait_drained(400);
      probe(saturate_group);
      for (int tile = 0; tile < NUM_TILES; tile++) push_return(tile, saturate, 1023);
      wait_cycles(6);
      probe(saturate_group);
      for (int tile = 0; tile < NUM_TILES; tile++) push_return(tile, saturate, 1);
      wait_cycles(6);
      probe(saturate_group);
      // spray and credit on one uplink in one cycle at the maximum
      for (int tile = 0; tile < NUM_TILES; tile++) push_return(tile, saturate, 1);
      wait_cycles(6);
      probe(saturate_group);
      for (int tile = 0; tile < NUM_TILES; tile++) script[tile][0].push_back(make_data(tile, 0, saturate_group, 16383));
      @(core_tick);
      while (last_sent[0][0] < cycle) @(core_tick);
      for (int tile = 0; tile < NUM_TILES; tile++) push_return(tile, saturate, 16383);
      wait_drained(100);
      probe(saturate_group);

      // full-length sprays and one-byte credits in the same cycles at the maximum, with the
      // credits on return lane 0 and then on lane 1 (a zero-byte return to another uplink goes
      // first), and the sprays on lane 0, on lane 1 and on both lanes. Each of the three spray
      // candidates of both credited paths must then hold the sum at the maximum.
      for (int sprays = 0; sprays < 3; sprays++) begin
        for (int lane = 0; lane < 2; lane++) begin
          for (int tile = 0; tile < NUM_TILES; tile++) begin
            for (int i = 0; i < 16; i++) begin
              if (sprays != 1) script[tile][0].push_back(make_data(tile, 0, saturate_group, 16383));
              if (sprays != 0) script[tile][1].push_back(make_data(tile, 1, saturate_group, 16383));
            end
          end
          for (int i = 0; i < 28; i++) begin
            for (int tile = 0; tile < NUM_TILES; tile++) begin
              if (lane == 1) push_return_at(tile, floor_uplink, 0, cycle + 1);
              push_return_at(tile, saturate, 1, cycle + 1);
            end
            @(core_tick);
          end
          wait_drained(100);
          wait_returns(100);
          probe(saturate_group);
        end
      end

      // count held at 0
      for (int tile = 0; tile < NUM_TILES; tile++) push_pair(tile, make_data(tile, 0, floor_group, 1500), make_data(tile, 1, floor_group, 1500));
      wait_drained(100);
      probe(floor_group);
      for (int tile = 0; tile < NUM_TILES; tile++) push_return(tile, floor_uplink, 16383);
      wait_cycles(6);
      probe(floor_group);
      for (int tile = 0; tile < NUM_TILES; tile++) script[tile][0].push_back(make_data(tile, 0, floor_group, 1023));
      wait_drained(100);
      probe(floor_group);
      for (int tile = 0; tile < NUM_TILES; tile++) script[tile][0].push_back(make_data(tile, 0, floor_group, 1));
      wait_drained(100);
      probe(floor_group);
      for (int tile = 0; tile < NUM_TILES; tile++) push_return(tile, floor_uplink, 16383);
      wait_cycles(6);
      // spray and a larger credit in one cycle from 0
      for (int tile = 0; tile < NUM_TILES; tile++) script[tile][0].push_back(make_data(tile, 0, floor_group, 1500));
      @(core_tick);
      while (last_sent[0][0] < cycle) @(core_tick);
      for (int tile = 0; tile < NUM_TILES; tile++) push_return(tile, floor_uplink, 3000);
      wait_drained(100);
      probe(floor_group);
      probe(floor_group);

      for (int tile = 0; tile < NUM_TILES; tile++) begin
        require(model.tiles[tile], COVER_COUNT_SATURATED);
        require(model.tiles[tile], COVER_COUNT_FLOORED);
        require(model.tiles[tile], COVER_CREDIT_LANES_SAME_UPLINK);
        require(model.tiles[tile], COVER_CREDIT_AND_SPRAY);
        require(model.tiles[tile], COVER_INELIGIBLE_SKIPPED);
        require(model.tiles[tile], COVER_FALLBACK);
      end

      wait_returns(200);
      count_walk();
      threshold_edges();
    endtask

    // count walk

    // credits that reached the counts in S cycle s, by the lanes that sprayed their uplink
    function void walk_note(int tile, int s);
      int slot;
      int uplink;
      int lanes;
      bit merged;
      slot = s % 8;
      if (walk_credit_cycle[tile][slot] != s) return;
      merged = walk_credit_uplink[tile][slot][0] >= 0 &&
               walk_credit_uplink[tile][slot][0] == walk_credit_uplink[tile][slot][1];
      for (int j = 0; j < 2; j++) begin
        uplink = walk_credit_uplink[tile][slot][j];
        if (uplink < 0 || (j == 1 && merged)) continue;
        lanes = int'(walk_chosen[tile][0] == uplink) + 2 * int'(walk_chosen[tile][1] == uplink);
        walk_hits[tile][uplink][lanes]++;
        if (merged && lanes == 3) walk_merged_both[tile][uplink]++;
      end
    endfunction

    // count crossings of each multiple of 2^15
    function void walk_track(int tile);
      int now;
      int previous;
      for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
        now = model.tiles[tile].count[uplink];
        previous = walk_count_1[tile][uplink];
        if ((now >> 15) > (previous >> 15)) walk_carry_up[tile][uplink][now >> 15] = 1;
        if ((now >> 15) < (previous >> 15)) walk_carry_down[tile][uplink][previous >> 15] = 1;
        if (now == COUNT_MAX) walk_held[tile][uplink] = 1;
        if (now == 0 && previous > 0) walk_emptied[tile][uplink] = 1;
        walk_count_1[tile][uplink] = now;
      end
    endfunction

    task walk_settle();
      wait_drained(200);
      wait_returns(200);
      wait_cycles(6);
    endtask

    function int walk_length(bit up);
      if (!up) return random_range(0, 2047);
      return chance(70) ? random_range(8192, 16383) : random_range(0, 8191);
    endfunction

    // A return pushed now reaches the counts in the S cycle of the descriptor behind the FIFO
    // head, so a credit aimed at that descriptor's uplink lands with its spray.
    function int walk_landing(int tile, int lane);
      lane_model path;
      ingress_desc_t desc;
      path = model.tiles[tile].lane[lane];
      if (path.fifo.size() < 2) return -1;
      desc = path.fifo[1].desc;
      if (desc_kind(desc) != KIND_DATA || desc_group(desc) >= WALK_SLOTS) return -1;
      return desc_group(desc);
    endfunction

    // A credit is left out where it could take the count below 0 before the sprays ahead of it
    // land. The model's count already holds the returns pushed four or more cycles ago.
    function void walk_credit(int tile, int slot, int bytes, bit floor_ok);
      int pending;
      return_t entry;
      if (slot < 0) return;
      pending = 0;
      for (int age = 0; age < 4; age++) pending += walk_recent[tile][slot][(cycle - age) % 8];
      if (!floor_ok && model.tiles[tile].count[walk_uplink[slot]] - pending - bytes < 0) return;
      entry.uplink = walk_uplink[slot];
      entry.bytes = bytes;
      entry.due = cycle + 1;
      returns[tile].push_back(entry);
      walk_recent[tile][slot][cycle % 8] += bytes;
      walk_planned[tile][slot] -= bytes;
    endfunction

    function bit walk_open(int tile, int slot, int goal, bit up);
      return up ? walk_planned[tile][slot] < goal : walk_planned[tile][slot] > goal;
    endfunction

    function int walk_pick(int tile, int goal, bit up, int other);
      int choices [$];
      for (int slot = 0; slot < WALK_SLOTS; slot++)
        if (slot != other && walk_open(tile, slot, goal, up)) choices.push_back(slot);
      if (choices.size() == 0) return -1;
      return choices[random_range(0, choices.size() - 1)];
    endfunction

    function bit walk_run_open(int tile, int run [2], int goal, bit up);
      for (int k = 0; k < 2; k++)
        if (run[k] >= 0 && !walk_open(tile, run[k], goal, up)) return 0;
      return run[0] >= 0 || run[1] >= 0;
    endfunction

    // Pairs in runs of 4 to 10 on one uplink from both lanes, from one lane, or from each lane to
    // its own uplink, with credits aimed at the uplinks of the pairs in S. Going up the sprays
    // outweigh the credits, going down the credits outweigh them.
    task walk_ramp(int goal, bit up, bit floor_ok);
      int run_left [NUM_TILES];
      int run_slot [NUM_TILES][2];
      int first;
      int second;
      int length [2];
      int landing [2];
      int start;
      bit busy;

      for (int tile = 0; tile < NUM_TILES; tile++) begin
        pipe_lockstep[tile] = 1;
        run_left[tile] = 0;
        for (int slot = 0; slot < WALK_SLOTS; slot++) begin
          walk_planned[tile][slot] = model.tiles[tile].count[walk_uplink[slot]];
          for (int i = 0; i < 8; i++) walk_recent[tile][slot][i] = 0;
        end
      end
      start = cycle;
      do begin
        busy = 0;
        for (int tile = 0; tile < NUM_TILES; tile++) begin
          for (int slot = 0; slot < WALK_SLOTS; slot++) walk_recent[tile][slot][cycle % 8] = 0;

          // sprays
          if (run_left[tile] == 0 || !walk_run_open(tile, run_slot[tile], goal, up)) begin
            run_left[tile] = random_range(4, 10);
            first = walk_pick(tile, goal, up, -1);
            second = walk_pick(tile, goal, up, first);
            case (random_range(0, 19))
              0, 1, 2, 3, 4, 5, 6, 7: run_slot[tile] = '{first, first};
              8, 9, 10, 11, 12, 13: run_slot[tile] = second < 0 ? '{first, first} : '{first, second};
              14, 15, 16: run_slot[tile] = '{first, -1};
              default: run_slot[tile] = '{-1, first};
            endcase
          end
          if (run_slot[tile][0] >= 0 || run_slot[tile][1] >= 0) busy = 1;
          if (script[tile][0].size() < WALK_QUEUE && (run_slot[tile][0] >= 0 || run_slot[tile][1] >= 0)) begin
            for (int k = 0; k < 2; k++) begin
              if (run_slot[tile][k] < 0) begin
                script[tile][k].push_back(make_read(tile, k, 0));
              end else begin
                length[k] = walk_length(up);
                script[tile][k].push_back(make_data(tile, k, run_slot[tile][k], length[k]));
                walk_planned[tile][run_slot[tile][k]] += length[k];
              end
            end
            run_left[tile]--;
          end

          // credits
          for (int k = 0; k < 2; k++) landing[k] = walk_landing(tile, k);
          if (landing[0] < 0) landing[0] = landing[1];
          if (up) begin
            if (chance(60)) walk_credit(tile, landing[0], random_range(0, 16383), floor_ok);
            if (chance(30)) walk_credit(tile, chance(50) ? landing[0] : landing[1], random_range(0, 16383), floor_ok);
          end else begin
            for (int k = 0; k < 2; k++) begin
              if (landing[k] < 0 || !walk_open(tile, landing[k], goal, up)) landing[k] = walk_pick(tile, goal, up, -1);
              if (landing[k] >= 0) busy = 1;
            end
            if (chance(30)) landing[1] = landing[0];
            walk_credit(tile, landing[0], random_range(4096, 16383), floor_ok);
            walk_credit(tile, landing[1], random_range(4096, 16383), floor_ok);
          end
        end
        @(core_tick);
        if (cycle - start > WALK_RAMP_LIMIT) begin
          fail($sformatf("setup: count walk toward %0d did not end", goal));
          busy = 0;
        end
      end while (busy);
      walk_settle();
    endtask

    // At the hold every spray carries its view past the maximum. A spray from both lanes, from
    // lane 0 and from lane 1 in turn meets the held count on each uplink, mostly with a small
    // credit, and three zero-length probes follow it. A credit of 1023 bytes lands with the first
    // probe, so that the third reads the count at exactly 1023 KiB, where any error below the
    // maximum makes the uplink eligible.
    task walk_hold();
      int order [3] = '{3, 1, 2};
      lane_model path [2];
      ingress_desc_t next [2];
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        pipe_lockstep[tile] = 1;
        for (int slot = 0; slot < WALK_SLOTS; slot++)
          foreach (order[i]) begin
            case (order[i])
              1: push_pair(tile, make_data(tile, 0, slot, random_range(8192, 16383)), make_read(tile, 1, 0));
              2: push_pair(tile, make_read(tile, 0, 0), make_data(tile, 1, slot, random_range(8192, 16383)));
              default: push_pair(tile, make_data(tile, 0, slot, random_range(8192, 16383)),
                                 make_data(tile, 1, slot, random_range(8192, 16383)));
            endcase
            push_pair(tile, make_data(tile, 0, slot, 0), make_read(tile, 1, 0));
            push_pair(tile, make_data(tile, 0, slot, 0), make_data(tile, 1, slot, 0));
            push_pair(tile, make_data(tile, 0, slot, 0), make_data(tile, 1, slot, 0));
          end
      end
      while (script[0][0].size() > 0) begin
        for (int tile = 0; tile < NUM_TILES; tile++) begin
          for (int k = 0; k < 2; k++) begin
            path[k] = model.tiles[tile].lane[k];
            next[k] = path[k].fifo.size() > 1 ? path[k].fifo[1].desc : '0;
          end
          if (desc_kind(next[0]) == KIND_DATA && desc_length(next[0]) == 0 && desc_kind(next[1]) == KIND_READ)
            walk_credit(tile, walk_landing(tile, 0), 1023, 1);
          else if (chance(70) && (desc_length(next[0]) >= 8192 || desc_length(next[1]) >= 8192))
            walk_credit(tile, walk_landing(tile, desc_length(next[0]) >= 8192 ? 0 : 1), random_range(0, 1000), 1);
        end
        @(core_tick);
      end
      walk_settle();
    endtask

    task walk_threshold(int kib);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        pipe_lockstep[tile] = 0;
        for (int slot = 0; slot < WALK_SLOTS; slot++)
          script[tile][slot % 2].push_back(make_write(tile, slot % 2, slot, 64'(1) << walk_uplink[slot], 10'(kib)));
      end
      walk_settle();
    endtask

    // Pairs from both lanes on each uplink, each with a credit landing in its S cycle, every
    // second one as two returns that merge, so that every uplink meets the both-lane minimum
    // whatever the ramps' runs were. The credits are smaller than the pairs, so no count floors.
    task walk_pairs();
      int credited [NUM_TILES];
      int landing;
      int bytes;
      bit busy;
      lane_model path [2];

      for (int tile = 0; tile < NUM_TILES; tile++) begin
        pipe_lockstep[tile] = 1;
        credited[tile] = 0;
        // a credit is aimed at the entry behind the head, which the first pair never is
        push_pair(tile, make_read(tile, 0, 0), make_read(tile, 1, 0));
        for (int slot = 0; slot < WALK_SLOTS; slot++)
          for (int i = 0; i < WALK_BOTH_MIN; i++)
            push_pair(tile, make_data(tile, 0, slot, random_range(1024, 4095)),
                      make_data(tile, 1, slot, random_range(1024, 4095)));
      end
      do begin
        busy = 0;
        for (int tile = 0; tile < NUM_TILES; tile++) begin
          for (int k = 0; k < 2; k++) path[k] = model.tiles[tile].lane[k];
          if (script[tile][0].size() > 0 || path[0].fifo.size() > 1) busy = 1;
          landing = walk_landing(tile, 0);
          if (landing < 0 || walk_landing(tile, 1) != landing || path[0].fifo[1].serial == credited[tile]) continue;
          credited[tile] = path[0].fifo[1].serial;
          bytes = random_range(2, 2047);
          if (credited[tile] % 2 == 0) begin
            walk_credit(tile, landing, bytes / 2, 1);
            walk_credit(tile, landing, bytes - bytes / 2, 1);
          end else begin
            walk_credit(tile, landing, bytes, 1);
          end
        end
        @(core_tick);
      end while (busy);
      walk_settle();
    endtask

    // Each count is brought to one byte under kib KiB and read on both lanes through the fallback
    // flag of its single-uplink group, once there and once a byte higher, so that a count off by
    // any amount changes one of the two readings. The byte in between comes from both lanes, from
    // lane 0 or from lane 1 (variant 0, 1, 2).
    task walk_audit(int kib, int variant);
      int target;
      int change;
      int part;
      int uplink;

      target = kib * 1024 - 1;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        pipe_lockstep[tile] = 0;
        for (int slot = 0; slot < WALK_SLOTS; slot++) begin
          uplink = walk_uplink[slot];
          change = target - model.tiles[tile].count[uplink];
          while (change > 0) begin
            part = change > 16383 ? 16383 : change;
            script[tile][slot % 2].push_back(make_data(tile, slot % 2, slot, part));
            change -= part;
          end
          while (change < 0) begin
            part = -change > 16383 ? 16383 : -change;
            push_return(tile, uplink, part);
            change += part;
          end
          script[tile][slot % 2].push_back(make_write(tile, slot % 2, slot, 64'(1) << uplink, 10'(kib)));
        end
      end
      walk_settle();

      for (int tile = 0; tile < NUM_TILES; tile++) begin
        pipe_lockstep[tile] = 1;
        for (int slot = 0; slot < WALK_SLOTS; slot++) begin
          if (model.tiles[tile].count[walk_uplink[slot]] != target)
            fail($sformatf("setup: tile %0d uplink %0d count %0d before the reading at %0d KiB", tile,
                           walk_uplink[slot], model.tiles[tile].count[walk_uplink[slot]], kib));
          push_pair(tile, make_data(tile, 0, slot, 0), make_data(tile, 1, slot, 0));
          case (variant % 3)
            0: push_pair(tile, make_data(tile, 0, slot, 1), make_data(tile, 1, slot, 0));
            1: push_pair(tile, make_data(tile, 0, slot, 1), make_read(tile, 1, slot));
            default: push_pair(tile, make_read(tile, 0, slot), make_data(tile, 1, slot, 1));
          endcase
          push_pair(tile, make_data(tile, 0, slot, 0), make_data(tile, 1, slot, 0));
        end
      end
      walk_settle();

      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int slot = 0; slot < WALK_SLOTS; slot++) begin
          if (model.tiles[tile].count[walk_uplink[slot]] != target + 1)
            fail($sformatf("setup: tile %0d uplink %0d count %0d after the reading at %0d KiB", tile,
                           walk_uplink[slot], model.tiles[tile].count[walk_uplink[slot]], kib));
          walk_audits[tile][walk_uplink[slot]]++;
        end
    endtask

    // Every count goes from 0 through each multiple of 2^15 to the hold at 2^20 - 1, and back down
    // through each of them to 0, eight uplinks at a time, one in each eighth. The readings at 352
    // and 704 KiB and at 32 KiB put the extra byte across a multiple of 2^15, with the high bits
    // below it at 01010, 10101 and 00000.
    task count_walk();
      int fewest;
      // Both stay set after the walk. Verilator 5.046 dropped these stores as dead while this task
      // cleared them again at its end, although other processes read them in between.
      return_hold_groups = '1;
      walk_on = 1;
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
          walk_count_1[tile][uplink] = model.tiles[tile].count[uplink];
          walk_carry_up[tile][uplink] = '0;
          walk_carry_down[tile][uplink] = '0;
          walk_held[tile][uplink] = 0;
          walk_emptied[tile][uplink] = 0;
          walk_merged_both[tile][uplink] = 0;
          walk_audits[tile][uplink] = 0;
          for (int lanes = 0; lanes < 4; lanes++) walk_hits[tile][uplink][lanes] = 0;
        end

      for (int batch = 0; batch < NUM_UPLINKS / WALK_SLOTS; batch++) begin
        for (int slot = 0; slot < WALK_SLOTS; slot++) walk_uplink[slot] = WALK_SLOTS * slot + batch;
        for (int tile = 0; tile < NUM_TILES; tile++) begin
          pipe_lockstep[tile] = 0;
          for (int slot = 0; slot < WALK_SLOTS; slot++)
            for (int left = model.tiles[tile].count[walk_uplink[slot]]; left > 0; left -= 16383)
              push_return(tile, walk_uplink[slot], 16383);
        end
        walk_threshold(1023);
        walk_ramp(352 * 1024 - 20000, 1, 0);
        walk_pairs();
        walk_audit(352, batch);
        walk_ramp(704 * 1024 - 20000, 1, 0);
        walk_audit(704, batch + 1);
        walk_threshold(1023);
        walk_ramp(COUNT_MAX + 65536, 1, 0);
        walk_hold();
        walk_audit(1023, batch + 2);
        walk_ramp(40000, 0, 0);
        walk_audit(32, batch);
        walk_ramp(-65536, 0, 1);
        walk_audit(1, batch + 1);
        for (int tile = 0; tile < NUM_TILES; tile++)
          for (int slot = 0; slot < WALK_SLOTS; slot++) push_return(tile, walk_uplink[slot], 16383);
        walk_settle();
      end

      fewest = 1 << 30;
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
          if (walk_hits[tile][uplink][3] < fewest) fewest = walk_hits[tile][uplink][3];
          if (walk_carry_up[tile][uplink][31:1] != '1 || walk_carry_down[tile][uplink][31:1] != '1)
            fail($sformatf("tile %0d uplink %0d: count crossed multiples of 2^15 up %b, down %b", tile, uplink,
                           walk_carry_up[tile][uplink][31:1], walk_carry_down[tile][uplink][31:1]));
          if (!walk_held[tile][uplink] || !walk_emptied[tile][uplink])
            fail($sformatf("tile %0d uplink %0d: count held at the maximum %0d, back to 0 %0d", tile, uplink,
                           walk_held[tile][uplink], walk_emptied[tile][uplink]));
          if (walk_hits[tile][uplink][3] < WALK_BOTH_MIN || walk_hits[tile][uplink][1] == 0 ||
              walk_hits[tile][uplink][2] == 0 || walk_hits[tile][uplink][0] == 0 || walk_merged_both[tile][uplink] == 0)
            fail($sformatf("tile %0d uplink %0d: credits landed with no spray %0d, lane 0 %0d, lane 1 %0d, both lanes %0d (%0d with both returns)",
                           tile, uplink, walk_hits[tile][uplink][0], walk_hits[tile][uplink][1], walk_hits[tile][uplink][2],
                           walk_hits[tile][uplink][3], walk_merged_both[tile][uplink]));
          if (walk_audits[tile][uplink] != WALK_AUDITS)
            fail($sformatf("tile %0d uplink %0d: %0d count readings", tile, uplink, walk_audits[tile][uplink]));
        end
      $display("count walk: %0d readings on each uplink of each tile, at least %0d credits landing with sprays from both lanes",
               WALK_AUDITS, fewest);
    endtask

    // A zero-length pair of one group in L, behind a spray of that group in S, reads the
    // eligibility that the spray's own compare formed (take 1, 2 or 3 by the lanes that sprayed).
    function void edge_note(int tile);
      slot_t ahead [2];
      slot_t behind [2];
      int group;
      int take;
      for (int k = 0; k < 2; k++) begin
        ahead[k] = model.tiles[tile].lane[k].stage_l;
        behind[k] = model.tiles[tile].lane[k].stage_s;
        if (!ahead[k].valid || desc_kind(ahead[k].desc) != KIND_DATA || desc_length(ahead[k].desc) != 0) return;
      end
      group = desc_group(ahead[0].desc);
      if (desc_group(ahead[1].desc) != group || group >= NUM_GROUPS) return;
      take = 0;
      for (int k = 0; k < 2; k++)
        if (behind[k].valid && desc_kind(behind[k].desc) == KIND_DATA && desc_group(behind[k].desc) == group &&
            desc_length(behind[k].desc) > 0) take += 1 << k;
      edge_readings[tile][take]++;
    endfunction

    // Each group holds one walked uplink at load 1 and its neighbour (uplink XOR 1) at load 2
    // with a count of 0, at a threshold of 6 KiB. A count is set, a spray from lane 0, lane 1 or
    // both lanes lands on it, and a zero-length pair reads the group in the next cycle, which
    // chooses the walked uplink only if the sum is still below the threshold. The cases put the
    // sum at 6 KiB with bit 1 set in both the count's and the spray's KiB, with and without a
    // carry from the low bits, and at one byte below 6 KiB with bit 1 clear in both.
    task threshold_edges();
      int counts [EDGE_CASES] = '{3072, 3584, 5119};
      int amounts [EDGE_CASES] = '{3072, 2560, 1024};
      int uplink;
      int amount;
      int expected;

      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int take = 0; take < 4; take++) edge_readings[tile][take] = 0;
      // stays set, for the reason given in the count walk
      edge_on = 1;
      for (int batch = 0; batch < NUM_UPLINKS / WALK_SLOTS; batch++) begin
        for (int slot = 0; slot < WALK_SLOTS; slot++) begin
          walk_uplink[slot] = WALK_SLOTS * slot + batch;
          set_uplink_load(walk_uplink[slot], 1);
          set_uplink_load(walk_uplink[slot] ^ 1, 2);
        end
        for (int tile = 0; tile < NUM_TILES; tile++) begin
          pipe_lockstep[tile] = 0;
          for (int slot = 0; slot < WALK_SLOTS; slot++) begin
            uplink = walk_uplink[slot];
            script[tile][slot % 2].push_back(make_write(tile, slot % 2, slot, (64'(1) << uplink) | (64'(1) << (uplink ^ 1)),
                                                        10'(EDGE_THRESHOLD)));
          end
        end
        walk_settle();

        for (int index = 0; index < EDGE_CASES; index++) begin
          amount = amounts[index];
          for (int take = 1; take < 4; take++) begin
            for (int tile = 0; tile < NUM_TILES; tile++) begin
              pipe_lockstep[tile] = 1;
              for (int slot = 0; slot < WALK_SLOTS; slot++) begin
                if (take == 2) push_pair(tile, make_read(tile, 0, slot), make_data(tile, 1, slot, counts[index]));
                else push_pair(tile, make_data(tile, 0, slot, counts[index]), make_read(tile, 1, slot));
                case (take)
                  1: push_pair(tile, make_data(tile, 0, slot, amount), make_read(tile, 1, slot));
                  2: push_pair(tile, make_read(tile, 0, slot), make_data(tile, 1, slot, amount));
                  default: push_pair(tile, make_data(tile, 0, slot, amount / 2), make_data(tile, 1, slot, amount - amount / 2));
                endcase
                push_pair(tile, make_data(tile, 0, slot, 0), make_data(tile, 1, slot, 0));
              end
            end
            walk_settle();

            for (int tile = 0; tile < NUM_TILES; tile++)
              for (int slot = 0; slot < WALK_SLOTS; slot++) begin
                uplink = walk_uplink[slot];
                if (model.tiles[tile].count[uplink] != counts[index] + amount ||
                    model.tiles[tile].count[uplink ^ 1] != 0)
                  fail($sformatf("setup: tile %0d uplink %0d count %0d, its neighbour %0d, after the edge reading",
                                 tile, uplink, model.tiles[tile].count[uplink], model.tiles[tile].count[uplink ^ 1]));
                push_return(tile, uplink, counts[index] + amount);
              end
            walk_settle();
          end
        end
      end

      expected = NUM_UPLINKS * EDGE_CASES;
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int take = 1; take < 4; take++)
          if (edge_readings[tile][take] != expected)
            fail($sformatf("setup: tile %0d read %0d threshold edges behind take %0d, expected %0d", tile,
                           edge_readings[tile][take], take, expected));
      $display("threshold edges: %0d readings behind each take in each tile", expected);
    endtask

    task test_backpressure();
      int tile;
      start_up();
      for (int t = 0; t < NUM_TILES; t++) configure_standard(t);
      set_random_loads();
      wait_drained(400);
      gen_write_percent = 3;
      gen_read_percent = 3;
      gen_reserved_percent = 2;
      gen_outside_percent = 2;
      return_random_order = 1;
      return_delay_min = 2;
      return_delay_max = 40;
      tm_delay_min = 1;
      tm_delay_max = 6;
      tm_stall_percent = 3;
      pipe_bursty = 1;
      pipe_stray = 1;
      tm_stray_percent = 20;
      load_wander = 1;
      cell_mode = CELLS_RANDOM;
      streams(1);
      for (int tile = 4; tile < NUM_TILES; tile++) tm_capacity[tile] = TM_CAPACITY_MAX;
      for (int round = 0; round < 48; round++) begin
        wait_cycles(random_range(30, 90));
        tile = random_range(0, NUM_TILES - 1);
        case (random_range(0, 2))
          0: begin
            pipe_want_ready[tile] = 0;
            wait_cycles(random_range(1, 30));
            pipe_want_ready[tile] = 1;
          end
          1: begin
            tm_starve[tile] = 1;
            wait_cycles(random_range(5, 40));
            tm_starve[tile] = 0;
          end
          default: begin
            drop_tm_link(tile, 200);
            wait_cycles(random_range(1, 30));
            tm_want_ready[tile] = 1;
          end
        endcase
      end
      wait_cycles(60);
      pipe_bursty = 0;
      streams(0);
      tm_stall_percent = 0;
      wait_links(200);
      wait_drained(800);
    endtask

    // lower the TM ready only in a cycle where no descriptor can leave the FIFO
    task drop_tm_link(int tile, int limit);
      int start;
      start = cycle;
      while (!drop_safe(tile)) begin
        @(core_tick);
        if (cycle - start > limit) begin
          fail($sformatf("setup: no safe cycle to lower the TM ready of tile %0d", tile));
          return;
        end
      end
      tm_want_ready[tile] = 0;
    endtask

    // no descriptor can leave the FIFO in the next cycle and no write reaches L in it
    function bit drop_safe(int tile);
      lane_model path;
      for (int k = 0; k < 2; k++) begin
        path = model.tiles[tile].lane[k];
        if (path.popped.valid && desc_kind(path.popped.desc) == KIND_WRITE) return 0;
        if (path.fifo.size() > 0 && path.fifo[0].ready_at <= cycle + 1 &&
            path.tm_credits + int'(path.pulse_2) > 0) return 0;
      end
      return 1;
    endfunction

    task test_groups();
      int heavy;
      start_up();
      set_random_loads();
      heavy = remote_uplink(2'(quadrant), 7);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        configure(tile, 0, '1, 1023);
        configure(tile, NUM_GROUPS - 1, random64(), 5);
        script[tile][1].push_back(make_read(tile, 1, NUM_GROUPS - 1));
        configure(tile, NUM_GROUPS, random64(), 9);
        script[tile][0].push_back(make_read(tile, 0, NUM_GROUPS));
        script[tile][1].push_back(make_read(tile, 1, NUM_GROUPS - 1));
        script[tile][0].push_back(make_write(tile, 0, 31, random64(), 10'd77));
        script[tile][1].push_back(make_read(tile, 1, 31));
        configure(tile, 4, random64() | random64(), 0);
        configure(tile, 5, (64'(1) << heavy) | (64'(1) << 2), 1);
        configure(tile, 6, 64'hf0, 2);
      end
      wait_drained(400);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        for (int i = 0; i < 4; i++) begin
          push_pair(tile, make_data(tile, 0, NUM_GROUPS - 1, 1000), make_data(tile, 1, NUM_GROUPS, 1000));
          push_pair(tile, make_data(tile, 0, 3, 1000), make_reserved(tile, 1, 0));
          push_pair(tile, make_data(tile, 0, 31, 1000), make_data(tile, 1, 0, 1000));
          push_pair(tile, make_data(tile, 0, 4, 2000), make_data(tile, 1, 5, 1500));
          push_pair(tile, make_reserved(tile, 0, 5), make_data(tile, 1, 6, 1500));
        end
      end
      wait_drained(400);

      gen_group_low = 0;
      gen_group_high = NUM_GROUPS - 1;
      gen_config_low = 3;
      gen_config_high = 31;
      gen_write_percent = 4;
      gen_read_percent = 6;
      gen_reserved_percent = 6;
      gen_outside_percent = 8;
      gen_threshold_high = 6;
      return_random_order = 1;
      return_delay_min = 10;
      return_delay_max = 60;
      load_wander = 1;
      streams(1);
      wait_cycles(1500);
      streams(0);
      wait_drained(400);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        require(model.tiles[tile], COVER_FALLBACK);
        require(model.tiles[tile], COVER_UNROUTABLE_GROUP);
        require(model.tiles[tile], COVER_UNROUTABLE_MASK);
        require(model.tiles[tile], COVER_UNROUTABLE_KIND);
        require(model.tiles[tile], COVER_CONFIG_OUT_OF_RANGE);
        require(model.tiles[tile], COVER_LAST_GROUP);
      end
    endtask

    function int lfsr_dither(logic [15:0] state, int lane);
      return lane == 0 ? int'(state[5:0]) : int'(state[13:8]);
    endfunction

    // true when sequence a matches sequence b shifted by some amount up to DITHER_SHIFT
    function bit sequences_alike(int a [DITHER_SAMPLES], int b [DITHER_SAMPLES]);
      int compared;
      int same;
      for (int shift = -DITHER_SHIFT; shift <= DITHER_SHIFT; shift++) begin
        compared = 0;
        same = 0;
        for (int i = 0; i < DITHER_SAMPLES; i++) begin
          if (i + shift < 0 || i + shift >= DITHER_SAMPLES) continue;
          if (a[i] < 0 || b[i + shift] < 0) continue;
          compared++;
          if (a[i] == b[i + shift]) same++;
        end
        if (compared >= 64 && same == compared) return 1;
      end
      return 0;
    endfunction

    task test_quadrant();
      int order [NUM_UPLINKS];
      int swap;
      int pick_index;
      int sequence_a [DITHER_SAMPLES];
      int sequence_b [DITHER_SAMPLES];
      int others;
      logic [15:0] state;
      int steps;

      start_up();
      occupancy_next = '0;
      credit_next = '1;
      remote_next = '0;
      for (int tile = 0; tile < NUM_TILES; tile++) configure(tile, 0, '1, 1023);
      wait_drained(400);
      gen_group_low = 0;
      gen_group_high = 0;
      gen_length_low = 64;
      gen_length_high = 2000;
      return_delay_min = 4;
      return_delay_max = 12;

      // with all uplinks tied the winner is the dither value itself
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int k = 0; k < 2; k++)
          for (int i = 0; i < DITHER_SAMPLES; i++) dither_seen[tile][k][i] = -1;
      dither_start = cycle + 40;
      steps = model.tiles[0].steps + 40;
      streams(1);
      wait_cycles(40 + DITHER_SAMPLES + 10);

      for (int tile = 0; tile < NUM_TILES; tile++) begin
        for (int k = 0; k < 2; k++) begin
          for (int i = 0; i < DITHER_SAMPLES; i++) sequence_a[i] = dither_seen[tile][k][i];
          for (int other = 0; other < NUM_TILES; other++) begin
            for (int j = 0; j < 2; j++) begin
              if (other < tile || (other == tile && j <= k)) continue;
              for (int i = 0; i < DITHER_SAMPLES; i++) sequence_b[i] = dither_seen[other][j][i];
              if (sequences_alike(sequence_a, sequence_b))
                fail($sformatf("tile %0d lane %0d and tile %0d lane %0d dither alike", tile, k, other, j));
            end
          end
          // the tiles of the other quadrants, from the seed rule
          others = 0;
          for (int index = 0; index < 4 * NUM_TILES; index++) begin
            if (index / NUM_TILES == quadrant) continue;
            state = lfsr_seed(index);
            for (int i = 0; i < steps; i++) state = lfsr_next(state);
            for (int j = 0; j < 2; j++) begin
              logic [15:0] walk;
              walk = state;
              for (int i = 0; i < DITHER_SAMPLES; i++) begin
                sequence_b[i] = lfsr_dither(walk, j);
                walk = lfsr_next(walk);
              end
              if (sequences_alike(sequence_a, sequence_b))
                fail($sformatf("tile %0d lane %0d dithers like tile %0d of quadrant %0d", tile, k,
                               index % NUM_TILES, index / NUM_TILES));
              others++;
            end
          end
        end
      end
      $display("dither of 16 lanes compared with each other and with %0d lanes of the other quadrants", others);

      // remote load order, one least-loaded uplink at a time
      for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) order[uplink] = uplink;
      for (int uplink = NUM_UPLINKS - 1; uplink > 0; uplink--) begin
        pick_index = random_range(0, uplink);
        swap = order[uplink];
        order[uplink] = order[pick_index];
        order[pick_index] = swap;
      end
      for (int step = 0; step < NUM_UPLINKS; step++) begin
        for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) set_uplink_load(uplink, 1 + (uplink * 5 + 3) % 15);
        set_uplink_load(order[step], 0);
        sweep_change.push_back(cycle + 1);
        sweep_target.push_back(order[step]);
        wait_cycles(8);
      end
      wait_cycles(8);
      sweep_change.delete();

      // Each uplink in turn alone at each load below 15, with every other uplink one higher, for
      // one cycle each. An uplink missing from its load's class, or one counted in a class below
      // its load, then moves the winner in most dither values.
      for (int load = 0; load < 15; load++)
        for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
          for (int other = 0; other < NUM_UPLINKS; other++) set_uplink_load(other, load + 1);
          set_uplink_load(uplink, load);
          wait_cycles(1);
        end
      streams(0);
      wait_drained(400);
      if (sweep_checked < 500) fail($sformatf("only %0d descriptors checked against the least-loaded uplink", sweep_checked));
    endtask

    task test_load_latency();
      int local_uplink;
      int remote;
      int measured;
      start_up();
      local_uplink = 16 * quadrant + 5;
      remote = remote_uplink(2'(quadrant), 20);
      for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) set_uplink_load(uplink, 15);
      set_uplink_load(local_uplink, 1);
      set_uplink_load(remote, 6);
      for (int tile = 0; tile < NUM_TILES; tile++) configure(tile, 0, (64'(1) << local_uplink) | (64'(1) << remote), 1023);
      wait_drained(400);
      gen_group_low = 0;
      gen_group_high = 0;
      gen_length_low = 64;
      gen_length_high = 1000;
      return_delay_min = 4;
      return_delay_max = 8;
      streams(1);
      wait_cycles(40);

      for (int step = 0; step < 4; step++) begin
        for (int tile = 0; tile < NUM_TILES; tile++) latency_seen[tile] = -1;
        case (step)
          0: begin set_uplink_load(local_uplink, 12); latency_target = remote; end
          1: begin set_uplink_load(local_uplink, 1); latency_target = local_uplink; end
          2: begin set_uplink_load(remote, 0); latency_target = remote; end
          default: begin set_uplink_load(remote, 6); latency_target = local_uplink; end
        endcase
        latency_change = cycle + 1;
        wait_cycles(24);
        for (int tile = 0; tile < NUM_TILES; tile++) begin
          if (latency_seen[tile] < 0) fail($sformatf("tile %0d: load change %0d never reached S", tile, step));
          else latency_result.push_back(latency_seen[tile]);
        end
        latency_change = -1;
      end
      streams(0);
      wait_drained(400);
      measured = latency_result.size() > 0 ? latency_result[0] : -1;
      foreach (latency_result[i])
        if (latency_result[i] != measured) fail($sformatf("load latency differs: %0d and %0d", measured, latency_result[i]));
      $display("FIGURE load_latency_cycles %0d", measured);
      if (measured != 4) fail($sformatf("load latency %0d cycles, specified 4", measured));
    endtask

    // 2^k uplinks starting at a multiple of 2^k
    function bit aligned_block(logic [63:0] mask);
      for (int size = 1; size <= NUM_UPLINKS; size *= 2)
        for (int start = 0; start < NUM_UPLINKS; start += size)
          if (mask == ((size == NUM_UPLINKS ? '1 : (64'(1) << size) - 1) << start)) return 1;
      return 0;
    endfunction

    task test_tie_spread();
      int shares [NUM_UPLINKS];
      int members;
      int total;
      real expected;
      string line;
      start_up();
      occupancy_next = '0;
      credit_next = '1;
      remote_next = '0;
      tie_group_count = 4;
      tie_mask[0] = 64'h00000000000000ff;
      tie_mask[1] = 64'h000000000000ff00;
      tie_mask[2] = 64'h0000000000000003;
      tie_mask[3] = 64'h00000000000001fe;
      for (int group = 0; group < 4; group++)
        for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) tie_wins[group][uplink] = 0;
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int group = 0; group < 4; group++) configure(tile, group, tie_mask[group], 1023);
      wait_drained(400);
      gen_group_low = 0;
      gen_group_high = 3;
      gen_length_low = 64;
      gen_length_high = 1500;
      return_delay_min = 4;
      return_delay_max = 12;
      return_random_order = 1;
      streams(1);
      wait_cycles(1200);
      streams(0);
      wait_drained(400);

      for (int group = 0; group < 4; group++) begin
        tie_shares(tie_mask[group], shares);
        members = 0;
        total = 0;
        for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
          total += tie_wins[group][uplink];
          if (tie_mask[group][uplink]) members++;
        end
        line = $sformatf("group %0d ties:", group);
        for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
          if (!tie_mask[group][uplink]) begin
            if (tie_wins[group][uplink] != 0) fail($sformatf("group %0d: uplink %0d outside the mask won", group, uplink));
            continue;
          end
          // share rules over the 64 dither values
          if (shares[uplink] < 1 || shares[uplink] > 32)
            fail($sformatf("group %0d: uplink %0d wins %0d of 64 dither values", group, uplink, shares[uplink]));
          if (aligned_block(tie_mask[group]) && shares[uplink] != 64 / members)
            fail($sformatf("group %0d: aligned uplink %0d wins %0d of 64 dither values", group, uplink, shares[uplink]));
          expected = real'(total) * real'(shares[uplink]) / 64.0;
          if (tie_wins[group][uplink] == 0 || real'(tie_wins[group][uplink]) < 0.7 * expected - 10.0 ||
              real'(tie_wins[group][uplink]) > 1.3 * expected + 10.0)
            fail($sformatf("group %0d: uplink %0d won %0d of %0d ties, share %0d/64", group, uplink,
                           tie_wins[group][uplink], total, shares[uplink]));
          line = {line, $sformatf(" %0d:%0d", uplink, tie_wins[group][uplink])};
        end
        $display("%s", line);
      end
    endtask

    task test_tm_link();
      int low;
      int high;
      bit dropped [NUM_TILES];
      int pending;
      int start;
      lane_model path;
      bit ready_to_drop;
      bit full;

      start_up();
      low = 16 * quadrant + 1;
      high = 16 * quadrant + 2;
      set_random_loads();
      set_uplink_load(low, 2);
      set_uplink_load(high, 6);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        configure(tile, 0, (64'(1) << low) | (64'(1) << high), 2);
        configure(tile, 1, 64'h0000_0f00_00f0_000f, 4);
        configure(tile, 2, '1, 16);
      end
      wait_drained(400);
      gen_group_low = 0;
      gen_group_high = 2;
      gen_length_low = 300;
      gen_length_high = 3000;
      return_delay_min = 8;
      return_delay_max = 30;
      return_random_order = 1;
      streams(1);
      wait_cycles(120);

      for (int round = 0; round < 5; round++) begin
        // tiles 0 to 3 run out of TM credits, tiles 4 to 7 run out of descriptors
        for (int tile = 0; tile < 4; tile++) tm_starve[tile] = 1;
        for (int tile = 4; tile < NUM_TILES; tile++) pipe_stream[tile] = 0;
        for (int tile = 0; tile < NUM_TILES; tile++) dropped[tile] = 0;
        pending = NUM_TILES;
        start = cycle;
        while (pending > 0 && cycle - start < 80) begin
          @(core_tick);
          for (int tile = 0; tile < NUM_TILES; tile++) begin
            if (dropped[tile]) continue;
            ready_to_drop = 1;
            full = 0;
            for (int k = 0; k < 2; k++) begin
              path = model.tiles[tile].lane[k];
              if (tile < 4 && (path.tm_credits != 0 || path.pulse_1 || path.pulse_2)) ready_to_drop = 0;
              if (tile >= 4 && path.fifo.size() != 0) ready_to_drop = 0;
              if (path.last_pop == cycle && path.popped.valid && path.stage_l.valid && path.stage_s.valid &&
                  path.stage_p.valid) full = 1;
            end
            if (ready_to_drop && full && drop_safe(tile)) begin
              tm_want_ready[tile] = 0;
              dropped[tile] = 1;
              pending--;
              if (tile >= 4) pipe_stream[tile] = 1;
            end
          end
        end
        if (pending > 0) fail($sformatf("setup: %0d tiles never reached the drop condition", pending));
        wait_cycles(4);
        for (int tile = 0; tile < NUM_TILES; tile++) begin
          tm_starve[tile] = 0;
          pipe_stream[tile] = 1;
          tm_want_ready[tile] = 1;
        end
        wait_links(200);
        wait_cycles(150);
      end
      streams(0);
      wait_drained(400);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        require(model.tiles[tile], COVER_TM_DISCARD);
        if (restarts_seen[tile] < 4) fail($sformatf("tile %0d: only %0d restart flags seen", tile, restarts_seen[tile]));
      end
      tm_credit_overflow();
    endtask

    // more TM credits than the tile can count, granted while the FIFOs are empty
    task tm_credit_overflow();
      int extra;
      int start_count [NUM_TILES][2];

      extra = TM_CREDIT_MAX + 2 - TM_CAPACITY;
      wait_cycles(10);
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int k = 0; k < 2; k++) begin
          if (tm_owed[tile][k] != 0 || tm_return_due[tile][k].size() != 0)
            fail($sformatf("setup: tile %0d lane %0d TM credits still owed", tile, k));
          tm_owed[tile][k] += extra;
        end
      wait_cycles(extra + 4);

      // the tile holds TM_CREDIT_MAX of the TM_CAPACITY + extra grants and sends exactly that many
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        tm_starve[tile] = 1;
        for (int k = 0; k < 2; k++) begin
          start_count[tile][k] = tm_received[tile][k];
          for (int i = 0; i < TM_CAPACITY + extra; i++)
            script[tile][k].push_back(make_data(tile, k, random_range(0, 2), random_range(64, 1500)));
        end
      end
      wait_cycles(TM_CREDIT_MAX + 40);
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int k = 0; k < 2; k++)
          if (tm_received[tile][k] - start_count[tile][k] != TM_CREDIT_MAX)
            fail($sformatf("tile %0d lane %0d: sent %0d descriptors on %0d TM credits, expected %0d", tile, k,
                           tm_received[tile][k] - start_count[tile][k], TM_CAPACITY + extra, TM_CREDIT_MAX));
      for (int tile = 0; tile < NUM_TILES; tile++) tm_starve[tile] = 0;
      wait_drained(400);
    endtask

    // end of a run
    function void finish_run();
      int stamped;
      running = 0;
      stamped = 0;
      for (int tile = 0; tile < NUM_TILES; tile++) stamped += model.tiles[tile].stamped_count[0] + model.tiles[tile].stamped_count[1];
      $display("FIGURE cycles %0d", cycle);
      $display("%0d stamped descriptors checked, %0d cells passed, %0d errors", stamped, cells_out, errors);
      $display("ingress credit delay: %0d to %0d cycles after link-up, %0d to %0d after a pop", credit_latency_min[0],
               credit_latency_max[0], credit_latency_min[1], credit_latency_max[1]);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    endfunction

    task final_checks();
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (!model.tiles[tile].idle()) fail($sformatf("tile %0d: descriptors still inside at the end", tile));
        for (int k = 0; k < 2; k++)
          if (pipe_up[tile] && pipe_credits[tile][k] != FIFO_DEPTH)
            fail($sformatf("tile %0d lane %0d: pipe holds %0d credits at the end, expected %0d", tile, k,
                           pipe_credits[tile][k], FIFO_DEPTH));
      end
    endtask

    // one clk_core cycle, between the pins sampled and the pins driven
    function void core_cycle();
      cycle++;
      rst_core_n = core_reset_level;
      drive_loads();
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        pipe_step(tile);
        tm_step(tile);
        return_step(tile);
      end
      model.inputs(rst_core_n, egs_occupancy, egs_credit, rl_load, ucr_valid, ucr_uplink, ucr_bytes);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        model.tiles[tile].cycle(cycle, model.tile_in_reset(), pipe_up[tile], tm_up[tile], ing_valid[tile],
                                ing_desc[tile], tmd_credit[tile], model.loads_in_s(), model.credit_valid(tile),
                                model.credit_uplink(tile), model.credit_bytes(tile), tmd_valid[tile],
                                tmd_desc[tile]);
        after_model(tile);
        if (walk_on) walk_track(tile);
        if (edge_on) edge_note(tile);
      end
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run still going at cycle %0d", cycle));
        finish_run();
      end
      if (errors >= ERROR_LIMIT) finish_run();
    endfunction

    // one tm_clk cycle, checking the cell bus before driving it
    function void cell_cycle();
      bit expect_valid;
      bit near_reset;
      tm_cycle++;
      // the stages are in reset in cycle x when tm_rst_n was low in x - 2
      expect_valid = !cell_rst_low[2] && !cell_rst_low[3] && cell_valid_history[1];
      near_reset = 0;
      for (int i = 0; i < 8; i++) near_reset |= cell_rst_low[i];
      if (cell_rst_low[2]) cell_known = 1;
      if (cell_known) begin
        if (cb_out_valid !== expect_valid) begin
          fail($sformatf("tm_clk cycle %0d: cb_out_valid %b, expected %b", tm_cycle, cb_out_valid, expect_valid));
        end else if (expect_valid && cb_out_data !== cell_data_history[1]) begin
          fail($sformatf("tm_clk cycle %0d: cb_out_data differs from the cell sent in cycle %0d", tm_cycle,
                         tm_cycle - 2));
        end else if (!expect_valid && !near_reset && cell_checked_1 && cb_out_data !== cell_out_1) begin
          fail($sformatf("tm_clk cycle %0d: cb_out_data changed while cb_out_valid is low", tm_cycle));
        end
        if (cb_out_valid === 1'b1) cells_out++;
      end
      cell_checked_1 = cell_known;
      cell_out_1 = cb_out_data;

      if (tm_reset_pulse > 0) begin
        tm_rst_n = 1'b0;
        tm_reset_pulse--;
      end else begin
        tm_rst_n = !tm_reset_hold;
      end
      if (cell_burst > 0) begin
        cb_in_valid = 1'b1;
        for (int word = 0; word < 32; word++) cb_in_data[32*word +: 32] = cell_random32();
        cell_burst--;
      end else begin
        case (cell_mode)
          CELLS_TOGGLE: begin
            cb_in_valid = 1'b1;
            cb_in_data = ~cb_in_data;
          end
          CELLS_RANDOM: begin
            cb_in_valid = cell_random32() % 100 < 70;
            if (cb_in_valid)
              for (int word = 0; word < 32; word++) cb_in_data[32*word +: 32] = cell_random32();
          end
          default: cb_in_valid = 1'b0;
        endcase
      end
      if (cb_in_valid) cells_in++;

      for (int i = 7; i > 0; i--) cell_rst_low[i] = cell_rst_low[i-1];
      cell_rst_low[0] = !tm_rst_n;
      for (int i = 3; i > 0; i--) begin
        cell_valid_history[i] = cell_valid_history[i-1];
        cell_data_history[i] = cell_data_history[i-1];
      end
      cell_valid_history[0] = cb_in_valid;
      cell_data_history[0] = cb_in_data;
    endfunction

    function new();
      if (!$value$plusargs("test=%s", test_name)) test_name = "virus";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("quadrant=%d", quadrant)) begin
        case (test_name)
          "core_reset", "backpressure", "tie_spread": quadrant = 1;
          "tm_reset", "groups", "tm_link": quadrant = 2;
          "lanes", "load_latency": quadrant = 3;
          default: quadrant = 0;
        endcase
      end
      random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
      if (random_state == 0) random_state = 1;
      cell_random_state = 64'hd1b54a32d192ed03 ^ (64'(seed) * 64'h94d049bb133111eb);
      if (cell_random_state == 0) cell_random_state = 1;
      quadrant_id = 2'(quadrant);
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.840;
      model = new(2'(quadrant));
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        ing_valid[tile] = '0;
        ing_desc[tile] = '0;
        ing_tx_ready[tile] = 1'b1;
        tmd_credit[tile] = '0;
        tmd_rx_ready[tile] = 1'b1;
        pipe_stream[tile] = 0;
        pipe_lockstep[tile] = 0;
        pipe_want_ready[tile] = 1;
        pipe_ready[tile] = 1;
        pipe_low_cycles[tile] = 0;
        pipe_burst_on[tile] = 1;
        pipe_burst_left[tile] = 0;
        pipe_up[tile] = 0;
        pipe_up_1[tile] = 0;
        pipe_up_2[tile] = 0;
        tm_want_ready[tile] = 1;
        tm_ready[tile] = 1;
        tm_low_cycles[tile] = 0;
        tm_up[tile] = 0;
        tm_starve[tile] = 0;
        tm_capacity[tile] = TM_CAPACITY;
        received[tile] = 0;
        total_received[tile] = 0;
        restarts_seen[tile] = 0;
        latency_seen[tile] = -1;
        for (int k = 0; k < 2; k++) begin
          pipe_credits[tile][k] = 0;
          pipe_pulse[tile][k] = 0;
          credit_due_last[tile][k] = 0;
          last_sent[tile][k] = -1;
          tag_serial[tile][k] = 0;
          tm_owed[tile][k] = 0;
          tm_return_last[tile][k] = 0;
          tm_matured[tile][k] = 0;
          tm_held[tile][k] = 0;
          tm_received[tile][k] = 0;
        end
      end
      for (int i = 0; i < 8; i++) cell_rst_low[i] = 0;
      for (int i = 0; i < 4; i++) begin
        cell_valid_history[i] = 0;
        cell_data_history[i] = '0;
      end
      cell_out_1 = '0;
      $display("test %s seed %0d quadrant %0d clk_core %0.3f ns tm_clk 0.909 ns", test_name, seed, quadrant, period_ns);
    endfunction

    task run();
      case (test_name)
        "virus": test_virus();
        "core_reset": test_core_reset();
        "tm_reset": test_tm_reset();
        "lanes": test_lanes();
        "credits": test_credits();
        "backpressure": test_backpressure();
        "groups": test_groups();
        "quadrant": test_quadrant();
        "load_latency": test_load_latency();
        "tie_spread": test_tie_spread();
        "tm_link": test_tm_link();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      final_checks();
      finish_run();
    endtask

  endclass

endpackage
