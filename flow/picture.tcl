# Picture of a DEF, cells coloured by unit
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Engines 0 to 3, output stage, APB, configuration, sample buffers
set group 0
foreach pattern {g_engine??0??.* g_engine??1??.* g_engine??2??.* g_engine??3??.* u_output.* u_apb.* u_config.* g_pair*} {
  select -name $::env(LDET_HIER_PREFIX)$pattern -type Inst -highlight [expr {min($group, 7)}]
  incr group
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1400 $::env(IMAGE)
exit
