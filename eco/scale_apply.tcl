# Release 1.1 ECO on release 1.0's routed database: the patch cells and registers from
# eco/scale_cones.tcl are added beside the logic they join, the dead cones go, new flops hang
# on free-running clock leaves and join the nearest scan chain, and only the touched nets are
# routed again. Runs inside the flow's environment (make eco-layout).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_PATCH)

# Release 1.0's routed database and constraints. Release 1.1's own constraints name its new
# registers and are read once they exist.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc [lindex $::env(ECO_SDC) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set start_insts [dict create]
foreach inst [$block getInsts] { dict set start_insts [$inst getName] [[$inst getMaster] getName] }

# Leaves: release 1.0's nets that the patch reads
set leaf_nets [dict create]
foreach entry $patch_leaves {
  lassign $entry name leaf
  if {[lindex $leaf 0] eq "port"} {
    # An input port reaches logic only through its buffer.
    set bterm [$block findBTerm [lindex $leaf 1]]
    if {$bterm eq "NULL"} { error "ECO: no port [lindex $leaf 1]" }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { set net [$output getNet] }
        }
        break
      }
    }
    dict set leaf_nets $name $net
  } else {
    set inst [$block findInst [lindex $leaf 1]]
    if {$inst eq "NULL"} { error "ECO: no register [lindex $leaf 1] in release 1.0" }
    set net [[$inst findITerm [lindex $leaf 2]] getNet]
    if {$net eq "NULL"} { error "ECO: [lindex $leaf 1]/[lindex $leaf 2] is unconnected" }
    dict set leaf_nets $name $net
  }
}

# Patch nets, created on first use under an eco_ prefix
set new_nets [dict create]
proc patch_net {name} {
  global block leaf_nets new_nets
  if {[dict exists $leaf_nets $name]} { return [dict get $leaf_nets $name] }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "eco_[string map {\\ {} . _ \[ _ \] _} $name]"]
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# Patch cells
set new_insts {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  # A cell keeps its unit's prefix, so that the output stage's new cells count as its own.
  if {[regexp {^(.*\.)(_\d+_)$} $name -> unit number]} {
    set cell_name "${unit}eco$number"
  } else {
    set cell_name "eco_[string map {. _ \[ _ \] _} $name]"
  }
  set inst [odb::dbInst_create $block $master $cell_name]
  foreach {pin net} $pins { [$inst findITerm $pin] connect [patch_net $net] }
  lappend new_insts $inst
}

# Registers: changed ones take their new D cone, new ones are created as scan flops under
# their RTL names so that equivalence pairs them
set old_d_nets {}
set new_registers {}
foreach register $patch_registers {
  lassign $register name kind master_name pins
  if {$kind eq "changed"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no register $name in release 1.0" }
    set d [$inst findITerm D]
    lappend old_d_nets [$d getNet]
    $d disconnect
    $d connect [patch_net [dict get $pins D]]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "ECO: register $name is a $master_name"
  }
  # Brackets in a register's name are part of the name, escaped as the database holds them.
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
  foreach pin {D QN} { [$inst findITerm $pin] connect [patch_net [dict get $pins $pin]] }
  lappend new_insts $inst
  lappend new_registers [list $inst [dict get $pins CLK]]
}
note "patch: [llength $patch_cells] cells and [llength $new_registers] registers added, [llength $old_d_nets] registers rewired"

# Dead cones of the changed registers
set removed 0
set queue $old_d_nets
set destroyed [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads} continue
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set live 1 }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
note "dead cone cells removed: $removed"

foreach sdc [lrange $::env(ECO_SDC) 1 end] { read_sdc $sdc }

# Placement
# Each new cell starts at the mean of the placed cells that it connects to, iterated so that
# cells deep in a cone follow their neighbours, then only the new cells are legalized.
set position [dict create]
foreach inst $new_insts { dict set position [$inst getName] "" }
proc neighbour_mean {inst fanout_limit} {
  global position
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > $fanout_limit} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      set name [$neighbour getName]
      if {[dict exists $position $name]} {
        set point [dict get $position $name]
        if {$point eq ""} continue
      } else {
        set box [$neighbour getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  if {[llength $xs] == 0} { return "" }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Ports and wide nets say little about where a cell belongs, so they count only for a cell
# that has no other neighbour.
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set point [neighbour_mean $inst 12]
    if {$point ne ""} { dict set position [$inst getName] $point }
  }
}
foreach inst $new_insts {
  if {[dict get $position [$inst getName]] eq ""} {
    dict set position [$inst getName] [neighbour_mean $inst 1000000]
  }
}
# The output stage's new cells join its region in the centre slice.
set centre [$block findGroup centre_slice]
if {$centre eq "NULL"} { error "ECO: no centre_slice group in release 1.0's database" }
set centre_box [lindex [[$centre getRegion] getBoundaries] 0]
foreach inst $new_insts {
  if {![string match {u_output.*} [$inst getName]]} continue
  $centre addInst $inst
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$centre_box xMin] + $width, min([$centre_box xMax] - $width, $x))}]
  dict set position [$inst getName] [list $x $y]
}

foreach inst $new_insts {
  set point [dict get $position [$inst getName]]
  if {$point eq ""} { error "ECO: no placed neighbour for [$inst getName]" }
  $inst setLocation [expr {[lindex $point 0] - [[$inst getMaster] getWidth] / 2}] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# Cells of release 1.0 that keep their master are locked, so only new and resized cells move.
proc legalize_new {} {
  global block start_insts
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [dict get $start_insts $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new

# Clock leaves
# A new flop takes the nearest leaf net of its clock that no clock gate passes through.
set free_leaves [dict create]
foreach clock {core_clk pclk} {
  set queue [list [[$block findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set free_leaves $clock [$net getName] $net
      }
    }
  }
}

# Scan flops by clock, from the clock tree that reaches them through buffers and gates
proc clock_of {inst} {
  global block
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set touched [dict create]
foreach register $new_registers {
  lassign $register inst clock
  set here [location $inst]

  set best ""
  dict for {name net} [dict get $free_leaves $clock] {
    set driver [driver_of $net]
    set point [expr {$driver eq "" ? $here : [location [$driver getInst]]}]
    set d [distance $here $point]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
  }
  set leaf [lindex $best 1]
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] $leaf

  # Nearest scan flop of the same clock: the new flop goes in front of it.
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]]} continue
    if {[[$other findITerm SI] getNet] eq "NULL"} continue
    set d [distance $here [location $other]]
    if {$best ne "" && $d >= [lindex $best 0]} continue
    if {[clock_of $other] ne $clock} continue
    set best [list $d $other]
  }
  set next [lindex $best 1]
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  dict set touched [$scan_net getName] $scan_net
  note "register [$inst getName]: clock leaf [$leaf getName], scan in front of [$next getName]"
}

# Reroute every net whose pins changed
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
foreach register $patch_registers {
  set inst [$block findInst [lindex $register 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
note "nets to route: [dict size $touched] ([llength [dict keys $new_nets]] new, $rerouted with release 1.0 wires)"

global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair at global route: slew and capacitance, then setup and hold of the touched paths.
# Each runs only where its check fails. Setup repair may only size up, swap threshold
# voltage and pins, and buffer: otherwise it recovers area and power over the whole block
# (13,390 cells resized in a trial), which is no ECO. A margin under zero stops it at the
# failing ends: with the default it aims about 11 ps past zero and takes on every path of
# release 1.0 that meets by less (8,461 cells resized). Hold repair likewise pads only the
# ends that miss the margin, not those that meet it narrowly (340 buffers otherwise).
set hold_margin $::env(LDET_ECO_HOLD_MARGIN)
proc repair_round {} {
  global hold_margin
  repair_design
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin -1 -sequence {size buffer swap vt_swap} -skip_size_down \
      -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -few_cells -verbose
  }
  if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
  }
}

global_route -start_incremental
repair_round
legalize_new
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(ECO_OUT_PLACED)
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) eq "1"} {
  close $report
  exit
}

# Detailed route of the nets without wires, then a second repair on the extracted routes
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
read_spef $::env(RESULTS_DIR)/5_eco.spef
note [format "routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  repair_round
  legalize_new
  global_route -end_incremental
  detailed_route {*}$route_args
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco.spef
  read_spef $::env(RESULTS_DIR)/5_eco.spef
  note [format "repaired: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}

# Filler cells and the stage's outputs for the flow's final steps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
close $report
