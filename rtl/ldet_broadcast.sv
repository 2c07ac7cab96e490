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

  // Stage chain, engine 0 first
  always_ff @(posedge clk) begin
    if (reset) begin
      level_write <= '0;
    end else begin
      level_write <= {level_write[ENGINES-2:0], levels_load || sending};
    end
  end

  always_ff @(posedge clk) begin
    level_bank <= {level_bank[ENGINES-2:0], target};
    level_index <= {level_index[ENGINES-2:0], word};
    level_data <= {level_data[ENGINES-2:0], levels[32 * word +: 32]};
  end

endmodule
