# Core outline, and the utilization that the netlist gives it

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Rows and sites of the frozen outline
# The outline was derived at release 1.0's RTL freeze (52% starting utilization in a 5:1
# rectangle) and holds for every grade, since the block keeps its place on the SoC floorplan.
# The margin (LDET_CORE_MARGIN) keeps the core edge on the M4 pitch as well as on the rows, so
# that the pins of an SRAM on the south edge land on tracks.
set site [[[ord::get_db] findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows $::env(LDET_CORE_ROWS)
set sites $::env(LDET_CORE_SITES)
set margin $::env(LDET_CORE_MARGIN)
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]

puts [format "Outline: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um (%d rows of %d sites), %.1f%% utilization" \
  $cell_area $macro_area $width $height $rows $sites [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
