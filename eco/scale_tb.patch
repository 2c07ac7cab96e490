diff -ruN a/tb/ldet_bench.sv b/tb/ldet_bench.sv
--- a/tb/ldet_bench.sv
+++ b/tb/ldet_bench.sv
@@ -36,13 +36,14 @@
   localparam logic [11:0] STATUS  = 12'h008;
   localparam logic [11:0] SWITCH  = 12'h00C;
   localparam logic [11:0] LEVEL0  = 12'h010;
+  localparam logic [11:0] SCALE   = 12'h020;
 
   localparam int BUSY = 0;
   localparam int CORE_RESET = 1;
   localparam int DROPPED = 2;
   localparam int LOADED = 3;
 
-  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'h01, 8'(ENGINES)};
+  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'h02, 8'(ENGINES)};
   localparam int LATENCY = ENGINES == 3 ? 90 : 87;
   localparam int PCLK_PERIOD_PS = 10000;
   localparam int PCLK_PHASE_PS = 3331;
@@ -64,6 +65,11 @@
   bit settings_ready = 1'b0;
   bit rtl_checks;
 
+  // Scale of each written set: +scale=N fixes it, else it is drawn from its own generator, so
+  // that the rest of the stimulus stays as in release 1.0
+  int scale_setting;
+  ldet_random scale_random;
+
   // Failure reporting
   int failures = 0;
   int core_edge = -1;
@@ -461,6 +467,7 @@
   bit sel_seen = 1'b0;
   bit enable_seen = 1'b0;
   bit loaded_expected = 1'b0;
+  logic [1:0] scale_shadow = 2'd0;
 
   function automatic bit apb_reset_at(int edge_number);
     if (edge_number < 3) return 1'b1;
@@ -471,7 +478,10 @@
     pclk_edge++;
     record_presetn.push_back(presetn === 1'b1);
     record_pclk_core_edge.push_back(core_edge);
-    if (apb_reset_at(pclk_edge)) loaded_expected = 1'b0;
+    if (apb_reset_at(pclk_edge)) begin
+      loaded_expected = 1'b0;
+      scale_shadow = 2'd0;
+    end
     if (pclk_edge >= 4) begin
       if (ready_seen && !(sel_seen && enable_seen))
         fail("apb_ready high outside an access phase");
@@ -571,7 +581,7 @@
   function automatic int fixed_outcome(bit write, logic [11:0] address, logic [31:0] data);
     logic [9:0] word;
     word = address[11:2];
-    if (word > 10'd7) return 1;
+    if (word > 10'd8) return 1;
     if (!write) return 0;
     if (word <= 10'd3 && word != 10'd1) return 1;
     if (word == 10'd1) return data[0] ? 2 : 0;
@@ -595,6 +605,7 @@
       shadow_known[word - 4] = 1'b1;
     end
     if (write && !slverr && word == 1 && data[0]) loaded_expected = 1'b1;
+    if (write && !slverr && word == 8) scale_shadow = data[1:0];
     if (write || slverr) return;
     case (word)
       0: if (rdata !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", rdata, ID_VALUE));
@@ -609,6 +620,7 @@
                          decoded_at - core_pin_changed));
       end
       3: if (rdata[31:16] !== '0) fail($sformatf("SWITCH reads %h: unused bits set", rdata));
+      8: if (rdata !== {30'd0, scale_shadow}) fail($sformatf("SCALE reads %h, expected %0d", rdata, scale_shadow));
       default:
         if (shadow_known[word - 4] && rdata !== shadow[word - 4])
           fail($sformatf("LEVEL%0d reads %h, expected %h", word - 4, rdata, shadow[word - 4]));
@@ -647,8 +659,22 @@
     return levels[4 * m +: 4];
   endfunction
 
-  task automatic write_levels(level_set_t levels);
+  function automatic int next_scale();
+    return scale_setting >= 0 ? scale_setting : scale_random.below(4);
+  endfunction
+
+  // The unused bits of SCALE are written with random values, which it must ignore
+  task automatic write_scale(int scale);
+    register_write_ok(SCALE, {scale_random.next()[31:2], 2'(scale)});
+  endtask
+
+  task automatic write_set(level_set_t levels, int scale);
     for (int m = 0; m < 4; m++) register_write_ok(LEVEL0 + 12'(4 * m), level_word(levels, m));
+    write_scale(scale);
+  endtask
+
+  task automatic write_levels(level_set_t levels);
+    write_set(levels, next_scale());
   endtask
 
   function automatic level_set_t shadow_levels();
@@ -687,11 +713,13 @@
                      load_core_edge + 1, core_edge));
   endtask
 
-  task automatic add_switch(int window, level_set_t levels);
+  // A scale of -1 stands for SCALE as last written, which is what a LOAD or a reload copies
+  task automatic add_switch(int window, level_set_t levels, int scale = -1);
     ldet_segment segment;
     segment = open_segment();
+    if (scale < 0) scale = scale_shadow;
     if (segment == null) fail("level switch with no running core");
-    else segment.model.add_switch(window, levels);
+    else segment.model.add_switch(window, levels, scale);
   endtask
 
   // LOAD, wait for BUSY to fall, read SWITCH and enter it in the schedule
@@ -878,14 +906,15 @@
                      candidates[0], candidates[$], best, best_count));
   endtask
 
-  task automatic resolve_levels(ldet_segment segment, int entry, level_set_t sets[$], string names[$], int first,
-                                int last, string what, output int chosen);
+  task automatic resolve_levels(ldet_segment segment, int entry, level_set_t sets[$], int scales[$], string names[$],
+                                int first, int last, string what, output int chosen);
     int count;
     int best_count;
     chosen = 0;
     best_count = 32'h7fff_ffff;
     foreach (sets[i]) begin
       segment.model.switch_levels[entry] = sets[i];
+      segment.model.switch_scale[entry] = scales[i];
       segment.model.forget();
       count = compare_range(first, last, 1'b0);
       if (count < best_count) begin
@@ -895,6 +924,7 @@
       if (count == 0) break;
     end
     segment.model.switch_levels[entry] = sets[chosen];
+    segment.model.switch_scale[entry] = scales[chosen];
     segment.model.forget();
     if (best_count != 0) fail($sformatf("%s: the outputs match no allowed level set (best %s with %0d mismatches)", what,
                                         names[chosen], best_count));
@@ -933,25 +963,56 @@
     return errors;
   endfunction
 
-  // Soft-symbol table entries that valid outputs reached, for coverage
+  // Scale in force for the output of a core edge, -1 where no beat leaves
+  function automatic int scale_at(int edge_number);
+    int segment_index;
+    int capture;
+    ldet_segment segment;
+    segment_index = segment_at(edge_number);
+    if (segment_index < 0) return -1;
+    segment = segments[segment_index];
+    capture = edge_number - LATENCY;
+    if (capture < segment.slot0_edge || !slot_accepted(capture - segment.slot0_edge, ENGINES)) return -1;
+    return segment.model.scale_of(accepted_before(capture - segment.slot0_edge, ENGINES) / 8);
+  endfunction
+
+  // Soft-symbol table entries that valid outputs reached, and lanes per scale, for coverage.
+  // A lane saturates when scale 1 or 2 takes its index past entry 63.
+  int scale_lanes[4];
+  int scale_saturated[4];
+
   function automatic void report_table_reach();
     bit reached[64];
     int count;
     int magnitude;
+    int scale;
+    int index;
     logic signed [7:0] llr;
     count = 0;
     foreach (reached[i]) reached[i] = 1'b0;
+    foreach (scale_lanes[s]) begin
+      scale_lanes[s] = 0;
+      scale_saturated[s] = 0;
+    end
     foreach (record_out[e])
-      if (record_out[e].valid === 1'b1)
+      if (record_out[e].valid === 1'b1) begin
+        scale = scale_at(e);
+        if (scale < 0) continue;
         for (int l = 0; l < 4; l++) begin
           llr = record_out[e].llr[8 * l +: 8];
           magnitude = llr < 0 ? -int'(llr) : int'(llr);
-          if (!reached[magnitude >> 1]) count++;
-          reached[magnitude >> 1] = 1'b1;
+          index = table_index(magnitude, scale);
+          if (!reached[index]) count++;
+          reached[index] = 1'b1;
+          scale_lanes[scale]++;
+          if ((scale == 1 && magnitude > 63) || (scale == 2 && 2 * magnitude > 63)) scale_saturated[scale]++;
         end
+      end
     $write("soft-symbol table: %0d of 64 entries reached, missed", count);
     foreach (reached[i]) if (!reached[i]) $write(" %0d", i);
     $write("\n");
+    $display("soft-symbol scale: lanes at scale 0 to 3: %0d %0d %0d %0d; saturated at entry 63: %0d at scale 1, %0d at scale 2",
+             scale_lanes[0], scale_lanes[1], scale_lanes[2], scale_lanes[3], scale_saturated[1], scale_saturated[2]);
   endfunction
 
   // Start-up: both resets, then the ID register
@@ -1143,10 +1204,10 @@
   endtask
 
   // A LOAD of a new set, then a second LOAD retried until APB takes it, with one shadow write
-  // retried in between unless shadow_word is negative. SWITCH gives the second switch, and the
-  // first is found from the outputs.
-  task automatic load_pair(input level_set_t levels, input int shadow_word, input int pause, input string what,
-                           output int first_window, output int second_edge);
+  // retried in between unless shadow_word is negative (0 to 3 a LEVEL register, 4 SCALE with
+  // another value). SWITCH gives the second switch, and the first is found from the outputs.
+  task automatic load_pair(input level_set_t levels, input int scale, input int shadow_word, input int pause,
+                           input string what, output int first_window, output int second_edge);
     int second;
     bit slverr;
     int load_edge;
@@ -1159,7 +1220,7 @@
     ldet_segment segment;
     logic [31:0] value;
 
-    write_levels(levels);
+    write_set(levels, scale < 0 ? next_scale() : scale);
     register_write(CONTROL, 32'h1, slverr);
     if (slverr) fail("first LOAD of a back-to-back pair refused");
     load_edge = last_decode_edge;
@@ -1172,7 +1233,8 @@
     apb_idle(pause);
     if (shadow_word >= 0) begin
       forever begin
-        register_write(LEVEL0 + 12'(4 * shadow_word), 32'(random.next()), slverr);
+        if (shadow_word == 4) register_write(SCALE, 32'(scale_shadow + 2'(1 + scale_random.below(3))), slverr);
+        else register_write(LEVEL0 + 12'(4 * shadow_word), 32'(random.next()), slverr);
         if (!slverr) break;
         refused++;
       end
@@ -1235,8 +1297,8 @@
       wait_core(phase * 3 % 17);
       transfer_levels(random_target_set(), window);
       wait_core(phase);
-      load_pair(random_target_set(), phase % 2 == 1 ? phase / 2 % 4 : -1, 0, $sformatf("phase %0d", phase), first_window,
-                second_edge);
+      load_pair(random_target_set(), -1, phase % 4 == 2 ? 4 : phase % 2 == 1 ? phase / 2 % 4 : -1, 0, $sformatf("phase %0d", phase),
+                first_window, second_edge);
     end
 
     // Bare pairs between two sets far apart. The second LOAD reaches the core well before the
@@ -1253,7 +1315,7 @@
     for (int phase = 0; phase < 64 && missing > 0; phase++) begin
       wait_core(phase);
       transfer_levels(channel.levels(), window);
-      load_pair(far, -1, phase % 2, $sformatf("drain phase %0d", phase), first_window, second_edge);
+      load_pair(far, -1, -1, phase % 2, $sformatf("drain phase %0d", phase), first_window, second_edge);
       switches += 3;
       lead = second_edge - window_start_edge(open_segment(), first_window - 1);
       $display("drain phase %0d: last window of the old set %0d, second LOAD %0d edges after its start", phase,
@@ -1300,6 +1362,8 @@
       end
     join
     wait_apb_release();
+    register_read(SCALE, value);
+    if (value !== '0) fail($sformatf("SCALE %h in the first transfer after an APB reset", value));
     register_read(STATUS, status);
     if (status[BUSY] || status[LOADED]) fail($sformatf("STATUS %h after an APB reset", status));
     register_read(SWITCH, value);
@@ -1313,6 +1377,8 @@
       apb_reset_pulse(RESET_NS);
     join
     wait_apb_release();
+    register_read(SCALE, value);
+    if (value !== '0) fail($sformatf("SCALE %h in the first transfer after both resets", value));
     register_read(ID, value);
     wait_core_reset_over(1'b0, status);
     if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after both resets", status));
@@ -1361,13 +1427,19 @@
   endtask
 
   // Test: an APB reset starting at each pclk edge of a LOAD and of a second LOAD behind it (R6)
+  localparam int RESET_SWEEP_ROUNDS = 12;
+
   task automatic test_apb_reset_sweep();
     int window;
     level_set_t previous;
     level_set_t first_set;
     level_set_t second_set;
     level_set_t sets[$];
+    int scales[$];
     string names[$];
+    int previous_scale;
+    int first_scale;
+    int second_scale;
     bit slverr;
     bit done;
     logic [31:0] rdata;
@@ -1383,17 +1455,31 @@
     start_up();
     channel = new(random, 10, 16, 6, -4, 9);
     previous = random_target_set();
-    transfer_levels(previous, window);
+    previous_scale = 1 + scale_random.below(3);
+    write_set(previous, previous_scale);
+    load_and_switch(previous, window);
 
-    for (int step = 0; step < 32; step++) begin
+    for (int step = 0; step < 16 + 16 * RESET_SWEEP_ROUNDS; step++) begin
+      // Every set carries a scale other than 0, which the reset must not clear under a copy
       first_set = random_target_set();
-      write_levels(first_set);
+      first_scale = 1 + scale_random.below(3);
+      write_set(first_set, first_scale);
 
       // The first LOAD is decoded at edge X + 4 and the reset acts at edge X + 4 + step % 16.
-      // Behind the first LOAD the master retries a LEVEL0 write until BUSY lets it through, then
-      // LOADs again; from step 16 on it retries the LOAD itself, which then waits longest for a bank.
+      // Behind the first LOAD the master retries a LEVEL0 write (SCALE in odd steps) until BUSY
+      // lets it through, then LOADs again; from step 16 on it retries the LOAD itself, which then
+      // waits longest for a bank.
       first_decode = -1;
       second_decode = -1;
+
+      // Each round of back-to-back steps starts one pclk cycle later after an epoch start, so
+      // that over the rounds the reset meets the edge at which a bank comes free in every core
+      // cycle. A reset that clears SCALE too early shows only when the copy falls in the two
+      // core cycles after the request drops.
+      if (step >= 16) begin
+        while ((core_edge + 1 - open_segment().slot0_edge) % 32 != 0) wait_core(1);
+        apb_idle((step - 16) / 16);
+      end
       @(pclk_tick);
       fork
         begin
@@ -1407,12 +1493,17 @@
           first_decode = last_decode_edge;
           if (done && slverr) fail("first LOAD refused");
           second_set = first_set;
+          second_scale = first_scale;
           if (step < 16) begin
             while (done) begin
-              apb_access(1'b1, LEVEL0, 32'(random.next()), rdata, slverr, done);
+              if (step % 2 == 1)
+                apb_access(1'b1, SCALE, 32'(1 + (first_scale + scale_random.below(2)) % 3), rdata, slverr, done);
+              else
+                apb_access(1'b1, LEVEL0, 32'(random.next()), rdata, slverr, done);
               if (!slverr) break;
             end
             second_set = shadow_levels();
+            second_scale = scale_shadow;
             if (done) begin
               apb_access(1'b1, CONTROL, 32'h1, rdata, slverr, done);
               second_decode = last_decode_edge;
@@ -1428,6 +1519,8 @@
         end
       join
       wait_apb_release();
+      register_read(SCALE, value);
+      if (value !== '0) fail($sformatf("SCALE %h in the first transfer after an APB reset", value));
       register_read(STATUS, status);
       if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after an APB reset", status));
       register_read(SWITCH, value);
@@ -1441,7 +1534,7 @@
       if (value !== '0) fail($sformatf("SWITCH %h after the APB reset settled", value));
       segment = open_segment();
       window = current_window() + 1;
-      add_switch(window, previous);
+      add_switch(window, previous, previous_scale);
       entry = segment.model.switch_window.size() - 1;
       while (current_window() < window) wait_core(1);
       first = core_edge;
@@ -1451,21 +1544,27 @@
       wait_core(LATENCY + 40);
 
       sets.delete();
+      scales.delete();
       names.delete();
       sets.push_back(previous);
+      scales.push_back(previous_scale);
       names.push_back("the set before the LOADs");
       if (first_decode >= 0 && !apb_reset_at(first_decode)) begin
         sets.push_back(first_set);
+        scales.push_back(first_scale);
         names.push_back("the first LOAD's set");
       end
       if (second_decode >= 0 && !apb_reset_at(second_decode)) begin
         sets.push_back(second_set);
+        scales.push_back(second_scale);
         names.push_back("the second LOAD's set");
       end
-      resolve_levels(segment, entry, sets, names, first, core_edge,
+      resolve_levels(segment, entry, sets, scales, names, first, core_edge,
                      $sformatf("APB reset %0d edges after the first LOAD (%0d LOADs decoded, %0s)", step % 16,
-                               sets.size() - 1, step < 16 ? "level write between" : "back to back"), chosen);
+                               sets.size() - 1, step >= 16 ? "back to back" : step % 2 == 1 ? "SCALE write between" :
+                               "level write between"), chosen);
       previous = sets[chosen];
+      previous_scale = scales[chosen];
     end
   endtask
 
@@ -1554,8 +1653,15 @@
     for (int m = 0; m < 4; m++) register_write_ok(LEVEL0 + 12'(4 * m) + 12'(m), 32'(random.next()));
     for (int m = 0; m < 4; m++) register_read(LEVEL0 + 12'(4 * m), value);
 
+    // SCALE through aliased byte addresses, with bits 31:2 ignored. All ones leave scale 3.
+    register_read(SCALE, value);
+    register_write_ok(SCALE + 12'd2, 32'hFFFF_FFFD);
+    register_read(SCALE + 12'd1, value);
+    register_write_ok(SCALE, 32'hFFFF_FFFF);
+    register_read(SCALE + 12'd3, value);
+
     // Unmapped addresses and read-only registers
-    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
+    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       register_read(unmapped[i], value);
       register_write(unmapped[i], 32'hFFFF_FFFF, slverr);
@@ -1598,6 +1704,20 @@
     register_read(SWITCH, value);
     check_switch(int'(value[15:0]), -1, "LOAD");
     add_switch(int'(value[15:0]), levels);
+
+    // The same for SCALE, in a LOAD of its own. The last level write may have met BUSY low.
+    levels = shadow_levels();
+    register_write(CONTROL, 32'h1, slverr);
+    if (slverr) fail("LOAD refused while idle");
+    register_write(SCALE, 32'(~scale_shadow), slverr);
+    register_read(STATUS, status);
+    if (!status[BUSY]) fail("BUSY fell before a SCALE write could be tried");
+    else if (!slverr) fail("SCALE write accepted while BUSY");
+    register_read(SCALE, value);
+    wait_not_busy(1000.0, status, last_busy);
+    register_read(SWITCH, value);
+    check_switch(int'(value[15:0]), -1, "LOAD");
+    add_switch(int'(value[15:0]), levels);
     traffic = TRAFFIC_CONTINUOUS;
     wait_core(150);
 
@@ -1713,6 +1833,281 @@
     end
   endtask
 
+  // Test: every scale value, read back and loaded on LLRs over their whole range, and a SCALE
+  // write while BUSY
+  bit scale_reach_required = 1'b0;
+
+  task automatic test_scale();
+    int window;
+    int order[$];
+    logic [31:0] value;
+    logic [31:0] status;
+    level_set_t levels;
+    bit slverr;
+    int last_busy;
+
+    start_up();
+
+    // Each value through an aliased byte address, read back through another
+    register_read(SCALE, value);
+    for (int s = 0; s < 4; s++) begin
+      register_write_ok(SCALE + 12'(s), {scale_random.next()[31:2], 2'(s)});
+      register_read(SCALE + 12'(3 - s), value);
+      register_read(ID, value);
+    end
+
+    // A strong target under rising noise spreads the LLRs over their whole range. The order of
+    // the scales makes each of the 12 changes from one scale to another once.
+    channel = new(random, 24, 36, 20, -14, 2);
+    levels = channel.levels();
+    order = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1, 0};
+    traffic = TRAFFIC_CONTINUOUS;
+    foreach (order[i]) begin
+      write_set(levels, order[i]);
+      load_and_switch(levels, window);
+      for (int amplitude = 2; amplitude <= 38; amplitude += 6) begin
+        channel.amplitude = amplitude;
+        wait_core(40);
+      end
+    end
+
+    // A SCALE write while BUSY is refused and leaves both SCALE and the set in transfer alone
+    channel.amplitude = 8;
+    write_set(levels, 1);
+    register_write(CONTROL, 32'h1, slverr);
+    if (slverr) fail("LOAD refused");
+    register_write(SCALE, 32'h2, slverr);
+    register_read(STATUS, status);
+    if (!status[BUSY]) fail("BUSY fell before a SCALE write could be tried");
+    else if (!slverr) fail("SCALE write accepted while BUSY");
+    register_read(SCALE, value);
+    wait_not_busy(1000.0, status, last_busy);
+    register_read(SWITCH, value);
+    check_switch(int'(value[15:0]), -1, "LOAD with a SCALE write while BUSY");
+    add_switch(int'(value[15:0]), levels);
+    wait_core(200);
+    stop_traffic();
+    wait_core(LATENCY + 40);
+    scale_reach_required = 1'b1;
+  endtask
+
+  // Distance in core edges between the first windows of two switches
+  function automatic int switch_distance(ldet_segment segment, int first_entry, int second_entry);
+    return window_start_edge(segment, segment.model.switch_window[second_entry])
+           - window_start_edge(segment, segment.model.switch_window[first_entry]);
+  endfunction
+
+  // A LOAD that an APB reset withdraws after the core has copied it, then a LOAD in the first
+  // transfer after the reset. The core finishes the first set without acknowledging it, and
+  // SCALE reads 0 after the reset, so the second set has scale 0.
+  task automatic load_over_apb_reset(input level_set_t levels, input int scale, input string what);
+    bit slverr;
+    int load_edge;
+    int first_core_edge;
+    int second;
+    int entry;
+    int candidates[$];
+    int last_busy;
+    logic [31:0] status;
+    logic [31:0] value;
+    ldet_segment segment;
+
+    write_set(levels, scale);
+    register_write(CONTROL, 32'h1, slverr);
+    if (slverr) fail("LOAD before an APB reset refused");
+    load_edge = last_decode_edge;
+    first_core_edge = record_pclk_core_edge[load_edge];
+    segment = open_segment();
+    add_switch(-1, levels, scale);
+    entry = segment.model.switch_window.size() - 1;
+
+    apb_reset_pulse(RESET_NS);
+    wait_apb_release();
+    register_write(CONTROL, 32'h1, slverr);
+    if (slverr) fail("LOAD in the first transfer after an APB reset refused");
+    second = last_decode_edge;
+    candidates.delete();
+    for (int w = 0; w <= current_window() + 1; w++) begin
+      int start;
+      start = window_start_edge(segment, w);
+      if (start > first_core_edge && start <= record_pclk_core_edge[second]) candidates.push_back(w);
+    end
+    if (candidates.size() == 0) fail("no window between the LOAD and the LOAD after the APB reset");
+
+    wait_not_busy(1000.0, status, last_busy);
+    register_read(SWITCH, value);
+    check_switch(int'(value[15:0]), record_pclk_core_edge[second], "LOAD after an APB reset");
+    add_switch(int'(value[15:0]), levels);
+    wait_core(LATENCY + 24);
+    if (candidates.size() > 0) resolve_window(segment, entry, candidates, first_core_edge, core_edge, what);
+  endtask
+
+  // Test: back-to-back LOADs with different scales in continuous traffic. The windows of each
+  // set must leave with that set's scale, on both sides of two close switches, while the next
+  // set is already copied. With three engines two switches can come closer than the latency.
+  localparam int CLOSEST_SWITCHES = ENGINES == 3 ? 85 : 88;
+
+  task automatic test_scale_switch();
+    int window;
+    int first_window;
+    int second_edge;
+    int previous_scale;
+    int scale;
+    int entry;
+    int distance;
+    int closest;
+    int closest_different;
+    int pairs_different;
+    ldet_segment segment;
+
+    start_up();
+    channel = new(random, 10, 16, 6, -4, 9);
+    write_set(channel.levels(), 1);
+    load_and_switch(channel.levels(), window);
+    traffic = TRAFFIC_CONTINUOUS;
+    wait_core(40);
+    segment = open_segment();
+    closest = 32'h7fff_ffff;
+    closest_different = 32'h7fff_ffff;
+    pairs_different = 0;
+
+    // Three kinds of pair, each behind a plain transfer with another scale: a bare second LOAD
+    // (one scale for both sets), a SCALE write between the LOADs, and an APB reset between them
+    for (int phase = 0; phase < 36; phase++) begin
+      wait_core(phase * 7 % 23);
+      previous_scale = scale_shadow;
+      scale = 1 + (previous_scale + scale_random.below(2)) % 3;
+      write_set(random_target_set(), scale);
+      load_and_switch(shadow_levels(), window);
+      wait_core(phase % 12);
+      scale = 1 + (scale + scale_random.below(2)) % 3;
+      entry = segment.model.switch_window.size();
+      case (phase % 3)
+        0: load_pair(random_target_set(), scale, -1, 0, $sformatf("scale phase %0d, bare", phase), first_window,
+                     second_edge);
+        1: load_pair(random_target_set(), scale, 4, 0, $sformatf("scale phase %0d, SCALE write between", phase),
+                     first_window, second_edge);
+        default: load_over_apb_reset(random_target_set(), scale, $sformatf("scale phase %0d, APB reset between", phase));
+      endcase
+      distance = switch_distance(segment, entry, entry + 1);
+      $display("scale phase %0d: scales %0d, %0d, %0d, switches %0d edges apart", phase,
+               segment.model.switch_scale[entry - 1], segment.model.switch_scale[entry],
+               segment.model.switch_scale[entry + 1], distance);
+      if (distance < closest) closest = distance;
+      if (segment.model.switch_scale[entry] != segment.model.switch_scale[entry + 1]) begin
+        pairs_different++;
+        if (distance < closest_different) closest_different = distance;
+      end
+    end
+    stop_traffic();
+    wait_core(LATENCY + 40);
+
+    $display("scale switches: closest %0d edges, closest with two scales %0d edges (%0d pairs), latency %0d", closest,
+             closest_different, pairs_different, LATENCY);
+    if (closest != CLOSEST_SWITCHES)
+      fail($sformatf("closest switches %0d edges apart, the design allows %0d", closest, CLOSEST_SWITCHES));
+    if (ENGINES == 3 && closest_different >= LATENCY)
+      fail($sformatf("no two switches with different scales came closer than the latency (closest %0d)",
+                     closest_different));
+  endtask
+
+  // Windows of a segment before its first switch, with at least one valid beat
+  function automatic int windows_before_switch(ldet_segment segment);
+    int count;
+    if (segment.model.switch_window.size() == 0) return 0;
+    count = 0;
+    for (int w = 0; w < segment.model.switch_window[0]; w++)
+      for (int b = 8 * w; b < 8 * w + 8 && b < segment.model.beat_count(); b++)
+        if (segment.model.beat_valid[b] === 1'b1) begin
+          count++;
+          break;
+        end
+    return count;
+  endfunction
+
+  // Test: the scale through each reset alone and both together in mid-traffic, and SCALE
+  // accessed in the first transfer after each
+  task automatic test_scale_resets();
+    int window;
+    int scale;
+    int accepted;
+    int refused;
+    int zero_windows;
+    logic [31:0] status;
+    logic [31:0] value;
+    bit slverr;
+    level_set_t levels;
+
+    start_up();
+    channel = new(random, 10, 16, 6, -4, 9);
+    write_set(channel.levels(), 2);
+    load_and_switch(channel.levels(), window);
+    traffic = TRAFFIC_CONTINUOUS;
+    wait_core(200);
+
+    // Core reset alone: scale 0 from slot 0 until the reload's switch window
+    core_reset_and_wait(status);
+    record_reload(shadow_levels(), status);
+    zero_windows = windows_before_switch(open_segment());
+    wait_core(200);
+
+    // A SCALE write at each pclk edge from the end of a core reset on. Up to the edge at which
+    // CORE_RESET falls it is accepted, and the reload copies it. Later writes meet the reload's
+    // BUSY and are refused.
+    accepted = 0;
+    refused = 0;
+    for (int delay = 0; delay < 8; delay++) begin
+      scale = 1 + (scale_shadow + scale_random.below(2)) % 3;
+      core_reset_pulse(RESET_NS);
+      apb_idle(delay);
+      register_write(SCALE, 32'(scale), slverr);
+      if (slverr) refused++;
+      else accepted++;
+      wait_core_reset_over(1'b0, status);
+      if (!status[LOADED]) fail("LOADED clear after a core reset");
+      record_reload(shadow_levels(), status);
+      zero_windows += windows_before_switch(open_segment());
+      register_read(SCALE, value);
+      wait_core(120);
+    end
+    $display("SCALE writes after a core reset: %0d accepted, %0d refused", accepted, refused);
+    if (accepted == 0 || refused == 0) fail("the SCALE writes did not cross the reload's BUSY");
+
+    // APB reset alone: SCALE reads 0 at once, the core keeps its scale, and a LOAD without a
+    // SCALE write transfers scale 0
+    apb_reset_pulse(RESET_NS);
+    wait_apb_release();
+    register_read(SCALE, value);
+    if (value !== '0) fail($sformatf("SCALE %h in the first transfer after an APB reset", value));
+    wait_core(200);
+    load_and_switch(shadow_levels(), window);
+    wait_core(200);
+
+    // Both resets: scale 0 in the core and in SCALE, with no reload
+    write_set(shadow_levels(), 3);
+    load_and_switch(shadow_levels(), window);
+    wait_core(150);
+    fork
+      core_reset_pulse(RESET_NS);
+      apb_reset_pulse(RESET_NS);
+    join
+    wait_apb_release();
+    register_read(SCALE, value);
+    if (value !== '0) fail($sformatf("SCALE %h in the first transfer after both resets", value));
+    wait_core_reset_over(1'b0, status);
+    if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after both resets", status));
+    wait_core(150);
+    levels = random_target_set();
+    write_set(levels, 3);
+    load_and_switch(levels, window);
+    wait_core(150);
+    stop_traffic();
+    wait_core(LATENCY + 40);
+
+    $display("scale after core resets: %0d windows with a valid beat ran at scale 0 before a reload", zero_windows);
+    if (zero_windows == 0) fail("no window with a valid beat ran between a core reset and its reload");
+  endtask
+
   // One process per test keeps each generated function small
   bit test_known = 1'b0;
   bit test_done = 1'b0;
@@ -1809,6 +2204,33 @@
 
   initial begin
     wait (settings_ready);
+    if (test_name == "scale") begin
+      test_known = 1'b1;
+      test_scale();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (settings_ready);
+    if (test_name == "scale_switch") begin
+      test_known = 1'b1;
+      test_scale_switch();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (settings_ready);
+    if (test_name == "scale_resets") begin
+      test_known = 1'b1;
+      test_scale_resets();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (settings_ready);
     #(1.0);
     if (!test_known) test_done = 1'b1;
   end
@@ -1854,11 +2276,14 @@
     core_period_ps = int'(period_ns * 1000.0 + 0.5);
     core_high_ps = core_period_ps / 2;
     random = new(seed);
+    if (!$value$plusargs("scale=%d", scale_setting)) scale_setting = -1;
+    scale_random = new(seed + 1000);
     channel = new(random, 10, 16, 6, -4, 9);
     obey_accept = ENGINES != 4;
     rtl_checks = $test$plusargs("rtl_checks");
     settings_ready = 1'b1;
-    $display("ldet bench: test %s, seed %0d, %0d engines, core period %0.3f ns", test_name, seed, ENGINES, period_ns);
+    $display("ldet bench: test %s, seed %0d, %0d engines, core period %0.3f ns, scale %0s", test_name, seed, ENGINES,
+             period_ns, scale_setting < 0 ? "drawn for each set" : $sformatf("%0d", scale_setting));
 
     wait (test_done);
     if (!test_known) fail($sformatf("unknown test %s", test_name));
@@ -1869,6 +2294,11 @@
     compared_cycles = record_out.size() - 3;
     $display("compared %0d core cycles with the model: %0d mismatches", compared_cycles, mismatches);
     report_table_reach();
+    if (scale_reach_required) begin
+      for (int s = 0; s < 4; s++)
+        if (scale_lanes[s] == 0) fail($sformatf("no valid output at scale %0d", s));
+      if (scale_saturated[1] == 0 || scale_saturated[2] == 0) fail("scales 1 and 2 did not both saturate at entry 63");
+    end
     report_checks();
     if (mismatches > 0) fail($sformatf("%0d output cycles differ from the model", mismatches));
     if (failures == 0) begin
diff -ruN a/tb/ldet_xcheck_tb.sv b/tb/ldet_xcheck_tb.sv
--- a/tb/ldet_xcheck_tb.sv
+++ b/tb/ldet_xcheck_tb.sv
@@ -113,10 +113,11 @@
     presetn = 1'b1;
     #40.0;
 
-    // Levels and a LOAD, reads of every register
+    // Levels, SCALE and a LOAD, reads of every register and of the first unmapped word
     for (int m = 0; m < 4; m++) transfer(1'b1, 12'h010 + 12'(4 * m), $urandom);
+    transfer(1'b1, 12'h020, $urandom);
     transfer(1'b1, 12'h004, 32'h1);
-    for (int a = 0; a < 8; a++) transfer(1'b0, 12'(4 * a), '0);
+    for (int a = 0; a < 10; a++) transfer(1'b0, 12'(4 * a), '0);
     #600.0;
 
     // Each reset alone, then both, at the minimum length
