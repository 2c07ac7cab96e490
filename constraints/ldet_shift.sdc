# ldet scan shift mode: both clocks at 100 MHz, scan_en and scan_mode held high
set ldet_mode shift
source [file join [file dirname [info script]] ldet_common.tcl]
