# SRAMs, pins and regions along the block

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_width [expr {double($core_ux - $core_lx) / $dbu}]

set site [[[ord::get_db] findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]] getSite]
set site_width [$site getWidth]
set halo [expr {round($::env(LDET_MACRO_HALO) * $dbu)}]

# SRAMs by role
set forward_rams {}
set sample_rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_engine\\?\[(\d+)\\?\].*u_forward_ram} $name -> engine]} {
    dict set forward_rams $engine $inst
  } elseif {[regexp {g_pair\\?\[(\d+)\\?\].*u_sample_buffer} $name -> pair]} {
    dict set sample_rams $pair $inst
  } else {
    utl::error FLW 901 "SRAM $name belongs to no engine or sample buffer"
  }
}
set engines [dict size $forward_rams]
if {$engines < 3 || [dict size $sample_rams] != 2} {
  utl::error FLW 902 "expected 3 or 4 forward-metric SRAMs and 2 sample SRAMs, found $engines and [dict size $sample_rams]"
}

# Slice widths
# The engines share what the APB slice, the centre slice and the sample SRAMs leave.
set sram_width [[[dict get $sample_rams 0] getMaster] getWidth]
set sample_slot [expr {$sram_width + 2 * $halo}]
set apb_slice [expr {round($::env(LDET_APB_SLICE) * $dbu)}]
set centre_slice [expr {round($::env(LDET_CENTRE_SLICE) * $dbu)}]
set engine_width [expr {($core_ux - $core_lx - $apb_slice - $centre_slice - 2 * $sample_slot) / $engines}]

proc snap_to_site {x origin step} {
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}

# An SRAM on the south edge, flush with the core so that the rows beside it keep their taps.
# Its pins lie on its west edge upright (R0) and on its east edge mirrored (MY).
proc place_sram {inst centre_x orient} {
  upvar core_lx core_lx core_ly core_ly site_width site_width dbu dbu
  set width [[$inst getMaster] getWidth]
  set x [snap_to_site [expr {$centre_x - $width / 2}] $core_lx $site_width]
  $inst setOrient $orient
  $inst setLocation $x $core_ly
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($core_ly) / $dbu}] $orient]
}

# SRAMs, west to east
# West of the centre the LLR units and the sample writes lie east of the SRAMs, so these are
# mirrored. A pair of one engine (three engines in all) has its sample SRAM next to the centre.
set x [expr {$core_lx + $apb_slice}]
set slices [list apb $core_lx $x]
foreach pair {0 1} {
  set pair_engines {}
  foreach engine [lsort -integer [dict keys $forward_rams]] {
    if {$engine / 2 == $pair} { lappend pair_engines $engine }
  }
  set orient [expr {$pair == 0 ? "MY" : "R0"}]
  foreach engine $pair_engines {
    if {$engine % 2 == 1 || [llength $pair_engines] == 1} {
      place_sram [dict get $sample_rams $pair] [expr {$x + $sample_slot / 2}] $orient
      lappend slices sample$pair $x [expr {$x + $sample_slot}]
      set x [expr {$x + $sample_slot}]
    }
    place_sram [dict get $forward_rams $engine] [expr {$x + $engine_width / 2}] $orient
    lappend slices engine$engine $x [expr {$x + $engine_width}]
    set x [expr {$x + $engine_width}]
  }
  if {$pair == 0} {
    lappend slices centre $x [expr {$x + $centre_slice}]
    set centre_lx $x
    set x [expr {$x + $centre_slice}]
  }
}
foreach {name lx ux} $slices {
  puts [format "Slice %-8s %8.3f to %8.3f um" $name [expr {double($lx) / $dbu}] [expr {double($ux) / $dbu}]]
}

# Pins
# Samples and soft decisions on the north edge above the centre slice, on M5; APB, clocks,
# resets and scan on the west edge, on M4, with core_clk at mid height for its trunk.
set die [$block getDieArea]

proc port_names {patterns direction} {
  set names {}
  foreach port [get_ports -filter "direction == $direction" $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins spread evenly along one edge, each on a track of its layer
proc place_edge_pins {names edge layer low high} {
  upvar dbu dbu die die
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$edge eq "north"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set count [llength $names]
  set step [expr {double($high - $low) / $count}]
  set index 0
  foreach name $names {
    set wanted [expr {round($low + ($index + 0.5) * $step)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $wanted) < abs($best - $wanted)} { set best $track }
    }
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer $layer -location [list [expr {double($best) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($best) / $dbu}]] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    }
    incr index
  }
}

set sample_pins [port_names {in_*} input]
set decision_pins [concat [port_names {out_*} input] [port_names {out_*} output]]
set centre_mid [expr {$centre_lx + $centre_slice / 2}]
place_edge_pins $sample_pins north M5 $centre_lx $centre_mid
place_edge_pins $decision_pins north M5 $centre_mid [expr {$centre_lx + $centre_slice}]

set mid_y [expr {($core_ly + $core_uy) / 2}]
set lower_pins [concat [port_names {scan_*} input] [port_names {scan_*} output] pclk presetn]
set upper_pins [concat [port_names {apb_*} input] [port_names {apb_*} output]]
place_edge_pins $lower_pins west M4 $core_ly [expr {$mid_y - 2 * $dbu}]
place_edge_pins {core_clk core_rst_n} west M4 [expr {$mid_y - 1 * $dbu}] [expr {$mid_y + 1 * $dbu}]
place_edge_pins $upper_pins west M4 [expr {$mid_y + 2 * $dbu}] $core_uy

# Regions
# The output stage fills the centre slice, and each LLR unit stands beside the pins of the
# forward-metric SRAM that it reads. The placer keeps all other cells out of a region, so an
# LLR region is only as large as its cells need. The sequencer stays free: held in the centre
# too, it was pulled apart between the configuration at the west end and the engines.
proc fence {name lx ly ux uy pattern} {
  upvar block block dbu dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $lx $ly $ux $uy
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set box_area [expr {double($ux - $lx) * ($uy - $ly) / $dbu / $dbu}]
  puts [format "Region %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $name [llength [$group getInsts]] $area $box_area [expr {100 * $area / $box_area}]]
  return $area
}

set prefix [string map {. \\.} $::env(LDET_HIER_PREFIX)]
fence centre_slice $centre_lx $core_ly [expr {$centre_lx + $centre_slice}] $core_uy "^${prefix}u_output\\."

# LLR regions, at half density beside the SRAM's halo
set llr_fill 0.5
dict for {engine inst} $forward_rams {
  set pattern [format {^%sg_engine\\?\[%d\\?\]\.u_engine\.u_llr\.} $prefix $engine]
  set area 0.0
  foreach cell [$block getInsts] {
    if {[regexp $pattern [$cell getName]]} {
      set master [$cell getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set width [snap_to_site [expr {round($area / $llr_fill / (double($core_uy - $core_ly) / $dbu) * $dbu)}] 0 $site_width]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set lx [expr {[$box xMax] + $halo}]
    set ux [expr {$lx + $width}]
  } else {
    set ux [expr {[$box xMin] - $halo}]
    set lx [expr {$ux - $width}]
  }
  fence llr$engine $lx $core_ly $ux $core_uy $pattern
}

# Midpoint stages
# Where an engine lies far from the centre slice (LDET_MIDPOINT_ENGINES), its transport register
# and its lane of the output stage stand in a small region midway between its LLR region and the
# centre slice, so that each of the two hops is half the run. The lane is bits 8e to 8e + 7 of
# the output stage's lane register.
set stage_width [expr {4 * $dbu}]
set stage_height [expr {10 * $dbu}]
set mid_y [expr {($core_ly + $core_uy) / 2}]
foreach engine $::env(LDET_MIDPOINT_ENGINES) {
  set lanes [join [lmap bit {0 1 2 3 4 5 6 7} { expr {8 * $engine + $bit} }] |]
  set pattern [format {^%s(g_engine\\?\[%d\\?\]\.transport_|u_output\.lane\\?\[(%s)\\?\])} $prefix $engine $lanes]
  set llr_box [lindex [[$block findRegion llr$engine] getBoundaries] 0]
  if {[$llr_box xMax] < $centre_lx} {
    set x [expr {([$llr_box xMax] + $centre_lx) / 2}]
  } else {
    set x [expr {([$llr_box xMin] + $centre_lx + $centre_slice) / 2}]
  }
  set lx [snap_to_site [expr {$x - $stage_width / 2}] $core_lx $site_width]
  set centre_group [$block findGroup centre_slice]
  foreach inst [$centre_group getInsts] {
    if {[regexp $pattern [$inst getName]]} { $centre_group removeInst $inst }
  }
  fence midpoint$engine $lx [expr {$mid_y - $stage_height / 2}] [expr {$lx + $stage_width}] [expr {$mid_y + $stage_height / 2}] $pattern
}
