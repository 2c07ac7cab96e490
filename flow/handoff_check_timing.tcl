# One mode's timing views read back in the timer, against the block's own figures at each corner

set top $::env(VIEW_TOP)
set views $::env(VIEWS)
define_corners {*}$views
foreach view $views {
  read_liberty -corner $view $::env(HANDOFF_DIR)/${top}_$view.lib
}

# A wrapper with the netlist's ports, each tied to the pin of the same name
set declarations {}
set names {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $netlist
set wrapper_file $::env(CHECK_DIR)/ldet_wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "module ldet_wrapper ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $top u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design ldet_wrapper

set core_period [expr {$::env(MODE) eq "shift" ? 10000 : 1111}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group core_clk -group pclk
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] handoff_ports.tcl]

# The top derates the view's arcs as it does any cell's. The block was signed off with 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

set tolerance 2.0
set failures 0
puts [format "%-14s %10s %10s %10s %10s %12s" view "late out" "early out" "setup in" "hold in" "worst error"]
foreach corner $views {
  set block_file [open $::env(CHECK_DIR)/${top}_$corner.ports]
  set block [read $block_file]
  close $block_file
  set view [port_figures [concat $core_inputs $apb_inputs] [concat $core_outputs $apb_outputs] [list -scenes $corner]]

  set worst_error 0.0
  set worst_port ""
  set collected {}
  dict for {port figures} $block {
    dict for {figure block_value} $figures {
      if {![dict exists $view $port $figure]} {
        puts "FAIL: ${top}_$corner.lib has no pin $port"
        incr failures
        continue
      }
      set view_value [dict get $view $port $figure]
      if {$block_value eq "-" || $view_value eq "-"} {
        if {$block_value ne $view_value} {
          puts "FAIL: $port $figure is $view_value in ${top}_$corner.lib and $block_value in the block"
          incr failures
        }
        continue
      }
      dict lappend collected $figure $view_value
      set error [expr {abs($view_value - $block_value)}]
      if {$error > $worst_error} {
        set worst_error $error
        set worst_port "$port $figure"
      }
      if {$error > $tolerance} {
        puts "FAIL: $port $figure is $view_value ps in ${top}_$corner.lib and $block_value ps in the block"
        incr failures
      }
    }
  }
  set late($corner) [tcl::mathfunc::max {*}[dict get $collected late]]
  set early($corner) [tcl::mathfunc::min {*}[dict get $collected early]]
  set setup [tcl::mathfunc::min {*}[dict get $collected setup]]
  set hold [tcl::mathfunc::min {*}[dict get $collected hold]]
  puts [format "%-14s %10.1f %10.1f %10.1f %10.1f %8.2f ps (%s)" ${top}_$corner $late($corner) $early($corner) \
    $setup $hold $worst_error $worst_port]
}

# Each view in the list (slow to fast) must come out faster than the one before.
foreach slower [lrange $views 0 end-1] faster [lrange $views 1 end] {
  foreach figure {late early} {
    if {[set ${figure}($faster)] >= [set ${figure}($slower)]} {
      puts "FAIL: $figure output of ${top}_$faster.lib ([set ${figure}($faster)] ps) is not before that of ${top}_$slower.lib"
      incr failures
    }
  }
}
if {$failures} {
  puts "Timing views: $failures failures"
  exit 1
}
puts "Timing views: every port of [join $views {, }] within $tolerance ps of the block, and outputs earlier at each faster corner"
