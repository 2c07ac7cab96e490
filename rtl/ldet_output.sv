// Output stage. Each engine's LLRs arrive sample 31 first through a lane register and go into
// that engine's 32-entry reversal buffer, with the beat order reversed in odd windows so that
// a window's writes never overtake the previous window's reads. Beats are read back in slot
// order, and the output register applies the scaled tanh table and zeroes every beat that was
// erased, idle or lost to a reset. The scale of a set follows its first window to the output
// register through two pending slots, which count down the latency from the switch. From a
// core reset until the first beat of the first window scored with a set transferred since that
// reset, every beat leaves as zero.
module ldet_output
  import ldet_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    beat_valid,
  input  logic [ENGINES-1:0][7:0] engine_llr,
  input  logic                    switch_done,
  input  logic [1:0]              beat_scale,
  output logic                    out_valid,
  output logic [31:0]             out_llr,
  output logic [23:0]             out_soft
);

  localparam int LATENCY = latency(ENGINES);
  localparam int UNIT_LOAD = unit_first_load(ENGINES);
  localparam logic [5:0] READ_RESET = 6'((-LATENCY - 1) & 63);
  localparam logic [31:0] ACCEPTED = accepted_phases(ENGINES);

  logic [ENGINES-1:0][7:0]        lane;
  logic [ENGINES-1:0][31:0][7:0]  entries;
  logic [5:0]                     read_count;
  logic [4:0]                     read_phase;
  logic [1:0]                     read_engine;
  logic [2:0]                     read_beat;
  logic [2:0]                     read_row;
  logic                           read_accepted;
  logic [3:0][7:0]                read_llr;
  logic [LATENCY-2:0]             valid_delay;

  // Lane registers on the long wires from the engines
  always_ff @(posedge clk) begin
    lane <= engine_llr;
  end

  // Assertions hold from the first reset on.
  logic armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  // Reversal buffers
  // The LLR of sample j of a window leaves its engine's lane at edge 69 - j after the unit
  // start, which this counter follows per engine.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam logic [5:0] WRITE_RESET = 6'((-window_start(ENGINES, e) - UNIT_LOAD - 40) & 63);

    logic [5:0]       write_count;
    logic [4:0]       sample;
    logic [4:0]       entry;
    logic [31:0][7:0] buffer;
    logic [31:0]      unread;
    logic             reading;
    logic             bypassed;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_count <= WRITE_RESET;
      end else begin
        write_count <= write_count + 6'd1;
      end
    end

    assign sample = ~write_count[4:0];
    assign entry = {sample[4:2] ^ {3{write_count[5]}}, sample[1:0]};

    always_ff @(posedge clk) begin
      buffer[entry] <= lane[e];
    end

    assign entries[e] = buffer;

    // R5: an entry is written only after the previous window's beat has been read from it.
    assign reading = read_accepted && (read_engine == 2'(e)) && (entry[4:2] == read_row);
    assign bypassed = reading && (read_beat == 3'd0) && (entry[1:0] == 2'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        unread <= '0;
      end else begin
        for (int k = 0; k < 32; k++) begin
          if (read_accepted && read_engine == 2'(e) && 3'(k >> 2) == read_row) begin
            unread[k] <= 1'b0;
          end
        end
        unread[entry] <= !bypassed;
      end
    end

    entry_read_before_write: assert property (
      @(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1)
      !unread[entry] || reading
    );
  end

  // Read side: the slot that reaches the output register at the next edge but one
  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= READ_RESET;
    end else begin
      read_count <= read_count + 6'd1;
    end
  end

  assign read_phase = read_count[4:0];
  assign read_engine = 2'(engine_of(ENGINES, int'(read_phase)));
  assign read_beat = 3'(beat_of(ENGINES, int'(read_phase)));
  assign read_row = read_beat ^ {3{read_count[5]}};
  assign read_accepted = ACCEPTED[read_phase];

  // Sample 0 of a window is written at the edge that reads its beat, so it comes from the lane.
  // The magnitude below reads the same selected word, which the keep holds as one net.
  (* keep *) logic [3:0][7:0] read_next;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (l == 0 && read_beat == 3'd0) begin
        read_next[l] = lane[read_engine];
      end else begin
        read_next[l] = entries[read_engine][{read_row, 2'(l)}];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_llr <= read_next;
  end

  // The LLR magnitude is taken here, beside the read register, because the scaled index and
  // the table leave the output register's path no time for the negation.
  logic [3:0][6:0] read_magnitude;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      read_magnitude[l] <= read_next[l][7] ? 7'(-read_next[l]) : read_next[l][6:0];
    end
  end

  // Beat valid from the input register, delayed to the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-3:0], beat_valid};
    end
  end

  // Scale of the beat in the output register
  // The first beat of a set's first window enters the input register at the edge that raises
  // switch_done and reaches the output register LATENCY edges later. Switches come at least
  // 88 edges apart with four engines, as the scale-slot proof shows, and 85 with three, the
  // closest pair that the scale_switch run reaches. That is more than half the latency, so two
  // slots are enough.
  localparam logic [6:0] SCALE_DELAY = 7'(LATENCY - 2);

  logic [1:0][1:0] pending_scale;
  logic [1:0][6:0] pending_count;
  logic [1:0]      pending_load;
  logic [1:0]      scale;

  assign pending_load[0] = switch_done && (pending_count[0] == 7'd0);
  assign pending_load[1] = switch_done && (pending_count[0] != 7'd0);

  for (genvar s = 0; s < 2; s++) begin : g_pending
    always_ff @(posedge clk) begin
      if (reset) begin
        pending_count[s] <= 7'd0;
      end else if (pending_load[s]) begin
        pending_count[s] <= SCALE_DELAY;
      end else if (pending_count[s] != 7'd0) begin
        pending_count[s] <= pending_count[s] - 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (pending_load[s]) begin
        pending_scale[s] <= beat_scale;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scale <= 2'd0;
    end else if (pending_count[0] == 7'd1) begin
      scale <= pending_scale[0];
    end else if (pending_count[1] == 7'd1) begin
      scale <= pending_scale[1];
    end
  end

  // Level set in force
  // Set at the edge where the output register takes the scale of a new set, which is the first
  // beat of that set's first window, and cleared only by the core reset. Until then the engines
  // ran on the zero levels that the reset left in both banks, and their beats leave as zero.
  logic levels_in_force;

  always_ff @(posedge clk) begin
    if (reset) begin
      levels_in_force <= 1'b0;
    end else if (pending_count[0] == 7'd1 || pending_count[1] == 7'd1) begin
      levels_in_force <= 1'b1;
    end
  end

  pending_slot_free: assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1)
    switch_done |-> (pending_count[0] == 7'd0) || (pending_count[1] == 7'd0)
  );

  // Output register
  logic [3:0][5:0] symbol;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [6:0] magnitude;
    logic [5:0] index;
    logic [4:0] table_value;

    assign magnitude = read_magnitude[l];

    // Scale 0 is release 1.0's index, 1 and 2 saturate at entry 63
    always_comb begin
      case (scale)
        2'd0:    index = 6'(magnitude >> 1);
        2'd1:    index = magnitude[6] ? 6'd63 : magnitude[5:0];
        2'd2:    index = (magnitude[6:5] != 2'd0) ? 6'd63 : {magnitude[4:0], 1'b0};
        default: index = 6'(magnitude >> 2);
      endcase
    end

    ldet_tanh_table u_table (
      .index (index),
      .value (table_value)
    );

    assign symbol[l] = read_llr[l][7] ? 6'(-{1'b0, table_value}) : {1'b0, table_value};
  end

  logic beat_out;

  assign beat_out = valid_delay[LATENCY-2] && levels_in_force;

  always_ff @(posedge clk) begin
    if (reset || !beat_out) begin
      out_llr <= 32'd0;
      out_soft <= 24'd0;
    end else begin
      out_llr <= read_llr;
      out_soft <= symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= beat_out;
    end
  end

endmodule
