# Hold at the fast corner as the top sees it: against the transition at the clock ports, and
# on the router's extraction against sign-off's

foreach name {DEF LEFS LIBS SDC SPEF SIGNOFF_SPEF TRANSITIONS HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(SDC) $::env(SPEF) $::env(SIGNOFF_SPEF)] {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
}

# Both extractions with the fast libraries (LIBS), each in a corner of its own
foreach lef $::env(LEFS) { read_lef $lef }
define_corners router signoff
foreach corner {router signoff} {
  foreach lib $::env(LIBS) { read_liberty -corner $corner $lib }
}
read_def $::env(DEF)
read_spef -corner router $::env(SPEF)
read_spef -corner signoff $::env(SIGNOFF_SPEF)

# The SDC without its driver, so that the clock ports can take the top's transition
set ::clock_tree_built 1
set ::ldet_views 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock_ports [get_ports {core_clk pclk}]
set data_inputs [get_ports -filter "direction == input" {in_* out_* apb_* scan_* core_rst_n presetn}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs

proc worst_path {corner args} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts "FAIL: no hold path $args"
    exit 1
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set mode [file rootname [file tail $::env(SDC)]]
puts "Layout [file tail $::env(DEF)], $mode, FF corner, times in ps"

# Clock transition at the ports, on the router's extraction
set from_registers [all_registers -edge_triggered -clock_pins]
set to_registers [all_registers -edge_triggered -data_pins]
set failures 0
puts [format "%10s %12s %12s  %s" transition "inside" "from inputs" "worst end inside"]
foreach transition $::env(TRANSITIONS) {
  set_input_transition $transition $clock_ports
  lassign [worst_path router -from $from_registers -to $to_registers] inside endpoint
  lassign [worst_path router -from [all_inputs]] inputs
  puts [format "%10.0f %12.1f %12.1f  %s" $transition $inside $inputs $endpoint]
  puts [format "FIGURE hold_inside_ps_%s_%.0f %.1f" $mode $transition $inside]
  if {$inside < 0} {
    puts "FAIL: hold inside the block misses by [format %.1f [expr {-$inside}]] ps at a clock transition of $transition ps"
    incr failures
  }
}

# The ends within 50 ps of a miss on both extractions, with the clock ports driven as in
# sign-off. Those are the ends that a hold repair works on; far from a miss, the two
# extractions differ by more in ps and by nothing that matters.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
foreach corner {router signoff} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $end] < 0} continue
    dict set slacks $end $corner [get_property $path slack]
  }
}
set compared 0
set optimism -1e9
set pessimism -1e9
dict for {end pair} $slacks {
  if {[dict size $pair] != 2} continue
  if {[dict get $pair router] > 50 && [dict get $pair signoff] > 50} continue
  incr compared
  set difference [expr {[dict get $pair router] - [dict get $pair signoff]}]
  if {$difference > $optimism} {
    set optimism $difference
    set optimistic_end $end
  }
  if {-$difference > $pessimism} {
    set pessimism [expr {-$difference}]
  }
}
if {!$compared} {
  puts "FAIL: no register end on both extractions"
  exit 1
}
lassign [worst_path router] router_worst
lassign [worst_path signoff] signoff_worst
puts [format "Worst hold: %.1f ps on the router's extraction, %.1f ps on sign-off's" $router_worst $signoff_worst]
puts [format "Over %d register ends below 50 ps the router reads hold at most %.1f ps above sign-off (%s) and %.1f ps below" \
  $compared $optimism $optimistic_end $pessimism]
puts [format "FIGURE hold_router_optimism_ps_%s %.1f" $mode $optimism]
if {$optimism > $::env(HOLD_MARGIN)} {
  puts "FAIL: the routed repair's hold margin of $::env(HOLD_MARGIN) ps is below the router's optimism of [format %.1f $optimism] ps"
  incr failures
}
if {$failures} {
  puts "Hold margin: $failures failures"
  exit 1
}
puts "Hold margin: met inside the block at every clock transition, and the margin covers the router's optimism"
