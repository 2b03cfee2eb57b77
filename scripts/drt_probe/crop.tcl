source flow/lib/flow.tcl

set input [flow::env CROP_INPUT]
set output [flow::env CROP_OUTPUT]
set window [flow::env CROP_WINDOW]
flow::require $input
read_db $input
set block [ord::get_db_block]

lassign [lmap value $window {flow::dbu $value}] x_min y_min x_max y_max
if {$x_max <= $x_min || $y_max <= $y_min} {
  utl::error FLW 90 "CROP_WINDOW must be x_min y_min x_max y_max in um, not $window"
}

proc inside {box} {
  global x_min y_min x_max y_max
  expr {[$box xMin] >= $x_min && [$box yMin] >= $y_min && [$box xMax] <= $x_max && [$box yMax] <= $y_max}
}

proc overlaps {box} {
  global x_min y_min x_max y_max
  expr {[$box xMax] > $x_min && [$box yMax] > $y_min && [$box xMin] < $x_max && [$box yMin] < $y_max}
}

# INSTANCES
# A macro that the window cuts goes with the cells outside, and the grid
# shapes over it go too, so that no macro grid is left over bare rows.
set cut_macros {}
set kept_macros 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside $box]} {
    if {[[$inst getMaster] isBlock]} {
      incr kept_macros
    }
    continue
  }
  if {[[$inst getMaster] isBlock] && [overlaps $box]} {
    lappend cut_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbInst_destroy $inst
}

# PORTS
foreach bterm [$block getBTerms] {
  set keep 0
  foreach bpin [$bterm getBPins] {
    if {[inside [$bpin getBBox]]} {
      set keep 1
    }
  }
  if {!$keep} {
    odb::dbBTerm_destroy $bterm
  }
}

# NETS
# Guides of the full block are cleared, so that the crop is routed again.
set net_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    odb::dbNet_destroy $net
    continue
  }
  $net clearGuides
  incr net_count
}

# ROWS
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside $box]} continue
  if {[overlaps $box] && [$row getDirection] eq "HORIZONTAL"} {
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set pitch [$row getSpacing]
    set first [expr {max(0, ($x_min - $row_x + $pitch - 1) / $pitch)}]
    set last [expr {min([$row getSiteCount], ($x_max - $row_x - $width) / $pitch + 1)}]
    if {$row_y >= $y_min && $row_y + [$site getHeight] <= $y_max && $last > $first} {
      odb::dbRow_create $block [$row getName]_crop $site [expr {$row_x + $first * $pitch}] $row_y \
        [$row getOrient] HORIZONTAL [expr {$last - $first}] $pitch
    }
  }
  odb::dbRow_destroy $row
}

# GRID SHAPES
# Wires are clipped at the window, and a via is kept only whole.
proc over_cut_macro {box} {
  global cut_macros
  foreach macro $cut_macros {
    lassign $macro mx0 my0 mx1 my1
    if {[$box xMin] >= $mx0 && [$box yMin] >= $my0 && [$box xMax] <= $mx1 && [$box yMax] <= $my1} {
      return 1
    }
  }
  return 0
}

set shape_count 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[inside $sbox] && ![over_cut_macro $sbox]} {
        incr shape_count
        continue
      }
      if {![$sbox isVia] && [overlaps $sbox] && ![over_cut_macro $sbox]} {
        odb::dbSBox_create $swire [$sbox getTechLayer] \
          [expr {max([$sbox xMin], $x_min)}] [expr {max([$sbox yMin], $y_min)}] \
          [expr {min([$sbox xMax], $x_max)}] [expr {min([$sbox yMax], $y_max)}] \
          [$sbox getWireShapeType]
        incr shape_count
      }
      odb::dbSBox_destroy $sbox
    }
  }
}

# OUTLINE
$block setDieArea [odb::new_Rect $x_min $y_min $x_max $y_max]

puts [format "crop: window %s um, %d instances (%d macros, %d cut macros removed), %d nets, %d ports, %d grid shapes" \
  $window [llength [$block getInsts]] $kept_macros [llength $cut_macros] $net_count \
  [llength [$block getBTerms]] $shape_count]
write_db $output
