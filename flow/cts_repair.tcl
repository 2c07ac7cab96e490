# After the clock tree: port budgets now count from the mean arrival at the registers, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(LDET_SDC)
repair_timing_helper
detailed_placement
