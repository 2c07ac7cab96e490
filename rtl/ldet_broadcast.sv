// Level broadcast from the copy register into the inactive bank of every engine. The set goes
// out as four words of four levels on consecutive cycles, through one register stage per
// engine along the length of the block.
module ldet_broadcast #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     levels_load,
  input  logic [127:0]             levels,
  input  logic                     bank,
  output logic [ENGINES-1:0]       level_write,
  output logic [ENGINES-1:0]       level_bank,
  output logic [ENGINES-1:0][1:0]  level_index,
  output logic [ENGINES-1:0][31:0] level_data
);

  logic       sending;
  logic [1:0] word;
  logic       target;
  logic [ENGINES-1:0] stage_load;

  // Source: one word per cycle from the edge after levels_load
  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      word <= 2'd0;
    end else if (levels_load || sending) begin
      sending <= (word != 2'd3);
      word <= word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    target <= bank;
  end

  // A stage loads only in the cycles in which its write strobe will be high, so that synthesis
  // gates its clock. The banks read bank, index and data only under that strobe.
  assign stage_load = {level_write[ENGINES-2:0], levels_load || sending};

  // Stage chain, engine 0 first
  always_ff @(posedge clk) begin
    if (reset) begin
      level_write <= '0;
    end else begin
      level_write <= {level_write[ENGINES-2:0], levels_load || sending};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load[0]) begin
      level_bank[0] <= target;
      level_index[0] <= word;
      level_data[0] <= levels[32 * word +: 32];
    end
    for (int e = 1; e < ENGINES; e++) begin
      if (stage_load[e]) begin
        level_bank[e] <= level_bank[e - 1];
        level_index[e] <= level_index[e - 1];
        level_data[e] <= level_data[e - 1];
      end
    end
  end

endmodule
