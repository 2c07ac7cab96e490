// Scan shift through every chain of a stitched ldet netlist
`timescale 1ns / 1ps

// The block under test: ldet, or ldet3 with +define+LDET_TOP=ldet3
`ifndef LDET_TOP
`define LDET_TOP ldet
`endif

module ldet_scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 32;

  // Both clocks at 100 MHz, pclk 3 ns behind core_clk because the two are unrelated
  logic core_clk = 1'b1;
  logic pclk = 1'b1;
  always #5 core_clk = ~core_clk;
  initial begin
    #3;
    forever #5 pclk = ~pclk;
  end

  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Functional inputs stay unknown, because shifting must not depend on them.
  `LDET_TOP dut (
    .core_clk   (core_clk),
    .pclk       (pclk),
    .core_rst_n (1'b1),
    .presetn    (1'b1),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int checked [CHAINS];
  int lost [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit on_pclk [CHAINS];
  bit done [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain]) ||
          !$value$plusargs($sformatf("chain%0d_pclk=%%d", chain), on_pclk[chain])) begin
        $fatal(1, "chain %0d: no traced length, polarity or clock", chain);
      end
      if (length[chain] < 1) $fatal(1, "chain %0d: length %0d", chain, length[chain]);
    end
  end

  // One shifter a chain: observe scan_out and drive scan_in at the falling edge, so that bit n
  // driven in cycle n must appear in cycle n + length.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit pattern [$];

    initial begin
      int bits;
      bit expected;
      wait (length[chain] > 0);
      bits = length[chain] + EXTRA_BITS;
      for (int n = 0; n < bits; n++) pattern.push_back(1'($urandom));

      for (int cycle = 0; cycle < length[chain] + bits; cycle++) begin
        if (on_pclk[chain]) @(negedge pclk);
        else @(negedge core_clk);

        if (cycle >= length[chain]) begin
          expected = pattern[cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            lost[chain]++;
            if (lost[chain] <= 3) begin
              $display("chain %0d, cycle %0d: scan_out is %b, bit %0d was %b and should come out as %b",
                       chain, cycle, scan_out[chain], cycle - length[chain],
                       pattern[cycle - length[chain]], expected);
            end
          end
        end

        scan_in[chain] = (cycle < bits) ? pattern[cycle] : 1'($urandom);
      end
      done[chain] = 1'b1;
    end
  end

  initial begin
    int total_checked;
    int total_lost;
    wait (done.and() == 1'b1);
    $display("chain     clock   flops    output  checked   lost");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %8s  %6d  %8s  %7d  %5d", chain, on_pclk[chain] ? "pclk" : "core_clk", length[chain],
               inverted[chain] ? "inverted" : "true", checked[chain], lost[chain]);
      total_checked += checked[chain];
      total_lost += lost[chain];
    end
    $display("FIGURE scan_bits_lost %0d", total_lost);
    if (total_lost != 0) begin
      $error("Scan shift: %0d of %0d bits lost or wrong", total_lost, total_checked);
    end else begin
      $display("Scan shift: %0d chains, %0d bits shifted through, none lost", CHAINS, total_checked);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "scan shift did not finish");
  end

endmodule
