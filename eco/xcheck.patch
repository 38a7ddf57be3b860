diff -ruN a/tb/xcheck/xreset_top_tb.sv b/tb/xcheck/xreset_top_tb.sv
--- a/tb/xcheck/xreset_top_tb.sv
+++ b/tb/xcheck/xreset_top_tb.sv
@@ -11,6 +11,7 @@
   localparam int IDLE_CYCLES = 48;
   localparam int RING_BITS = 32;
   localparam logic [31:0] RING_RESET_VALUE = 32'h4200_01FF;
+  localparam logic [31:0] RING_CAPTURE_VALUE = 32'h4200_05FF;
 
   logic core_clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -130,6 +131,33 @@
         wrong_bits++;
     $display("xreset: ring read back %h, reset value %h", read_back, RING_RESET_VALUE);
 
+    // Select the first-error capture, so that its registers reach ring_data_o
+    ring_shift_i = 1'b1;
+    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
+      ring_data_i = RING_CAPTURE_VALUE[bit_index];
+      @(negedge ring_clk);
+    end
+    ring_shift_i = 1'b0;
+    ring_update_i = 1'b1;
+    @(negedge ring_clk);
+    ring_update_i = 1'b0;
+    repeat (8) @(negedge ring_clk);
+    $display("xreset: %0.3f ns: capture selected, reading the ring", $realtime);
+    ring_update_i = 1'b1;
+    @(negedge ring_clk);
+    ring_update_i = 1'b0;
+    ring_shift_i = 1'b1;
+    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
+      read_back[bit_index] = ring_data_o;
+      ring_data_i = RING_CAPTURE_VALUE[bit_index];
+      @(negedge ring_clk);
+    end
+    ring_shift_i = 1'b0;
+    for (int bit_index = 0; bit_index < RING_BITS; bit_index++)
+      if (read_back[bit_index] !== RING_CAPTURE_VALUE[bit_index])
+        wrong_bits++;
+    $display("xreset: ring read back %h with the capture selected, expected %h", read_back, RING_CAPTURE_VALUE);
+
     repeat (4) @(posedge core_clk);
     $display("FIGURE xreset_unknown_samples %0d", unknown_samples);
     $display("FIGURE xreset_unknown_bits %0d", unknown_bits);
