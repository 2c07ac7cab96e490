// Mutants of the output stage behind the level gate, as properties for the model checker
//
// The lost-reset mutant of valid_delay differs from the RTL only in bits that were in the
// register at a core reset edge, and the output register reads its last bit, so it can differ
// there only within LATENCY - 2 edges after a core reset edge. Bit 0 of proof_bad rises when
// levels_in_force is set that soon after a core reset. Bit 1 rises when a copy of valid_delay
// without reset differs from it in the last bit later than that. Together they show that the
// mutant changes no output.
//
// Bit 0 carries the invariants that make it inductive: a switch comes at least one edge after
// a core reset, and a pending slot loads LATENCY - 2 one edge after its switch, so the slot's
// count and the edges since the reset add up to at least LATENCY while it counts. The slot
// that reaches 1 sets levels_in_force at the next edge, LATENCY - 1 or more edges after the
// reset.
//
// Bit 2 rises when the second pending scale slot alone would set levels_in_force. A
// levels_in_force set from the first slot alone differs from the RTL only then. It carries the
// invariant that makes it inductive: until levels_in_force is set, the second slot counts only
// behind the first, because it loads only while the first counts.
//
// Bit 3 rises when a copy of levels_in_force that is set one or two edges early would let a
// valid beat through where the RTL holds it back. With three engines the two slots before every
// window are idle, so the bit never rises. It carries its own invariants: a switch follows two
// idle slots, a mark that travels beside valid_delay from each switch keeps those two slots in
// view, a pending slot's count points at its mark, the slots keep the order of bit 2, and the
// early copy differs from levels_in_force exactly while a slot counts down to 1. With four
// engines the first of these fails, and the bench sees such a gate at the ports instead.
module ldet_levels_proof #(
  parameter int LATENCY = 87
) (
  input logic                 clk,
  input logic                 reset,
  input logic                 beat_valid,
  input logic [LATENCY-2:0]   valid_delay,
  input logic [1:0][6:0]      pending_count,
  input logic                 switch_done,
  input logic                 levels_in_force
);

  // Checked from the first core reset on, from any start state
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  // Edges since the last edge in core reset, saturating
  logic [6:0] clean_edges;

  always_ff @(posedge clk) begin
    if (reset) begin
      clean_edges <= 7'd0;
    end else if (clean_edges != 7'd127) begin
      clean_edges <= clean_edges + 7'd1;
    end
  end

  logic [LATENCY-2:0] unreset_delay;

  always_ff @(posedge clk) begin
    unreset_delay <= {unreset_delay[LATENCY-3:0], beat_valid};
  end

  logic       clean;
  logic [1:0] slot_early;

  assign clean = clean_edges >= 7'(LATENCY - 1);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_early[s] = pending_count[s] != 7'd0 && !clean && 8'(clean_edges) + 8'(pending_count[s]) < 8'(LATENCY);
  end

  logic [1:0] early_in_force;

  for (genvar k = 0; k < 2; k++) begin : g_early
    always_ff @(posedge clk) begin
      if (reset) begin
        early_in_force[k] <= 1'b0;
      end else if (pending_count[0] == 7'(k + 2) || pending_count[1] == 7'(k + 2)) begin
        early_in_force[k] <= 1'b1;
      end
    end
  end

  // Switch marks, aligned with valid_delay: the first beat of a switch window is in
  // valid_delay[i] when switch_mark[i] is set, and a slot that counts c has its mark at
  // LATENCY - 2 - c.
  logic [LATENCY-3:0] switch_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      switch_mark <= '0;
    end else begin
      switch_mark <= {switch_mark[LATENCY-4:0], switch_done};
    end
  end

  logic [LATENCY-3:0] idle_before;
  logic [1:0]         count_unmarked;
  logic [1:0]         early_unexplained;

  for (genvar i = 0; i < LATENCY - 2; i++) begin : g_mark
    if (i + 2 <= LATENCY - 2) begin : g_two
      assign idle_before[i] = !switch_mark[i] || (!valid_delay[i + 1] && !valid_delay[i + 2]);
    end else begin : g_one
      assign idle_before[i] = !switch_mark[i] || !valid_delay[i + 1];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_count
    assign count_unmarked[s] = pending_count[s] >= 7'd1 && pending_count[s] <= 7'(LATENCY - 2)
                               && !switch_mark[7'(LATENCY - 2) - pending_count[s]];
  end

  for (genvar k = 0; k < 2; k++) begin : g_explained
    logic counting_down;

    assign counting_down = (pending_count[0] >= 7'd1 && pending_count[0] <= 7'(k + 1))
                           || (pending_count[1] >= 7'd1 && pending_count[1] <= 7'(k + 1));
    assign early_unexplained[k] = early_in_force[k] ? !levels_in_force && !counting_down
                                                    : levels_in_force || counting_down;
  end

  // Neither slot counts above its load, and while levels_in_force is clear the second slot
  // counts only behind the first.
  logic slots_in_order;

  assign slots_in_order = pending_count[0] <= 7'(LATENCY - 2) && pending_count[1] <= 7'(LATENCY - 2)
                          && (levels_in_force || pending_count[1] == 7'd0
                              || (pending_count[0] != 7'd0 && pending_count[0] < pending_count[1]));

  logic early_invariants;

  assign early_invariants = !(switch_done && (valid_delay[0] || valid_delay[1])) && (&idle_before)
                            && count_unmarked == 2'b00 && early_unexplained == 2'b00 && slots_in_order;

  (* keep *) logic [3:0] proof_bad;

  assign proof_bad[0] = armed && ((switch_done && clean_edges == 7'd0) || slot_early != 2'b00 || (levels_in_force && !clean));
  assign proof_bad[1] = armed && clean && (unreset_delay[LATENCY-2] != valid_delay[LATENCY-2]);
  assign proof_bad[2] = armed && !reset && (!slots_in_order
                                             || (!levels_in_force && (pending_count[1] == 7'd1) && (pending_count[0] != 7'd1)));
  assign proof_bad[3] = armed && !reset && (!early_invariants
                                             || (valid_delay[LATENCY-2] && (early_in_force != {2{levels_in_force}})));

endmodule

bind ldet_output ldet_levels_proof #(
  .LATENCY (LATENCY)
) u_levels_proof (
  .clk             (clk),
  .reset           (reset),
  .beat_valid      (beat_valid),
  .valid_delay     (valid_delay),
  .pending_count   (pending_count),
  .switch_done     (switch_done),
  .levels_in_force (levels_in_force)
);

// Functional mode with every other input free and the outputs left open
module ldet_levels_proof_top #(
  parameter int ENGINES = 4
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        in_valid,
  input logic [31:0] in_data,
  input logic        pclk,
  input logic        presetn,
  input logic        apb_sel,
  input logic        apb_enable,
  input logic        apb_write,
  input logic [11:0] apb_addr,
  input logic [31:0] apb_wdata,
  input logic [7:0]  scan_in
);

  ldet #(
    .ENGINES (ENGINES)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .out_accept (),
    .out_valid  (),
    .out_llr    (),
    .out_soft   (),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr (),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   ()
  );

endmodule
