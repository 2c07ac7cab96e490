// Properties of the first broadcast stage's bank for the model checker
//
// Engine 0 and the second stage read level_bank[0] only under level_write[0]. A copy of it that
// loads target only in cycles without a broadcast word, and holds through a transfer, therefore
// changes no output if it equals level_bank[0] whenever level_write[0] is high. Bit 0 checks
// that. Bit 1 checks the reason, that target does not change from the edge before a transfer
// to its last word.
module ldet_broadcast_proof_top #(
  parameter int ENGINES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic [7:0]  scan_in,
  output logic [1:0]  proof_bad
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

  // Checked from the first core reset on, from any start state. Both clocks are free and a
  // core reset may be a single edge long.
  logic armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (dut.core_reset) begin
      armed <= 1'b1;
    end
  end

  // Bit 0: first bank stage loaded outside transfers
  // The copy starts from any value, unlike the mutant's register, so it must have loaded once
  // before it is compared.
  logic held_bank;
  logic held_loaded = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!dut.u_broadcast.stage_load[0]) begin
      held_bank <= dut.u_broadcast.target;
      held_loaded <= 1'b1;
    end
  end

  assign proof_bad[0] = armed && dut.level_write[0]
                        && (!held_loaded || held_bank != dut.level_bank[0]);

  // Bit 1: inactive bank held through a transfer
  logic target_before;

  always_ff @(posedge core_clk) begin
    target_before <= dut.u_broadcast.target;
  end

  assign proof_bad[1] = armed && dut.u_broadcast.stage_load[0]
                        && (target_before != dut.u_broadcast.target);

endmodule
