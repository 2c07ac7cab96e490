# A placed DEF with the in_valid pin moved to the middle of the east edge, which the floorplan
# check must reject.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name in_valid -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]]
write_def $::env(BAD_DEF)
