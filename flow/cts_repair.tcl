# SRAM clocks, constraints on the built tree, timing repair

# Cells barred from the tree are free again for the repairs, apart from those that the flow
# bars everywhere
if {[llength $::ldet_cts_dont_use]} {
  unset_dont_use $::ldet_cts_dont_use
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pins. It is fed from the net that feeds
# the nearest leaf buffer clocking only registers, with no clock gate above, so that the SRAM
# is clocked with the registers around it. Its two clock pins load 50 fF, too much to share a
# leaf net.
proc register_leaf {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[string match clock_tap_* [$net getName]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { return 0 }
    set inst $driver
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [register_leaf $inst]} { lappend leaves $inst }
}
if {![llength $leaves]} {
  utl::error FLW 931 "the clock tree has no ungated leaf buffers to hang the SRAM clocks on"
}
set sram_master [$db findMaster BUFx16f_ASAP7_75t_L]
set sram_pins {}
foreach entry $::ldet_sram_clocks {
  lassign $entry inst_name pin
  dict lappend sram_pins $inst_name [[$block findInst $inst_name] findITerm $pin]
}
dict for {inst_name iterms} $sram_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set name "clock_sram_[regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $inst_name] _]"
  set buffer [odb::dbInst_create $block $sram_master $name]
  $buffer setLocation [expr {$x - [$sram_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  puts [format "SRAM %s clocked by %s, fed beside %s %.1f um away" $inst_name $name [$nearest getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}
detailed_placement

# Branch balance
# The builder balances the registers below each tap, not the branches against each other. The
# branch clocked earliest gets a delay cell between its junction and its tap, one at a time,
# until every branch's mean register arrival lies within 10 ps of the latest, or a cell no
# longer narrows the spread.
proc branch_of_registers {block} {
  set branch {}
  foreach tap [$block getInsts] {
    if {![string match clock_tap_* [$tap getName]]} continue
    set nets [list [[$tap findITerm Y] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          dict set branch [$inst getName] $tap
          continue
        }
        foreach pin {Y GCLK} {
          set output [$inst findITerm $pin]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $branch
}

proc branch_arrivals {block branch} {
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $branch $name]} continue
    dict lappend arrivals [dict get $branch $name] [get_property $pin arrival_max_rise]
  }
  return [dict map {tap times} $arrivals { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

set branch [branch_of_registers $block]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
estimate_parasitics -placement
set means [branch_arrivals $block $branch]
for {set added 0} {$added < 24} {incr added} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
  set spread [expr {$latest - [dict get $means $earliest]}]
  if {$spread < 10} break
  set input [$earliest findITerm A]
  set name "[$earliest getName]_delay_$added"
  set cell [odb::dbInst_create $block $delay_master $name]
  $cell setLocation {*}[$earliest getLocation]
  $cell setPlacementStatus PLACED
  set net [$input getNet]
  $input disconnect
  [$cell findITerm A] connect $net
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$cell findITerm Y] connect $delayed
  $input connect $delayed
  detailed_placement
  estimate_parasitics -placement
  set trial [branch_arrivals $block $branch]
  set trial_spread [expr {[tcl::mathfunc::max {*}[dict values $trial]] - [tcl::mathfunc::min {*}[dict values $trial]]}]

  # A delay cell is longer than the tolerance, so one can overshoot the latest branch and leave
  # the spread as wide as before. Such a cell is taken out again and the balance ends there.
  if {$trial_spread >= $spread} {
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delayed
    detailed_placement
    estimate_parasitics -placement
    break
  }
  set means $trial
}
dict for {tap mean} $means {
  puts [format "Clock branch %s: registers at %.1f ps on average" [$tap getName] $mean]
}
puts "Clock branches balanced with $added delay cells"

# The trunk stays as placed
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|tap|sram)_} [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# Port budgets now count from the mean arrival at the registers, so the constraints are read
# again before timing repair.
set ::clock_tree_built 1
source $::env(LDET_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
