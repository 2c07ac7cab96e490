# Release 1.1 patch from the synthesized netlist: the new registers and the registers whose
# function changed, each with the logic cone in front of it back to registers and ports

foreach name {LEFS NETLIST OLD_REGISTERS PATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

# Registers whose next state changes, by RTL name. The decode of 0x020 and the version change
# rdata bits 9:8 and 1:0 and the error response; the index select changes every soft symbol.
# Equivalence with the resynthesized RTL shows that no other register changed.
set changed_registers {
  u_apb.apb_rdata[0] u_apb.apb_rdata[1] u_apb.apb_rdata[8] u_apb.apb_rdata[9] u_apb.apb_slverr
  u_output.out_soft[*]
}

foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design ldet
set block [ord::get_db_block]

# Release 1.0's registers, with the netlist's dots for the record's hierarchy slashes
set old_registers [dict create]
set file [open $::env(OLD_REGISTERS)]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || $line eq ""} continue
  dict set old_registers [string map {/ .} [lindex [split $line "\t"] 2]] 1
}
close $file

proc rtl_name {name} {
  regsub {\$.*$} [string map {\\ ""} $name] {} name
  return $name
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master] || [[$inst getMaster] isBlock]}]
}

# Targets
set targets {}
set new_count 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set rtl [rtl_name $name]
  if {![dict exists $old_registers $name]} {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
      puts "FAIL: new register $name is a [[$inst getMaster] getName]"
      exit 1
    }
    # A new register must run on the free clock, its enable in its D cone.
    set clock [[$inst findITerm CLK] getNet]
    if {[llength [$clock getBTerms]] == 0} {
      puts "FAIL: new register $name is clocked by [$clock getName], not a clock port"
      exit 1
    }
    lappend targets [list $inst new]
    incr new_count
    continue
  }
  foreach pattern $changed_registers {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $rtl]} {
      lappend targets [list $inst changed]
      break
    }
  }
}
set changed_count [expr {[llength $targets] - $new_count}]
puts "registers: $new_count new, $changed_count changed"
if {$new_count == 0 || $changed_count == 0} {
  puts "FAIL: no new or no changed register found"
  exit 1
}
set new_registers [lmap target $targets { if {[lindex $target 1] ne "new"} continue; lindex $target 0 }]
set target_registers [lmap target $targets { lindex $target 0 }]

# The D net of a register that keeps its function is the same signal in both releases, so a
# cone may start there instead of copying that register's own cone.
proc kept_register_input {net} {
  global target_registers
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "D"} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && ![[$inst getMaster] isBlock] && $inst ni $target_registers} {
      return [string map {\\ ""} [$inst getName]]
    }
  }
  return ""
}

# Cones, net by net back to a register, a port or a constant cell
set cone [dict create]
set leaves [dict create]
set queue {}
foreach target $targets {
  lappend queue [[[lindex $target 0] findITerm D] getNet]
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net_name [$net getName]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1

  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    dict set leaves $net_name [list port [[lindex $bterms 0] getName]]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    puts "FAIL: net $net_name has no driver"
    exit 1
  }
  set inst [$driver getInst]
  set inst_name [string map {\\ ""} [$inst getName]]
  set kept [kept_register_input $net]
  if {$kept ne ""} {
    dict set leaves $net_name [list register $kept D]
    continue
  }
  if {[is_register $inst]} {
    if {$inst ni $new_registers} {
      dict set leaves $net_name [list register $inst_name [[$driver getMTerm] getName]]
    }
    continue
  }
  dict set cone $inst_name $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# Patch file
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  return $pins
}

set out [open $::env(PATCH) w]
puts $out "# Written by eco/scale_cones.tcl from [file tail $::env(NETLIST)]. Do not edit."
puts $out "set patch_leaves {"
dict for {net leaf} $leaves { puts $out "  [list [list $net $leaf]]" }
puts $out "}"
puts $out "set patch_cells {"
dict for {name inst} $cone { puts $out "  [list [list $name [[$inst getMaster] getName] [connections $inst]]]" }
puts $out "}"
puts $out "set patch_registers {"
foreach target $targets {
  set inst [lindex $target 0]
  puts $out "  [list [list [string map {\\ {}} [$inst getName]] [lindex $target 1] [[$inst getMaster] getName] [connections $inst]]]"
}
puts $out "}"
close $out

set kinds [dict create]
dict for {net leaf} $leaves { dict incr kinds [lindex $leaf 0] }
puts "cone cells [dict size $cone], leaves [dict size $leaves] ($kinds)"
