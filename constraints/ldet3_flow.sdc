# ldet3 constraints for synthesis and layout: the 900 MHz functional clocks with scan_en and
# scan_mode free, so that shift paths between differently gated branches are timed and get hold
# repair
set ldet_mode flow
set ldet_core_period 1111
source [file join [file dirname [info script]] ldet_common.tcl]
