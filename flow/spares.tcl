# Spare cells for metal-only ECOs, inserted into the detailed placement ahead of the clock tree
#
# Reads SPARES_IN, writes SPARES_OUT. The grid comes from the block's settings:
#   LDET_SPARE_ROWS     fractions of the core height, one grid row each, south first
#   LDET_SPARE_COLUMNS  columns across the core, at equal pitch
#   LDET_SPARE_VT       threshold-voltage suffix of the spare cells (R, L or SL)
#   LDET_MACRO_HALO     the SRAMs' halo in um
#
# Each cluster takes free sites nearest its grid point, so that no placed cell moves. A grid
# point on an SRAM or its halo is replaced by a cluster at each side of the halo, at the point's
# height. A cluster whose grid point lies in a region joins the region; any other keeps out of
# every region. The spares are fixed (FIRM, written FIXED in DEF), their inputs tied low by the cluster's tie cell and their
# outputs left open. The flip-flops' clock pins join core_clk, whose sinks the clock trunk then
# collects; the flip-flops stay outside the scan chains.

read_db $::env(SPARES_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(LDET_MACRO_HALO) * $dbu)}]
set vt $::env(LDET_SPARE_VT)

# Cells of one cluster, largest first: function, index and cell
set cluster_cells {
  sdfh 0 SDFHx1   sdfh 1 SDFHx1
  xor2 0 XOR2x1   xnor2 0 XNOR2x1
  aoi22 0 AOI22x1 oai22 0 OAI22x1
  buf 1 BUFx4
  nand2 0 NAND2x1 nand2 1 NAND2x1
  nor2 0 NOR2x1   nor2 1 NOR2x1
  buf 0 BUFx2
  inv 1 INVx2     inv 0 INVx1
  tielo 0 TIELOx1
}
foreach {function index cell} $cluster_cells {
  if {[$db findMaster ${cell}_ASAP7_75t_$vt] eq "NULL"} {
    utl::error FLW 940 "no cell ${cell}_ASAP7_75t_$vt in the libraries"
  }
}

# Placement before insertion, to show afterwards that nothing moved
set before {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 941 "the placement already holds spare [$inst getName]"
  }
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Rows and their occupied spans
# Rows beside an SRAM are split by its halo, so a row is a list of segments at one height.
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_ly [$core yMin]
set segments {}
foreach row $rows {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_ly) / $row_height}]
  dict lappend segments $index [list [$box xMin] [$box xMax] [$row getOrient] [$box yMin]]
}
set occupied {}
proc occupy {lx ly ux uy} {
  global occupied core_ly row_height
  set first [expr {max(0, ($ly - $core_ly) / $row_height)}]
  set last [expr {($uy - $core_ly - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied $index [list $lx $ux]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Regions: name, boxes and group
set regions {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  dict set regions [$region getName] $boxes
}
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} { return 1 }
  }
  return 0
}
proc region_at {x y} {
  global regions
  dict for {name boxes} $regions {
    if {[inside $x $y $boxes]} { return $name }
  }
  return ""
}
# A cell's span allowed for a cluster: wholly inside its region, or clear of every region
proc allowed {lx ly ux uy region} {
  global regions
  if {$region ne ""} {
    foreach box [dict get $regions $region] {
      lassign $box rlx rly rux ruy
      if {$lx >= $rlx && $ux <= $rux && $ly >= $rly && $uy <= $ruy} { return 1 }
    }
    return 0
  }
  dict for {name boxes} $regions {
    foreach box $boxes {
      lassign $box rlx rly rux ruy
      if {$lx < $rux && $ux > $rlx && $ly < $ruy && $uy > $rly} { return 0 }
    }
  }
  return 1
}

# SRAMs with their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc keepout_at {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} { return $box }
  }
  return ""
}

# Free sites in one row segment within a window: spans of at least the cell's width
proc free_spans {index window_lx window_ux} {
  global segments occupied
  set spans {}
  if {![dict exists $segments $index]} { return {} }
  set taken [expr {[dict exists $occupied $index] ? [dict get $occupied $index] : {}}]
  set taken [lsort -integer -index 0 $taken]
  foreach segment [dict get $segments $index] {
    lassign $segment seg_lx seg_ux orient y
    set lx [expr {max($seg_lx, $window_lx)}]
    set ux [expr {min($seg_ux, $window_ux)}]
    if {$lx >= $ux} continue
    set cursor $lx
    foreach span $taken {
      lassign $span t_lx t_ux
      if {$t_ux <= $cursor} continue
      if {$t_lx >= $ux} break
      if {$t_lx > $cursor} { lappend spans [list $cursor $t_lx $orient $y] }
      set cursor [expr {max($cursor, $t_ux)}]
    }
    if {$cursor < $ux} { lappend spans [list $cursor $ux $orient $y] }
  }
  return $spans
}

# The free place nearest (x, y) for a cell of the given width, as lx, y and orientation
set window [expr {round(12 * $dbu)}]
proc nearest_place {x y width height region} {
  global core_ly row_height site_width window segments
  set centre_row [expr {($y - $core_ly) / $row_height}]
  set best ""
  set best_cost 0
  for {set offset 0} {$offset * $row_height <= $window} {incr offset} {
    foreach index [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
      foreach span [free_spans $index [expr {$x - $window}] [expr {$x + $window}]] {
        lassign $span lx ux orient row_y
        if {$ux - $lx < $width} continue
        # Sites count from the row's origin, which is the core's west edge
        set cell_lx [expr {min(max($x - $width / 2, $lx), $ux - $width)}]
        set cell_lx [expr {$lx + (($cell_lx - $lx) / $site_width) * $site_width}]
        if {![allowed $cell_lx $row_y [expr {$cell_lx + $width}] [expr {$row_y + $height}] $region]} {
          # Try the span's ends, which may lie clear of the region's edge
          set cell_lx ""
          foreach candidate [list $lx [expr {$lx + (($ux - $width - $lx) / $site_width) * $site_width}]] {
            if {[allowed $candidate $row_y [expr {$candidate + $width}] [expr {$row_y + $height}] $region]} {
              set cell_lx $candidate
              break
            }
          }
          if {$cell_lx eq ""} continue
        }
        set cost [expr {abs($cell_lx + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $cell_lx $row_y $orient]
          set best_cost $cost
        }
      }
    }
    # Rows further away can only cost more than the best found
    if {$best ne "" && $offset * $row_height > $best_cost} break
  }
  return $best
}

# Grid points: fractions of the core height, columns at equal pitch
set core_lx [$core xMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set columns $::env(LDET_SPARE_COLUMNS)
set pitch [expr {double($core_ux - $core_lx) / $columns}]
set targets {}
set row 0
foreach fraction $::env(LDET_SPARE_ROWS) {
  lassign [split $fraction /] numerator denominator
  if {$denominator eq ""} { set denominator 1 }
  set y [expr {round($core_ly + double($numerator) / $denominator * ($core_uy - $core_ly))}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($core_lx + ($column + 0.5) * $pitch)}]
    set name [format "%d_%02d" $row $column]
    set keepout [keepout_at $x $y]
    if {$keepout eq ""} {
      lappend targets $name $x $y
      continue
    }
    # One cluster at each side of the halo, 2 um clear of it, past any neighbouring halo
    set margin [expr {2 * $dbu}]
    set west [lindex $keepout 0]
    while {[set next [keepout_at [expr {$west - 1}] $y]] ne ""} { set west [lindex $next 0] }
    set east [lindex $keepout 2]
    while {[set next [keepout_at $east $y]] ne ""} { set east [lindex $next 2] }
    if {$west - $margin > $core_lx} { lappend targets ${name}w [expr {$west - $margin}] $y }
    if {$east + $margin < $core_ux} { lappend targets ${name}e [expr {$east + $margin}] $y }
    puts [format "Grid point %s at %.2f %.2f um falls on an SRAM or its halo: clusters at %.2f and %.2f um" \
      $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($west - $margin) / $dbu}] [expr {double($east + $margin) / $dbu}]]
  }
  incr row
}

# Clusters
set core_clock [[$block findBTerm core_clk] getNet]
set spares 0
foreach {name x y} $targets {
  set region [region_at $x $y]
  set group [expr {$region eq "" ? "NULL" : [$block findGroup $region]}]
  set tie_net [odb::dbNet_create $block spare_${name}_tie]
  set cells {}
  foreach {function index cell} $cluster_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    set place [nearest_place $x $y [$master getWidth] [$master getHeight] $region]
    if {$place eq ""} {
      utl::error FLW 942 "no free site for spare_${name}_${function}_$index within 12 um of its grid point"
    }
    lassign $place lx ly orient
    set inst [odb::dbInst_create $block $master spare_${name}_${function}_$index]
    $inst setOrient $orient
    $inst setLocation $lx $ly
    $inst setPlacementStatus FIRM
    occupy $lx $ly [expr {$lx + [$master getWidth]}] [expr {$ly + [$master getHeight]}]
    if {$group ne "NULL"} { $group addInst $inst }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set iterm [$inst findITerm [$mterm getName]]
      if {$function eq "tielo"} {
        $iterm connect $tie_net
      } elseif {[$mterm getName] eq "CLK"} {
        $iterm connect $core_clock
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    # Gates and the tie keep out of timing repair. The flip-flops stay free, since the clock
    # tree builder stops at a flip-flop that may not be touched.
    if {$function ne "sdfh"} { $inst setDoNotTouch 1 }
    lappend cells $inst
    incr spares
  }
  $tie_net setDoNotTouch 1
  set lx [tcl::mathfunc::min {*}[lmap inst $cells { [$inst getBBox] xMin }]]
  set ux [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] xMax }]]
  set ly [tcl::mathfunc::min {*}[lmap inst $cells { [$inst getBBox] yMin }]]
  set uy [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] yMax }]]
  puts [format "Cluster %-5s grid point %7.2f %6.2f um, cells in %7.2f-%7.2f x %6.2f-%6.2f um%s" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($lx) / $dbu}] [expr {double($ux) / $dbu}] \
    [expr {double($ly) / $dbu}] [expr {double($uy) / $dbu}] [expr {$region eq "" ? "" : ", in region $region"}]]
}
global_connect

# Nothing else moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts "moved or new: $name"
    incr moved
  }
}
if {$moved || [dict size $before] + $spares != [llength [$block getInsts]]} {
  utl::error FLW 943 "$moved instances moved or appeared beside the spares"
}
puts [format "Spares: %d cells in %d clusters, %d instances kept in place" $spares [expr {[llength $targets] / 3}] [dict size $before]]

# The placement check stops the script on any overlap, off-site or off-row cell
check_placement -verbose
write_db $::env(SPARES_OUT)
