# ROUTER MARKERS BY PLACE
# Sorts the detailed router's markers (-output_drc) by where they lie:
# over a macro, beside a rail column of the grid (within COLUMN_REACH of its
# edges in x) or elsewhere in the rows, and by layer within each class, with
# each class's share of the die area beside it. The busiest 10 um tiles
# follow. A line that names a box but cannot be read, or a report with no
# marker, fails the script.
#   DRC_DATABASE  the database the markers belong to
#   DRC_REPORT    the router's marker file
source flow/lib/flow.tcl

set database [flow::env DRC_DATABASE]
set report [flow::env DRC_REPORT]
set reach [flow::env COLUMN_REACH 0.3]
flow::require $database $report
read_db $database
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [flow::box_um [$inst getBBox]]
  }
}

# Rail columns: the grid's M5 wires outside the macros.
set columns {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lassign [flow::box_um $box] x0 y0 x1 y1
      set inside 0
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 - 0.01 && $y1 <= $my1 + 0.01} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend columns [list $x0 $x1]
      }
    }
  }
}
set columns [lsort -unique $columns]
if {![llength $columns]} {
  utl::error FLW 72 "$database has no M5 rail columns outside the macros"
}

proc classify {x y} {
  global macros columns reach
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return macro
    }
  }
  foreach column $columns {
    lassign $column x0 x1
    if {$x >= $x0 - $reach && $x <= $x1 + $reach} {
      return column
    }
  }
  return rows
}

set counts [dict create]
set tiles [dict create]
set total 0
set type ""
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {violation type:\s*(.*)$} $line -> found]} {
    set type [string trim $found]
    continue
  }
  if {![string match *bbox* $line]} continue
  if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
      $line -> x0 y0 x1 y1 layer]} {
    utl::error FLW 73 "unread marker line in $report: $line"
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set class [classify $x $y]
  dict incr counts "$class $layer"
  dict incr counts "$class all"
  dict incr counts "type $type"
  dict incr tiles [format "%d %d" [expr {int($x / 10) * 10}] [expr {int($y / 10) * 10}]]
  incr total
}
close $file
if {$total == 0} {
  utl::error FLW 74 "no marker read from $report"
}

# Area shares: macros from their boxes, columns from their width in the
# row area (the die less the macros), the rows from the rest.
lassign [flow::box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set macro_area 0.0
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set column_width 0.0
foreach column $columns {
  set column_width [expr {$column_width + [lindex $column 1] - [lindex $column 0] + 2 * $reach}]
}
set row_area [expr {$die - $macro_area}]
set column_area [expr {$row_area * $column_width / ($die_x1 - $die_x0)}]
set share [dict create macro [expr {$macro_area / $die}] column [expr {$column_area / $die}] \
  rows [expr {($row_area - $column_area) / $die}]]

puts "markers: $total in $report"
set layers {M1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
set header [format "%-8s %7s %6s " class markers area]
foreach layer $layers {
  append header [format " %5s" $layer]
}
puts $header
foreach class {rows column macro} {
  set all [expr {[dict exists $counts "$class all"] ? [dict get $counts "$class all"] : 0}]
  set row [format "%-8s %7d %5.1f%% " $class $all [expr {100 * [dict get $share $class]}]]
  foreach layer $layers {
    append row [format " %5d" [expr {[dict exists $counts "$class $layer"] ? [dict get $counts "$class $layer"] : 0}]]
  }
  puts $row
}
puts ""
puts "by type:"
foreach key [lsort [dict keys $counts "type *"]] {
  puts [format "  %-28s %6d" [string range $key 5 end] [dict get $counts $key]]
}
puts ""
puts "busiest 10 um tiles (lower left corner, um):"
set ranked [lsort -integer -decreasing -stride 2 -index 1 $tiles]
foreach {tile count} [lrange $ranked 0 19] {
  puts [format "  %-10s %5d" $tile $count]
}
