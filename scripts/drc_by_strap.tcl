source flow/lib/flow.tcl

set database [flow::env DRC_DATABASE]
set report [flow::env DRC_REPORT]
flow::require $database $report
read_db $database
set block [ord::get_db_block]

# M9 STRAPS
# Every strap drops a via stack onto each rail of its net that it crosses,
# so the stacks stand in columns under the straps.
set columns {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend columns [list [flow::um [$box xMin]] [flow::um [$box xMax]]]
    }
  }
}
set columns [lsort -unique $columns]
if {![llength $columns]} {
  utl::error FLW 70 "$database has no M9 straps"
}

# VIOLATIONS
# A violation counts as under a stack column when its box comes within
# 0.1 um of a strap's edges in x.
set total 0
set under 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  incr total
  foreach column $columns {
    lassign $column left right
    if {$x1 >= $left - 0.1 && $x0 <= $right + 0.1} {
      incr under
      break
    }
  }
}
close $file
if {$total == 0} {
  utl::error FLW 71 "no violation boxes read from $report"
}

set width 0.0
foreach column $columns {
  set width [expr {$width + [lindex $column 1] - [lindex $column 0] + 0.2}]
}
lassign [flow::box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
puts [format "violations: %d, under the stack columns: %d (%.1f%%)" $total $under [expr {100.0 * $under / $total}]]
puts [format "the %d columns, 0.1 um wider on each side, cover %.1f%% of the die width" \
  [llength $columns] [expr {100.0 * $width / ($die_x1 - $die_x0)}]]
