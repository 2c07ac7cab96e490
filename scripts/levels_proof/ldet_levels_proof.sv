// Two mutants of the output stage behind the level gate, as properties for the model checker
//
// Bit 0 of proof_bad rises when the output register would take a different valid term from a
// copy of valid_delay that has no reset, while levels_in_force lets that term through. The copy
// shifts as the lost-reset mutant would. Both take the same beat_valid, and valid_delay reaches
// no other register, so if the bit never rises once the core has been reset, the mutant changes
// no output.
//
// Bit 1 rises when the second pending scale slot alone would set levels_in_force. A
// levels_in_force set from the first slot alone differs from the RTL only then.
module ldet_levels_proof #(
  parameter int LATENCY = 87
) (
  input logic                 clk,
  input logic                 reset,
  input logic                 beat_valid,
  input logic [LATENCY-2:0]   valid_delay,
  input logic [1:0][6:0]      pending_count,
  input logic                 levels_in_force
);

  // Checked from the first core reset on, from any start state
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  logic [LATENCY-2:0] unreset_delay;

  always_ff @(posedge clk) begin
    unreset_delay <= {unreset_delay[LATENCY-3:0], beat_valid};
  end

  (* keep *) logic [1:0] proof_bad;

  assign proof_bad[0] = armed && !reset && levels_in_force && (unreset_delay[LATENCY-2] != valid_delay[LATENCY-2]);
  assign proof_bad[1] = armed && !reset && !levels_in_force && (pending_count[1] == 7'd1) && (pending_count[0] != 7'd1);

endmodule

bind ldet_output ldet_levels_proof #(
  .LATENCY (LATENCY)
) u_levels_proof (
  .clk             (clk),
  .reset           (reset),
  .beat_valid      (beat_valid),
  .valid_delay     (valid_delay),
  .pending_count   (pending_count),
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
