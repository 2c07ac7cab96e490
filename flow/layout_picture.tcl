# Picture of the routed layout: units by colour, the clock trunk and the spare clusters on top
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Engines 0 to 3, output stage, APB and configuration, sample buffers
set group 0
foreach pattern {g_engine??0??.* g_engine??1??.* g_engine??2??.* g_engine??3??.* u_output.* {u_apb.* u_config.*} g_pair*} {
  foreach name $pattern {
    select -name $::env(LDET_HIER_PREFIX)$name -type Inst -highlight $group
  }
  incr group
}

# Trunk and taps of core_clk, and the spare clusters, in one colour (blue)
foreach name {clock_trunk_* clock_tap_*} {
  select -name $name -type Net -highlight 7
  select -name $name -type Inst -highlight 7
}
select -name spare_* -type Inst -highlight 7

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
