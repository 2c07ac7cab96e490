// Four-state check: no control output of ldet is unknown once reset has acted
`timescale 1ns / 1ps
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

  ldet dut (.*);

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

  // Beats, random in valid and data
  always @(posedge core_clk) begin
    in_valid <= $urandom_range(0, 3) != 0;
    in_data <= $urandom;
  end

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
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
    #40.0;
    core_rst_n = 1'b1;
    #3.0;
    presetn = 1'b1;
    #40.0;

    // Levels and a LOAD, reads of every register
    for (int m = 0; m < 4; m++) transfer(1'b1, 12'h010 + 12'(4 * m), $urandom);
    transfer(1'b1, 12'h004, 32'h1);
    for (int a = 0; a < 8; a++) transfer(1'b0, 12'(4 * a), '0);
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
    if (errors == 0 && checked > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("control output unknown after reset");
    end
    $finish;
  end
endmodule
