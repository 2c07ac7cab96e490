// Second pending scale slot of the output stage, as a property for the model checker
//
// proof_bad rises when the output stage loads its second pending slot, that is when a bank
// switch comes while the first slot is still counting. The four-engine build spaces its
// switches wider than the first slot's count, so it must never rise once the core has been
// reset. The three-engine build does need the second slot.
module ldet_scale_slot_proof (
  input logic clk,
  input logic reset,
  input logic second_load
);

  // Checked from the first core reset on, from any start state
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  (* keep *) logic proof_bad;

  assign proof_bad = armed && second_load;

endmodule

bind ldet_output ldet_scale_slot_proof u_scale_slot_proof (
  .clk         (clk),
  .reset       (reset),
  .second_load (pending_load[1])
);

// Functional mode with every other input free and the outputs left open
module ldet_scale_slot_proof_top #(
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
