// Hoya-BFN testbench scoreboard

package bfn_tb_pkg;

  localparam int TILES = 8;
  localparam int PORTS = 256;
  localparam int SWITCHES = 128;
  localparam int LANES = 16;
  localparam int ROWS = 64;
  localparam int DEPTH = bfn_pkg::PARK_DEPTH;
  localparam int CTRL_BITS = 384;
  localparam int STG_BITS = 54;
  localparam bit [31:0] RING_RESET_VALUE = {8'h42, 8'h00, 6'b0, 1'b0, 8'hFF, 1'b1};
  localparam bit [9:0] CONFIG_RESET = 10'h1FF;
  localparam bit [7:0] BLOCK_ID = 8'h42;

  // Three-valued flags
  localparam bit [1:0] NO = 2'd0;
  localparam bit [1:0] YES = 2'd1;
  localparam bit [1:0] MAYBE = 2'd2;

  typedef enum int {
    EDGE_RUN,
    EDGE_AMBIGUOUS,
    EDGE_RESET,
    EDGE_RELEASE
  } edge_mode_t;

  // Inputs of one core edge, in the order of a case line
  typedef struct packed {
    bit [431:0]  stg;
    bit [7:0]    upd;
    bit [3071:0] ctrl;
    bit [255:0]  west_valid;
    bit [1023:0] west_data;
  } drive_t;

  // Word as the scoreboard knows it
  typedef struct packed {
    bit        valid;
    bit        valid_x;
    bit        data_x;
    bit        parked;
    bit [3:0]  data;
    bit [31:0] birth;
  } word_t;

  typedef struct packed {
    bit [1:0]  write_take;
    bit [5:0]  wrow;
    bit [3:0]  wgrp;
    bit [15:0] wmask;
    bit [1:0]  read_take;
    bit [5:0]  rrow;
    bit [3:0]  rgrp;
    bit [15:0] rmask;
  } request_t;

  function automatic bit [1:0] either(bit [1:0] a, bit [1:0] b);
    if (a == YES || b == YES) return YES;
    if (a == MAYBE || b == MAYBE) return MAYBE;
    return NO;
  endfunction

  function automatic bit [1:0] both(bit [1:0] a, bit [1:0] b);
    if (a == NO || b == NO) return NO;
    if (a == YES && b == YES) return YES;
    return MAYBE;
  endfunction

  function automatic bit [1:0] word_valid(word_t w);
    if (w.valid_x) return MAYBE;
    return w.valid ? YES : NO;
  endfunction

  function automatic word_t bubble();
    word_t w;
    w = '0;
    w.data_x = 1'b1;
    return w;
  endfunction

  // Merge two possible outcomes into one word
  function automatic word_t merge(word_t a, word_t b);
    word_t w;
    w = a;
    w.valid_x = a.valid_x | b.valid_x | (a.valid != b.valid);
    w.valid = a.valid | b.valid;
    w.data_x = a.data_x | b.data_x | (a.data != b.data);
    w.parked = a.parked | b.parked;
    return w;
  endfunction

  // Find a staging half that the block would take
  function automatic bit requests_present(bit [431:0] stg);
    for (int k = 0; k < 8; k++) begin
      if (stg[54*k] && stg[54*k + 11 +: 16] != '0) return 1'b1;
      if (stg[54*k + 27] && stg[54*k + 38 +: 16] != '0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int shuffle(int o);
    return (o == PORTS - 1) ? o : (2 * o) % (PORTS - 1);
  endfunction

  // Find the tile of a staging SRAM from its instance path, which holds u_stage_ramN in the RTL and in both netlists
  function automatic int sram_tile(string path);
    for (int i = path.len() - 10; i >= 0; i--) begin
      if (path.substr(i, i + 8) == "stage_ram" && path[i+9] >= "0" && path[i+9] <= "7") return path[i+9] - "0";
    end
    return -1;
  endfunction

  class bfn_scoreboard;

    // Core domain registers
    word_t east_next [TILES][PORTS];
    word_t west_q [PORTS];
    word_t tile_west [TILES][PORTS];
    word_t tile_east [TILES][PORTS];
    word_t east_q [PORTS];
    word_t chain [TILES][PORTS][DEPTH];
    bit [SWITCHES-1:0] crossing [TILES];
    bit [PORTS-1:0] park [TILES];
    request_t request [TILES][8];
    word_t read_lane [TILES][8][LANES];
    word_t write_lane [TILES][8][LANES];
    bit [3:0] ram_data [TILES][ROWS][LANES];
    bit ram_x [TILES][ROWS][LANES];

    // Sticky error flags
    bit [1:0] err_flag [TILES];
    real err_change [TILES];
    bit [1:0] err_event [TILES];
    int err_steps [TILES];

    // Ring domain
    bit [31:0] ring_sr;
    bit [31:0] ring_sr_x;
    bit [9:0] config_value;
    bit [9:0] config_x;
    int ring_reset_recent;

    // Latest configuration change seen by the core
    real change_early;
    real change_late;
    bit [9:0] change_old;
    bit [9:0] change_old_x;
    bit [9:0] change_new;
    bit [9:0] change_new_x;
    bit change_open;

    real core_period;
    real ring_period;

    // Shuffle positions and the tiles that hold a word or may hold one
    int east_of [PORTS];
    bit busy [TILES];

    // SRAM enables of the last edge
    // The plans give the SRAM pins of that edge, which come from the staging registers and so do not see a
    // reset on the same edge.
    bit [1:0] ram_read_plan [TILES];
    bit [1:0] ram_write_plan [TILES];
    bit ram_read_en [TILES];
    bit ram_write_en [TILES];
    bit [15:0] ram_read_lanes [TILES];
    bit [15:0] ram_write_lanes [TILES];
    int ram_reads;
    int ram_writes;
    int bench_faults;

    function new(real core_period_ns, real ring_period_ns);
      core_period = core_period_ns;
      ring_period = ring_period_ns;
      for (int p = 0; p < PORTS; p++) east_of[p] = shuffle(p);
      for (int k = 0; k < TILES; k++) begin
        busy[k] = 1'b1;
        ram_read_plan[k] = NO;
        ram_write_plan[k] = NO;
        crossing[k] = '0;
        park[k] = '0;
        err_flag[k] = MAYBE;
        err_change[k] = 0.0;
        err_steps[k] = 0;
        for (int s = 0; s < 8; s++) request[k][s] = '0;
        for (int p = 0; p < PORTS; p++) begin
          tile_west[k][p] = bubble();
          tile_east[k][p] = bubble();
          for (int j = 0; j < DEPTH; j++) chain[k][p][j] = bubble();
        end
        for (int r = 0; r < ROWS; r++)
          for (int i = 0; i < LANES; i++) begin
            ram_data[k][r][i] = '0;
            ram_x[k][r][i] = 1'b1;
          end
      end
      for (int p = 0; p < PORTS; p++) begin
        west_q[p] = bubble();
        east_q[p] = bubble();
        east_q[p].valid_x = 1'b1;
      end
      ring_sr = '0;
      ring_sr_x = '1;
      config_value = '0;
      config_x = '1;
      ring_reset_recent = 0;
      change_open = 1'b0;
      change_early = 0.0;
      change_late = 0.0;
      change_old = '0;
      change_old_x = '1;
      change_new = '0;
      change_new_x = '1;
      ram_reads = 0;
      ram_writes = 0;
      bench_faults = 0;
    endfunction

    // Find the configuration as the core sees it at time t
    // A ring change takes effect 2 to 3 core cycles after its edge, so either value is accepted in between.
    function void config_seen(real t, output bit [9:0] value, output bit [9:0] unknown);
      if (t < change_early + 1.9 * core_period) begin
        value = change_old;
        unknown = change_old_x;
      end else if (t > change_late + 3.1 * core_period && !change_open) begin
        value = change_new;
        unknown = change_new_x;
      end else begin
        value = change_new;
        unknown = change_old_x | change_new_x | (change_old ^ change_new);
      end
    endfunction

    function bit [1:0] config_bit(real t, int index);
      bit [9:0] value;
      bit [9:0] unknown;
      config_seen(t, value, unknown);
      if (unknown[index]) return MAYBE;
      return value[index] ? YES : NO;
    endfunction

    // Record a configuration change for the core side
    function void config_change(real t, bit [9:0] value, bit [9:0] unknown, bit settled);
      if (!change_open) begin
        if (value == config_value && unknown == config_x) return;
        change_early = t;
        change_old = config_value;
        change_old_x = config_x;
      end
      change_late = t;
      change_new = value;
      change_new_x = unknown;
      change_open = !settled;
      config_value = value;
      config_x = unknown;
    endfunction

    // Switch, park, stage and insert the wave in tile k
    function void tile_cycle(int k, int edge_number);
      word_t out [PORTS];
      word_t live;
      word_t lane;
      request_t req;
      int slot;
      int o;
      bit [1:0] err;

      // Pass bubbles through a tile that holds no word, parks nothing and stages nothing
      // Nothing reads the data of a bubble, so every one leaves as the same word.
      err_event[k] = NO;
      slot = (edge_number - 4) & 7;
      req = request[k][slot];
      if (!busy[k] && park[k] == '0 && req.write_take == NO && req.read_take == NO) begin
        for (int p = 0; p < PORTS; p++) east_next[k][p] = bubble();
        return;
      end

      for (int s = 0; s < SWITCHES; s++) begin
        if (crossing[k][s]) begin
          out[2*s] = tile_west[k][2*s+1];
          out[2*s+1] = tile_west[k][2*s];
        end else begin
          out[2*s] = tile_west[k][2*s];
          out[2*s+1] = tile_west[k][2*s+1];
        end
      end

      // Exchange with park chains
      for (int p = 0; p < PORTS; p++) begin
        if (park[k][p]) begin
          live = out[p];
          live.parked = 1'b1;
          out[p] = chain[k][p][DEPTH-1];
          for (int j = DEPTH - 1; j > 0; j--) chain[k][p][j] = chain[k][p][j-1];
          chain[k][p][0] = live;
        end
      end

      // Remove staged words
      err = NO;
      if (req.write_take != NO) begin
        for (int i = 0; i < LANES; i++) begin
          if (req.wmask[i]) begin
            o = LANES * req.wgrp + i;
            lane = out[o];
            lane.data_x = lane.data_x | !lane.valid | lane.valid_x;
            lane.parked = 1'b1;
            write_lane[k][slot][i] = lane;
            if (word_valid(out[o]) != YES) err = either(err, (word_valid(out[o]) == NO && req.write_take == YES) ? YES : MAYBE);
            if (req.write_take == YES) out[o] = bubble();
            else out[o] = merge(out[o], bubble());
          end
        end
      end

      // Insert released words
      if (req.read_take != NO) begin
        for (int i = 0; i < LANES; i++) begin
          if (req.rmask[i]) begin
            o = LANES * req.rgrp + i;
            lane = read_lane[k][slot][i];
            lane.valid = 1'b1;
            lane.valid_x = 1'b0;
            lane.parked = 1'b1;
            if (word_valid(out[o]) != NO) err = either(err, (word_valid(out[o]) == YES && req.read_take == YES) ? YES : MAYBE);
            if (req.read_take == YES) out[o] = lane;
            else out[o] = merge(out[o], lane);
          end
        end
      end

      for (int p = 0; p < PORTS; p++) east_next[k][east_of[p]] = out[p];
      err_event[k] = err;
      if (err == YES) err_steps[k]++;
    endfunction

    // Update the sticky flag of tile k
    function void flag_update(int k, real t, bit [1:0] clear, bit ambiguous, bit reset);
      bit [1:0] next;
      if (reset) next = NO;
      else begin
        next = either(err_flag[k], err_event[k]);
        if (clear == YES) next = NO;
        else if (clear == MAYBE && next != NO) next = MAYBE;
        if (ambiguous && (next != NO || err_flag[k] != NO)) next = MAYBE;
      end
      if (next != err_flag[k]) begin
        err_flag[k] = next;
        err_change[k] = t;
      end
    endfunction

    // Step one core_clk edge at time t with the inputs sampled there
    function void core_step(drive_t in, edge_mode_t mode, real t, int edge_number);
      word_t arriving;
      request_t req;
      int slot;
      bit ambiguous;
      bit reset;
      bit [1:0] net_en;
      bit [1:0] stg_en;
      bit [1:0] clear;
      bit [1:0] take;
      bit [53:0] field;

      ambiguous = (mode == EDGE_AMBIGUOUS);
      reset = (mode == EDGE_RESET || mode == EDGE_RELEASE);
      if (mode == EDGE_RELEASE && (in.west_valid != '0 || in.upd != '0 || requests_present(in.stg))) bench_faults++;

      // Read SRAM rows for requests taken two edges ago
      slot = (edge_number - 2) & 7;
      for (int k = 0; k < TILES; k++) begin
        req = request[k][slot];
        ram_read_plan[k] = req.read_take;
        ram_read_en[k] = !reset && req.read_take != NO;
        ram_read_lanes[k] = ram_read_en[k] ? req.rmask : '0;
        if (ram_read_en[k]) begin
          ram_reads++;
          for (int i = 0; i < LANES; i++) begin
            read_lane[k][slot][i] = bubble();
            read_lane[k][slot][i].data = ram_data[k][req.rrow][i];
            read_lane[k][slot][i].data_x = ram_x[k][req.rrow][i];
            read_lane[k][slot][i].birth = edge_number;
          end
        end
      end

      // Run the tiles
      for (int k = 0; k < TILES; k++) begin
        err_event[k] = NO;
        if (!reset) tile_cycle(k, edge_number);
      end

      // Write SRAM rows for requests taken five edges ago
      slot = (edge_number - 5) & 7;
      for (int k = 0; k < TILES; k++) begin
        req = request[k][slot];
        ram_write_plan[k] = req.write_take;
        ram_write_en[k] = req.write_take != NO;
        ram_write_lanes[k] = ram_write_en[k] ? req.wmask : '0;
        if (ram_write_en[k]) begin
          ram_writes++;
          for (int i = 0; i < LANES; i++) begin
            if (req.wmask[i]) begin
              if (req.write_take == YES && !ambiguous && !reset) begin
                ram_data[k][req.wrow][i] = write_lane[k][slot][i].data;
                ram_x[k][req.wrow][i] = write_lane[k][slot][i].data_x;
              end else begin
                ram_x[k][req.wrow][i] = 1'b1;
              end
            end
          end
        end
      end

      // Load the top east register
      for (int p = 0; p < PORTS; p++) begin
        arriving = tile_east[TILES-1][p];
        if (arriving.valid && !arriving.valid_x && !reset && !ambiguous) begin
          east_q[p] = arriving;
        end else begin
          if (arriving.valid || arriving.valid_x) begin
            east_q[p].data_x = east_q[p].data_x | arriving.data_x | (east_q[p].data != arriving.data);
            east_q[p].parked = east_q[p].parked | arriving.parked;
          end
          east_q[p].valid = reset ? 1'b0 : arriving.valid;
          east_q[p].valid_x = reset ? 1'b0 : (arriving.valid_x | ambiguous);
        end
      end

      // Shift the tile boundary registers
      for (int k = TILES - 1; k >= 0; k--) begin
        busy[k] = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (reset) begin
            tile_west[k][p] = bubble();
            tile_east[k][p] = bubble();
          end else begin
            tile_west[k][p] = (k == 0) ? west_q[p] : tile_east[k-1][p];
            tile_east[k][p] = east_next[k][p];
            busy[k] |= tile_west[k][p].valid | tile_west[k][p].valid_x;
          end
        end
      end

      // Load the top west register
      net_en = config_bit(t, 0);
      for (int p = 0; p < PORTS; p++) begin
        west_q[p] = bubble();
        if (!reset && in.west_valid[p] && net_en != NO) begin
          west_q[p].valid = 1'b1;
          west_q[p].valid_x = (net_en == MAYBE);
          west_q[p].data = in.west_data[4*p +: 4];
          west_q[p].data_x = 1'b0;
          west_q[p].birth = edge_number;
        end
      end

      // Load control-bus and staging stage 1
      slot = edge_number & 7;
      for (int k = 0; k < TILES; k++) begin
        if (reset) begin
          crossing[k] = '0;
          park[k] = '0;
          for (int p = 0; p < PORTS; p++)
            for (int j = 0; j < DEPTH; j++) chain[k][p][j].valid = 1'b0;
          for (int p = 0; p < PORTS; p++)
            for (int j = 0; j < DEPTH; j++) chain[k][p][j].valid_x = 1'b0;
          for (int s = 0; s < 8; s++) request[k][s] = '0;
        end else begin
          if (in.upd[k]) begin
            for (int s = 0; s < SWITCHES; s++) begin
              crossing[k][s] = in.ctrl[CTRL_BITS*k + 3*s];
              park[k][2*s] = in.ctrl[CTRL_BITS*k + 3*s + 1];
              park[k][2*s+1] = in.ctrl[CTRL_BITS*k + 3*s + 2];
            end
          end else begin
            park[k] = '0;
          end
          field = in.stg[STG_BITS*k +: STG_BITS];
          stg_en = config_bit(t, 1 + k);
          req = '0;
          req.wrow = field[6:1];
          req.wgrp = field[10:7];
          req.wmask = field[26:11];
          req.rrow = field[33:28];
          req.rgrp = field[37:34];
          req.rmask = field[53:38];
          take = (field[0] && req.wmask != '0) ? YES : NO;
          req.write_take = both(take, stg_en);
          take = (field[27] && req.rmask != '0) ? YES : NO;
          req.read_take = both(take, stg_en);
          request[k][slot] = req;
        end
      end

      // Update sticky flags
      clear = config_bit(t, 9);
      if (config_bit(t + core_period, 9) != clear) clear = MAYBE;
      for (int k = 0; k < TILES; k++) flag_update(k, t, clear, ambiguous, reset);
    endfunction

    // Step one ring_clk edge at time t
    function void ring_step(bit shift, bit update, bit data_in, edge_mode_t mode, real t);
      bit [9:0] value;
      bit [7:0] flags;
      bit [7:0] flags_x;

      if (ring_reset_recent > 0) ring_reset_recent--;
      if (mode == EDGE_RESET || mode == EDGE_RELEASE) begin
        ring_sr = RING_RESET_VALUE;
        ring_sr_x = '0;
        ring_reset_recent = 4;
        config_change(t, CONFIG_RESET, '0, 1'b1);
        if ((shift || update) && mode == EDGE_RELEASE) bench_faults++;
        return;
      end
      if (mode == EDGE_AMBIGUOUS) begin
        ring_sr_x = ring_sr_x | (ring_sr ^ RING_RESET_VALUE);
        if (shift || update) begin
          ring_sr_x = '1;
          config_change(t, config_value, '1, 1'b0);
        end else if (config_value != CONFIG_RESET || config_x != '0) begin
          config_change(t, config_value, config_x | (config_value ^ CONFIG_RESET), 1'b0);
        end
        return;
      end
      if (shift) begin
        ring_sr = {data_in, ring_sr[31:1]};
        ring_sr_x = {1'b0, ring_sr_x[31:1]};
      end else if (update) begin
        value = ring_sr[9:0];
        // Take a flag as unknown while it may still be crossing, or while the ring's synchronizer recovers from reset
        for (int k = 0; k < TILES; k++) begin
          flags[k] = (err_flag[k] == YES);
          flags_x[k] = (err_flag[k] == MAYBE)
                     || (t - err_change[k] < 2.0 * core_period + 3.0 * ring_period)
                     || (ring_reset_recent > 0 && err_flag[k] != NO);
        end
        config_change(t, value, ring_sr_x[9:0], 1'b1);
        ring_sr = {BLOCK_ID, flags, 6'b0, value};
        ring_sr_x = {8'h00, flags_x, 6'b0, ring_sr_x[9:0]};
      end
    endfunction

  endclass

endpackage
