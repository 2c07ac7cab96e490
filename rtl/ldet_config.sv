// Level transfer from the APB clock domain to the core by a four-phase request and
// acknowledge handshake, with a synchronizer in each direction. An accepted LOAD, or the
// reload after a core reset, raises the request. The core copies the shadow registers once,
// in the first cycle that sees the request while its inactive bank is free, SCALE with the
// levels, and acknowledges after the banks have switched. The APB side then captures SWITCH,
// drops the request and stays busy until the acknowledge has fallen again. A core that leaves
// its reset while the APB side is being reset takes no request until that reset has ended.
module ldet_config (
  // APB side
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_reset,
  input  logic         load_accepted,
  input  logic [127:0] shadow_levels,
  input  logic [1:0]   shadow_scale,
  output logic         transfer_request,
  output logic         status_busy,
  output logic         status_core_reset,
  output logic         status_dropped,
  output logic         status_loaded,
  output logic [15:0]  switch_index,

  // Core side
  input  logic         core_clk,
  input  logic         core_reset,
  output logic         levels_load,
  output logic [127:0] levels,
  output logic [1:0]   scale,
  input  logic         bank_free,
  input  logic         switch_done,
  input  logic [15:0]  switch_window,
  input  logic         dropped,
  input  logic         core_in_reset
);

  logic request;
  logic request_seen;
  logic presetn_seen;
  logic apb_reset_seen;
  logic apb_resetting;
  logic apb_reset_wait;
  logic request_valid;
  logic acknowledge;
  logic acknowledge_seen;
  logic core_reset_synchronized;
  logic reload;
  logic start;
  logic capture;
  logic copy;
  logic copied;
  logic withdrawn;

  // Crossings into the APB domain
  ldet_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (pclk),
    .d   ({dropped, core_in_reset}),
    .q   ({status_dropped, core_reset_synchronized})
  );

  // CORE_RESET is one register behind its synchronizer, so that the reload below has
  // raised BUSY by the time CORE_RESET reads 0. It has no reset because it only follows
  // the core.
  always_ff @(posedge pclk) begin
    status_core_reset <= core_reset_synchronized;
  end

  ldet_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Request, busy and reload
  // A core reset clears both banks, so the falling edge of CORE_RESET raises a request
  // again when a set has been loaded. A request still raised at that edge is served by the
  // core after its reset and needs no reload.
  assign reload = status_core_reset && !core_reset_synchronized && status_loaded && !status_busy;
  assign start = load_accepted || reload;

  // The switch window is held by the core from switch_done on, so the synchronized
  // acknowledge qualifies it.
  assign capture = request && acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
      status_busy <= 1'b0;
      status_loaded <= 1'b0;
      switch_index <= 16'd0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (capture) begin
        request <= 1'b0;
      end
      if (start) begin
        status_busy <= 1'b1;
      end else if (!request && !acknowledge_seen) begin
        status_busy <= 1'b0;
      end
      if (load_accepted) begin
        status_loaded <= 1'b1;
      end
      if (capture) begin
        switch_index <= switch_window;
      end
    end
  end

  assign transfer_request = request;

  // Crossing into the core domain
  ldet_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // The APB reset as the core sees it, from the pin's fall, before the APB side's own reset has
  // acted, to the end of that reset, after it has cleared the request. The pin stays low longer
  // than the APB side takes to apply its reset, so the two never leave a gap.
  ldet_sync #(
    .WIDTH (2)
  ) u_pclk_reset_sync (
    .clk (core_clk),
    .d   ({presetn, apb_reset}),
    .q   ({presetn_seen, apb_reset_seen})
  );

  assign apb_resetting = !presetn_seen || apb_reset_seen;

  // A core reset during an APB reset leaves the core waiting for the end of the APB reset. Until
  // then the request may hold a value from before the APB reset, or from power-up, which that
  // reset has not yet cleared, so the core does not take it. A core that is running serves a
  // request raised before the APB reset acts, as it does without a core reset.
  always_ff @(posedge core_clk) begin
    if (!apb_resetting) begin
      apb_reset_wait <= 1'b0;
    end else if (core_reset) begin
      apb_reset_wait <= 1'b1;
    end
  end

  assign request_valid = request_seen && !apb_reset_wait;

  // Copy register
  // The synchronized request qualifies the shadow registers, which do not change while it
  // is high.
  assign copy = request_valid && bank_free && !copied && !acknowledge && !core_reset;

  always_ff @(posedge core_clk) begin
    if (copy) begin
      levels <= shadow_levels;
      scale <= shadow_scale;
    end
  end

  // Core handshake
  // withdrawn records a request that fell after the copy (an APB reset). Such a transfer
  // completes in the datapath without an acknowledge, and a new request is copied afresh.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      levels_load <= 1'b0;
      copied <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      levels_load <= copy;
      if (copy) begin
        copied <= 1'b1;
      end else if (switch_done) begin
        copied <= 1'b0;
      end
      if (copy) begin
        withdrawn <= 1'b0;
      end else if (!request_valid) begin
        withdrawn <= 1'b1;
      end
      if (copied && switch_done && request_valid && !withdrawn) begin
        acknowledge <= 1'b1;
      end else if (!request_valid) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Assertions
  shadow_stable_during_request: assert property (
    @(posedge core_clk) disable iff (core_reset)
    request_valid && $past(request_valid) |-> $stable({shadow_scale, shadow_levels})
  );

  no_copy_while_pending: assert property (
    @(posedge core_clk) disable iff (core_reset)
    copy |-> !copied && !acknowledge
  );

  no_start_during_acknowledge: assert property (
    @(posedge pclk) disable iff (apb_reset)
    start |-> !acknowledge_seen
  );

endmodule
