// Stimulus helpers for the ldet testbenches
package ldet_tb_pkg;
  import ldet_model_pkg::*;

  // Deterministic generator, independent of the simulator's own seeding
  class ldet_random;
    logic [31:0] state;

    function new(int seed = 1);
      state = 32'h9e37_79b9 ^ 32'(seed);
      if (state == 0) state = 32'h1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Roughly Gaussian, from the sum of four uniform draws
    function int noise(int amplitude);
      int sum;
      sum = 0;
      for (int i = 0; i < 4; i++) sum += below(2 * amplitude + 1) - amplitude;
      return sum / 2;
    endfunction
  endclass

  // Partial-response channel that turns written bits into equalized samples
  class ldet_channel;
    int taps[4];
    int amplitude;
    bit history[3];
    ldet_random random;

    function new(ldet_random random, int h0, int h1, int h2, int h3, int amplitude);
      this.random = random;
      taps = '{h0, h1, h2, h3};
      this.amplitude = amplitude;
      history = '{0, 0, 0};
    endfunction

    function logic [7:0] sample(bit written);
      int value;
      value = written ? taps[0] : -taps[0];
      for (int t = 1; t < 4; t++) value += history[t - 1] ? taps[t] : -taps[t];
      history[2] = history[1];
      history[1] = history[0];
      history[0] = written;
      if (amplitude > 0) value += random.noise(amplitude);
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      return 8'(value);
    endfunction

    function level_set_t levels();
      return target_levels(taps[0], taps[1], taps[2], taps[3]);
    endfunction
  endclass

  // Accepted beats between two core resets, with the model that scores them
  class ldet_segment;
    int start_edge;
    int slot0_edge;
    int end_edge;
    ldet_model model;
    int dropped_edges[$];

    function new(int start_edge, int engines);
      this.start_edge = start_edge;
      slot0_edge = start_edge + 2;
      end_edge = 32'h7fff_ffff;
      model = new(engines);
    endfunction
  endclass

  // Checkers bound into the design report through here, so that the bench fails on them
  string check_errors[$];

  function automatic void check_error(string message);
    check_errors.push_back(message);
  endfunction

  // The bench sets gates_idle before every core edge at which no clock gate may pass an edge,
  // and the monitor of each cell counts its edges
  localparam int GATES_MAX = 64;

  bit gates_idle = 1'b0;
  int gate_count = 0;
  string gate_names[GATES_MAX];
  int gate_edges[GATES_MAX];
  int gate_idle_edges[GATES_MAX];

  function automatic int gate_register(string name);
    if (gate_count == GATES_MAX) begin
      check_error($sformatf("more than %0d clock gates", GATES_MAX));
      return GATES_MAX - 1;
    end
    gate_names[gate_count] = name;
    gate_edges[gate_count] = 0;
    gate_idle_edges[gate_count] = 0;
    gate_count++;
    return gate_count - 1;
  endfunction

  // Read-buffer checkers, one per engine
  int buffer_check_count = 0;
  longint buffer_reads_checked = 0;
  longint buffer_reads_late = 0;

  // Level-gate checker in the output stage: the output register as it would be without the
  // gate, the gate itself and the bank switch, as they stand between two core edges
  int levels_check_count = 0;
  beat_result_t ungated_out = '0;
  bit levels_in_force_now = 1'b0;
  bit switch_done_now = 1'b0;

endpackage
