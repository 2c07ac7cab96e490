# ldet release 1.1 constraints, read after a mode's SDC

# Crossings between pclk and core_clk
# The period is read from the clock, because the ECO reads this file after the flow's written
# SDC, which keeps none of the mode files' variables.
set scale_period [get_property [get_clocks core_clk] period]
set scale_capture [get_pins -hierarchical {*u_config.scale[*]*/D}]

# SCALE shadow into the core's copy. It is copied in the same core cycle as the shadow levels
# and holds still as they do while the request is raised, because an APB reset clears it only
# once the request has fallen. It takes their bound of two core periods and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $scale_capture [expr {2 * $scale_period}]
set_false_path -hold -from [get_clocks pclk] -to $scale_capture
