diff -ruN a/tb/ldet_bench.sv b/tb/ldet_bench.sv
--- a/tb/ldet_bench.sv
+++ b/tb/ldet_bench.sv
@@ -43,7 +43,7 @@
   localparam int DROPPED = 2;
   localparam int LOADED = 3;
 
-  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'h02, 8'(ENGINES)};
+  localparam logic [31:0] ID_VALUE = id_value(ENGINES);
   localparam int LATENCY = ENGINES == 3 ? 90 : 87;
   // The two clocks are asynchronous. pclk runs 7 ps slower than 100 MHz, so that its edges slide
   // through the core cycle by 7 ps per pclk cycle at 1.0 ns and by 8 ps at 1.111 ns, and cross
@@ -210,6 +210,9 @@
   logic [3:0]  record_bits[$];
   logic        record_accept[$];
   beat_result_t record_out[$];
+  beat_result_t record_ungated[$];
+  bit          record_in_force[$];
+  bit          record_switch[$];
   realtime     core_pin_changed = 0.0;
 
   ldet_segment segments[$];
@@ -368,7 +371,7 @@
   endfunction
 
   function automatic void expected_at(int edge_number, output bit accept, output beat_result_t result,
-                                      output int segment_index, output int beat);
+                                      output int segment_index, output int beat, input bit gated = 1'b1);
     ldet_segment segment;
     int capture;
     accept = 1'b0;
@@ -382,7 +385,7 @@
     capture = edge_number - LATENCY;
     if (capture >= segment.slot0_edge && slot_accepted(capture - segment.slot0_edge, ENGINES)) begin
       beat = accepted_before(capture - segment.slot0_edge, ENGINES);
-      result = segment.model.beat(beat);
+      result = segment.model.beat(beat, gated);
     end
   endfunction
 
@@ -400,12 +403,20 @@
       seen.symbol = out_soft;
       record_accept.push_back(out_accept);
       record_out.push_back(seen);
+      if (levels_check_count > 0) begin
+        record_ungated.push_back(ungated_out);
+        record_in_force.push_back(levels_in_force_now);
+        record_switch.push_back(switch_done_now);
+      end
 
       if (core_edge >= 3) begin
         if (out_valid !== 1'b1 && (out_llr !== '0 || out_soft !== '0 || out_valid !== 1'b0))
           fail($sformatf("outputs not zero while out_valid is low: valid %b llr %h soft %h", out_valid, out_llr, out_soft));
 
-        // out_valid is the captured in_valid, LATENCY edges on, while the core runs
+        // out_valid is the captured in_valid, LATENCY edges on, while the core runs. The level
+        // gate holds back the beats of the windows before the first switch, which the bench
+        // may learn only later, so a beat missing here is judged by the comparison with the
+        // model at the end.
         expected_valid = 1'b0;
         segment_index = segment_at(core_edge);
         capture = core_edge - LATENCY;
@@ -414,7 +425,7 @@
           if (capture >= segment.slot0_edge && slot_accepted(capture - segment.slot0_edge, ENGINES))
             expected_valid = record_valid[capture];
         end
-        if (out_valid !== expected_valid)
+        if (out_valid !== expected_valid && !(out_valid === 1'b0 && expected_valid))
           fail($sformatf("out_valid %b, expected %b (in_valid captured at edge %0d)", out_valid, expected_valid, capture));
         if (segment_index < 0 && out_accept !== 1'b0)
           fail("out_accept high while the core is in reset");
@@ -502,6 +513,145 @@
     if (rtl_checks && (buffer_check_count == 0 || buffer_reads_checked == 0)) fail("read buffers not checked in an RTL run");
   endfunction
 
+  // Level gate
+  // After a core reset every beat leaves as zero until the first beat of the first window
+  // scored with a set transferred since that reset. The schedule has that window from SWITCH,
+  // or where an APB reset withdrew SWITCH, from the core's switch (or the outputs, in a run
+  // without the checker in the output stage). Runs that stream before their first set require
+  // beats held back by the gate.
+  bit gate_masked_required = 1'b0;
+
+  // Edge of the first beat of a segment's first switch window, -1 without a switch
+  function automatic int first_switch_edge(ldet_segment segment);
+    if (segment.model.gate_window == 32'h7fff_ffff) return -1;
+    return window_start_edge(segment, segment.model.gate_window);
+  endfunction
+
+  function automatic int segment_last_edge(ldet_segment segment);
+    return segment.end_edge < record_out.size() ? segment.end_edge : record_out.size();
+  endfunction
+
+  function automatic void report_gate();
+    ldet_segment segment;
+    int last;
+    int capture;
+    int expected_open;
+    int seen_open;
+    int held;
+    int opened;
+    held = 0;
+    opened = 0;
+    foreach (segments[i]) begin
+      segment = segments[i];
+      last = segment_last_edge(segment);
+      expected_open = -1;
+      for (int b = 0; b < segment.model.beat_count() && expected_open < 0; b++) begin
+        if (segment.model.beat_valid[b] !== 1'b1) continue;
+        capture = segment.slot0_edge + beat_slot(b);
+        if (capture + LATENCY >= last) break;
+        if (segment.model.levels_in_force(b / 8)) expected_open = capture + LATENCY;
+        else held++;
+      end
+      seen_open = -1;
+      for (int e = segment.start_edge > 3 ? segment.start_edge : 3; e < last; e++)
+        if (record_out[e].valid === 1'b1) begin
+          seen_open = e;
+          break;
+        end
+      if (seen_open != expected_open)
+        fail($sformatf("level gate: segment %0d (core edges %0d to %0d, first switch %s): first beat out at edge %0d, expected %s",
+                       i, segment.start_edge, last - 1,
+                       first_switch_edge(segment) < 0 ? "none" : $sformatf("window %0d at edge %0d", segment.model.gate_window,
+                                                                            first_switch_edge(segment)),
+                       seen_open, expected_open < 0 ? "none" : $sformatf("at edge %0d", expected_open)));
+      else if (expected_open >= 0) opened++;
+    end
+    $display("level gate: %0d segments, %0d opened at the first beat of their first switch window, %0d beats held back before it",
+             segments.size(), opened, held);
+    if (gate_masked_required && held == 0) fail("level gate: no beat was held back by the gate in this run");
+  endfunction
+
+  // The pipeline behind the gate against the model without the gate, and the gate and the bank
+  // switch inside the design against the schedule
+  function automatic void report_pipeline();
+    bit accept;
+    beat_result_t expected;
+    int segment_index;
+    int beat;
+    int mismatches;
+    int held;
+    int switch_edge;
+    int core_switch;
+    int gate_errors;
+    bit in_force;
+    ldet_segment segment;
+    if (levels_check_count == 0) begin
+      $display("level gate: no checker in the output stage in this simulation, the pipeline behind the gate not checked");
+      if (rtl_checks) fail("level gate not checked inside the design in an RTL run");
+      return;
+    end
+    if (levels_check_count != 1) fail($sformatf("%0d level-gate checkers, 1 expected", levels_check_count));
+    mismatches = 0;
+    held = 0;
+    for (int e = 3; e < record_ungated.size(); e++) begin
+      expected_at(e, accept, expected, segment_index, beat, 1'b0);
+      if (record_ungated[e] !== expected) begin
+        mismatches++;
+        if (mismatches <= REPORT_LIMIT)
+          $display("MISMATCH behind the level gate, core edge %0d (segment %0d, beat %0d, window %0d): expected %s, seen %s",
+                   e, segment_index, beat, beat / 8, describe(expected, accept), describe(record_ungated[e], accept));
+      end else if (expected.valid && record_out[e].valid !== 1'b1) begin
+        held++;
+      end
+    end
+    $display("level gate: %0d cycles of the output stage behind the gate compared with the model, %0d beats held back, %0d mismatches",
+             record_ungated.size() - 3, held, mismatches);
+    if (mismatches > 0) fail($sformatf("%0d cycles behind the level gate differ from the model", mismatches));
+    if (gate_masked_required && held == 0) fail("level gate: no beat held back behind the gate was compared");
+
+    // The first switch of each segment in the core, and levels_in_force from the edge before
+    // that window's first beat leaves
+    gate_errors = 0;
+    foreach (segments[i]) begin
+      segment = segments[i];
+      switch_edge = first_switch_edge(segment);
+      if (switch_edge >= segment_last_edge(segment)) switch_edge = -1;
+      core_switch = -1;
+      for (int e = segment.start_edge; e < segment_last_edge(segment) && e < record_switch.size(); e++)
+        if (record_switch[e]) begin
+          core_switch = e;
+          break;
+        end
+      if (core_switch != switch_edge)
+        fail($sformatf("level gate: segment %0d: the core first switched at edge %0d, the schedule at edge %0d", i,
+                       core_switch, switch_edge));
+    end
+    for (int e = 3; e < record_in_force.size(); e++) begin
+      segment_index = segment_at(e);
+      in_force = 1'b0;
+      if (segment_index >= 0) begin
+        switch_edge = first_switch_edge(segments[segment_index]);
+        in_force = switch_edge >= 0 && e >= switch_edge + LATENCY - 1;
+      end
+      if (record_in_force[e] !== in_force) begin
+        gate_errors++;
+        if (gate_errors <= 3)
+          fail($sformatf("levels_in_force %b after core edge %0d, expected %b (segment %0d, first switch at edge %0d)",
+                         record_in_force[e], e, in_force, segment_index, segment_index >= 0 ? switch_edge : -1));
+      end
+    end
+    $display("level gate: levels_in_force checked in %0d cycles, %0d wrong", record_in_force.size() - 3, gate_errors);
+  endfunction
+
+  // Fails unless some beat left in core edges [first, last]
+  task automatic expect_beats(int first, int last, string what);
+    int count;
+    count = 0;
+    for (int e = first; e <= last && e < record_out.size(); e++)
+      if (record_out[e].valid === 1'b1) count++;
+    if (count == 0) fail($sformatf("%s: no beat left in core edges %0d to %0d", what, first, last));
+  endtask
+
   quiet_outputs: assert property (@(posedge core_clk) disable iff (core_edge < 3)
                                   !out_valid |-> (out_llr == '0 && out_soft == '0))
     else fail("concurrent check: LLR or soft symbol nonzero while out_valid is low");
@@ -1195,7 +1345,9 @@
     traffic = TRAFFIC_CONTINUOUS;
     wait_core(200);
 
-    // Stream from slot 0 after a core reset, levels zero until the reload switches
+    // Stream from slot 0 after a core reset, held back by the level gate until the reload's
+    // switch window
+    gate_masked_required = 1'b1;
     core_reset_and_wait(status);
     record_reload(shadow_levels(), status);
     traffic = TRAFFIC_ERASED;
@@ -1212,6 +1364,7 @@
     level_set_t by_bit;
     level_set_t tied;
     start_up();
+    gate_masked_required = 1'b1;
     channel = new(random, 10, 16, 6, -4, 60);
 
     for (int p = 0; p < 16; p++) by_bit[p] = p >= 8 ? 8'h7F : 8'h80;
@@ -1426,8 +1579,10 @@
     bit done;
     level_set_t levels;
     logic [31:0] rdata;
+    int from;
 
     start_up();
+    gate_masked_required = 1'b1;
     channel = new(random, 10, 16, 6, -4, 9);
     transfer_levels(channel.levels(), window);
     traffic = TRAFFIC_CONTINUOUS;
@@ -1438,7 +1593,9 @@
     record_reload(shadow_levels(), status);
     wait_core(200);
 
-    // APB reset alone: the core keeps its levels; a transfer during it goes unanswered
+    // APB reset alone: the core keeps its levels and the level gate stays open; a transfer
+    // during it goes unanswered
+    from = core_edge;
     fork
       apb_reset_pulse(RESET_NS);
       begin
@@ -1456,8 +1613,10 @@
     if (value !== '0) fail($sformatf("SWITCH %h after an APB reset", value));
     register_read(LEVEL0, value);
     wait_core(200);
+    expect_beats(from + LATENCY, core_edge, "APB reset alone");
 
-    // Both resets together: zero levels and no reload
+    // Both resets together: zero levels and no reload, so every beat leaves as zero until the
+    // first LOAD
     fork
       core_reset_pulse(RESET_NS);
       apb_reset_pulse(RESET_NS);
@@ -1658,6 +1817,11 @@
     end_phase_sweep(1'b1);
   endtask
 
+  // A request held across a core reset is copied right after it, and its switch is the earliest
+  // that a core reset allows: window 2 with four engines, and window 1 with three, whose second
+  // window starts at slot 11
+  localparam int EARLIEST_SWITCH = ENGINES == 3 ? 1 : 2;
+
   // Test: a LOAD moved across the core reset assertion in 1 ns steps (R7)
   task automatic test_core_reset_sweep();
     int window;
@@ -1669,11 +1833,14 @@
     logic [31:0] value;
     int accepted;
     int refused;
+    int earliest;
 
     start_up();
     channel = new(random, 10, 16, 6, -4, 9);
     accepted = 0;
     refused = 0;
+    earliest = 0;
+    gate_masked_required = 1'b1;
 
     begin_phase_sweep("core reset sweep");
     for (int offset = -36; offset <= 12; offset++) begin
@@ -1705,6 +1872,7 @@
         fail($sformatf("offset %0d ns: LOAD %s but LOADED reads %b", offset, slverr ? "refused" : "accepted",
                        status[LOADED]));
       record_reload(levels, status);
+      if (open_segment().model.gate_window == EARLIEST_SWITCH) earliest++;
       if (slverr) begin
         register_read(SWITCH, value);
         if (value !== '0) fail($sformatf("offset %0d ns: SWITCH %h after a refused LOAD", offset, value));
@@ -1714,8 +1882,10 @@
       wait_core(LATENCY + 20);
     end
     end_phase_sweep(1'b1);
-    $display("core reset sweep: %0d LOADs accepted, %0d refused", accepted, refused);
+    $display("core reset sweep: %0d LOADs accepted, %0d refused, %0d switched at window %0d", accepted, refused, earliest,
+             EARLIEST_SWITCH);
     if (accepted == 0 || refused == 0) fail("the sweep did not cross the point where LOAD becomes refused");
+    if (earliest == 0) fail($sformatf("core reset sweep: no LOAD held across the reset switched at window %0d", EARLIEST_SWITCH));
     scan_mode_core_reset();
   endtask
 
@@ -1838,7 +2008,27 @@
     wait_core(LATENCY + 40);
   endtask
 
-  // Test: first beat at several offsets after reset; with three engines, a beat in an idle slot (R2)
+  // First beat in or after core edge start and the first output after it
+  task automatic first_beat(int start, output int first_in, output int first_out);
+    first_in = -1;
+    first_out = -1;
+    for (int e = start; e < record_valid.size(); e++)
+      if (record_valid[e]) begin
+        first_in = e;
+        break;
+      end
+    for (int e = start; e < record_out.size(); e++)
+      if (record_out[e].valid === 1'b1) begin
+        first_out = e;
+        break;
+      end
+  endtask
+
+  // Test: first beat at several offsets after reset; with three engines, a beat in an idle slot (R2).
+  // The level gate holds back every beat before the reload's switch window, so the stream from
+  // each offset runs past that window, and its first beat at or after the switch must leave
+  // LATENCY edges after it. A second stream then starts at the same offset in a later round of
+  // the slot schedule, with the gate open, and its first beat is timed in the same way.
   task automatic test_slots();
     int window;
     int offsets[$];
@@ -1847,8 +2037,10 @@
     int first_out;
     ldet_segment segment;
     int start;
+    int switch_edge;
 
     start_up();
+    gate_masked_required = 1'b1;
     channel = new(random, 10, 16, 6, -4, 9);
     transfer_levels(channel.levels(), window);
     offsets = '{0, 1, 3, 7, 8, 9, 10, 11, 19, 21, 22, 29, 30, 31, 40};
@@ -1859,26 +2051,31 @@
       segment = open_segment();
       start = core_edge;
       traffic = TRAFFIC_CONTINUOUS;
-      wait_core(70);
+      wait_core(100);
       stop_traffic();
       wait_core_reset_over(1'b0, status);
       record_reload(shadow_levels(), status);
       wait_core(LATENCY + 10);
-      first_in = -1;
-      first_out = -1;
-      for (int e = start; e < record_valid.size(); e++)
-        if (record_valid[e]) begin
-          first_in = e;
-          break;
-        end
-      for (int e = start; e < record_out.size(); e++)
-        if (record_out[e].valid === 1'b1) begin
-          first_out = e;
-          break;
-        end
+      switch_edge = first_switch_edge(segment);
+      if (switch_edge < 0) begin
+        fail($sformatf("first beat at slot %0d: no switch after the core reset", offsets[i]));
+        continue;
+      end
+      first_beat(start > switch_edge ? start : switch_edge, first_in, first_out);
       if (first_in < 0 || first_out - first_in != LATENCY)
-        fail($sformatf("first beat at slot %0d: out at edge %0d for in at edge %0d, latency %0d expected", first_in -
-                       segment.slot0_edge, first_out, first_in, LATENCY));
+        fail($sformatf("first beat at slot %0d, first at or after the switch at slot %0d: out at edge %0d for in at edge %0d, latency %0d expected",
+                       offsets[i], switch_edge - segment.slot0_edge, first_out, first_in, LATENCY));
+
+      while ((core_edge - segment.slot0_edge - offsets[i] + 2) % 32 != 0) wait_core(1);
+      start = core_edge;
+      traffic = TRAFFIC_CONTINUOUS;
+      wait_core(40);
+      stop_traffic();
+      wait_core(LATENCY + 10);
+      first_beat(start, first_in, first_out);
+      if (first_in < 0 || first_out - first_in != LATENCY)
+        fail($sformatf("first beat at slot %0d of a round after the switch: out at edge %0d for in at edge %0d, latency %0d expected",
+                       first_in < 0 ? -1 : (first_in - segment.slot0_edge) % 32, first_out, first_in, LATENCY));
     end
 
     if (ENGINES == 3) begin
@@ -1941,6 +2138,7 @@
     int last_busy;
 
     start_up();
+    gate_masked_required = 1'b1;
 
     // Each value through an aliased byte address, read back through another
     register_read(SCALE, value);
@@ -2264,13 +2462,15 @@
     level_set_t levels;
 
     start_up();
+    gate_masked_required = 1'b1;
     channel = new(random, 10, 16, 6, -4, 9);
     write_set(channel.levels(), 2);
     load_and_switch(channel.levels(), window);
     traffic = TRAFFIC_CONTINUOUS;
     wait_core(200);
 
-    // Core reset alone: scale 0 from slot 0 until the reload's switch window
+    // Core reset alone: scale 0 from slot 0 until the reload's switch window, and every beat of
+    // those windows held back by the level gate
     core_reset_and_wait(status);
     record_reload(shadow_levels(), status);
     zero_windows = windows_before_switch(open_segment());
@@ -2328,6 +2528,8 @@
     write_set(levels, 3);
     load_and_switch(levels, window);
     wait_core(150);
+
+    level_gate_cases();
     stop_traffic();
     wait_core(LATENCY + 40);
 
@@ -2335,6 +2537,157 @@
     if (zero_windows == 0) fail("no window with a valid beat ran between a core reset and its reload");
   endtask
 
+  // Windows of a segment that start in core edges [first, last]
+  function automatic void windows_between(ldet_segment segment, int first, int last, ref int windows[$]);
+    windows.delete();
+    for (int w = 0; window_start_edge(segment, w) <= last; w++)
+      if (window_start_edge(segment, w) >= first) windows.push_back(w);
+  endfunction
+
+  // Window of the core's first switch after core edge first, from the checker in the output
+  // stage; -1 without the checker or a switch
+  function automatic int core_switch_window(ldet_segment segment, int first);
+    for (int e = first; e < record_switch.size(); e++)
+      if (record_switch[e])
+        for (int w = 0; window_start_edge(segment, w) <= e; w++)
+          if (window_start_edge(segment, w) == e) return w;
+    return -1;
+  endfunction
+
+  // The level gate through each reset in continuous traffic: a core reset alone with its reload,
+  // an APB reset alone, a LOAD held across a core reset, and both resets followed by a LOAD
+  // that an APB reset withdraws before its acknowledge and by a plain LOAD
+  task automatic level_gate_cases();
+    int window;
+    int scale;
+    int decode;
+    int entry;
+    int from;
+    int windows[$];
+    bit slverr;
+    bit done;
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] rdata;
+    level_set_t levels;
+    ldet_segment segment;
+
+    gate_masked_required = 1'b1;
+    traffic = TRAFFIC_CONTINUOUS;
+
+    // Core reset alone: the reload's switch opens the gate
+    core_reset_and_wait(status);
+    record_reload(shadow_levels(), status);
+    wait_core(LATENCY + 40);
+
+    // APB reset alone: the gate stays open, and ID reads the new version at once
+    from = core_edge;
+    apb_reset_pulse(RESET_NS);
+    wait_apb_release();
+    register_read(ID, value);
+    wait_core(LATENCY + 40);
+    expect_beats(from, core_edge, "level gate after an APB reset alone");
+
+    // A LOAD held across a core reset. LOADED is clear after the APB reset, so only this LOAD
+    // brings a set. The core reset falls 2 ns after the LOAD is decoded, before any acknowledge,
+    // and the core copies the set right after its reset.
+    levels = random_target_set();
+    write_levels(levels);
+    @(pclk_tick);
+    fork
+      begin
+        #(52.0);
+        core_reset_pulse(RESET_NS);
+      end
+      begin
+        apb_idle(4);
+        apb_access(1'b1, CONTROL, 32'h1, rdata, slverr, done);
+        if (!done || slverr) fail("LOAD before a core reset not accepted");
+      end
+    join
+    wait_core_reset_over(1'b0, status);
+    if (!status[LOADED]) fail("LOADED clear after a LOAD held across a core reset");
+    record_reload(levels, status);
+    if (open_segment().model.gate_window != EARLIEST_SWITCH)
+      fail($sformatf("LOAD held across a core reset: switch at window %0d, expected %0d", open_segment().model.gate_window,
+                     EARLIEST_SWITCH));
+    wait_core(LATENCY + 40);
+
+    // Both resets: no set in force and LOADED clear
+    fork
+      core_reset_pulse(RESET_NS);
+      apb_reset_pulse(RESET_NS);
+    join
+    wait_apb_release();
+    wait_core_reset_over(1'b0, status);
+    if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after both resets", status));
+    wait_core(100);
+
+    // A LOAD that the core copies and an APB reset withdraws before the acknowledge. The LOAD is
+    // decoded at pclk edge X + 4 and the APB reset acts at X + 5. The core still switches, so
+    // the gate opens at its switch, while SWITCH reads 0.
+    levels = random_target_set();
+    scale = 1 + scale_random.below(3);
+    write_set(levels, scale);
+    segment = open_segment();
+    decode = -1;
+    @(pclk_tick);
+    fork
+      begin
+        apb_idle(1);
+        #(3.0);
+        apb_reset_pulse(RESET_NS);
+      end
+      begin
+        apb_idle(3);
+        apb_access(1'b1, CONTROL, 32'h1, rdata, slverr, done);
+        decode = last_decode_edge;
+      end
+    join
+    if (decode < 0 || apb_reset_at(decode)) fail("LOAD before an APB reset not decoded");
+    wait_apb_release();
+    register_read(STATUS, status);
+    if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after a LOAD withdrawn by an APB reset", status));
+    register_read(SWITCH, value);
+    if (value !== switch_value(0, 1'b0))
+      fail($sformatf("SWITCH %h after a LOAD withdrawn by an APB reset, expected %h", value, switch_value(0, 1'b0)));
+    add_switch(-1, levels, scale);
+    entry = segment.model.switch_window.size() - 1;
+    wait_core(LATENCY + 40);
+    if (levels_check_count > 0) begin
+      window = core_switch_window(segment, record_pclk_core_edge[decode]);
+      if (window < 0) fail("LOAD withdrawn by an APB reset: the core did not switch");
+      segment.model.switch_window[entry] = window;
+      segment.model.forget();
+    end else begin
+      windows_between(segment, record_pclk_core_edge[decode] + 1, record_pclk_core_edge[decode] + 40, windows);
+      resolve_window(segment, entry, windows, record_pclk_core_edge[decode], core_edge, "LOAD withdrawn by an APB reset");
+    end
+    $display("LOAD withdrawn by an APB reset: SWITCH reads 0, the core switched at window %0d", segment.model.switch_window[entry]);
+
+    // Both resets, then a plain LOAD
+    fork
+      core_reset_pulse(RESET_NS);
+      apb_reset_pulse(RESET_NS);
+    join
+    wait_apb_release();
+    wait_core_reset_over(1'b0, status);
+    wait_core(100);
+    transfer_levels(random_target_set(), window);
+    wait_core(LATENCY + 40);
+  endtask
+
+  // Test: the level gate alone, as the scale_resets run ends
+  task automatic test_levels();
+    int window;
+    start_up();
+    channel = new(random, 10, 16, 6, -4, 9);
+    transfer_levels(channel.levels(), window);
+    level_gate_cases();
+    stop_traffic();
+    wait_core(LATENCY + 40);
+  endtask
+
   // One process per test keeps each generated function small
   bit test_known = 1'b0;
   bit test_done = 1'b0;
@@ -2458,6 +2811,15 @@
 
   initial begin
     wait (settings_ready);
+    if (test_name == "levels") begin
+      test_known = 1'b1;
+      test_levels();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (settings_ready);
     #(1.0);
     if (!test_known) test_done = 1'b1;
   end
@@ -2531,6 +2893,8 @@
       if (scale_saturated[1] == 0 || scale_saturated[2] == 0) fail("scales 1 and 2 did not both saturate at entry 63");
     end
     report_checks();
+    report_gate();
+    report_pipeline();
     if (mismatches > 0) fail($sformatf("%0d output cycles differ from the model", mismatches));
     if (failures == 0) begin
       $display("BENCH PASS");
diff -ruN a/tb/ldet_levels_check.sv b/tb/ldet_levels_check.sv
--- a/tb/ldet_levels_check.sv
+++ b/tb/ldet_levels_check.sv
@@ -0,0 +1,59 @@
+// Output stage behind the level gate
+//
+// The checker keeps the output register as it was before the gate, so that the bench can
+// compare the beats that the gate holds back with the model. It also shows the bench the gate
+// and the bank switch, which it checks against the schedule of level sets.
+module ldet_levels_check
+  import ldet_model_pkg::*;
+  import ldet_tb_pkg::*;
+(
+  input logic            clk,
+  input logic            reset,
+  input logic            valid_term,
+  input logic [3:0][7:0] read_llr,
+  input logic [3:0][5:0] symbol,
+  input logic            levels_in_force,
+  input logic            switch_done
+);
+
+  initial levels_check_count++;
+
+  logic        valid;
+  logic [31:0] llr;
+  logic [23:0] symbols;
+
+  always_ff @(posedge clk) begin
+    if (reset || !valid_term) begin
+      llr <= 32'd0;
+      symbols <= 24'd0;
+    end else begin
+      llr <= read_llr;
+      symbols <= symbol;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      valid <= 1'b0;
+    end else begin
+      valid <= valid_term;
+    end
+  end
+
+  always_comb begin
+    ungated_out = {valid, llr, symbols};
+    levels_in_force_now = levels_in_force;
+    switch_done_now = switch_done;
+  end
+
+endmodule
+
+bind ldet_output ldet_levels_check u_levels_check (
+  .clk             (clk),
+  .reset           (reset),
+  .valid_term      (valid_delay[LATENCY-2]),
+  .read_llr        (read_llr),
+  .symbol          (symbol),
+  .levels_in_force (levels_in_force),
+  .switch_done     (switch_done)
+);
diff -ruN a/tb/ldet_tb_pkg.sv b/tb/ldet_tb_pkg.sv
--- a/tb/ldet_tb_pkg.sv
+++ b/tb/ldet_tb_pkg.sv
@@ -117,4 +117,11 @@
   longint buffer_reads_checked = 0;
   longint buffer_reads_late = 0;
 
+  // Level-gate checker in the output stage: the output register as it would be without the
+  // gate, the gate itself and the bank switch, as they stand between two core edges
+  int levels_check_count = 0;
+  beat_result_t ungated_out = '0;
+  bit levels_in_force_now = 1'b0;
+  bit switch_done_now = 1'b0;
+
 endpackage
diff -ruN a/tb/ldet_xcheck_tb.sv b/tb/ldet_xcheck_tb.sv
--- a/tb/ldet_xcheck_tb.sv
+++ b/tb/ldet_xcheck_tb.sv
@@ -5,6 +5,44 @@
 `ifndef LDET_TOP
 `define LDET_TOP ldet
 `endif
+
+// levels_in_force gates out_valid, so a valid term that is unknown after reset may leave
+// out_valid known. The register itself is checked from the first edge of a core reset on.
+package ldet_xcheck_pkg;
+  int levels_checked = 0;
+  int levels_unknown = 0;
+endpackage
+
+module ldet_xcheck_levels
+  import ldet_xcheck_pkg::*;
+(
+  input logic clk,
+  input logic reset,
+  input logic levels_in_force
+);
+
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk)
+    if (reset === 1'b1) reset_seen = 1'b1;
+
+  always @(negedge clk)
+    if (reset_seen) begin
+      levels_checked++;
+      if ($isunknown(levels_in_force)) begin
+        levels_unknown++;
+        if (levels_unknown <= 10) $display("ERROR at %0.3f ns: levels_in_force %b", $realtime, levels_in_force);
+      end
+    end
+
+endmodule
+
+bind ldet_output ldet_xcheck_levels u_xcheck_levels (
+  .clk             (clk),
+  .reset           (reset),
+  .levels_in_force (levels_in_force)
+);
+
 module ldet_xcheck_tb;
   logic        core_clk = 1'b0;
   logic        core_rst_n = 1'b0;
@@ -144,7 +182,9 @@
     #300.0;
 
     $display("four-state check: %0d samples of the control outputs, %0d unknown", checked, errors);
-    if (errors == 0 && checked > 0) begin
+    $display("four-state check: %0d samples of levels_in_force, %0d unknown", ldet_xcheck_pkg::levels_checked,
+             ldet_xcheck_pkg::levels_unknown);
+    if (errors == 0 && checked > 0 && ldet_xcheck_pkg::levels_unknown == 0 && ldet_xcheck_pkg::levels_checked > 0) begin
       $display("XCHECK PASS");
     end else begin
       $display("XCHECK FAIL");
