// Bit-exact reference model of the ldet loop detector
package ldet_model_pkg;

  localparam int SAMPLES = 32;
  localparam int BEATS = 8;
  localparam int LANES = 4;
  localparam int STATES = 8;
  localparam int LABELS = 16;

  // Level p sits in bits 8p+7:8p, as in LEVEL0 to LEVEL3.
  typedef logic [LABELS-1:0][7:0] level_set_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] llr;
    logic [23:0] symbol;
  } beat_result_t;

  // ID register: code, version and engine count
  localparam logic [15:0] ID_CODE = 16'h4C44;
  localparam logic [7:0]  ID_VERSION = 8'h03;

  function automatic logic [31:0] id_value(int engines);
    return {ID_CODE, ID_VERSION, 8'(engines)};
  endfunction

  // SWITCH after a transfer. An APB reset between the core's copy and the acknowledge clears
  // SWITCH, and the transfer is never captured, so SWITCH reads 0 although the core switched.
  function automatic logic [31:0] switch_value(int window, bit acknowledged);
    return acknowledged ? {16'd0, 16'(window)} : 32'd0;
  endfunction

  // Slot pattern and latency
  function automatic bit slot_accepted(int slot, int engines);
    int phase;
    if (engines == 4) return 1'b1;
    phase = int'(slot % 32);
    return phase <= 7 || (phase >= 11 && phase <= 18) || (phase >= 22 && phase <= 29);
  endfunction

  function automatic int latency(int engines);
    return engines == 3 ? 90 : 87;
  endfunction

  // Number of accepted slots before slot n
  function automatic int accepted_before(int slot, int engines);
    int count;
    if (engines == 4) return slot;
    count = (slot / 32) * 24;
    for (int s = (slot / 32) * 32; s < slot; s++)
      if (slot_accepted(s, engines)) count++;
    return count;
  endfunction

  // Arithmetic
  function automatic int branch_metric(logic [7:0] sample, logic [7:0] level);
    int difference;
    int scaled;
    difference = int'($signed(sample)) - int'($signed(level));
    scaled = (difference * difference) >>> 4;
    return scaled > 31 ? 31 : scaled;
  endfunction

  function automatic logic [7:0] acs(logic [7:0] c0, logic [7:0] c1);
    logic [7:0] difference;
    difference = c1 - c0;
    return difference >= 8'd128 ? c1 : c0;
  endfunction

  function automatic int signed8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int saturate_llr(int value);
    if (value > 127) return 127;
    if (value < -127) return -127;
    return value;
  endfunction

  // The model evaluates tanh itself rather than copying the table.
  function automatic int tanh_entry(int index);
    real centre;
    centre = (2.0 * index + 0.5) / 32.0;
    return int'($floor(31.0 * $tanh(centre) + 0.5));
  endfunction

  // Table index of a 7-bit LLR magnitude under a soft-symbol scale. Scale 0 is the plain
  // index, and scales 1 and 2 saturate at entry 63.
  function automatic int table_index(int magnitude, int scale);
    case (scale)
      1: return magnitude > 63 ? 63 : magnitude;
      2: return 2 * magnitude > 63 ? 63 : 2 * magnitude;
      3: return magnitude >> 2;
      default: return magnitude >> 1;
    endcase
  endfunction

  function automatic int soft_symbol(int llr, int scale = 0);
    int magnitude;
    int value;
    magnitude = llr < 0 ? -llr : llr;
    value = tanh_entry(table_index(magnitude, scale));
    return llr < 0 ? -value : value;
  endfunction

  // Written bits to reference levels, r[p] = sum of h[t] (2 b[j-t] - 1)
  function automatic level_set_t target_levels(int h0, int h1, int h2, int h3);
    level_set_t levels;
    int taps[4];
    int sum;
    taps = '{h0, h1, h2, h3};
    for (int p = 0; p < LABELS; p++) begin
      sum = 0;
      for (int t = 0; t < 4; t++)
        sum += ((p >> (3 - t)) & 1) != 0 ? taps[t] : -taps[t];
      levels[p] = 8'(sum);
    end
    return levels;
  endfunction

  // One segment of accepted beats since a core reset
  class ldet_model;
    int engines;

    logic        beat_valid[$];
    logic [31:0] beat_data[$];

    int         switch_window[$];
    level_set_t switch_levels[$];
    int         switch_scale[$];

    bit          window_known[int];
    logic [255:0] window_llr[int];

    // First window scored with a set transferred since the core reset. Every beat of an
    // earlier window leaves as zero.
    int gate_window;

    // Loop bounds are kept in variables so that simulators compile the loops as loops, not unrolled.
    int samples;
    int states;
    int labels;

    function new(int engines = 4);
      this.engines = engines;
      samples = SAMPLES;
      states = STATES;
      labels = LABELS;
      gate_window = 32'h7fff_ffff;
    endfunction

    function void clear();
      beat_valid.delete();
      beat_data.delete();
      switch_window.delete();
      switch_levels.delete();
      switch_scale.delete();
      forget();
    endfunction

    function void forget();
      window_known.delete();
      window_llr.delete();
      gate_window = 32'h7fff_ffff;
      foreach (switch_window[i])
        if (switch_window[i] < gate_window) gate_window = switch_window[i];
    endfunction

    function bit levels_in_force(int window);
      return window >= gate_window;
    endfunction

    function void push_beat(logic valid, logic [31:0] data);
      beat_valid.push_back(valid);
      beat_data.push_back(data);
    endfunction

    function int beat_count();
      return beat_valid.size();
    endfunction

    // A set scores every window from first_window on, its scale included, until the next switch.
    function void add_switch(int first_window, level_set_t levels, int scale = 0);
      switch_window.push_back(first_window);
      switch_levels.push_back(levels);
      switch_scale.push_back(scale);
      forget();
    endfunction

    function void clear_switches();
      switch_window.delete();
      switch_levels.delete();
      switch_scale.delete();
      forget();
    endfunction

    function level_set_t levels_of(int window);
      level_set_t levels;
      levels = '0;
      foreach (switch_window[i])
        if (switch_window[i] <= window) levels = switch_levels[i];
      return levels;
    endfunction

    // Scale 0 before the first switch, as after a core reset
    function int scale_of(int window);
      int scale;
      scale = 0;
      foreach (switch_window[i])
        if (switch_window[i] <= window) scale = switch_scale[i];
      return scale;
    endfunction

    // Branch metrics of a window; beats not yet pushed count as erased
    function void window_metrics(int window, output int bm[SAMPLES][LABELS]);
      level_set_t levels;
      int beat;
      logic [7:0] sample;
      levels = levels_of(window);
      for (int j = 0; j < samples; j++) begin
        beat = window * BEATS + j / LANES;
        for (int p = 0; p < labels; p++) bm[j][p] = 0;
        if (beat < beat_valid.size() && beat_valid[beat] === 1'b1) begin
          sample = beat_data[beat][8 * (j % LANES) +: 8];
          for (int p = 0; p < labels; p++) bm[j][p] = branch_metric(sample, levels[p]);
        end
      end
    endfunction

    function logic [255:0] compute_window(int window);
      int bm[SAMPLES][LABELS];
      int next_bm[SAMPLES][LABELS];
      logic [7:0] forward[SAMPLES + 1][STATES];
      logic [7:0] warm[STATES];
      logic [7:0] backward[SAMPLES + 1][STATES];
      logic [7:0] previous[STATES];
      logic [7:0] c0;
      logic [7:0] c1;
      int a_ref[STATES];
      int b_ref[STATES];
      int sum;
      int m0;
      int m1;
      logic [255:0] result;

      window_metrics(window, bm);
      window_metrics(window + 1, next_bm);

      // Forward
      for (int s = 0; s < states; s++) forward[0][s] = 8'd0;
      for (int j = 0; j < samples; j++)
        for (int t = 0; t < states; t++) begin
          c0 = forward[j][(t & 3) << 1] + 8'(bm[j][((t >> 2) << 3) | ((t & 3) << 1)]);
          c1 = forward[j][((t & 3) << 1) | 1] + 8'(bm[j][((t >> 2) << 3) | ((t & 3) << 1) | 1]);
          forward[j + 1][t] = acs(c0, c1);
        end

      // Warm-up over the next window
      for (int s = 0; s < states; s++) warm[s] = 8'd0;
      for (int j = samples - 1; j >= 0; j--) begin
        previous = warm;
        for (int s = 0; s < states; s++) begin
          c0 = previous[s >> 1] + 8'(next_bm[j][s]);
          c1 = previous[4 | (s >> 1)] + 8'(next_bm[j][8 | s]);
          warm[s] = acs(c0, c1);
        end
      end

      // Backward
      backward[SAMPLES] = warm;
      for (int j = samples - 1; j >= 0; j--)
        for (int s = 0; s < states; s++) begin
          c0 = backward[j + 1][s >> 1] + 8'(bm[j][s]);
          c1 = backward[j + 1][4 | (s >> 1)] + 8'(bm[j][8 | s]);
          backward[j][s] = acs(c0, c1);
        end

      // LLR with both metrics referred to state 0
      for (int j = 0; j < samples; j++) begin
        for (int s = 0; s < states; s++) begin
          a_ref[s] = signed8(forward[j][s] - forward[j][0]);
          b_ref[s] = signed8(backward[j + 1][s] - backward[j + 1][0]);
        end
        m0 = 1 << 20;
        m1 = 1 << 20;
        for (int s = 0; s < states; s++) begin
          sum = a_ref[s] + bm[j][s] + b_ref[s >> 1];
          if (sum < m0) m0 = sum;
          sum = a_ref[s] + bm[j][8 | s] + b_ref[4 | (s >> 1)];
          if (sum < m1) m1 = sum;
        end
        result[8 * j +: 8] = 8'(saturate_llr(m0 - m1));
      end
      return result;
    endfunction

    function logic [255:0] window_result(int window);
      logic [255:0] result;
      if (window_known.exists(window)) return window_llr[window];
      result = compute_window(window);
      // Cache only once the next window is complete, because the warm-up reads it.
      if ((window + 2) * BEATS <= beat_valid.size()) begin
        window_known[window] = 1'b1;
        window_llr[window] = result;
      end
      return result;
    endfunction

    // With gated clear, the beat as the engines and the tanh table give it, before the level gate
    function beat_result_t beat(int index, bit gated = 1'b1);
      beat_result_t result;
      logic [255:0] llrs;
      int llr;
      int scale;
      result = '0;
      if (index < 0 || index >= beat_valid.size() || beat_valid[index] !== 1'b1) return result;
      if (gated && !levels_in_force(index / BEATS)) return result;
      llrs = window_result(index / BEATS);
      scale = scale_of(index / BEATS);
      result.valid = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        llr = signed8(llrs[8 * (LANES * (index % BEATS) + l) +: 8]);
        result.llr[8 * l +: 8] = 8'(llr);
        result.symbol[6 * l +: 6] = 6'(soft_symbol(llr, scale));
      end
      return result;
    endfunction
  endclass

endpackage
