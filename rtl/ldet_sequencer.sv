// Slot and window sequencer at the centre of the block. A slot counter runs from the end of
// core reset two edges ahead of the input register and announces each accepted slot on
// out_accept. The input register takes the accepted beats, numbers the windows and tags each
// with the active level bank. After a level broadcast has reached every engine, the banks
// switch at the next window start, and the set's scale with them; the inactive bank is free
// again once the last window tagged with it has made its last branch-metric read.
module ldet_sequencer
  import ldet_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic        clk,
  input  logic        reset,

  // Sample port
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_accept,

  // Input register
  output logic [31:0] beat_data,
  output logic        beat_valid,
  output logic        beat_accepted,
  output logic [1:0]  beat_engine,
  output logic [2:0]  beat_index,
  output logic        beat_tag,
  output logic [1:0]  beat_scale,

  // Level transfer
  input  logic        levels_load,
  input  logic [1:0]  set_scale,
  output logic        inactive_bank,
  output logic        bank_free,
  output logic        switch_done,
  output logic [15:0] switch_window,
  output logic        dropped
);

  localparam logic [31:0] ACCEPTED = accepted_phases(ENGINES);
  localparam int BROADCAST_CYCLES = ENGINES + 4;
  localparam int LAST_USE = last_level_use(ENGINES);
  localparam logic [6:0] AGE_LIMIT = 7'd127;

  logic       running;
  logic [4:0] lead_phase;
  logic [4:0] lead_phase_next;
  logic       accept_next;
  logic [4:0] phase_next;
  logic       window_start_next;
  logic [15:0] window_count;
  logic       active;
  logic [3:0] broadcast_count;
  logic       switch_pending;
  logic [1:0][6:0] bank_age;

  // Slot counter
  // After the first edge out of reset, lead_phase is the phase of the slot two edges ahead.
  assign lead_phase_next = running ? lead_phase + 5'd1 : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      lead_phase <= 5'd0;
      out_accept <= 1'b0;
      accept_next <= 1'b0;
    end else begin
      running <= 1'b1;
      lead_phase <= lead_phase_next;
      out_accept <= ACCEPTED[lead_phase_next];
      accept_next <= out_accept;
    end
  end

  always_ff @(posedge clk) begin
    phase_next <= lead_phase;
  end

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_accepted <= 1'b0;
    end else begin
      beat_valid <= in_valid && accept_next;
      beat_accepted <= accept_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_engine <= 2'(engine_of(ENGINES, int'(phase_next)));
    beat_index <= 3'(beat_of(ENGINES, int'(phase_next)));
  end

  // A beat offered in an idle slot is dropped. The two edges after reset carry no slot.
  if (ENGINES == 3) begin : g_dropped
    logic slot_next;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_next <= 1'b0;
        dropped <= 1'b0;
      end else begin
        slot_next <= running;
        if (in_valid && slot_next && !accept_next) begin
          dropped <= 1'b1;
        end
      end
    end
  end else begin : g_no_dropped
    assign dropped = 1'b0;
  end

  // Windows and bank tags
  // The active bank at a window's first beat is that window's tag for all three recursions.
  assign window_start_next = accept_next && (beat_of(ENGINES, int'(phase_next)) == 0);
  assign beat_tag = active;
  assign inactive_bank = !active;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= 16'd0;
      active <= 1'b0;
      beat_scale <= 2'd0;
      switch_pending <= 1'b0;
      switch_done <= 1'b0;
    end else begin
      switch_done <= 1'b0;
      if (broadcast_count == 4'd1) begin
        switch_pending <= 1'b1;
      end
      if (window_start_next) begin
        window_count <= window_count + 16'd1;
        if (switch_pending) begin
          active <= !active;
          beat_scale <= set_scale;
          switch_pending <= 1'b0;
          switch_done <= 1'b1;
        end
      end
    end
  end

  // The switch window has no reset: the APB side may be capturing it while a core reset
  // arrives, and it must not change under that capture.
  always_ff @(posedge clk) begin
    if (!reset && window_start_next && switch_pending) begin
      switch_window <= window_count;
    end
  end

  // Broadcast in flight: the last word reaches the last engine's bank ENGINES + 3 edges after
  // levels_load is seen.
  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_count <= 4'd0;
    end else if (levels_load) begin
      broadcast_count <= 4'(BROADCAST_CYCLES);
    end else if (broadcast_count != 4'd0) begin
      broadcast_count <= broadcast_count - 4'd1;
    end
  end

  // Edges since the last window tagged with each bank entered, saturating
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_age[b] <= AGE_LIMIT;
      end else if (window_start_next && (active ^ switch_pending) == 1'(b)) begin
        bank_age[b] <= 7'd0;
      end else if (bank_age[b] != AGE_LIMIT) begin
        bank_age[b] <= bank_age[b] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_free <= 1'b0;
    end else begin
      bank_free <= !levels_load && (broadcast_count == 4'd0) && !switch_pending && (bank_age[!active] >= 7'(LAST_USE));
    end
  end

  // Assertions
  // They hold from the first reset on.
  logic armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  // R1: the broadcast never writes a bank that a window in flight is still reading.
  broadcast_bank_drained: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1)
    (levels_load || broadcast_count != 4'd0) |-> (bank_age[!active] >= 7'(LAST_USE))
  );

endmodule
