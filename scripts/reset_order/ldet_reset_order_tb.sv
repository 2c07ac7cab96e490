// Both resets at their minimum length, in either order and with any overlap, from a random start
`timescale 1ns / 100fs

// The block under test: ldet, or ldet3 with LDET_TOP=ldet3
`ifndef LDET_TOP
`define LDET_TOP ldet
`endif

module ldet_reset_order_tb;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        out_accept;
  logic        out_valid;
  logic [31:0] out_llr;
  logic [23:0] out_soft;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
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

  // Register map
  localparam logic [11:0] ID      = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS  = 12'h008;
  localparam logic [11:0] SWITCH  = 12'h00C;
  localparam logic [11:0] LEVEL0  = 12'h010;
  localparam logic [11:0] SCALE   = 12'h020;

  localparam int BUSY = 0;
  localparam int CORE_RESET = 1;
  localparam int LOADED = 3;

  localparam real RESET_NS = 40.0;
  localparam int PORT_CYCLES = 300;
  localparam real LOAD_TIMEOUT_NS = 2000.0;
  localparam real RUN_TIMEOUT_NS = 20000.0;
  localparam int APB_WAIT_LIMIT = 20;
  localparam int REPORT_LIMIT = 10;

  // Run settings
  real period_ns;
  real skew_ns;
  int held_load;
  int seed;
  int random_state;
  int traffic_state;

  // Results
  int errors = 0;
  int port_edges = 0;
  int port_open_edges = 0;
  int engines = 0;
  int open_bound = 0;
  int open_edge = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int draw(int low, int high);
    return $dist_uniform(random_state, low, high);
  endfunction

  // Clocks
  // Core edges fall on whole picoseconds, pclk edges 0.3 ps later and reset pin edges 0.5 ps
  // later, so that no two of them meet and every count of edges below is exact.
  task automatic run_core_clock(real phase_ns);
    int period_ps;
    real high_ns;

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    #(phase_ns);
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(period_ps / 1000.0 - high_ns);
    end
  endtask

  task automatic run_pclk(real phase_ns);
    #(phase_ns);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  endtask

  // Beats
  // Random in valid and data until the LOAD after the resets, then all valid, so that the first
  // beat of the switch window leaves with out_valid high.
  bit load_issued = 1'b0;

  always @(posedge core_clk) begin
    in_valid <= load_issued || $dist_uniform(traffic_state, 0, 3) != 0;
    in_data <= $random(traffic_state);
  end

  // Soft-decision port
  // The core's registers are reset at the third edge after the first edge that samples
  // core_rst_n low, so the port is checked after the fourth such edge.
  int core_low_edges = 0;
  bit port_check = 1'b0;
  int load_edges = 0;

  always @(posedge core_clk) begin
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges == 4) port_check = 1'b1;
    if (load_issued) load_edges++;
  end

  always @(negedge core_clk) begin
    if (port_check && !load_issued) begin
      port_edges++;
      if (out_valid !== 1'b0 || out_llr !== '0 || out_soft !== '0) begin
        port_open_edges++;
        fail($sformatf("soft-decision port open before the first LOAD after the resets (out_valid %b, out_llr %h, out_soft %h)",
                       out_valid, out_llr, out_soft));
      end
    end
    if (load_issued && open_edge < 0 && out_valid === 1'b1) open_edge = load_edges;
  end

  // APB
  event setup_edge;

  // A transfer started during an APB reset is answered once the reset has ended
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit refused);
    int waited = 0;

    @(posedge pclk);
    #1.0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    -> setup_edge;
    #1.0;
    apb_enable = 1'b1;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      waited++;
      @(posedge pclk);
    end
    if (apb_ready !== 1'b1) begin
      fail($sformatf("no answer to the %s of 0x%03h within %0d pclk cycles", write ? "write" : "read", address,
                     APB_WAIT_LIMIT));
    end
    read_data = apb_rdata;
    refused = apb_slverr === 1'b1;
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    bit refused;

    apb_transfer(1'b1, address, data, read_data, refused);
    if (refused) fail($sformatf("%s refused", what));
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what, output logic [31:0] read_data);
    bit refused;

    apb_transfer(1'b0, address, '0, read_data, refused);
    if (refused) begin
      fail($sformatf("read of %s refused", what));
    end else if ((read_data & mask) !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", what, read_data, expected, mask));
    end
  endtask

  task automatic write_level_set();
    for (int m = 0; m < 4; m++) apb_write_expect(LEVEL0 + 12'(4 * m), $random(random_state), $sformatf("LEVEL%0d write", m));
    apb_write_expect(SCALE, draw(0, 3), "SCALE write");
  endtask

  // Resets
  // The first pin falls after the given delay, at a time 0.5 ps past a whole picosecond, and
  // the other skew_ns later. Each stays low for exactly RESET_NS.
  task automatic apply_resets(real delay_ns);
    real start_ps;

    start_ps = $floor(($realtime + delay_ns) * 1000.0) + 0.5;
    #(start_ps / 1000.0 - $realtime);
    fork
      begin
        #(skew_ns < 0.0 ? -skew_ns : 0.0);
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(skew_ns < 0.0 ? 0.0 : skew_ns);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
    join
  endtask

  // Held LOAD
  // The start state may hold BUSY or CORE_RESET, so the set is written once both read 0. The
  // first reset pin falls in the LOAD's access phase, before the core can have switched banks and
  // acknowledged, so the request is still raised when the resets arrive.
  task automatic hold_load_into_resets();
    logic [31:0] status;
    logic [31:0] read_data;
    bit refused;
    bit set_written = 1'b0;
    real deadline;

    deadline = $realtime + LOAD_TIMEOUT_NS;
    while (!set_written && $realtime < deadline) begin
      apb_transfer(1'b0, STATUS, '0, status, refused);
      if (!refused && !status[BUSY] && !status[CORE_RESET]) begin
        set_written = 1'b1;
        for (int m = 0; m < 4; m++) begin
          apb_transfer(1'b1, LEVEL0 + 12'(4 * m), $random(random_state), read_data, refused);
          if (refused) set_written = 1'b0;
        end
        apb_transfer(1'b1, SCALE, draw(0, 3), read_data, refused);
        if (refused) set_written = 1'b0;
      end
    end
    if (!set_written) fail($sformatf("no level set written within %0.0f ns of power-up", LOAD_TIMEOUT_NS));

    fork
      begin
        apb_transfer(1'b1, CONTROL, 32'h1, read_data, refused);
        if (refused) fail("LOAD before the resets refused, so no LOAD is held");
      end
      begin
        @(setup_edge);
        apply_resets(draw(0, 9000) / 1000.0);
      end
    join
  endtask

  // Run
  initial begin : run
    logic [31:0] read_data;
    int spacing;
    int latency;

    if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("skew_ns=%f", skew_ns)
        || !$value$plusargs("held_load=%d", held_load) || !$value$plusargs("seed=%d", seed)) begin
      fail("the run needs +period_ns, +skew_ns, +held_load and +seed");
      finish_run();
    end
    if (period_ns < 0.5 || period_ns > 2.0 || skew_ns <= -RESET_NS || skew_ns >= RESET_NS || held_load < 0 || held_load > 1) begin
      fail($sformatf("settings out of range: period %0.3f ns, skew %0.3f ns, held load %0d", period_ns, skew_ns, held_load));
      finish_run();
    end
    $display("reset order: %0.3f ns core period, reset skew %0.1f ns (presetn falls after core_rst_n if positive), held load %0d, seed %0d",
             period_ns, skew_ns, held_load, seed);

    // The block's own assertions stay off until both resets have acted, since before that its
    // registers hold arbitrary values.
    $assertoff(0, dut);

    random_state = seed;
    traffic_state = seed * 7 + 3;
    fork
      run_core_clock(draw(0, $rtoi(period_ns * 1000.0) - 1) / 1000.0);
      run_pclk((draw(0, 9999) + 0.3) / 1000.0);
    join_none

    // Without a held LOAD the resets come 5 to 45 ns after power-up, while a request of the start
    // state may still be raised
    if (held_load) begin
      hold_load_into_resets();
    end else begin
      apply_resets(draw(5000, 45000) / 1000.0);
    end
    if (!port_check) fail("the core reset did not reach its third edge");

    // First answer after the resets
    apb_read_expect(STATUS, 32'h9, 32'h0, "STATUS (BUSY, LOADED) after the resets", read_data);
    $asserton(0, dut);
    apb_read_expect(SWITCH, 32'hFFFF_FFFF, 32'h0, "SWITCH after the resets", read_data);
    apb_read_expect(ID, 32'hFFFF_0000, 32'h4C44_0000, "ID", read_data);
    engines = read_data[7:0];
    if (engines != 3 && engines != 4) fail($sformatf("ID gives %0d engines", engines));

    // Zero levels until the LOAD
    repeat (PORT_CYCLES) @(posedge core_clk);
    apb_read_expect(STATUS, 32'hB, 32'h0, "STATUS (BUSY, CORE_RESET, LOADED) before the LOAD", read_data);
    apb_read_expect(SWITCH, 32'hFFFF_FFFF, 32'h0, "SWITCH before the LOAD", read_data);
    if (port_edges < PORT_CYCLES) fail($sformatf("only %0d core edges of the port checked", port_edges));

    // First LOAD after the resets
    // The request reaches the copy register at the third core edge after the edge that decodes
    // the LOAD (two synchronizer flops, then the copy), and the broadcast's last word reaches the
    // last engine ENGINES + 4 edges later. The banks switch at the first window start after the
    // edge that follows, which is at most one window spacing later (8 slots, or 11 with three
    // engines). The switch window's first beat leaves LATENCY edges after it entered.
    spacing = engines == 3 ? 11 : 8;
    latency = engines == 3 ? 90 : 87;
    open_bound = 3 + engines + 5 + spacing + latency;
    write_level_set();
    fork
      apb_write_expect(CONTROL, 32'h1, "LOAD after the resets");
      begin
        @(setup_edge);
        load_issued = 1'b1;
      end
    join
    wait (open_edge >= 0 || load_edges > open_bound);
    if (open_edge < 0) fail($sformatf("soft-decision port still closed %0d core edges after the LOAD", open_bound));
    finish_run();
  end

  initial begin : watchdog
    #(RUN_TIMEOUT_NS);
    fail($sformatf("run not finished after %0.0f ns", RUN_TIMEOUT_NS));
    finish_run();
  end

  task automatic finish_run();
    $display("reset order: %0d engines, %0d core edges of the port checked before the LOAD, %0d open", engines, port_edges,
             port_open_edges);
    $display("reset order: port opened %0d core edges after the LOAD, bound %0d", open_edge, open_bound);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
