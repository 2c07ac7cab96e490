# Scan chains stitched by location

set block [ord::get_db_block]
set core_chains 7
set pclk_chain 7

# First placement, without timing
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {!$placed} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
foreach domain [dict keys $domains] {
  if {$domain ni {core_clk pclk}} {
    utl::error FLW 920 "[llength [dict get $domains $domain]] scan flops have no clock from core_clk or pclk"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain may end only on a flop that takes its data from flops of its own clock alone, so
# that no synchronizer's first stage and no port register drives a scan output.
proc ends_safely {inst domain} {
  upvar domain_of domain_of
  set startpoints [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only]
  foreach startpoint $startpoints {
    if {[get_property $startpoint is_port]} { return 0 }
    set source [sta::sta_to_db_inst [$startpoint instance]]
    if {![dict exists $domain_of [$source getName]]} { return 0 }
    if {[dict get $domain_of [$source getName]] ne $domain} { return 0 }
  }
  return 1
}

set domain_of {}
dict for {domain insts} $domains {
  foreach inst $insts { dict set domain_of [$inst getName] $domain }
}

# Chains
# Chains 0 to 6 hold the core_clk flops in horizontal bands of equal count, south to north.
# Each runs east along the lower half of its band and back west along the upper half, so that
# both ends lie near the scan pins on the west edge. Chain 7 holds the pclk flops. SDFH has
# only QN, so each flop shifts in its neighbour's complement.
proc snake {insts} {
  set points [lmap inst $insts { list $inst {*}[centre $inst] }]
  set by_y [lsort -integer -index 2 $points]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap point [concat $lower $upper] { lindex $point 0 }]
}

set chains {}
set by_height [lsort -integer -index 1 [lmap inst [dict get $domains core_clk] { list $inst [lindex [centre $inst] 1] }]]
set core_flops [lmap entry $by_height { lindex $entry 0 }]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [list core_clk [snake [lrange $core_flops $first $last]]]
}
dict set chains $pclk_chain [list pclk [snake [dict get $domains pclk]]]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Before stitching, a tie cell (possibly behind a buffer) drives each scan output. Once the
# port is taken off that net, cells left driving nothing go, back to the tie cell.
proc drop_unloaded_driver {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} return
  set inputs {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs { drop_unloaded_driver $input }
}

dict for {chain entry} $chains {
  lassign $entry domain flops

  # The nearest flop that may end the chain goes last
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[ends_safely [lindex $flops $index] $domain]} break
  }
  if {$index < 0} {
    utl::error FLW 922 "chain $chain has no flop that may end it"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    drop_unloaded_driver $old
  }
  $out_port connect $previous
  puts [format "Scan chain %d: %s, %d flops, ends on %s" $chain $domain [llength $flops] [[lindex $flops end] getName]]
}
