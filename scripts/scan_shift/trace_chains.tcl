# Scan chains of a flat ASAP7 netlist, traced from SI to QN through buffers and inverters

if {[llength $argv] != 2} {
  puts stderr "usage: trace_chains.tcl NETLIST CHAIN_FILE"
  exit 2
}
lassign $argv netlist_file chain_file

# Spares that an ECO connected, from USED_SPARES; none for a netlist before the ECO
source [file join [file dirname [file dirname [file normalize [info script]]]] used_spares.tcl]
set used_spares [read_used_spares]

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

set output_pins {Y QN Q GCLK CON SN H L rdata_out}

# Netlist
set handle [open $netlist_file]
set text [read $handle]
close $handle

set module_count [regexp -all {(?n)^\s*module\s} $text]
if {$module_count != 1} {
  puts "FAIL: $netlist_file holds $module_count modules, not one flat module"
  exit 1
}

set ports {}
foreach {match direction name} [regexp -all -inline {(?n)^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
  dict set ports $name $direction
}
foreach name {scan_in scan_out scan_en core_clk pclk} {
  if {![dict exists $ports $name]} {
    puts "FAIL: the netlist has no port $name"
    exit 1
  }
}

# Instances: pins by net, drivers and loads
set master_of {}
set pins_of {}
set driver_of {}
set loads_of {}
set unread 0
set assigns 0
set body [string range $text [string first ";" $text]+1 end]
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(wire|input|output|endmodule)\M} $statement]} continue
  if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} {
    set name "assign [incr assigns]"
    set target [string trimleft $target "\\"]
    set source [string trimleft $source "\\"]
    dict set master_of $name ASSIGN
    dict set pins_of $name [dict create A $source Y $target]
    dict set driver_of $target [list $name Y]
    dict lappend loads_of $source [list $name A]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name connections]} {
    if {[regexp {^\w+\s+(\\\S+|\w+)$} $statement]} continue
    incr unread
    if {$unread <= 5} { puts "FAIL: unread statement: [string range $statement 0 120]" }
    continue
  }
  set name [string trimleft $name "\\"]
  dict set master_of $name $master
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
    if {$net eq "" || [string index $net 0] eq "\{"} continue
    set net [string trimleft $net "\\"]
    dict set pins_of $name $pin $net
    if {$pin in $output_pins} {
      dict set driver_of $net [list $name $pin]
    } else {
      dict lappend loads_of $net [list $name $pin]
    }
  }
}
if {$unread} {
  puts "FAIL: $unread statements of the netlist could not be read"
  exit 1
}

proc is_buffer {master} { regexp {^((BUF|HB)\w*_ASAP7_75t_\w+|ASSIGN)$} $master }
proc is_inverter {master} { regexp {^(CK)?INV\w*_ASAP7_75t_\w+$} $master }
proc is_scan_flop {master} { regexp {^SDFH\w*_ASAP7_75t_\w+$} $master }

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global driver_of master_of pins_of ports
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $ports $net]} { return $net }
    if {![dict exists $driver_of $net]} { return "" }
    lassign [dict get $driver_of $net] inst pin
    set master [dict get $master_of $inst]
    if {[string match ICG* $master]} {
      set net [dict get $pins_of $inst CLK]
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      set net [dict get $pins_of $inst A]
    } else {
      return ""
    }
  }
  return ""
}

# Next scan stage after a net: the SI pin or scan output reached through buffers and inverters,
# with the spare gates on the way. The search also goes on through spare gates of any kind, so
# that a chain routed through one is reported as such rather than as broken.
proc next_stage {net} {
  global loads_of master_of pins_of output_pins
  set found {}
  set queue [list [list $net 0 {}]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions via
    if {[regexp {^scan_out\[\d+\]$} $net]} {
      lappend found [list port $net $inversions $via]
    }
    if {![dict exists $loads_of $net]} continue
    foreach load [dict get $loads_of $net] {
      lassign $load inst pin
      set master [dict get $master_of $inst]
      if {$pin eq "SI" && [is_scan_flop $master]} {
        lappend found [list flop $inst $inversions $via]
      } elseif {[string match spare_* $inst] && ![is_scan_flop $master]} {
        dict for {output_pin output} [dict get $pins_of $inst] {
          if {$output_pin ni $output_pins || [dict exists $seen $output]} continue
          dict set seen $output 1
          lappend queue [list $output [expr {$inversions + [is_inverter $master]}] [concat $via [list $inst]]]
        }
      } elseif {$pin eq "A" && ([is_buffer $master] || [is_inverter $master])} {
        set output [dict get $pins_of $inst Y]
        if {[dict exists $seen $output]} continue
        dict set seen $output 1
        lappend queue [list $output [expr {$inversions + [is_inverter $master]}] $via]
      }
    }
  }
  return $found
}

# Listed spares against the netlist
foreach name [dict keys $used_spares] {
  if {![string match spare_* $name] || ![dict exists $master_of $name]} {
    fail "used spare $name is not a spare cell of the netlist"
  } elseif {[dict get $master_of $name] ne [dict get $used_spares $name cell]} {
    fail "used spare $name is [dict get $master_of $name], listed as [dict get $used_spares $name cell]"
  } else {
    set listed [dict get $used_spares $name pins]
    dict for {pin net} [dict get $pins_of $name] {
      if {![dict exists $listed $pin]} {
        fail "used spare $name/$pin on $net is not listed"
      } elseif {[string map {\\ ""} [dict get $listed $pin]] ne $net} {
        fail "used spare $name/$pin on $net, listed on [dict get $listed $pin]"
      }
      dict unset listed $pin
    }
    foreach pin [dict keys $listed] {
      fail "used spare $name/$pin is listed, but the netlist connects no such pin"
    }
  }
}

# Spare flip-flops for metal-only ECOs stay off the chains, so they are counted apart. A used one
# from the list of used spares is a scan flop of the ECO and must be on a chain like any other.
set scan_flops {}
set spare_flops {}
set used_flops {}
foreach name [lsort [dict keys [dict filter $master_of script {name master} { is_scan_flop $master }]]] {
  if {[dict exists $used_spares $name]} {
    lappend scan_flops $name
    lappend used_flops $name
  } elseif {[string match spare_* $name]} {
    lappend spare_flops $name
  } else {
    lappend scan_flops $name
  }
}
set chained {}
set lines {}
puts [format "%-6s %-9s %7s %10s %9s  %s" chain clock flops inversions output "last flop"]

for {set chain 0} {$chain < 8} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set inversions 0
  set clocks {}
  set last ""
  set complete 0
  while {1} {
    set stages [next_stage $net]
    set spare_gates [lsort -unique [concat {*}[lmap stage $stages { lindex $stage 3 }]]]
    if {[llength $spare_gates]} {
      set kinds [lmap gate $spare_gates { expr {[dict exists $used_spares $gate] ? "used spare gate $gate" : "unlisted spare gate $gate"} }]
      fail "chain $chain passes through [join $kinds {, }] after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]"
      break
    }
    if {[llength $stages] == 0} {
      fail "chain $chain is broken after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}] (net $net reaches no SI pin or scan output)"
      break
    }
    if {[llength $stages] > 1} {
      fail "chain $chain forks after net $net: [lmap stage $stages { lindex $stage 1 }]"
      break
    }
    lassign [lindex $stages 0] kind target path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $target"
        break
      }
      set complete 1
      break
    }
    if {[dict exists $chained $target]} {
      fail "flop $target is on chain [dict get $chained $target] and on chain $chain"
      break
    }
    dict set chained $target $chain
    incr length
    incr inversions
    set last $target
    dict set clocks [clock_root [dict get $pins_of $target CLK]] 1
    if {![dict exists $pins_of $target QN]} {
      fail "flop $target of chain $chain has no QN connection"
      break
    }
    set net [dict get $pins_of $target QN]
  }
  if {!$complete} continue

  set clock_names [dict keys $clocks]
  if {[llength $clock_names] != 1 || [lindex $clock_names 0] ni {core_clk pclk}} {
    fail "chain $chain has flops clocked from [join [lmap clock $clock_names { expr {$clock eq "" ? "no port" : $clock} }] {, }]"
    continue
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
  puts [format "%-6d %-9s %7d %10d %9s  %s" $chain $clock_names $length $inversions $polarity $last]
  lappend lines "+chain${chain}_length=$length +chain${chain}_inverted=[expr {$inversions % 2}] +chain${chain}_pclk=[expr {$clock_names eq "pclk"}]"
}

set spares_chained [lmap flop $spare_flops { if {![dict exists $chained $flop]} continue; set flop }]
set scan_chained [expr {[dict size $chained] - [llength $spares_chained]}]
set unchained [expr {[llength $scan_flops] - $scan_chained}]
puts "Scan flops: [llength $scan_flops], on chains: $scan_chained; spare flip-flops: [llength $spare_flops], on chains: [llength $spares_chained]"
if {$unchained > 0} {
  set examples [lrange [lmap flop $scan_flops { if {[dict exists $chained $flop]} continue; set flop }] 0 2]
  fail "$unchained scan flops are on no chain (for example $examples)"
}
foreach flop $spares_chained {
  fail "spare flip-flop $flop is on chain [dict get $chained $flop]"
}
foreach flop $used_flops {
  if {[dict exists $chained $flop]} {
    puts "Used spare flip-flop $flop is on chain [dict get $chained $flop]"
  } else {
    fail "used spare flip-flop $flop is on no chain"
  }
}
if {[llength [dict keys [dict filter $master_of script {name master} { regexp {^DFF} $master }]]]} {
  fail "the netlist still holds flops without scan"
}

if {$failures} {
  puts "Chain trace: $failures failures"
  exit 1
}
# Length, output polarity and clock of each chain, as plusargs of the scan testbench
set handle [open $chain_file w]
puts $handle [join $lines "\n"]
close $handle
puts "Chain trace: 8 chains written to $chain_file"
