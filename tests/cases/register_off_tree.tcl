# A DEF after the clock tree with one metric register clocked straight from the core_clk port,
# which the clock report must find as a register off the tree.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[string match {*g_engine?\[2?\].u_engine.u_forward_acs.metric*} [$inst getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  utl::error FLW 991 "no register to take off the tree"
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm core_clk] getNet]
write_def $::env(BAD_DEF)
