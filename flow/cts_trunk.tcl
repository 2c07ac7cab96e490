# Clock trunk of core_clk, SRAM clock pins off the tree

# The flow sources this file inside a procedure, and the procedures below share these.
global block anchors centre_lx centre_ux centre_group trunk_master mid_y core site_width row_height

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Estimates for clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# SRAM clock pins
# The builder would give the SRAMs a tree of their own, clocked well before the registers that
# talk to them. They are taken off here and hung on the register tree once it stands.
set ::ldet_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::ldet_sram_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}

# Branch anchors
# One branch per engine, centred on its forward-metric SRAM, and one for the centre slice.
# Every other sink joins the engine nearest to it along the block, so the APB slice and each
# sample SRAM's west half go with the engine on their west.
set anchors {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {g_engine\\?\[(\d+)\\?\].*u_forward_ram} [$inst getName] -> engine]} {
    set box [$inst getBBox]
    dict set anchors $engine [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set centre_region [$block findRegion centre_slice]
if {$centre_region eq "NULL" || [dict size $anchors] < 3} {
  utl::error FLW 930 "the clock trunk needs the centre region and three or four forward-metric SRAMs"
}
set centre_box [lindex [$centre_region getBoundaries] 0]
set centre_group [$block findGroup centre_slice]
set centre_lx [$centre_box xMin]
set centre_ux [$centre_box xMax]
set centre_x [expr {($centre_lx + $centre_ux) / 2}]

proc branch_of {x} {
  global anchors centre_lx centre_ux
  if {$x >= $centre_lx && $x < $centre_ux} { return centre }
  set best ""
  dict for {engine anchor} $anchors {
    if {$best eq "" || abs($x - $anchor) < abs($x - [dict get $anchors $best])} { set best $engine }
  }
  return "engine$best"
}

# Sinks by branch
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [[$iterm getInst] getBBox]
  dict lappend sinks [branch_of [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm
}

# Trunk cells
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc trunk_buffer {name x input} {
  global block trunk_master mid_y core site_width row_height centre_lx centre_ux centre_group
  set inst [odb::dbInst_create $block $trunk_master $name]
  set x [expr {max([$core xMin], min([$core xMax] - [$trunk_master getWidth], $x - [$trunk_master getWidth] / 2))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($mid_y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$x >= $centre_lx && $x < $centre_ux} { $centre_group addInst $inst }
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Root at the pin, then a repeated run along mid height to the centre
# Segments stay under 80 um, so that the slew at each repeater is that of a short clock net.
set trunk [trunk_buffer clock_trunk_root [expr {[$core xMin] + 2 * $dbu}] $clock_net]
set run [expr {$centre_x - [$core xMin]}]
set segments [expr {int(ceil(double($run) / (80 * $dbu)))}]
for {set segment 1} {$segment < $segments} {incr segment} {
  set trunk [trunk_buffer clock_trunk_$segment [expr {[$core xMin] + $segment * $run / $segments}] $trunk]
}
set trunk [trunk_buffer clock_trunk_centre $centre_x $trunk]

# Branch taps
# Each half of the block gets a junction midway between its engines' taps, so that both taps
# of a pair are equally far from it. The centre tap gets a junction of its own, so that every
# tap is equally deep in the trunk.
set taps {}
dict for {branch iterms} $sinks {
  set total 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr total [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  dict set taps $branch [expr {$total / [llength $iterms]}]
}
set tap_nets {}
foreach side {west middle east} {
  set side_taps {}
  dict for {branch x} $taps {
    if {$branch eq "centre"} {
      set branch_side middle
    } else {
      set branch_side [expr {$x < $centre_x ? "west" : "east"}]
    }
    if {$branch_side eq $side} { dict set side_taps $branch $x }
  }
  if {![dict size $side_taps]} continue
  set junction_x [expr {([tcl::mathfunc::min {*}[dict values $side_taps]] + [tcl::mathfunc::max {*}[dict values $side_taps]]) / 2}]
  set junction [trunk_buffer clock_trunk_$side $junction_x $trunk]
  dict for {branch x} $side_taps {
    dict set tap_nets $branch [trunk_buffer clock_tap_$branch $x $junction]
  }
}

# Sinks onto their taps
dict for {branch iterms} $sinks {
  set net [dict get $tap_nets $branch]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "Clock branch %-8s %5d sinks, tap at x %.1f um" $branch [llength $iterms] [expr {double([dict get $taps $branch]) / $dbu}]]
}
detailed_placement

# Trees below the taps
# The builder works on the listed nets alone. The trees behind the clock gates are built first,
# so that the branch trees, built in the flow's step from the taps, balance their delay. pclk
# gets its tree there too, inside the APB slice. The tool settings may add options of the
# builder's own (PNR_CTS_OPTIONS).
set builder_options {}
if {[info exists ::env(PNR_CTS_OPTIONS)]} { set builder_options $::env(PNR_CTS_OPTIONS) }

# Leaf level
# The cells of the tree, and the leaf cell, sinks per leaf and cluster span of the branch trees,
# come from the flow settings. The trees behind clock gates get a leaf cell of their own.
set gate_options $builder_options

# The builder sizes its cells by load within each cell's family, outside its list too. Cells
# that the tree must not use are barred until the tree stands; the timing repair after it
# may use them again.
set ::ldet_cts_dont_use {}
if {[info exists ::env(LDET_CTS_DONT_USE)] && $::env(LDET_CTS_DONT_USE) ne ""} {
  set ::ldet_cts_dont_use [get_lib_cells $::env(LDET_CTS_DONT_USE)]
  set_dont_use $::ldet_cts_dont_use
}
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
  lappend builder_options -buf_list $::env(CTS_BUF_LIST)
  lappend gate_options -buf_list $::env(CTS_BUF_LIST)
}
foreach {variable option} {LDET_GATE_LEAF_BUFFER -sink_clustering_buffer LDET_GATE_CLUSTER_SIZE -sink_clustering_size
    LDET_GATE_CLUSTER_DIAMETER -sink_clustering_max_diameter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend gate_options $option $::env($variable)
  }
}
foreach {variable option} {LDET_CTS_LEAF_BUFFER -sink_clustering_buffer CTS_CLUSTER_SIZE -sink_clustering_size
    CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend builder_options $option $::env($variable)
  }
}

# A clock gate drives its registers directly when they are few and near; only larger or wider
# gated sets get a tree of their own.
set direct_sinks [expr {[info exists ::env(LDET_GATE_DIRECT_SINKS)] ? $::env(LDET_GATE_DIRECT_SINKS) : 0}]
set direct_span [expr {[info exists ::env(LDET_GATE_DIRECT_SPAN)] ? $::env(LDET_GATE_DIRECT_SPAN) * $dbu : 0}]
set gate_nets {}
set direct_gates 0
set direct_registers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set box [$inst getBBox]
  set x_low [$box xMin]; set x_high [$box xMax]; set y_low [$box yMin]; set y_high [$box yMax]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set box [[$iterm getInst] getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]; set x_high [expr {max($x_high, [$box xMax])}]
    set y_low [expr {min($y_low, [$box yMin])}]; set y_high [expr {max($y_high, [$box yMax])}]
  }
  if {$loads <= $direct_sinks && ($x_high - $x_low) + ($y_high - $y_low) <= $direct_span} {
    incr direct_gates
    incr direct_registers $loads
  } else {
    lappend gate_nets [$net getName]
  }
}
puts "Clock gates driving their registers directly: $direct_gates, with $direct_registers registers"
puts "Clock gates with a tree: [llength $gate_nets]"
if {[llength $gate_nets]} {
  clock_tree_synthesis -clk_nets $gate_nets {*}$gate_options
}

set branch_nets [lmap net [dict values $tap_nets] { $net getName }]
lappend branch_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $branch_nets {*}$builder_options]
