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

endpackage
