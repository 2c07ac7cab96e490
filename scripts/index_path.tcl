# Setup slack of the soft-symbol index path at the SS corner, from the output stage's LLR read
# registers and scale (and in release 1.1 the read magnitude) through the index select, tanh
# table and sign to out_soft, and the five worst setup paths of the block

source [file join [file dirname [info script]] read_layout.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted from the routing"
}

# Launch and capture registers
set launch {}
set capture {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_output\.(read_llr|read_magnitude|scale)\[} $name]} { lappend launch [sta::find_instance $name] }
  if {[regexp {^u_output\.out_soft\[} $name]} { lappend capture [sta::find_instance $name] }
}
if {[llength $launch] == 0 || [llength $capture] != 24} {
  puts "FAIL: [llength $launch] launch and [llength $capture] out_soft registers found"
  exit 1
}

puts "Layout [file tail $::env(DEF)], parasitics $parasitics"
puts "launch registers [llength $launch], out_soft registers [llength $capture]"
set ends [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 24 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  puts "FAIL: no timed path into out_soft"
  exit 1
}
set worst [lindex $ends 0]
foreach end [lrange $ends 0 4] {
  puts [format "%8.1f ps  %s -> %s" [expr {[$end slack] * 1e12}] \
    [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end path] pin]]]
}
puts [format "FIGURE index_path_slack_ps %.1f" [expr {[$worst slack] * 1e12}]]
puts "Worst setup paths of the block"
set worst_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
  lappend worst_ends [list [expr {[$end slack] * 1e12}] \
    [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end path] pin]]]
}
foreach end [lrange [lsort -real -index 0 $worst_ends] 0 4] {
  puts [format "%8.1f ps  %s -> %s" {*}$end]
}
report_checks -from $launch -to $capture -path_delay max -fields {fanout cap slew} -digits 1
