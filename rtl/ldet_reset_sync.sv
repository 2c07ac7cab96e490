// Reset synchronizer with a bypass for scan
module ldet_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic reset_n_synchronized;
  logic reset_registered;

  ldet_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_synchronized)
  );

  // Reset tree driver
  always_ff @(posedge clk) begin
    reset_registered <= !reset_n_synchronized;
  end

  // The pin drives the reset directly in test mode, so that scan controls every reset.
  assign reset = scan_mode ? !reset_n : reset_registered;

endmodule
