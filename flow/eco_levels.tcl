# Release 3.2 on release 3.1's routed database, in the metal and via layers alone: the
# level-set gate on out_valid and ID version 0x03, mapped onto free spare cells. We keep every
# placed cell, filler and tap where it is and reroute only the nets whose pins change.
# Runs inside the flow's environment (make eco-layout); the nets come from scripts/eco_nets.py.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_NETS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Names come from the netlist, where the database escapes brackets
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "ECO: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "ECO: no instance $name" }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The candidate net whose driver is nearest to a point
proc nearest_net {names point} {
  set best ""
  foreach name $names {
    set driver [driver_of [find_net $name]]
    if {$driver eq ""} continue
    set gap [distance [centre [$driver getInst]] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "ECO: no driven net among $names" }
  return $best
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Free spares by function, named spare_CLUSTER_FUNCTION_K by the spare insertion
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+_\d\d[we]?)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster function]} continue
  if {$function eq "tielo"} continue
  dict lappend free $function $inst
}

set used {}
set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

proc take_spare {function point role} {
  set best ""
  foreach inst [dict get $::free $function] {
    if {[lsearch -exact $::used $inst] >= 0} continue
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "ECO: no free spare $function for $role" }
  lappend ::used $best
  dict set ::roles [$best getName] $role
  note [format "spare %-22s %-20s %-26s %6s um from the change point" [$best getName] \
    [[$best getMaster] getName] $role [microns $best_gap]]
  return $best
}

# Move a pin to a net; the pin's old net and the new one are rerouted
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
  # The spares and their tie nets are dont_touch, so that no repair takes them before an ECO.
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach {object state} $held { $object setDoNotTouch $state }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "ECO: net $name exists" }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

global_route -start_incremental

# Output stage
# The gate takes the valid term's functional sinks only. Its scan sink stays on the flop's QN,
# so that the chain after that flop still shifts true data.
set valid_register [find_inst $eco_net(valid_register)]
set valid_n [find_net $eco_net(valid_n)]
set output_points [list [centre $valid_register]]
foreach sink $eco_net(valid_functional_sinks) {
  lappend output_points [centre [find_inst [file dirname $sink]]]
}
set sum_x 0
set sum_y 0
foreach point $output_points {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set output_point [list [expr {$sum_x / [llength $output_points]}] [expr {$sum_y / [llength $output_points]}]]

set levels_register [take_spare sdfh $output_point levels_in_force]
set levels_gate [take_spare aoi22 $output_point "levels_in_force set and clear"]
set beat_gate [take_spare nor2 $output_point "valid and levels_in_force"]
set beat_inverter [take_spare inv $output_point "clear of the output register"]

set levels_n [new_net eco_levels_in_force_n]
set levels_d [new_net eco_levels_in_force_d]
set beat_out [new_net eco_beat_out]
set beat_clear [new_net eco_beat_clear]

# Clock leaf
# The spare flop sits on whatever leaf the tree builder gave it, an engine's gated one here, so
# it moves to a leaf of the valid flop's clock tap near the change point. A new sink makes its
# leaf a little later, which eats the hold slack of every path captured there, so we take the
# candidate whose captures have the most hold slack on the start's extraction.
proc tap_of {net} {
  for {set level 0} {$level < 12} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc worst_capture_hold {net} {
  set pins {}
  foreach cell [get_cells -quiet -of_objects [get_pins -of_objects [get_nets [$net getName]]]] {
    foreach pin {D SI} {
      lappend pins {*}[get_pins -quiet "[get_full_name $cell]/$pin"]
    }
  }
  set path [lindex [find_timing_paths -to $pins -path_delay min -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

read_spef $::env(ECO_START_SPEF)
set valid_leaf [[$valid_register findITerm CLK] getNet]
set valid_tap [tap_of $valid_leaf]
if {$valid_tap eq ""} { error "ECO: no clock tap above [$valid_leaf getName]" }
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
  if {[distance [centre $inst] $output_point] > 20 * $dbu} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  if {[tap_of $net] ne $valid_tap} continue
  dict set leaves [$net getName] [list $net [worst_capture_hold $net] [distance [centre [[driver_of $net] getInst]] $output_point]]
}
set leaf ""
dict for {name entry} $leaves {
  lassign $entry net slack gap
  note [format "leaf %-40s worst hold of its captures %6.1f ps, driver %s um away" $name $slack [microns $gap]]
  if {$leaf eq "" || $slack > $leaf_slack || ($slack == $leaf_slack && $gap < $leaf_gap)} {
    set leaf $net
    set leaf_slack $slack
    set leaf_gap $gap
  }
}
if {$leaf eq ""} { error "ECO: no leaf of $valid_tap near the output stage" }
note "levels_in_force joins [$leaf getName] under $valid_tap"
connect $levels_register CLK $leaf
connect $levels_register D $levels_d
connect $levels_register QN $levels_n

if {[llength $eco_net(scale_load_n)]} {
  set scale_load_n [find_net [nearest_net $eco_net(scale_load_n) $output_point]]
} else {
  set scale_inverter [take_spare inv $output_point "scale-load term inverted"]
  set scale_load_n [new_net eco_scale_load_n]
  connect $scale_inverter A [find_net [nearest_net $eco_net(scale_load) $output_point]]
  connect $scale_inverter Y $scale_load_n
}
set core_reset [find_net [nearest_net $eco_net(core_reset) [centre $levels_register]]]
connect $levels_gate A1 $levels_n
connect $levels_gate A2 $scale_load_n
connect $levels_gate B1 $core_reset
connect $levels_gate B2 $core_reset
connect $levels_gate Y $levels_d

connect $beat_gate A $valid_n
connect $beat_gate B $levels_n
connect $beat_gate Y $beat_out
connect $beat_inverter A $beat_out
connect $beat_inverter Y $beat_clear
foreach sink $eco_net(valid_functional_sinks) {
  connect [find_inst [file dirname $sink]] [file tail $sink] $beat_clear
}

# Scan: the new register goes in front of the nearest scan flop on its clock leaf, other than
# the one that the valid flop shifts into, whose link stays as it is
set stitch ""
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $levels_register || [$inst findITerm SI] eq "NULL"} continue
  if {[string match spare_* [$inst getName]] || [[$inst findITerm SI] getNet] eq $valid_n} continue
  set gap [distance [centre $inst] [centre $levels_register]]
  if {$stitch eq "" || $gap < $stitch_gap} {
    set stitch $inst
    set stitch_gap $gap
  }
}
if {$stitch eq ""} { error "ECO: no scan flop on [$leaf getName]" }
set chain_link [[$stitch findITerm SI] getNet]
note "scan: levels_in_force goes in front of [$stitch getName], [microns $stitch_gap] um away, from net [$chain_link getName]"
connect $levels_register SI $chain_link
connect $levels_register SE [[$stitch findITerm SE] getNet]
connect $stitch SI $levels_n

# ID version: read data bit 8 takes a one for a read of ID (address 0x000)
set rdata_register [find_inst $eco_net(rdata8_register)]
set apb_point [centre $rdata_register]
set low_gate [take_spare nor2 $apb_point "address bits 3:2 zero"]
set high_gate [take_spare nor2 $apb_point "address bits 5:4 zero"]
set address_gate [take_spare nand2 $apb_point "address 0x000 inverted"]
set data_inverter [take_spare inv $apb_point "read data bit 8 inverted"]
set data_gate [take_spare oai22 $apb_point "read data bit 8 or ID"]

set low_zero [new_net eco_id_address_low_zero]
set high_zero [new_net eco_id_address_high_zero]
set address_n [new_net eco_id_address_n]
set data_n [new_net eco_rdata8_n]
set data_d [new_net eco_rdata8_d]

connect $low_gate A [find_net [nearest_net $eco_net(addr2) $apb_point]]
connect $low_gate B [find_net [nearest_net $eco_net(addr3) $apb_point]]
connect $low_gate Y $low_zero
connect $high_gate A [find_net [nearest_net $eco_net(addr4) $apb_point]]
connect $high_gate B [find_net [nearest_net $eco_net(addr5) $apb_point]]
connect $high_gate Y $high_zero
connect $address_gate A $low_zero
connect $address_gate B $high_zero
connect $address_gate Y $address_n

if {[llength $eco_net(read_enable_n)]} {
  set read_enable_n [find_net [nearest_net $eco_net(read_enable_n) $apb_point]]
} else {
  set read_inverter [take_spare inv $apb_point "read enable inverted"]
  set read_enable_n [new_net eco_read_enable_n]
  connect $read_inverter A [find_net [nearest_net $eco_net(read_enable) $apb_point]]
  connect $read_inverter Y $read_enable_n
}
set data_old [find_net $eco_net(rdata8_d)]
connect $data_inverter A $data_old
connect $data_inverter Y $data_n
connect $data_gate A1 $read_enable_n
connect $data_gate A2 $address_n
connect $data_gate B1 $data_n
connect $data_gate B2 $data_n
connect $data_gate Y $data_d
connect $rdata_register D $data_d

# Reroute the touched nets
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
note "nets to route: [dict size $touched], of which $rerouted had wires"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -or_seed 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  note "antenna violations after the ECO route"
}

# Base layers: every start cell as it was
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name moved or resized"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "ECO: base layers changed: [lrange $changed 0 9]"
}
note "base layers: [dict size $start_cells] cells, none added, moved, removed or resized"

# Timing of the new paths on the router's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
foreach {pins label} [list \
    [list [$levels_register getName]/D] "into levels_in_force" \
    [list [$levels_register getName]/QN] "from levels_in_force" \
    [list [$rdata_register getName]/D] "into apb_rdata\[8\]"] {
  foreach kind {max min} {
    set path [lindex [find_timing_paths -through [get_pins $pins] -path_delay $kind -sort_by_slack -group_path_count 1] 0]
    if {[llength $path]} {
      note [format "%-22s %s slack %7.1f ps, %s to %s" $label $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Used spares, one row per signal pin
set list_file [open $::env(ECO_USED_SPARES) w]
puts $list_file "# Spares used by release 3.2's ECO on [$block getName]. Written by make eco-layout (flow/eco_levels.tcl)."
puts $list_file "instance,cell,pin,net"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    puts $list_file "[$inst getName],[[$inst getMaster] getName],[[$iterm getMTerm] getName],[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
}
close $list_file

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
close $report
