// Reset synchronizer with a bypass for scan
module ldet_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic reset_n_synchronized;
  logic reset_n_registered;
  logic reset_n_selected;

  ldet_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_synchronized)
  );

  // Reset tree driver
  always_ff @(posedge clk) begin
    reset_n_registered <= reset_n_synchronized;
  end

  // The pin drives the reset directly in test mode, so that scan controls every reset. The
  // select is a kit cell because synthesis builds a plain multiplexer with a consensus term,
  // through which the raw pin would reach the registers whatever scan_mode holds.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n),
    .B1 (!scan_mode),
    .B2 (reset_n_registered),
    .Y  (reset_n_selected)
  );

  assign reset = !reset_n_selected;

endmodule
