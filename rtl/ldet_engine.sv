// One detector engine. While the forward recursion runs over the newest window and writes its
// metrics to one half of the forward-metric SRAM, one backward unit warms up over the next
// window and the other runs the backward pass over the previous window into the LLR unit. A
// unit's warm-up carries straight on into its own backward pass, so the two units swap roles
// every 32 cycles and no metrics are copied. A local counter started by the reset times it all.
module ldet_engine
  import ldet_pkg::*;
#(
  parameter int ENGINES = 4,
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Beat valid and bank tag, one register behind the input register
  input  logic        beat_valid,
  input  logic        beat_tag,

  // Last two beats of the next window, one register behind the input register
  input  logic [31:0] transport_data,
  input  logic        transport_valid,

  // Level broadcast into the inactive bank
  input  logic        level_write,
  input  logic        level_bank,
  input  logic [1:0]  level_index,
  input  logic [31:0] level_data,

  // Sample words from the sample buffer
  input  logic [63:0] word_data,
  input  logic [1:0]  word_valid,
  input  logic [1:0]  word_index,
  input  logic        word_to_forward,
  input  logic [1:0]  word_to_unit,

  output logic [7:0]  llr
);

  localparam int START = window_start(ENGINES, ENGINE);
  localparam int GAP = window_gap(ENGINES, ENGINE);
  localparam int FORWARD_LOAD = forward_first_load(ENGINES);
  localparam int UNIT_LOAD = unit_first_load(ENGINES);

  // The warm-up takes sample 31 straight from the transport register when beat 7 arrives
  // just in time; with a shorter gap it is already in the read buffer.
  localparam bit BYPASS = (GAP + 9 == UNIT_LOAD);

  // Event times in the 64-edge period of two windows, counted from the even window
  localparam logic [5:0] STEP_RESET = 6'((-1 - START) & 63);
  localparam logic [4:0] INFO_FIRST = 5'd3;
  localparam logic [4:0] INFO_LAST = 5'd10;
  localparam logic [4:0] INFO_NEXT = 5'((GAP + 3) & 31);
  localparam logic [4:0] FORWARD_START = 5'(FORWARD_LOAD & 31);
  localparam logic [4:0] FORWARD_WRITE_START = 5'((FORWARD_LOAD + 1) & 31);
  localparam logic [5:0] FORWARD_WRITE_OFFSET = 6'((FORWARD_LOAD + 2) & 63);
  localparam logic [5:0] FORWARD_READ_OFFSET = 6'((UNIT_LOAD + 31) & 63);
  localparam logic [5:0] LLR_START = 6'((UNIT_LOAD + 33) & 63);

  // Reset and timing
  logic       reset_local;
  logic [5:0] step;

  // Beat info
  logic       info_valid;
  logic       info_tag;
  logic       own_tag;
  logic       next_tag;
  logic       own_valid;

  // Level banks
  logic [1:0][15:0][7:0] bank;

  // Forward stream
  logic [15:0][7:0] forward_buffer;
  logic [3:0]       forward_buffer_valid;
  logic [3:0]       forward_index;
  logic [7:0]       forward_sample;
  logic             forward_sample_valid;
  logic             forward_tag;
  logic             forward_enable;
  logic             forward_clear;
  logic             forward_clk;
  logic [15:0][4:0] forward_branch;
  logic [7:0][5:0]  forward_difference;
  logic [7:0][7:0]  forward_metric;

  // Backward units
  logic [1:0]            unit_enable;
  logic [1:0][15:0][4:0] unit_branch;
  logic [1:0][7:0][7:0]  unit_metric;

  // Forward-metric SRAM
  logic [5:0]  forward_write_index;
  logic [5:0]  forward_read_index;
  logic        forward_write_valid;
  logic        metric_write_enable;
  logic [5:0]  metric_write_address;
  logic [63:0] metric_write_data;
  logic        metric_read_enable;
  logic [5:0]  metric_read_address;
  logic [63:0] metric_read_data;
  logic [7:0][7:0] metric_read;

  // LLR control
  logic llr_unit;
  logic llr_sum_enable;
  logic llr_minimum_enable;
  logic llr_output_enable;

  // Local reset, one register from the core reset
  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // Engine time: the next edge counted from the start of the even window, modulo 64
  always_ff @(posedge clk) begin
    if (reset_local) begin
      step <= STEP_RESET;
    end else begin
      step <= step + 6'd1;
    end
  end

  // Beat info of the own and the next window
  always_ff @(posedge clk) begin
    if (reset_local) begin
      info_valid <= 1'b0;
      info_tag <= 1'b0;
      own_valid <= 1'b0;
    end else begin
      info_valid <= beat_valid;
      info_tag <= beat_tag;
      if (step[4:0] == INFO_FIRST) begin
        own_valid <= info_valid;
      end else if (step[4:0] > INFO_FIRST && step[4:0] <= INFO_LAST) begin
        own_valid <= own_valid | info_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[4:0] == INFO_FIRST) begin
      own_tag <= info_tag;
    end
    if (step[4:0] == INFO_NEXT) begin
      next_tag <= info_tag;
    end
  end

  // Level banks
  // A core reset clears both banks, so windows before the first load score against zeros.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      bank <= '0;
    end else if (level_write) begin
      for (int k = 0; k < 4; k++) begin
        bank[level_bank][4 * level_index + k] <= level_data[8 * k +: 8];
      end
    end
  end

  // Forward stream: read buffer and metric unit input
  always_ff @(posedge clk) begin
    if (word_to_forward) begin
      for (int k = 0; k < 8; k++) begin
        forward_buffer[8 * word_index[0] + k] <= word_data[8 * k +: 8];
      end
      if (word_index[0]) begin
        forward_buffer_valid[3:2] <= word_valid;
      end else begin
        forward_buffer_valid[1:0] <= word_valid;
      end
    end
  end

  assign forward_index = 4'(step[4:0] - FORWARD_START);

  always_ff @(posedge clk) begin
    forward_sample <= forward_buffer[forward_index];
    forward_sample_valid <= forward_buffer_valid[forward_index[3:2]];
  end

  // Forward control
  // The recursion restarts from zero at the edge after FORWARD_START and runs 31 steps. Its
  // clock runs only for windows with a valid beat.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      forward_enable <= 1'b0;
      forward_clear <= 1'b0;
      forward_write_valid <= 1'b0;
    end else begin
      forward_clear <= (step[4:0] == FORWARD_START);
      if (step[4:0] == FORWARD_START) begin
        forward_enable <= own_valid;
      end
      if (step[4:0] == FORWARD_WRITE_START) begin
        forward_write_valid <= forward_enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[4:0] == FORWARD_START) begin
      forward_tag <= own_tag;
    end
  end

  ldet_bmu #(
    .BACKWARD (1'b0)
  ) u_forward_bmu (
    .clk          (clk),
    .enable       (forward_enable),
    .sample       (forward_sample),
    .sample_valid (forward_sample_valid),
    .levels       (bank[forward_tag]),
    .branch       (forward_branch),
    .difference   (forward_difference)
  );

  ldet_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  ldet_acs #(
    .BACKWARD (1'b0)
  ) u_forward_acs (
    .clk        (forward_clk),
    .clear      (forward_clear),
    .branch     (forward_branch),
    .difference (forward_difference),
    .metric     (forward_metric)
  );

  // Forward metrics into the SRAM half of the window's parity
  assign forward_write_index = step - FORWARD_WRITE_OFFSET;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      metric_write_enable <= 1'b0;
    end else begin
      metric_write_enable <= forward_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    metric_write_address <= forward_write_index;
    metric_write_data <= forward_metric;
  end

  // Backward units
  // Unit u serves the windows of parity u: the warm-up over the next window (index 0 to 31,
  // samples 31 down to 0), then the backward pass over its own (index 32 to 63).
  for (genvar u = 0; u < 2; u++) begin : g_unit
    localparam logic [5:0] UNIT_START = 6'((UNIT_LOAD + 32 * u) & 63);
    localparam logic [5:0] BACKWARD_START = 6'((UNIT_LOAD + 32 * u + 32) & 63);
    localparam logic [5:0] TRANSPORT_FIRST = 6'((GAP + 8 + 32 * u) & 63);
    localparam logic [5:0] TRANSPORT_SECOND = 6'((GAP + 9 + 32 * u) & 63);

    logic [15:0][7:0] buffer;
    logic [3:0]       buffer_valid;
    logic [5:0]       index;
    logic [3:0]       sample_index;
    logic [7:0]       sample;
    logic             sample_valid;
    logic             tag;
    logic             backward_tag;
    logic             enable;
    logic             clear;
    logic             gated_clk;
    logic [15:0][4:0] branch;
    logic [7:0][5:0]  difference;
    logic [7:0][7:0]  metric;

    // Read buffer: words from the SRAM, and the newest word from the transport register
    always_ff @(posedge clk) begin
      if (word_to_unit[u]) begin
        for (int k = 0; k < 8; k++) begin
          buffer[8 * word_index[0] + k] <= word_data[8 * k +: 8];
        end
        if (word_index[0]) begin
          buffer_valid[3:2] <= word_valid;
        end else begin
          buffer_valid[1:0] <= word_valid;
        end
      end
      if (step == TRANSPORT_FIRST) begin
        for (int k = 0; k < 4; k++) begin
          buffer[8 + k] <= transport_data[8 * k +: 8];
        end
        buffer_valid[2] <= transport_valid;
      end
      if (step == TRANSPORT_SECOND) begin
        for (int k = 0; k < 4; k++) begin
          buffer[12 + k] <= transport_data[8 * k +: 8];
        end
        buffer_valid[3] <= transport_valid;
      end
    end

    assign index = step - UNIT_START;
    assign sample_index = ~index[3:0];

    always_ff @(posedge clk) begin
      if (BYPASS && index == 6'd0) begin
        sample <= transport_data[31:24];
        sample_valid <= transport_valid;
      end else begin
        sample <= buffer[sample_index];
        sample_valid <= buffer_valid[sample_index[3:2]];
      end
    end

    // Control: restart from zero at the edge after UNIT_START, clock only for a valid window
    always_ff @(posedge clk) begin
      if (reset_local) begin
        enable <= 1'b0;
        clear <= 1'b0;
      end else begin
        clear <= (step == UNIT_START);
        if (step == UNIT_START) begin
          enable <= own_valid;
        end
      end
    end

    // Levels of the next window during the warm-up, of the own window after it
    always_ff @(posedge clk) begin
      if (step == UNIT_START) begin
        backward_tag <= own_tag;
        tag <= next_tag;
      end else if (step == BACKWARD_START) begin
        tag <= backward_tag;
      end
    end

    ldet_bmu #(
      .BACKWARD (1'b1)
    ) u_bmu (
      .clk          (clk),
      .enable       (enable),
      .sample       (sample),
      .sample_valid (sample_valid),
      .levels       (bank[tag]),
      .branch       (branch),
      .difference   (difference)
    );

    ldet_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    ldet_acs #(
      .BACKWARD (1'b1)
    ) u_acs (
      .clk        (gated_clk),
      .clear      (clear),
      .branch     (branch),
      .difference (difference),
      .metric     (metric)
    );

    assign unit_enable[u] = enable;
    assign unit_branch[u] = branch;
    assign unit_metric[u] = metric;
  end

  // Forward metrics back out for the backward pass, sample 31 first
  assign forward_read_index = step - FORWARD_READ_OFFSET;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      metric_read_enable <= 1'b0;
    end else begin
      metric_read_enable <= unit_enable[forward_read_index[5]];
    end
  end

  always_ff @(posedge clk) begin
    metric_read_address <= {forward_read_index[5], ~forward_read_index[4:0]};
  end

  ldet_ram_64x64 u_forward_ram (
    .clk           (clk),
    .read_enable   (metric_read_enable),
    .read_address  (metric_read_address),
    .read_data     (metric_read_data),
    .write_enable  (metric_write_enable),
    .write_address (metric_write_address),
    .write_data    (metric_write_data)
  );

  always_ff @(posedge clk) begin
    metric_read <= metric_read_data;
  end

  // LLR unit on the unit in its backward pass
  always_ff @(posedge clk) begin
    if (reset_local) begin
      llr_unit <= 1'b0;
      llr_sum_enable <= 1'b0;
      llr_minimum_enable <= 1'b0;
      llr_output_enable <= 1'b0;
    end else begin
      if (step == LLR_START) begin
        llr_unit <= 1'b0;
        llr_sum_enable <= unit_enable[0];
      end else if (step == (LLR_START ^ 6'd32)) begin
        llr_unit <= 1'b1;
        llr_sum_enable <= unit_enable[1];
      end
      llr_minimum_enable <= llr_sum_enable;
      llr_output_enable <= llr_minimum_enable;
    end
  end

  ldet_llr u_llr (
    .clk            (clk),
    .sum_enable     (llr_sum_enable),
    .minimum_enable (llr_minimum_enable),
    .output_enable  (llr_output_enable),
    .forward        (metric_read),
    .backward       (unit_metric[llr_unit]),
    .branch         (unit_branch[llr_unit]),
    .llr            (llr)
  );

  // Assertions
  // They hold from the first reset on. A read buffer half holds one beat and is full from its
  // load until its last sample has gone to the metric unit.
  logic       armed;
  logic [4:0] forward_sample_number;
  logic [1:0] forward_word [4];
  logic [3:0] forward_primed;
  logic [3:0] forward_full;
  logic [3:0] forward_load;
  logic [3:0] forward_used;
  logic [3:0] forward_drained;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      armed <= 1'b1;
    end
  end

  assign forward_sample_number = step[4:0] - FORWARD_START;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      forward_load[h] = word_to_forward && (h >> 1) == int'(word_index[0]);
      forward_used[h] = (forward_sample_number[3:2] == 2'(h));
      forward_drained[h] = forward_used[h] && (forward_sample_number[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      forward_primed <= '0;
      forward_full <= '0;
    end else begin
      forward_primed <= forward_primed | forward_load;
      forward_full <= forward_load | (forward_full & ~forward_drained);
    end
    for (int h = 0; h < 4; h++) begin
      if (forward_load[h]) begin
        forward_word[h] <= word_index;
      end
    end
  end

  // R4: a word arrives before its first sample is needed and after the previous word's last.
  forward_word_in_time: assert property (
    @(posedge clk) disable iff (reset_local !== 1'b0 || armed !== 1'b1)
    (forward_primed & forward_used) == 4'd0
    || ((forward_full & forward_used) != 4'd0 && forward_word[forward_sample_number[3:2]] == forward_sample_number[4:3])
  );

  forward_word_not_early: assert property (
    @(posedge clk) disable iff (reset_local !== 1'b0 || armed !== 1'b1)
    (forward_load & forward_full & ~forward_drained) == 4'd0
  );

  for (genvar u = 0; u < 2; u++) begin : g_unit_check
    localparam logic [5:0] TRANSPORT_FIRST = 6'((GAP + 8 + 32 * u) & 63);
    localparam logic [5:0] TRANSPORT_SECOND = 6'((GAP + 9 + 32 * u) & 63);

    logic [4:0] sample_number;
    logic [1:0] half_word [4];
    logic [3:0] primed;
    logic [3:0] full;
    logic [3:0] load;
    logic [3:0] used;
    logic [3:0] drained;
    logic       bypassed;

    assign sample_number = ~g_unit[u].index[4:0];
    assign bypassed = BYPASS && g_unit[u].index == 6'd0;

    always_comb begin
      for (int h = 0; h < 4; h++) begin
        load[h] = (word_to_unit[u] && (h >> 1) == int'(word_index[0]))
                || (h == 2 && step == TRANSPORT_FIRST)
                || (h == 3 && step == TRANSPORT_SECOND);
        used[h] = !bypassed && (sample_number[3:2] == 2'(h));
        drained[h] = used[h] && (sample_number[1:0] == 2'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (reset_local) begin
        primed <= '0;
        full <= '0;
      end else begin
        primed <= primed | load;
        full <= load | (full & ~drained);
      end
      for (int h = 0; h < 4; h++) begin
        if (load[h]) begin
          half_word[h] <= word_to_unit[u] ? word_index : 2'd3;
        end
      end
    end

    unit_word_in_time: assert property (
      @(posedge clk) disable iff (reset_local !== 1'b0 || armed !== 1'b1)
      (primed & used) == 4'd0
      || ((full & used) != 4'd0 && half_word[sample_number[3:2]] == sample_number[4:3])
    );

    unit_word_not_early: assert property (
      @(posedge clk) disable iff (reset_local !== 1'b0 || armed !== 1'b1)
      (load & full & ~drained) == 4'd0
    );

    // R1: no bank is written while this unit scores a window with it.
    unit_bank_not_written: assert property (
      @(posedge clk) disable iff (reset_local !== 1'b0 || armed !== 1'b1)
      !(level_write && unit_enable[u] && level_bank == g_unit[u].tag)
    );
  end

  // The forward pass writes one half of the SRAM while the backward pass reads the other.
  metric_read_apart_from_write: assert property (
    @(posedge clk) disable iff (reset_local !== 1'b0 || armed !== 1'b1)
    !(metric_read_enable && metric_write_enable && metric_read_address[5] == metric_write_address[5])
  );

  forward_bank_not_written: assert property (
    @(posedge clk) disable iff (reset_local !== 1'b0 || armed !== 1'b1)
    !(level_write && forward_enable && level_bank == forward_tag)
  );

endmodule
