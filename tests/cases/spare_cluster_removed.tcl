# The north-west cluster removed, which leaves the cells in the core's north-west corner well over
# 20 um from the next clusters (spare_1_00 half a core height below, spare_2_01 a column east).
# The floorplan check must reject the reach.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_2_00_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no cluster spare_2_00 in $::env(DEF)"
}
odb::dbNet_destroy [$block findNet spare_2_00_tie]
write_def $::env(BAD_DEF)
