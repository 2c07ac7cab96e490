# ldet constraints for synthesis and layout: functional clocks with scan_en and scan_mode free,
# so that shift paths between differently gated branches are timed and get hold repair
set ldet_mode flow
source [file join [file dirname [info script]] ldet_common.tcl]
