diff -ruN a/rtl/ldet.sv b/rtl/ldet.sv
--- a/rtl/ldet.sv
+++ b/rtl/ldet.sv
@@ -49,6 +49,8 @@
 
   // APB and level transfer
   logic [127:0] shadow_levels;
+  logic [1:0]   shadow_scale;
+  logic         transfer_request;
   logic         load_accepted;
   logic         status_busy;
   logic         status_core_reset;
@@ -57,6 +59,7 @@
   logic [15:0]  switch_index;
   logic         levels_load;
   logic [127:0] levels;
+  logic [1:0]   set_scale;
   logic         bank_free;
   logic         switch_done;
   logic [15:0]  switch_window;
@@ -70,6 +73,7 @@
   logic [1:0]  beat_engine;
   logic [2:0]  beat_index;
   logic        beat_tag;
+  logic [1:0]  beat_scale;
 
   // Level broadcast
   logic [ENGINES-1:0]       level_write;
@@ -115,7 +119,9 @@
     .apb_ready         (apb_ready),
     .apb_slverr        (apb_slverr),
     .shadow_levels     (shadow_levels),
+    .shadow_scale      (shadow_scale),
     .load_accepted     (load_accepted),
+    .transfer_request  (transfer_request),
     .status_busy       (status_busy),
     .status_core_reset (status_core_reset),
     .status_dropped    (status_dropped),
@@ -128,6 +134,8 @@
     .apb_reset         (apb_reset),
     .load_accepted     (load_accepted),
     .shadow_levels     (shadow_levels),
+    .shadow_scale      (shadow_scale),
+    .transfer_request  (transfer_request),
     .status_busy       (status_busy),
     .status_core_reset (status_core_reset),
     .status_dropped    (status_dropped),
@@ -137,6 +145,7 @@
     .core_reset        (core_reset),
     .levels_load       (levels_load),
     .levels            (levels),
+    .scale             (set_scale),
     .bank_free         (bank_free),
     .switch_done       (switch_done),
     .switch_window     (switch_window),
@@ -158,7 +167,9 @@
     .beat_engine   (beat_engine),
     .beat_index    (beat_index),
     .beat_tag      (beat_tag),
+    .beat_scale    (beat_scale),
     .levels_load   (levels_load),
+    .set_scale     (set_scale),
     .inactive_bank (inactive_bank),
     .bank_free     (bank_free),
     .switch_done   (switch_done),
@@ -255,13 +266,15 @@
   ldet_output #(
     .ENGINES (ENGINES)
   ) u_output (
-    .clk        (core_clk),
-    .reset      (core_reset),
-    .beat_valid (beat_valid),
-    .engine_llr (engine_llr),
-    .out_valid  (out_valid),
-    .out_llr    (out_llr),
-    .out_soft   (out_soft)
+    .clk         (core_clk),
+    .reset       (core_reset),
+    .beat_valid  (beat_valid),
+    .engine_llr  (engine_llr),
+    .switch_done (switch_done),
+    .beat_scale  (beat_scale),
+    .out_valid   (out_valid),
+    .out_llr     (out_llr),
+    .out_soft    (out_soft)
   );
 
   assign scan_out = 8'd0;
diff -ruN a/rtl/ldet_apb.sv b/rtl/ldet_apb.sv
--- a/rtl/ldet_apb.sv
+++ b/rtl/ldet_apb.sv
@@ -1,8 +1,8 @@
 // APB3 slave and register file of ldet. We decode and carry out a transfer at the edge that
 // ends its setup phase and answer from registers in the access phase, so every transfer takes
 // two cycles and no APB input reaches an APB output without a register. The four shadow
-// LEVEL registers have no reset, and level writes and LOAD are refused while a transfer to
-// the core is busy, which keeps them stable while the core may copy them.
+// LEVEL registers have no reset, and level, SCALE and LOAD writes are refused while a
+// transfer to the core is busy, which keeps them stable while the core may copy them.
 module ldet_apb #(
   parameter int ENGINES = 4
 ) (
@@ -23,7 +23,9 @@
 
   // Level transfer
   output logic [127:0] shadow_levels,
+  output logic [1:0]   shadow_scale,
   output logic         load_accepted,
+  input  logic         transfer_request,
   input  logic         status_busy,
   input  logic         status_core_reset,
   input  logic         status_dropped,
@@ -36,10 +38,11 @@
   localparam logic [2:0]  REGISTER_STATUS  = 3'd2;
   localparam logic [2:0]  REGISTER_SWITCH  = 3'd3;
   localparam logic [15:0] ID_CODE          = 16'h4C44;
-  localparam logic [7:0]  VERSION          = 8'h01;
+  localparam logic [7:0]  VERSION          = 8'h02;
 
   logic        setup;
   logic        address_valid;
+  logic        scale_selected;
   logic [2:0]  register_index;
   logic        refused;
   logic        write_accepted;
@@ -52,7 +55,9 @@
   assign setup = apb_sel && !apb_ready && !reset;
 
   // Address decode
-  assign address_valid = (apb_addr[11:5] == 7'd0);
+  // SCALE at 0x020 is the only word mapped above the first eight.
+  assign scale_selected = (apb_addr[11:2] == 10'd8);
+  assign address_valid = (apb_addr[11:5] == 7'd0) || scale_selected;
   assign register_index = apb_addr[4:2];
 
   // Refused transfers
@@ -60,6 +65,8 @@
     refused = 1'b0;
     if (!address_valid) begin
       refused = 1'b1;
+    end else if (apb_write && scale_selected) begin
+      refused = status_busy;
     end else if (apb_write) begin
       case (register_index)
         REGISTER_CONTROL: refused = apb_wdata[0] && (status_busy || status_core_reset);
@@ -83,18 +90,35 @@
     end
   end
 
+  // Shadow scale register
+  // An APB reset clears it only once the request has fallen, because the core may still copy
+  // the set for two core edges after the request falls.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      if (!transfer_request) begin
+        shadow_scale <= 2'd0;
+      end
+    end else if (write_accepted && scale_selected) begin
+      shadow_scale <= apb_wdata[1:0];
+    end
+  end
+
   // Read data
   always_comb begin
-    case (register_index)
-      REGISTER_ID:     read_value = {ID_CODE, VERSION, 8'(ENGINES)};
-      REGISTER_STATUS: read_value = {28'd0, status_loaded, status_dropped, status_core_reset, status_busy};
-      REGISTER_SWITCH: read_value = {16'd0, switch_index};
-      3'd4:            read_value = shadow_levels[31:0];
-      3'd5:            read_value = shadow_levels[63:32];
-      3'd6:            read_value = shadow_levels[95:64];
-      3'd7:            read_value = shadow_levels[127:96];
-      default:         read_value = 32'd0;
-    endcase
+    if (scale_selected) begin
+      read_value = {30'd0, shadow_scale};
+    end else begin
+      case (register_index)
+        REGISTER_ID:     read_value = {ID_CODE, VERSION, 8'(ENGINES)};
+        REGISTER_STATUS: read_value = {28'd0, status_loaded, status_dropped, status_core_reset, status_busy};
+        REGISTER_SWITCH: read_value = {16'd0, switch_index};
+        3'd4:            read_value = shadow_levels[31:0];
+        3'd5:            read_value = shadow_levels[63:32];
+        3'd6:            read_value = shadow_levels[95:64];
+        3'd7:            read_value = shadow_levels[127:96];
+        default:         read_value = 32'd0;
+      endcase
+    end
   end
 
   // Access phase response
diff -ruN a/rtl/ldet_config.sv b/rtl/ldet_config.sv
--- a/rtl/ldet_config.sv
+++ b/rtl/ldet_config.sv
@@ -1,15 +1,17 @@
 // Level transfer from the APB clock domain to the core by a four-phase request and
 // acknowledge handshake, with a synchronizer in each direction. An accepted LOAD, or the
 // reload after a core reset, raises the request. The core copies the shadow registers once,
-// in the first cycle that sees the request while its inactive bank is free, and acknowledges
-// after the banks have switched. The APB side then captures SWITCH, drops the request and
-// stays busy until the acknowledge has fallen again.
+// in the first cycle that sees the request while its inactive bank is free, SCALE with the
+// levels, and acknowledges after the banks have switched. The APB side then captures SWITCH,
+// drops the request and stays busy until the acknowledge has fallen again.
 module ldet_config (
   // APB side
   input  logic         pclk,
   input  logic         apb_reset,
   input  logic         load_accepted,
   input  logic [127:0] shadow_levels,
+  input  logic [1:0]   shadow_scale,
+  output logic         transfer_request,
   output logic         status_busy,
   output logic         status_core_reset,
   output logic         status_dropped,
@@ -21,6 +23,7 @@
   input  logic         core_reset,
   output logic         levels_load,
   output logic [127:0] levels,
+  output logic [1:0]   scale,
   input  logic         bank_free,
   input  logic         switch_done,
   input  logic [15:0]  switch_window,
@@ -99,6 +102,8 @@
     end
   end
 
+  assign transfer_request = request;
+
   // Crossing into the core domain
   ldet_sync u_request_sync (
     .clk (core_clk),
@@ -114,6 +119,7 @@
   always_ff @(posedge core_clk) begin
     if (copy) begin
       levels <= shadow_levels;
+      scale <= shadow_scale;
     end
   end
 
@@ -149,7 +155,7 @@
   // Assertions
   shadow_stable_during_request: assert property (
     @(posedge core_clk) disable iff (core_reset)
-    request_seen && $past(request_seen) |-> $stable(shadow_levels)
+    request_seen && $past(request_seen) |-> $stable({shadow_scale, shadow_levels})
   );
 
   no_copy_while_pending: assert property (
diff -ruN a/rtl/ldet_output.sv b/rtl/ldet_output.sv
--- a/rtl/ldet_output.sv
+++ b/rtl/ldet_output.sv
@@ -1,8 +1,9 @@
 // Output stage. Each engine's LLRs arrive sample 31 first through a lane register and go into
 // that engine's 32-entry reversal buffer, with the beat order reversed in odd windows so that
 // a window's writes never overtake the previous window's reads. Beats are read back in slot
-// order, and the output register applies the tanh table and zeroes every beat that was
-// erased, idle or lost to a reset.
+// order, and the output register applies the scaled tanh table and zeroes every beat that was
+// erased, idle or lost to a reset. The scale of a set follows its first window to the output
+// register through two pending slots, which count down the latency from the switch.
 module ldet_output
   import ldet_pkg::*;
 #(
@@ -12,6 +13,8 @@
   input  logic                    reset,
   input  logic                    beat_valid,
   input  logic [ENGINES-1:0][7:0] engine_llr,
+  input  logic                    switch_done,
+  input  logic [1:0]              beat_scale,
   output logic                    out_valid,
   output logic [31:0]             out_llr,
   output logic [23:0]             out_soft
@@ -117,16 +120,33 @@
   assign read_accepted = ACCEPTED[read_phase];
 
   // Sample 0 of a window is written at the edge that reads its beat, so it comes from the lane.
-  always_ff @(posedge clk) begin
+  // The magnitude below reads the same selected word, which the keep holds as one net.
+  (* keep *) logic [3:0][7:0] read_next;
+
+  always_comb begin
     for (int l = 0; l < 4; l++) begin
       if (l == 0 && read_beat == 3'd0) begin
-        read_llr[l] <= lane[read_engine];
+        read_next[l] = lane[read_engine];
       end else begin
-        read_llr[l] <= entries[read_engine][{read_row, 2'(l)}];
+        read_next[l] = entries[read_engine][{read_row, 2'(l)}];
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    read_llr <= read_next;
+  end
+
+  // The LLR magnitude is taken here, beside the read register, because the scaled index and
+  // the table leave the output register's path no time for the negation.
+  logic [3:0][6:0] read_magnitude;
+
+  always_ff @(posedge clk) begin
+    for (int l = 0; l < 4; l++) begin
+      read_magnitude[l] <= read_next[l][7] ? 7'(-read_next[l]) : read_next[l][6:0];
+    end
+  end
+
   // Beat valid from the input register, delayed to the output register
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -136,6 +156,53 @@
     end
   end
 
+  // Scale of the beat in the output register
+  // The first beat of a set's first window enters the input register at the edge that raises
+  // switch_done and reaches the output register LATENCY edges later. Switches come at least
+  // LAST_USE - 8 edges apart, more than half the latency, so two slots are enough.
+  localparam logic [6:0] SCALE_DELAY = 7'(LATENCY - 2);
+
+  logic [1:0][1:0] pending_scale;
+  logic [1:0][6:0] pending_count;
+  logic [1:0]      pending_load;
+  logic [1:0]      scale;
+
+  assign pending_load[0] = switch_done && (pending_count[0] == 7'd0);
+  assign pending_load[1] = switch_done && (pending_count[0] != 7'd0);
+
+  for (genvar s = 0; s < 2; s++) begin : g_pending
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        pending_count[s] <= 7'd0;
+      end else if (pending_load[s]) begin
+        pending_count[s] <= SCALE_DELAY;
+      end else if (pending_count[s] != 7'd0) begin
+        pending_count[s] <= pending_count[s] - 7'd1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (pending_load[s]) begin
+        pending_scale[s] <= beat_scale;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      scale <= 2'd0;
+    end else if (pending_count[0] == 7'd1) begin
+      scale <= pending_scale[0];
+    end else if (pending_count[1] == 7'd1) begin
+      scale <= pending_scale[1];
+    end
+  end
+
+  pending_slot_free: assert property (
+    @(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1)
+    switch_done |-> (pending_count[0] == 7'd0) || (pending_count[1] == 7'd0)
+  );
+
   // Output register
   logic [3:0][5:0] symbol;
 
@@ -144,9 +211,17 @@
     logic [5:0] index;
     logic [4:0] table_value;
 
-    assign magnitude = read_llr[l][7] ? 7'(-read_llr[l]) : read_llr[l][6:0];
+    assign magnitude = read_magnitude[l];
 
-    assign index = 6'(magnitude >> 1);
+    // Scale 0 is release 1.0's index, 1 and 2 saturate at entry 63
+    always_comb begin
+      case (scale)
+        2'd0:    index = 6'(magnitude >> 1);
+        2'd1:    index = magnitude[6] ? 6'd63 : magnitude[5:0];
+        2'd2:    index = (magnitude[6:5] != 2'd0) ? 6'd63 : {magnitude[4:0], 1'b0};
+        default: index = 6'(magnitude >> 2);
+      endcase
+    end
 
     ldet_tanh_table u_table (
       .index (index),
diff -ruN a/rtl/ldet_sequencer.sv b/rtl/ldet_sequencer.sv
--- a/rtl/ldet_sequencer.sv
+++ b/rtl/ldet_sequencer.sv
@@ -2,8 +2,8 @@
 // core reset two edges ahead of the input register and announces each accepted slot on
 // out_accept. The input register takes the accepted beats, numbers the windows and tags each
 // with the active level bank. After a level broadcast has reached every engine, the banks
-// switch at the next window start; the inactive bank is free again once the last window
-// tagged with it has made its last branch-metric read.
+// switch at the next window start, and the set's scale with them; the inactive bank is free
+// again once the last window tagged with it has made its last branch-metric read.
 module ldet_sequencer
   import ldet_pkg::*;
 #(
@@ -24,9 +24,11 @@
   output logic [1:0]  beat_engine,
   output logic [2:0]  beat_index,
   output logic        beat_tag,
+  output logic [1:0]  beat_scale,
 
   // Level transfer
   input  logic        levels_load,
+  input  logic [1:0]  set_scale,
   output logic        inactive_bank,
   output logic        bank_free,
   output logic        switch_done,
@@ -119,6 +121,7 @@
     if (reset) begin
       window_count <= 16'd0;
       active <= 1'b0;
+      beat_scale <= 2'd0;
       switch_pending <= 1'b0;
       switch_done <= 1'b0;
     end else begin
@@ -130,6 +133,7 @@
         window_count <= window_count + 16'd1;
         if (switch_pending) begin
           active <= !active;
+          beat_scale <= set_scale;
           switch_pending <= 1'b0;
           switch_done <= 1'b1;
         end
