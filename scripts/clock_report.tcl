# Clock insertion delay and skew at the registers, for the block and per engine

source [file join [file dirname [info script]] read_layout.tcl]

# Cells of a block inside a top carry its instance name first (LDET_HIER_PREFIX)
set prefix [string map {. \\.} $::env(LDET_HIER_PREFIX)]

# A clock has a tree once its port no longer drives register, clock-gate or SRAM clock pins.
set missing {}
foreach port {core_clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK rclk wclk}} { incr direct }
  }
  if {$direct > 0} {
    lappend missing $port
    puts "FAIL: $port has no clock tree in [file tail $::env(DEF)] (its port drives [expr {$direct == 1 ? "a clock pin" : "$direct clock pins"}])"
  }
}
if {[llength $missing]} {
  puts "Clock report: no tree yet"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics: the flow's SPEF, else extraction of a routed DEF, else the placement estimate
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The derates come off, because they would widen every spread by 10%. Delays are nominal.
unset_timing_derate

# Rising-edge arrival at each flip-flop's clock pin, by clock, engine and gating. The SRAM clock
# pins are reported apart, because they end the tree later than any flip-flop and are no
# register of the block's own.
proc behind_clock_gate {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  while {$driver ne ""} {
    set cell [get_property [$driver instance] ref_name]
    if {[string match ICG* $cell]} { return 1 }
    set inputs [get_pins -of_objects [$driver instance] -filter "direction == input"]
    if {[llength $inputs] != 1} { return 0 }
    set driver [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
  }
  return 0
}

# The branch of a clock pin is the trunk tap above it (clock_tap_NAME), or the port for pclk
proc clock_branch {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  while {$driver ne ""} {
    set name [get_full_name [$driver instance]]
    if {[regexp {^clock_tap_(\w+)$} $name -> branch]} { return "tap_$branch" }
    set inputs [get_pins -of_objects [$driver instance] -filter "direction == input"]
    if {[string match ICG* [get_property [$driver instance] ref_name]]} {
      set inputs [get_pins -of_objects [$driver instance] -filter "lib_pin_name == CLK"]
    }
    if {[llength $inputs] != 1} { return "untraced" }
    set driver [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
  }
  return "port"
}

set groups {}
set unclocked 0
foreach clock {core_clk pclk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      incr unclocked
      continue
    }
    set name [get_full_name $inst]
    if {[string match fakeregfile* [get_property $inst ref_name]]} {
      dict lappend groups [list $clock sram] [list $late $early]
      continue
    }
    dict lappend groups [list $clock flops] [list $late $early]
    if {[regexp "^${prefix}g_engine\\\[(\\d+)\\\]\\." $name -> engine]} {
      dict lappend groups [list $clock engine$engine] [list $late $early]
    } else {
      dict lappend groups [list $clock other] [list $late $early]
    }
    dict lappend groups [list $clock [clock_branch $pin]] [list $late $early]
    if {[behind_clock_gate $pin]} {
      dict lappend groups [list $clock gated] [list $late $early]
    } else {
      dict lappend groups [list $clock ungated] [list $late $early]
    }
  }
}
if {$unclocked} {
  puts "FAIL: $unclocked register clock pins have no clock arrival"
  exit 1
}
foreach clock {core_clk pclk} {
  if {![dict exists $groups [list $clock flops]]} {
    puts "FAIL: no flip-flops on $clock"
    exit 1
  }
}

puts "Layout [file tail $::env(DEF)], parasitics $parasitics, $corner corner without derates, times in ps"
puts "Skew is the spread of late arrivals over the group; the block's figure is its flip-flops."
puts [format "%-9s %-8s %6s %8s %8s %8s %8s %12s" clock group pins min mean max skew "early skew"]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock group
  set late [lmap pair [dict get $groups $key] {lindex $pair 0}]
  set early [lmap pair [dict get $groups $key] {lindex $pair 1}]
  set min [tcl::mathfunc::min {*}$late]
  set max [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set skew [expr {$max - $min}]
  set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  puts [format "%-9s %-8s %6d %8.1f %8.1f %8.1f %8.1f %12.1f" $clock $group [llength $late] $min $mean $max $skew $early_skew]
  set label [expr {$group eq "flops" ? $clock : "${clock}_$group"}]
  foreach {figure value} [list min $min mean $mean max $max] {
    puts [format "FIGURE clock_insertion_ps_%s_%s %.1f" $label $figure $value]
  }
  puts [format "FIGURE clock_skew_ps_%s %.1f" $label $skew]
  puts [format "FIGURE clock_early_skew_ps_%s %.1f" $label $early_skew]
}
foreach clock {core_clk pclk} {
  set late [lmap pair [dict get $groups [list $clock flops]] {lindex $pair 0}]
  puts [format "%s: skew %.1f ps over its %d flip-flops, SRAM clock pins apart" $clock \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] [llength $late]]
}
# Leaves of the trees
# A leaf is a buffer or inverter of a clock network that drives clock pins. Gates that drive
# their registers with no buffer between are counted apart.
proc is_clock_sink {iterm} {
  expr {[[$iterm getMTerm] getName] in {CLK rclk wclk}}
}
set leaves {}
set direct_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set output [$inst findITerm Y]
  } else {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_clock_sink $iterm]} { incr sinks }
  }
  if {!$sinks} continue
  if {[string match ICG* $master]} {
    lappend direct_gates $sinks
  } else {
    dict lappend leaves $master $sinks
  }
}
puts [format "%-24s %6s %6s %6s %6s" "leaf cell" leaves least mean most]
set all_sinks {}
foreach master [lsort [dict keys $leaves]] {
  set counts [dict get $leaves $master]
  lappend all_sinks {*}$counts
  puts [format "%-24s %6d %6d %6.1f %6d" $master [llength $counts] [tcl::mathfunc::min {*}$counts] \
    [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}] [tcl::mathfunc::max {*}$counts]]
}
foreach {label counts} [list "all leaves" $all_sinks "gates, direct" $direct_gates] {
  if {![llength $counts]} {
    puts [format "%-24s %6d" $label 0]
    continue
  }
  puts [format "%-24s %6d %6d %6.1f %6d" $label [llength $counts] [tcl::mathfunc::min {*}$counts] \
    [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}] [tcl::mathfunc::max {*}$counts]]
}
foreach vt {L R SL} {
  set count 0
  dict for {master counts} $leaves {
    if {[string match *_ASAP7_75t_$vt $master]} { incr count [llength $counts] }
  }
  puts "FIGURE clock_leaves_$vt $count"
}
puts "FIGURE clock_leaves [llength $all_sinks]"
puts "FIGURE clock_gates_direct [llength $direct_gates]"

puts "Clock report: trees of core_clk and pclk reported"
