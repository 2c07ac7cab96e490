# Every port at its clock's edge, for the figures by which a view is held against the block
# The reset pins are left out, as the block bounds them by set_max_delay and the view by a cycle.
# Scan chain 7 holds the pclk registers.
set core_inputs [get_ports -filter "direction == input" {in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports -filter "direction == input" {apb_* scan_in[7]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[7]}]
set_input_delay 0 -clock core_clk $core_inputs
set_input_delay 0 -clock pclk $apb_inputs
set_output_delay 0 -clock core_clk $core_outputs
set_output_delay 0 -clock pclk $apb_outputs
set_load 4 [all_outputs]

# The views carry no clock uncertainty, which is the top's to set.
set_clock_uncertainty 0 [all_clocks]

# Latest and earliest arrival at each output, worst setup and hold slack from each input
proc worst_path {delay endpoints property scene_options} {
  set paths [find_timing_paths -path_delay $delay {*}$endpoints {*}$scene_options \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "-" }
  set path [lindex $paths 0]
  if {$property eq "arrival"} {
    return [format %.2f [get_property [lindex [get_property $path points] end] arrival]]
  }
  return [format %.2f [get_property $path slack]]
}

proc port_figures {inputs outputs {scene_options {}}} {
  set figures {}
  foreach port $outputs {
    dict set figures [get_name $port] late [worst_path max [list -to $port] arrival $scene_options]
    dict set figures [get_name $port] early [worst_path min [list -to $port] arrival $scene_options]
  }
  foreach port $inputs {
    dict set figures [get_name $port] setup [worst_path max [list -from $port] slack $scene_options]
    dict set figures [get_name $port] hold [worst_path min [list -from $port] slack $scene_options]
  }
  return $figures
}
