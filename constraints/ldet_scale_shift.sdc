# ldet release 1.1, scan shift: release 1.0's mode constraints and the SCALE crossing
source [file join [file dirname [info script]] ldet_shift.sdc]
source [file join [file dirname [info script]] ldet_scale.sdc]
