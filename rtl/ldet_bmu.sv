// Branch metrics of one sample against the 16 reference levels, min(31, (x - r)^2 >> 4), and
// the difference of the two metrics that meet at each state in the recursion this unit feeds.
// A distance of 23 or more always saturates, so only a 5-bit magnitude is squared. An erased
// sample gives zero metrics.
module ldet_bmu #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [7:0]       sample,
  input  logic             sample_valid,
  input  logic [15:0][7:0] levels,
  output logic [15:0][4:0] branch,
  output logic [7:0][5:0]  difference
);

  logic [15:0][4:0] branch_next;
  logic [7:0][5:0]  difference_next;

  // Metric of each branch label
  for (genvar p = 0; p < 16; p++) begin : g_label
    logic [8:0] distance;
    logic [7:0] magnitude;
    logic       saturated;
    logic [9:0] square;

    assign distance = {sample[7], sample} - {levels[p][7], levels[p]};
    assign magnitude = distance[8] ? 8'(-distance) : distance[7:0];
    assign saturated = (magnitude >= 8'd23);
    assign square = magnitude[4:0] * magnitude[4:0];

    always_comb begin
      if (!sample_valid) begin
        branch_next[p] = 5'd0;
      end else if (saturated) begin
        branch_next[p] = 5'd31;
      end else begin
        branch_next[p] = 5'(square >> 4);
      end
    end
  end

  // Difference of the candidates of each state
  for (genvar t = 0; t < 8; t++) begin : g_state
    localparam int LABEL0 = BACKWARD ? t : (t << 1);
    localparam int LABEL1 = BACKWARD ? (8 | t) : ((t << 1) | 1);

    assign difference_next[t] = {1'b0, branch_next[LABEL1]} - {1'b0, branch_next[LABEL0]};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      branch <= branch_next;
      difference <= difference_next;
    end
  end

endmodule
