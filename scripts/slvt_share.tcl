# Share of SLVT cells in a netlist or DEF

# The specification's Vt mix: SLVT at most 32% of cells, LVT unrestricted
set slvt_limit_pct 32.0

if {[llength $argv] != 1} {
  puts stderr "usage: slvt_share.tcl NETLIST.v|LAYOUT.def"
  exit 2
}
set path [lindex $argv 0]
if {![file readable $path]} {
  puts "FAIL: cannot read $path"
  exit 1
}

# Masters of every instance
set masters {}
set handle [open $path]
if {[string match *.def $path]} {
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)} $line -> declared]} {
      set section components
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set section done
    } elseif {$section eq "components" && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      lappend masters $master
    }
  }
  if {$section ne "done"} {
    close $handle
    puts "FAIL: $path has no complete COMPONENTS section"
    exit 1
  }
  if {[llength $masters] != $declared} {
    close $handle
    puts "FAIL: $path declares $declared components and lists [llength $masters]"
    exit 1
  }
} else {
  set modules 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+|fakeregfile_\w+)\s+(\\\S+|\w+)\s*\(} $line -> master name]} {
      lappend masters $master
    } elseif {[regexp {^\s*module\s} $line]} {
      incr modules
    }
  }

  # Cells of a hierarchical netlist would count once a module, not once an instance
  if {$modules != 1} {
    close $handle
    puts "FAIL: $path holds $modules modules, not one flat module"
    exit 1
  }
}
close $handle

# Count by flavour. Taps, fillers and decaps have no function and are left out.
set count [dict create LVT 0 RVT 0 SLVT 0]
set physical 0
set macros 0
set unknown {}
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
    dict incr count [dict get {L LVT R RVT SL SLVT} $suffix]
  } elseif {[string match fakeregfile_* $master]} {
    incr macros
  } else {
    dict incr unknown $master
  }
}
if {[dict size $unknown]} {
  puts "FAIL: cells of no known flavour: [dict keys $unknown]"
  exit 1
}

set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
  puts "FAIL: no standard cells found in $path"
  exit 1
}

puts "Standard cells of [file tail $path] by threshold voltage"
puts [format "%-8s %8s %8s" flavour cells share]
dict for {flavour number} $count {
  puts [format "%-8s %8d %7.2f%%" $flavour $number [expr {100.0 * $number / $cells}]]
}
puts [format "%-8s %8d" total $cells]
puts "Not counted: $physical taps, fillers and decaps, $macros SRAMs"

set share [expr {100.0 * [dict get $count SLVT] / $cells}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $slvt_limit_pct} {
  puts [format "FAIL: SLVT cells are %.2f%% of cells, above %.0f%%" $share $slvt_limit_pct]
  exit 1
}
puts [format "SLVT share: %.2f%%, within %.0f%%" $share $slvt_limit_pct]
