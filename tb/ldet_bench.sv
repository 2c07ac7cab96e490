// Stimulus, port checks and model comparison for the ldet testbench tops
`timescale 1ns / 1ps
module ldet_bench
  import ldet_model_pkg::*;
  import ldet_tb_pkg::*;
#(
  parameter int ENGINES = 4
) (
  output logic        core_clk,
  output logic        core_rst_n,
  output logic        in_valid,
  output logic [31:0] in_data,
  input  logic        out_accept,
  input  logic        out_valid,
  input  logic [31:0] out_llr,
  input  logic [23:0] out_soft,
  output logic        pclk,
  output logic        presetn,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr,
  output logic        scan_en,
  output logic        scan_mode,
  output logic [7:0]  scan_in,
  input  logic [7:0]  scan_out
);

  // Register map
  localparam logic [11:0] ID      = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS  = 12'h008;
  localparam logic [11:0] SWITCH  = 12'h00C;
  localparam logic [11:0] LEVEL0  = 12'h010;
  localparam logic [11:0] SCALE   = 12'h020;

  localparam int BUSY = 0;
  localparam int CORE_RESET = 1;
  localparam int DROPPED = 2;
  localparam int LOADED = 3;

  localparam logic [31:0] ID_VALUE = id_value(ENGINES);
  localparam int LATENCY = ENGINES == 3 ? 90 : 87;
  // The two clocks are asynchronous. pclk runs 7 ps slower than 100 MHz, so that its edges slide
  // through the core cycle by 7 ps per pclk cycle at 1.0 ns and by 8 ps at 1.111 ns, and cross
  // the whole core cycle every 143 (139) pclk cycles. Its first edge is drawn from the seed.
  localparam int PCLK_PERIOD_PS = 10007;
  localparam int PCLK_HIGH_PS = PCLK_PERIOD_PS / 2;
  localparam int CORE_PHASE_PS = 137;
  localparam real RESET_NS = 40.0;
  localparam int REPORT_LIMIT = 30;

  // Gated edges of a window with a valid beat, counted from the edge of its first beat: the
  // forward restart to the last backward step
  localparam int GATE_FIRST = ENGINES == 3 ? 18 : 15;
  localparam int GATE_LAST = ENGINES == 3 ? 84 : 81;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  int core_period_ps;
  int core_high_ps;
  int pclk_phase_ps;
  bit settings_ready = 1'b0;
  bit rtl_checks;

  // Scale of each written set: +scale=N fixes it, else it is drawn from its own generator, so
  // that the rest of the stimulus stays as in release 1.0
  int scale_setting;
  ldet_random scale_random;
  ldet_random phase_random;

  // Failure reporting
  int failures = 0;
  int core_edge = -1;
  int pclk_edge = -1;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("ERROR at %0.3f ns, core edge %0d, pclk edge %0d: %s", $realtime, core_edge, pclk_edge, message);
    else if (failures == REPORT_LIMIT + 1)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    wait (settings_ready);
    #(CORE_PHASE_PS / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
      #((core_period_ps - core_high_ps) / 1000.0);
    end
  end

  initial begin
    pclk = 1'b0;
    wait (settings_ready);
    #(pclk_phase_ps / 1000.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_HIGH_PS / 1000.0);
      pclk = 1'b0;
      #((PCLK_PERIOD_PS - PCLK_HIGH_PS) / 1000.0);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // True when a rising edge of either clock falls at this instant
  function automatic bit on_clock_edge();
    longint t;
    t = now_ps();
    if (t >= CORE_PHASE_PS && (t - CORE_PHASE_PS) % core_period_ps == 0) return 1'b1;
    if (t >= pclk_phase_ps && (t - pclk_phase_ps) % PCLK_PERIOD_PS == 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic real pclk_edge_time(int edge_number);
    real picoseconds;
    picoseconds = pclk_phase_ps + 1.0 * edge_number * PCLK_PERIOD_PS;
    return picoseconds / 1000.0;
  endfunction

  // Where a pclk edge falls in the core cycle, in ps after the core clock's rising edge
  function automatic int pclk_phase_at(int edge_number);
    longint picoseconds;
    picoseconds = pclk_phase_ps + longint'(edge_number) * PCLK_PERIOD_PS - CORE_PHASE_PS;
    return int'(((picoseconds % core_period_ps) + core_period_ps) % core_period_ps);
  endfunction

  // Phases within the core cycle of the pclk edges that decode the transfers of a sweep
  string phase_sweep = "";
  int phase_low;
  int phase_high;
  int phase_edges;
  bit [9:0] phase_tenths;

  function automatic void begin_phase_sweep(string name);
    phase_sweep = name;
    phase_low = 32'h7fff_ffff;
    phase_high = -1;
    phase_edges = 0;
    phase_tenths = '0;
  endfunction

  function automatic void note_pclk_phase(int edge_number);
    int phase;
    if (phase_sweep == "") return;
    phase = pclk_phase_at(edge_number);
    if (phase < phase_low) phase_low = phase;
    if (phase > phase_high) phase_high = phase;
    phase_edges++;
    phase_tenths[phase * 10 / core_period_ps] = 1'b1;
  endfunction

  // With every_tenth, the sweep fails unless its transfers met each tenth of the core cycle
  function automatic void end_phase_sweep(bit every_tenth);
    $display("%s: %0d transfers decoded at pclk phases %0d to %0d ps of the %0d ps core cycle, %0d of its 10 tenths",
             phase_sweep, phase_edges, phase_low, phase_high, core_period_ps, $countones(phase_tenths));
    if (every_tenth && phase_tenths != '1)
      fail($sformatf("%s: pclk edges met only %0d of the 10 tenths of the core cycle", phase_sweep,
                     $countones(phase_tenths)));
    phase_sweep = "";
  endfunction

  // Stimulus state
  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_CONTINUOUS,
    TRAFFIC_ERASED,
    TRAFFIC_BURSTS,
    TRAFFIC_WINDOWS,
    TRAFFIC_EXTREME
  } traffic_t;

  traffic_t traffic = TRAFFIC_IDLE;
  int erase_percent;
  int burst_min;
  int burst_max;
  int gap_min;
  int gap_max;
  int burst_left = 0;
  int gap_left = 0;
  int extreme_kind;
  logic [7:0] window_mask = 8'hFF;
  bit obey_accept = 1'b0;
  bit rogue_request = 1'b0;
  bit written_zero = 1'b0;
  ldet_random random;
  ldet_channel channel;
  logic [3:0] in_bits;
  bit accept_seen = 1'b0;

  // Core-side records, indexed by core edge
  bit          record_pin[$];
  bit          record_reset[$];
  bit          record_valid[$];
  logic [31:0] record_data[$];
  logic [3:0]  record_bits[$];
  logic        record_accept[$];
  beat_result_t record_out[$];
  beat_result_t record_ungated[$];
  bit          record_in_force[$];
  bit          record_switch[$];
  realtime     core_pin_changed = 0.0;

  ldet_segment segments[$];
  event core_tick;
  event pclk_tick;

  function automatic ldet_segment open_segment();
    if (segments.size() == 0) return null;
    if (segments[$].end_edge != 32'h7fff_ffff) return null;
    return segments[$];
  endfunction

  function automatic int beat_slot(int beat);
    if (ENGINES == 4) return beat;
    return 32 * (beat / 24) + 11 * ((beat % 24) / 8) + beat % 8;
  endfunction

  function automatic int window_start_edge(ldet_segment segment, int window);
    return segment.slot0_edge + beat_slot(8 * window);
  endfunction

  // Window that the next accepted beat of the open segment falls into
  function automatic int current_window();
    ldet_segment segment;
    segment = open_segment();
    if (segment == null) return -1;
    return segment.model.beat_count() / 8;
  endfunction

  // Zero in the first six beats of a window, a few spread values in the last two
  function automatic logic [7:0] tied_sample();
    ldet_segment segment;
    int values[6];
    values = '{8, 12, 16, -8, -12, -16};
    segment = open_segment();
    if (segment == null || segment.model.beat_count() % 8 < 6) return 8'h00;
    return 8'(values[random.below(6)]);
  endfunction

  function automatic logic [7:0] extreme_sample();
    int kind;
    kind = extreme_kind >= 0 ? extreme_kind : random.below(5);
    case (kind)
      0: return random.chance(50) ? 8'h80 : 8'h7F;
      1: return 8'(random.next());
      2: return 8'h80;
      3: return 8'h7F;
      5: return tied_sample();
      default: return channel.sample(random.next()[3]);
    endcase
  endfunction

  function automatic bit traffic_wants_beat();
    if (tail_erasure_on()) return tail_beat_wanted();
    case (traffic)
      TRAFFIC_CONTINUOUS, TRAFFIC_EXTREME: return 1'b1;
      TRAFFIC_ERASED: return !random.chance(erase_percent);
      // Erasures placed by window: only the head, the tail, the middle or all of a window
      TRAFFIC_WINDOWS: begin
        ldet_segment segment;
        int beat;
        segment = open_segment();
        if (segment == null) return 1'b0;
        beat = segment.model.beat_count();
        if (beat % 8 == 0) begin
          case (random.below(7))
            0: window_mask = 8'hFF;
            1: window_mask = 8'hC0;
            2: window_mask = 8'h03;
            3: window_mask = 8'h0C;
            4: window_mask = 8'h30;
            5: window_mask = 8'h00;
            default: window_mask = 8'(random.next());
          endcase
        end
        return window_mask[beat % 8];
      end
      TRAFFIC_BURSTS: begin
        if (burst_left == 0 && gap_left == 0) begin
          burst_left = burst_min + random.below(burst_max - burst_min + 1);
          gap_left = gap_min + random.below(gap_max - gap_min + 1);
        end
        if (burst_left > 0) begin
          burst_left--;
          return 1'b1;
        end
        gap_left--;
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // Core edge: record what the input register captures, then drive the next beat
  always @(posedge core_clk) begin
    bit reset_now;
    bit want;
    logic [31:0] data;
    logic [3:0] bits;
    ldet_segment segment;
    int slot;

    core_edge++;
    record_pin.push_back(core_rst_n === 1'b1);
    reset_now = core_edge < 3 ? 1'b1 : !record_pin[core_edge - 3];
    record_reset.push_back(reset_now);
    record_valid.push_back(in_valid === 1'b1);
    record_data.push_back(in_data);
    record_bits.push_back(in_bits);

    segment = open_segment();
    if (reset_now && segment != null) segment.end_edge = core_edge;
    if (!reset_now && (core_edge == 0 || record_reset[core_edge - 1])) begin
      segment = new(core_edge, ENGINES);
      segments.push_back(segment);
    end

    segment = open_segment();
    if (segment != null && core_edge >= segment.slot0_edge) begin
      slot = core_edge - segment.slot0_edge;
      if (slot_accepted(slot, ENGINES)) begin
        if (in_valid === 1'b1) note_gate_window(window_start_edge(segment, segment.model.beat_count() / 8));
        segment.model.push_beat(in_valid === 1'b1, in_data);
      end else if (in_valid === 1'b1) begin
        segment.dropped_edges.push_back(core_edge);
      end
    end

    // Next beat, captured at the following edge
    want = traffic_wants_beat();
    if (obey_accept && !accept_seen) want = 1'b0;
    if (rogue_request && segment != null && core_edge + 1 >= segment.slot0_edge
        && !slot_accepted(core_edge + 1 - segment.slot0_edge, ENGINES)) begin
      want = 1'b1;
      rogue_request = 1'b0;
    end
    data = random.next();
    bits = 4'b0;
    if (want)
      for (int l = 0; l < 4; l++) begin
        bits[l] = random.next()[9] && !written_zero;
        data[8 * l +: 8] = traffic == TRAFFIC_EXTREME ? extreme_sample() : channel.sample(bits[l]);
      end
    in_valid <= want;
    in_data <= data;
    in_bits <= bits;
    -> core_tick;
  end

  // Expected outputs after a core edge
  function automatic int segment_at(int edge_number);
    for (int i = segments.size() - 1; i >= 0; i--)
      if (segments[i].start_edge <= edge_number)
        return edge_number < segments[i].end_edge ? i : -1;
    return -1;
  endfunction

  function automatic void expected_at(int edge_number, output bit accept, output beat_result_t result,
                                      output int segment_index, output int beat, input bit gated = 1'b1);
    ldet_segment segment;
    int capture;
    accept = 1'b0;
    result = '0;
    beat = -1;
    segment_index = segment_at(edge_number);
    if (segment_index < 0) return;
    segment = segments[segment_index];
    if (edge_number + 2 >= segment.slot0_edge)
      accept = slot_accepted(edge_number + 2 - segment.slot0_edge, ENGINES);
    capture = edge_number - LATENCY;
    if (capture >= segment.slot0_edge && slot_accepted(capture - segment.slot0_edge, ENGINES)) begin
      beat = accepted_before(capture - segment.slot0_edge, ENGINES);
      result = segment.model.beat(beat, gated);
    end
  endfunction

  // Output side, sampled mid-cycle; immediate checks on the ports
  always @(negedge core_clk) begin
    beat_result_t seen;
    bit expected_valid;
    int segment_index;
    int capture;
    ldet_segment segment;

    if (core_edge >= 0) begin
      seen.valid = out_valid;
      seen.llr = out_llr;
      seen.symbol = out_soft;
      record_accept.push_back(out_accept);
      record_out.push_back(seen);
      if (levels_check_count > 0) begin
        record_ungated.push_back(ungated_out);
        record_in_force.push_back(levels_in_force_now);
        record_switch.push_back(switch_done_now);
      end

      if (core_edge >= 3) begin
        if (out_valid !== 1'b1 && (out_llr !== '0 || out_soft !== '0 || out_valid !== 1'b0))
          fail($sformatf("outputs not zero while out_valid is low: valid %b llr %h soft %h", out_valid, out_llr, out_soft));

        // out_valid is the captured in_valid, LATENCY edges on, while the core runs. The level
        // gate holds back the beats of the windows before the first switch, which the bench
        // may learn only later, so a beat missing here is judged by the comparison with the
        // model at the end.
        expected_valid = 1'b0;
        segment_index = segment_at(core_edge);
        capture = core_edge - LATENCY;
        if (segment_index >= 0) begin
          segment = segments[segment_index];
          if (capture >= segment.slot0_edge && slot_accepted(capture - segment.slot0_edge, ENGINES))
            expected_valid = record_valid[capture];
        end
        if (out_valid !== expected_valid && !(out_valid === 1'b0 && expected_valid))
          fail($sformatf("out_valid %b, expected %b (in_valid captured at edge %0d)", out_valid, expected_valid, capture));
        if (segment_index < 0 && out_accept !== 1'b0)
          fail("out_accept high while the core is in reset");
      end
    end
    accept_seen = out_accept === 1'b1;
  end

  // Clock-gate idle cycles
  // A gate may pass an edge only while some window with a valid beat is between its forward
  // restart and its last backward step. Every gate is closed from the fifth edge after the one
  // that first samples core_rst_n low, because the engines take the reset one edge after the
  // centre, and their enables follow an edge later.
  int gate_window_first[$];
  int gate_window_last[$];
  bit gate_window_seen = 1'b0;
  int idle_reset_cycles = 0;
  int idle_start_cycles = 0;
  int idle_drained_cycles = 0;

  function automatic void note_gate_window(int start);
    if (gate_window_first.size() > 0 && gate_window_first[$] == start + GATE_FIRST) return;
    gate_window_first.push_back(start + GATE_FIRST);
    gate_window_last.push_back(start + GATE_LAST);
    gate_window_seen = 1'b1;
  endfunction

  always @(negedge core_clk) begin
    int next;
    while (check_errors.size() > 0) fail(check_errors.pop_front());
    next = core_edge + 1;
    gates_idle = 1'b0;
    if (next >= 5 && !record_pin[next - 5]) begin
      gate_window_first.delete();
      gate_window_last.delete();
      gate_window_seen = 1'b0;
      gates_idle = 1'b1;
      idle_reset_cycles++;
    end else if (next >= 5) begin
      while (gate_window_last.size() > 0 && gate_window_last[0] < next) begin
        void'(gate_window_first.pop_front());
        void'(gate_window_last.pop_front());
      end
      if (gate_window_first.size() == 0 || gate_window_first[0] > next) begin
        gates_idle = 1'b1;
        if (gate_window_seen) idle_drained_cycles++;
        else idle_start_cycles++;
      end
    end
  end

  // Summary of the bound checkers. They are compiled only where the design may be looked into, and
  // a netlist that has no kit cell instances or no RTL engines leaves them without instances, so
  // the RTL runs ask for both with +rtl_checks.
  function automatic void report_checks();
    int edges;
    int idle_edges;
    int fewest;
    int most;
    while (check_errors.size() > 0) fail(check_errors.pop_front());
    edges = 0;
    idle_edges = 0;
    fewest = 32'h7fff_ffff;
    most = 0;
    for (int g = 0; g < gate_count; g++) begin
      edges += gate_edges[g];
      idle_edges += gate_idle_edges[g];
      if (gate_edges[g] < fewest) fewest = gate_edges[g];
      if (gate_edges[g] > most) most = gate_edges[g];
      if (gate_idle_edges[g] > 0) $display("clock gate %s: %0d edges in idle cycles", gate_names[g], gate_idle_edges[g]);
    end
    if (gate_count == 0) $display("clock gates: no gate monitor in this simulation, none checked");
    else $display("clock gates: %0d monitored, idle cycles %0d in core reset, %0d before traffic, %0d after it; %0d edges (%0d to %0d per gate), %0d in idle cycles",
                  gate_count, idle_reset_cycles, idle_start_cycles, idle_drained_cycles, edges, fewest, most, idle_edges);
    if (idle_edges > 0) fail($sformatf("clock gates passed %0d edges in idle cycles", idle_edges));
    if (idle_reset_cycles == 0 || idle_start_cycles == 0) fail("no idle cycle of the clock gates checked in and after a core reset");
    if (gate_count != 0 && gate_count != 3 * ENGINES) fail($sformatf("%0d clock gates monitored, %0d expected", gate_count, 3 * ENGINES));
    if (rtl_checks && gate_count == 0) fail("no clock gate monitored in an RTL run");

    if (buffer_check_count == 0) $display("read buffers: no read-buffer checker in this simulation, none checked");
    else $display("read buffers: %0d engines, %0d used reads of entries 6 and 7 checked, %0d used reads of entries 0 to 5 after a high-half load",
                  buffer_check_count, buffer_reads_checked, buffer_reads_late);
    if (buffer_check_count != 0 && buffer_check_count != ENGINES)
      fail($sformatf("%0d read-buffer checkers, %0d expected", buffer_check_count, ENGINES));
    if (rtl_checks && (buffer_check_count == 0 || buffer_reads_checked == 0)) fail("read buffers not checked in an RTL run");
  endfunction

  // Level gate
  // After a core reset every beat leaves as zero until the first beat of the first window
  // scored with a set transferred since that reset. The schedule has that window from SWITCH,
  // or where an APB reset withdrew SWITCH, from the core's switch (or the outputs, in a run
  // without the checker in the output stage). Runs that stream before their first set require
  // beats held back by the gate.
  bit gate_masked_required = 1'b0;

  // Edge of the first beat of a segment's first switch window, -1 without a switch
  function automatic int first_switch_edge(ldet_segment segment);
    if (segment.model.gate_window == 32'h7fff_ffff) return -1;
    return window_start_edge(segment, segment.model.gate_window);
  endfunction

  function automatic int segment_last_edge(ldet_segment segment);
    return segment.end_edge < record_out.size() ? segment.end_edge : record_out.size();
  endfunction

  function automatic void report_gate();
    ldet_segment segment;
    int last;
    int capture;
    int expected_open;
    int seen_open;
    int held;
    int opened;
    held = 0;
    opened = 0;
    foreach (segments[i]) begin
      segment = segments[i];
      last = segment_last_edge(segment);
      expected_open = -1;
      for (int b = 0; b < segment.model.beat_count() && expected_open < 0; b++) begin
        if (segment.model.beat_valid[b] !== 1'b1) continue;
        capture = segment.slot0_edge + beat_slot(b);
        if (capture + LATENCY >= last) break;
        if (segment.model.levels_in_force(b / 8)) expected_open = capture + LATENCY;
        else held++;
      end
      seen_open = -1;
      for (int e = segment.start_edge > 3 ? segment.start_edge : 3; e < last; e++)
        if (record_out[e].valid === 1'b1) begin
          seen_open = e;
          break;
        end
      if (seen_open != expected_open)
        fail($sformatf("level gate: segment %0d (core edges %0d to %0d, first switch %s): first beat out at edge %0d, expected %s",
                       i, segment.start_edge, last - 1,
                       first_switch_edge(segment) < 0 ? "none" : $sformatf("window %0d at edge %0d", segment.model.gate_window,
                                                                            first_switch_edge(segment)),
                       seen_open, expected_open < 0 ? "none" : $sformatf("at edge %0d", expected_open)));
      else if (expected_open >= 0) opened++;
    end
    $display("level gate: %0d segments, %0d opened at the first beat of their first switch window, %0d beats held back before it",
             segments.size(), opened, held);
    if (gate_masked_required && held == 0) fail("level gate: no beat was held back by the gate in this run");
  endfunction

  // The pipeline behind the gate against the model without the gate, and the gate and the bank
  // switch inside the design against the schedule
  function automatic void report_pipeline();
    bit accept;
    beat_result_t expected;
    int segment_index;
    int beat;
    int mismatches;
    int held;
    int switch_edge;
    int core_switch;
    int gate_errors;
    bit in_force;
    ldet_segment segment;
    if (levels_check_count == 0) begin
      $display("level gate: no checker in the output stage in this simulation, the pipeline behind the gate not checked");
      if (rtl_checks) fail("level gate not checked inside the design in an RTL run");
      return;
    end
    if (levels_check_count != 1) fail($sformatf("%0d level-gate checkers, 1 expected", levels_check_count));
    mismatches = 0;
    held = 0;
    for (int e = 3; e < record_ungated.size(); e++) begin
      expected_at(e, accept, expected, segment_index, beat, 1'b0);
      if (record_ungated[e] !== expected) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("MISMATCH behind the level gate, core edge %0d (segment %0d, beat %0d, window %0d): expected %s, seen %s",
                   e, segment_index, beat, beat / 8, describe(expected, accept), describe(record_ungated[e], accept));
      end else if (expected.valid && record_out[e].valid !== 1'b1) begin
        held++;
      end
    end
    $display("level gate: %0d cycles of the output stage behind the gate compared with the model, %0d beats held back, %0d mismatches",
             record_ungated.size() - 3, held, mismatches);
    if (mismatches > 0) fail($sformatf("%0d cycles behind the level gate differ from the model", mismatches));
    if (gate_masked_required && held == 0) fail("level gate: no beat held back behind the gate was compared");

    // The first switch of each segment in the core, and levels_in_force from the edge before
    // that window's first beat leaves
    gate_errors = 0;
    foreach (segments[i]) begin
      segment = segments[i];
      switch_edge = first_switch_edge(segment);
      if (switch_edge >= segment_last_edge(segment)) switch_edge = -1;
      core_switch = -1;
      for (int e = segment.start_edge; e < segment_last_edge(segment) && e < record_switch.size(); e++)
        if (record_switch[e]) begin
          core_switch = e;
          break;
        end
      if (core_switch != switch_edge)
        fail($sformatf("level gate: segment %0d: the core first switched at edge %0d, the schedule at edge %0d", i,
                       core_switch, switch_edge));
    end
    for (int e = 3; e < record_in_force.size(); e++) begin
      segment_index = segment_at(e);
      in_force = 1'b0;
      if (segment_index >= 0) begin
        switch_edge = first_switch_edge(segments[segment_index]);
        in_force = switch_edge >= 0 && e >= switch_edge + LATENCY - 1;
      end
      if (record_in_force[e] !== in_force) begin
        gate_errors++;
        if (gate_errors <= 3)
          fail($sformatf("levels_in_force %b after core edge %0d, expected %b (segment %0d, first switch at edge %0d)",
                         record_in_force[e], e, in_force, segment_index, segment_index >= 0 ? switch_edge : -1));
      end
    end
    $display("level gate: levels_in_force checked in %0d cycles, %0d wrong", record_in_force.size() - 3, gate_errors);
  endfunction

  // Fails unless some beat left in core edges [first, last]
  task automatic expect_beats(int first, int last, string what);
    int count;
    count = 0;
    for (int e = first; e <= last && e < record_out.size(); e++)
      if (record_out[e].valid === 1'b1) count++;
    if (count == 0) fail($sformatf("%s: no beat left in core edges %0d to %0d", what, first, last));
  endtask

  quiet_outputs: assert property (@(posedge core_clk) disable iff (core_edge < 3)
                                  !out_valid |-> (out_llr == '0 && out_soft == '0))
    else fail("concurrent check: LLR or soft symbol nonzero while out_valid is low");

  // APB side records and checks
  bit record_presetn[$];
  int record_pclk_core_edge[$];
  realtime last_pclk_tick = -1.0;
  bit ready_seen = 1'b0;
  bit slverr_seen = 1'b0;
  logic [31:0] rdata_seen;
  bit sel_seen = 1'b0;
  bit enable_seen = 1'b0;
  bit loaded_expected = 1'b0;
  logic [1:0] scale_shadow = 2'd0;

  function automatic bit apb_reset_at(int edge_number);
    if (edge_number < 3) return 1'b1;
    return !record_presetn[edge_number - 3];
  endfunction

  always @(posedge pclk) begin
    pclk_edge++;
    record_presetn.push_back(presetn === 1'b1);
    record_pclk_core_edge.push_back(core_edge);
    if (apb_reset_at(pclk_edge)) begin
      loaded_expected = 1'b0;
      scale_shadow = 2'd0;
    end
    if (pclk_edge >= 4) begin
      if (ready_seen && !(sel_seen && enable_seen))
        fail("apb_ready high outside an access phase");
      if (ready_seen && apb_reset_at(pclk_edge - 1))
        fail("apb_ready high while the APB side is in reset");
    end
    last_pclk_tick = $realtime;
    -> pclk_tick;
  end

  always @(negedge pclk) begin
    ready_seen = apb_ready === 1'b1;
    slverr_seen = apb_slverr === 1'b1;
    rdata_seen = apb_rdata;
    sel_seen = apb_sel === 1'b1;
    enable_seen = apb_enable === 1'b1;
    if (pclk_edge >= 3 && (apb_ready === 1'bx || apb_slverr === 1'bx))
      fail("apb_ready or apb_slverr unknown");
  end

  ready_in_access: assert property (@(posedge pclk) disable iff (pclk_edge < 4)
                                    apb_ready |-> (apb_sel && apb_enable))
    else fail("concurrent check: apb_ready outside an access phase");

  // APB master: two-cycle transfers, started at a pclk edge
  logic [31:0] shadow[4];
  bit shadow_known[4];
  int last_decode_edge = -1;

  // The master runs as one process that takes requests, which keeps the testbench small once built
  bit request_pending = 1'b0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] result_rdata;
  bit result_slverr;
  bit result_done;

  // Pins are driven 1 ns after the pclk edge, the way a registered master with some hold delay would.
  always begin : apb_master
    int decode_edge;
    wait (request_pending);
    if ($realtime - last_pclk_tick > 1.5) @(pclk_tick);
    if ($realtime - last_pclk_tick < 1.0) #(1.0 - ($realtime - last_pclk_tick));
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = request_write;
    apb_addr = request_address;
    apb_wdata = request_write ? request_data : random.next();
    @(pclk_tick);
    decode_edge = pclk_edge;
    last_decode_edge = decode_edge;
    note_pclk_phase(decode_edge);
    #(1.0);
    apb_enable = 1'b1;
    @(pclk_tick);
    result_done = 1'b0;
    result_slverr = 1'b0;
    result_rdata = '0;
    if (apb_reset_at(decode_edge) || apb_reset_at(pclk_edge)) begin
      if (apb_reset_at(decode_edge) && ready_seen)
        fail($sformatf("transfer to 0x%03h answered although the APB side was in reset", request_address));
    end else if (!ready_seen) begin
      fail($sformatf("no apb_ready in the access phase of a %s of 0x%03h", request_write ? "write" : "read",
                     request_address));
    end else begin
      result_done = 1'b1;
      result_slverr = slverr_seen;
      result_rdata = rdata_seen;
    end
    if (result_done) check_response(request_write, request_address, request_data, result_rdata, result_slverr, decode_edge);
    else if (request_write && !apb_reset_at(decode_edge) && request_address[11:2] >= 10'd4 && request_address[11:2] <= 10'd7)
      shadow_known[request_address[3:2]] = 1'b0;
    request_pending = 1'b0;

    // Idle unless the next request came at this edge
    #(1.0);
    if (!request_pending) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = result_rdata;
    slverr = result_slverr;
    done = result_done;
  endtask

  // Outcome fixed by the address alone: 0 accepted, 1 refused, 2 depends on state
  function automatic int fixed_outcome(bit write, logic [11:0] address, logic [31:0] data);
    logic [9:0] word;
    word = address[11:2];
    if (word > 10'd8) return 1;
    if (!write) return 0;
    if (word <= 10'd3 && word != 10'd1) return 1;
    if (word == 10'd1) return data[0] ? 2 : 0;
    return 2;
  endfunction

  function automatic void check_response(bit write, logic [11:0] address, logic [31:0] data,
                                         logic [31:0] rdata, bit slverr, int decode_edge);
    int outcome;
    int word;
    realtime decoded_at;
    outcome = fixed_outcome(write, address, data);
    word = int'(address[11:2]);
    decoded_at = pclk_edge_time(decode_edge);
    if (outcome == 0 && slverr) fail($sformatf("%s of 0x%03h refused", write ? "write" : "read", address));
    if (outcome == 1 && !slverr) fail($sformatf("%s of 0x%03h not refused", write ? "write" : "read", address));
    if ((write || slverr) && rdata !== '0)
      fail($sformatf("apb_rdata %h on a %s of 0x%03h", rdata, slverr ? "refused transfer" : "write", address));
    if (write && !slverr && word >= 4 && word <= 7) begin
      shadow[word - 4] = data;
      shadow_known[word - 4] = 1'b1;
    end
    if (write && !slverr && word == 1 && data[0]) loaded_expected = 1'b1;
    if (write && !slverr && word == 8) scale_shadow = data[1:0];
    if (write || slverr) return;
    case (word)
      0: if (rdata !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", rdata, ID_VALUE));
      1: if (rdata !== '0) fail($sformatf("CONTROL reads %h", rdata));
      2: begin
        if (rdata[31:4] !== '0) fail($sformatf("STATUS reads %h: unused bits set", rdata));
        if (rdata[LOADED] !== loaded_expected && pclk_edge > 8)
          fail($sformatf("STATUS LOADED %b, expected %b", rdata[LOADED], loaded_expected));
        if (ENGINES == 4 && rdata[DROPPED] !== 1'b0) fail("STATUS DROPPED set with four engines");
        if (decoded_at - core_pin_changed > 50.0 && rdata[CORE_RESET] !== (core_rst_n !== 1'b1))
          fail($sformatf("STATUS CORE_RESET %b with core_rst_n %b for %0.1f ns", rdata[CORE_RESET], core_rst_n,
                         decoded_at - core_pin_changed));
      end
      3: if (rdata[31:16] !== '0) fail($sformatf("SWITCH reads %h: unused bits set", rdata));
      8: if (rdata !== {30'd0, scale_shadow}) fail($sformatf("SCALE reads %h, expected %0d", rdata, scale_shadow));
      default:
        if (shadow_known[word - 4] && rdata !== shadow[word - 4])
          fail($sformatf("LEVEL%0d reads %h, expected %h", word - 4, rdata, shadow[word - 4]));
    endcase
  endfunction

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit done;
    apb_access(1'b0, address, '0, data, slverr, done);
    if (!done) fail($sformatf("read of 0x%03h not answered", address));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, output bit slverr);
    logic [31:0] rdata;
    bit done;
    apb_access(1'b1, address, data, rdata, slverr, done);
    if (!done) begin
      fail($sformatf("write of 0x%03h not answered", address));
      slverr = 1'b1;
    end
  endtask

  task automatic register_write_ok(input logic [11:0] address, input logic [31:0] data);
    bit slverr;
    register_write(address, data, slverr);
    if (slverr) fail($sformatf("write of %h to 0x%03h refused", data, address));
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) @(pclk_tick);
  endtask

  // Level transfers
  function automatic logic [31:0] level_word(level_set_t levels, int m);
    return levels[4 * m +: 4];
  endfunction

  function automatic int next_scale();
    return scale_setting >= 0 ? scale_setting : scale_random.below(4);
  endfunction

  // The unused bits of SCALE are written with random values, which it must ignore
  task automatic write_scale(int scale);
    register_write_ok(SCALE, {scale_random.next()[31:2], 2'(scale)});
  endtask

  task automatic write_set(level_set_t levels, int scale);
    for (int m = 0; m < 4; m++) register_write_ok(LEVEL0 + 12'(4 * m), level_word(levels, m));
    write_scale(scale);
  endtask

  task automatic write_levels(level_set_t levels);
    write_set(levels, next_scale());
  endtask

  function automatic level_set_t shadow_levels();
    level_set_t levels;
    for (int m = 0; m < 4; m++) levels[4 * m +: 4] = shadow[m];
    return levels;
  endfunction

  // Polls STATUS until BUSY is clear; returns the decode edge of the last read that showed BUSY
  task automatic wait_not_busy(input real limit_ns, output logic [31:0] status, output int last_busy_edge);
    realtime start;
    start = $realtime;
    last_busy_edge = -1;
    forever begin
      register_read(STATUS, status);
      if (!status[BUSY]) break;
      last_busy_edge = last_decode_edge;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("BUSY still set %0.1f ns after polling started", $realtime - start));
        break;
      end
    end
  endtask

  task automatic check_switch(int window, int load_core_edge, string what);
    ldet_segment segment;
    int start;
    segment = open_segment();
    if (segment == null) begin
      fail($sformatf("%s: SWITCH read while the core is in reset", what));
      return;
    end
    start = window_start_edge(segment, window);
    if (start <= load_core_edge || start > core_edge)
      fail($sformatf("%s: SWITCH %0d starts at core edge %0d, outside edges %0d to %0d", what, window, start,
                     load_core_edge + 1, core_edge));
  endtask

  // A scale of -1 stands for SCALE as last written, which is what a LOAD or a reload copies
  task automatic add_switch(int window, level_set_t levels, int scale = -1);
    ldet_segment segment;
    segment = open_segment();
    if (scale < 0) scale = scale_shadow;
    if (segment == null) fail("level switch with no running core");
    else segment.model.add_switch(window, levels, scale);
  endtask

  // LOAD, wait for BUSY to fall, read SWITCH and enter it in the schedule
  task automatic load_and_switch(input level_set_t levels, output int window);
    bit slverr;
    logic [31:0] status;
    logic [31:0] value;
    int load_edge;
    int last_busy;
    register_write(CONTROL, 32'h1, slverr);
    if (slverr) begin
      fail("LOAD refused");
      window = -1;
      return;
    end
    load_edge = last_decode_edge;
    register_read(STATUS, status);
    if (!status[BUSY]) fail("BUSY not set in the read after an accepted LOAD");
    wait_not_busy(1000.0, status, last_busy);
    if (last_busy >= 0 && pclk_edge_time(last_busy) - pclk_edge_time(load_edge) > 250.0)
      fail($sformatf("BUSY read high %0.1f ns after the LOAD", pclk_edge_time(last_busy) - pclk_edge_time(load_edge)));
    register_read(SWITCH, value);
    window = int'(value[15:0]);
    check_switch(window, record_pclk_core_edge[load_edge], "LOAD");
    add_switch(window, levels);
  endtask

  task automatic transfer_levels(input level_set_t levels, output int window);
    write_levels(levels);
    load_and_switch(levels, window);
  endtask

  // Resets, driven clear of every rising clock edge
  task automatic set_core_reset(bit value);
    if (on_clock_edge()) #0.003;
    core_rst_n = value;
    core_pin_changed = $realtime;
  endtask

  task automatic set_apb_reset(bit value);
    if (on_clock_edge()) #0.003;
    presetn = value;
  endtask

  task automatic core_reset_pulse(real length_ns);
    realtime fall;
    set_core_reset(1'b0);
    fall = $realtime;
    #(length_ns);
    set_core_reset(1'b1);
    if ($realtime - fall < length_ns - 0.0005) fail("core reset pulse shorter than asked");
  endtask

  task automatic apb_reset_pulse(real length_ns);
    set_apb_reset(1'b0);
    #(length_ns);
    set_apb_reset(1'b1);
  endtask

  // Waits until the setup phase of the next transfer can end at edge 3 after presetn rose
  task automatic wait_apb_release();
    int high;
    high = 0;
    forever begin
      @(pclk_tick);
      high = record_presetn[pclk_edge] ? high + 1 : 0;
      if (high == 3) break;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  // Polls STATUS until CORE_RESET has fallen and any reload has finished. With must_see_reset the
  // polling starts during the reset, and the read that first shows CORE_RESET low must show the reload.
  task automatic wait_core_reset_over(input bit must_see_reset, output logic [31:0] status);
    realtime start;
    bit seen_reset;
    int last_busy;
    start = $realtime;
    seen_reset = !must_see_reset;
    forever begin
      register_read(STATUS, status);
      if (status[CORE_RESET]) seen_reset = 1'b1;
      else if (seen_reset) break;
      if ($realtime - start > 500.0) begin
        fail("CORE_RESET did not rise and fall within 500 ns");
        return;
      end
    end
    if (must_see_reset && status[LOADED] && !status[BUSY])
      fail("no reload: BUSY clear in the first read after CORE_RESET fell, with LOADED set");
    if (status[BUSY]) wait_not_busy(1000.0, status, last_busy);
  endtask

  // Core reset at its minimum length, with STATUS polled from its start
  task automatic core_reset_and_wait(output logic [31:0] status);
    fork
      core_reset_pulse(RESET_NS);
      begin
        #(1.0);
        wait_core_reset_over(1'b1, status);
      end
    join
  endtask

  // Schedule of a segment after a reload: the shadow set from SWITCH on
  task automatic record_reload(input level_set_t levels, input logic [31:0] status);
    logic [31:0] value;
    int window;
    if (!status[LOADED]) return;
    register_read(SWITCH, value);
    window = int'(value[15:0]);
    check_switch(window, open_segment().start_edge - 1, "reload");
    add_switch(window, levels);
  endtask

  // Level sets
  function automatic level_set_t target_set(int h0, int h1, int h2, int h3);
    return target_levels(h0, h1, h2, h3);
  endfunction

  function automatic level_set_t random_target_set();
    return target_levels(8 + random.below(5), 13 + random.below(5), 4 + random.below(5), -2 - random.below(5));
  endfunction

  function automatic level_set_t random_full_set();
    level_set_t levels;
    for (int p = 0; p < 16; p++) levels[p] = 8'(random.next());
    return levels;
  endfunction

  // Comparison with the model
  int compared_cycles;

  function automatic string describe(beat_result_t value, bit accept);
    return $sformatf("accept %b valid %b llr %h soft %h", accept, value.valid, value.llr, value.symbol);
  endfunction

  function automatic int compare_range(int first, int last, bit report);
    bit accept;
    beat_result_t expected;
    int segment_index;
    int beat;
    int mismatches;
    mismatches = 0;
    if (first < 3) first = 3;
    if (last > record_out.size() - 1) last = record_out.size() - 1;
    for (int e = first; e <= last; e++) begin
      expected_at(e, accept, expected, segment_index, beat);
      if (record_out[e] !== expected || record_accept[e] !== accept) begin
        mismatches++;
        if (report && mismatches <= REPORT_LIMIT)
          $display("MISMATCH core edge %0d (segment %0d, beat %0d, window %0d, beat %0d of it): expected %s, seen %s",
                   e, segment_index, beat, beat / 8, beat % 8, describe(expected, accept),
                   describe(record_out[e], record_accept[e]));
      end
    end
    return mismatches;
  endfunction

  // Tries the candidate windows of one schedule entry against the outputs of [first, last]
  task automatic resolve_window(ldet_segment segment, int entry, int candidates[$], int first, int last, string what);
    int best;
    int best_count;
    int count;
    best = candidates.size() > 0 ? candidates[0] : 0;
    best_count = 32'h7fff_ffff;
    foreach (candidates[i]) begin
      segment.model.switch_window[entry] = candidates[i];
      segment.model.forget();
      count = compare_range(first, last, 1'b0);
      if (count < best_count) begin
        best_count = count;
        best = candidates[i];
      end
      if (count == 0) break;
    end
    segment.model.switch_window[entry] = best;
    segment.model.forget();
    if (best_count != 0)
      fail($sformatf("%s: no switch window from %0d to %0d matches the outputs (best %0d with %0d mismatches)", what,
                     candidates[0], candidates[$], best, best_count));
  endtask

  task automatic resolve_levels(ldet_segment segment, int entry, level_set_t sets[$], int scales[$], string names[$],
                                int first, int last, string what, output int chosen);
    int count;
    int best_count;
    chosen = 0;
    best_count = 32'h7fff_ffff;
    foreach (sets[i]) begin
      segment.model.switch_levels[entry] = sets[i];
      segment.model.switch_scale[entry] = scales[i];
      segment.model.forget();
      count = compare_range(first, last, 1'b0);
      if (count < best_count) begin
        best_count = count;
        chosen = i;
      end
      if (count == 0) break;
    end
    segment.model.switch_levels[entry] = sets[chosen];
    segment.model.switch_scale[entry] = scales[chosen];
    segment.model.forget();
    if (best_count != 0) fail($sformatf("%s: the outputs match no allowed level set (best %s with %0d mismatches)", what,
                                        names[chosen], best_count));
    else $display("%s: outputs match %s", what, names[chosen]);
  endtask

  // Every valid LLR of a noiseless window has the sign of its written bit
  function automatic int check_signs(int first, int last);
    bit accept;
    beat_result_t expected;
    int segment_index;
    int beat;
    int errors;
    int checked;
    int capture;
    logic signed [7:0] llr;
    errors = 0;
    checked = 0;
    for (int e = first; e <= last && e < record_out.size(); e++) begin
      expected_at(e, accept, expected, segment_index, beat);
      if (!expected.valid) continue;
      if (segments[segment_index].model.levels_of(beat / 8) == '0) continue;
      capture = e - LATENCY;
      for (int l = 0; l < 4; l++) begin
        llr = record_out[e].llr[8 * l +: 8];
        checked++;
        if (llr == 0 || (llr > 0) != record_bits[capture][l]) begin
          errors++;
          if (errors <= 10) fail($sformatf("noiseless: core edge %0d lane %0d written %b, LLR %0d", e, l,
                                           record_bits[capture][l], llr));
        end
      end
    end
    $display("noiseless: %0d LLR signs checked, %0d wrong", checked, errors);
    if (checked == 0) fail("noiseless: no LLR checked");
    return errors;
  endfunction

  // Scale in force for the output of a core edge, -1 where no beat leaves
  function automatic int scale_at(int edge_number);
    int segment_index;
    int capture;
    ldet_segment segment;
    segment_index = segment_at(edge_number);
    if (segment_index < 0) return -1;
    segment = segments[segment_index];
    capture = edge_number - LATENCY;
    if (capture < segment.slot0_edge || !slot_accepted(capture - segment.slot0_edge, ENGINES)) return -1;
    return segment.model.scale_of(accepted_before(capture - segment.slot0_edge, ENGINES) / 8);
  endfunction

  // Soft-symbol table entries that valid outputs reached, and lanes per scale, for coverage.
  // A lane saturates when scale 1 or 2 takes its index past entry 63.
  int scale_lanes[4];
  int scale_saturated[4];

  function automatic void report_table_reach();
    bit reached[64];
    int count;
    int magnitude;
    int scale;
    int index;
    logic signed [7:0] llr;
    count = 0;
    foreach (reached[i]) reached[i] = 1'b0;
    foreach (scale_lanes[s]) begin
      scale_lanes[s] = 0;
      scale_saturated[s] = 0;
    end
    foreach (record_out[e])
      if (record_out[e].valid === 1'b1) begin
        scale = scale_at(e);
        if (scale < 0) continue;
        for (int l = 0; l < 4; l++) begin
          llr = record_out[e].llr[8 * l +: 8];
          magnitude = llr < 0 ? -int'(llr) : int'(llr);
          index = table_index(magnitude, scale);
          if (!reached[index]) count++;
          reached[index] = 1'b1;
          scale_lanes[scale]++;
          if ((scale == 1 && magnitude > 63) || (scale == 2 && 2 * magnitude > 63)) scale_saturated[scale]++;
        end
      end
    $write("soft-symbol table: %0d of 64 entries reached, missed", count);
    foreach (reached[i]) if (!reached[i]) $write(" %0d", i);
    $write("\n");
    $display("soft-symbol scale: lanes at scale 0 to 3: %0d %0d %0d %0d; saturated at entry 63: %0d at scale 1, %0d at scale 2",
             scale_lanes[0], scale_lanes[1], scale_lanes[2], scale_lanes[3], scale_saturated[1], scale_saturated[2]);
  endfunction

  // Start-up: both resets, then the ID register
  task automatic start_up();
    logic [31:0] value;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(60.0);
    set_core_reset(1'b1);
    #(7.0);
    set_apb_reset(1'b1);
    wait_apb_release();
    register_read(ID, value);
    if (value[7:0] != 8'(ENGINES)) fail($sformatf("ID gives %0d engines, the bench was built for %0d", value[7:0], ENGINES));
    wait_core(10);
  endtask

  task automatic stop_traffic();
    traffic = TRAFFIC_IDLE;
  endtask

  // Test: sustained workload, throughput and latency
  task automatic test_workload();
    int window;
    int first_in;
    int first_out;
    int last_out;
    int valid_cycles;
    int start;
    real rate;
    int beats;
    start_up();
    channel = new(random, 10, 16, 6, -4, 9);
    transfer_levels(channel.levels(), window);
    wait_core(20);
    start = core_edge;
    traffic = TRAFFIC_CONTINUOUS;
    beats = 3000;
    wait_core(ENGINES == 4 ? beats : beats * 32 / 24);
    stop_traffic();
    wait_core(LATENCY + 40);

    first_in = -1;
    for (int e = start; e < record_valid.size(); e++)
      if (record_valid[e]) begin
        first_in = e;
        break;
      end
    first_out = -1;
    last_out = -1;
    valid_cycles = 0;
    for (int e = start; e < record_out.size(); e++)
      if (record_out[e].valid === 1'b1) begin
        if (first_out < 0) first_out = e;
        last_out = e;
        valid_cycles++;
      end
    if (first_in < 0 || first_out < 0) begin
      fail("workload: no beat went in or came out");
      return;
    end
    if (first_out - first_in != LATENCY)
      fail($sformatf("workload: latency %0d cycles, specified %0d", first_out - first_in, LATENCY));
    rate = 4.0 * valid_cycles / (ENGINES * (last_out - first_out + 1.0));
    $display("workload: %0d output beats from core edge %0d to %0d", valid_cycles, first_out, last_out);
    $display("FIGURE samples_per_engine_cycle %0.4f", rate);
    $display("FIGURE latency_cycles %0d", first_out - first_in);
  endtask

  // Test: noiseless stream, every LLR sign follows its bit
  task automatic test_noiseless();
    int window;
    int first;
    start_up();
    first = core_edge;
    channel = new(random, 10, 16, 6, -4, 0);
    transfer_levels(channel.levels(), window);
    traffic = TRAFFIC_CONTINUOUS;
    wait_core(400);
    stop_traffic();
    wait_core(60);
    traffic = TRAFFIC_BURSTS;
    burst_min = 16;
    burst_max = 64;
    gap_min = 8;
    gap_max = 40;
    wait_core(600);
    stop_traffic();
    wait_core(LATENCY + 40);

    channel = new(random, 8, 14, 8, -3, 0);
    transfer_levels(channel.levels(), window);
    traffic = TRAFFIC_CONTINUOUS;
    wait_core(400);
    stop_traffic();
    wait_core(LATENCY + 40);
    void'(check_signs(first, core_edge));
  endtask

  // Test: erased beats, gaps, and streams that start after idle and after reset
  task automatic test_erasures();
    int window;
    logic [31:0] status;
    start_up();
    channel = new(random, 10, 16, 6, -4, 9);
    transfer_levels(channel.levels(), window);

    traffic = TRAFFIC_ERASED;
    erase_percent = 10;
    wait_core(300);
    erase_percent = 50;
    wait_core(300);
    erase_percent = 95;
    wait_core(300);
    traffic = TRAFFIC_BURSTS;
    burst_min = 1;
    burst_max = 12;
    gap_min = 1;
    gap_max = 12;
    wait_core(400);
    burst_min = 8;
    burst_max = 40;
    gap_min = 8;
    gap_max = 40;
    wait_core(400);
    traffic = TRAFFIC_WINDOWS;
    wait_core(1200);
    stop_traffic();
    wait_core(300);
    traffic = TRAFFIC_CONTINUOUS;
    wait_core(200);

    // Stream from slot 0 after a core reset, held back by the level gate until the reload's
    // switch window
    gate_masked_required = 1'b1;
    core_reset_and_wait(status);
    record_reload(shadow_levels(), status);
    traffic = TRAFFIC_ERASED;
    erase_percent = 30;
    wait_core(300);
    stop_traffic();
    wait_core(LATENCY + 40);
  endtask

  // Test: saturated branch metrics, wrapping and widely spread state metrics, ties
  task automatic test_extremes();
    int window;
    level_set_t sets[$];
    level_set_t by_bit;
    level_set_t tied;
    start_up();
    gate_masked_required = 1'b1;
    channel = new(random, 10, 16, 6, -4, 60);

    for (int p = 0; p < 16; p++) by_bit[p] = p >= 8 ? 8'h7F : 8'h80;
    sets.push_back(by_bit);
    sets.push_back('0);
    sets.push_back(random_full_set());
    for (int p = 0; p < 16; p++) by_bit[p] = random.chance(50) ? 8'h7F : 8'h80;
    sets.push_back(by_bit);
    sets.push_back({16{8'h80}});
    sets.push_back(target_set(40, 40, 40, 7));

    traffic = TRAFFIC_EXTREME;
    foreach (sets[i]) begin
      transfer_levels(sets[i], window);
      for (int kind = -1; kind <= 4; kind++) begin
        extreme_kind = kind;
        wait_core(64);
      end
    end

    // Ties that never resolve. Labels whose newest and oldest bits agree sit near zero and the
    // others far away, so every state has one cheap branch and zero samples only rotate the
    // states. What the last two beats of a window set up then reaches the window boundary, and
    // the soft decisions of the previous window depend on those eight samples.
    for (int p = 0; p < 16; p++) tied[p] = p[3] == p[0] ? 8'(p % 8 - 3) : 8'd100;
    transfer_levels(tied, window);
    extreme_kind = 5;
    wait_core(512);
    erase_transported_beats();

    // A strong target under rising noise spreads the LLRs over their whole range
    channel = new(random, 24, 36, 20, -14, 2);
    transfer_levels(channel.levels(), window);
    traffic = TRAFFIC_CONTINUOUS;
    for (int amplitude = 2; amplitude <= 40; amplitude += 6) begin
      channel.amplitude = amplitude;
      wait_core(96);
    end
    stop_traffic();
    wait_core(LATENCY + 40);
  endtask

  // Waits for the first pclk edge that finds the core at edge position, or the one after it, of
  // a 32-edge round of the slot schedule, and fails if no pclk edge within 40 cycles does
  task automatic wait_round_position(int position, string what);
    bit placed;
    placed = 1'b0;
    for (int tick = 0; tick < 40 && !placed; tick++) begin
      @(pclk_tick);
      placed = ((core_edge - open_segment().slot0_edge - position) % 32 + 32) % 32 < 2;
    end
    if (!placed) fail($sformatf("%s: no pclk edge in 40 cycles found the core at edge %0d or %0d of the slot round",
                                what, position, (position + 1) % 32));
  endtask

  // A LOAD of a new set, then a second LOAD retried until APB takes it, with one shadow write
  // retried in between unless shadow_word is negative (0 to 3 a LEVEL register, 4 SCALE with
  // another value). SWITCH gives the second switch, and the first is found from the outputs.
  // With a position of 0 or more, the first LOAD's transfer starts at that position of the slot
  // round (wait_round_position).
  task automatic load_pair(input level_set_t levels, input int scale, input int shadow_word, input int pause,
                           input string what, output int first_window, output int second_edge,
                           input int position = -1);
    int second;
    bit slverr;
    int load_edge;
    int first_core_edge;
    int candidates[$];
    int entry;
    int refused;
    logic [31:0] status;
    int last_busy;
    ldet_segment segment;
    logic [31:0] value;

    write_set(levels, scale < 0 ? next_scale() : scale);
    if (position >= 0) wait_round_position(position, what);
    register_write(CONTROL, 32'h1, slverr);
    if (slverr) fail("first LOAD of a back-to-back pair refused");
    load_edge = last_decode_edge;
    first_core_edge = record_pclk_core_edge[load_edge];
    segment = open_segment();
    add_switch(-1, levels);
    entry = segment.model.switch_window.size() - 1;

    refused = 0;
    apb_idle(pause);
    if (shadow_word >= 0) begin
      forever begin
        if (shadow_word == 4) register_write(SCALE, 32'(scale_shadow + 2'(1 + scale_random.below(3))), slverr);
        else register_write(LEVEL0 + 12'(4 * shadow_word), 32'(random.next()), slverr);
        if (!slverr) break;
        refused++;
      end
      levels = shadow_levels();
    end
    forever begin
      register_write(CONTROL, 32'h1, slverr);
      if (!slverr) break;
      refused++;
    end
    if (refused == 0) fail("second LOAD accepted without waiting for BUSY");
    second = last_decode_edge;
    candidates.delete();
    for (int w = 0; w <= current_window() + 1; w++) begin
      int start;
      start = window_start_edge(segment, w);
      if (start > first_core_edge && start <= record_pclk_core_edge[second]) candidates.push_back(w);
    end
    if (candidates.size() == 0) fail("no window between the first and second LOAD");

    wait_not_busy(1000.0, status, last_busy);
    if (last_busy >= 0 && pclk_edge_time(last_busy) - pclk_edge_time(second) > 250.0)
      fail($sformatf("BUSY read high %0.1f ns after the second LOAD", pclk_edge_time(last_busy) - pclk_edge_time(second)));
    $display("%s: second LOAD %0.1f ns after the first, %0d refusals, BUSY read high until %0.1f ns after it", what,
             pclk_edge_time(second) - pclk_edge_time(load_edge), refused,
             last_busy < 0 ? 0.0 : pclk_edge_time(last_busy) - pclk_edge_time(second));
    register_read(SWITCH, value);
    check_switch(int'(value[15:0]), record_pclk_core_edge[second], "second LOAD");
    add_switch(int'(value[15:0]), levels);

    wait_core(LATENCY + 24);
    if (candidates.size() > 0)
      resolve_window(segment, entry, candidates, first_core_edge, core_edge, $sformatf("back-to-back LOAD at %s", what));
    first_window = segment.model.switch_window[entry];
    second_edge = record_pclk_core_edge[second];
  endtask

  // Test: LOAD in mid-traffic, and a second LOAD at the first cycle APB accepts it (R1)
  task automatic test_load();
    int window;
    int first_window;
    int second_edge;
    int lead;
    int switches;
    int missing;
    bit reached[4][2];
    int pause;
    level_set_t far;

    start_up();
    channel = new(random, 10, 16, 6, -4, 9);

    // Two transfers before the first beat: only slot boundaries can switch the banks, and the
    // second must still finish within 250 ns
    transfer_levels(random_target_set(), window);
    transfer_levels(channel.levels(), window);
    traffic = TRAFFIC_CONTINUOUS;
    wait_core(40);

    // A plain transfer, then a pair back to back: bare, or after one shadow write
    begin_phase_sweep("load pairs");
    for (int phase = 0; phase < 16; phase++) begin
      wait_core(phase * 3 % 17);
      transfer_levels(random_target_set(), window);
      wait_core(phase);
      load_pair(random_target_set(), -1, phase % 4 == 2 ? 4 : phase % 2 == 1 ? phase / 2 % 4 : -1, 0, $sformatf("phase %0d", phase),
                first_window, second_edge);
    end
    end_phase_sweep(1'b1);

    // Bare pairs between two sets far apart. The second LOAD reaches the core well before the
    // old set's last window has taken its last branch metrics (edge 81, 84 with three engines),
    // and its copy must wait for that. A bank freed early changes the last soft decisions of
    // that window. The traffic writes zeros, so those decisions depend on levels 0 to 3, the
    // first word of the broadcast. The delays are swept until that window has fallen on every
    // engine with both parities of the switch count. The parity alternates from pair to pair.
    // The second LOAD is retried every two pclk cycles, and pairs 2 and 3 of every four wait one
    // pclk cycle before the retries, which moves them by half their spacing. Every four pairs the
    // first LOAD starts ten edges later in the 32-edge round of the slot schedule, so that in 16
    // steps it starts at every second edge of the round. That moves its switch through the
    // windows of every engine, and the BUSY handshake after it through the pclk cycle. Parity,
    // pause and position are independent of one another.
    far = target_set(-10, 16, 6, -4);
    written_zero = 1'b1;
    switches = open_segment().model.switch_window.size();
    foreach (reached[e, b]) reached[e][b] = 1'b0;
    missing = 2 * ENGINES;
    begin_phase_sweep("drain sweep");
    for (int phase = 0; phase < 64 && missing > 0; phase++) begin
      wait_core(phase);
      transfer_levels(channel.levels(), window);
      pause = phase / 2 % 2;
      load_pair(far, -1, -1, pause, $sformatf("drain phase %0d", phase), first_window, second_edge,
                10 * (phase / 4) % 32);
      switches += 3;
      lead = second_edge - window_start_edge(open_segment(), first_window - 1);
      $display("drain phase %0d: pause %0d, old set's last window %0d (engine %0d, switch parity %0d), second LOAD at its edge %0d%0s",
               phase, pause, first_window - 1, (first_window - 1) % ENGINES, switches % 2, lead,
               lead <= (ENGINES == 3 ? 84 : 81) - 8 ? string'(", early") : string'(""));
      if (lead <= (ENGINES == 3 ? 84 : 81) - 8) reached[(first_window - 1) % ENGINES][switches % 2] = 1'b1;
      missing = 0;
      for (int e = 0; e < ENGINES; e++) missing += 2 - reached[e][0] - reached[e][1];
    end
    end_phase_sweep(1'b1);
    for (int e = 0; e < ENGINES; e++)
      $display("drain sweep: engine %0d, early second LOAD with switch parity 0 %s, parity 1 %s", e,
               reached[e][0] ? "reached" : "MISSING", reached[e][1] ? "reached" : "MISSING");
    if (missing != 0) fail($sformatf("drain sweep: %0d of %0d engine and switch parity cases never had an early second LOAD",
                                     missing, 2 * ENGINES));
    written_zero = 1'b0;
    stop_traffic();
    wait_core(LATENCY + 40);
  endtask

  // Test: each reset alone and both together in mid-traffic, at the minimum length
  task automatic test_resets();
    int window;
    logic [31:0] status;
    logic [31:0] value;
    bit slverr;
    bit done;
    level_set_t levels;
    logic [31:0] rdata;
    int from;

    start_up();
    gate_masked_required = 1'b1;
    channel = new(random, 10, 16, 6, -4, 9);
    transfer_levels(channel.levels(), window);
    traffic = TRAFFIC_CONTINUOUS;
    wait_core(200);

    // Core reset alone: in_valid is ignored during it, slot 0 carries a beat, the set is reloaded
    core_reset_and_wait(status);
    record_reload(shadow_levels(), status);
    wait_core(200);

    // APB reset alone: the core keeps its levels and the level gate stays open; a transfer
    // during it goes unanswered
    from = core_edge;
    fork
      apb_reset_pulse(RESET_NS);
      begin
        #(25.0);
        apb_access(1'b1, LEVEL0, 32'h1234_5678, rdata, slverr, done);
        if (done) fail("transfer answered during the APB reset");
      end
    join
    wait_apb_release();
    register_read(SCALE, value);
    if (value !== '0) fail($sformatf("SCALE %h in the first transfer after an APB reset", value));
    register_read(STATUS, status);
    if (status[BUSY] || status[LOADED]) fail($sformatf("STATUS %h after an APB reset", status));
    register_read(SWITCH, value);
    if (value !== '0) fail($sformatf("SWITCH %h after an APB reset", value));
    register_read(LEVEL0, value);
    wait_core(200);
    expect_beats(from + LATENCY, core_edge, "APB reset alone");

    // Both resets together: zero levels and no reload, so every beat leaves as zero until the
    // first LOAD
    fork
      core_reset_pulse(RESET_NS);
      apb_reset_pulse(RESET_NS);
    join
    wait_apb_release();
    register_read(SCALE, value);
    if (value !== '0) fail($sformatf("SCALE %h in the first transfer after both resets", value));
    register_read(ID, value);
    wait_core_reset_over(1'b0, status);
    if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after both resets", status));
    wait_core(150);
    levels = random_target_set();
    transfer_levels(levels, window);
    wait_core(150);

    // Both resets, APB released first, then core first
    for (int order = 0; order < 2; order++) begin
      fork
        begin
          set_core_reset(1'b0);
          #(RESET_NS + (order == 0 ? 17.0 : 0.0));
          set_core_reset(1'b1);
        end
        begin
          set_apb_reset(1'b0);
          #(RESET_NS + (order == 1 ? 23.0 : 0.0));
          set_apb_reset(1'b1);
        end
      join
      wait_apb_release();
      register_read(STATUS, status);
      wait_core_reset_over(1'b0, status);
      if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after both resets", status));
      wait_core(150);
      transfer_levels(random_target_set(), window);
      wait_core(100);
    end

    // One LOAD at each pclk edge after the core reset ends: one request reaches the core
    begin_phase_sweep("LOADs after a core reset");
    for (int delay = 0; delay < 8; delay++) begin
      core_reset_pulse(RESET_NS);
      apb_idle(delay);
      register_write(CONTROL, 32'h1, slverr);
      wait_core_reset_over(1'b0, status);
      if (!status[LOADED]) fail("LOADED clear after a core reset");
      register_read(SWITCH, value);
      check_switch(int'(value[15:0]), open_segment().start_edge - 1, "LOAD at the end of a core reset");
      add_switch(int'(value[15:0]), shadow_levels());
      wait_core(100);
    end
    end_phase_sweep(1'b0);
    stop_traffic();
    wait_core(LATENCY + 40);
  endtask

  // Test: an APB reset starting at each pclk edge of a LOAD and of a second LOAD behind it (R6)
  localparam int RESET_SWEEP_ROUNDS = 12;

  task automatic test_apb_reset_sweep();
    int window;
    level_set_t previous;
    level_set_t first_set;
    level_set_t second_set;
    level_set_t sets[$];
    int scales[$];
    string names[$];
    int previous_scale;
    int first_scale;
    int second_scale;
    bit slverr;
    bit done;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] value;
    int first_decode;
    int second_decode;
    int entry;
    int chosen;
    int first;
    ldet_segment segment;

    start_up();
    channel = new(random, 10, 16, 6, -4, 9);
    previous = random_target_set();
    previous_scale = 1 + scale_random.below(3);
    write_set(previous, previous_scale);
    load_and_switch(previous, window);

    begin_phase_sweep("APB reset sweep");
    for (int step = 0; step < 16 + 16 * RESET_SWEEP_ROUNDS; step++) begin
      // Every set carries a scale other than 0, which the reset must not clear under a copy
      first_set = random_target_set();
      first_scale = 1 + scale_random.below(3);
      write_set(first_set, first_scale);

      // The first LOAD is decoded at edge X + 4 and the reset acts at edge X + 4 + step % 16.
      // Behind the first LOAD the master retries a LEVEL0 write (SCALE in odd steps) until BUSY
      // lets it through, then LOADs again; from step 16 on it retries the LOAD itself, which then
      // waits longest for a bank.
      first_decode = -1;
      second_decode = -1;

      // Each round of back-to-back steps starts one pclk cycle later after an epoch start, so
      // that over the rounds the reset meets the edge at which a bank comes free in every core
      // cycle. A reset that clears SCALE too early shows only when the copy falls in the two
      // core cycles after the request drops.
      if (step >= 16) begin
        while ((core_edge + 1 - open_segment().slot0_edge) % 32 != 0) wait_core(1);
        apb_idle((step - 16) / 16);
      end
      @(pclk_tick);
      fork
        begin
          apb_idle(step % 16);
          #(3.0);
          apb_reset_pulse(RESET_NS);
        end
        begin
          apb_idle(3);
          apb_access(1'b1, CONTROL, 32'h1, rdata, slverr, done);
          first_decode = last_decode_edge;
          if (done && slverr) fail("first LOAD refused");
          second_set = first_set;
          second_scale = first_scale;
          if (step < 16) begin
            while (done) begin
              if (step % 2 == 1)
                apb_access(1'b1, SCALE, 32'(1 + (first_scale + scale_random.below(2)) % 3), rdata, slverr, done);
              else
                apb_access(1'b1, LEVEL0, 32'(random.next()), rdata, slverr, done);
              if (!slverr) break;
            end
            second_set = shadow_levels();
            second_scale = scale_shadow;
            if (done) begin
              apb_access(1'b1, CONTROL, 32'h1, rdata, slverr, done);
              second_decode = last_decode_edge;
              if (done && slverr) fail("second LOAD refused");
            end
          end else begin
            while (done) begin
              apb_access(1'b1, CONTROL, 32'h1, rdata, slverr, done);
              if (!done || !slverr) second_decode = last_decode_edge;
              if (!slverr) break;
            end
          end
        end
      join
      wait_apb_release();
      register_read(SCALE, value);
      if (value !== '0) fail($sformatf("SCALE %h in the first transfer after an APB reset", value));
      register_read(STATUS, status);
      if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after an APB reset", status));
      register_read(SWITCH, value);
      if (value !== '0) fail($sformatf("SWITCH %h after an APB reset", value));

      // Traffic once every switch is over; the banks must hold one whole set
      apb_idle(40);
      register_read(STATUS, status);
      if (status[BUSY]) fail("BUSY set after an APB reset with no LOAD");
      register_read(SWITCH, value);
      if (value !== '0) fail($sformatf("SWITCH %h after the APB reset settled", value));
      segment = open_segment();
      window = current_window() + 1;
      add_switch(window, previous, previous_scale);
      entry = segment.model.switch_window.size() - 1;
      while (current_window() < window) wait_core(1);
      first = core_edge;
      traffic = TRAFFIC_CONTINUOUS;
      wait_core(48);
      stop_traffic();
      wait_core(LATENCY + 40);

      sets.delete();
      scales.delete();
      names.delete();
      sets.push_back(previous);
      scales.push_back(previous_scale);
      names.push_back("the set before the LOADs");
      if (first_decode >= 0 && !apb_reset_at(first_decode)) begin
        sets.push_back(first_set);
        scales.push_back(first_scale);
        names.push_back("the first LOAD's set");
      end
      if (second_decode >= 0 && !apb_reset_at(second_decode)) begin
        sets.push_back(second_set);
        scales.push_back(second_scale);
        names.push_back("the second LOAD's set");
      end
      resolve_levels(segment, entry, sets, scales, names, first, core_edge,
                     $sformatf("APB reset %0d edges after the first LOAD (%0d LOADs decoded, %0s)", step % 16,
                               sets.size() - 1, step >= 16 ? "back to back" : step % 2 == 1 ? "SCALE write between" :
                               "level write between"), chosen);
      previous = sets[chosen];
      previous_scale = scales[chosen];
    end
    end_phase_sweep(1'b1);
  endtask

  // A request held across a core reset is copied right after it, and its switch is the earliest
  // that a core reset allows: window 2 with four engines, and window 1 with three, whose second
  // window starts at slot 11
  localparam int EARLIEST_SWITCH = ENGINES == 3 ? 1 : 2;

  // Test: a LOAD moved across the core reset assertion in 1 ns steps (R7)
  task automatic test_core_reset_sweep();
    int window;
    level_set_t levels;
    bit slverr;
    bit done;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] value;
    int accepted;
    int refused;
    int earliest;

    start_up();
    channel = new(random, 10, 16, 6, -4, 9);
    accepted = 0;
    refused = 0;
    earliest = 0;
    gate_masked_required = 1'b1;

    begin_phase_sweep("core reset sweep");
    for (int offset = -36; offset <= 12; offset++) begin
      // LOADED cleared, so only this LOAD can bring a set after the core reset
      apb_reset_pulse(RESET_NS);
      wait_apb_release();
      levels = random_target_set();
      write_levels(levels);

      // LOAD decoded at the fifth edge from here; the core reset falls offset ns from that edge
      @(pclk_tick);
      fork
        begin
          #(50.0 + offset);
          core_reset_pulse(RESET_NS);
        end
        begin
          apb_idle(4);
          apb_access(1'b1, CONTROL, 32'h1, rdata, slverr, done);
          if (!done) fail("LOAD not answered");
        end
      join
      if (slverr) refused++;
      else accepted++;

      traffic = TRAFFIC_CONTINUOUS;
      wait_core_reset_over(1'b0, status);
      if (status[LOADED] !== !slverr)
        fail($sformatf("offset %0d ns: LOAD %s but LOADED reads %b", offset, slverr ? "refused" : "accepted",
                       status[LOADED]));
      record_reload(levels, status);
      if (open_segment().model.gate_window == EARLIEST_SWITCH) earliest++;
      if (slverr) begin
        register_read(SWITCH, value);
        if (value !== '0) fail($sformatf("offset %0d ns: SWITCH %h after a refused LOAD", offset, value));
      end
      wait_core(40);
      stop_traffic();
      wait_core(LATENCY + 20);
    end
    end_phase_sweep(1'b1);
    $display("core reset sweep: %0d LOADs accepted, %0d refused, %0d switched at window %0d", accepted, refused, earliest,
             EARLIEST_SWITCH);
    if (accepted == 0 || refused == 0) fail("the sweep did not cross the point where LOAD becomes refused");
    if (earliest == 0) fail($sformatf("core reset sweep: no LOAD held across the reset switched at window %0d", EARLIEST_SWITCH));
    scan_mode_core_reset();
  endtask

  // Test: register access, refused transfers, ID
  task automatic test_apb();
    int window;
    logic [31:0] value;
    logic [31:0] status;
    bit slverr;
    logic [11:0] unmapped[$];
    level_set_t levels;
    logic [31:0] saved;
    int last_busy;
    int checked;

    start_up();
    channel = new(random, 10, 16, 6, -4, 9);

    // Reads of every register, with bits 1:0 of the address ignored
    for (int a = 0; a < 4; a++) register_read(ID + 12'(a), value);
    register_read(CONTROL, value);
    register_read(STATUS, status);
    if (status[BUSY] || status[LOADED] || status[CORE_RESET]) fail($sformatf("STATUS %h after start-up", status));
    register_read(SWITCH, value);
    if (value !== '0) fail($sformatf("SWITCH %h after start-up", value));

    // LEVEL registers read back, through aliased byte addresses too
    for (int m = 0; m < 4; m++) register_write_ok(LEVEL0 + 12'(4 * m) + 12'(m), 32'(random.next()));
    for (int m = 0; m < 4; m++) register_read(LEVEL0 + 12'(4 * m), value);

    // SCALE through aliased byte addresses, with bits 31:2 ignored. All ones leave scale 3.
    register_read(SCALE, value);
    register_write_ok(SCALE + 12'd2, 32'hFFFF_FFFD);
    register_read(SCALE + 12'd1, value);
    register_write_ok(SCALE, 32'hFFFF_FFFF);
    register_read(SCALE + 12'd3, value);

    // Unmapped addresses and read-only registers
    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      register_read(unmapped[i], value);
      register_write(unmapped[i], 32'hFFFF_FFFF, slverr);
    end
    register_write(ID, 32'h0, slverr);
    register_write(STATUS, 32'hF, slverr);
    register_write(SWITCH, 32'h1234, slverr);
    register_read(ID, value);
    register_read(SWITCH, value);
    if (value !== '0) fail("SWITCH changed by a refused write");

    // CONTROL without LOAD does nothing
    register_write_ok(CONTROL, 32'hFFFF_FFFE);
    register_write_ok(CONTROL, 32'h0);
    register_read(STATUS, status);
    if (status[BUSY] || status[LOADED]) fail("CONTROL write without LOAD started a transfer");

    // While BUSY: LOAD and level writes refused, CONTROL without LOAD and reads accepted. BUSY only
    // falls here, so a STATUS read that still shows it means the write before met BUSY too.
    levels = random_target_set();
    write_levels(levels);
    register_write(CONTROL, 32'h1, slverr);
    if (slverr) fail("LOAD refused while idle");
    register_write(CONTROL, 32'h1, slverr);
    if (!slverr) fail("LOAD accepted in the transfer right after a LOAD");
    checked = 0;
    for (int m = 0; m < 4; m++) begin
      saved = shadow[m];
      register_write(LEVEL0 + 12'(4 * m), ~saved, slverr);
      register_read(STATUS, status);
      if (!status[BUSY]) break;
      checked++;
      if (!slverr) fail($sformatf("LEVEL%0d write accepted while BUSY", m));
      register_read(LEVEL0 + 12'(4 * m), value);
      register_write(CONTROL, 32'h0, slverr);
      if (slverr) fail("CONTROL write without LOAD refused while BUSY");
    end
    if (checked == 0) fail("BUSY fell before any level write could be tried");
    wait_not_busy(1000.0, status, last_busy);
    register_read(SWITCH, value);
    check_switch(int'(value[15:0]), -1, "LOAD");
    add_switch(int'(value[15:0]), levels);

    // The same for SCALE, in a LOAD of its own. The last level write may have met BUSY low.
    levels = shadow_levels();
    register_write(CONTROL, 32'h1, slverr);
    if (slverr) fail("LOAD refused while idle");
    register_write(SCALE, 32'(~scale_shadow), slverr);
    register_read(STATUS, status);
    if (!status[BUSY]) fail("BUSY fell before a SCALE write could be tried");
    else if (!slverr) fail("SCALE write accepted while BUSY");
    register_read(SCALE, value);
    wait_not_busy(1000.0, status, last_busy);
    register_read(SWITCH, value);
    check_switch(int'(value[15:0]), -1, "LOAD");
    add_switch(int'(value[15:0]), levels);
    traffic = TRAFFIC_CONTINUOUS;
    wait_core(150);

    // LOAD while CORE_RESET is refused; level writes are not, and the reload takes them
    set_core_reset(1'b0);
    do register_read(STATUS, status); while (!status[CORE_RESET]);
    register_write(CONTROL, 32'h1, slverr);
    if (!slverr) fail("LOAD accepted while CORE_RESET");
    register_read(STATUS, status);
    if (status[BUSY]) fail("a refused LOAD set BUSY");
    levels = random_target_set();
    write_levels(levels);
    apb_idle(2);
    set_core_reset(1'b1);
    wait_core_reset_over(1'b1, status);
    record_reload(levels, status);
    wait_core(150);

    // Read-only and unmapped transfers leave STATUS and the levels alone
    register_write(STATUS, 32'h0, slverr);
    register_read(STATUS, status);
    if (!status[LOADED]) fail("LOADED cleared by a refused write");
    for (int m = 0; m < 4; m++) register_read(LEVEL0 + 12'(4 * m), value);
    stop_traffic();
    wait_core(LATENCY + 40);
  endtask

  // First beat in or after core edge start and the first output after it
  task automatic first_beat(int start, output int first_in, output int first_out);
    first_in = -1;
    first_out = -1;
    for (int e = start; e < record_valid.size(); e++)
      if (record_valid[e]) begin
        first_in = e;
        break;
      end
    for (int e = start; e < record_out.size(); e++)
      if (record_out[e].valid === 1'b1) begin
        first_out = e;
        break;
      end
  endtask

  // Test: first beat at several offsets after reset; with three engines, a beat in an idle slot (R2).
  // The level gate holds back every beat before the reload's switch window, so the stream from
  // each offset runs past that window, and its first beat at or after the switch must leave
  // LATENCY edges after it. A second stream then starts at the same offset in a later round of
  // the slot schedule, with the gate open, and its first beat is timed in the same way.
  task automatic test_slots();
    int window;
    int offsets[$];
    logic [31:0] status;
    int first_in;
    int first_out;
    ldet_segment segment;
    int start;
    int switch_edge;

    start_up();
    gate_masked_required = 1'b1;
    channel = new(random, 10, 16, 6, -4, 9);
    transfer_levels(channel.levels(), window);
    offsets = '{0, 1, 3, 7, 8, 9, 10, 11, 19, 21, 22, 29, 30, 31, 40};
    obey_accept = 1'b1;
    foreach (offsets[i]) begin
      core_reset_pulse(RESET_NS);
      while (open_segment() == null || core_edge < open_segment().slot0_edge + offsets[i] - 2) wait_core(1);
      segment = open_segment();
      start = core_edge;
      traffic = TRAFFIC_CONTINUOUS;
      wait_core(100);
      stop_traffic();
      wait_core_reset_over(1'b0, status);
      record_reload(shadow_levels(), status);
      wait_core(LATENCY + 10);
      switch_edge = first_switch_edge(segment);
      if (switch_edge < 0) begin
        fail($sformatf("first beat at slot %0d: no switch after the core reset", offsets[i]));
        continue;
      end
      first_beat(start > switch_edge ? start : switch_edge, first_in, first_out);
      if (first_in < 0 || first_out - first_in != LATENCY)
        fail($sformatf("first beat at slot %0d, first at or after the switch at slot %0d: out at edge %0d for in at edge %0d, latency %0d expected",
                       offsets[i], switch_edge - segment.slot0_edge, first_out, first_in, LATENCY));

      while ((core_edge - segment.slot0_edge - offsets[i] + 2) % 32 != 0) wait_core(1);
      start = core_edge;
      traffic = TRAFFIC_CONTINUOUS;
      wait_core(40);
      stop_traffic();
      wait_core(LATENCY + 10);
      first_beat(start, first_in, first_out);
      if (first_in < 0 || first_out - first_in != LATENCY)
        fail($sformatf("first beat at slot %0d of a round after the switch: out at edge %0d for in at edge %0d, latency %0d expected",
                       first_in < 0 ? -1 : (first_in - segment.slot0_edge) % 32, first_out, first_in, LATENCY));
    end

    if (ENGINES == 3) begin
      register_read(STATUS, status);
      if (status[DROPPED]) fail("DROPPED set with no beat in an idle slot");
      traffic = TRAFFIC_CONTINUOUS;
      wait_core(50);
      rogue_request = 1'b1;
      wait_core(80);
      if (rogue_request || open_segment().dropped_edges.size() != 1) fail("no beat was sent into an idle slot");
      apb_idle(6);
      register_read(STATUS, status);
      if (!status[DROPPED]) fail("DROPPED not set after a beat in an idle slot");
      wait_core(100);
      stop_traffic();
      core_reset_and_wait(status);
      record_reload(shadow_levels(), status);
      apb_idle(4);
      register_read(STATUS, status);
      if (status[DROPPED]) fail("DROPPED still set after a core reset");

      // Beats offered during a core reset are ignored and leave DROPPED clear
      obey_accept = 1'b0;
      traffic = TRAFFIC_CONTINUOUS;
      set_core_reset(1'b0);
      #(RESET_NS);
      stop_traffic();
      set_core_reset(1'b1);
      wait_core_reset_over(1'b0, status);
      record_reload(shadow_levels(), status);
      apb_idle(4);
      register_read(STATUS, status);
      if (status[DROPPED]) fail("DROPPED set by beats offered during a core reset");

      // A sender that ignores out_accept loses the beats of every idle slot
      obey_accept = 1'b0;
      traffic = TRAFFIC_CONTINUOUS;
      wait_core(200);
      stop_traffic();
      obey_accept = 1'b1;
      apb_idle(6);
      register_read(STATUS, status);
      if (!status[DROPPED]) fail("DROPPED not set after beats in idle slots");
      wait_core(LATENCY + 20);
    end
    beats_before_slot0();
  endtask

  // Test: every scale value, read back and loaded on LLRs over their whole range, and a SCALE
  // write while BUSY
  bit scale_reach_required = 1'b0;

  task automatic test_scale();
    int window;
    int order[$];
    logic [31:0] value;
    logic [31:0] status;
    level_set_t levels;
    bit slverr;
    int last_busy;

    start_up();
    gate_masked_required = 1'b1;

    // Each value through an aliased byte address, read back through another
    register_read(SCALE, value);
    for (int s = 0; s < 4; s++) begin
      register_write_ok(SCALE + 12'(s), {scale_random.next()[31:2], 2'(s)});
      register_read(SCALE + 12'(3 - s), value);
      register_read(ID, value);
    end

    // A strong target under rising noise spreads the LLRs over their whole range. The order of
    // the scales makes each of the 12 changes from one scale to another once.
    channel = new(random, 24, 36, 20, -14, 2);
    levels = channel.levels();
    order = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1, 0};
    traffic = TRAFFIC_CONTINUOUS;
    foreach (order[i]) begin
      write_set(levels, order[i]);
      load_and_switch(levels, window);
      for (int amplitude = 2; amplitude <= 38; amplitude += 6) begin
        channel.amplitude = amplitude;
        wait_core(40);
      end
    end

    // A SCALE write while BUSY is refused and leaves both SCALE and the set in transfer alone
    channel.amplitude = 8;
    write_set(levels, 1);
    register_write(CONTROL, 32'h1, slverr);
    if (slverr) fail("LOAD refused");
    register_write(SCALE, 32'h2, slverr);
    register_read(STATUS, status);
    if (!status[BUSY]) fail("BUSY fell before a SCALE write could be tried");
    else if (!slverr) fail("SCALE write accepted while BUSY");
    register_read(SCALE, value);
    wait_not_busy(1000.0, status, last_busy);
    register_read(SWITCH, value);
    check_switch(int'(value[15:0]), -1, "LOAD with a SCALE write while BUSY");
    add_switch(int'(value[15:0]), levels);
    wait_core(200);
    stop_traffic();
    wait_core(LATENCY + 40);
    scale_reach_required = 1'b1;
  endtask

  // Distance in core edges between the first windows of two switches
  function automatic int switch_distance(ldet_segment segment, int first_entry, int second_entry);
    return window_start_edge(segment, segment.model.switch_window[second_entry])
           - window_start_edge(segment, segment.model.switch_window[first_entry]);
  endfunction

  // A LOAD that an APB reset withdraws after the core has copied it, then a LOAD in the first
  // transfer after the reset. The core finishes the first set without acknowledging it, and
  // SCALE reads 0 after the reset, so the second set has scale 0.
  task automatic load_over_apb_reset(input level_set_t levels, input int scale, input string what);
    bit slverr;
    int load_edge;
    int first_core_edge;
    int second;
    int entry;
    int candidates[$];
    int last_busy;
    logic [31:0] status;
    logic [31:0] value;
    ldet_segment segment;

    write_set(levels, scale);
    register_write(CONTROL, 32'h1, slverr);
    if (slverr) fail("LOAD before an APB reset refused");
    load_edge = last_decode_edge;
    first_core_edge = record_pclk_core_edge[load_edge];
    segment = open_segment();
    add_switch(-1, levels, scale);
    entry = segment.model.switch_window.size() - 1;

    apb_reset_pulse(RESET_NS);
    wait_apb_release();
    register_write(CONTROL, 32'h1, slverr);
    if (slverr) fail("LOAD in the first transfer after an APB reset refused");
    second = last_decode_edge;
    candidates.delete();
    for (int w = 0; w <= current_window() + 1; w++) begin
      int start;
      start = window_start_edge(segment, w);
      if (start > first_core_edge && start <= record_pclk_core_edge[second]) candidates.push_back(w);
    end
    if (candidates.size() == 0) fail("no window between the LOAD and the LOAD after the APB reset");

    wait_not_busy(1000.0, status, last_busy);
    register_read(SWITCH, value);
    check_switch(int'(value[15:0]), record_pclk_core_edge[second], "LOAD after an APB reset");
    add_switch(int'(value[15:0]), levels);
    wait_core(LATENCY + 24);
    if (candidates.size() > 0) resolve_window(segment, entry, candidates, first_core_edge, core_edge, what);
  endtask

  // Three LOADs of one level set in continuous traffic, each at the first transfer that APB
  // takes. The first set has a scale other than 0, and an APB reset before the second LOAD
  // (after_reset 1) or before the third (after_reset 2) makes the later sets scale 0. A SCALE
  // write before a LOAD seldom leaves time for a switch 85 edges after the last, and never at
  // 1.0 ns, so the APB reset is the only quick way to change the scale. Windows of the first and
  // second sets that the outputs tell apart are found from them, and SWITCH gives the third.
  // Returns the switch edges, -1 for one that the outputs cannot show, and the core edge that
  // first saw the third LOAD.
  task automatic scale_chain(input int after_reset, input int position, input string what, output int switch_edges[3],
                             output int third_load_edge);
    level_set_t levels;
    bit slverr;
    int refused;
    int load_edges[3];
    int entries[2];
    int candidates[2][$];
    int resolved;
    int best[2];
    int best_count;
    int count;
    int last_busy;
    int window;
    logic [31:0] status;
    logic [31:0] value;
    ldet_segment segment;

    switch_edges = '{-1, -1, -1};
    third_load_edge = -1;
    levels = random_target_set();
    write_set(levels, 1 + scale_random.below(3));
    wait_round_position(position, what);
    segment = open_segment();
    for (int k = 0; k < 3; k++) begin
      refused = 0;
      if (k == after_reset) begin
        apb_reset_pulse(RESET_NS);
        wait_apb_release();
      end
      forever begin
        register_write(CONTROL, 32'h1, slverr);
        if (!slverr || k == 0 || k == after_reset) break;
        refused++;
      end
      if (slverr) fail($sformatf("%s: LOAD %0d refused", what, k + 1));
      if (k > 0 && k != after_reset && refused == 0)
        fail($sformatf("%s: LOAD %0d accepted without waiting for BUSY", what, k + 1));
      load_edges[k] = record_pclk_core_edge[last_decode_edge];

      // A set that differs from the one before only in the scale is modelled only where the
      // outputs show its switch.
      if (k == 0 || (k == 1 && after_reset == 1)) begin
        add_switch(-1, levels);
        entries[k] = segment.model.switch_window.size() - 1;
      end
    end
    resolved = after_reset == 1 ? 2 : 1;
    for (int k = 0; k < resolved; k++)
      for (int w = 0; w <= current_window() + 1; w++)
        if (window_start_edge(segment, w) > load_edges[k] && window_start_edge(segment, w) <= load_edges[k + 1])
          candidates[k].push_back(w);
    if (resolved == 1) candidates[1].push_back(-1);

    wait_not_busy(1000.0, status, last_busy);
    register_read(SWITCH, value);
    window = int'(value[15:0]);
    check_switch(window, load_edges[2], what);
    add_switch(window, levels);
    wait_core(LATENCY + 24);

    if (candidates[0].size() == 0 || candidates[1].size() == 0) begin
      fail($sformatf("%s: no window between two of the LOADs", what));
      return;
    end
    best = '{candidates[0][0], candidates[1][0]};
    best_count = 32'h7fff_ffff;
    foreach (candidates[0][i]) begin
      foreach (candidates[1][j]) begin
        segment.model.switch_window[entries[0]] = candidates[0][i];
        if (resolved == 2) segment.model.switch_window[entries[1]] = candidates[1][j];
        segment.model.forget();
        count = compare_range(load_edges[0], core_edge, 1'b0);
        if (count < best_count) begin
          best_count = count;
          best = '{candidates[0][i], candidates[1][j]};
        end
      end
    end
    segment.model.switch_window[entries[0]] = best[0];
    if (resolved == 2) segment.model.switch_window[entries[1]] = best[1];
    segment.model.forget();
    if (best_count != 0)
      fail($sformatf("%s: no switch window from %0d to %0d matches the outputs (best %0d and %0d with %0d mismatches)", what,
                     candidates[0][0], candidates[resolved - 1][$], best[0], best[1], best_count));
    switch_edges[0] = window_start_edge(segment, best[0]);
    if (resolved == 2) switch_edges[1] = window_start_edge(segment, best[1]);
    switch_edges[2] = window_start_edge(segment, window);
    third_load_edge = load_edges[2];
    $display("%s: switches at slots %0d, %0d and %0d (edges %0d, %0d and %0d), LOADs at edges %0d and %0d", what,
             (switch_edges[0] - segment.slot0_edge) % 32,
             switch_edges[1] < 0 ? -1 : (switch_edges[1] - segment.slot0_edge) % 32,
             (switch_edges[2] - segment.slot0_edge) % 32, switch_edges[0], switch_edges[1], switch_edges[2],
             load_edges[0], load_edges[2]);
  endtask

  // Test: back-to-back LOADs with different scales in continuous traffic. The windows of each
  // set must leave with that set's scale, on both sides of two close switches, while the next
  // set is already copied. With three engines two switches can come closer than the latency.
  localparam int CLOSEST_SWITCHES = ENGINES == 3 ? 85 : 88;

  task automatic test_scale_switch();
    int window;
    int first_window;
    int second_edge;
    int previous_scale;
    int scale;
    int entry;
    int distance;
    int closest;
    int closest_different;
    int pairs_different;
    ldet_segment segment;

    start_up();
    channel = new(random, 10, 16, 6, -4, 9);
    write_set(channel.levels(), 1);
    load_and_switch(channel.levels(), window);
    traffic = TRAFFIC_CONTINUOUS;
    wait_core(40);
    segment = open_segment();
    closest = 32'h7fff_ffff;
    closest_different = 32'h7fff_ffff;
    pairs_different = 0;

    // Three kinds of pair, each behind a plain transfer with another scale: a bare second LOAD
    // (one scale for both sets), a SCALE write between the LOADs, and an APB reset between them
    for (int phase = 0; phase < 36; phase++) begin
      wait_core(phase * 7 % 23);
      previous_scale = scale_shadow;
      scale = 1 + (previous_scale + scale_random.below(2)) % 3;
      write_set(random_target_set(), scale);
      load_and_switch(shadow_levels(), window);
      wait_core(phase % 12);
      scale = 1 + (scale + scale_random.below(2)) % 3;
      entry = segment.model.switch_window.size();
      case (phase % 3)
        0: load_pair(random_target_set(), scale, -1, 0, $sformatf("scale phase %0d, bare", phase), first_window,
                     second_edge);
        1: load_pair(random_target_set(), scale, 4, 0, $sformatf("scale phase %0d, SCALE write between", phase),
                     first_window, second_edge);
        default: load_over_apb_reset(random_target_set(), scale, $sformatf("scale phase %0d, APB reset between", phase));
      endcase
      distance = switch_distance(segment, entry, entry + 1);
      $display("scale phase %0d: scales %0d, %0d, %0d, switches %0d edges apart", phase,
               segment.model.switch_scale[entry - 1], segment.model.switch_scale[entry],
               segment.model.switch_scale[entry + 1], distance);
      if (distance < closest) closest = distance;
      if (segment.model.switch_scale[entry] != segment.model.switch_scale[entry + 1]) begin
        pairs_different++;
        if (distance < closest_different) closest_different = distance;
      end
    end

    // Three engines: three switches in a row, each 85 or 86 edges after the one before, so that
    // the second goes to the second pending slot and the third comes while that slot still
    // counts. An APB reset before the second LOAD changes the scale at the first of the two
    // switches, and one before the third LOAD at the second. Where the second set differs
    // from the first only in the scale, its switch is known to have come when the third set
    // switched more than 24 edges after its LOAD, since with a free bank a set takes 12 to 22.
    if (ENGINES == 3) begin
      int switch_edges[3];
      int third_load_edge;
      bit reached[2];
      reached = '{1'b0, 1'b0};
      for (int attempt = 0; attempt < 64 && !(reached[0] && reached[1]); attempt++) begin
        wait_core(40);
        scale_chain(1 + attempt % 2, attempt / 2 % 32, $sformatf("scale chain %0d, APB reset before LOAD %0d", attempt,
                    2 + attempt % 2), switch_edges, third_load_edge);
        if (attempt % 2 == 0 && switch_edges[1] >= 0 && switch_edges[1] - switch_edges[0] <= 86
            && switch_edges[2] - switch_edges[1] <= 86)
          reached[0] = 1'b1;
        if (attempt % 2 == 1 && switch_edges[0] >= 0 && switch_edges[2] - switch_edges[0] <= 172
            && switch_edges[2] - third_load_edge > 24)
          reached[1] = 1'b1;
      end
      if (!reached[0] || !reached[1])
        fail($sformatf("scale chains: no three switches 85 or 86 edges apart with the scale changed at the %s",
                       !reached[0] ? "first" : "second"));
    end
    stop_traffic();
    wait_core(LATENCY + 40);

    $display("scale switches: closest %0d edges, closest with two scales %0d edges (%0d pairs), latency %0d", closest,
             closest_different, pairs_different, LATENCY);
    if (closest != CLOSEST_SWITCHES)
      fail($sformatf("closest switches %0d edges apart, the design allows %0d", closest, CLOSEST_SWITCHES));
    if (ENGINES == 3 && closest_different >= LATENCY)
      fail($sformatf("no two switches with different scales came closer than the latency (closest %0d)",
                     closest_different));
  endtask

  // Windows of a segment before its first switch, with at least one valid beat
  function automatic int windows_before_switch(ldet_segment segment);
    int count;
    if (segment.model.switch_window.size() == 0) return 0;
    count = 0;
    for (int w = 0; w < segment.model.switch_window[0]; w++)
      for (int b = 8 * w; b < 8 * w + 8 && b < segment.model.beat_count(); b++)
        if (segment.model.beat_valid[b] === 1'b1) begin
          count++;
          break;
        end
    return count;
  endfunction

  // Test: the scale through each reset alone and both together in mid-traffic, and SCALE
  // accessed in the first transfer after each
  task automatic test_scale_resets();
    int window;
    int scale;
    int accepted;
    int refused;
    int zero_windows;
    logic [31:0] status;
    logic [31:0] value;
    bit slverr;
    level_set_t levels;

    start_up();
    gate_masked_required = 1'b1;
    channel = new(random, 10, 16, 6, -4, 9);
    write_set(channel.levels(), 2);
    load_and_switch(channel.levels(), window);
    traffic = TRAFFIC_CONTINUOUS;
    wait_core(200);

    // Core reset alone: scale 0 from slot 0 until the reload's switch window, and every beat of
    // those windows held back by the level gate
    core_reset_and_wait(status);
    record_reload(shadow_levels(), status);
    zero_windows = windows_before_switch(open_segment());
    wait_core(200);

    // A SCALE write at each pclk edge from the end of a core reset on. Up to the edge at which
    // CORE_RESET falls it is accepted, and the reload copies it. Later writes meet the reload's
    // BUSY and are refused.
    accepted = 0;
    refused = 0;
    begin_phase_sweep("SCALE writes after a core reset");
    for (int delay = 0; delay < 8; delay++) begin
      scale = 1 + (scale_shadow + scale_random.below(2)) % 3;
      core_reset_pulse(RESET_NS);
      apb_idle(delay);
      register_write(SCALE, 32'(scale), slverr);
      if (slverr) refused++;
      else accepted++;
      wait_core_reset_over(1'b0, status);
      if (!status[LOADED]) fail("LOADED clear after a core reset");
      record_reload(shadow_levels(), status);
      zero_windows += windows_before_switch(open_segment());
      register_read(SCALE, value);
      wait_core(120);
    end
    end_phase_sweep(1'b0);
    $display("SCALE writes after a core reset: %0d accepted, %0d refused", accepted, refused);
    if (accepted == 0 || refused == 0) fail("the SCALE writes did not cross the reload's BUSY");

    // APB reset alone: SCALE reads 0 at once, the core keeps its scale, and a LOAD without a
    // SCALE write transfers scale 0
    apb_reset_pulse(RESET_NS);
    wait_apb_release();
    register_read(SCALE, value);
    if (value !== '0) fail($sformatf("SCALE %h in the first transfer after an APB reset", value));
    wait_core(200);
    load_and_switch(shadow_levels(), window);
    wait_core(200);

    // Both resets: scale 0 in the core and in SCALE, with no reload
    write_set(shadow_levels(), 3);
    load_and_switch(shadow_levels(), window);
    wait_core(150);
    fork
      core_reset_pulse(RESET_NS);
      apb_reset_pulse(RESET_NS);
    join
    wait_apb_release();
    register_read(SCALE, value);
    if (value !== '0) fail($sformatf("SCALE %h in the first transfer after both resets", value));
    wait_core_reset_over(1'b0, status);
    if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after both resets", status));
    wait_core(150);
    levels = random_target_set();
    write_set(levels, 3);
    load_and_switch(levels, window);
    wait_core(150);

    level_gate_cases();
    stop_traffic();
    wait_core(LATENCY + 40);

    $display("scale after core resets: %0d windows with a valid beat ran at scale 0 before a reload", zero_windows);
    if (zero_windows == 0) fail("no window with a valid beat ran between a core reset and its reload");
  endtask

  // Windows of a segment that start in core edges [first, last]
  function automatic void windows_between(ldet_segment segment, int first, int last, ref int windows[$]);
    windows.delete();
    for (int w = 0; window_start_edge(segment, w) <= last; w++)
      if (window_start_edge(segment, w) >= first) windows.push_back(w);
  endfunction

  // Window of the core's first switch after core edge first, from the checker in the output
  // stage; -1 without the checker or a switch
  function automatic int core_switch_window(ldet_segment segment, int first);
    for (int e = first; e < record_switch.size(); e++)
      if (record_switch[e])
        for (int w = 0; window_start_edge(segment, w) <= e; w++)
          if (window_start_edge(segment, w) == e) return w;
    return -1;
  endfunction

  // The level gate through each reset in continuous traffic: a core reset alone with its reload,
  // an APB reset alone, a LOAD held across a core reset, and both resets followed by a LOAD
  // that an APB reset withdraws before its acknowledge and by a plain LOAD
  task automatic level_gate_cases();
    int window;
    int scale;
    int decode;
    int entry;
    int from;
    int windows[$];
    bit slverr;
    bit done;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] rdata;
    level_set_t levels;
    ldet_segment segment;

    gate_masked_required = 1'b1;
    traffic = TRAFFIC_CONTINUOUS;

    // Core reset alone: the reload's switch opens the gate
    core_reset_and_wait(status);
    record_reload(shadow_levels(), status);
    wait_core(LATENCY + 40);

    // APB reset alone: the gate stays open, and ID reads the new version at once
    from = core_edge;
    apb_reset_pulse(RESET_NS);
    wait_apb_release();
    register_read(ID, value);
    wait_core(LATENCY + 40);
    expect_beats(from, core_edge, "level gate after an APB reset alone");

    // A LOAD held across a core reset. LOADED is clear after the APB reset, so only this LOAD
    // brings a set. The core reset falls 2 ns after the LOAD is decoded, before any acknowledge,
    // and the core copies the set right after its reset.
    levels = random_target_set();
    write_levels(levels);
    @(pclk_tick);
    fork
      begin
        #(52.0);
        core_reset_pulse(RESET_NS);
      end
      begin
        apb_idle(4);
        apb_access(1'b1, CONTROL, 32'h1, rdata, slverr, done);
        if (!done || slverr) fail("LOAD before a core reset not accepted");
      end
    join
    wait_core_reset_over(1'b0, status);
    if (!status[LOADED]) fail("LOADED clear after a LOAD held across a core reset");
    record_reload(levels, status);
    if (open_segment().model.gate_window != EARLIEST_SWITCH)
      fail($sformatf("LOAD held across a core reset: switch at window %0d, expected %0d", open_segment().model.gate_window,
                     EARLIEST_SWITCH));
    wait_core(LATENCY + 40);

    // Both resets: no set in force and LOADED clear
    fork
      core_reset_pulse(RESET_NS);
      apb_reset_pulse(RESET_NS);
    join
    wait_apb_release();
    wait_core_reset_over(1'b0, status);
    if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after both resets", status));
    wait_core(100);

    // A LOAD that the core copies and an APB reset withdraws before the acknowledge. The LOAD is
    // decoded at pclk edge X + 4 and the APB reset acts at X + 5. The core still switches, so
    // the gate opens at its switch, while SWITCH reads 0.
    levels = random_target_set();
    scale = 1 + scale_random.below(3);
    write_set(levels, scale);
    segment = open_segment();
    decode = -1;
    @(pclk_tick);
    fork
      begin
        apb_idle(1);
        #(3.0);
        apb_reset_pulse(RESET_NS);
      end
      begin
        apb_idle(3);
        apb_access(1'b1, CONTROL, 32'h1, rdata, slverr, done);
        decode = last_decode_edge;
      end
    join
    if (decode < 0 || apb_reset_at(decode)) fail("LOAD before an APB reset not decoded");
    wait_apb_release();
    register_read(STATUS, status);
    if (status[LOADED] || status[BUSY]) fail($sformatf("STATUS %h after a LOAD withdrawn by an APB reset", status));
    register_read(SWITCH, value);
    if (value !== switch_value(0, 1'b0))
      fail($sformatf("SWITCH %h after a LOAD withdrawn by an APB reset, expected %h", value, switch_value(0, 1'b0)));
    add_switch(-1, levels, scale);
    entry = segment.model.switch_window.size() - 1;
    wait_core(LATENCY + 40);
    if (levels_check_count > 0) begin
      window = core_switch_window(segment, record_pclk_core_edge[decode]);
      if (window < 0) fail("LOAD withdrawn by an APB reset: the core did not switch");
      segment.model.switch_window[entry] = window;
      segment.model.forget();
    end else begin
      windows_between(segment, record_pclk_core_edge[decode] + 1, record_pclk_core_edge[decode] + 40, windows);
      resolve_window(segment, entry, windows, record_pclk_core_edge[decode], core_edge, "LOAD withdrawn by an APB reset");
    end
    $display("LOAD withdrawn by an APB reset: SWITCH reads 0, the core switched at window %0d", segment.model.switch_window[entry]);

    // Both resets, then a plain LOAD
    fork
      core_reset_pulse(RESET_NS);
      apb_reset_pulse(RESET_NS);
    join
    wait_apb_release();
    wait_core_reset_over(1'b0, status);
    wait_core(100);
    transfer_levels(random_target_set(), window);
    wait_core(LATENCY + 40);
  endtask

  // Test: the level gate alone, as the scale_resets run ends
  task automatic test_levels();
    int window;
    start_up();
    channel = new(random, 10, 16, 6, -4, 9);
    transfer_levels(channel.levels(), window);
    level_gate_cases();
    stop_traffic();
    wait_core(LATENCY + 40);
  endtask

  // One process per test keeps each generated function small
  bit test_known = 1'b0;
  bit test_done = 1'b0;

  initial begin
    wait (settings_ready);
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "noiseless") begin
      test_known = 1'b1;
      test_noiseless();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "erasures") begin
      test_known = 1'b1;
      test_erasures();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "extremes") begin
      test_known = 1'b1;
      test_extremes();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "load") begin
      test_known = 1'b1;
      test_load();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "resets") begin
      test_known = 1'b1;
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "apb_reset_sweep") begin
      test_known = 1'b1;
      test_apb_reset_sweep();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "core_reset_sweep") begin
      test_known = 1'b1;
      test_core_reset_sweep();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "apb") begin
      test_known = 1'b1;
      test_apb();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "slots") begin
      test_known = 1'b1;
      test_slots();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "scale") begin
      test_known = 1'b1;
      test_scale();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "scale_switch") begin
      test_known = 1'b1;
      test_scale_switch();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "scale_resets") begin
      test_known = 1'b1;
      test_scale_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "levels") begin
      test_known = 1'b1;
      test_levels();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    #(1.0);
    if (!test_known) test_done = 1'b1;
  end

  // Watchdog
  initial begin
    #(400_000.0);
    $display("BENCH FAIL: watchdog expired in test %s", test_name);
    $error("watchdog");
    $finish;
  end

  // Main sequence
  initial begin
    int mismatches;
    erase_percent = 0;
    burst_min = 1;
    burst_max = 1;
    gap_min = 1;
    gap_max = 1;
    extreme_kind = -1;
    for (int m = 0; m < 4; m++) begin
      shadow[m] = '0;
      shadow_known[m] = 1'b0;
    end
    core_rst_n = 1'b0;
    presetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_bits = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    // The cast rounds to the nearest picosecond
    core_period_ps = int'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    phase_random = new(seed + 2000);
    pclk_phase_ps = 1000 + phase_random.below(PCLK_PERIOD_PS);
    random = new(seed);
    if (!$value$plusargs("scale=%d", scale_setting)) scale_setting = -1;
    scale_random = new(seed + 1000);
    channel = new(random, 10, 16, 6, -4, 9);
    obey_accept = ENGINES != 4;
    rtl_checks = $test$plusargs("rtl_checks");
    settings_ready = 1'b1;
    $display("ldet bench: test %s, seed %0d, %0d engines, core period %0.3f ns, pclk period %0.3f ns from %0.3f ns, scale %0s",
             test_name, seed, ENGINES, period_ns, PCLK_PERIOD_PS / 1000.0, pclk_phase_ps / 1000.0,
             scale_setting < 0 ? "drawn for each set" : $sformatf("%0d", scale_setting));

    wait (test_done);
    if (!test_known) fail($sformatf("unknown test %s", test_name));

    stop_traffic();
    wait_core(LATENCY + 20);
    mismatches = compare_range(3, record_out.size() - 1, 1'b1);
    compared_cycles = record_out.size() - 3;
    $display("compared %0d core cycles with the model: %0d mismatches", compared_cycles, mismatches);
    report_table_reach();
    if (scale_reach_required) begin
      for (int s = 0; s < 4; s++)
        if (scale_lanes[s] == 0) fail($sformatf("no valid output at scale %0d", s));
      if (scale_saturated[1] == 0 || scale_saturated[2] == 0) fail("scales 1 and 2 did not both saturate at entry 63");
    end
    report_checks();
    report_gate();
    report_pipeline();
    if (mismatches > 0) fail($sformatf("%0d output cycles differ from the model", mismatches));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  end

  // Slot 0, transport and scan reset checks

  // Beats 6 and 7 of one engine's windows erased, every other beat sent. They reach the warm-up
  // of the engine before it through its transport register, and with tied levels and zero
  // samples that warm-up carries what they score to the window boundary.
  int erased_tail_engine = -1;

  function automatic bit tail_erasure_on();
    return erased_tail_engine >= 0;
  endfunction

  function automatic bit tail_beat_wanted();
    ldet_segment segment;
    int beat;
    segment = open_segment();
    if (segment == null) return 1'b0;
    beat = segment.model.beat_count();
    return !((beat / 8) % ENGINES == erased_tail_engine && beat % 8 >= 6);
  endfunction

  task automatic erase_transported_beats();
    int erased;
    int first;
    first = core_edge;
    for (int e = 0; e < ENGINES; e++) begin
      erased_tail_engine = e;
      wait_core(8 * 32);
    end
    erased_tail_engine = -1;
    erased = 0;
    for (int e = first; e < core_edge; e++)
      if (!record_valid[e] && segment_at(e) >= 0 && e >= segments[segment_at(e)].slot0_edge
          && slot_accepted(e - segments[segment_at(e)].slot0_edge, ENGINES)) erased++;
    $display("transport erasures: %0d erased beats 6 and 7 over %0d engines", erased, ENGINES);
    if (erased < 8 * ENGINES) fail($sformatf("transport erasures: only %0d beats erased", erased));
  endtask

  // Beats offered in the two edges between the end of a core reset and slot 0 fall in no slot,
  // so they are ignored and leave DROPPED clear
  task automatic beats_before_slot0();
    logic [31:0] status;
    ldet_segment segment;
    bit obeyed;
    obeyed = obey_accept;
    traffic = TRAFFIC_CONTINUOUS;
    set_core_reset(1'b0);
    wait_core(5);
    obey_accept = 1'b0;
    #(RESET_NS);
    set_core_reset(1'b1);
    while (open_segment() == null || core_edge < open_segment().slot0_edge) wait_core(1);
    obey_accept = obeyed;
    segment = open_segment();
    if (record_valid[segment.start_edge] !== 1'b1 || record_valid[segment.start_edge + 1] !== 1'b1)
      fail("no beat offered in the two edges before slot 0");
    wait_core_reset_over(1'b0, status);
    record_reload(shadow_levels(), status);
    wait_core(40);
    stop_traffic();
    apb_idle(4);
    register_read(STATUS, status);
    if (segment.dropped_edges.size() != 0) fail("a beat was sent into an idle slot after slot 0");
    else if (status[DROPPED]) fail("DROPPED set by beats offered in the two edges before slot 0");
    wait_core(LATENCY + 20);
  endtask

  // With scan_mode high the core reset pin bypasses its synchronizer, so the core is in reset
  // from the first core edge after core_rst_n falls. The pin falls just before an edge that
  // captures slot 0 of an epoch, so that out_accept would stay high without the bypass.
  task automatic scan_mode_core_reset();
    logic [31:0] status;
    ldet_segment segment;
    int reset_edge;
    traffic = TRAFFIC_CONTINUOUS;
    wait_core(LATENCY + 40);
    segment = open_segment();
    while ((core_edge + 1 - segment.slot0_edge) % 32 != 0) wait_core(1);
    @(negedge core_clk);
    scan_mode = 1'b1;
    @(negedge core_clk);
    while ((core_edge + 1 - segment.slot0_edge) % 32 != 0) @(negedge core_clk);
    reset_edge = core_edge + 1;
    segment.end_edge = reset_edge;
    set_core_reset(1'b0);
    @(negedge core_clk);
    if (core_edge != reset_edge) fail("scan mode reset: the pin fell at the wrong edge");
    if (out_accept !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("scan mode reset: out_accept %b and out_valid %b after the first core edge with core_rst_n low",
                     out_accept, out_valid));
    #(RESET_NS);
    stop_traffic();
    scan_mode = 1'b0;
    #(RESET_NS);
    set_core_reset(1'b1);
    wait_core_reset_over(1'b0, status);
    record_reload(shadow_levels(), status);
    wait_core(LATENCY + 20);
  endtask

endmodule
