# Setup at SS and hold at FF of the paths through each used spare's output, on sign-off's
# extraction of a layout, in one mode (SDC)

foreach name {DEF LEFS SS_LIBS FF_LIBS SDC SS_SPEF FF_SPEF USED_SPARES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(DEF) $::env(LEFS) $::env(SS_LIBS) $::env(FF_LIBS) $::env(SDC) $::env(SS_SPEF) \
    $::env(FF_SPEF) $::env(USED_SPARES)] {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
}

foreach lef $::env(LEFS) { read_lef $lef }
define_corners ss ff
foreach lib $::env(SS_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FF_LIBS) { read_liberty -corner ff $lib }
read_def $::env(DEF)
read_spef -corner ss $::env(SS_SPEF)
read_spef -corner ff $::env(FF_SPEF)
# The port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Output pins of the used spares, from the list
set outputs {}
set file [open $::env(USED_SPARES)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match instance,* $line]} continue
  lassign [split $line ,] instance cell pin net
  if {$pin in {Y QN}} { lappend outputs $instance/$pin }
}
close $file
if {![llength $outputs]} {
  puts "no used spare output in $::env(USED_SPARES), so the layout has no new path to time"
  exit 0
}

set status 0
puts [format "%-26s %12s %12s  %s" "spare output" "setup SS ps" "hold FF ps" "worst hold endpoint"]
foreach output $outputs {
  set pin [get_pins -quiet $output]
  if {$pin eq ""} {
    puts "FAIL: no pin $output in the layout"
    set status 1
    continue
  }
  set setup [lindex [find_timing_paths -through $pin -path_delay max -corner ss -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -through $pin -path_delay min -corner ff -group_path_count 1] 0]
  if {$setup eq "" || $hold eq ""} {
    puts "FAIL: no timed path through $output"
    set status 1
    continue
  }
  set setup_slack [get_property $setup slack]
  set hold_slack [get_property $hold slack]
  puts [format "%-26s %12.1f %12.1f  %s" $output $setup_slack $hold_slack [get_full_name [get_property $hold endpoint]]]
  puts [format "FIGURE eco_path_setup_ps_%s %.1f" [string map {/ _} $output] $setup_slack]
  puts [format "FIGURE eco_path_hold_ps_%s %.1f" [string map {/ _} $output] $hold_slack]
  if {$setup_slack < 0 || $hold_slack < 0} {
    puts "FAIL: $output misses timing"
    set status 1
  }
}
exit $status
