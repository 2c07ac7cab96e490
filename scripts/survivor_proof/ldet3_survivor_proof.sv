// Properties of ldet3 for the model checker, against mutants that no port can show
//
// Each bit of proof_bad rises when a register that a surviving mutant would change is read in
// a way that can reach an output. CHECKED keeps some bits and ties the others low, which cuts
// the model down to their cone.
module ldet3_survivor_proof_top #(
  parameter int PCLK_EDGES = 8,
  parameter int RESET_EDGES = 36,
  parameter logic [6:0] CHECKED = '1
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
  output logic [6:0]  proof_bad
);

  logic [6:0] property_bad;

  assign proof_bad = property_bad & CHECKED;

  ldet3 dut (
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

  // Assumed clock spacing
  // Every pclk edge comes at least PCLK_EDGES core edges after the one before. pclk flips a
  // toggle at every edge, and the core counts its own edges since it last saw the toggle
  // change. A pclk edge too soon breaks the assumption for the rest of the trace.
  logic       pclk_toggle = 1'b0;
  logic       toggle_seen = 1'b0;
  logic [3:0] core_edges = '0;
  logic       pclk_too_fast = 1'b0;

  always_ff @(posedge pclk) begin
    pclk_toggle <= !pclk_toggle;
    if (toggle_seen != pclk_toggle || core_edges < 4'(PCLK_EDGES)) begin
      pclk_too_fast <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    toggle_seen <= pclk_toggle;
    if (toggle_seen != pclk_toggle) begin
      core_edges <= 4'd1;
    end else if (core_edges != 4'd15) begin
      core_edges <= core_edges + 4'd1;
    end
  end

  // Assumed core reset length
  // Every core reset lasts at least RESET_EDGES core edges, as the core samples the pin.
  logic [5:0] low_edges = '0;
  logic       reset_too_short = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (low_edges != 6'd63) begin
        low_edges <= low_edges + 6'd1;
      end
    end else begin
      low_edges <= 6'd0;
      if (low_edges != 6'd0 && low_edges < 6'(RESET_EDGES)) begin
        reset_too_short <= 1'b1;
      end
    end
  end

  logic assumed;

  assign assumed = !pclk_too_fast && !reset_too_short;

  // Checked once each pin has been low long enough for its reset to reach every register,
  // because the synchronizers start from any state too
  logic       core_armed = 1'b0;
  logic       apb_armed = 1'b0;
  logic [2:0] apb_low_edges = '0;

  always_ff @(posedge core_clk) begin
    if (low_edges == 6'd8) begin
      core_armed <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (presetn) begin
      apb_low_edges <= 3'd0;
    end else if (apb_low_edges != 3'd7) begin
      apb_low_edges <= apb_low_edges + 3'd1;
    end
    if (apb_low_edges == 3'd5) begin
      apb_armed <= 1'b1;
    end
  end

  // Bit 0: copy register taken in every cycle
  // The copy register equals the shadow levels of one core edge earlier whenever the broadcast
  // reads it. The broadcast puts it onto level_data in every cycle of a transfer, and engine 0
  // takes that one edge later when level_write[0] is high.
  logic [127:0] shadow_taken;
  logic         copy_differs;

  always_ff @(posedge core_clk) begin
    shadow_taken <= dut.u_ldet.shadow_levels;
    copy_differs <= dut.u_ldet.levels != shadow_taken;
  end

  assign property_bad[0] = assumed && core_armed && apb_armed && dut.u_ldet.level_write[0] && copy_differs;

  // Bit 1: write strobes without reset
  // Strobes that run on into a core reset differ from the real ones only while the engine
  // holds its banks in reset.
  logic [2:0] write_unreset;

  always_ff @(posedge core_clk) begin
    write_unreset <= {write_unreset[1:0], dut.u_ldet.levels_load || dut.u_ldet.u_broadcast.sending};
  end

  logic [2:0] write_reaches_bank;

  assign write_reaches_bank[0] = (write_unreset[0] != dut.u_ldet.level_write[0])
                                 && !dut.u_ldet.g_engine[0].u_engine.reset_local;
  assign write_reaches_bank[1] = (write_unreset[1] != dut.u_ldet.level_write[1])
                                 && !dut.u_ldet.g_engine[1].u_engine.reset_local;
  assign write_reaches_bank[2] = (write_unreset[2] != dut.u_ldet.level_write[2])
                                 && !dut.u_ldet.g_engine[2].u_engine.reset_local;

  assign property_bad[1] = assumed && core_armed && (write_reaches_bank != 3'd0);

  // Bits 2 to 4: first backward unit of each engine
  // No low-half entry of the read buffer is read for an enabled metric unit between a high-half
  // SRAM load and the next low-half load, so valid bits written over the low half by a
  // high-half load are never used.
  logic [2:0] word_to_unit;
  logic [2:0] high_word;
  logic [2:0] read_enable;
  logic [2:0][5:0] unit_index;

  assign word_to_unit[0] = dut.u_ldet.g_engine[0].u_engine.word_to_unit[0];
  assign word_to_unit[1] = dut.u_ldet.g_engine[1].u_engine.word_to_unit[0];
  assign word_to_unit[2] = dut.u_ldet.g_engine[2].u_engine.word_to_unit[0];
  assign high_word[0] = dut.u_ldet.g_engine[0].u_engine.word_index[0];
  assign high_word[1] = dut.u_ldet.g_engine[1].u_engine.word_index[0];
  assign high_word[2] = dut.u_ldet.g_engine[2].u_engine.word_index[0];
  assign read_enable[0] = dut.u_ldet.g_engine[0].u_engine.g_unit[0].enable;
  assign read_enable[1] = dut.u_ldet.g_engine[1].u_engine.g_unit[0].enable;
  assign read_enable[2] = dut.u_ldet.g_engine[2].u_engine.g_unit[0].enable;
  assign unit_index[0] = dut.u_ldet.g_engine[0].u_engine.g_unit[0].index;
  assign unit_index[1] = dut.u_ldet.g_engine[1].u_engine.g_unit[0].index;
  assign unit_index[2] = dut.u_ldet.g_engine[2].u_engine.g_unit[0].index;

  for (genvar e = 0; e < 3; e++) begin : g_unit
    logic high_loaded;
    logic read_low;
    logic read_after_high;

    // The sample register takes entry ~index[3:0], so index[3] high reads the low half
    always_ff @(posedge core_clk) begin
      if (word_to_unit[e]) begin
        high_loaded <= high_word[e];
      end
      read_low <= unit_index[e][3];
      read_after_high <= high_loaded;
    end

    assign property_bad[2 + e] = assumed && core_armed && read_low && read_after_high && read_enable[e];
  end

  // Bits 5 and 6: words taken from the sample SRAMs
  // Every word that an engine takes was read at the edge before, so a read in an idle cycle
  // feeds nothing.
  logic [1:0] sram_read;
  logic [1:0] word_taken;

  assign sram_read[0] = dut.u_ldet.g_pair[0].u_sample_buffer.read_enable;
  assign sram_read[1] = dut.u_ldet.g_pair[1].u_sample_buffer.read_enable;
  assign word_taken[0] = dut.u_ldet.g_pair[0].u_sample_buffer.word_to_forward != '0
                         || dut.u_ldet.g_pair[0].u_sample_buffer.word_to_unit != '0;
  assign word_taken[1] = dut.u_ldet.g_pair[1].u_sample_buffer.word_to_forward != '0
                         || dut.u_ldet.g_pair[1].u_sample_buffer.word_to_unit != '0;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic read_done;
    logic word_fresh;

    // read_enable in one cycle reads the SRAM at the next edge, and the word register takes
    // that data at the edge after
    always_ff @(posedge core_clk) begin
      read_done <= sram_read[p];
      word_fresh <= read_done;
    end

    assign property_bad[5 + p] = assumed && core_armed && word_taken[p] && !word_fresh;
  end

endmodule
