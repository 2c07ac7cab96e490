# Functional mode with 100 ps of hold uncertainty, which no new path of the ECO can meet
source [file join [file dirname [info script]] .. .. constraints ldet_func.sdc]
set_clock_uncertainty -hold 100 [all_clocks]
