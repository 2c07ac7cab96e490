# Floorplan and scan targets on a placed DEF and the flow's settings

set failures 0
proc report {ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# Flow settings
# FLOW_CONFIG lists the flow's settings file and the block's.
set settings {}
foreach file $::env(FLOW_CONFIG) {
  set config [open $file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
proc setting {name} {
  upvar #0 settings settings
  if {![dict exists $settings $name]} {
    error "the flow's configuration sets no $name"
  }
  set value [dict get $settings $name]
  while {[regexp {\$\((\w+)\)} $value -> inner]} {
    regsub -all "\\$\\($inner\\)" $value [setting $inner] value
  }
  return $value
}

# Spares that an ECO connected, from USED_SPARES; none for a layout before the ECO
source [file join [file dirname [info script]] used_spares.tcl]
set used_spares [read_used_spares]

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}
set prefix [string map {. \\.} [setting LDET_HIER_PREFIX]]

# Utilization
# The plan starts at 52%. Scan flops and repair add to it, and past about 65% placement starts
# to lose timing in legalization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Threshold voltages
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
report [expr {$slvt_cells <= 0.32 * $logic_cells}] [format "%d of %d cells SLVT (%.1f%%), at most 32%%" \
  $slvt_cells $logic_cells [expr {100.0 * $slvt_cells / $logic_cells}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set die_limit [setting LDET_DIE_AREA_LIMIT]
report [expr {$die_area <= $die_limit}] [format "die %.2f x %.2f um, %.0f um2, at most %d um2" \
  [um [$die dx]] [um [$die dy]] $die_area $die_limit]
report [expr {$utilization <= 65.0}] [format "placed utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), at most 65%%" \
  $utilization $cell_area $macro_area $core_area]
# The 5:1 is on the core for ldet, whose outline is frozen, and on the die for ldet3, to within
# a row of height.
if {[setting LDET_ASPECT] eq "core"} {
  set ratio [expr {double([$core dx]) / [$core dy]}]
  report [expr {abs($ratio - 5.0) < 0.1}] [format "core %.2f x %.2f um, aspect %.2f (plan: 5)" [um [$core dx]] [um [$core dy]] $ratio]
} else {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  report [expr {abs([$die dx] / 5.0 - [$die dy]) <= $row_height}] [format "die %.3f x %.3f um, aspect %.3f, 5:1 within a row (plan: 5)" \
    [um [$die dx]] [um [$die dy]] $ratio]
}

# SRAMs
# Upright on the south edge of the core, on the manufacturing grid, with halos of at most 3 um,
# and each forward-metric SRAM with its pins towards its LLR unit.
set halo_limit 3.0
foreach name {LDET_MACRO_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  report [expr {[setting $name] <= $halo_limit}] "setting $name = [setting $name] um, at most $halo_limit"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set rows [$block getRows]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set planned_macros [expr {[setting LDET_ENGINES] + 2}]
report [expr {[llength $macros] == $planned_macros}] "[llength $macros] SRAMs (plan: $planned_macros)"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  report [expr {$orient in {R0 MY}}] "$name upright ($orient)"
  report [expr {[$box yMin] == [$core yMin]}] [format "%s on the south edge of the core (%.3f um above it)" $name [um [expr {[$box yMin] - [$core yMin]}]]]
  lassign [$inst getLocation] x y
  report [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"

  # Nearest rows beside and above
  set west_gap ""
  set east_gap ""
  set north_gap ""
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      if {[$row_box xMax] <= [$box xMin]} {
        set gap [expr {[$box xMin] - [$row_box xMax]}]
        if {$west_gap eq "" || $gap < $west_gap} { set west_gap $gap }
      }
      if {[$row_box xMin] >= [$box xMax]} {
        set gap [expr {[$row_box xMin] - [$box xMax]}]
        if {$east_gap eq "" || $gap < $east_gap} { set east_gap $gap }
      }
    } elseif {[$row_box yMin] >= [$box yMax] && [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
      set gap [expr {[$row_box yMin] - [$box yMax]}]
      if {$north_gap eq "" || $gap < $north_gap} { set north_gap $gap }
    }
  }
  foreach {side gap} [list west $west_gap east $east_gap north $north_gap] {
    if {$gap eq ""} {
      report 0 "$name has no rows to its $side"
    } else {
      report [expr {[um $gap] <= $halo_limit + 0.3}] [format "%s keep-out to the %s %.2f um" $name $side [um $gap]]
    }
  }

  # LLR registers on the pin side
  if {[regexp {g_engine\\?\[(\d+)\\?\].*u_forward_ram} $name -> engine]} {
    set sum 0
    set count 0
    foreach cell [$block getInsts] {
      if {[regexp "^${prefix}g_engine\\\\?\\\[$engine\\\\?\\\]\\.u_engine\\.u_llr\\." [$cell getName]]} {
        set cell_box [$cell getBBox]
        incr sum [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      report 0 "engine $engine has no LLR registers to face"
    } else {
      set llr_x [expr {$sum / $count}]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pins_east [expr {$orient eq "MY"}]
      report [expr {$pins_east == ($llr_x > $centre_x)}] [format "%s pins face engine %d's LLR unit (its registers at %.1f um, SRAM centre %.1f um, pins %s)" \
        $name $engine [um $llr_x] [um $centre_x] [expr {$pins_east ? "east" : "west"}]]
    }
  }
}

# Centre slice, derived as the floorplan derives it
set engines 0
foreach inst $macros {
  if {[string match *u_forward_ram* [$inst getName]]} { incr engines }
}
set halo [expr {round([setting LDET_MACRO_HALO] * $dbu)}]
set sample_slot [expr {[[[lindex $macros 0] getMaster] getWidth] + 2 * $halo}]
set apb_slice [expr {round([setting LDET_APB_SLICE] * $dbu)}]
set centre_slice [expr {round([setting LDET_CENTRE_SLICE] * $dbu)}]
set engine_width [expr {([$core dx] - $apb_slice - $centre_slice - 2 * $sample_slot) / $engines}]
set centre_lx [expr {[$core xMin] + $apb_slice + 2 * $engine_width + $sample_slot}]
set centre_ux [expr {$centre_lx + $centre_slice}]

set pin_sides {}

# Pin edges
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    report 0 "port $name has no pin"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {abs($x - [$die xMin]) * 10 < $dbu} {
    set edge west
  } elseif {abs($x - [$die xMax]) * 10 < $dbu} {
    set edge east
  } elseif {abs($y - [$die yMax]) * 10 < $dbu} {
    set edge north
  } elseif {abs($y - [$die yMin]) * 10 < $dbu} {
    set edge south
  } else {
    set edge inside
  }
  if {[regexp {^(in|out)_} $name]} {
    set ok [expr {$edge eq "north" && $x >= $centre_lx && $x <= $centre_ux}]
    set want "north edge above the centre slice"
  } else {
    set ok [expr {$edge eq "west"}]
    set want "west edge"
  }
  if {!$ok} {
    report 0 [format "port %s on the %s edge at %.2f %.2f um (plan: %s)" $name $edge [um $x] [um $y] $want]
  } else {
    dict incr pin_sides $want
  }
}
dict for {want count} $pin_sides {
  report 1 "$count ports on the $want"
}

# Routing layers
report [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "top signal layer set to [setting MAX_ROUTING_LAYER] (plan: M7)"
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_signals }
      }
    }
  }
}

# Signal wires: the database offers no shape list of a routed wire here, so read the DEF's
# NETS section, which holds the signal routes (supplies are in SPECIALNETS).
set high_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend high_layers [$layer getName] }
}
set def_file [open $::env(DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS\s} $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} { set in_nets 0; continue }
  if {!$in_nets} continue
  foreach layer $high_layers {
    if {[regexp "(ROUTED|NEW|FIXED|COVER)\\s+$layer\\M" $line]} { incr high_signals }
  }
}
close $def_file
report [expr {$high_signals == 0}] "$high_signals signal shapes above M7"
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
  }
  set layers [lsort -unique $layers]
  report [expr {$layers eq "M9"}] "$net_name pins on [expr {[llength $layers] ? $layers : "no layer"}] (plan: M9)"
}

# Scan chains
# Each runs from scan_in[k] through SI and QN, past buffers only, to scan_out[k]. Seven hold the
# core_clk flops and one the pclk flops. None may end on a flop that takes data from another
# clock or from a port, as a synchronizer's first stage does.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register $inst]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Loads past buffers and inverters, each with the spare gates on its way. The search also goes
# on through spare gates of any kind, so that a chain routed through one is reported as such
# rather than as broken.
proc reach {net} {
  set found {}
  set todo [list [list $net {}]]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry current via
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $via] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set spare_gate [expr {[string match spare_* [$inst getName]] && ![is_register $inst]}]
      if {[is_buffer $inst] || $spare_gate} {
        set next_via [expr {$spare_gate ? [concat $via [list [$inst getName]]] : $via}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [list [$out getNet] $next_via] }
        }
      } else {
        lappend found [list [[$iterm getMTerm] getName] $inst $via]
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Registers and ports up to eight gates before D
proc data_sources {inst} {
  set sources {}
  set todo [list [list [[$inst findITerm D] getNet] 0]]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { lappend sources [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[[$driver getMaster] isBlock]} continue
      if {[is_register $driver]} {
        lappend sources [list register $driver]
      } elseif {$depth < 8} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend todo [list [$input getNet] [expr {$depth + 1}]] }
        }
      }
    }
  }
  return $sources
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [is_register $inst]} { dict set scan_flops [$inst getName] $inst }
}
set scan_ports 0
while {[$block findBTerm "scan_in\[$scan_ports\]"] ne "NULL" && [$block findBTerm "scan_out\[$scan_ports\]"] ne "NULL"} {
  incr scan_ports
}
set chained {}
set chains_by_clock {}
set good_chains 0
for {set chain 0} {$chain < $scan_ports} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  set spare_gates {}
  while {$net ne "NULL"} {
    set next ""
    set ports {}
    foreach load [reach $net] {
      lassign $load pin inst via
      if {$pin ni {port SI}} continue
      if {[llength $via]} {
        # A spare gate may read a chain net for its function, so only a scan link through it counts
        if {$pin eq "SI" || [string match scan_out* $inst]} { lappend spare_gates {*}$via }
      } elseif {$pin eq "port"} {
        lappend ports $inst
      } else {
        set next $inst
      }
    }
    if {[llength $spare_gates]} {
      set end {}
      break
    }
    if {$next eq "" || [dict exists $chained [$next getName]]} {
      set end $ports
      break
    }
    dict set chained [$next getName] 1
    dict set clocks [clock_root $next] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set clocks [dict keys $clocks]
  set ok [expr {$length > 0 && "scan_out\[$chain\]" in $end && [llength $clocks] == 1}]
  set text "chain $chain: $length flops on [join $clocks {, }], from scan_in\[$chain\] to [expr {[llength $end] ? [join $end {, }] : {no port}}]"
  if {[llength $spare_gates]} {
    set kinds [lmap gate [lsort -unique $spare_gates] { expr {[dict exists $used_spares $gate] ? "used spare gate $gate" : "unlisted spare gate $gate"} }]
    append text ", as it passes through [join $kinds {, }] after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
  }
  if {$ok} {
    set domain [lindex $clocks 0]
    foreach source [data_sources $last] {
      lassign $source kind object
      if {$kind eq "port" || [clock_root $object] ne $domain} {
        set ok 0
        append text ", but it ends on [$last getName], which takes data from [expr {$kind eq "port" ? $object : [$object getName]}]"
        break
      }
    }
  }
  report $ok $text
  if {$ok} {
    incr good_chains
    dict incr chains_by_clock $domain
  }
}
report [expr {$scan_ports == 8 && $good_chains == $scan_ports}] "$good_chains whole chains for $scan_ports scan port pairs (plan: 8)"
set core_chains [expr {[dict exists $chains_by_clock core_clk] ? [dict get $chains_by_clock core_clk] : 0}]
set pclk_chains [expr {[dict exists $chains_by_clock pclk] ? [dict get $chains_by_clock pclk] : 0}]
report [expr {$core_chains == 7 && $pclk_chains == 1}] "$core_chains core_clk chains and $pclk_chains pclk chain (plan: 7 and 1)"

# Spare flip-flops stay off the chains and are counted apart. A used one from the list of used
# spares is a scan flop of the ECO and must be on a chain like any other.
set used_flops [dict keys [dict filter $scan_flops script {name inst} { dict exists $used_spares $name }]]
set spare_flops [lmap name [dict keys [dict filter $scan_flops key spare_*]] { if {$name in $used_flops} continue; set name }]
set spares_chained [lmap name $spare_flops { if {![dict exists $chained $name]} continue; set name }]
set scan_chained [expr {[dict size $chained] - [llength $spares_chained]}]
set unchained [expr {[dict size $scan_flops] - [llength $spare_flops] - $scan_chained}]
set plain 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && [$inst findITerm SI] eq "NULL" && ![string match spare_* [$inst getName]]} { incr plain }
}
report [expr {$unchained == 0 && $plain == 0}] "$scan_chained flops chained, $unchained scan flops outside a chain, $plain flops without scan"
if {[llength $used_flops]} {
  set used_off [lmap name $used_flops { if {[dict exists $chained $name]} continue; set name }]
  report [expr {[llength $used_off] == 0}] "[expr {[llength $used_flops] - [llength $used_off]}] of [llength $used_flops] used spare flip-flops on a chain, counted as scan flops[expr {[llength $used_off] ? ", on no chain: [join $used_off {, }]" : ""}]"
}
if {[llength $spare_flops]} {
  report [expr {[llength $spares_chained] == 0}] "[llength $spare_flops] spare flip-flops, [llength $spares_chained] on a chain[expr {[llength $spares_chained] ? " ([lindex $spares_chained 0])" : ""}]"
}

# Centre slice contents
# The transport and lane registers of the engines in LDET_MIDPOINT_ENGINES stand midway instead.
set midway {}
foreach engine [setting LDET_MIDPOINT_ENGINES] {
  set lanes [join [lmap bit {0 1 2 3 4 5 6 7} { expr {8 * $engine + $bit} }] |]
  lappend midway $engine [format {^%s(g_engine\\?\[%d\\?\]\.transport_|u_output\.lane\\?\[(%s)\\?\])} $prefix $engine $lanes]
}
set midway_cells {}
set inside_area 0.0
set output_inside 0
set output_outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set inside [expr {$x >= $centre_lx && $x <= $centre_ux}]
  if {$inside} {
    set inside_area [expr {$inside_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set stage ""
  foreach {engine pattern} $midway {
    if {[regexp $pattern [$inst getName]]} { set stage $engine }
  }
  if {$stage ne ""} {
    dict lappend midway_cells $stage $x
  } elseif {[regexp "^${prefix}u_output\\." [$inst getName]]} {
    if {$inside} { incr output_inside } else { lappend output_outside [$inst getName] }
  }
}
set density [expr {100.0 * $inside_area / ([um $centre_slice] * [um [$core dy]])}]
report [expr {$density <= 85.0}] [format "centre slice %.1f to %.1f um holds %.0f um2 of cells, %.1f%% dense, at most 85%%" \
  [um $centre_lx] [um $centre_ux] $inside_area $density]
report [expr {$output_inside > 0 && [llength $output_outside] == 0}] \
  "$output_inside output-stage cells inside the centre slice, [llength $output_outside] outside[expr {[llength $output_outside] ? " (such as [lindex $output_outside 0])" : ""}]"

# Midpoint stages: between the engine's LLR registers and the centre slice, within a tenth of the
# run of its middle
foreach {engine pattern} $midway {
  set llr_sum 0
  set llr_count 0
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}g_engine\\\\?\\\[$engine\\\\?\\\]\\.u_engine\\.u_llr\\." [$inst getName]]} {
      set box [$inst getBBox]
      incr llr_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr llr_count
    }
  }
  if {![dict exists $midway_cells $engine] || $llr_count == 0} {
    report 0 "engine $engine has no midpoint stage or no LLR registers"
    continue
  }
  set xs [dict get $midway_cells $engine]
  set llr_x [expr {$llr_sum / $llr_count}]
  set centre_edge [expr {$llr_x < $centre_lx ? $centre_lx : $centre_ux}]
  set middle [expr {($llr_x + $centre_edge) / 2}]
  set run [expr {abs($centre_edge - $llr_x)}]
  set far 0
  foreach x $xs {
    if {abs($x - $middle) > $run / 10} { incr far }
  }
  report [expr {$far == 0}] [format "engine %d midpoint stage: %d cells, %d more than a tenth of the %.1f um run from its middle at %.1f um" \
    $engine [llength $xs] $far [um $run] [um $middle]]
}

# Spare cells
# The flow inserts them after detailed placement. SPARES_EXPECTED is "no" for a DEF of an earlier
# stage, where their absence is reported as not yet checked rather than passed.
set not_yet 0
proc verdict {problems text} {
  if {[llength $problems]} {
    report 0 "$text: [join [lrange $problems 0 2] {, }][expr {[llength $problems] > 3 ? " and [expr {[llength $problems] - 3}] more" : ""}]"
  } else {
    report 1 $text
  }
}

set clusters {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^spare_(\d+_\d\d[we]?)_([a-z0-9]+_\d+)$} $name -> cluster function]} {
    dict set clusters $cluster $function $inst
  } else {
    lappend misnamed $name
  }
}
set spares_expected $::env(SPARES_EXPECTED)
if {$spares_expected ni {yes no}} {
  error "SPARES_EXPECTED must be yes or no, not '$spares_expected'"
}

if {[dict size $clusters] == 0 && [llength $misnamed] == 0} {
  if {[dict size $used_spares]} {
    report 0 "[dict size $used_spares] used spares listed for a DEF without spare cells"
  } elseif {$spares_expected eq "no"} {
    puts "NOT YET: no spare cells in this DEF, since they are inserted after detailed placement"
    incr not_yet
  } else {
    report 0 "no spare cells in a DEF from after their insertion"
  }
} else {
  set spare_vt [setting LDET_SPARE_VT]
  report [expr {$spare_vt ne "SL"}] "spare cells in Vt $spare_vt (LDET_SPARE_VT), not SLVT"
  set mix {
    inv_0 INVx1 inv_1 INVx2 buf_0 BUFx2 buf_1 BUFx4 nand2_0 NAND2x1 nand2_1 NAND2x1
    nor2_0 NOR2x1 nor2_1 NOR2x1 aoi22_0 AOI22x1 oai22_0 OAI22x1 xor2_0 XOR2x1 xnor2_0 XNOR2x1
    sdfh_0 SDFHx1 sdfh_1 SDFHx1 tielo_0 TIELOx1
  }

  # Cells by function
  set wrong_cells [lmap name $misnamed { string cat $name " is not named as a spare" }]
  dict for {cluster cells} $clusters {
    foreach {function cell} $mix {
      if {![dict exists $cells $function]} { lappend wrong_cells "spare_$cluster lacks $function" }
    }
    dict for {function inst} $cells {
      if {$function eq "tielo_1"} {
        set allowed TIELOx1
      } elseif {[dict exists $mix $function]} {
        set allowed [dict get $mix $function]
      } else {
        set allowed ""
      }
      set master [[$inst getMaster] getName]
      if {$allowed eq ""} {
        lappend wrong_cells "spare_$cluster has an extra $function"
      } elseif {$master ne "${allowed}_ASAP7_75t_$spare_vt"} {
        lappend wrong_cells "[$inst getName] is $master"
      }
    }
  }
  set spare_count [tcl::mathop::+ {*}[lmap cells [dict values $clusters] { dict size $cells }]]
  verdict $wrong_cells "$spare_count spare cells in [dict size $clusters] clusters, each of [expr {[llength $mix] / 2}] cells by function"

  # Grid coverage
  set grid_rows [llength [setting LDET_SPARE_ROWS]]
  set grid_columns [setting LDET_SPARE_COLUMNS]
  set uncovered {}
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
      set point [format %d_%02d $row $column]
      if {![dict exists $clusters $point] && !([dict exists $clusters ${point}w] && [dict exists $clusters ${point}e])} {
        lappend uncovered "grid point $point has no cluster"
      }
    }
  }
  dict for {cluster cells} $clusters {
    regexp {^(\d+)_(\d\d)} $cluster -> row column
    if {$row >= $grid_rows || [scan $column %d] >= $grid_columns} { lappend uncovered "spare_$cluster is off the grid" }
  }
  verdict $uncovered "clusters cover the $grid_rows x $grid_columns grid"

  # Ties, clocks, open outputs and placement status
  # Each TIELO drives a net of its own cluster. Every other input is on such a net, except a
  # flip-flop's CLK, which must trace back to core_clk through the clock tree.
  set untied {}
  set connected {}
  set unfixed {}
  dict for {cluster cells} $clusters {
    set tie_nets {}
    dict for {function inst} $cells {
      if {![string match tielo_* $function]} continue
      set net [[$inst findITerm L] getNet]
      if {$net eq "NULL"} {
        lappend untied "[$inst getName] drives no net"
        continue
      }
      dict set tie_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
          lappend connected "tie net [$net getName] reaches [[$iterm getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]]} { lappend connected "tie net [$net getName] reaches a port" }
    }
    dict for {function inst} $cells {
      if {[$inst getPlacementStatus] ne "FIRM"} { lappend unfixed "[$inst getName] [$inst getPlacementStatus]" }
      if {[dict exists $used_spares [$inst getName]]} {
        if {[$inst findITerm CLK] ne "NULL" && [clock_root $inst] ne "core_clk"} { lappend untied "[$inst getName]/CLK not on core_clk" }
        continue
      }
      if {[string match tielo_* $function]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL"} { lappend connected "$pin on [$net getName]" }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          if {[clock_root $inst] ne "core_clk"} { lappend untied "$pin not on core_clk" }
        } elseif {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
          lappend untied "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
    }
  }
  if {[dict size $used_spares]} {
    verdict $untied "every unlisted spare input on its cluster's tie net, every spare CLK on core_clk"
    verdict $connected "no unlisted spare output connected but the ties"
  } else {
    verdict $untied "every spare input on its cluster's tie net, every spare CLK on core_clk"
    verdict $connected "no spare output connected but the ties"
  }
  verdict $unfixed "every spare FIXED"

  # Used spares against their list
  # Every signal pin must be listed on the net that it is on, and nothing else listed. Names are
  # compared without DEF's escapes, so that a list may give them as the netlist writes them.
  if {[dict size $used_spares]} {
    set differences {}
    dict for {name entry} $used_spares {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend differences "$name is not in the layout"
        continue
      }
      if {![regexp {^spare_(\d+_\d\d[we]?)_([a-z0-9]+_\d+)$} $name -> cluster function] \
          || ![dict exists $clusters $cluster $function]} {
        lappend differences "$name is not a spare cell"
        continue
      }
      set master [[$inst getMaster] getName]
      if {$master ne [dict get $entry cell]} {
        lappend differences "$name is $master, listed as [dict get $entry cell]"
      }
      set listed [dict get $entry pins]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set actual [expr {$net eq "NULL" ? "" : [string map {\\ ""} [$net getName]]}]
        if {![dict exists $listed $pin]} {
          lappend differences "$name/$pin on [expr {$actual eq "" ? "no net" : $actual}] is not listed"
          continue
        }
        set want [string map {\\ ""} [dict get $listed $pin]]
        if {$actual ne $want} {
          lappend differences "$name/$pin on [expr {$actual eq "" ? "no net" : $actual}], listed on $want"
        }
        dict unset listed $pin
      }
      foreach pin [dict keys $listed] {
        lappend differences "$name/$pin is listed, but $master has no such signal pin"
      }
    }
    verdict $differences "[dict size $used_spares] used spares connected as listed"
  }

  # Reach
  # Manhattan from each logic cell's centre to the nearest cluster's centre, which is the mean of
  # its cells' centres. Fillers, decaps (CORE SPACER) and taps (CORE WELLTAP) don't count.
  set centres {}
  dict for {cluster cells} $clusters {
    set sum_x 0
    set sum_y 0
    foreach inst [dict values $cells] {
      set box [$inst getBBox]
      incr sum_x [expr {[$box xMin] + [$box xMax]}]
      incr sum_y [expr {[$box yMin] + [$box yMax]}]
    }
    lappend centres spare_$cluster [expr {$sum_x / (2.0 * [dict size $cells])}] [expr {$sum_y / (2.0 * [dict size $cells])}]
  }
  set farthest 0
  set farthest_cell ""
  set logic_cells 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr logic_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach {cluster cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [list [$inst getName] $x $y $nearest_cluster]
    }
  }
  set reach [setting LDET_SPARE_REACH]
  lassign $farthest_cell name x y cluster
  report [expr {[um $farthest] <= $reach}] [format "farthest of %d logic cells from a cluster: %s at %.2f %.2f um, %.2f um from %s, at most %s um" \
    $logic_cells $name [um $x] [um $y] [um $farthest] $cluster $reach]
}

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
if {$not_yet} {
  puts "Floorplan check: all pass, $not_yet section not yet checked"
} else {
  puts "Floorplan check: all pass"
}
