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

  // Error registers in one outcome that the crossings and resets leave open
  // The delay holds the aligned vector of core edge x at bits 8(x mod 32)+7:8(x mod 32).
  typedef struct packed {
    bit         known;
    bit         clear;
    bit         mode;
    bit [15:0]  clear_taken;
    bit [15:0]  mode_taken;
    bit [31:0]  cleared;
    bit [7:0]   flags;
    bit [7:0]   first;
    bit [7:0]   status;
    bit [255:0] delay;
  } capture_state_t;

  // Configuration bit on its way to the core
  typedef struct {
    bit  value;
    real early;
    real late;
    int  after_early;
    int  after_late;
  } crossing_t;

  localparam int CAPTURE_STATES = 64;
  localparam int CAPTURE_HISTORY = 64;

  // First-error capture, sticky flags and status register of the core domain, as the interface specifies them
  // Every outcome that a crossing or a reset leaves open is followed as a state of its own, so that a ring
  // update is given each status bit that some outcome and some sampling edge allow.
  class bfn_capture;
    capture_state_t states [$];
    crossing_t clear_crossings [$];
    crossing_t mode_crossings [$];
    bit last_clear;
    bit last_mode;
    bit reset_open;
    real last_edge_time;
    real ring_period;
    real edge_time [CAPTURE_HISTORY];
    bit [7:0] may_zero [CAPTURE_HISTORY];
    bit [7:0] may_one [CAPTURE_HISTORY];
    int most_states;
    int faults;

    function new(real ring_period_ns);
      capture_state_t state;
      ring_period = ring_period_ns;
      state = '0;
      states.push_back(state);
      last_clear = 1'b0;
      last_mode = 1'b0;
      reset_open = 1'b0;
      last_edge_time = -1.0;
      for (int i = 0; i < CAPTURE_HISTORY; i++) begin
        edge_time[i] = -1.0e9;
        may_zero[i] = '1;
        may_one[i] = '1;
      end
      most_states = 1;
      faults = 0;
    endfunction

    // Open a crossing of a configuration bit loaded between times early and late
    function crossing_t crossing(bit value, real early, real late);
      crossing_t item;
      item.value = value;
      item.early = early;
      item.late = late;
      item.after_early = (last_edge_time > early) ? 1 : 0;
      item.after_late = (last_edge_time > late) ? 1 : 0;
      return item;
    endfunction

    // Ring update at time t that loads err_clear and err_mode
    function void config_update(real t, bit clear, bit mode, bit unknown);
      if (unknown) begin
        faults++;
        return;
      end
      if (clear != last_clear) clear_crossings.push_back(crossing(clear, t, t));
      if (mode != last_mode) mode_crossings.push_back(crossing(mode, t, t));
      last_clear = clear;
      last_mode = mode;
    endfunction

    // Ring edge at which the ring's registers may see reset, or surely see it
    // The reset configuration crosses like an update, from the first edge that may reset the ring to the
    // first that surely does.
    function void ring_reset(real t, bit sure);
      crossing_t item;
      if (!reset_open) begin
        reset_open = 1'b1;
        clear_crossings.push_back(crossing(1'b0, t, sure ? t : 1.0e18));
        mode_crossings.push_back(crossing(1'b0, t, sure ? t : 1.0e18));
        last_clear = 1'b0;
        last_mode = 1'b0;
      end else if (sure && clear_crossings[clear_crossings.size() - 1].late > 1.0e17) begin
        item = clear_crossings[clear_crossings.size() - 1];
        item.late = t;
        item.after_late = (last_edge_time > t) ? 1 : 0;
        clear_crossings[clear_crossings.size() - 1] = item;
        item.value = 1'b0;
        item.early = mode_crossings[mode_crossings.size() - 1].early;
        item.after_early = mode_crossings[mode_crossings.size() - 1].after_early;
        mode_crossings[mode_crossings.size() - 1] = item;
      end
    endfunction

    function void ring_running(real t);
      if (reset_open && clear_crossings[clear_crossings.size() - 1].late > 1.0e17) ring_reset(t, 1'b1);
      reset_open = 1'b0;
    endfunction

    // Take the crossings of one bit that may or must act at this edge, branching where either is allowed
    // err_clear acts from the second or third core edge after its ring edge. The status register takes the newly
    // selected record one edge later than that, so err_mode is taken from the third or fourth.
    function void take_crossings(ref capture_state_t pending [$], input bit mode_bit);
      capture_state_t done [$];
      capture_state_t state;
      crossing_t item;
      int taken;
      int delay;
      while (pending.size() > 0) begin
        state = pending.pop_front();
        taken = mode_bit ? int'(state.mode_taken) : int'(state.clear_taken);
        if (mode_bit && taken < mode_crossings.size()) item = mode_crossings[taken];
        else if (!mode_bit && taken < clear_crossings.size()) item = clear_crossings[taken];
        else begin
          done.push_back(state);
          continue;
        end
        delay = mode_bit ? 1 : 0;
        if (item.after_late < 3 + delay && item.after_early < 2 + delay) begin
          done.push_back(state);
          continue;
        end
        if (item.after_late < 3 + delay) done.push_back(state);
        if (mode_bit) begin
          state.mode = item.value;
          state.mode_taken++;
        end else begin
          state.clear = item.value;
          state.clear_taken++;
        end
        pending.push_back(state);
      end
      pending = done;
    endfunction

    // Step one outcome through core edge x
    function capture_state_t step(capture_state_t state, int x, bit reset, bit [7:0] report);
      capture_state_t next;
      bit [7:0] kept;
      bit [7:0] vector;
      int slot;
      next = state;
      if (reset) begin
        next.known = 1'b1;
        next.flags = '0;
        next.first = '0;
        next.status = '0;
        next.delay = '0;
        next.cleared = x;
        return next;
      end
      if (!state.known) return next;

      // Status register, flags and the delay that discards reports while err_clear is seen
      next.status = state.mode ? state.first : state.flags;
      kept = state.clear ? 8'h00 : report;
      next.flags = state.clear ? 8'h00 : state.flags | report;
      for (int k = 0; k < 8; k++)
        if (kept[k]) next.delay[8 * ((x + 14 - 2 * k) % 32) + k] = 1'b1;
      slot = x % 32;
      vector = next.delay[8 * slot +: 8];
      next.delay[8 * slot +: 8] = '0;

      // First wave after the hold-off
      if (state.clear) begin
        next.first = '0;
        next.cleared = x;
      end else if (state.first == '0 && x >= int'(state.cleared) + 15 && vector != '0) begin
        next.first = vector;
      end

      // Forget the clear edge once its hold-off has passed, so that equal outcomes merge
      if (x >= int'(next.cleared) + 15) next.cleared = '0;
      return next;
    endfunction

    // Step every outcome through core edge x at time t
    // reset and report_maybe give what the edge may or may not see; report gives the reports it surely samples.
    function void core_edge(real t, int x, bit [1:0] reset, bit [7:0] report, bit [7:0] report_maybe);
      capture_state_t pending [$];
      capture_state_t next [$];
      capture_state_t state;
      bit duplicate;
      bit [7:0] extra;
      int slot;

      for (int i = 0; i < clear_crossings.size(); i++) begin
        if (t > clear_crossings[i].early) clear_crossings[i].after_early++;
        if (t > clear_crossings[i].late) clear_crossings[i].after_late++;
      end
      for (int i = 0; i < mode_crossings.size(); i++) begin
        if (t > mode_crossings[i].early) mode_crossings[i].after_early++;
        if (t > mode_crossings[i].late) mode_crossings[i].after_late++;
      end
      last_edge_time = t;

      foreach (states[i]) begin
        pending.delete();
        pending.push_back(states[i]);
        take_crossings(pending, 1'b0);
        take_crossings(pending, 1'b1);
        foreach (pending[j]) begin
          for (int seen = 0; seen < 2; seen++) begin
            if (seen == 1 && reset == NO) continue;
            if (seen == 0 && reset == YES) continue;
            extra = report_maybe;
            forever begin
              state = step(pending[j], x, seen == 1, report | extra);
              duplicate = 1'b0;
              foreach (next[n]) if (next[n] == state) duplicate = 1'b1;
              if (!duplicate) next.push_back(state);
              if (extra == '0) break;
              extra = (extra - 8'd1) & report_maybe;
            end
          end
        end
      end
      if (next.size() > CAPTURE_STATES) begin
        faults++;
        while (next.size() > CAPTURE_STATES) void'(next.pop_back());
      end
      if (next.size() > most_states) most_states = next.size();
      states = next;

      // Record what the status register may hold after this edge
      slot = x % CAPTURE_HISTORY;
      edge_time[slot] = t;
      may_zero[slot] = '0;
      may_one[slot] = '0;
      foreach (states[i]) begin
        if (!states[i].known) begin
          may_zero[slot] = '1;
          may_one[slot] = '1;
        end else begin
          may_zero[slot] |= ~states[i].status;
          may_one[slot] |= states[i].status;
        end
      end
    endfunction

    // Status bits that an update at ring edge time t may capture
    // A change at core edge x is captured from the fourth ring edge after x, may be at the third, and is not at
    // the second. A core edge on the very time of the second ring edge before t may also be captured, as the
    // simulator orders the two edges freely.
    function void status_at(real t, output bit [7:0] zero, output bit [7:0] one);
      real sure_before;
      real maybe_until;
      real latest;
      int from;
      sure_before = t - 3.0 * ring_period - 0.001;
      maybe_until = t - 2.0 * ring_period + 0.001;
      from = -1;
      latest = -1.0e9;
      for (int i = 0; i < CAPTURE_HISTORY; i++)
        if (edge_time[i] < sure_before && edge_time[i] > latest) begin
          latest = edge_time[i];
          from = i;
        end
      if (from < 0) begin
        zero = '1;
        one = '1;
        return;
      end
      zero = may_zero[from];
      one = may_one[from];
      for (int i = 0; i < CAPTURE_HISTORY; i++)
        if (edge_time[i] > latest && edge_time[i] <= maybe_until) begin
          zero |= may_zero[i];
          one |= may_one[i];
        end
    endfunction

  endclass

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

    // First-error capture, which predicts the error status in place of the sticky flags when capture_on is set
    // The status bits that the latest update may capture, and those of the update before it, whose capture
    // the latest access shifted out
    bfn_capture capture;
    bit capture_on;
    bit [7:0] report_next;
    bit [7:0] report_next_maybe;
    bit [7:0] status_may_zero;
    bit [7:0] status_may_one;
    bit [7:0] shown_may_zero;
    bit [7:0] shown_may_one;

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
      capture = new(ring_period_ns);
      capture_on = 1'b0;
      report_next = '0;
      report_next_maybe = '0;
      status_may_zero = '1;
      status_may_one = '1;
      shown_may_zero = '1;
      shown_may_one = '1;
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

      // Step the capture with the reports that the block samples at this edge, and keep those of the next
      // A tile's error register may miss its report on an edge that may see reset.
      if (capture_on) begin
        capture.core_edge(t, edge_number, (mode == EDGE_RESET) ? YES : (mode == EDGE_RUN) ? NO : MAYBE,
                          report_next, report_next_maybe);
        for (int k = 0; k < TILES; k++) begin
          report_next[k] = (err_event[k] == YES && !ambiguous);
          report_next_maybe[k] = (err_event[k] == MAYBE) || (err_event[k] == YES && ambiguous);
        end
      end
    endfunction

    // Step one ring_clk edge at time t
    function void ring_step(bit shift, bit update, bit data_in, edge_mode_t mode, real t);
      bit [9:0] value;
      bit [7:0] flags;
      bit [7:0] flags_x;
      bit err_mode;
      bit err_mode_x;

      if (ring_reset_recent > 0) ring_reset_recent--;
      if (mode == EDGE_RESET || mode == EDGE_RELEASE) begin
        ring_sr = RING_RESET_VALUE;
        ring_sr_x = '0;
        ring_reset_recent = 4;
        config_change(t, CONFIG_RESET, '0, 1'b1);
        if ((shift || update) && mode == EDGE_RELEASE) bench_faults++;
        if (capture_on) begin
          capture.ring_reset(t, 1'b1);
          status_may_zero = '1;
          status_may_one = '0;
        end
        return;
      end
      if (mode == EDGE_AMBIGUOUS) begin
        if (capture_on) capture.ring_reset(t, 1'b0);
        ring_sr_x = ring_sr_x | (ring_sr ^ RING_RESET_VALUE);
        if (shift || update) begin
          ring_sr_x = '1;
          config_change(t, config_value, '1, 1'b0);
        end else if (config_value != CONFIG_RESET || config_x != '0) begin
          config_change(t, config_value, config_x | (config_value ^ CONFIG_RESET), 1'b0);
        end
        return;
      end
      if (capture_on) capture.ring_running(t);
      if (shift) begin
        ring_sr = {data_in, ring_sr[31:1]};
        ring_sr_x = {1'b0, ring_sr_x[31:1]};
      end else if (update) begin
        value = ring_sr[9:0];
        err_mode = (ring_sr[15:10] == 6'b000001);
        err_mode_x = |ring_sr_x[15:10];
        if (capture_on) begin
          shown_may_zero = status_may_zero;
          shown_may_one = status_may_one;
          capture.status_at(t, status_may_zero, status_may_one);
          flags = status_may_one & ~status_may_zero;
          flags_x = status_may_one & status_may_zero;
          capture.config_update(t, value[9], err_mode, ring_sr_x[9] | err_mode_x);
        end else begin
          // Take a flag as unknown while it may still be crossing, or while the ring's synchronizer recovers from reset
          for (int k = 0; k < TILES; k++) begin
            flags[k] = (err_flag[k] == YES);
            flags_x[k] = (err_flag[k] == MAYBE)
                       || (t - err_change[k] < 2.0 * core_period + 3.0 * ring_period)
                       || (ring_reset_recent > 0 && err_flag[k] != NO);
          end
        end
        config_change(t, value, ring_sr_x[9:0], 1'b1);
        ring_sr = {BLOCK_ID, flags, 5'b0, err_mode, value};
        ring_sr_x = {8'h00, flags_x, 5'b0, err_mode_x, ring_sr_x[9:0]};
      end
    endfunction

  endclass

endpackage
