// Read order of the backward units' buffers, as a property for the model checker
//
// proof_bad rises when a unit's sample register has loaded entry 6 or 7 of its read buffer for
// a used result (metric unit enabled, beat valid) while the last SRAM load before that read
// was a high half. It must never rise once the engine has been reset.
module ldet_buffer_proof #(
  parameter bit BYPASS = 1'b0
) (
  input logic            clk,
  input logic            reset,
  input logic [1:0]      word_to_unit,
  input logic [1:0]      word_index,
  input logic [1:0][5:0] index,
  input logic [1:0]      enable,
  input logic [1:0]      sample_valid
);

  // Checked only after the engine's first reset, from any start state
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic       high_loaded;
    logic       read_low;
    logic       read_after_high;
    logic [2:0] read_entry;
    logic       used;
    (* keep *) logic proof_bad;

    always_ff @(posedge clk) begin
      if (word_to_unit[u]) begin
        high_loaded <= word_index[0];
      end
      read_low <= !(BYPASS && index[u] == 6'd0) && index[u][3];
      read_after_high <= high_loaded;
      read_entry <= ~index[u][2:0];
    end

    assign used = read_low && enable[u] && sample_valid[u];
    assign proof_bad = armed && !reset && used && read_entry >= 3'd6 && read_after_high;
  end

endmodule

bind ldet_engine ldet_buffer_proof #(
  .BYPASS (BYPASS)
) u_buffer_proof (
  .clk          (clk),
  .reset        (reset_local),
  .word_to_unit (word_to_unit),
  .word_index   (word_index),
  .index        ({g_unit[1].index, g_unit[0].index}),
  .enable       (unit_enable),
  .sample_valid ({g_unit[1].sample_valid, g_unit[0].sample_valid})
);

// Functional mode with every other input free and the outputs left open, so that only the
// logic behind the property stays in the model
module ldet_buffer_proof_top #(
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
