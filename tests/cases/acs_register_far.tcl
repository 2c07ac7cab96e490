# A placed DEF with one metric register of engine 1's first backward unit moved to the far end of
# the core, which stretches that add-compare-select loop past the clock period.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[string match {*g_engine?\[1?\].u_engine.g_unit?\[0?\].u_acs.metric*} [$inst getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  utl::error FLW 990 "no metric register to move"
}
set core [$block getCoreArea]
$register setLocation [expr {[$core xMax] - 2000}] [$core yMin]
$register setPlacementStatus PLACED
write_def $::env(BAD_DEF)
