// Hoya-BFN top-level testbench

`timescale 1ns / 1ps

module hoya_bfn_tb;

  import bfn_tb_pkg::*;

  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.371;
  localparam int MAX_PRINTS = 40;

  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_WORKLOAD,
    TRAFFIC_QUARTER,
    TRAFFIC_RANDOM
  } traffic_t;

  typedef struct {
    int       edge_number;
    int       port;
    bit       valid;
    bit [3:0] data;
    string    what;
  } expectation_t;

  // Run options
  string test_name;
  string case_name;
  int seed;
  real core_period;
  real core_low;
  real core_high;
  real watchdog_ns;
  bit running = 1'b0;

  // Ports
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [1023:0] west_data_i;
  logic [255:0] west_valid_i;
  logic [1023:0] east_data_o;
  logic [255:0] east_valid_o;
  logic [3071:0] ctrl_i;
  logic [7:0] ctrl_upd_i;
  logic [431:0] stg_ctrl_i;
  logic ring_data_i;
  logic ring_shift_i;
  logic ring_update_i;
  logic ring_data_o;
  logic scan_en;
  logic [32:0] scan_in;
  logic [32:0] scan_out;

  hoya_bfn dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .west_data_i   (west_data_i),
    .west_valid_i  (west_valid_i),
    .east_data_o   (east_data_o),
    .east_valid_o  (east_valid_o),
    .ctrl_i        (ctrl_i),
    .ctrl_upd_i    (ctrl_upd_i),
    .stg_ctrl_i    (stg_ctrl_i),
    .ring_data_i   (ring_data_i),
    .ring_shift_i  (ring_shift_i),
    .ring_update_i (ring_update_i),
    .ring_data_o   (ring_data_o),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bfn_scoreboard sb;

  // Core side state
  int edge_number;
  bit core_rst_next;
  bit random_pins;
  bit ignored_inputs;
  int core_history [4];
  edge_mode_t core_mode;
  drive_t schedule [64];
  bit schedule_raw [64];
  int quiet_edge [64];
  expectation_t expectations [$];
  traffic_t traffic;
  int traffic_start;

  // Ring side state
  int ring_edge;
  bit ring_shift_next;
  bit ring_update_next;
  bit ring_data_next;
  bit ring_rst_next;
  bit random_ring_pins;
  int ring_history [4];
  edge_mode_t ring_mode;
  real last_ring_edge_time;
  bit [31:0] ring_shifted;
  bit [9:0] ring_config;
  bit ring_err_mode;

  // Checks and figures
  int failures;
  int prints;
  int plan_faults;
  int checked_cycles;
  logic [3:0] last_valid_data [256];
  bit seen_valid [256];
  logic [1023:0] idle_data;
  bit idle_watch;
  int measure_from;
  int measure_to;
  longint measured_bits;
  int latency_max;
  int latency_min;
  int latency_words;
  int sram_enable_steps;
  logic sram_wen_seen [8];
  logic sram_ren_seen [8];
  int sram_write_base [8];
  int sram_read_base [8];
  bit [1:0] sram_write_plan [8];
  bit [1:0] sram_read_plan [8];
  int sram_first_edge;
  int sram_unsure_until;
  longint sram_checks;
  int sram_index [8];
  bit sram_found;
  longint valid_checks;
  longint data_checks;
  longint valid_words;

  // Traffic knobs
  int density;
  int update_chance;
  int park_limit;
  int stage_chance;
  bit [255:0] quarter_ports;
  bit [127:0] planned_cross [8];

  // Reporting

  function automatic void fail(string text);
    failures++;
    if (prints < MAX_PRINTS) $display("BENCH FAIL %s edge %0d: %s", test_name, edge_number, text);
    else if (prints == MAX_PRINTS) $display("BENCH FAIL %s: further mismatches not printed", test_name);
    prints++;
  endfunction

  function automatic void note(string text);
    $display("[%0t ps edge %0d] %s: %s", $time, edge_number, test_name, text);
  endfunction

  // Random stimulus functions

  function automatic int pick(int limit);
    return $urandom_range(limit - 1, 0);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic bit [1023:0] random_data();
    bit [1023:0] value;
    for (int i = 0; i < 32; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic int rotate(int position, int steps);
    int result;
    result = position;
    for (int i = 0; i < steps; i++) result = shuffle(result);
    return result;
  endfunction

  // Find the west port whose unparked path reaches a tile position
  function automatic int port_for(int position, int tile);
    return rotate(position, 8 - tile);
  endfunction

  // Schedule port values by core edge

  function automatic bit writable(int edge_at);
    if (edge_at < edge_number || edge_at >= edge_number + 60) begin
      plan_faults++;
      if (plan_faults < 5) $display("BENCH FAIL %s: plan for edge %0d outside the window at edge %0d", test_name, edge_at, edge_number);
      return 1'b0;
    end
    return quiet_edge[edge_at & 63] != edge_at;
  endfunction

  function automatic void send(int wave, int port, bit [3:0] data);
    if (!writable(wave)) return;
    schedule[wave & 63].west_valid[port] = 1'b1;
    schedule[wave & 63].west_data[4*port +: 4] = data;
  endfunction

  // Plan the control of a wave at tile k, sampled at wave + 2k + 1
  function automatic void put_ctrl(int wave, int k, bit [127:0] cross_bits, bit [255:0] park_bits);
    int at;
    bit [383:0] slice;
    at = wave + 2 * k + 1;
    if (!writable(at)) return;
    for (int s = 0; s < 128; s++) slice[3*s +: 3] = {park_bits[2*s+1], park_bits[2*s], cross_bits[s]};
    schedule[at & 63].upd[k] = 1'b1;
    schedule[at & 63].ctrl[384*k +: 384] |= slice;
  endfunction

  // Plan a staging request of a wave at tile k, sampled at wave + 2k - 2
  function automatic void put_write(int wave, int k, int row, int group, bit [15:0] mask);
    int at;
    at = wave + 2 * k - 2;
    if (!writable(at)) return;
    schedule[at & 63].stg[54*k] = 1'b1;
    schedule[at & 63].stg[54*k + 1 +: 6] = row;
    schedule[at & 63].stg[54*k + 7 +: 4] = group;
    schedule[at & 63].stg[54*k + 11 +: 16] |= mask;
  endfunction

  function automatic void put_read(int wave, int k, int row, int group, bit [15:0] mask);
    int at;
    at = wave + 2 * k - 2;
    if (!writable(at)) return;
    schedule[at & 63].stg[54*k + 27] = 1'b1;
    schedule[at & 63].stg[54*k + 28 +: 6] = row;
    schedule[at & 63].stg[54*k + 34 +: 4] = group;
    schedule[at & 63].stg[54*k + 38 +: 16] |= mask;
  endfunction

  // Plan a raw staging request field, including ones that the block must drop
  function automatic void put_request(int wave, int k, bit [53:0] field);
    int at;
    at = wave + 2 * k - 2;
    if (!writable(at)) return;
    schedule[at & 63].stg[54*k +: 54] = field;
  endfunction

  function automatic void make_quiet(int edge_at);
    schedule[edge_at & 63] = '0;
    schedule_raw[edge_at & 63] = 1'b0;
    quiet_edge[edge_at & 63] = edge_at;
  endfunction

  function automatic void expect_word(int edge_at, int port, bit valid, bit [3:0] data, string what);
    expectation_t item;
    item.edge_number = edge_at;
    item.port = port;
    item.valid = valid;
    item.data = data;
    item.what = what;
    expectations.push_back(item);
  endfunction

  // Classify an edge by the reset input sampled at the last four edges
  // The edge after the second accepted one may or may not see reset, so the bench keeps it quiet.

  function automatic edge_mode_t mode_of(int history [4]);
    if (history[2] == 0) return EDGE_RESET;
    if (history[3] == 0 && history[2] == 1) return EDGE_RELEASE;
    if (history[0] != 1 || history[1] != 1 || history[2] != 1) return EDGE_AMBIGUOUS;
    return EDGE_RUN;
  endfunction

  // Check the outputs just before each core edge

  function automatic void check_outputs();
    word_t w;
    logic valid;
    logic [3:0] data;
    int latency;
    int count;
    expectation_t item;

    for (int p = 0; p < 256; p++) begin
      w = sb.east_q[p];
      valid = east_valid_o[p];
      data = east_data_o[4*p +: 4];
      valid_checks += !w.valid_x;
      data_checks += !w.data_x;
      valid_words += !w.valid_x && w.valid;
      if (!w.valid_x && valid !== w.valid)
        fail($sformatf("east_valid_o[%0d] expected %0b seen %b", p, w.valid, valid));
      if (!w.data_x && data !== w.data)
        fail($sformatf("east_data_o[%0d] (valid %b) expected %h seen %h", p, valid, w.data, data));
      if (!w.valid_x && w.valid && !w.parked && !w.data_x && valid === 1'b1 && data === w.data) begin
        latency = edge_number - int'(w.birth);
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        latency_words++;
      end

      // Check held data during bubbles
      if (core_mode != EDGE_RUN) seen_valid[p] = 1'b0;
      else if (valid === 1'b1) begin
        seen_valid[p] = 1'b1;
        last_valid_data[p] = data;
      end else if (seen_valid[p] && data !== last_valid_data[p]) begin
        fail($sformatf("east_data_o[%0d] changed during a bubble: held %h seen %h", p, last_valid_data[p], data));
      end
    end

    // Check idle ports
    if (idle_watch) begin
      if (east_valid_o !== '0) fail($sformatf("valid word left while idle: east_valid_o %h", east_valid_o));
      if (east_data_o !== idle_data) fail("east_data_o changed while idle");
    end
    idle_data = east_data_o;

    // Check directed expectations
    for (int i = expectations.size() - 1; i >= 0; i--) begin
      if (expectations[i].edge_number > edge_number) continue;
      if (expectations[i].edge_number == edge_number) begin
        item = expectations[i];
        if (east_valid_o[item.port] !== item.valid || (item.valid && east_data_o[4*item.port +: 4] !== item.data))
          fail($sformatf("%s: port %0d expected valid %0b data %h, seen valid %b data %h", item.what, item.port,
                         item.valid, item.data, east_valid_o[item.port], east_data_o[4*item.port +: 4]));
      end
      expectations.delete(i);
    end

    case_check();

    // Count delivered bits
    if (edge_number >= measure_from && edge_number < measure_to) begin
      count = 0;
      for (int p = 0; p < 256; p++) count += (east_valid_o[p] === 1'b1) ? 4 : 0;
      measured_bits += count;
    end
    checked_cycles++;
  endfunction

  // Give bubbles random data, idle control slices random bits and idle staging halves dropped requests
  function automatic void fill_ignored(ref drive_t planned);
    bit [1023:0] junk;
    bit [31:0] bits;
    junk = random_data();
    for (int p = 0; p < 256; p++)
      if (!planned.west_valid[p]) planned.west_data[4*p +: 4] = junk[4*p +: 4];
    for (int k = 0; k < 8; k++) begin
      if (!planned.upd[k])
        for (int i = 0; i < 12; i++) planned.ctrl[384*k + 32*i +: 32] = $urandom;
      bits = $urandom;
      if (!planned.stg[54*k]) begin
        planned.stg[54*k + 1 +: 26] = bits[25:0];
        if (bits[31:30] == 2'b11) begin
          planned.stg[54*k] = 1'b1;
          planned.stg[54*k + 11 +: 16] = '0;
        end
      end
      bits = $urandom;
      if (!planned.stg[54*k + 27]) begin
        planned.stg[54*k + 28 +: 26] = bits[25:0];
        if (bits[31:30] == 2'b11) begin
          planned.stg[54*k + 27] = 1'b1;
          planned.stg[54*k + 38 +: 16] = '0;
        end
      end
    end
  endfunction

  // Compare one SRAM port's enable and clock edges on the last edge with the plan
  function automatic void check_sram_port(int k, string what, bit [1:0] plan, logic enable, int clocks);
    bit done;
    bit idle;
    string expected;
    done = (enable === 1'b1 && clocks == 1);
    idle = (enable === 1'b0 && clocks == 0);
    sram_checks++;
    if (plan == YES && done) return;
    if (plan == NO && idle) return;
    if (plan == MAYBE && (done || idle)) return;
    if (plan == YES) expected = "an access";
    else if (plan == NO) expected = "none";
    else expected = "either";
    fail($sformatf("SRAM %0d %s enable %b with %0d clock edges on edge %0d, planned %s", k, what, enable, clocks,
                   edge_number - 1, expected));
  endfunction

  // Find each tile's staging SRAM among the model's instances
  function automatic void find_srams();
    int count [8];
    int k;
    for (k = 0; k < 8; k++) begin
      sram_index[k] = -1;
      count[k] = 0;
    end
    if (fakeregfile_64x64_pins::instances > fakeregfile_64x64_pins::MAX_INSTANCES)
      fail($sformatf("%0d SRAM instances, more than the model can follow", fakeregfile_64x64_pins::instances));
    for (int i = 0; i < fakeregfile_64x64_pins::instances && i < fakeregfile_64x64_pins::MAX_INSTANCES; i++) begin
      k = sram_tile(fakeregfile_64x64_pins::name[i]);
      if (k < 0) begin
        fail($sformatf("SRAM %s belongs to no tile", fakeregfile_64x64_pins::name[i]));
        continue;
      end
      sram_index[k] = i;
      count[k]++;
    end
    for (k = 0; k < 8; k++)
      if (count[k] != 1) fail($sformatf("%0d staging SRAMs found for tile %0d, expected 1", count[k], k));
    sram_found = 1'b1;
  endfunction

  // Check the SRAM pins of the last edge, then sample them for the coming one
  // The pins are checked from the edge after the first reset, and not for five edges after an edge that may
  // or may not have seen reset.
  function automatic void check_sram_pins();
    int i;
    if (!sram_found) find_srams();
    for (int k = 0; k < 8; k++) begin
      i = sram_index[k];
      if (i < 0) continue;
      if (sram_first_edge >= 0 && edge_number - 1 >= sram_first_edge && edge_number - 1 > sram_unsure_until) begin
        check_sram_port(k, "write", sram_write_plan[k], sram_wen_seen[k],
                        fakeregfile_64x64_pins::write_clocks[i] - sram_write_base[k]);
        check_sram_port(k, "read", sram_read_plan[k], sram_ren_seen[k],
                        fakeregfile_64x64_pins::read_clocks[i] - sram_read_base[k]);
      end
      sram_write_base[k] = fakeregfile_64x64_pins::write_clocks[i];
      sram_read_base[k] = fakeregfile_64x64_pins::read_clocks[i];
      sram_wen_seen[k] = fakeregfile_64x64_pins::wen[i];
      sram_ren_seen[k] = fakeregfile_64x64_pins::ren[i];
    end
  endfunction

  // Drive the core ports and step the scoreboard

  function automatic void drive_core();
    drive_t planned;
    drive_t seen;
    bit raw;
    int slot;

    check_sram_pins();

    slot = edge_number & 63;
    planned = schedule[slot];
    raw = schedule_raw[slot];
    schedule[slot] = '0;
    schedule_raw[slot] = 1'b0;
    core_rst_n = core_rst_next;

    if (random_pins && !core_rst_n) begin
      planned.west_data = random_data();
      planned.west_valid = random_data();
      for (int i = 0; i < 3; i++) planned.ctrl[1024*i +: 1024] = random_data();
      planned.upd = $urandom;
      planned.stg = {random_data(), random_data()};
      raw = 1'b1;
    end

    // Fill every input field that the block must ignore
    if (ignored_inputs && !raw) begin
      fill_ignored(planned);
      raw = 1'b1;
    end

    if (raw) begin
      west_data_i = planned.west_data;
      ctrl_i = planned.ctrl;
    end else begin
      for (int p = 0; p < 256; p++)
        if (planned.west_valid[p]) west_data_i[4*p +: 4] = planned.west_data[4*p +: 4];
      for (int k = 0; k < 8; k++)
        if (planned.upd[k]) ctrl_i[384*k +: 384] = planned.ctrl[384*k +: 384];
    end
    west_valid_i = planned.west_valid;
    ctrl_upd_i = planned.upd;
    stg_ctrl_i = planned.stg;

    seen.west_data = west_data_i;
    seen.west_valid = west_valid_i;
    seen.ctrl = ctrl_i;
    seen.upd = ctrl_upd_i;
    seen.stg = stg_ctrl_i;

    for (int i = 3; i > 0; i--) core_history[i] = core_history[i-1];
    core_history[0] = core_rst_n;
    core_mode = mode_of(core_history);
    sb.core_step(seen, core_mode, $realtime + core_low, edge_number);
    for (int k = 0; k < 8; k++) begin
      sram_write_plan[k] = sb.ram_write_plan[k];
      sram_read_plan[k] = sb.ram_read_plan[k];
    end
    if (core_mode == EDGE_RESET && sram_first_edge < 0) sram_first_edge = edge_number + 1;
    if (core_mode == EDGE_AMBIGUOUS) sram_unsure_until = edge_number + 5;

    // Check SRAM enables against staging steps
    for (int k = 0; k < 8; k++) begin
      if (sb.ram_read_en[k] || sb.ram_write_en[k]) sram_enable_steps++;
      assert (!sb.ram_read_en[k] || sb.ram_read_lanes[k] != '0)
        else $error("SRAM %0d enabled for a read that releases no word", k);
      assert (!sb.ram_write_en[k] || sb.ram_write_lanes[k] != '0)
        else $error("SRAM %0d enabled for a write that stages no word", k);
    end
    edge_number++;
  endfunction

  initial begin : core_clock
    core_clk = 1'b0;
    wait (running);
    forever begin
      check_outputs();
      drive_core();
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // Drive the ring ports and step the scoreboard

  initial begin : ring_clock
    ring_clk = 1'b0;
    wait (running);
    #(RING_PHASE);
    forever begin
      if (!sb.ring_sr_x[0] && ring_data_o !== sb.ring_sr[0])
        fail($sformatf("ring_data_o expected %0b seen %b (ring edge %0d)", sb.ring_sr[0], ring_data_o, ring_edge));
      ring_rst_n = ring_rst_next;
      ring_shift_i = ring_shift_next;
      ring_update_i = ring_update_next;
      ring_data_i = ring_data_next;
      if (random_ring_pins && !ring_rst_n) begin
        ring_shift_i = $urandom;
        ring_update_i = $urandom;
        ring_data_i = $urandom;
      end
      if (ring_shift_i) ring_shifted = {ring_data_o, ring_shifted[31:1]};
      #(RING_PERIOD / 2) ring_clk = 1'b1;
      last_ring_edge_time = $realtime;

      // Step the scoreboard in the edge's own time step
      // It reads only inputs that the bench changes at least 50 ps away from a ring edge.
      for (int i = 3; i > 0; i--) ring_history[i] = ring_history[i-1];
      ring_history[0] = ring_rst_n;
      ring_mode = mode_of(ring_history);
      sb.ring_step(ring_shift_i, ring_update_i, ring_data_i, ring_mode, last_ring_edge_time);
      ring_edge++;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
    end
  end

  // Plan traffic two waves ahead of the west port

  function automatic void plan_wave(int wave);
    int n;
    bit [127:0] cross_bits;
    bit [255:0] park_bits;
    bit [255:0] valid_bits;
    bit [255:0] next_valid;
    bit [1023:0] data;
    int parks;
    int group;

    n = wave - traffic_start;
    data = random_data();
    case (traffic)
      TRAFFIC_WORKLOAD: begin
        if (writable(wave)) begin
          schedule[wave & 63].west_valid = '1;
          schedule[wave & 63].west_data = data;
        end
        for (int k = 0; k < 8; k++) begin
          cross_bits = {$urandom, $urandom, $urandom, $urandom};
          park_bits = {64{4'b0001 << ((n + k) % 4)}};
          put_ctrl(wave, k, cross_bits, park_bits);
          planned_cross[k] = cross_bits;
          if (n >= 40 * DEPTH + 16) begin
            group = (5 * n + 3 * k) % 16;
            put_write(wave, k, wave % 64, group, 16'hFFFF);
            put_read(wave, k, (wave + 56) % 64, group, 16'hFFFF);
          end
        end
      end
      TRAFFIC_QUARTER: begin
        valid_bits = quarter_ports;
        for (int p = 0; p < 256; p++) if (valid_bits[p]) send(wave, p, data[4*p +: 4]);
        for (int k = 0; k < 8; k++) begin
          cross_bits = planned_cross[k];
          for (int s = 0; s < 128; s++)
            if (valid_bits[2*s] || valid_bits[2*s+1]) cross_bits[s] = $urandom;
          planned_cross[k] = cross_bits;
          put_ctrl(wave, k, cross_bits, '0);
          for (int s = 0; s < 128; s++) begin
            next_valid[shuffle(2*s)] = cross_bits[s] ? valid_bits[2*s+1] : valid_bits[2*s];
            next_valid[shuffle(2*s+1)] = cross_bits[s] ? valid_bits[2*s] : valid_bits[2*s+1];
          end
          valid_bits = next_valid;
        end
      end
      TRAFFIC_RANDOM: begin
        for (int p = 0; p < 256; p++) if (chance(density)) send(wave, p, data[4*p +: 4]);
        for (int k = 0; k < 8; k++) begin
          if (chance(update_chance)) begin
            cross_bits = {$urandom, $urandom, $urandom, $urandom};
            park_bits = '0;
            parks = (park_limit > 0) ? pick(park_limit + 1) : 0;
            for (int j = 0; j < parks; j++) park_bits[pick(256)] = 1'b1;
            put_ctrl(wave, k, cross_bits, park_bits);
          end
          if (chance(stage_chance)) put_write(wave, k, pick(64), pick(16), random_mask());
          if (chance(stage_chance)) put_read(wave, k, pick(64), pick(16), random_mask());
        end
      end
      default: ;
    endcase
  endfunction

  function automatic bit [15:0] random_mask();
    case (pick(4))
      0: return 16'h1 << pick(16);
      1: return $urandom;
      2: return 16'hFFFF;
      default: return (16'h1 << pick(16)) | (16'h1 << pick(16));
    endcase
  endfunction

  initial begin : planner
    wait (running);
    forever begin
      @(posedge core_clk);
      if (traffic != TRAFFIC_NONE) plan_wave(edge_number + 2);
    end
  end

  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Return just after core edge number edge_at
  task automatic wait_until(int edge_at);
    while (edge_number <= edge_at) @(posedge core_clk);
  endtask

  task automatic ring_wait(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Hold core reset for a number of edges and return r, the first edge that samples it high
  task automatic core_reset(int cycles, output int release_edge);
    core_rst_next = 1'b0;
    wait_until(edge_number + cycles - 1);
    core_rst_next = 1'b1;
    release_edge = edge_number;
    make_quiet(release_edge + 2);
  endtask

  // Start with both resets asserted, release them and wait until the configuration is known
  task automatic bring_up();
    int core_release;
    int ring_release;
    bit [9:0] value;
    bit [9:0] unknown;
    fork
      begin
        ring_wait(4);
        ring_rst_next = 1'b1;
        ring_release = ring_edge + 1;
      end
      begin
        wait_until(3);
        core_rst_next = 1'b1;
        core_release = edge_number;
        make_quiet(core_release + 2);
      end
    join
    wait_until(core_release + 3);
    while (ring_edge < ring_release + 3) @(posedge ring_clk);
    do begin
      @(posedge core_clk);
      sb.config_seen($realtime + core_period, value, unknown);
    end while (unknown != '0);
    note($sformatf("out of reset, core edge r=%0d, ring edge r=%0d", core_release, ring_release));
  endtask

  // Shift a word in while the last capture shifts out, then update

  task automatic ring_access(bit [31:0] value, output bit [31:0] shifted_out, input bit aligned = 1'b0);
    if (!aligned) @(posedge ring_clk);
    for (int i = 0; i < 32; i++) begin
      ring_shift_next = 1'b1;
      ring_data_next = value[i];
      @(posedge ring_clk);
    end
    ring_shift_next = 1'b0;
    ring_update_next = 1'b1;
    @(posedge ring_clk);
    ring_update_next = 1'b0;
    ring_config = value[9:0];
    ring_err_mode = (value[15:10] == 6'b000001);
    #0.01;
    shifted_out = ring_shifted;
  endtask

  // Capture the status with an update alone, which reapplies the configuration held in the chain
  task automatic ring_capture();
    @(posedge ring_clk);
    ring_update_next = 1'b1;
    @(posedge ring_clk);
    ring_update_next = 1'b0;
  endtask

  function automatic bit [31:0] config_word(bit err_clear, bit [7:0] stg_en, bit net_en);
    return {22'b0, err_clear, stg_en, net_en};
  endfunction

  // Capture the status now and read it while writing value
  task automatic ring_status(bit [31:0] value, bit [7:0] flags, string what);
    bit [31:0] status;
    bit [9:0] held;
    ring_capture();
    held = ring_config;
    ring_access(value, status, 1'b1);
    if (status[31:24] !== BLOCK_ID) fail($sformatf("%s: block id %h", what, status[31:24]));
    if (status[23:16] !== flags) fail($sformatf("%s: error flags expected %h seen %h", what, flags, status[23:16]));
    if (status[15:0] !== {6'b0, held}) fail($sformatf("%s: configuration read %h, expected %h", what, status[15:0], held));
    note($sformatf("%s: ring reads %h", what, status));
  endtask

  // Write the next configuration and check the capture of the last update as it shifts out
  task automatic ring_write(bit [31:0] value, string what);
    bit [31:0] status;
    bit [9:0] held;
    held = ring_config;
    ring_access(value, status);
    if (status[31:24] !== BLOCK_ID) fail($sformatf("%s: block id %h", what, status[31:24]));
    if (status[15:0] !== {6'b0, held}) fail($sformatf("%s: configuration read %h, expected %h", what, status[15:0], held));
    note($sformatf("%s: ring reads %h", what, status));
  endtask

  // Report figures and the verdict

  task automatic finish_run();
    wait_edges(24);
    traffic = TRAFFIC_NONE;
    wait_edges(4);
    $display("FIGURE cycles %0d", checked_cycles);
    note($sformatf("%0d cycles checked, %0d SRAM enable steps predicted, %0d reads, %0d writes",
                   checked_cycles, sram_enable_steps, sb.ram_reads, sb.ram_writes));
    note($sformatf("%0d valid bits and %0d data words compared, %0d valid words seen", valid_checks, data_checks, valid_words));
    for (int k = 0; k < 8; k++)
      if (sb.err_steps[k] != 0) note($sformatf("tile %0d flagged %0d schedule errors", k, sb.err_steps[k]));
    note($sformatf("%0d SRAM port checks against the plan", sram_checks));
    if (sram_checks == 0) fail("no SRAM port was checked");
    if (sb.bench_faults != 0) begin
      $display("BENCH FAIL %s: %0d inputs presented on edges that the bench must keep quiet", test_name, sb.bench_faults);
      failures++;
    end
    if (plan_faults != 0) failures++;
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, failures);
      $error("testbench mismatches");
    end
    $finish;
  endtask

  typedef struct {
    bit       valid;
    bit [3:0] data;
  } parked_t;

  bit used_output [8][256];

  // Pick a tile output whose park chain has not been used in this run
  function automatic int fresh_output(int k);
    int o;
    do o = pick(256); while (used_output[k][o]);
    used_output[k][o] = 1'b1;
    return o;
  endfunction

  function automatic bit [3:0] fresh_data(bit [3:0] avoid);
    bit [3:0] value;
    do value = $urandom; while (value == avoid);
    return value;
  endfunction

  function automatic bit [255:0] one_hot(int o);
    bit [255:0] bits;
    bits = '0;
    bits[o] = 1'b1;
    return bits;
  endfunction

  // Wait until every directed expectation has been checked
  task automatic drain();
    while (expectations.size() != 0) @(posedge core_clk);
    wait_edges(2);
  endtask

  // Run full load

  task automatic run_workload();
    longint bits;
    bring_up();
    traffic_start = edge_number + 2;
    traffic = TRAFFIC_WORKLOAD;
    note("full load: 256 words a step, settings changing every step, 64 parks and 16 staged and released words a tile a step");
    measure_from = traffic_start + 40 * DEPTH + 40;
    measure_to = measure_from + 400;
    wait_until(measure_from);
    $display("FIGURE steady_start_ns %0d", int'($realtime));
    note("steady state");
    wait_until(measure_to);
    $display("FIGURE steady_end_ns %0d", int'($realtime));
    traffic = TRAFFIC_NONE;
    bits = measured_bits / (measure_to - measure_from);
    $display("FIGURE bits_per_cycle %0d", bits);
    $display("FIGURE latency_cycles %0d", latency_max);
    note($sformatf("%0d unparked words measured, crossing %0d to %0d cycles", latency_words, latency_min, latency_max));
    if (bits != 1024) fail($sformatf("steady-state throughput %0d bits a cycle, expected 1024", bits));
    if (latency_max != 18 || latency_min != 18) fail($sformatf("unparked crossing %0d to %0d cycles, expected 18", latency_min, latency_max));
    note("idle after full load");
    wait_edges(40);
    fork
      begin
        idle_watch = 1'b1;
        wait_edges(40);
        idle_watch = 1'b0;
      end
      ring_status(config_word(1'b0, 8'hFF, 1'b1), 8'h00, "no schedule error under full load");
    join
  endtask

  // Run full load until every data, park and staging register holds a word, then stop the words and drain
  // Staging starts 40 * DEPTH + 16 waves in and writes every row and group of each SRAM within 64 waves.
  // The settings of the last wave stay in the control-bus registers.
  task automatic fill_and_drain();
    traffic_start = edge_number + 2;
    traffic = TRAFFIC_WORKLOAD;
    note("full load until every register holds a known word");
    wait_until(traffic_start + 40 * DEPTH + 16 + 72);
    traffic = TRAFFIC_NONE;
    note("words stopped, last settings held");
    wait_edges(40);
  endtask

  // Run idle

  task automatic run_idle();
    bring_up();
    fill_and_drain();
    idle_watch = 1'b1;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    note("settings held, no valid words");
    wait_edges(300);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    idle_watch = 1'b0;
  endtask

  // Run quarter load

  task automatic run_quarter();
    longint bits;
    int active;
    bring_up();
    quarter_ports = '0;
    active = 0;
    while (active < 64) begin
      int p;
      p = pick(256);
      if (!quarter_ports[p]) begin
        quarter_ports[p] = 1'b1;
        active++;
      end
    end
    fill_and_drain();
    traffic_start = edge_number + 2;
    traffic = TRAFFIC_QUARTER;
    note("64 ports active, no parks, idle switches held");
    measure_from = traffic_start + 40;
    measure_to = measure_from + 300;
    wait_until(measure_from);
    $display("FIGURE quarter_start_ns %0d", int'($realtime));
    wait_until(measure_to);
    $display("FIGURE quarter_end_ns %0d", int'($realtime));
    traffic = TRAFFIC_NONE;
    bits = measured_bits / (measure_to - measure_from);
    $display("FIGURE quarter_bits_per_cycle %0d", bits);
    if (bits != 256) fail($sformatf("quarter load delivered %0d bits a cycle, expected 256", bits));
  endtask

  // Park with settings held between exchanges

  task automatic park_chain(int k);
    parked_t chain [$];
    parked_t live;
    parked_t released;
    int o;
    int port;
    int wave;
    int gap;
    bit [3:0] data;

    o = fresh_output(k);
    port = port_for(o, k);
    for (int j = 0; j < DEPTH; j++) chain.push_back('{1'b0, 4'h0});
    wave = edge_number + 4;
    for (int j = 0; j < DEPTH + 4; j++) begin
      wait_until(wave - 3);
      gap = 1 + pick(4);

      // Send unparked words while the setting is held
      for (int f = 1; f < gap; f++) begin
        if (chance(50)) begin
          data = $urandom;
          send(wave + f, port, data);
          expect_word(wave + f + 18, port, 1'b1, data, $sformatf("tile %0d word passing a held park setting", k));
        end else begin
          expect_word(wave + f + 18, port, 1'b0, 4'h0, $sformatf("tile %0d bubble passing a held park setting", k));
        end
      end

      // Exchange a word or a bubble
      wave = wave + gap;
      live.valid = (j % 3 != 1);
      live.data = $urandom;
      if (live.valid) send(wave, port, live.data);
      put_ctrl(wave, k, '0, one_hot(o));
      released = chain.pop_front();
      chain.push_back(live);
      expect_word(wave + 18, port, released.valid, released.data, $sformatf("tile %0d release at exchange %0d", k, j));
    end
  endtask

  // Cross and park both outputs of one switch in one step
  task automatic park_switch(int k);
    int s;
    int port_even;
    int port_odd;
    int wave;
    bit [3:0] word_even;
    bit [3:0] word_odd;
    bit [127:0] cross_bits;

    do s = pick(128); while (used_output[k][2*s] || used_output[k][2*s+1]);
    used_output[k][2*s] = 1'b1;
    used_output[k][2*s+1] = 1'b1;
    port_even = port_for(2 * s, k);
    port_odd = port_for(2 * s + 1, k);
    word_even = $urandom;
    word_odd = $urandom;
    cross_bits = '0;
    cross_bits[s] = 1'b1;
    wave = edge_number + 4;

    // Word entering at the even position crosses and parks on the odd output
    send(wave, port_for(2 * s, k), word_even);
    send(wave, port_for(2 * s + 1, k), word_odd);
    put_ctrl(wave, k, cross_bits, one_hot(2 * s) | one_hot(2 * s + 1));
    expect_word(wave + 18, port_even, 1'b0, 4'h0, $sformatf("tile %0d crossed park, bubble out", k));
    expect_word(wave + 18, port_odd, 1'b0, 4'h0, $sformatf("tile %0d crossed park, bubble out", k));
    for (int j = 1; j <= DEPTH; j++) begin
      wave = wave + 1 + pick(3);
      wait_until(wave - 20);
      put_ctrl(wave, k, '0, one_hot(2 * s) | one_hot(2 * s + 1));
      expect_word(wave + 18, port_even, j == DEPTH, word_odd, $sformatf("tile %0d crossed park, even output exchange %0d", k, j));
      expect_word(wave + 18, port_odd, j == DEPTH, word_even, $sformatf("tile %0d crossed park, odd output exchange %0d", k, j));
    end
  endtask

  task automatic run_park();
    bring_up();
    for (int k = 0; k < 8; k++) begin
      note($sformatf("tile %0d: park chain with held settings", k));
      park_chain(k);
      park_switch(k);
      drain();
    end
    note("random parks with held settings");
    density = 60;
    update_chance = 50;
    park_limit = 64;
    stage_chance = 0;
    traffic = TRAFFIC_RANDOM;
    wait_edges(300);
    traffic = TRAFFIC_NONE;
    note("idle after parking: nothing may leave");
    wait_edges(40);
    idle_watch = 1'b1;
    wait_edges(40);
    idle_watch = 1'b0;
  endtask

  // Stage a word from the output of a group and lane
  task automatic stage_word(int wave, int k, int row, int group, int lane, bit [3:0] data);
    int o;
    o = 16 * group + lane;
    send(wave, port_for(o, k), data);
    put_write(wave, k, row, group, 16'h1 << lane);
    expect_word(wave + 18, port_for(o, k), 1'b0, 4'h0, $sformatf("tile %0d staged word leaves the stream", k));
  endtask

  task automatic release_word(int wave, int k, int row, int group, int lane, bit [3:0] data, string what);
    put_read(wave, k, row, group, 16'h1 << lane);
    expect_word(wave + 18, port_for(16 * group + lane, k), 1'b1, data, $sformatf("tile %0d %s", k, what));
  endtask

  task automatic staging_tile(int k);
    int wave;
    int lane;
    int group;
    int other;
    bit [3:0] first;
    bit [3:0] second;
    parked_t chain [$];
    parked_t released;
    int o;

    // Read back at the earliest step
    note($sformatf("tile %0d: earliest read-back", k));
    wave = edge_number + 4;
    lane = pick(16);
    group = pick(16);
    first = $urandom;
    stage_word(wave, k, 1, group, lane, first);
    release_word(wave + 4, k, 1, (group + 1 + pick(15)) % 16, lane, first, "earliest release");
    drain();

    // Read and write one row on one edge
    note($sformatf("tile %0d: read and write of one row on one edge", k));
    wave = edge_number + 4;
    group = pick(16);
    other = (group + 1 + pick(15)) % 16;
    first = $urandom;
    second = fresh_data(first);
    stage_word(wave, k, 2, group, lane, first);
    wait_until(wave + 1);
    stage_word(wave + 6, k, 2, other, lane, second);
    release_word(wave + 9, k, 2, pick(16), lane, first, "read on the write edge returns the old row");
    release_word(wave + 10, k, 2, (group + 7) % 16, lane, second, "read after the write returns the new row");
    drain();

    // Release into an otherwise empty network
    note($sformatf("tile %0d: release into an empty tile", k));
    wave = edge_number + 4;
    group = pick(16);
    first = $urandom;
    stage_word(wave, k, 3, group, lane, first);
    wait_until(wave + 30);
    release_word(edge_number + 4, k, 3, pick(16), lane, first, "release into an empty tile");
    drain();

    // Stage and insert on one output in one step
    note($sformatf("tile %0d: staging and insertion on one output", k));
    wave = edge_number + 4;
    group = pick(16);
    other = (group + 1 + pick(15)) % 16;
    first = $urandom;
    stage_word(wave, k, 4, group, lane, first);
    wait_until(wave + 1);
    o = 16 * other + lane;
    second = $urandom;
    send(wave + 6, port_for(o, k), second);
    put_write(wave + 6, k, 5, other, 16'h1 << lane);
    release_word(wave + 6, k, 4, other, lane, first, "insertion into the staged output");
    wait_until(wave + 6);
    release_word(wave + 11, k, 5, (other + 3) % 16, lane, second, "release of the word staged under an insertion");
    drain();

    // Park and stage on one output in one step
    note($sformatf("tile %0d: park and staging on one output", k));
    o = fresh_output(k);
    group = o / 16;
    lane = o % 16;
    for (int j = 0; j < DEPTH; j++) chain.push_back('{1'b0, 4'h0});
    wave = edge_number + 4;
    for (int j = 0; j <= 2 * DEPTH; j++) begin
      parked_t live;
      if (j == DEPTH + 1) release_word(wave, k, 6, (group + 5) % 16, lane, first, "release of a word staged from a park");
      wait_until(wave - 6);
      live.valid = (j == 0 || j == DEPTH);
      live.data = $urandom;
      if (live.valid) send(wave, port_for(o, k), live.data);
      put_ctrl(wave, k, '0, one_hot(o));
      released = chain.pop_front();
      chain.push_back(live);
      if (j == DEPTH) begin
        put_write(wave, k, 6, group, 16'h1 << lane);
        expect_word(wave + 18, port_for(o, k), 1'b0, 4'h0, $sformatf("tile %0d parked word staged on release", k));
        first = released.data;
        if (!released.valid) fail("bench: park and staging plan");
      end else begin
        expect_word(wave + 18, port_for(o, k), released.valid, released.data, $sformatf("tile %0d release at exchange %0d", k, j));
      end
      wave = wave + ((j == DEPTH) ? 5 : 1 + pick(2));
    end
    drain();
  endtask

  // Offer requests that must be dropped and check that no word moves
  task automatic dropped_requests(int k);
    int wave;
    int group;
    int other;
    int port;
    bit [53:0] field;
    bit [3:0] data;

    note($sformatf("tile %0d: requests without wen, ren or a mask are dropped", k));
    wave = edge_number + 4;
    group = pick(16);
    other = (group + 1 + pick(15)) % 16;
    for (int i = 0; i < 16; i++) begin
      port = port_for(16 * group + i, k);
      data = $urandom;
      send(wave, port, data);
      expect_word(wave + 18, port, 1'b1, data, $sformatf("tile %0d word under a write mask without wen", k));
      expect_word(wave + 18, port_for(16 * other + i, k), 1'b0, 4'h0, $sformatf("tile %0d bubble under a read mask without ren", k));
    end

    // Masks without wen and ren
    field = '0;
    field[6:1] = 6'd1;
    field[10:7] = group;
    field[26:11] = 16'hFFFF;
    field[33:28] = 6'd1;
    field[37:34] = other;
    field[53:38] = 16'hFFFF;
    put_request(wave, k, field);

    // Enables without masks
    field = '0;
    field[0] = 1'b1;
    field[10:7] = group;
    field[27] = 1'b1;
    field[37:34] = other;
    put_request(wave + 1, k, field);
    for (int i = 0; i < 16; i++) begin
      port = port_for(16 * group + i, k);
      data = $urandom;
      send(wave + 1, port, data);
      expect_word(wave + 19, port, 1'b1, data, $sformatf("tile %0d word under wen with an empty mask", k));
      expect_word(wave + 19, port_for(16 * other + i, k), 1'b0, 4'h0, $sformatf("tile %0d bubble under ren with an empty mask", k));
    end
    drain();
  endtask

  task automatic run_staging();
    bring_up();
    for (int k = 0; k < 8; k++) begin
      staging_tile(k);
      dropped_requests(k);
    end
    ring_status(config_word(1'b0, 8'hFF, 1'b1), 8'h00, "no schedule error after legal staging");
  endtask

  bit [3:0] row_words [8][16];
  bit [7:0] flags_pending;
  bit [9:0] config_pending;

  // Read the capture of the previous update while shifting in the next configuration
  // The caller gives the flags that the update at the end of this access captures.
  task automatic ring_check(bit [31:0] value, bit [7:0] flags_at_update, string what);
    bit [31:0] status;

    // Start in the high phase, so that the first shift takes the next edge
    wait (ring_clk === 1'b1);
    ring_access(value, status, 1'b1);
    if (status[31:24] !== BLOCK_ID) fail($sformatf("%s: block id %h", what, status[31:24]));
    if (status[23:16] !== flags_pending)
      fail($sformatf("%s: error flags expected %h seen %h", what, flags_pending, status[23:16]));
    if (status[15:0] !== {6'b0, config_pending}) fail($sformatf("%s: configuration read %h", what, status[15:0]));
    note($sformatf("%s: ring reads %h", what, status));
    flags_pending = flags_at_update;
    config_pending = value[9:0];
  endtask

  // Stage a full group, release it into an empty group, then stage and refill one group in one step
  task automatic legal_group(int k);
    int wave;
    int group;
    int other;
    int port;
    bit [3:0] data;

    wave = edge_number + 4;
    group = pick(16);
    other = (group + 1 + pick(15)) % 16;
    for (int i = 0; i < 16; i++) begin
      row_words[k][i] = $urandom;
      port = port_for(16 * group + i, k);
      send(wave, port, row_words[k][i]);
      expect_word(wave + 18, port, 1'b0, 4'h0, $sformatf("tile %0d staged group leaves the stream", k));
      expect_word(wave + 22, port_for(16 * other + i, k), 1'b1, row_words[k][i], $sformatf("tile %0d group released into an empty group", k));
    end
    put_write(wave, k, 20, group, 16'hFFFF);
    put_read(wave + 4, k, 20, other, 16'hFFFF);

    wave = wave + 8;
    group = pick(16);
    for (int i = 0; i < 16; i++) begin
      port = port_for(16 * group + i, k);
      data = $urandom;
      send(wave, port, data);
      expect_word(wave + 18, port, 1'b1, row_words[k][i], $sformatf("tile %0d group staged and refilled in one step", k));
    end
    put_write(wave, k, 22, group, 16'hFFFF);
    put_read(wave, k, 20, group, 16'hFFFF);
  endtask

  // Pick an odd group for the errors of a tile in one lane, or its complement
  // Each group bit is 0 in one of the two and 1 in the other, so a stuck bit of a check's index shows.
  function automatic int error_group(int k, int lane, bit odd);
    int group;
    group = 2 * ((lane + 3 * k) % 8) + 1;
    return odd ? group : 15 - group;
  endfunction

  // Release a group onto a group whose given lane alone holds a valid word
  // The error of that lane passes the check of every later lane, as a masked lane under a full mask and as an
  // unmasked one under a one-lane mask, so a lost link on either path drops it.
  task automatic displaced_group(int k, int lane, int group, bit [15:0] mask);
    int wave;
    wave = edge_number + 4;
    send(wave, port_for(16 * group + lane, k), fresh_data(row_words[k][lane]));
    put_read(wave, k, 20, group, mask);
    for (int i = 0; i < 16; i++)
      if (mask[i])
        expect_word(wave + 18, port_for(16 * group + i, k), 1'b1, row_words[k][i],
                    $sformatf("tile %0d insertion onto a valid word in lane %0d", k, lane));
  endtask

  // Stage from a group whose given lane alone is a bubble, then release that lane, which comes out valid
  // Every other word of the group and of the lane is valid, so a check that reads the wrong word finds no bubble.
  task automatic staged_bubble_group(int k, int lane, int group, bit [15:0] mask);
    int wave;
    int port;
    wave = edge_number + 4;
    for (int i = 0; i < 16; i++) begin
      port = port_for(16 * group + i, k);
      if (i != lane) send(wave, port, $urandom);
      if (mask[i])
        expect_word(wave + 18, port, 1'b0, 4'h0, $sformatf("tile %0d group with a masked bubble in lane %0d leaves the stream", k, lane));
    end
    for (int g = 0; g < 16; g++)
      if (g != group) send(wave, port_for(16 * g + lane, k), $urandom);
    put_write(wave, k, 21, group, mask);
    put_read(wave + 5, k, 21, group, 16'h1 << lane);
  endtask

  // Make error number slot of tile k: bit 0 picks the kind, bit 1 the group parity and the rest the lane
  // Errors in an odd group take a full mask, and those in an even group a mask of the erring lane alone.
  task automatic slot_error(int k, int slot);
    int lane;
    int group;
    bit [15:0] mask;
    lane = (slot / 4 + k) % 16;
    group = error_group(k, lane, slot[1]);
    mask = slot[1] ? 16'hFFFF : 16'h1 << lane;
    if (slot[0]) staged_bubble_group(k, lane, group, mask);
    else displaced_group(k, lane, group, mask);
  endtask

  // Stage a bubble in every tile while no word is in flight
  task automatic idle_tile_errors();
    int wave;
    wave = edge_number + 4;
    for (int k = 0; k < 8; k++) put_write(wave, k, 13, pick(16), 16'h1 << pick(16));
    wait_until(wave + 2 * 7 + 2);
  endtask

  task automatic run_errors();
    bit [31:0] normal;
    bit [31:0] clearing;
    bit [31:0] ignored;
    bit [7:0] flags;
    int release_edge;
    normal = config_word(1'b0, 8'hFF, 1'b1);
    clearing = config_word(1'b1, 8'hFF, 1'b1);
    bring_up();

    // Tiles start 3 edges apart, so no two of them use one wave
    note("legal full-group staging and release in every tile");
    fork
      ring_access(normal, ignored);
      begin
        for (int k = 0; k < 8; k++) begin
          legal_group(k);
          wait_edges(3);
        end
        drain();
      end
    join
    flags_pending = 8'h00;
    config_pending = normal[9:0];

    // Let every tile err once between two captures, after a core reset that clears the flags
    // Each tile takes 64 slots, one for each lane, group parity and kind of error, so that no other error of
    // its own shares a capture. Tile k sits out pass 8 * k + 4, which ties each flag to its tile. The
    // insertions read row 20 after each reset, which shows that the reset keeps the SRAM. The last update
    // also sets err_clear.
    note("one error a tile between captures, in every lane, for odd and even groups and each kind of error");
    for (int pass = 0; pass < 65; pass++) begin
      for (int k = 0; k < 8; k++) flags[k] = (pass != 8 * k + 4);
      fork
        ring_check((pass == 64) ? clearing : normal, flags,
                   (pass == 0) ? "flags after legal staging" : $sformatf("flags after the errors of pass %0d", pass - 1));
        begin
          if (pass > 0) begin
            core_reset(4, release_edge);
            wait_until(release_edge + 3);
          end
          for (int k = 0; k < 8; k++) begin
            if (!flags[k]) continue;
            slot_error(k, (pass > 8 * k + 4) ? pass - 1 : pass);
            wait_edges(3);
          end
        end
      join
    end

    // Let err_clear alone clear the flags of pass 64, with no error in any tile to open the flags' gate
    note("err_clear with no new error");
    ring_check(clearing, 8'h00, "flags of pass 64, captured as err_clear is set");

    // Leave a masked bubble as the last event of every tile while err_clear holds the flags
    // Each tile's err_o must fall after one step although nothing else runs its clock, or its flag rises
    // once err_clear falls.
    note("errors on tile 7, then masked bubbles in otherwise idle tiles, while err_clear is set");
    fork
      ring_check(clearing, 8'h00, "flags cleared by err_clear alone");
      begin
        displaced_group(7, 0, pick(16), 16'hFFFF);
        wait_edges(3);
        staged_bubble_group(7, 0, pick(16), 16'hFFFF);
        wait_edges(10);
        idle_tile_errors();
      end
    join
    ring_check(normal, 8'h00, "err_clear wins over new errors");
    ring_check(normal, 8'h00, "err_clear holds the flags clear");
    ring_check(normal, 8'h00, "flags stay clear after err_clear falls");
  endtask

  task automatic ring_status_any(bit [31:0] value, string what);
    bit [31:0] ignored;
    bit [31:0] status;
    ring_access(value, ignored);
    ring_access(value, status);
    if (status[31:24] !== BLOCK_ID) fail($sformatf("%s: block id %h", what, status[31:24]));
    if (status[15:0] !== {6'b0, value[9:0]}) fail($sformatf("%s: configuration read %h", what, status[15:0]));
    note($sformatf("%s: ring reads %h", what, status));
  endtask

  task automatic run_ring();
    bit [31:0] status;
    bit [31:0] value;
    bring_up();

    // Each access checks the capture of the update before it
    note("reset value");
    value = config_word(1'b0, 8'hA5, 1'b1) | 32'hFFFF_FC00;
    ring_access(value, status);
    if (status !== RING_RESET_VALUE) fail($sformatf("ring reset value %h, expected %h", status, RING_RESET_VALUE));

    note("traffic with staging while the configuration changes");
    density = 50;
    update_chance = 70;
    park_limit = 16;
    stage_chance = 40;
    traffic = TRAFFIC_RANDOM;
    ring_access(config_word(1'b0, 8'hFF, 1'b0), status);
    if (status[31:24] !== BLOCK_ID) fail($sformatf("reserved bits: block id %h", status[31:24]));
    if (status[23:16] !== 8'h00) fail($sformatf("reserved bits: error flags expected 00 seen %h", status[23:16]));
    if (status[15:0] !== {6'b0, value[9:0]}) fail($sformatf("reserved bits: configuration read %h", status[15:0]));
    note($sformatf("reserved bits read zero: ring reads %h", status));
    ring_write(config_word(1'b0, 8'h0F, 1'b1), "net_en cleared");
    ring_write(config_word(1'b0, 8'hF0, 1'b1), "staging on tiles 0 to 3");
    ring_write(config_word(1'b1, 8'h00, 1'b1), "staging on tiles 4 to 7");
    ring_write(config_word(1'b0, 8'h5A, 1'b1), "staging off, err_clear set");

    // Shift 32 bits with the update raised on the last, which must still shift
    note("update with shift high is a shift");
    for (int i = 0; i < 32; i++) begin
      ring_shift_next = 1'b1;
      ring_data_next = i == 0;
      ring_update_next = i == 31;
      @(posedge ring_clk);
    end
    ring_shift_next = 1'b0;
    ring_update_next = 1'b0;
    #0.01;
    status = ring_shifted;
    if (status[31:24] !== BLOCK_ID) fail($sformatf("staging on alternate tiles: block id %h", status[31:24]));
    if (status[15:0] !== {6'b0, ring_config}) fail($sformatf("staging on alternate tiles: configuration read %h", status[15:0]));
    note($sformatf("staging on alternate tiles: ring reads %h", status));
    ring_access(config_word(1'b0, 8'hFF, 1'b1), status);
    if (status !== 32'h0000_0001) fail($sformatf("update with shift high: chain reads %h, expected the shifted 00000001", status));
    ring_write(config_word(1'b0, 8'hFF, 1'b1), "defaults again");
    traffic = TRAFFIC_NONE;
  endtask

  // Reset the core in each cycle while a new error flag crosses to ring_clk
  task automatic reset_during_flag_crossing();
    int wave;
    int release_edge;
    bit [31:0] ignored;
    bit crossing_done;
    note("core reset in each cycle of the error flag crossing");
    crossing_done = 1'b0;
    fork
      while (!crossing_done) ring_access(config_word(1'b0, 8'hFF, 1'b1), ignored);
      begin
        for (int offset = 0; offset < 14; offset++) begin
          // Set the flag of tile 0 at wave + 3 with a masked bubble, and clear it by reset offset edges later
          wave = edge_number + 4;
          put_write(wave, 0, 12, pick(16), 16'h1 << pick(16));
          wait_until(wave + offset);
          core_reset(4, release_edge);
          wait_until(release_edge + 24);
        end
        crossing_done = 1'b1;
      end
    join
    ring_status(config_word(1'b0, 8'hFF, 1'b1), 8'h00, "flags clear after resets during the crossing");
  endtask

  task automatic run_reset_core();
    int release_edge;
    int port_first;
    int port_second;
    int port_word;
    int port_cross;
    int port_staged;
    bit [3:0] data;
    bit [127:0] cross_bits;
    bit [31:0] status;
    bring_up();
    density = 60;
    update_chance = 60;
    park_limit = 32;
    stage_chance = 40;

    for (int i = 0; i < 3; i++) begin
      traffic = TRAFFIC_RANDOM;
      wait_edges(80 + pick(40));
      note("core reset in mid-traffic while the ring shifts");
      fork
        ring_write(config_word(1'b0, 8'hFF, 1'b1), "ring during core reset");
        begin
          wait_edges(40 + pick(60));
          core_reset(4, release_edge);
        end
      join
    end

    note("accesses before r+3 are dropped and at r+3 accepted");
    traffic = TRAFFIC_NONE;
    wait_edges(40);
    port_first = 5;
    port_second = 77;
    port_word = 130;
    port_cross = 200;
    port_staged = 33;
    core_reset(4, release_edge);

    // Offer a word, an update and a staging request while reset is still seen
    send(release_edge, port_first, 4'h9);
    expect_word(release_edge + 18, port_first, 1'b0, 4'h0, "word at r dropped");
    send(release_edge + 1, port_second, 4'h6);
    expect_word(release_edge + 19, port_second, 1'b0, 4'h0, "word at r+1 dropped");
    put_ctrl(release_edge, 0, '1, '0);
    put_write(release_edge + 3, 0, 7, port_word / 16, 16'h1 << (port_word % 16));

    // Access in the first accepted cycle
    send(release_edge + 3, port_word, 4'hA);
    expect_word(release_edge + 21, port_word, 1'b1, 4'hA, "word at r+3 straight through");
    cross_bits = '0;
    cross_bits[rotate(port_cross, 1) / 2] = 1'b1;
    put_ctrl(release_edge, 1, cross_bits, '0);
    send(release_edge + 5, port_cross, 4'h3);
    expect_word(release_edge + 23, port_for(rotate(port_cross, 1) ^ 1, 1), 1'b1, 4'h3, "update at r+3 crosses");
    expect_word(release_edge + 23, port_cross, 1'b0, 4'h0, "update at r+3 crosses");
    put_write(release_edge + 5, 0, 8, port_staged / 16, 16'h1 << (port_staged % 16));
    send(release_edge + 5, port_staged, 4'hC);
    expect_word(release_edge + 23, port_staged, 1'b0, 4'h0, "staging request at r+3 taken");
    wait_until(release_edge + 4);
    put_read(release_edge + 10, 0, 8, 9, 16'h1 << (port_staged % 16));
    expect_word(release_edge + 28, 16 * 9 + port_staged % 16, 1'b1, 4'hC, "word staged at r+3 released");
    drain();
    reset_during_flag_crossing();

    note("traffic after reset");
    traffic = TRAFFIC_RANDOM;
    wait_edges(150);
  endtask

  // Move off ring edges by at least 50 ps
  // The scoreboard reads the reset input just after each ring edge, so a change must not land there.
  task automatic clear_of_ring_edge();
    while (($realtime - RING_PHASE - RING_PERIOD / 2) - RING_PERIOD * $floor(($realtime - RING_PHASE - RING_PERIOD / 2) / RING_PERIOD) < 0.05
           || ($realtime - RING_PHASE - RING_PERIOD / 2) - RING_PERIOD * $floor(($realtime - RING_PHASE - RING_PERIOD / 2) / RING_PERIOD) > RING_PERIOD - 0.05)
      #0.1;
  endtask

  // Access the ring in its first accepted cycle after reset
  task automatic ring_after_reset(bit [31:0] value = config_word(1'b0, 8'hFF, 1'b1));
    bit [31:0] status;
    ring_shift_next = 1'b1;
    ring_data_next = 1'b0;
    @(posedge ring_clk);
    ring_shift_next = 1'b0;
    @(posedge ring_clk);
    ring_access(value, status, 1'b1);
    if (status !== RING_RESET_VALUE) fail($sformatf("first ring access after ring reset reads %h, expected %h", status, RING_RESET_VALUE));
  endtask

  task automatic run_reset_ring();
    real update_time;
    bring_up();
    density = 60;
    update_chance = 60;
    park_limit = 32;
    stage_chance = 40;
    traffic = TRAFFIC_RANDOM;
    wait_edges(60);

    note("ring reset in mid-traffic");
    @(posedge ring_clk);
    ring_rst_next = 1'b0;
    ring_wait(4);
    ring_rst_next = 1'b1;
    @(posedge ring_clk);

    // The access after each reset writes the update that the next reset follows
    ring_after_reset(config_word(1'b1, 8'h3C, 1'b1));
    for (int offset = 0; offset < 6; offset++) begin
      note($sformatf("ring reset %0d core cycles after a configuration update", offset));
      update_time = last_ring_edge_time;
      while ($realtime < update_time + offset * core_period + 0.1) @(posedge core_clk);
      clear_of_ring_edge();
      ring_rst_n = 1'b0;
      ring_rst_next = 1'b0;
      ring_wait(4);
      ring_rst_next = 1'b1;
      @(posedge ring_clk);
      ring_after_reset((offset < 5) ? config_word(1'b1, 8'h3C, 1'b1) : config_word(1'b0, 8'hFF, 1'b1));
      wait_edges(20);
    end
    ring_write(config_word(1'b0, 8'hFF, 1'b1), "after ring resets");
  endtask

  task automatic run_reset_both();
    int release_edge;
    bring_up();
    random_pins = 1'b0;
    random_ring_pins = 1'b0;
    density = 60;
    update_chance = 60;
    park_limit = 32;
    stage_chance = 40;
    traffic = TRAFFIC_RANDOM;
    wait_edges(100);
    ring_write(config_word(1'b0, 8'hFF, 1'b1), "after random start");

    note("both resets together in mid-traffic");
    wait_edges(30);
    clear_of_ring_edge();
    ring_rst_n = 1'b0;
    ring_rst_next = 1'b0;
    fork
      begin
        ring_wait(4);
        ring_rst_next = 1'b1;
        @(posedge ring_clk);
        ring_after_reset();
      end
      core_reset(4, release_edge);
    join
    wait_edges(100);
    ring_write(config_word(1'b0, 8'hFF, 1'b1), "after both resets");
  endtask

  task automatic run_random();
    int release_edge;
    bit [31:0] status;
    bring_up();
    for (int phase = 0; phase < 10; phase++) begin
      density = pick(101);
      update_chance = pick(101);
      park_limit = pick(65);
      stage_chance = pick(60);
      traffic = TRAFFIC_RANDOM;
      note($sformatf("phase %0d: density %0d%%, updates %0d%%, up to %0d parks, staging %0d%%",
                     phase, density, update_chance, park_limit, stage_chance));
      case (pick(4))
        0: ring_status_any(config_word(chance(30), $urandom, chance(80)), "random configuration");
        1: begin
          wait_edges(pick(100));
          core_reset(4 + pick(3), release_edge);
        end
        2: begin
          @(posedge ring_clk);
          ring_rst_next = 1'b0;
          ring_wait(4);
          ring_rst_next = 1'b1;
          @(posedge ring_clk);
          ring_after_reset();
        end
        default: wait_edges(100);
      endcase
      wait_edges(100 + pick(100));
    end
    ring_status_any(config_word(1'b0, 8'hFF, 1'b1), "defaults");
  endtask

  // First-error capture

  typedef enum int {
    CASE_SINGLE,
    CASE_EARLIEST,
    CASE_CROSSING,
    CASE_CASCADE,
    CASE_HELD
  } capture_case_t;

  bit [7:0] stream_tiles;
  int stream_from [8];
  bit [7:0] status_seen;

  function automatic bit [31:0] capture_word(bit err_clear);
    return config_word(err_clear, 8'hFF, 1'b1) | 32'h0000_0400;
  endfunction

  function automatic real ring_time(int edge_at);
    return RING_PHASE + RING_PERIOD / 2 + edge_at * RING_PERIOD;
  endfunction

  function automatic real core_time(int edge_at);
    return core_low + edge_at * (core_low + core_high);
  endfunction

  // Find the first core edge after time t, taking an edge on t itself as not after it
  function automatic int core_edge_after(real t);
    int n;
    n = int'($floor((t - core_low) / (core_low + core_high)));
    while (n > 0 && core_time(n) > t + 0.0005) n--;
    while (core_time(n) <= t + 0.0005) n++;
    return n;
  endfunction

  // Find the core edge of a status change that the update at ring edge update_edge sees offset ring edges after
  // it, as the first core edge of that ring cycle or, with late set, the last
  // The update never captures a change two ring edges old, may capture one three edges old, and always captures
  // one four or more edges old.
  function automatic int change_edge(int update_edge, int offset, bit late);
    int x;
    x = core_edge_after(ring_time(update_edge - offset) + 0.1);
    if (late) while (core_time(x + 1) < ring_time(update_edge - offset + 1) - 0.1) x++;
    if (core_time(x) > ring_time(update_edge - offset + 1) - 0.1) fail("bench: no core edge in the ring cycle asked for");
    return x;
  endfunction

  // Find where time t falls in its core cycle, from 0 at a core edge
  function automatic real core_phase(real t);
    real cycles;
    cycles = (t - core_low) / (core_low + core_high);
    return cycles - $floor(cycles);
  endfunction

  // Match a status read against the bits that the capture model allows
  function automatic bit status_allowed(logic [7:0] status, bit [7:0] may_zero, bit [7:0] may_one);
    if ($isunknown(status)) return 1'b0;
    return (status & ~may_one) == '0 && (~status & ~may_zero) == '0;
  endfunction

  function automatic string status_pattern(bit [7:0] may_zero, bit [7:0] may_one);
    string text;
    text = "";
    for (int b = 7; b >= 0; b--) text = {text, (may_zero[b] && may_one[b]) ? "?" : may_one[b] ? "1" : "0"};
    return text;
  endfunction

  // Check the checker on a read whose update may take each changing bit on either side
  // Every mix of the changing bits must pass and every vector that differs elsewhere must not.
  function automatic void check_mixes(bit [7:0] may_zero, bit [7:0] may_one, bit [7:0] changing, string what);
    bit [7:0] settled;
    if ((may_zero & may_one) != changing)
      fail($sformatf("%s: the update may take %s, expected bits %h open", what, status_pattern(may_zero, may_one), changing));
    settled = may_one & ~may_zero;
    for (int v = 0; v < 256; v++)
      if (status_allowed(v[7:0], may_zero, may_one) != ((v[7:0] & ~changing) == (settled & ~changing)))
        fail($sformatf("%s: the checker %s %h", what, status_allowed(v[7:0], may_zero, may_one) ? "passes" : "refuses", v[7:0]));
  endfunction

  // Read the status captured at the last update while writing value
  // The status must lie within what the capture model allows for that update and, unless expected is -1, be
  // exactly expected.
  task automatic status_read(bit [31:0] value, int expected, string what, input bit aligned = 1'b0);
    bit [31:0] status;
    bit [15:0] held;
    held = {5'b0, ring_err_mode, ring_config};
    ring_access(value, status, aligned);
    status_seen = status[23:16];
    if (status[31:24] !== BLOCK_ID) fail($sformatf("%s: block id %h", what, status[31:24]));
    if (status[15:0] !== held) fail($sformatf("%s: configuration read %h, expected %h", what, status[15:0], held));
    if (!status_allowed(status[23:16], sb.shown_may_zero, sb.shown_may_one))
      fail($sformatf("%s: error status %h where the crossing allows %s", what, status[23:16],
                     status_pattern(sb.shown_may_zero, sb.shown_may_one)));
    if (expected >= 0 && status[23:16] !== expected[7:0])
      fail($sformatf("%s: error status expected %h seen %h", what, expected[7:0], status[23:16]));
    note($sformatf("%s: ring reads %h, status may be %s", what, status, status_pattern(sb.shown_may_zero, sb.shown_may_one)));
  endtask

  // Wait until ring edge edge_at is the next one
  task automatic ring_before(int edge_at);
    if (ring_edge > edge_at) fail($sformatf("bench: ring edge %0d already passed", edge_at));
    while (ring_edge < edge_at) @(posedge ring_clk);
  endtask

  // Update at ring edge edge_at, after one shift on the edge before if shift_first is set
  // The shift moves the err_mode bit that the last update read back into err_clear and leaves err_mode at a
  // value other than 6'b000001, so it raises err_clear in two ring cycles where err_mode was 6'b000001.
  task automatic update_at(int edge_at, bit shift_first);
    ring_before(edge_at - shift_first);
    if (shift_first) begin
      ring_shift_next = 1'b1;
      ring_data_next = 1'b0;
      @(posedge ring_clk);
      ring_shift_next = 1'b0;
      ring_config = {ring_err_mode, ring_config[9:1]};
      ring_err_mode = 1'b0;
    end
    ring_update_next = 1'b1;
    @(posedge ring_clk);
    ring_update_next = 1'b0;
    #0.01;
  endtask

  // Plan a masked bubble at tile k in a wave that carries no word on that output
  function automatic void bubble_error(int wave, int k);
    put_write(wave, k, 12, (5 * k + 3) % 16, 16'h1 << ((7 * k + 2) % 16));
  endfunction

  // Make error slot of tile k in a wave
  task automatic error_at(int wave, int k, int slot);
    if (wave - 5 < edge_number) fail($sformatf("bench: wave %0d planned too late", wave));
    wait_until(wave - 5);
    slot_error(k, slot);
  endtask

  // Plan a masked bubble at each tile of stream_tiles in every wave from its stream_from on
  task automatic error_stream();
    forever begin
      @(posedge core_clk);
      for (int k = 0; k < 8; k++)
        if (stream_tiles[k] && edge_number + 4 >= stream_from[k]) bubble_error(edge_number + 4, k);
    end
  endtask

  function automatic void start_stream(bit [7:0] tiles, int wave);
    for (int k = 0; k < 8; k++)
      if (tiles[k]) stream_from[k] = wave;
    stream_tiles |= tiles;
  endfunction

  // Send control updates to every tile before a wave, then hold the settings until past its capture
  task automatic hold_control(int wave);
    wait_until(wave - 15);
    for (int at = wave - 12; at <= wave - 3; at++)
      for (int k = 0; k < 8; k++) put_ctrl(at - 2 * k - 1, k, '0, '0);
  endtask

  // Re-arm the capture with a core reset, then let a case change the status offset ring edges before the
  // update of the access that reads the case before it
  task automatic capture_slot(capture_case_t kind, int k, int slot, int offset, bit late, int shown, string shown_what);
    int update_edge;
    int release_edge;
    int wave;
    update_edge = ring_edge + 33;
    fork
      status_read(capture_word(1'b0), shown, shown_what);
      begin
        core_reset(4, release_edge);
        if (kind == CASE_EARLIEST) begin
          bubble_error(release_edge, k);
        end else begin
          wave = change_edge(update_edge, offset, late) - 18;
          if (kind == CASE_HELD) hold_control(wave);
          error_at(wave, k, slot);
        end
        if (kind == CASE_CROSSING) error_at(wave + 1, 0, 4);
        if (kind == CASE_CASCADE)
          for (int later = 1; later <= 8; later++)
            for (int other = 0; other < 6; other++) bubble_error(wave + later, other);
      end
    join
  endtask

  task automatic run_first_error();
    bit [31:0] capture;
    bit [31:0] clearing;
    bit [31:0] flags_only;
    bit [31:0] ones;
    bit [7:0] first_read;
    bit [15:0] phases;
    bit agreed;
    int update_edge;
    int release_edge;
    int wave;
    int start;
    int fall_edge;
    int fall_core;
    int phase_base;
    int phase_at;

    capture = capture_word(1'b0);
    clearing = capture_word(1'b1);
    flags_only = config_word(1'b0, 8'hFF, 1'b1);
    ones = flags_only | 32'h0000_FC00;
    bring_up();
    fork
      error_stream();
    join_none

    // Both resets while a report is in the delay, then a tile 0 report in the delay while the first access after
    // them changes err_mode to 6'b000001
    note("both resets while a tile 0 report is in the delay");
    wave = edge_number + 4;
    bubble_error(wave, 0);
    wait_until(wave + 4);
    clear_of_ring_edge();
    ring_rst_n = 1'b0;
    ring_rst_next = 1'b0;
    update_edge = -1;
    fork
      begin
        ring_wait(4);
        ring_rst_next = 1'b1;
        @(posedge ring_clk);
        update_edge = ring_edge + 34;
        ring_after_reset(capture);
      end
      begin
        core_reset(4, release_edge);
        wait_until(release_edge + 3);
        legal_group(0);
        wait_edges(3);
        legal_group(4);
        wait_edges(3);
        legal_group(6);
        wait_edges(3);
        legal_group(7);
        drain();
        while (update_edge < 0) @(posedge core_clk);
        wave = core_edge_after(ring_time(update_edge)) - 8;
        note($sformatf("tile 0 report of wave %0d sampled at %0d, in the delay until %0d, err_mode changes at ring edge %0d",
                       wave, wave + 3, wave + 17, update_edge));
        wait_until(wave - 6);
        bubble_error(wave, 0);
      end
    join
    status_read(capture, 8'h00, "first update after both resets");

    // One tile a case, each after a core reset, read four to seven ring edges after the status takes it
    note("tile 1 alone, status changing at the end of the ring cycle four ring edges before the update");
    capture_slot(CASE_SINGLE, 1, 1, 4, 1'b1, 8'h01, "tile 0 alone, its report in the delay across the change of err_mode");
    note("tile 3 alone in wave r, which reaches the capture at R+15 or R+16");
    capture_slot(CASE_EARLIEST, 3, 0, 0, 1'b0, 8'h02, "tile 1 alone");
    note("tile 4 alone, read seven ring edges after the capture");
    capture_slot(CASE_SINGLE, 4, 2, 7, 1'b0, 8'h08, "tile 3 alone, earliest wave after the core reset");
    note("wave e at tile 5 and wave e+1 at tile 0, whose report comes first; read four ring edges after");
    capture_slot(CASE_CROSSING, 5, 5, 4, 1'b0, 8'h10, "tile 4 alone");
    note("cascade: tile 6 in wave e, then tiles 0 to 5 in the next eight waves");
    capture_slot(CASE_CASCADE, 6, 6, 5, 1'b1, 8'h20, "crossing reports: wave e at tile 5, not wave e+1 at tile 0");
    note("insertion at tile 7 while ctrl_upd_i holds every tile");
    capture_slot(CASE_HELD, 7, 6, 6, 1'b0, 8'h40, "cascade from tile 6");

    // Core reset alone while a report is in the delay, then a tile 7 report within the hold-off
    // Tile 7's report of wave r-2 is sampled after the reset and reaches the capture at R+13 or R+14, where the
    // hold-off refuses it.
    note("core reset while a tile 0 report is in the delay, a tile 7 report in the hold-off, tile 2 two ring edges before the update");
    update_edge = ring_edge + 33;
    fork
      status_read(capture, 8'h80, "insertion at tile 7 while ctrl_upd_i holds");
      begin
        wave = edge_number + 4;
        bubble_error(wave, 0);
        wait_until(wave + 4);
        core_reset(4, release_edge);
        bubble_error(release_edge - 2, 7);
        error_at(change_edge(update_edge, 2, 1'b0) - 18, 2, 5);
      end
    join
    note("a later error at tile 1 leaves the capture as it is");
    fork
      status_read(capture, 8'h00, "first update after the core reset, tile 2 not yet seen");
      begin
        wait_edges(60);
        bubble_error(edge_number + 4, 1);
      end
    join

    // Two tiles in one wave, read at the third ring edge after the capture, then until two reads agree
    note("tiles 2 and 5 in one wave, then tiles 0 and 7 in every wave; read three ring edges after the capture");
    update_edge = ring_edge + 33;
    fork
      status_read(capture, 8'h04, "tile 2 alone, held through a later tile 1 error");
      begin
        core_reset(4, release_edge);
        wave = change_edge(update_edge, 3, 1'b1) - 18;
        wait_until(wave - 5);
        bubble_error(wave, 2);
        bubble_error(wave, 5);
        start_stream(8'h81, wave + 1);
      end
    join
    check_mixes(sb.status_may_zero, sb.status_may_one, 8'h24, "update three ring edges after the capture");
    status_read(capture, -1, "tiles 2 and 5, three ring edges after the capture");
    first_read = status_seen;
    note("err_mode back to 0 while errors come in");
    status_read(flags_only, 8'h24, "tiles 2 and 5, second read");
    agreed = (status_seen == first_read);
    if (agreed) begin
      note("two reads agree");
      update_at(ring_edge + 3, 1'b0);
    end
    note("ones into err_mode while errors come in");
    status_read(ones, agreed ? 8'hA5 : 8'h24, agreed ? "sticky flags four ring edges after err_mode 0" : "tiles 2 and 5, third read");
    note("err_mode 6'b000001 again");
    status_read(capture, 8'hA5, "sticky flags with ones in err_mode");
    stream_tiles = '0;

    // err_clear falling at 16 consecutive core phases while tiles 0 and 3 err in every wave
    // A phase takes 40 ring cycles, 224.97 core cycles, so the first core edge after each fall comes 225 edges
    // after the last while the ring edge falls late enough in a core cycle. The sweep starts in the second half
    // of a cycle, and the fall moves by one core cycle in a frame of 16 from phase to phase.
    note("err_clear raised by a shift and an update, two ring edges after err_mode 6'b000001");
    update_at(ring_edge + 1, 1'b1);
    start_stream(8'h09, edge_number + 5);
    start = ring_edge;
    while (core_phase(ring_time(start + 32)) < 0.5 || core_phase(ring_time(start + 32)) > 0.95) start++;
    ring_before(start);
    phases = '0;
    phase_base = 0;
    for (int phase = 0; phase < 16; phase++) begin
      status_read(capture, (phase == 0) ? 8'hA5 : 8'h09,
                  (phase == 0) ? "sticky flags two ring edges after err_mode 6'b000001"
                               : $sformatf("phase %0d: tiles 0 and 3", phase - 1), 1'b1);
      fall_edge = ring_edge - 1;
      fall_core = core_edge_after(ring_time(fall_edge));
      if (phase == 0) phase_base = fall_core;
      phase_at = (fall_core - phase_base) % 16;
      phases[phase_at] = 1'b1;
      note($sformatf("phase %0d: err_clear falls at ring edge %0d, first core edge after it %0d (phase %0d)", phase,
                     fall_edge, fall_core, phase_at));
      update_at(fall_edge + 7, 1'b1);
    end
    if (phases != 16'hFFFF) fail($sformatf("err_clear fell at core phases %b, not at all 16", phases));

    // Ring reset alone ending err_clear while reports are in the delay
    // Tile 5 joins the errors from the first wave that the clear can no longer have cut, so a capture that the
    // ring reset or its change of err_mode restarted would read tile 5 as well. The reset is held six cycles so
    // that the flags settle four ring edges before the first update.
    note("ring reset alone ends err_clear while tile 0 and 3 reports are in the delay");
    status_read(clearing, 8'h09, "phase 15: tiles 0 and 3", 1'b1);
    clear_of_ring_edge();
    ring_rst_n = 1'b0;
    ring_rst_next = 1'b0;
    wave = core_edge_after(ring_time(ring_edge + 2));
    start_stream(8'h20, wave);
    note($sformatf("tile 5 errs from wave %0d on", wave));
    ring_wait(6);
    ring_rst_next = 1'b1;
    @(posedge ring_clk);
    #0.01;
    ring_config = CONFIG_RESET;
    ring_err_mode = 1'b0;
    note($sformatf("ring reset released at ring edge r=%0d, update alone at r+3", ring_edge - 1));
    update_at(ring_edge + 2, 1'b0);
    status_read(capture, 8'h29, "first update after the ring reset, at r+3: sticky flags, err_mode read back 0");
    update_at(ring_edge + 3, 1'b0);
    status_read(capture, 8'h09, "err_mode 6'b000001 four ring edges before: first wave after the ring reset ended err_clear");
    stream_tiles = '0;
    if (sb.capture.faults != 0) fail($sformatf("capture model lost track %0d times", sb.capture.faults));
    note($sformatf("capture model followed at most %0d outcomes at once", sb.capture.most_states));
  endtask

  // Replay a committed case

  drive_t case_stim [$];
  bit [1279:0] case_value [$];
  bit [1279:0] case_care [$];
  int case_origin = -1;
  int case_model_unknown;

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    if (c == "x" || c == "X") return 16;
    return -1;
  endfunction

  // Read hex lines into value and care vectors, skipping comments
  task automatic read_hex(string path, int width, output int count, ref bit [4791:0] values [$], ref bit [4791:0] cares [$]);
    int file;
    string line;
    bit [4791:0] value;
    bit [4791:0] care;
    int digits;
    int d;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || (line[0] == "/" && line[1] == "/")) continue;
      value = '0;
      care = '0;
      digits = 0;
      for (int i = line.len() - 1; i >= 0; i--) begin
        d = hex_digit(line[i]);
        if (d < 0) continue;
        if (d < 16) begin
          value[4*digits +: 4] = d;
          care[4*digits +: 4] = 4'hF;
        end
        digits++;
      end
      if (digits == 0) continue;
      if (digits * 4 != width) fail($sformatf("%s line %0d has %0d digits", path, count + 1, digits));
      values.push_back(value);
      cares.push_back(care);
      count++;
    end
    $fclose(file);
  endtask

  function automatic void case_check();
    int n;
    bit [1279:0] seen;
    bit [1279:0] model;
    bit [1279:0] known;
    word_t w;
    n = edge_number - case_origin;
    if (case_origin < 0 || n < 0 || n >= case_value.size()) return;
    seen = {east_valid_o, east_data_o};
    for (int p = 0; p < 256; p++) begin
      w = sb.east_q[p];
      model[1024 + p] = w.valid;
      known[1024 + p] = !w.valid_x;
      model[4*p +: 4] = w.data;
      known[4*p +: 4] = {4{!w.data_x}};
    end
    for (int b = 0; b < 1280; b++) begin
      if (case_care[n][b] && seen[b] !== case_value[n][b])
        fail($sformatf("case line %0d bit %0d (%s %0d): expected %0b seen %b", n, b, b >= 1024 ? "valid" : "data of port",
                       b >= 1024 ? b - 1024 : b / 4, case_value[n][b], seen[b]));
      if (case_care[n][b] && known[b] && model[b] != case_value[n][b])
        fail($sformatf("case line %0d bit %0d: scoreboard predicts %0b, file expects %0b", n, b, model[b], case_value[n][b]));
      if (case_care[n][b] && !known[b]) case_model_unknown++;
    end
  endfunction

  task automatic run_case();
    bit [4791:0] values [$];
    bit [4791:0] cares [$];
    int stim_lines;
    int exp_lines;
    int next_line;
    int release_edge;
    bit [9:0] value;
    bit [9:0] unknown;

    read_hex({case_name, ".stim"}, 4792, stim_lines, values, cares);
    foreach (values[i]) case_stim.push_back(drive_t'(values[i]));
    values.delete();
    cares.delete();
    read_hex({case_name, ".exp"}, 1280, exp_lines, values, cares);
    foreach (values[i]) begin
      case_value.push_back(values[i][1279:0]);
      case_care.push_back(cares[i][1279:0]);
    end
    note($sformatf("%s: %0d stimulus and %0d expected lines", case_name, stim_lines, exp_lines));
    if (stim_lines == 0 || exp_lines == 0) return;

    // Keep the core in reset until the ring configuration is settled
    ring_wait(4);
    ring_rst_next = 1'b1;
    do begin
      @(posedge core_clk);
      sb.config_seen($realtime + 4 * core_period, value, unknown);
    end while (unknown != '0);
    core_rst_next = 1'b1;
    release_edge = edge_number;
    make_quiet(release_edge + 2);
    case_origin = release_edge + 3;

    // Feed lines ahead of the edges that sample them
    next_line = 0;
    while (edge_number < case_origin + exp_lines) begin
      while (next_line < stim_lines && case_origin + next_line < edge_number + 50) begin
        if (writable(case_origin + next_line)) begin
          schedule[(case_origin + next_line) & 63] = case_stim[next_line];
          schedule_raw[(case_origin + next_line) & 63] = 1'b1;
        end
        next_line++;
      end
      @(posedge core_clk);
    end
    note($sformatf("%0d expected bits the scoreboard could not predict", case_model_unknown));
  endtask

  initial begin : main
    int limit_us;

    test_name = "workload";
    case_name = "";
    seed = 1;
    core_period = 0.8888;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    core_low = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_high = $floor(core_period * 1000.0 + 0.5) / 1000.0 - core_low;
    sb = new(core_low + core_high, RING_PERIOD);
    sb.capture_on = (test_name == "first_error");

    // Idle ports with both resets asserted
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_next = 1'b0;
    ring_rst_next = 1'b0;
    west_data_i = '0;
    west_valid_i = '0;
    ctrl_i = '0;
    ctrl_upd_i = '0;
    stg_ctrl_i = '0;
    ring_data_i = 1'b0;
    ring_shift_i = 1'b0;
    ring_update_i = 1'b0;
    ring_shift_next = 1'b0;
    ring_update_next = 1'b0;
    ring_data_next = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 4; i++) begin
      core_history[i] = -1;
      ring_history[i] = -1;
    end
    for (int i = 0; i < 64; i++) begin
      schedule[i] = '0;
      schedule_raw[i] = 1'b0;
      quiet_edge[i] = -1;
    end
    edge_number = 0;
    ring_edge = 0;
    failures = 0;
    prints = 0;
    plan_faults = 0;
    checked_cycles = 0;
    measured_bits = 0;
    latency_words = 0;
    sram_enable_steps = 0;
    sram_first_edge = -1;
    sram_unsure_until = -1;
    sram_checks = 0;
    sram_found = 1'b0;
    valid_checks = 0;
    data_checks = 0;
    valid_words = 0;
    idle_watch = 1'b0;
    idle_data = '0;
    ring_shifted = '0;
    ring_config = CONFIG_RESET;
    ring_err_mode = 1'b0;
    stream_tiles = '0;
    for (int k = 0; k < 8; k++) stream_from[k] = 0;
    last_ring_edge_time = 0.0;
    case_model_unknown = 0;
    traffic_start = 0;
    density = 0;
    update_chance = 0;
    park_limit = 0;
    stage_chance = 0;
    quarter_ports = '0;
    expectations.delete();
    for (int p = 0; p < 256; p++) begin
      seen_valid[p] = 1'b0;
      last_valid_data[p] = '0;
    end
    for (int k = 0; k < 8; k++) begin
      planned_cross[k] = '0;
      for (int o = 0; o < 256; o++) used_output[k][o] = 1'b0;
    end
    traffic = TRAFFIC_NONE;
    measure_from = 0;
    measure_to = 0;
    latency_max = 0;
    latency_min = 1000000;
    core_mode = EDGE_AMBIGUOUS;
    random_pins = (test_name == "reset_both");
    random_ring_pins = random_pins;
    ignored_inputs = (test_name == "park" || test_name == "ring" || test_name == "random"
                      || test_name == "reset_core" || test_name == "reset_ring" || test_name == "reset_both"
                      || test_name == "first_error");

    limit_us = (test_name == "random" || test_name == "errors" || test_name == "case") ? 60 : 25;
    $display("%s: seed %0d, core period %0.4f ns, ring period %0.1f ns, park depth %0d",
             test_name, seed, core_low + core_high, RING_PERIOD, DEPTH);
    running = 1'b1;

    watchdog_ns = limit_us * 1000.0;
    begin
      begin
        case (test_name)
          "workload":   run_workload();
          "idle":       run_idle();
          "quarter":    run_quarter();
          "park":       run_park();
          "staging":    run_staging();
          "errors":     run_errors();
          "ring":       run_ring();
          "reset_core": run_reset_core();
          "reset_ring": run_reset_ring();
          "reset_both": run_reset_both();
          "random":     run_random();
          "first_error": run_first_error();
          "case":       run_case();
          default: begin
            $display("BENCH FAIL unknown test %s", test_name);
            $error("unknown test");
          end
        endcase
        finish_run();
      end
    end
  end

  initial begin : watchdog
    wait (running);
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog expired at edge %0d", test_name, edge_number);
    $error("watchdog");
    $finish;
  end

endmodule
