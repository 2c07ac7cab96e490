// Soft output of one sample in three stages: the 16 branch sums with both state metrics
// referred to state 0, two levels of the two 8-input minima, then the last minimum, the
// difference and the saturation to -127 to +127.
module ldet_llr (
  input  logic             clk,
  input  logic             sum_enable,
  input  logic             minimum_enable,
  input  logic             output_enable,
  input  logic [7:0][7:0]  forward,
  input  logic [7:0][7:0]  backward,
  input  logic [15:0][4:0] branch,
  output logic [7:0]       llr
);

  logic [15:0][9:0] sum_next;
  logic [15:0][9:0] sum;
  logic [1:0][1:0][9:0] partial_next;
  logic [1:0][1:0][9:0] partial;
  logic [1:0][9:0] least;
  logic [10:0] spread;
  logic [7:0] llr_next;

  // Branch sums
  // Label {u, s} joins forward state s to backward state {u, s[2:1]}. The sum of two
  // modulo metrics can spread past 128, so both are referred to state 0 first.
  for (genvar p = 0; p < 16; p++) begin : g_label
    localparam int FROM = p & 7;
    localparam int TO = p >> 1;

    logic [7:0] forward_relative;
    logic [7:0] backward_relative;

    assign forward_relative = forward[FROM] - forward[0];
    assign backward_relative = backward[TO] - backward[0];
    assign sum_next[p] = {{2{forward_relative[7]}}, forward_relative}
                       + {5'd0, branch[p]}
                       + {{2{backward_relative[7]}}, backward_relative};
  end

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      sum <= sum_next;
    end
  end

  // Minima over branches with input bit u, first two levels
  for (genvar u = 0; u < 2; u++) begin : g_input
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [9:0] first;
      logic [9:0] second;

      assign first = minimum(sum[8 * u + 4 * half], sum[8 * u + 4 * half + 1]);
      assign second = minimum(sum[8 * u + 4 * half + 2], sum[8 * u + 4 * half + 3]);
      assign partial_next[u][half] = minimum(first, second);
    end

    assign least[u] = minimum(partial[u][0], partial[u][1]);
  end

  always_ff @(posedge clk) begin
    if (minimum_enable) begin
      partial <= partial_next;
    end
  end

  // Difference and saturation
  assign spread = {least[0][9], least[0]} - {least[1][9], least[1]};

  always_comb begin
    if ($signed(spread) > 11'sd127) begin
      llr_next = 8'd127;
    end else if ($signed(spread) < -11'sd127) begin
      llr_next = 8'h81;
    end else begin
      llr_next = spread[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (output_enable) begin
      llr <= llr_next;
    end
  end

  function automatic logic [9:0] minimum(logic [9:0] a, logic [9:0] b);
    return ($signed(b) < $signed(a)) ? b : a;
  endfunction

endmodule
