diff -ruN a/tb/bfn_tb_pkg.sv b/tb/bfn_tb_pkg.sv
--- a/tb/bfn_tb_pkg.sv
+++ b/tb/bfn_tb_pkg.sv
@@ -112,6 +112,295 @@
     return -1;
   endfunction
 
+  // Error registers in one outcome that the crossings and resets leave open
+  // The delay holds the aligned vector of core edge x at bits 8(x mod 32)+7:8(x mod 32).
+  typedef struct packed {
+    bit         known;
+    bit         clear;
+    bit         mode;
+    bit [15:0]  clear_taken;
+    bit [15:0]  mode_taken;
+    bit [31:0]  cleared;
+    bit [7:0]   flags;
+    bit [7:0]   first;
+    bit [7:0]   status;
+    bit [255:0] delay;
+  } capture_state_t;
+
+  // Configuration bit on its way to the core
+  typedef struct {
+    bit  value;
+    real early;
+    real late;
+    int  after_early;
+    int  after_late;
+  } crossing_t;
+
+  localparam int CAPTURE_STATES = 64;
+  localparam int CAPTURE_HISTORY = 64;
+
+  // First-error capture, sticky flags and status register of the core domain, as the interface specifies them
+  // Every outcome that a crossing or a reset leaves open is followed as a state of its own, so that a ring
+  // update is given each status bit that some outcome and some sampling edge allow.
+  class bfn_capture;
+    capture_state_t states [$];
+    crossing_t clear_crossings [$];
+    crossing_t mode_crossings [$];
+    bit last_clear;
+    bit last_mode;
+    bit reset_open;
+    real last_edge_time;
+    real ring_period;
+    real edge_time [CAPTURE_HISTORY];
+    bit [7:0] may_zero [CAPTURE_HISTORY];
+    bit [7:0] may_one [CAPTURE_HISTORY];
+    int most_states;
+    int faults;
+
+    function new(real ring_period_ns);
+      capture_state_t state;
+      ring_period = ring_period_ns;
+      state = '0;
+      states.push_back(state);
+      last_clear = 1'b0;
+      last_mode = 1'b0;
+      reset_open = 1'b0;
+      last_edge_time = -1.0;
+      for (int i = 0; i < CAPTURE_HISTORY; i++) begin
+        edge_time[i] = -1.0e9;
+        may_zero[i] = '1;
+        may_one[i] = '1;
+      end
+      most_states = 1;
+      faults = 0;
+    endfunction
+
+    // Open a crossing of a configuration bit loaded between times early and late
+    function crossing_t crossing(bit value, real early, real late);
+      crossing_t item;
+      item.value = value;
+      item.early = early;
+      item.late = late;
+      item.after_early = (last_edge_time > early) ? 1 : 0;
+      item.after_late = (last_edge_time > late) ? 1 : 0;
+      return item;
+    endfunction
+
+    // Ring update at time t that loads err_clear and err_mode
+    function void config_update(real t, bit clear, bit mode, bit unknown);
+      if (unknown) begin
+        faults++;
+        return;
+      end
+      if (clear != last_clear) clear_crossings.push_back(crossing(clear, t, t));
+      if (mode != last_mode) mode_crossings.push_back(crossing(mode, t, t));
+      last_clear = clear;
+      last_mode = mode;
+    endfunction
+
+    // Ring edge at which the ring's registers may see reset, or surely see it
+    // The reset configuration crosses like an update, from the first edge that may reset the ring to the
+    // first that surely does.
+    function void ring_reset(real t, bit sure);
+      crossing_t item;
+      if (!reset_open) begin
+        reset_open = 1'b1;
+        clear_crossings.push_back(crossing(1'b0, t, sure ? t : 1.0e18));
+        mode_crossings.push_back(crossing(1'b0, t, sure ? t : 1.0e18));
+        last_clear = 1'b0;
+        last_mode = 1'b0;
+      end else if (sure && clear_crossings[clear_crossings.size() - 1].late > 1.0e17) begin
+        item = clear_crossings[clear_crossings.size() - 1];
+        item.late = t;
+        item.after_late = (last_edge_time > t) ? 1 : 0;
+        clear_crossings[clear_crossings.size() - 1] = item;
+        item.value = 1'b0;
+        item.early = mode_crossings[mode_crossings.size() - 1].early;
+        item.after_early = mode_crossings[mode_crossings.size() - 1].after_early;
+        mode_crossings[mode_crossings.size() - 1] = item;
+      end
+    endfunction
+
+    function void ring_running(real t);
+      if (reset_open && clear_crossings[clear_crossings.size() - 1].late > 1.0e17) ring_reset(t, 1'b1);
+      reset_open = 1'b0;
+    endfunction
+
+    // Take the crossings of one bit that may or must act at this edge, branching where either is allowed
+    // err_clear acts from the second or third core edge after its ring edge. The status register takes the newly
+    // selected record one edge later than that, so err_mode is taken from the third or fourth.
+    function void take_crossings(ref capture_state_t pending [$], input bit mode_bit);
+      capture_state_t done [$];
+      capture_state_t state;
+      crossing_t item;
+      int taken;
+      int delay;
+      while (pending.size() > 0) begin
+        state = pending.pop_front();
+        taken = mode_bit ? int'(state.mode_taken) : int'(state.clear_taken);
+        if (mode_bit && taken < mode_crossings.size()) item = mode_crossings[taken];
+        else if (!mode_bit && taken < clear_crossings.size()) item = clear_crossings[taken];
+        else begin
+          done.push_back(state);
+          continue;
+        end
+        delay = mode_bit ? 1 : 0;
+        if (item.after_late < 3 + delay && item.after_early < 2 + delay) begin
+          done.push_back(state);
+          continue;
+        end
+        if (item.after_late < 3 + delay) done.push_back(state);
+        if (mode_bit) begin
+          state.mode = item.value;
+          state.mode_taken++;
+        end else begin
+          state.clear = item.value;
+          state.clear_taken++;
+        end
+        pending.push_back(state);
+      end
+      pending = done;
+    endfunction
+
+    // Step one outcome through core edge x
+    function capture_state_t step(capture_state_t state, int x, bit reset, bit [7:0] report);
+      capture_state_t next;
+      bit [7:0] kept;
+      bit [7:0] vector;
+      int slot;
+      next = state;
+      if (reset) begin
+        next.known = 1'b1;
+        next.flags = '0;
+        next.first = '0;
+        next.status = '0;
+        next.delay = '0;
+        next.cleared = x;
+        return next;
+      end
+      if (!state.known) return next;
+
+      // Status register, flags and the delay that discards reports while err_clear is seen
+      next.status = state.mode ? state.first : state.flags;
+      kept = state.clear ? 8'h00 : report;
+      next.flags = state.clear ? 8'h00 : state.flags | report;
+      for (int k = 0; k < 8; k++)
+        if (kept[k]) next.delay[8 * ((x + 14 - 2 * k) % 32) + k] = 1'b1;
+      slot = x % 32;
+      vector = next.delay[8 * slot +: 8];
+      next.delay[8 * slot +: 8] = '0;
+
+      // First wave after the hold-off
+      if (state.clear) begin
+        next.first = '0;
+        next.cleared = x;
+      end else if (state.first == '0 && x >= int'(state.cleared) + 15 && vector != '0) begin
+        next.first = vector;
+      end
+
+      // Forget the clear edge once its hold-off has passed, so that equal outcomes merge
+      if (x >= int'(next.cleared) + 15) next.cleared = '0;
+      return next;
+    endfunction
+
+    // Step every outcome through core edge x at time t
+    // reset and report_maybe give what the edge may or may not see; report gives the reports it surely samples.
+    function void core_edge(real t, int x, bit [1:0] reset, bit [7:0] report, bit [7:0] report_maybe);
+      capture_state_t pending [$];
+      capture_state_t next [$];
+      capture_state_t state;
+      bit duplicate;
+      bit [7:0] extra;
+      int slot;
+
+      for (int i = 0; i < clear_crossings.size(); i++) begin
+        if (t > clear_crossings[i].early) clear_crossings[i].after_early++;
+        if (t > clear_crossings[i].late) clear_crossings[i].after_late++;
+      end
+      for (int i = 0; i < mode_crossings.size(); i++) begin
+        if (t > mode_crossings[i].early) mode_crossings[i].after_early++;
+        if (t > mode_crossings[i].late) mode_crossings[i].after_late++;
+      end
+      last_edge_time = t;
+
+      foreach (states[i]) begin
+        pending.delete();
+        pending.push_back(states[i]);
+        take_crossings(pending, 1'b0);
+        take_crossings(pending, 1'b1);
+        foreach (pending[j]) begin
+          for (int seen = 0; seen < 2; seen++) begin
+            if (seen == 1 && reset == NO) continue;
+            if (seen == 0 && reset == YES) continue;
+            extra = report_maybe;
+            forever begin
+              state = step(pending[j], x, seen == 1, report | extra);
+              duplicate = 1'b0;
+              foreach (next[n]) if (next[n] == state) duplicate = 1'b1;
+              if (!duplicate) next.push_back(state);
+              if (extra == '0) break;
+              extra = (extra - 8'd1) & report_maybe;
+            end
+          end
+        end
+      end
+      if (next.size() > CAPTURE_STATES) begin
+        faults++;
+        while (next.size() > CAPTURE_STATES) void'(next.pop_back());
+      end
+      if (next.size() > most_states) most_states = next.size();
+      states = next;
+
+      // Record what the status register may hold after this edge
+      slot = x % CAPTURE_HISTORY;
+      edge_time[slot] = t;
+      may_zero[slot] = '0;
+      may_one[slot] = '0;
+      foreach (states[i]) begin
+        if (!states[i].known) begin
+          may_zero[slot] = '1;
+          may_one[slot] = '1;
+        end else begin
+          may_zero[slot] |= ~states[i].status;
+          may_one[slot] |= states[i].status;
+        end
+      end
+    endfunction
+
+    // Status bits that an update at ring edge time t may capture
+    // A change at core edge x is captured from the fourth ring edge after x, may be at the third, and is not at
+    // the second. A core edge on the very time of the second ring edge before t may also be captured, as the
+    // simulator orders the two edges freely.
+    function void status_at(real t, output bit [7:0] zero, output bit [7:0] one);
+      real sure_before;
+      real maybe_until;
+      real latest;
+      int from;
+      sure_before = t - 3.0 * ring_period - 0.001;
+      maybe_until = t - 2.0 * ring_period + 0.001;
+      from = -1;
+      latest = -1.0e9;
+      for (int i = 0; i < CAPTURE_HISTORY; i++)
+        if (edge_time[i] < sure_before && edge_time[i] > latest) begin
+          latest = edge_time[i];
+          from = i;
+        end
+      if (from < 0) begin
+        zero = '1;
+        one = '1;
+        return;
+      end
+      zero = may_zero[from];
+      one = may_one[from];
+      for (int i = 0; i < CAPTURE_HISTORY; i++)
+        if (edge_time[i] > latest && edge_time[i] <= maybe_until) begin
+          zero |= may_zero[i];
+          one |= may_one[i];
+        end
+    endfunction
+
+  endclass
+
   class bfn_scoreboard;
 
     // Core domain registers
@@ -171,6 +460,18 @@
     int ram_writes;
     int bench_faults;
 
+    // First-error capture, which predicts the error status in place of the sticky flags when capture_on is set
+    // The status bits that the latest update may capture, and those of the update before it, whose capture
+    // the latest access shifted out
+    bfn_capture capture;
+    bit capture_on;
+    bit [7:0] report_next;
+    bit [7:0] report_next_maybe;
+    bit [7:0] status_may_zero;
+    bit [7:0] status_may_one;
+    bit [7:0] shown_may_zero;
+    bit [7:0] shown_may_one;
+
     function new(real core_period_ns, real ring_period_ns);
       core_period = core_period_ns;
       ring_period = ring_period_ns;
@@ -216,6 +517,14 @@
       ram_reads = 0;
       ram_writes = 0;
       bench_faults = 0;
+      capture = new(ring_period_ns);
+      capture_on = 1'b0;
+      report_next = '0;
+      report_next_maybe = '0;
+      status_may_zero = '1;
+      status_may_one = '1;
+      shown_may_zero = '1;
+      shown_may_one = '1;
     endfunction
 
     // Find the configuration as the core sees it at time t
@@ -500,6 +809,17 @@
       clear = config_bit(t, 9);
       if (config_bit(t + core_period, 9) != clear) clear = MAYBE;
       for (int k = 0; k < TILES; k++) flag_update(k, t, clear, ambiguous, reset);
+
+      // Step the capture with the reports that the block samples at this edge, and keep those of the next
+      // A tile's error register may miss its report on an edge that may see reset.
+      if (capture_on) begin
+        capture.core_edge(t, edge_number, (mode == EDGE_RESET) ? YES : (mode == EDGE_RUN) ? NO : MAYBE,
+                          report_next, report_next_maybe);
+        for (int k = 0; k < TILES; k++) begin
+          report_next[k] = (err_event[k] == YES && !ambiguous);
+          report_next_maybe[k] = (err_event[k] == MAYBE) || (err_event[k] == YES && ambiguous);
+        end
+      end
     endfunction
 
     // Step one ring_clk edge at time t
@@ -507,6 +827,8 @@
       bit [9:0] value;
       bit [7:0] flags;
       bit [7:0] flags_x;
+      bit err_mode;
+      bit err_mode_x;
 
       if (ring_reset_recent > 0) ring_reset_recent--;
       if (mode == EDGE_RESET || mode == EDGE_RELEASE) begin
@@ -515,9 +837,15 @@
         ring_reset_recent = 4;
         config_change(t, CONFIG_RESET, '0, 1'b1);
         if ((shift || update) && mode == EDGE_RELEASE) bench_faults++;
+        if (capture_on) begin
+          capture.ring_reset(t, 1'b1);
+          status_may_zero = '1;
+          status_may_one = '0;
+        end
         return;
       end
       if (mode == EDGE_AMBIGUOUS) begin
+        if (capture_on) capture.ring_reset(t, 1'b0);
         ring_sr_x = ring_sr_x | (ring_sr ^ RING_RESET_VALUE);
         if (shift || update) begin
           ring_sr_x = '1;
@@ -527,21 +855,33 @@
         end
         return;
       end
+      if (capture_on) capture.ring_running(t);
       if (shift) begin
         ring_sr = {data_in, ring_sr[31:1]};
         ring_sr_x = {1'b0, ring_sr_x[31:1]};
       end else if (update) begin
         value = ring_sr[9:0];
-        // Take a flag as unknown while it may still be crossing, or while the ring's synchronizer recovers from reset
-        for (int k = 0; k < TILES; k++) begin
-          flags[k] = (err_flag[k] == YES);
-          flags_x[k] = (err_flag[k] == MAYBE)
-                     || (t - err_change[k] < 2.0 * core_period + 3.0 * ring_period)
-                     || (ring_reset_recent > 0 && err_flag[k] != NO);
+        err_mode = (ring_sr[15:10] == 6'b000001);
+        err_mode_x = |ring_sr_x[15:10];
+        if (capture_on) begin
+          shown_may_zero = status_may_zero;
+          shown_may_one = status_may_one;
+          capture.status_at(t, status_may_zero, status_may_one);
+          flags = status_may_one & ~status_may_zero;
+          flags_x = status_may_one & status_may_zero;
+          capture.config_update(t, value[9], err_mode, ring_sr_x[9] | err_mode_x);
+        end else begin
+          // Take a flag as unknown while it may still be crossing, or while the ring's synchronizer recovers from reset
+          for (int k = 0; k < TILES; k++) begin
+            flags[k] = (err_flag[k] == YES);
+            flags_x[k] = (err_flag[k] == MAYBE)
+                       || (t - err_change[k] < 2.0 * core_period + 3.0 * ring_period)
+                       || (ring_reset_recent > 0 && err_flag[k] != NO);
+          end
         end
         config_change(t, value, ring_sr_x[9:0], 1'b1);
-        ring_sr = {BLOCK_ID, flags, 6'b0, value};
-        ring_sr_x = {8'h00, flags_x, 6'b0, ring_sr_x[9:0]};
+        ring_sr = {BLOCK_ID, flags, 5'b0, err_mode, value};
+        ring_sr_x = {8'h00, flags_x, 5'b0, err_mode_x, ring_sr_x[9:0]};
       end
     endfunction
 
diff -ruN a/tb/hoya_bfn_tb.sv b/tb/hoya_bfn_tb.sv
--- a/tb/hoya_bfn_tb.sv
+++ b/tb/hoya_bfn_tb.sv
@@ -104,6 +104,7 @@
   real last_ring_edge_time;
   bit [31:0] ring_shifted;
   bit [9:0] ring_config;
+  bit ring_err_mode;
 
   // Checks and figures
   int failures;
@@ -693,6 +694,7 @@
     @(posedge ring_clk);
     ring_update_next = 1'b0;
     ring_config = value[9:0];
+    ring_err_mode = (value[15:10] == 6'b000001);
     #0.01;
     shifted_out = ring_shifted;
   endtask
@@ -1611,6 +1613,378 @@
     ring_status_any(config_word(1'b0, 8'hFF, 1'b1), "defaults");
   endtask
 
+  // First-error capture
+
+  typedef enum int {
+    CASE_SINGLE,
+    CASE_EARLIEST,
+    CASE_CROSSING,
+    CASE_CASCADE,
+    CASE_HELD
+  } capture_case_t;
+
+  bit [7:0] stream_tiles;
+  int stream_from [8];
+  bit [7:0] status_seen;
+
+  function automatic bit [31:0] capture_word(bit err_clear);
+    return config_word(err_clear, 8'hFF, 1'b1) | 32'h0000_0400;
+  endfunction
+
+  function automatic real ring_time(int edge_at);
+    return RING_PHASE + RING_PERIOD / 2 + edge_at * RING_PERIOD;
+  endfunction
+
+  function automatic real core_time(int edge_at);
+    return core_low + edge_at * (core_low + core_high);
+  endfunction
+
+  // Find the first core edge after time t, taking an edge on t itself as not after it
+  function automatic int core_edge_after(real t);
+    int n;
+    n = int'($floor((t - core_low) / (core_low + core_high)));
+    while (n > 0 && core_time(n) > t + 0.0005) n--;
+    while (core_time(n) <= t + 0.0005) n++;
+    return n;
+  endfunction
+
+  // Find the core edge of a status change that the update at ring edge update_edge sees offset ring edges after
+  // it, as the first core edge of that ring cycle or, with late set, the last
+  // The update never captures a change two ring edges old, may capture one three edges old, and always captures
+  // one four or more edges old.
+  function automatic int change_edge(int update_edge, int offset, bit late);
+    int x;
+    x = core_edge_after(ring_time(update_edge - offset) + 0.1);
+    if (late) while (core_time(x + 1) < ring_time(update_edge - offset + 1) - 0.1) x++;
+    if (core_time(x) > ring_time(update_edge - offset + 1) - 0.1) fail("bench: no core edge in the ring cycle asked for");
+    return x;
+  endfunction
+
+  // Find where time t falls in its core cycle, from 0 at a core edge
+  function automatic real core_phase(real t);
+    real cycles;
+    cycles = (t - core_low) / (core_low + core_high);
+    return cycles - $floor(cycles);
+  endfunction
+
+  // Match a status read against the bits that the capture model allows
+  function automatic bit status_allowed(logic [7:0] status, bit [7:0] may_zero, bit [7:0] may_one);
+    if ($isunknown(status)) return 1'b0;
+    return (status & ~may_one) == '0 && (~status & ~may_zero) == '0;
+  endfunction
+
+  function automatic string status_pattern(bit [7:0] may_zero, bit [7:0] may_one);
+    string text;
+    text = "";
+    for (int b = 7; b >= 0; b--) text = {text, (may_zero[b] && may_one[b]) ? "?" : may_one[b] ? "1" : "0"};
+    return text;
+  endfunction
+
+  // Check the checker on a read whose update may take each changing bit on either side
+  // Every mix of the changing bits must pass and every vector that differs elsewhere must not.
+  function automatic void check_mixes(bit [7:0] may_zero, bit [7:0] may_one, bit [7:0] changing, string what);
+    bit [7:0] settled;
+    if ((may_zero & may_one) != changing)
+      fail($sformatf("%s: the update may take %s, expected bits %h open", what, status_pattern(may_zero, may_one), changing));
+    settled = may_one & ~may_zero;
+    for (int v = 0; v < 256; v++)
+      if (status_allowed(v[7:0], may_zero, may_one) != ((v[7:0] & ~changing) == (settled & ~changing)))
+        fail($sformatf("%s: the checker %s %h", what, status_allowed(v[7:0], may_zero, may_one) ? "passes" : "refuses", v[7:0]));
+  endfunction
+
+  // Read the status captured at the last update while writing value
+  // The status must lie within what the capture model allows for that update and, unless expected is -1, be
+  // exactly expected.
+  task automatic status_read(bit [31:0] value, int expected, string what, input bit aligned = 1'b0);
+    bit [31:0] status;
+    bit [15:0] held;
+    held = {5'b0, ring_err_mode, ring_config};
+    ring_access(value, status, aligned);
+    status_seen = status[23:16];
+    if (status[31:24] !== BLOCK_ID) fail($sformatf("%s: block id %h", what, status[31:24]));
+    if (status[15:0] !== held) fail($sformatf("%s: configuration read %h, expected %h", what, status[15:0], held));
+    if (!status_allowed(status[23:16], sb.shown_may_zero, sb.shown_may_one))
+      fail($sformatf("%s: error status %h where the crossing allows %s", what, status[23:16],
+                     status_pattern(sb.shown_may_zero, sb.shown_may_one)));
+    if (expected >= 0 && status[23:16] !== expected[7:0])
+      fail($sformatf("%s: error status expected %h seen %h", what, expected[7:0], status[23:16]));
+    note($sformatf("%s: ring reads %h, status may be %s", what, status, status_pattern(sb.shown_may_zero, sb.shown_may_one)));
+  endtask
+
+  // Wait until ring edge edge_at is the next one
+  task automatic ring_before(int edge_at);
+    if (ring_edge > edge_at) fail($sformatf("bench: ring edge %0d already passed", edge_at));
+    while (ring_edge < edge_at) @(posedge ring_clk);
+  endtask
+
+  // Update at ring edge edge_at, after one shift on the edge before if shift_first is set
+  // The shift moves the err_mode bit that the last update read back into err_clear and leaves err_mode at a
+  // value other than 6'b000001, so it raises err_clear in two ring cycles where err_mode was 6'b000001.
+  task automatic update_at(int edge_at, bit shift_first);
+    ring_before(edge_at - shift_first);
+    if (shift_first) begin
+      ring_shift_next = 1'b1;
+      ring_data_next = 1'b0;
+      @(posedge ring_clk);
+      ring_shift_next = 1'b0;
+      ring_config = {ring_err_mode, ring_config[9:1]};
+      ring_err_mode = 1'b0;
+    end
+    ring_update_next = 1'b1;
+    @(posedge ring_clk);
+    ring_update_next = 1'b0;
+    #0.01;
+  endtask
+
+  // Plan a masked bubble at tile k in a wave that carries no word on that output
+  function automatic void bubble_error(int wave, int k);
+    put_write(wave, k, 12, (5 * k + 3) % 16, 16'h1 << ((7 * k + 2) % 16));
+  endfunction
+
+  // Make error slot of tile k in a wave
+  task automatic error_at(int wave, int k, int slot);
+    if (wave - 5 < edge_number) fail($sformatf("bench: wave %0d planned too late", wave));
+    wait_until(wave - 5);
+    slot_error(k, slot);
+  endtask
+
+  // Plan a masked bubble at each tile of stream_tiles in every wave from its stream_from on
+  task automatic error_stream();
+    forever begin
+      @(posedge core_clk);
+      for (int k = 0; k < 8; k++)
+        if (stream_tiles[k] && edge_number + 4 >= stream_from[k]) bubble_error(edge_number + 4, k);
+    end
+  endtask
+
+  function automatic void start_stream(bit [7:0] tiles, int wave);
+    for (int k = 0; k < 8; k++)
+      if (tiles[k]) stream_from[k] = wave;
+    stream_tiles |= tiles;
+  endfunction
+
+  // Send control updates to every tile before a wave, then hold the settings until past its capture
+  task automatic hold_control(int wave);
+    wait_until(wave - 15);
+    for (int at = wave - 12; at <= wave - 3; at++)
+      for (int k = 0; k < 8; k++) put_ctrl(at - 2 * k - 1, k, '0, '0);
+  endtask
+
+  // Re-arm the capture with a core reset, then let a case change the status offset ring edges before the
+  // update of the access that reads the case before it
+  task automatic capture_slot(capture_case_t kind, int k, int slot, int offset, bit late, int shown, string shown_what);
+    int update_edge;
+    int release_edge;
+    int wave;
+    update_edge = ring_edge + 33;
+    fork
+      status_read(capture_word(1'b0), shown, shown_what);
+      begin
+        core_reset(4, release_edge);
+        if (kind == CASE_EARLIEST) begin
+          bubble_error(release_edge, k);
+        end else begin
+          wave = change_edge(update_edge, offset, late) - 18;
+          if (kind == CASE_HELD) hold_control(wave);
+          error_at(wave, k, slot);
+        end
+        if (kind == CASE_CROSSING) error_at(wave + 1, 0, 4);
+        if (kind == CASE_CASCADE)
+          for (int later = 1; later <= 8; later++)
+            for (int other = 0; other < 6; other++) bubble_error(wave + later, other);
+      end
+    join
+  endtask
+
+  task automatic run_first_error();
+    bit [31:0] capture;
+    bit [31:0] clearing;
+    bit [31:0] flags_only;
+    bit [31:0] ones;
+    bit [7:0] first_read;
+    bit [15:0] phases;
+    bit agreed;
+    int update_edge;
+    int release_edge;
+    int wave;
+    int start;
+    int fall_edge;
+    int fall_core;
+    int phase_base;
+    int phase_at;
+
+    capture = capture_word(1'b0);
+    clearing = capture_word(1'b1);
+    flags_only = config_word(1'b0, 8'hFF, 1'b1);
+    ones = flags_only | 32'h0000_FC00;
+    bring_up();
+    fork
+      error_stream();
+    join_none
+
+    // Both resets while a report is in the delay, then a tile 0 report in the delay while the first access after
+    // them changes err_mode to 6'b000001
+    note("both resets while a tile 0 report is in the delay");
+    wave = edge_number + 4;
+    bubble_error(wave, 0);
+    wait_until(wave + 4);
+    clear_of_ring_edge();
+    ring_rst_n = 1'b0;
+    ring_rst_next = 1'b0;
+    update_edge = -1;
+    fork
+      begin
+        ring_wait(4);
+        ring_rst_next = 1'b1;
+        @(posedge ring_clk);
+        update_edge = ring_edge + 34;
+        ring_after_reset(capture);
+      end
+      begin
+        core_reset(4, release_edge);
+        wait_until(release_edge + 3);
+        legal_group(0);
+        wait_edges(3);
+        legal_group(4);
+        wait_edges(3);
+        legal_group(6);
+        wait_edges(3);
+        legal_group(7);
+        drain();
+        while (update_edge < 0) @(posedge core_clk);
+        wave = core_edge_after(ring_time(update_edge)) - 8;
+        note($sformatf("tile 0 report of wave %0d sampled at %0d, in the delay until %0d, err_mode changes at ring edge %0d",
+                       wave, wave + 3, wave + 17, update_edge));
+        wait_until(wave - 6);
+        bubble_error(wave, 0);
+      end
+    join
+    status_read(capture, 8'h00, "first update after both resets");
+
+    // One tile a case, each after a core reset, read four to seven ring edges after the status takes it
+    note("tile 1 alone, status changing at the end of the ring cycle four ring edges before the update");
+    capture_slot(CASE_SINGLE, 1, 1, 4, 1'b1, 8'h01, "tile 0 alone, its report in the delay across the change of err_mode");
+    note("tile 3 alone in wave r, which reaches the capture at R+15 or R+16");
+    capture_slot(CASE_EARLIEST, 3, 0, 0, 1'b0, 8'h02, "tile 1 alone");
+    note("tile 4 alone, read seven ring edges after the capture");
+    capture_slot(CASE_SINGLE, 4, 2, 7, 1'b0, 8'h08, "tile 3 alone, earliest wave after the core reset");
+    note("wave e at tile 5 and wave e+1 at tile 0, whose report comes first; read four ring edges after");
+    capture_slot(CASE_CROSSING, 5, 5, 4, 1'b0, 8'h10, "tile 4 alone");
+    note("cascade: tile 6 in wave e, then tiles 0 to 5 in the next eight waves");
+    capture_slot(CASE_CASCADE, 6, 6, 5, 1'b1, 8'h20, "crossing reports: wave e at tile 5, not wave e+1 at tile 0");
+    note("insertion at tile 7 while ctrl_upd_i holds every tile");
+    capture_slot(CASE_HELD, 7, 6, 6, 1'b0, 8'h40, "cascade from tile 6");
+
+    // Core reset alone while a report is in the delay, then a tile 7 report within the hold-off
+    // Tile 7's report of wave r-2 is sampled after the reset and reaches the capture at R+13 or R+14, where the
+    // hold-off refuses it.
+    note("core reset while a tile 0 report is in the delay, a tile 7 report in the hold-off, tile 2 two ring edges before the update");
+    update_edge = ring_edge + 33;
+    fork
+      status_read(capture, 8'h80, "insertion at tile 7 while ctrl_upd_i holds");
+      begin
+        wave = edge_number + 4;
+        bubble_error(wave, 0);
+        wait_until(wave + 4);
+        core_reset(4, release_edge);
+        bubble_error(release_edge - 2, 7);
+        error_at(change_edge(update_edge, 2, 1'b0) - 18, 2, 5);
+      end
+    join
+    note("a later error at tile 1 leaves the capture as it is");
+    fork
+      status_read(capture, 8'h00, "first update after the core reset, tile 2 not yet seen");
+      begin
+        wait_edges(60);
+        bubble_error(edge_number + 4, 1);
+      end
+    join
+
+    // Two tiles in one wave, read at the third ring edge after the capture, then until two reads agree
+    note("tiles 2 and 5 in one wave, then tiles 0 and 7 in every wave; read three ring edges after the capture");
+    update_edge = ring_edge + 33;
+    fork
+      status_read(capture, 8'h04, "tile 2 alone, held through a later tile 1 error");
+      begin
+        core_reset(4, release_edge);
+        wave = change_edge(update_edge, 3, 1'b1) - 18;
+        wait_until(wave - 5);
+        bubble_error(wave, 2);
+        bubble_error(wave, 5);
+        start_stream(8'h81, wave + 1);
+      end
+    join
+    check_mixes(sb.status_may_zero, sb.status_may_one, 8'h24, "update three ring edges after the capture");
+    status_read(capture, -1, "tiles 2 and 5, three ring edges after the capture");
+    first_read = status_seen;
+    note("err_mode back to 0 while errors come in");
+    status_read(flags_only, 8'h24, "tiles 2 and 5, second read");
+    agreed = (status_seen == first_read);
+    if (agreed) begin
+      note("two reads agree");
+      update_at(ring_edge + 3, 1'b0);
+    end
+    note("ones into err_mode while errors come in");
+    status_read(ones, agreed ? 8'hA5 : 8'h24, agreed ? "sticky flags four ring edges after err_mode 0" : "tiles 2 and 5, third read");
+    note("err_mode 6'b000001 again");
+    status_read(capture, 8'hA5, "sticky flags with ones in err_mode");
+    stream_tiles = '0;
+
+    // err_clear falling at 16 consecutive core phases while tiles 0 and 3 err in every wave
+    // A phase takes 40 ring cycles, 224.97 core cycles, so the first core edge after each fall comes 225 edges
+    // after the last while the ring edge falls late enough in a core cycle. The sweep starts in the second half
+    // of a cycle, and the fall moves by one core cycle in a frame of 16 from phase to phase.
+    note("err_clear raised by a shift and an update, two ring edges after err_mode 6'b000001");
+    update_at(ring_edge + 1, 1'b1);
+    start_stream(8'h09, edge_number + 5);
+    start = ring_edge;
+    while (core_phase(ring_time(start + 32)) < 0.5 || core_phase(ring_time(start + 32)) > 0.95) start++;
+    ring_before(start);
+    phases = '0;
+    phase_base = 0;
+    for (int phase = 0; phase < 16; phase++) begin
+      status_read(capture, (phase == 0) ? 8'hA5 : 8'h09,
+                  (phase == 0) ? "sticky flags two ring edges after err_mode 6'b000001"
+                               : $sformatf("phase %0d: tiles 0 and 3", phase - 1), 1'b1);
+      fall_edge = ring_edge - 1;
+      fall_core = core_edge_after(ring_time(fall_edge));
+      if (phase == 0) phase_base = fall_core;
+      phase_at = (fall_core - phase_base) % 16;
+      phases[phase_at] = 1'b1;
+      note($sformatf("phase %0d: err_clear falls at ring edge %0d, first core edge after it %0d (phase %0d)", phase,
+                     fall_edge, fall_core, phase_at));
+      update_at(fall_edge + 7, 1'b1);
+    end
+    if (phases != 16'hFFFF) fail($sformatf("err_clear fell at core phases %b, not at all 16", phases));
+
+    // Ring reset alone ending err_clear while reports are in the delay
+    // Tile 5 joins the errors from the first wave that the clear can no longer have cut, so a capture that the
+    // ring reset or its change of err_mode restarted would read tile 5 as well. The reset is held six cycles so
+    // that the flags settle four ring edges before the first update.
+    note("ring reset alone ends err_clear while tile 0 and 3 reports are in the delay");
+    status_read(clearing, 8'h09, "phase 15: tiles 0 and 3", 1'b1);
+    clear_of_ring_edge();
+    ring_rst_n = 1'b0;
+    ring_rst_next = 1'b0;
+    wave = core_edge_after(ring_time(ring_edge + 2));
+    start_stream(8'h20, wave);
+    note($sformatf("tile 5 errs from wave %0d on", wave));
+    ring_wait(6);
+    ring_rst_next = 1'b1;
+    @(posedge ring_clk);
+    #0.01;
+    ring_config = CONFIG_RESET;
+    ring_err_mode = 1'b0;
+    note($sformatf("ring reset released at ring edge r=%0d, update alone at r+3", ring_edge - 1));
+    update_at(ring_edge + 2, 1'b0);
+    status_read(capture, 8'h29, "first update after the ring reset, at r+3: sticky flags, err_mode read back 0");
+    update_at(ring_edge + 3, 1'b0);
+    status_read(capture, 8'h09, "err_mode 6'b000001 four ring edges before: first wave after the ring reset ended err_clear");
+    stream_tiles = '0;
+    if (sb.capture.faults != 0) fail($sformatf("capture model lost track %0d times", sb.capture.faults));
+    note($sformatf("capture model followed at most %0d outcomes at once", sb.capture.most_states));
+  endtask
+
   // Replay a committed case
 
   drive_t case_stim [$];
@@ -1756,6 +2130,7 @@
     core_low = $floor(core_period * 500.0 + 0.5) / 1000.0;
     core_high = $floor(core_period * 1000.0 + 0.5) / 1000.0 - core_low;
     sb = new(core_low + core_high, RING_PERIOD);
+    sb.capture_on = (test_name == "first_error");
 
     // Idle ports with both resets asserted
     core_rst_n = 1'b0;
@@ -1804,6 +2179,9 @@
     idle_data = '0;
     ring_shifted = '0;
     ring_config = CONFIG_RESET;
+    ring_err_mode = 1'b0;
+    stream_tiles = '0;
+    for (int k = 0; k < 8; k++) stream_from[k] = 0;
     last_ring_edge_time = 0.0;
     case_model_unknown = 0;
     traffic_start = 0;
@@ -1830,7 +2208,8 @@
     random_pins = (test_name == "reset_both");
     random_ring_pins = random_pins;
     ignored_inputs = (test_name == "park" || test_name == "ring" || test_name == "random"
-                      || test_name == "reset_core" || test_name == "reset_ring" || test_name == "reset_both");
+                      || test_name == "reset_core" || test_name == "reset_ring" || test_name == "reset_both"
+                      || test_name == "first_error");
 
     limit_us = (test_name == "random" || test_name == "errors" || test_name == "case") ? 60 : 25;
     $display("%s: seed %0d, core period %0.4f ns, ring period %0.1f ns, park depth %0d",
@@ -1852,6 +2231,7 @@
           "reset_ring": run_reset_ring();
           "reset_both": run_reset_both();
           "random":     run_random();
+          "first_error": run_first_error();
           "case":       run_case();
           default: begin
             $display("BENCH FAIL unknown test %s", test_name);
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=reset_ring
 +test=reset_both
 +test=random +seed=1
++test=first_error
