# Core outline from the netlist's area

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

# Rows of the starting utilization in a 5:1 rectangle
# The margin (LDET_CORE_MARGIN) keeps the core edge on the M4 pitch as well as on the rows, so
# that the pins of an SRAM on the south edge land on tracks.
set site [[[ord::get_db] findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set utilization [expr {$::env(LDET_UTILIZATION) / 100.0}]
set ratio $::env(LDET_ASPECT_RATIO)
set margin $::env(LDET_CORE_MARGIN)

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $ratio) / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $height / $site_width)}]
set width [expr {$sites * $site_width}]

puts [format "Outline: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um (%d rows of %d sites), %.1f%% utilization" \
  $cell_area $macro_area $width $height $rows $sites [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
