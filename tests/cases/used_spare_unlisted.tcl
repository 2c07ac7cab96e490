# The small ECO of spare_eco.tcl with one more spare connected that its list leaves out:
# spare_2_04_nand2_1 reads the gate's output and drives a net of its own. The floorplan check
# must reject the unlisted spare.
set spare_eco_library 1
source [file join [file dirname [file normalize [info script]]] spare_eco.tcl]

set used [spare_eco_build]
set block [ord::get_db_block]
set unlisted [spare spare_2_04_nand2_1]
move_pin $unlisted A [$block findNet eco_case_gate_out]
move_pin $unlisted Y [odb::dbNet_create $block eco_case_unlisted_out]
spare_eco_write $used
