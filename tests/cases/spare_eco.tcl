# A small metal-only ECO that the spare checks must accept: spare_2_04_nor2_0 reads a chain flop's
# QN beside its scan link, and spare_2_04_sdfh_0 takes the gate's output on D and is stitched into
# that flop's chain through SI and SE. Written as DEF, netlist and list of used spares. The broken
# cases source this file with spare_eco_library set and change the ECO before writing it.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts used_spares.tcl]

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no $name in $::env(DEF)"
  }
  return $inst
}

# The ECO, returning the names of the used spares
proc spare_eco_build {} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set flop [spare spare_2_04_sdfh_0]
  set gate [spare spare_2_04_nor2_0]
  lassign [$flop getLocation] spare_x spare_y

  # Nearest core_clk chain link from one flop's QN straight to the next flop's SI
  set best ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm QN] eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set link ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set link $iterm }
    }
    if {$link eq ""} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    if {[clock_root $inst] ne "core_clk"} continue
    set best [list $distance $inst $link]
  }
  if {$best eq ""} {
    error "no core_clk chain link in $::env(DEF)"
  }
  lassign $best distance previous link
  set next [$link getInst]
  set chain_net [[$previous findITerm QN] getNet]
  set scan_enable [[$next findITerm SE] getNet]

  # Gate beside the scan link, its B input left on the tie
  set gate_out [odb::dbNet_create $block eco_case_gate_out]
  move_pin $gate A $chain_net
  move_pin $gate Y $gate_out

  # Flip-flop between the two chain flops
  set flop_out [odb::dbNet_create $block eco_case_flop_qn]
  move_pin $flop D $gate_out
  move_pin $flop SI $chain_net
  move_pin $flop SE $scan_enable
  move_pin $flop QN $flop_out
  move_pin $next SI $flop_out
  puts [format "spare_2_04_sdfh_0 stitched between %s and %s, %.2f um from the first" \
    [$previous getName] [$next getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  return [list [$gate getName] [$flop getName]]
}

proc spare_eco_write {used} {
  set block [ord::get_db_block]
  write_def $::env(CASE_DEF)
  write_verilog $::env(CASE_NETLIST)
  write_used_spares $block $used $::env(CASE_LIST)
  puts "Listed as used: [join $used {, }]"
}

if {![info exists spare_eco_library]} {
  spare_eco_write [spare_eco_build]
}
