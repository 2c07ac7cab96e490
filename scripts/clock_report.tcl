# Clock insertion delay and skew at the registers, for the block and per engine

source [file join [file dirname [info script]] read_layout.tcl]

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

# The derates come off, because they would widen every spread by 10%. Delays are nominal at SS.
unset_timing_derate

# Rising-edge arrival at each register's clock pin, by clock and engine (SRAMs and clock gates
# left out)
set groups {}
set unclocked 0
foreach clock {core_clk pclk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
      incr unclocked
      continue
    }
    set name [get_full_name $inst]
    dict lappend groups [list $clock all] $arrival
    if {[regexp {^g_engine\[(\d+)\]\.} $name -> engine]} {
      dict lappend groups [list $clock engine$engine] $arrival
    } else {
      dict lappend groups [list $clock other] $arrival
    }
  }
}
if {$unclocked} {
  puts "FAIL: $unclocked register clock pins have no clock arrival"
  exit 1
}
foreach clock {core_clk pclk} {
  if {![dict exists $groups [list $clock all]]} {
    puts "FAIL: no registers on $clock"
    exit 1
  }
}

puts "Layout [file tail $::env(DEF)], parasitics $parasitics, SS corner without derates, times in ps"
puts [format "%-9s %-8s %9s %8s %8s %8s %8s" clock group registers min mean max skew]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock group
  set arrivals [dict get $groups $key]
  set min [tcl::mathfunc::min {*}$arrivals]
  set max [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$max - $min}]
  puts [format "%-9s %-8s %9d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $arrivals] $min $mean $max $skew]
  set label [expr {$group eq "all" ? $clock : "${clock}_$group"}]
  foreach {figure value} [list min $min mean $mean max $max] {
    puts [format "FIGURE clock_insertion_ps_%s_%s %.1f" $label $figure $value]
  }
  puts [format "FIGURE clock_skew_ps_%s %.1f" $label $skew]
}
puts "Clock report: trees of core_clk and pclk reported"
