// Keeneye-LDET read-channel loop detector. Four equalized samples per cycle are cut into
// 32-sample windows and dealt round-robin to ENGINES sliding-window max-log detectors; the
// output stage restores sample order and returns an LLR and a soft symbol per sample a fixed
// number of cycles later. The sequencer and the output stage sit at the centre, the engines
// and their sample SRAMs along the length, the APB slave and level transfer at the west end.
module ldet #(
  parameter int ENGINES = 4
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Samples from the front-end DSP
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_accept,

  // Soft decisions to the timing and gain loops
  output logic        out_valid,
  output logic [31:0] out_llr,
  output logic [23:0] out_soft,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Scan; the chains are stitched in the layout flow
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int PAIRS = (ENGINES + 1) / 2;

  // Resets
  logic core_reset;
  logic apb_reset;

  // APB and level transfer
  logic [127:0] shadow_levels;
  logic [1:0]   shadow_scale;
  logic         transfer_request;
  logic         load_accepted;
  logic         status_busy;
  logic         status_core_reset;
  logic         status_dropped;
  logic         status_loaded;
  logic [15:0]  switch_index;
  logic         levels_load;
  logic [127:0] levels;
  logic [1:0]   set_scale;
  logic         bank_free;
  logic         switch_done;
  logic [15:0]  switch_window;
  logic         dropped;
  logic         inactive_bank;

  // Input register
  logic [31:0] beat_data;
  logic        beat_valid;
  logic        beat_accepted;
  logic [1:0]  beat_engine;
  logic [2:0]  beat_index;
  logic        beat_tag;
  logic [1:0]  beat_scale;

  // Level broadcast
  logic [ENGINES-1:0]       level_write;
  logic [ENGINES-1:0]       level_bank;
  logic [ENGINES-1:0][1:0]  level_index;
  logic [ENGINES-1:0][31:0] level_data;

  // Sample words, per pair
  logic [PAIRS-1:0][63:0]     word_data;
  logic [PAIRS-1:0][1:0]      word_valid;
  logic [PAIRS-1:0][1:0]      word_index;
  logic [PAIRS-1:0][1:0]      word_to_forward;
  logic [PAIRS-1:0][1:0][1:0] word_to_unit;

  // Results
  logic [ENGINES-1:0][7:0] engine_llr;

  ldet_reset_sync u_core_reset (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  ldet_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  ldet_apb #(
    .ENGINES (ENGINES)
  ) u_apb (
    .clk               (pclk),
    .reset             (apb_reset),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .shadow_levels     (shadow_levels),
    .shadow_scale      (shadow_scale),
    .load_accepted     (load_accepted),
    .transfer_request  (transfer_request),
    .status_busy       (status_busy),
    .status_core_reset (status_core_reset),
    .status_dropped    (status_dropped),
    .status_loaded     (status_loaded),
    .switch_index      (switch_index)
  );

  ldet_config u_config (
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_reset         (apb_reset),
    .load_accepted     (load_accepted),
    .shadow_levels     (shadow_levels),
    .shadow_scale      (shadow_scale),
    .transfer_request  (transfer_request),
    .status_busy       (status_busy),
    .status_core_reset (status_core_reset),
    .status_dropped    (status_dropped),
    .status_loaded     (status_loaded),
    .switch_index      (switch_index),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .levels_load       (levels_load),
    .levels            (levels),
    .scale             (set_scale),
    .bank_free         (bank_free),
    .switch_done       (switch_done),
    .switch_window     (switch_window),
    .dropped           (dropped),
    .core_in_reset     (core_reset)
  );

  ldet_sequencer #(
    .ENGINES (ENGINES)
  ) u_sequencer (
    .clk           (core_clk),
    .reset         (core_reset),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .out_accept    (out_accept),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_accepted (beat_accepted),
    .beat_engine   (beat_engine),
    .beat_index    (beat_index),
    .beat_tag      (beat_tag),
    .beat_scale    (beat_scale),
    .levels_load   (levels_load),
    .set_scale     (set_scale),
    .inactive_bank (inactive_bank),
    .bank_free     (bank_free),
    .switch_done   (switch_done),
    .switch_window (switch_window),
    .dropped       (dropped)
  );

  ldet_broadcast #(
    .ENGINES (ENGINES)
  ) u_broadcast (
    .clk         (core_clk),
    .reset       (core_reset),
    .levels_load (levels_load),
    .levels      (levels),
    .bank        (inactive_bank),
    .level_write (level_write),
    .level_bank  (level_bank),
    .level_index (level_index),
    .level_data  (level_data)
  );

  // Sample buffers, one per engine pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    ldet_sample_buffer #(
      .ENGINES (ENGINES),
      .PAIR    (p)
    ) u_sample_buffer (
      .clk             (core_clk),
      .reset           (core_reset),
      .beat_data       (beat_data),
      .beat_valid      (beat_valid),
      .beat_accepted   (beat_accepted),
      .beat_index      (beat_index),
      .word_data       (word_data[p]),
      .word_valid      (word_valid[p]),
      .word_index      (word_index[p]),
      .word_to_forward (word_to_forward[p]),
      .word_to_unit    (word_to_unit[p])
    );
  end

  // Engines, each with one transport stage for its warm-up beats and its beat info
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam logic [1:0] NEXT = 2'((e + 1) % ENGINES);

    logic [31:0] transport_data;
    logic        transport_valid;
    logic        info_valid;
    logic        info_tag;

    always_ff @(posedge core_clk) begin
      if (beat_accepted && beat_engine == NEXT && beat_index[2:1] == 2'd3) begin
        transport_data <= beat_data;
        transport_valid <= beat_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        info_valid <= 1'b0;
      end else begin
        info_valid <= beat_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      info_tag <= beat_tag;
    end

    ldet_engine #(
      .ENGINES (ENGINES),
      .ENGINE  (e)
    ) u_engine (
      .clk             (core_clk),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .beat_valid      (info_valid),
      .beat_tag        (info_tag),
      .transport_data  (transport_data),
      .transport_valid (transport_valid),
      .level_write     (level_write[e]),
      .level_bank      (level_bank[e]),
      .level_index     (level_index[e]),
      .level_data      (level_data[e]),
      .word_data       (word_data[e / 2]),
      .word_valid      (word_valid[e / 2]),
      .word_index      (word_index[e / 2]),
      .word_to_forward (word_to_forward[e / 2][e % 2]),
      .word_to_unit    (word_to_unit[e / 2][e % 2]),
      .llr             (engine_llr[e])
    );
  end

  ldet_output #(
    .ENGINES (ENGINES)
  ) u_output (
    .clk         (core_clk),
    .reset       (core_reset),
    .beat_valid  (beat_valid),
    .engine_llr  (engine_llr),
    .switch_done (switch_done),
    .beat_scale  (beat_scale),
    .out_valid   (out_valid),
    .out_llr     (out_llr),
    .out_soft    (out_soft)
  );

  assign scan_out = 8'd0;

endmodule
