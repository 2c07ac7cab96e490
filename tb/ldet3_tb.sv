// Top-level testbench of ldet3, the three-engine block: the shared bench with three engines
`timescale 1ns / 1ps
module ldet3_tb;
  logic        core_clk;
  logic        core_rst_n;
  logic        in_valid;
  logic [31:0] in_data;
  logic        out_accept;
  logic        out_valid;
  logic [31:0] out_llr;
  logic [23:0] out_soft;
  logic        pclk;
  logic        presetn;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ldet3 dut (.*);

  ldet_bench #(.ENGINES(3)) bench (.*);
endmodule
