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

  localparam int BUSY = 0;
  localparam int CORE_RESET = 1;
  localparam int DROPPED = 2;
  localparam int LOADED = 3;

  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'h01, 8'(ENGINES)};
  localparam int LATENCY = ENGINES == 3 ? 90 : 87;
  localparam int PCLK_PERIOD_PS = 10000;
  localparam int PCLK_PHASE_PS = 3331;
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
  bit settings_ready = 1'b0;
  bit rtl_checks;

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
    #(PCLK_PHASE_PS / 1000.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_PS / 2000.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_PS / 2000.0);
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
    if (t >= PCLK_PHASE_PS && (t - PCLK_PHASE_PS) % PCLK_PERIOD_PS == 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic real pclk_edge_time(int edge_number);
    real picoseconds;
    picoseconds = PCLK_PHASE_PS + 1.0 * edge_number * PCLK_PERIOD_PS;
    return picoseconds / 1000.0;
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
                                      output int segment_index, output int beat);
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
      result = segment.model.beat(beat);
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

      if (core_edge >= 3) begin
        if (out_valid !== 1'b1 && (out_llr !== '0 || out_soft !== '0 || out_valid !== 1'b0))
          fail($sformatf("outputs not zero while out_valid is low: valid %b llr %h soft %h", out_valid, out_llr, out_soft));

        // out_valid is the captured in_valid, LATENCY edges on, while the core runs
        expected_valid = 1'b0;
        segment_index = segment_at(core_edge);
        capture = core_edge - LATENCY;
        if (segment_index >= 0) begin
          segment = segments[segment_index];
          if (capture >= segment.slot0_edge && slot_accepted(capture - segment.slot0_edge, ENGINES))
            expected_valid = record_valid[capture];
        end
        if (out_valid !== expected_valid)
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

  function automatic bit apb_reset_at(int edge_number);
    if (edge_number < 3) return 1'b1;
    return !record_presetn[edge_number - 3];
  endfunction

  always @(posedge pclk) begin
    pclk_edge++;
    record_presetn.push_back(presetn === 1'b1);
    record_pclk_core_edge.push_back(core_edge);
    if (apb_reset_at(pclk_edge)) loaded_expected = 1'b0;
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
    if (word > 10'd7) return 1;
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

  task automatic write_levels(level_set_t levels);
    for (int m = 0; m < 4; m++) register_write_ok(LEVEL0 + 12'(4 * m), level_word(levels, m));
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

  task automatic add_switch(int window, level_set_t levels);
    ldet_segment segment;
    segment = open_segment();
    if (segment == null) fail("level switch with no running core");
    else segment.model.add_switch(window, levels);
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

  task automatic resolve_levels(ldet_segment segment, int entry, level_set_t sets[$], string names[$], int first,
                                int last, string what, output int chosen);
    int count;
    int best_count;
    chosen = 0;
    best_count = 32'h7fff_ffff;
    foreach (sets[i]) begin
      segment.model.switch_levels[entry] = sets[i];
      segment.model.forget();
      count = compare_range(first, last, 1'b0);
      if (count < best_count) begin
        best_count = count;
        chosen = i;
      end
      if (count == 0) break;
    end
    segment.model.switch_levels[entry] = sets[chosen];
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

  // Soft-symbol table entries that valid outputs reached, for coverage
  function automatic void report_table_reach();
    bit reached[64];
    int count;
    int magnitude;
    logic signed [7:0] llr;
    count = 0;
    foreach (reached[i]) reached[i] = 1'b0;
    foreach (record_out[e])
      if (record_out[e].valid === 1'b1)
        for (int l = 0; l < 4; l++) begin
          llr = record_out[e].llr[8 * l +: 8];
          magnitude = llr < 0 ? -int'(llr) : int'(llr);
          if (!reached[magnitude >> 1]) count++;
          reached[magnitude >> 1] = 1'b1;
        end
    $write("soft-symbol table: %0d of 64 entries reached, missed", count);
    foreach (reached[i]) if (!reached[i]) $write(" %0d", i);
    $write("\n");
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

    // Stream from slot 0 after a core reset, levels zero until the reload switches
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

  // A LOAD of a new set, then a second LOAD retried until APB takes it, with one shadow write
  // retried in between unless shadow_word is negative. SWITCH gives the second switch, and the
  // first is found from the outputs.
  task automatic load_pair(input level_set_t levels, input int shadow_word, input int pause, input string what,
                           output int first_window, output int second_edge);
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

    write_levels(levels);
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
        register_write(LEVEL0 + 12'(4 * shadow_word), 32'(random.next()), slverr);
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
    $display("%s: second LOAD %0d ns after the first, %0d refusals, BUSY read high until %0d ns after it", what,
             (second - load_edge) * 10, refused, last_busy < 0 ? 0 : (last_busy - second) * 10);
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
    for (int phase = 0; phase < 16; phase++) begin
      wait_core(phase * 3 % 17);
      transfer_levels(random_target_set(), window);
      wait_core(phase);
      load_pair(random_target_set(), phase % 2 == 1 ? phase / 2 % 4 : -1, 0, $sformatf("phase %0d", phase), first_window,
                second_edge);
    end

    // Bare pairs between two sets far apart. The second LOAD reaches the core well before the
    // old set's last window has taken its last branch metrics (edge 81, 84 with three engines),
    // and its copy must wait for that. A bank freed early changes the last soft decisions of
    // that window. The traffic writes zeros, so those decisions depend on levels 0 to 3, the
    // first word of the broadcast. The delays are swept until that window has fallen on every
    // engine with both parities of the switch count.
    far = target_set(-10, 16, 6, -4);
    written_zero = 1'b1;
    switches = open_segment().model.switch_window.size();
    foreach (reached[e, b]) reached[e][b] = 1'b0;
    missing = 2 * ENGINES;
    for (int phase = 0; phase < 64 && missing > 0; phase++) begin
      wait_core(phase);
      transfer_levels(channel.levels(), window);
      load_pair(far, -1, phase % 2, $sformatf("drain phase %0d", phase), first_window, second_edge);
      switches += 3;
      lead = second_edge - window_start_edge(open_segment(), first_window - 1);
      $display("drain phase %0d: last window of the old set %0d, second LOAD %0d edges after its start", phase,
               first_window - 1, lead);
      if (lead <= (ENGINES == 3 ? 84 : 81) - 8) reached[(first_window - 1) % ENGINES][switches % 2] = 1'b1;
      missing = 0;
      for (int e = 0; e < ENGINES; e++) missing += 2 - reached[e][0] - reached[e][1];
    end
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

    start_up();
    channel = new(random, 10, 16, 6, -4, 9);
    transfer_levels(channel.levels(), window);
    traffic = TRAFFIC_CONTINUOUS;
    wait_core(200);

    // Core reset alone: in_valid is ignored during it, slot 0 carries a beat, the set is reloaded
    core_reset_and_wait(status);
    record_reload(shadow_levels(), status);
    wait_core(200);

    // APB reset alone: the core keeps its levels; a transfer during it goes unanswered
    fork
      apb_reset_pulse(RESET_NS);
      begin
        #(25.0);
        apb_access(1'b1, LEVEL0, 32'h1234_5678, rdata, slverr, done);
        if (done) fail("transfer answered during the APB reset");
      end
    join
    wait_apb_release();
    register_read(STATUS, status);
    if (status[BUSY] || status[LOADED]) fail($sformatf("STATUS %h after an APB reset", status));
    register_read(SWITCH, value);
    if (value !== '0) fail($sformatf("SWITCH %h after an APB reset", value));
    register_read(LEVEL0, value);
    wait_core(200);

    // Both resets together: zero levels and no reload
    fork
      core_reset_pulse(RESET_NS);
      apb_reset_pulse(RESET_NS);
    join
    wait_apb_release();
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
    stop_traffic();
    wait_core(LATENCY + 40);
  endtask

  // Test: an APB reset starting at each pclk edge of a LOAD and of a second LOAD behind it (R6)
  task automatic test_apb_reset_sweep();
    int window;
    level_set_t previous;
    level_set_t first_set;
    level_set_t second_set;
    level_set_t sets[$];
    string names[$];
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
    transfer_levels(previous, window);

    for (int step = 0; step < 32; step++) begin
      first_set = random_target_set();
      write_levels(first_set);

      // The first LOAD is decoded at edge X + 4 and the reset acts at edge X + 4 + step % 16.
      // Behind the first LOAD the master retries a LEVEL0 write until BUSY lets it through, then
      // LOADs again; from step 16 on it retries the LOAD itself, which then waits longest for a bank.
      first_decode = -1;
      second_decode = -1;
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
          if (step < 16) begin
            while (done) begin
              apb_access(1'b1, LEVEL0, 32'(random.next()), rdata, slverr, done);
              if (!slverr) break;
            end
            second_set = shadow_levels();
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
      add_switch(window, previous);
      entry = segment.model.switch_window.size() - 1;
      while (current_window() < window) wait_core(1);
      first = core_edge;
      traffic = TRAFFIC_CONTINUOUS;
      wait_core(48);
      stop_traffic();
      wait_core(LATENCY + 40);

      sets.delete();
      names.delete();
      sets.push_back(previous);
      names.push_back("the set before the LOADs");
      if (first_decode >= 0 && !apb_reset_at(first_decode)) begin
        sets.push_back(first_set);
        names.push_back("the first LOAD's set");
      end
      if (second_decode >= 0 && !apb_reset_at(second_decode)) begin
        sets.push_back(second_set);
        names.push_back("the second LOAD's set");
      end
      resolve_levels(segment, entry, sets, names, first, core_edge,
                     $sformatf("APB reset %0d edges after the first LOAD (%0d LOADs decoded, %0s)", step % 16,
                               sets.size() - 1, step < 16 ? "level write between" : "back to back"), chosen);
      previous = sets[chosen];
    end
  endtask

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

    start_up();
    channel = new(random, 10, 16, 6, -4, 9);
    accepted = 0;
    refused = 0;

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
      if (slverr) begin
        register_read(SWITCH, value);
        if (value !== '0) fail($sformatf("offset %0d ns: SWITCH %h after a refused LOAD", offset, value));
      end
      wait_core(40);
      stop_traffic();
      wait_core(LATENCY + 20);
    end
    $display("core reset sweep: %0d LOADs accepted, %0d refused", accepted, refused);
    if (accepted == 0 || refused == 0) fail("the sweep did not cross the point where LOAD becomes refused");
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

    // Unmapped addresses and read-only registers
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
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

  // Test: first beat at several offsets after reset; with three engines, a beat in an idle slot (R2)
  task automatic test_slots();
    int window;
    int offsets[$];
    logic [31:0] status;
    int first_in;
    int first_out;
    ldet_segment segment;
    int start;

    start_up();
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
      wait_core(70);
      stop_traffic();
      wait_core_reset_over(1'b0, status);
      record_reload(shadow_levels(), status);
      wait_core(LATENCY + 10);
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
      if (first_in < 0 || first_out - first_in != LATENCY)
        fail($sformatf("first beat at slot %0d: out at edge %0d for in at edge %0d, latency %0d expected", first_in -
                       segment.slot0_edge, first_out, first_in, LATENCY));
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
    core_period_ps = int'(period_ns * 1000.0 + 0.5);
    core_high_ps = core_period_ps / 2;
    random = new(seed);
    channel = new(random, 10, 16, 6, -4, 9);
    obey_accept = ENGINES != 4;
    rtl_checks = $test$plusargs("rtl_checks");
    settings_ready = 1'b1;
    $display("ldet bench: test %s, seed %0d, %0d engines, core period %0.3f ns", test_name, seed, ENGINES, period_ns);

    wait (test_done);
    if (!test_known) fail($sformatf("unknown test %s", test_name));

    stop_traffic();
    wait_core(LATENCY + 20);
    mismatches = compare_range(3, record_out.size() - 1, 1'b1);
    compared_cycles = record_out.size() - 3;
    $display("compared %0d core cycles with the model: %0d mismatches", compared_cycles, mismatches);
    report_table_reach();
    report_checks();
    if (mismatches > 0) fail($sformatf("%0d output cycles differ from the model", mismatches));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  end

endmodule
