// Output stage behind the level gate
//
// The checker keeps the output register as it was before the gate, so that the bench can
// compare the beats that the gate holds back with the model. It also shows the bench the gate
// and the bank switch, which it checks against the schedule of level sets.
module ldet_levels_check
  import ldet_model_pkg::*;
  import ldet_tb_pkg::*;
(
  input logic            clk,
  input logic            reset,
  input logic            valid_term,
  input logic [3:0][7:0] read_llr,
  input logic [3:0][5:0] symbol,
  input logic            levels_in_force,
  input logic            switch_done
);

  initial levels_check_count++;

  logic        valid;
  logic [31:0] llr;
  logic [23:0] symbols;

  always_ff @(posedge clk) begin
    if (reset || !valid_term) begin
      llr <= 32'd0;
      symbols <= 24'd0;
    end else begin
      llr <= read_llr;
      symbols <= symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_term;
    end
  end

  always_comb begin
    ungated_out = {valid, llr, symbols};
    levels_in_force_now = levels_in_force;
    switch_done_now = switch_done;
  end

endmodule

bind ldet_output ldet_levels_check u_levels_check (
  .clk             (clk),
  .reset           (reset),
  .valid_term      (valid_delay[LATENCY-2]),
  .read_llr        (read_llr),
  .symbol          (symbol),
  .levels_in_force (levels_in_force),
  .switch_done     (switch_done)
);
