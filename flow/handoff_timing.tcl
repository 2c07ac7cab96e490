# Timing view of the routed block at one corner

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

# The views leave the input driver out, as the model would count it into every arc.
set ::clock_tree_built 1
set ::ldet_views 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach port [all_inputs] {
  if {[get_property $port actual_rise_transition_max] > 0} {
    puts "FAIL: [file tail $::env(SDC)] still gives [get_name $port] a driver"
    exit 1
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)

# The block's own port figures, which the check of the view compares with the view's
source [file join [file dirname [info script]] handoff_ports.tcl]
set figures [open $::env(VIEW_FIGURES) w]
puts $figures [port_figures [concat $core_inputs $apb_inputs] [concat $core_outputs $apb_outputs]]
close $figures
