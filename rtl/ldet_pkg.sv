// Sizes and window schedule shared by the ldet datapath
package ldet_pkg;

  localparam int BEATS = 8;
  localparam int EPOCH = 32;

  // Slot pattern
  // Engine e takes the window that starts at slot window_start(e) of every 32-slot epoch.
  function automatic int window_start(int engines, int engine);
    if (engines == 3) begin
      return 11 * engine;
    end
    return 8 * engine;
  endfunction

  // Slots from the start of engine e's window to the start of the next window
  function automatic int window_gap(int engines, int engine);
    if (engine == engines - 1) begin
      return EPOCH - window_start(engines, engine);
    end
    return window_start(engines, engine + 1) - window_start(engines, engine);
  endfunction

  function automatic bit slot_accepted(int engines, int phase);
    for (int engine = 0; engine < engines; engine++) begin
      if (phase >= window_start(engines, engine) && phase < window_start(engines, engine) + BEATS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] accepted_phases(int engines);
    logic [31:0] mask;
    for (int phase = 0; phase < EPOCH; phase++) begin
      mask[phase] = slot_accepted(engines, phase);
    end
    return mask;
  endfunction

  // Engine and beat of an accepted slot phase
  function automatic int engine_of(int engines, int phase);
    int engine;
    engine = 0;
    for (int candidate = 1; candidate < engines; candidate++) begin
      if (phase >= window_start(engines, candidate)) begin
        engine = candidate;
      end
    end
    return engine;
  endfunction

  function automatic int beat_of(int engines, int phase);
    return phase - window_start(engines, engine_of(engines, phase));
  endfunction

  // Window schedule
  // Times are edges counted from the edge at which the window's first beat enters the input
  // register. The three-engine build waits up to three slots longer for the next window, so
  // everything from the warm-up on moves three edges later, and the forward pass with it.
  function automatic int schedule_delay(int engines);
    return engines == 3 ? 3 : 0;
  endfunction

  // Sample 0 into the forward recursion's metric unit
  function automatic int forward_first_load(int engines);
    return 14 + schedule_delay(engines);
  endfunction

  // Sample 31 of the next window into the warm-up's metric unit
  function automatic int unit_first_load(int engines);
    return 17 + schedule_delay(engines);
  endfunction

  // Branch metrics of sample 0 in the backward pass, the window's last use of its levels
  function automatic int last_level_use(int engines);
    return unit_first_load(engines) + 64;
  endfunction

  // Input register to output register
  function automatic int latency(int engines);
    return unit_first_load(engines) + 70;
  endfunction

  // Sample buffer read leads
  // A stream's word is read this many edges before its first sample enters the metric unit.
  // The leads give the streams of one SRAM different phases of the eight-edge word period.
  // Stream 0 is the forward recursion, streams 1 and 2 are the backward units of even and odd
  // windows.
  function automatic int read_lead(int engines, int engine, int stream);
    if (engines == 3) begin
      if (engine == 1 && stream == 0) begin
        return 6;
      end
      return stream == 2 ? 5 : 4;
    end
    if (engine % 2 == 0) begin
      return stream == 2 ? 5 : 4;
    end
    case (stream)
      0: return 5;
      1: return 6;
      default: return 9;
    endcase
  endfunction

endpackage
