// One add-compare-select recursion over the eight trellis states, one step per cycle.
// The forward direction moves state s to {u, s[2:1]}, the backward direction takes state s
// from {0, s[2:1]} and {1, s[2:1]}. Candidate c1 wins when (c1 - c0) mod 256 is 128 or more.
// The branch-metric difference of each state's two candidates comes registered from the
// metric unit, so the compare is one 8-bit sum beside the two candidate additions.
module ldet_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [15:0][4:0] branch,
  input  logic [7:0][5:0]  difference,
  output logic [7:0][7:0]  metric
);

  logic [7:0][7:0] metric_next;

  for (genvar t = 0; t < 8; t++) begin : g_state
    localparam int FROM0 = BACKWARD ? (t >> 1) : ((t & 3) << 1);
    localparam int FROM1 = BACKWARD ? (4 | (t >> 1)) : (((t & 3) << 1) | 1);
    localparam int LABEL0 = BACKWARD ? t : (t << 1);
    localparam int LABEL1 = BACKWARD ? (8 | t) : ((t << 1) | 1);

    logic [7:0] candidate0;
    logic [7:0] candidate1;
    logic       take1;

    assign candidate0 = metric[FROM0] + {3'd0, branch[LABEL0]};
    assign candidate1 = metric[FROM1] + {3'd0, branch[LABEL1]};

    // (c1 - c0) mod 256 = m1 - m0 + (b1 - b0)
    assign take1 = (8'(metric[FROM1] - metric[FROM0] + {{2{difference[t][5]}}, difference[t]}) >= 8'd128);

    always_comb begin
      if (clear) begin
        metric_next[t] = 8'd0;
      end else if (take1) begin
        metric_next[t] = candidate1;
      end else begin
        metric_next[t] = candidate0;
      end
    end
  end

  always_ff @(posedge clk) begin
    metric <= metric_next;
  end

endmodule
