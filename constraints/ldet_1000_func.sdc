# ldet functional mode, 1,000 MHz grade: both clocks at speed, scan held off
set ldet_mode func
set ldet_core_period 1000
source [file join [file dirname [info script]] ldet_common.tcl]
