# A placement with one logic cell moved a site east, which the placement comparison must reject
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
puts "[$inst getName] moved from $x $y to [expr {$x + $site_width}] $y"
write_def $::env(BAD_DEF)
