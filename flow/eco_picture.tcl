# Picture of an ECO layout: units by colour, the clock trunk and the unused spares in blue, the
# used spares and the ECO's new nets on top
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set used {}
set file [open $::env(USED_SPARES)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match instance,* $line]} continue
  set name [lindex [split $line ,] 0]
  if {[lsearch -exact $used $name] < 0} { lappend used $name }
}
close $file

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Engines, output stage with the APB and configuration, sample buffers
set group 0
foreach pattern {g_engine??0??.* g_engine??1??.* g_engine??2??.* g_engine??3??.* {u_output.* u_apb.* u_config.*} g_pair*} {
  foreach name $pattern {
    select -name $::env(LDET_HIER_PREFIX)$name -type Inst -highlight $group
  }
  incr group
}

# The clock trunk and the unused spares in blue, the used spares and the ECO's new nets on top.
# A used spare is a cell of about one micron, so scripts/picture_marks.py frames each cluster
# that holds any in the whole picture, from the centres printed here.
foreach name {clock_trunk_* clock_tap_*} {
  select -name $name -type Net -highlight 7
  select -name $name -type Inst -highlight 7
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && [lsearch -exact $used $name] < 0} {
    select -name $name -type Inst -highlight 7
  }
}
foreach name $used {
  select -name $name -type Inst -highlight 6
}
select -name eco_* -type Net -highlight 6

set clusters {}
foreach name $used {
  regexp {^(spare_\d+_\d\d[we]?)_} $name -> cluster
  set box [[$block findInst $name] getBBox]
  dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centres {}
foreach cluster [lsort [dict keys $clusters]] {
  set points [dict get $clusters $cluster]
  set sum_x 0
  set sum_y 0
  foreach {x y} $points {
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $points] / 2}]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  dict set centres $cluster [list $x $y]
  puts "used cluster $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)

exit
