# ldet release 1.1, functional mode: release 1.0's mode constraints and the SCALE crossing
source [file join [file dirname [info script]] ldet_func.sdc]
source [file join [file dirname [info script]] ldet_scale.sdc]
