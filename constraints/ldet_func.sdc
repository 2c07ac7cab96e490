# ldet functional mode: both clocks at speed, scan held off
set ldet_mode func
source [file join [file dirname [info script]] ldet_common.tcl]
