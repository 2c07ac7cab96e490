# Timing repair on the extracted routes, ahead of the filler cells

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# Parasitics reach the timer through a SPEF file, as in the final report
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
read_spef $::env(RESULTS_DIR)/5_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair, then place and route what changed
# Each repair runs only where its check fails. A setup repair also resizes cells for area
# across the block, and a hold repair pads ends that meet the margin narrowly; both give back
# slack for nothing on a routed design. The final report extracts the result again.
global_route -start_incremental
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}
set hold_margin $::env(LDET_ECO_HOLD_MARGIN)
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
