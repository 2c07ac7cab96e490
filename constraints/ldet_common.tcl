# Constraints of every mode, in ps and fF

# Clocks
# The grade's mode file sets ldet_core_period, 1111 ps at 900 MHz or 1000 ps at 1,000 MHz.
# Shift runs both clocks at 100 MHz in either grade.
if {$ldet_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $ldet_core_period
}
set apb_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan controls
if {$ldet_mode eq "func"} {
  # Functional use ties scan_en and scan_mode low, so shift paths and the reset bypass are not timed.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$ldet_mode eq "shift"} {
  # Shift holds scan_en and scan_mode high, so every register shifts and takes its reset from the pin.
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads at the block edge
# The hand-off timing views set ::ldet_views to leave the driver out, because the model would
# count its delay into every arc and the top's own driver would then be counted twice.
if {![info exists ::ldet_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# Samples from the front-end DSP
set sample_inputs [get_ports -filter "direction == input" {in_* out_*}]
set_input_delay {*}$core_outside -max 450 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs

# Soft decisions to the timing and gain loops
set decision_outputs [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core_outside -max 500 $decision_outputs
set_output_delay {*}$core_outside -min 0 $decision_outputs

# APB from the peripheral fabric
set apb_inputs [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_outside -max 5500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs

set apb_outputs [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -max 5500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports: chains 0 to 6 hold core_clk registers, chain 7 the pclk registers
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set apb_scan_budget [expr {0.2 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

if {$ldet_mode eq "flow"} {
  # scan_en and scan_mode change only while both clocks are stopped, between shift and capture.
  # They are launched by core_clk for the timer, but a bound of one core period on every path,
  # pclk registers included, replaces the cycle and keeps their trees tight. Their hold check
  # means nothing.
  set_input_delay {*}$core_outside 0 [get_ports {scan_en scan_mode}]
  set_max_delay -ignore_clock_latency -from [get_ports {scan_en scan_mode}] $core_period
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# Resets
# Both reset pins are asynchronous to both clocks and enter through two-flop synchronizers (and,
# under scan_mode, the reset bypass). Each is launched by its own domain's clock for the timer,
# but one core period bounds every path instead of the cycle, and the hold check means nothing.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n presetn}] $core_period
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Crossings between pclk and core_clk
# Each ends on the first stage of a two-flop synchronizer, or on registers that load only
# while a synchronized qualifier holds their source still. The two clocks are asynchronous,
# so no hold check applies, and a bound ignoring clock latency takes the place of the cycle.
set request_capture [get_pins -hierarchical {*u_request_sync.first_stage*/D}]
set acknowledge_capture [get_pins -hierarchical {*u_acknowledge_sync.first_stage*/D}]
set status_capture [get_pins -hierarchical {*u_status_sync.first_stage*/D}]
set pclk_reset_capture [get_pins -hierarchical {*u_pclk_reset_sync.first_stage*/D}]
set levels_capture [get_pins -hierarchical {*u_config.levels[*]*/D}]
set scale_capture [get_pins -hierarchical {*u_config.scale[*]*/D}]
set window_capture [get_pins -hierarchical {*u_config.switch_index[*]*/D}]

# LOAD request into its core_clk synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $request_capture $core_period
set_false_path -hold -from [get_clocks pclk] -to $request_capture

# Acknowledge into its pclk synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_capture $core_period
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_capture

# APB reset into the core's synchronizer (the pin's bit is bounded under Resets)
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $pclk_reset_capture $core_period
set_false_path -hold -from [get_clocks pclk] -to $pclk_reset_capture

# Status bits (a beat dropped, the core in reset) into their pclk synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $status_capture $core_period
set_false_path -hold -from [get_clocks core_clk] -to $status_capture

# Shadow levels into the core's copy. They hold still from before the request rises until the
# acknowledge returns, and the copy comes at least two core cycles after the request reaches
# its synchronizer, so two core periods keep the data ahead of the copy.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $levels_capture [expr {2 * $core_period}]
set_false_path -hold -from [get_clocks pclk] -to $levels_capture

# SCALE shadow into the core's copy. It is copied in the same core cycle as the shadow levels
# and holds still as they do while the request is raised, because an APB reset clears it only
# once the request has fallen. It takes their bound and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $scale_capture [expr {2 * $core_period}]
set_false_path -hold -from [get_clocks pclk] -to $scale_capture

# Switch window into the APB status. The core holds it from before the acknowledge rises, and
# APB captures it only once the synchronized acknowledge is seen, two pclk cycles later; two
# core periods are well inside that.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $window_capture [expr {2 * $core_period}]
set_false_path -hold -from [get_clocks core_clk] -to $window_capture
