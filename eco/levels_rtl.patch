diff -ruN a/rtl/ldet_apb.sv b/rtl/ldet_apb.sv
--- a/rtl/ldet_apb.sv
+++ b/rtl/ldet_apb.sv
@@ -38,7 +38,7 @@
   localparam logic [2:0]  REGISTER_STATUS  = 3'd2;
   localparam logic [2:0]  REGISTER_SWITCH  = 3'd3;
   localparam logic [15:0] ID_CODE          = 16'h4C44;
-  localparam logic [7:0]  VERSION          = 8'h02;
+  localparam logic [7:0]  VERSION          = 8'h03;
 
   logic        setup;
   logic        address_valid;
diff -ruN a/rtl/ldet_output.sv b/rtl/ldet_output.sv
--- a/rtl/ldet_output.sv
+++ b/rtl/ldet_output.sv
@@ -3,7 +3,9 @@
 // a window's writes never overtake the previous window's reads. Beats are read back in slot
 // order, and the output register applies the scaled tanh table and zeroes every beat that was
 // erased, idle or lost to a reset. The scale of a set follows its first window to the output
-// register through two pending slots, which count down the latency from the switch.
+// register through two pending slots, which count down the latency from the switch. From a
+// core reset until the first beat of the first window scored with a set transferred since that
+// reset, every beat leaves as zero.
 module ldet_output
   import ldet_pkg::*;
 #(
@@ -200,6 +202,20 @@
     end
   end
 
+  // Level set in force
+  // Set at the edge where the output register takes the scale of a new set, which is the first
+  // beat of that set's first window, and cleared only by the core reset. Until then the engines
+  // ran on the zero levels that the reset left in both banks, and their beats leave as zero.
+  logic levels_in_force;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      levels_in_force <= 1'b0;
+    end else if (pending_count[0] == 7'd1 || pending_count[1] == 7'd1) begin
+      levels_in_force <= 1'b1;
+    end
+  end
+
   pending_slot_free: assert property (
     @(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1)
     switch_done |-> (pending_count[0] == 7'd0) || (pending_count[1] == 7'd0)
@@ -233,8 +249,12 @@
     assign symbol[l] = read_llr[l][7] ? 6'(-{1'b0, table_value}) : {1'b0, table_value};
   end
 
+  logic beat_out;
+
+  assign beat_out = valid_delay[LATENCY-2] && levels_in_force;
+
   always_ff @(posedge clk) begin
-    if (reset || !valid_delay[LATENCY-2]) begin
+    if (reset || !beat_out) begin
       out_llr <= 32'd0;
       out_soft <= 24'd0;
     end else begin
@@ -247,7 +268,7 @@
     if (reset) begin
       out_valid <= 1'b0;
     end else begin
-      out_valid <= valid_delay[LATENCY-2];
+      out_valid <= beat_out;
     end
   end
 
