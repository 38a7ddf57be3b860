diff -ruN a/rtl/bfn_config_ring.sv b/rtl/bfn_config_ring.sv
--- a/rtl/bfn_config_ring.sv
+++ b/rtl/bfn_config_ring.sv
@@ -11,13 +11,15 @@
   input  logic                  ring_shift_i,
   input  logic                  ring_update_i,
   output logic                  ring_data_o,
-  input  logic [TILE_COUNT-1:0] err_flag_i,
+  input  logic [TILE_COUNT-1:0] err_status_i,
   output logic                  net_en_o,
   output logic [TILE_COUNT-1:0] stg_en_o,
-  output logic                  err_clear_o
+  output logic                  err_clear_o,
+  output logic                  err_first_o
 );
 
   localparam logic [7:0] BLOCK_ID = 8'h42;
+  localparam logic [5:0] ERR_MODE_FIRST = 6'b000001;
 
   typedef struct packed {
     logic                  err_clear;
@@ -36,7 +38,9 @@
   ring_reg_t             ring_next;
   logic [31:0]           chain_q;
   settings_t             settings_q;
-  logic [TILE_COUNT-1:0] err_flag_sync;
+  logic [TILE_COUNT-1:0] err_status_sync;
+  logic                  err_first_q;
+  logic                  err_first_next;
   logic                  chain_enable;
   logic                  settings_enable;
   logic                  chain_clk;
@@ -45,15 +49,18 @@
   // Shift, or update the settings and capture status
   always_comb begin
     ring_next = ring_q;
+    err_first_next = err_first_q;
 
     if (!ring_rst_n) begin
       ring_next.settings = SETTINGS_RESET;
       ring_next.chain = {BLOCK_ID, 8'h00, 6'b0, SETTINGS_RESET};
+      err_first_next = 1'b0;
     end else if (ring_shift_i) begin
       ring_next.chain = {ring_data_i, ring_q.chain[31:1]};
     end else begin
       ring_next.settings = ring_q.chain[9:0];
-      ring_next.chain = {BLOCK_ID, err_flag_sync, 6'b0, ring_q.chain[9:0]};
+      err_first_next = ring_q.chain[15:10] == ERR_MODE_FIRST;
+      ring_next.chain = {BLOCK_ID, err_status_sync, 5'b0, err_first_next, ring_q.chain[9:0]};
     end
 
     chain_enable = ring_shift_i | ring_update_i | !ring_rst_n;
@@ -82,19 +89,20 @@
 
   always_ff @(posedge settings_clk) begin
     settings_q <= ring_next.settings;
+    err_first_q <= err_first_next;
   end
 
   assign ring_q.chain = chain_q;
   assign ring_q.settings = settings_q;
   assign ring_data_o = ring_q.chain[0];
 
-  // Bring the error flags into the ring domain
+  // Bring the error status into the ring domain
   bfn_sync #(
     .WIDTH (TILE_COUNT)
   ) u_err_flag_sync (
     .clk    (ring_clk),
-    .data_i (err_flag_i),
-    .data_o (err_flag_sync)
+    .data_i (err_status_i),
+    .data_o (err_status_sync)
   );
 
   // Carry the settings to the core domain
@@ -118,4 +126,10 @@
     .data_o (err_clear_o)
   );
 
+  bfn_sync u_err_first_sync (
+    .clk    (core_clk),
+    .data_i (err_first_q),
+    .data_o (err_first_o)
+  );
+
 endmodule
diff -ruN a/rtl/bfn_err_flags.sv b/rtl/bfn_err_flags.sv
--- a/rtl/bfn_err_flags.sv
+++ b/rtl/bfn_err_flags.sv
@@ -1,4 +1,4 @@
-// Sticky schedule-error flags
+// Sticky schedule-error flags and first-wave capture
 
 module bfn_err_flags
   import bfn_pkg::*;
@@ -7,14 +7,45 @@
   input  logic                  core_rst_n,
   input  logic                  scan_en,
   input  logic                  err_clear_i,
+  input  logic                  err_first_i,
   input  logic [TILE_COUNT-1:0] tile_err_i,
-  output logic [TILE_COUNT-1:0] err_flag_o
+  output logic [TILE_COUNT-1:0] err_status_o
 );
 
+  // Tile k's report waits 2(7-k) cycles, so every report of a wave lines up with tile 7's.
+  localparam int LINE_BITS = TILE_COUNT * (TILE_COUNT - 1);
+  localparam int HOLD_OFF = 2 * (TILE_COUNT - 1);
+
+  typedef struct packed {
+    logic [3:0]            hold_off;
+    logic [TILE_COUNT-1:0] first;
+  } capture_t;
+
   logic [TILE_COUNT-1:0] flag_q;
   logic [TILE_COUNT-1:0] flag_next;
   logic                  flag_enable;
   logic                  flag_clk;
+  logic [LINE_BITS-1:0]  line_q;
+  logic [LINE_BITS-1:0]  line_next;
+  logic                  line_enable;
+  logic                  line_clk;
+  logic [TILE_COUNT-1:0] aligned;
+  capture_t              capture_q;
+  capture_t              capture_next;
+  logic                  capture_enable;
+  logic                  capture_clk;
+  logic [TILE_COUNT-1:0] status_q;
+  logic [TILE_COUNT-1:0] status_next;
+  logic                  status_enable;
+  logic                  status_clk;
+
+  function automatic int line_base(int k);
+    return k * (2 * TILE_COUNT - 1 - k);
+  endfunction
+
+  function automatic int line_depth(int k);
+    return 2 * (TILE_COUNT - 1 - k);
+  endfunction
 
   // Collect errors until cleared
   always_comb begin
@@ -33,6 +64,88 @@
     flag_q <= flag_next;
   end
 
-  assign err_flag_o = flag_q;
+  // Delay each report to its wave's common edge
+  always_comb begin
+    for (int k = 0; k < TILE_COUNT - 1; k++) begin
+      for (int j = 0; j < line_depth(k); j++) begin
+        if (j == 0) begin
+          line_next[line_base(k)] = tile_err_i[k];
+        end else begin
+          line_next[line_base(k) + j] = line_q[line_base(k) + j - 1];
+        end
+      end
+      aligned[k] = line_q[line_base(k) + line_depth(k) - 1];
+    end
+    aligned[TILE_COUNT-1] = tile_err_i[TILE_COUNT-1];
+
+    if (!core_rst_n || err_clear_i) begin
+      line_next = '0;
+    end
+
+    line_enable = (|line_q) | (|tile_err_i[TILE_COUNT-2:0]) | !core_rst_n;
+  end
+
+  bfn_clock_gate u_line_gate (
+    .clk         (clk),
+    .enable      (line_enable),
+    .test_enable (scan_en),
+    .gated_clk   (line_clk)
+  );
+
+  always_ff @(posedge line_clk) begin
+    line_q <= line_next;
+  end
+
+  // Capture the first aligned wave after the hold-off
+  always_comb begin
+    capture_next = capture_q;
+
+    if (!core_rst_n || err_clear_i) begin
+      capture_next.hold_off = 4'(HOLD_OFF);
+      capture_next.first = '0;
+    end else if (capture_q.hold_off != 4'd0) begin
+      capture_next.hold_off = capture_q.hold_off - 4'd1;
+    end else if (capture_q.first == '0) begin
+      capture_next.first = aligned;
+    end
+
+    capture_enable = !core_rst_n | err_clear_i | (capture_q.hold_off != 4'd0) |
+                     ((capture_q.first == '0) & (|aligned));
+  end
+
+  bfn_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (capture_enable),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    capture_q <= capture_next;
+  end
+
+  // Select what the ring reads
+  always_comb begin
+    status_next = err_first_i ? capture_q.first : flag_q;
+
+    if (!core_rst_n) begin
+      status_next = '0;
+    end
+
+    status_enable = (status_next != status_q) | !core_rst_n;
+  end
+
+  bfn_clock_gate u_status_gate (
+    .clk         (clk),
+    .enable      (status_enable),
+    .test_enable (scan_en),
+    .gated_clk   (status_clk)
+  );
+
+  always_ff @(posedge status_clk) begin
+    status_q <= status_next;
+  end
+
+  assign err_status_o = status_q;
 
 endmodule
diff -ruN a/rtl/hoya_bfn.sv b/rtl/hoya_bfn.sv
--- a/rtl/hoya_bfn.sv
+++ b/rtl/hoya_bfn.sv
@@ -31,8 +31,9 @@
   logic                                           net_en;
   logic [TILE_COUNT-1:0]                          stg_en;
   logic                                           err_clear;
+  logic                                           err_first;
   logic [TILE_COUNT-1:0]                          tile_err;
-  logic [TILE_COUNT-1:0]                          err_flag;
+  logic [TILE_COUNT-1:0]                          err_status;
   logic [TILE_COUNT:0][EDGE_DATA_BITS-1:0]        link_data;
   logic [TILE_COUNT:0][PORT_COUNT-1:0]            link_valid;
   logic [TILE_COUNT-1:0][CTRL_BITS-1:0]           tile_ctrl;
@@ -73,19 +74,21 @@
     .ring_shift_i  (ring_shift_i),
     .ring_update_i (ring_update_i),
     .ring_data_o   (ring_data_o),
-    .err_flag_i    (err_flag),
+    .err_status_i  (err_status),
     .net_en_o      (net_en),
     .stg_en_o      (stg_en),
-    .err_clear_o   (err_clear)
+    .err_clear_o   (err_clear),
+    .err_first_o   (err_first)
   );
 
   bfn_err_flags u_err_flags (
-    .clk         (core_clk),
-    .core_rst_n  (core_rst_sync_n),
-    .scan_en     (scan_en),
-    .err_clear_i (err_clear),
-    .tile_err_i  (tile_err),
-    .err_flag_o  (err_flag)
+    .clk          (core_clk),
+    .core_rst_n   (core_rst_sync_n),
+    .scan_en      (scan_en),
+    .err_clear_i  (err_clear),
+    .err_first_i  (err_first),
+    .tile_err_i   (tile_err),
+    .err_status_o (err_status)
   );
 
   // Register the west edge
