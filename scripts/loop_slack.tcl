# Worst setup slack of each add-compare-select loop at the SS corner

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

source [file join [file dirname [info script]] read_layout.tcl]

# Cells of a block inside a top carry its instance name first (LDET_HIER_PREFIX)
set prefix [string map {. \\.} $::env(LDET_HIER_PREFIX)]

# A clock has a tree once its port no longer drives register, clock-gate or SRAM clock pins.
set trees {}
foreach port {core_clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK rclk wclk}} { incr direct }
  }
  if {$direct == 0} { lappend trees $port }
}
if {[llength $trees] == 2} {
  set ::clock_tree_built 1
  set clocks "propagated"
} elseif {[llength $trees] == 0} {
  set clocks "ideal (no tree yet)"
} else {
  puts "FAIL: only $trees has a clock tree"
  exit 1
}

read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }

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

# Metric registers of every recursion. Each backward unit runs the warm-up over the next window
# and then the backward pass over its own, so warm-up and backward share one loop.
set loops {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp "^${prefix}g_engine\\\[(\\d+)\\\]\\.u_engine\\.(u_forward_acs|g_unit\\\[(\\d+)\\\]\\.u_acs)\\.metric" $name -> engine unit index]} continue
  set recursion [expr {$unit eq "u_forward_acs" ? "forward" : "backward$index"}]
  dict lappend loops [list $engine $recursion] $name
}
if {[dict size $loops] == 0} {
  puts "FAIL: no add-compare-select metric registers found in [file tail $::env(DEF)]"
  exit 1
}

set engines [lsort -integer -unique [lmap key [dict keys $loops] { lindex $key 0 }]]
if {[llength $engines] != $::env(LDET_ENGINES)} {
  fail "metric registers of [llength $engines] engines found, the block has $::env(LDET_ENGINES)"
}
puts "Layout [file tail $::env(DEF)], clocks $clocks, parasitics $parasitics"
puts [format "%-7s %-10s %9s %10s  %s" engine recursion registers "slack ps" "worst path"]
foreach engine $engines {
  foreach recursion {forward backward0 backward1} {
    set key [list $engine $recursion]
    if {![dict exists $loops $key]} {
      fail "engine $engine has no $recursion metric registers"
      continue
    }
    set registers [lmap name [dict get $loops $key] { sta::find_instance $name }]
    set ends [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      fail "engine $engine $recursion: no timed path from its metric registers to themselves"
      continue
    }
    set end [lindex $ends 0]
    set slack_ps [expr {[$end slack] * 1e12}]
    set startpoint [get_full_name [[[$end path] start_path] pin]]
    set endpoint [get_full_name [[$end path] pin]]
    set route "[regsub {^.*\.(metric\[\d+\]).*$} $startpoint {\1}] -> [regsub {^.*\.(metric\[\d+\]).*$} $endpoint {\1}]"
    puts [format "%-7s %-10s %9d %10.1f  %s" $engine $recursion [llength $registers] $slack_ps $route]
    puts [format "FIGURE acs_loop_slack_ps_engine%s_%s %.1f" $engine $recursion $slack_ps]
    if {$slack_ps < 0} {
      fail [format "engine %s %s loop misses setup by %.1f ps" $engine $recursion [expr {-$slack_ps}]]
    }
  }
}

if {$failures} {
  puts "Loop slack: $failures failures"
  exit 1
}
puts "Loop slack: every add-compare-select loop meets setup"
