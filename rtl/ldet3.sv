// Keeneye-LDET read-channel loop detector, three-engine derivative for the 2.7 GS/s drive.
// The same block with three engines at 900 MHz, one sample per engine per cycle: 24 of every
// 32 slots accept a beat (0-7, 11-18, 22-29) and the latency is 90 cycles. It is a block of its
// own, so that its views carry the cell name ldet3 and an SoC library can hold both builds.
module ldet3 (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Samples from the front-end DSP
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_accept,

  // Soft decisions to the timing and gain loops
  output logic        out_valid,
  output logic [31:0] out_llr,
  output logic [23:0] out_soft,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Scan; the chains are stitched in the layout flow
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  ldet #(
    .ENGINES (3)
  ) u_ldet (
    .*
  );

endmodule
