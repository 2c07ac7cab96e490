// Four-state check: no control output of ldet is unknown once reset has acted
`timescale 1ns / 1ps

// The block under test: ldet, or ldet3 with +define+LDET_TOP=ldet3
`ifndef LDET_TOP
`define LDET_TOP ldet
`endif

// levels_in_force gates out_valid, so a valid term that is unknown after reset may leave
// out_valid known. The register itself is checked from the first edge of a core reset on.
package ldet_xcheck_pkg;
  int levels_checked = 0;
  int levels_unknown = 0;
  int load_checked = 0;
  int load_unknown = 0;
endpackage

module ldet_xcheck_levels
  import ldet_xcheck_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic levels_in_force
);

  bit reset_seen = 1'b0;

  always @(posedge clk)
    if (reset === 1'b1) reset_seen = 1'b1;

  always @(negedge clk)
    if (reset_seen) begin
      levels_checked++;
      if ($isunknown(levels_in_force)) begin
        levels_unknown++;
        if (levels_unknown <= 10) $display("ERROR at %0.3f ns: levels_in_force %b", $realtime, levels_in_force);
      end
    end

endmodule

bind ldet_output ldet_xcheck_levels u_xcheck_levels (
  .clk             (clk),
  .reset           (reset),
  .levels_in_force (levels_in_force)
);

// The copy of a level set starts the broadcast and the switch, so its strobe is checked from the
// first edge of a core reset on as well.
module ldet_xcheck_load
  import ldet_xcheck_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic levels_load
);

  bit reset_seen = 1'b0;

  always @(posedge clk)
    if (reset === 1'b1) reset_seen = 1'b1;

  always @(negedge clk)
    if (reset_seen) begin
      load_checked++;
      if ($isunknown(levels_load)) begin
        load_unknown++;
        if (load_unknown <= 10) $display("ERROR at %0.3f ns: levels_load %b", $realtime, levels_load);
      end
    end

endmodule

bind ldet_config ldet_xcheck_load u_xcheck_load (
  .clk         (core_clk),
  .reset       (core_reset),
  .levels_load (levels_load)
);

module ldet_xcheck_tb;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        out_accept;
  logic        out_valid;
  logic [31:0] out_llr;
  logic [23:0] out_soft;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  `LDET_TOP dut (.*);

  int core_low = 0;
  int pclk_low = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int errors = 0;
  int checked = 0;

  // Clocks: 1.111 ns core, 10 ns APB, unrelated phases
  initial begin
    #0.3;
    forever begin
      core_clk = 1'b1;
      #0.555;
      core_clk = 1'b0;
      #0.556;
    end
  end

  initial begin
    #2.7;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // A domain's registers are reset from the third edge after its pin is first sampled low
  always @(posedge core_clk) begin
    core_low = core_rst_n === 1'b0 ? core_low + 1 : 0;
    if (core_low == 4) core_checked = 1'b1;
  end

  always @(posedge pclk) begin
    pclk_low = presetn === 1'b0 ? pclk_low + 1 : 0;
    if (pclk_low == 4) apb_checked = 1'b1;
  end

  always @(negedge core_clk)
    if (core_checked) begin
      checked++;
      if ($isunknown({out_accept, out_valid})) begin
        errors++;
        if (errors <= 10) $display("ERROR at %0.3f ns: out_accept %b out_valid %b", $realtime, out_accept, out_valid);
      end
    end

  always @(negedge pclk)
    if (apb_checked) begin
      checked++;
      if ($isunknown({apb_ready, apb_slverr})) begin
        errors++;
        if (errors <= 10) $display("ERROR at %0.3f ns: apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr);
      end
    end

  // No level set is in force after both resets until the first LOAD, so the soft-decision port
  // stays zero until that LOAD's set can reach it
  bit load_sent = 1'b0;
  int gate_errors = 0;

  always @(negedge core_clk)
    if (core_checked && !load_sent && presetn === 1'b1 && (out_valid !== 1'b0 || out_llr !== '0 || out_soft !== '0)) begin
      gate_errors++;
      if (gate_errors <= 10) $display("ERROR at %0.3f ns: soft-decision port open before the first LOAD, out_valid %b", $realtime, out_valid);
    end

  // Beats, random in valid and data
  always @(posedge core_clk) begin
    in_valid <= $urandom_range(0, 3) != 0;
    in_data <= $urandom;
  end

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    if (write && address[11:2] == 10'd1 && data[0]) load_sent = 1'b1;
    #1.0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #1.0;
    apb_enable = 1'b1;
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  initial begin
`ifdef XCHECK_RESET_SKEW
    // Both pins high at power-up with the clocks running, then the core reset and, 23.3 ns
    // later, the APB reset, each for the minimum 40 ns, so that the core reset ends before the
    // APB reset has acted
    core_rst_n = 1'b1;
    presetn = 1'b1;
    #40.9;
    core_rst_n = 1'b0;
    #23.3;
    presetn = 1'b0;
    #16.7;
    core_rst_n = 1'b1;
    #23.3;
    presetn = 1'b1;
    #40.0;
`else
    #40.0;
    core_rst_n = 1'b1;
    #3.0;
    presetn = 1'b1;
    #40.0;
`endif

    // Levels, SCALE and a LOAD, reads of every register and of the first unmapped word
    for (int m = 0; m < 4; m++) transfer(1'b1, 12'h010 + 12'(4 * m), $urandom);
    transfer(1'b1, 12'h020, $urandom);
    transfer(1'b1, 12'h004, 32'h1);
    for (int a = 0; a < 10; a++) transfer(1'b0, 12'(4 * a), '0);
    #600.0;

    // Each reset alone, then both, at the minimum length
    core_rst_n = 1'b0;
    #40.0;
    core_rst_n = 1'b1;
    #300.0;
    presetn = 1'b0;
    #40.0;
    presetn = 1'b1;
    #100.0;
    transfer(1'b1, 12'h004, 32'h1);
    #200.0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #40.0;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    #300.0;

    $display("four-state check: %0d samples of the control outputs, %0d unknown", checked, errors);
    $display("four-state check: %0d samples of levels_in_force, %0d unknown", ldet_xcheck_pkg::levels_checked,
             ldet_xcheck_pkg::levels_unknown);
    $display("four-state check: %0d samples of levels_load, %0d unknown", ldet_xcheck_pkg::load_checked,
             ldet_xcheck_pkg::load_unknown);
    $display("four-state check: %0d cycles of the soft-decision port open before the first LOAD", gate_errors);
    if (errors == 0 && checked > 0 && gate_errors == 0 && ldet_xcheck_pkg::levels_unknown == 0
        && ldet_xcheck_pkg::levels_checked > 0 && ldet_xcheck_pkg::load_unknown == 0 && ldet_xcheck_pkg::load_checked > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("control output unknown after reset");
    end
    $finish;
  end
endmodule
