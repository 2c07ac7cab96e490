# A spare flip-flop stitched into a scan chain between two chain flops, written as DEF and
# netlist, which the scan trace and the floorplan check must both reject.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set spare [$block findInst spare_2_04_sdfh_0]

# First chain link from one flop's QN straight to the next flop's SI
set link ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm QN] eq "NULL"} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set link $iterm }
  }
  if {$link ne ""} break
}
if {$spare eq "NULL" || $link eq ""} {
  error "no spare_2_04_sdfh_0 or no chain link in $::env(DEF)"
}

# Previous flop, spare, next flop
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $net
set spare_out [odb::dbNet_create $block spare_chain_link]
[$spare findITerm QN] connect $spare_out
$link disconnect
$link connect $spare_out
puts "spare_2_04_sdfh_0 stitched between [$inst getName] and [[$link getInst] getName]"
write_def $::env(BAD_DEF)
write_verilog $::env(BAD_NETLIST)
