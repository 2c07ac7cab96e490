diff -ruN a/model/ldet_model_pkg.sv b/model/ldet_model_pkg.sv
--- a/model/ldet_model_pkg.sv
+++ b/model/ldet_model_pkg.sv
@@ -16,6 +16,20 @@
     logic [23:0] symbol;
   } beat_result_t;
 
+  // ID register: code, version and engine count
+  localparam logic [15:0] ID_CODE = 16'h4C44;
+  localparam logic [7:0]  ID_VERSION = 8'h03;
+
+  function automatic logic [31:0] id_value(int engines);
+    return {ID_CODE, ID_VERSION, 8'(engines)};
+  endfunction
+
+  // SWITCH after a transfer. An APB reset between the core's copy and the acknowledge clears
+  // SWITCH, and the transfer is never captured, so SWITCH reads 0 although the core switched.
+  function automatic logic [31:0] switch_value(int window, bit acknowledged);
+    return acknowledged ? {16'd0, 16'(window)} : 32'd0;
+  endfunction
+
   // Slot pattern and latency
   function automatic bit slot_accepted(int slot, int engines);
     int phase;
@@ -118,6 +132,10 @@
     bit          window_known[int];
     logic [255:0] window_llr[int];
 
+    // First window scored with a set transferred since the core reset. Every beat of an
+    // earlier window leaves as zero.
+    int gate_window;
+
     // Loop bounds are kept in variables so that simulators compile the loops as loops, not unrolled.
     int samples;
     int states;
@@ -128,6 +146,7 @@
       samples = SAMPLES;
       states = STATES;
       labels = LABELS;
+      gate_window = 32'h7fff_ffff;
     endfunction
 
     function void clear();
@@ -142,6 +161,13 @@
     function void forget();
       window_known.delete();
       window_llr.delete();
+      gate_window = 32'h7fff_ffff;
+      foreach (switch_window[i])
+        if (switch_window[i] < gate_window) gate_window = switch_window[i];
+    endfunction
+
+    function bit levels_in_force(int window);
+      return window >= gate_window;
     endfunction
 
     function void push_beat(logic valid, logic [31:0] data);
@@ -280,13 +306,15 @@
       return result;
     endfunction
 
-    function beat_result_t beat(int index);
+    // With gated clear, the beat as the engines and the tanh table give it, before the level gate
+    function beat_result_t beat(int index, bit gated = 1'b1);
       beat_result_t result;
       logic [255:0] llrs;
       int llr;
       int scale;
       result = '0;
       if (index < 0 || index >= beat_valid.size() || beat_valid[index] !== 1'b1) return result;
+      if (gated && !levels_in_force(index / BEATS)) return result;
       llrs = window_result(index / BEATS);
       scale = scale_of(index / BEATS);
       result.valid = 1'b1;
