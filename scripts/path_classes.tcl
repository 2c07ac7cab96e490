# Worst setup slack of each class of core_clk path at the SS corner, and the worst paths of the block

source [file join [file dirname [info script]] read_layout.tcl]

# Clocks are propagated once both have a tree, as in loop_slack.tcl
set trees 0
foreach port {core_clk pclk} {
  set direct 0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK rclk wclk}} { incr direct }
  }
  if {$direct == 0} { incr trees }
}
if {$trees == 2} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {$trees == 2} { set_propagated_clock [all_clocks] }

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
puts "Layout [file tail $::env(DEF)], clocks [expr {$trees == 2 ? "propagated" : "ideal"}], parasitics $parasitics"

# Classes by launch and capture instance names; an empty pattern takes every register
set classes {
  "add-compare-select loop" {\.u_(forward_)?acs\.metric} {\.u_(forward_)?acs\.metric}
  "bank tag into branch metrics" {u_engine\.(forward_tag|g_unit\[\d\]\.tag)} {bmu\.}
  "sample into branch metrics" {u_engine\.(forward_sample|g_unit\[\d\]\.sample)\[} {bmu\.}
  "branch metrics into the loop" {bmu\.} {acs\.metric}
  "level banks" {u_engine\.bank\[} {}
  "SRAM reads" {u_macro$} {}
  "SRAM writes" {} {u_macro$}
  "LLR unit" {} {u_llr\.}
  "output stage" {} {^PREFIXu_output\.}
  "sample buffers" {} {g_pair\[\d\]\.u_sample_buffer\.}
  "configuration and sequencer" {} {^PREFIXu_(config|sequencer|broadcast)\.}
}

# Transport and lane registers of each engine, on the long wires to and from the centre slice.
# An engine's lane is bits 8e to 8e + 7 of the output stage's lane register.
foreach engine {0 1 2 3} {
  if {[$block findInst [format {%sg_engine\[%d\].u_engine.u_forward_ram.u_macro} $::env(LDET_HIER_PREFIX) $engine]] eq "NULL"} continue
  lappend classes "into transport, engine $engine" {} [format {^PREFIXg_engine\[%d\]\.transport_} $engine]
  lappend classes "out of transport, engine $engine" [format {^PREFIXg_engine\[%d\]\.transport_} $engine] {}
  set lane [format {^PREFIXu_output\.lane\[(%s)\]} [join [lmap bit {0 1 2 3 4 5 6 7} { expr {8 * $engine + $bit} }] |]]
  lappend classes "into lane, engine $engine" {} $lane
  lappend classes "out of lane, engine $engine" $lane {}
}
set classes [string map [list PREFIX [string map {. \\.} $::env(LDET_HIER_PREFIX)]] $classes]

proc instances {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $name]} { lappend found [sta::find_instance $name] }
  }
  return $found
}

puts [format "%-32s %10s  %s" class "slack ps" "worst path"]
foreach {class from to} $classes {
  set arguments {}
  if {$from ne ""} { lappend arguments -from [instances $from] }
  if {$to ne ""} { lappend arguments -to [instances $to] }
  set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "FAIL: no timed path in class $class"
    continue
  }
  set end [lindex $ends 0]
  puts [format "%-32s %10.1f  %s -> %s" $class [expr {[$end slack] * 1e12}] \
    [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end path] pin]]]
}

# Ports against core_clk
foreach {class arguments} [list "sample inputs" [list -from [get_ports in_*]] "decision outputs" [list -to [get_ports out_*]]] {
  set end [lindex [find_timing_paths {*}$arguments -path_delay max -group_path_count 1] 0]
  puts [format "%-32s %10.1f  %s -> %s" $class [expr {[$end slack] * 1e12}] \
    [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end path] pin]]]
}

puts "Worst setup paths of the block"
foreach end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "%10.1f ps  %s -> %s" [expr {[$end slack] * 1e12}] \
    [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end path] pin]]]
}
