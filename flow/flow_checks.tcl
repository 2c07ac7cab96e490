# Flow checks after global placement

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "FAIL: $text"
}

foreach vt {LVT RVT SLVT} {
  foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(LIB_DIR)/fakeregfile_64x64.lib
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
# Every command must match something, and check_setup finds nothing unconstrained.
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
foreach line [split $sdc_messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) } $line]} { fail "constraints: $line" }
}
with_output_to_variable setup_messages { check_setup -verbose }
foreach line [split $setup_messages "\n"] {
  if {[string match "Warning*" $line]} { fail "check_setup: $line" }
}

# Macros
# Fixed, inside the core, on the manufacturing grid, in an orientation that the LEF allows, and
# clear of each other.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} { set grid 1 }
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name at $x $y is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {$orient ni $allowed} {
    fail "macro $name has orientation $orient, which its LEF does not allow ($allowed)"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] >= 0} continue
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}

# Supplies
# Every supply pin on a net of its kind, block pins on each supply net, and a grid that reaches
# every cell. Cells stand in rows only after detailed placement, so this session legalizes
# them first; the database is not written.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "supply net $net_name has no block pins"
  }
}
detailed_placement
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "supply net $net_name: $message"
  }
}

if {[llength $failures]} {
  puts "Flow checks: [llength $failures] failures"
  exit 1
}
puts "Flow checks: constraints, endpoints, macros and supplies pass"
