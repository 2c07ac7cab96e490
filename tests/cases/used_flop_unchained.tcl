# The small ECO of spare_eco.tcl without its scan stitch: the listed spare flip-flop takes the
# gate's output on D, but its SI and SE stay tied and the chain keeps its old link. The chain
# trace and the floorplan check must reject a used flip-flop that is on no chain.
set spare_eco_library 1
source [file join [file dirname [file normalize [info script]]] spare_eco.tcl]

set used [spare_eco_build]
set block [ord::get_db_block]
set flop [spare spare_2_04_sdfh_0]
set chain_net [[$flop findITerm SI] getNet]
set next ""
foreach iterm [[$block findNet eco_case_flop_qn] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
}
move_pin $next SI $chain_net
set tie [$block findNet spare_2_04_tie]
move_pin $flop SI $tie
move_pin $flop SE $tie
[$flop findITerm QN] disconnect
odb::dbNet_destroy [$block findNet eco_case_flop_qn]
move_pin $flop QN [odb::dbNet_create $block eco_case_flop_unread]
spare_eco_write $used
