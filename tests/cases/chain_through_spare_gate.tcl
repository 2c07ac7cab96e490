# The small ECO of spare_eco.tcl with the scan link after the spare flip-flop routed through a
# further spare (SPARE_GATE, such as nor2_1 or buf_0 of cluster spare_2_04), which the list
# names. With its other inputs tied low the gate passes or inverts the shifted bit, so the scan
# shift still works and only the chain trace can reject the link.
set spare_eco_library 1
source [file join [file dirname [file normalize [info script]]] spare_eco.tcl]

set used [spare_eco_build]
set block [ord::get_db_block]
set gate [spare spare_2_04_$::env(SPARE_GATE)]
set flop_out [$block findNet eco_case_flop_qn]
set next ""
foreach iterm [$flop_out getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
}
move_pin $gate A $flop_out
move_pin $gate Y [odb::dbNet_create $block eco_case_gate_link]
move_pin $next SI [$block findNet eco_case_gate_link]
puts "[$gate getName] between spare_2_04_sdfh_0 and [$next getName]"
spare_eco_write [concat $used [list [$gate getName]]]
