# Abstract LEF and timing views read back, their pins against the netlist's ports

set top $::env(VIEW_TOP)
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $top

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Netlist ports
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
puts "Netlist: [dict size $ports] ports"

# Each mode's SDC, whose every object must be in the netlist
foreach {mode core_period apb_period} $::env(VIEW_MODE_PERIODS) {
  read_sdc $::env(HANDOFF_DIR)/${top}_$mode.sdc
  foreach {clock period} [list core_clk $core_period pclk $apb_period] {
    set found [get_clocks -quiet $clock]
    if {$found eq "" || abs([get_property $found period] - $period) > 0.01} {
      fail "${top}_$mode.sdc does not give $clock a period of $period ps"
    }
  }
  puts "${top}_$mode.sdc: [llength [all_clocks]] clocks"
}

# Abstract: size of the die, signal pins as the ports, supplies on M9
read_lef $::env(HANDOFF_DIR)/$top.lef
set pins {}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "$top.lef has no macro $top"
} else {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  set def [open $::env(DEF)]
  while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
  }
  close $def
  set die [list [expr {double($x1 - $x0) / $def_dbu}] [expr {double($y1 - $y0) / $def_dbu}]]
  if {$size ne $die} {
    fail "$top.lef is [join $size { by }] um, the die [join $die { by }] um"
  }

  set supplies {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "SIGNAL"} {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
      continue
    }
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    dict set supplies [$mterm getName] $type
    if {[lsort -unique $layers] ne "M9"} {
      fail "supply pin [$mterm getName] of $top.lef is on [lsort -unique $layers], not on M9 alone"
    }
    puts "$top.lef: supply [$mterm getName] ($type), $shapes straps on M9"
  }
  if {[lsort -stride 2 $supplies] ne {VDD POWER VSS GROUND}} {
    fail "$top.lef has supply pins {$supplies}, not VDD and VSS"
  }
}

# Timing views: the cell's bit pins
set views [list $top.lef $pins]
foreach view $::env(VIEWS) {
  read_liberty $::env(HANDOFF_DIR)/${top}_$view.lib
  set cell [get_lib_cells -quiet ${top}_$view/$top]
  if {$cell eq ""} {
    fail "${top}_$view.lib has no cell $top in a library ${top}_$view"
    continue
  }
  set lib_pins {}
  foreach pin [get_lib_pins ${top}_$view/$top/*] {
    if {![$pin is_bus]} {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
  }
  lappend views ${top}_$view.lib $lib_pins
}

foreach {view view_pins} $views {
  set missing [lmap port [dict keys $ports] {expr {[dict exists $view_pins $port] ? [continue] : $port}}]
  set extra [lmap pin [dict keys $view_pins] {expr {[dict exists $ports $pin] ? [continue] : $pin}}]
  set turned [lmap pin [dict keys $view_pins] {
    expr {[dict exists $ports $pin] && [dict get $ports $pin] ne [dict get $view_pins $pin] ? $pin : [continue]}
  }]
  if {[llength $missing]} { fail "$view lacks [llength $missing] ports: [lrange $missing 0 9]" }
  if {[llength $extra]} { fail "$view has [llength $extra] pins that the netlist lacks: [lrange $extra 0 9]" }
  if {[llength $turned]} { fail "$view gives [llength $turned] pins another direction: [lrange $turned 0 9]" }
  if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
    puts "$view: [dict size $view_pins] signal pins, as the netlist's ports"
  }
}

if {$failures} {
  puts "Views: $failures failures"
  exit 1
}
puts "Views: pins of the abstract and of the [llength $::env(VIEWS)] timing views match the netlist"
