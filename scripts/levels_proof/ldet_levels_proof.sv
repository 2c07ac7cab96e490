// Two mutants of the output stage behind the level gate, as properties for the model checker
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
// levels_in_force set from the first slot alone differs from the RTL only then.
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

  (* keep *) logic [2:0] proof_bad;

  assign proof_bad[0] = armed && ((switch_done && clean_edges == 7'd0) || slot_early != 2'b00 || (levels_in_force && !clean));
  assign proof_bad[1] = armed && clean && (unreset_delay[LATENCY-2] != valid_delay[LATENCY-2]);
  assign proof_bad[2] = armed && !reset && !levels_in_force && (pending_count[1] == 7'd1) && (pending_count[0] != 7'd1);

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
