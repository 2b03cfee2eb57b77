source flow/lib/flow.tcl
read_db [flow::env SOURCE]

# Every spare within 30 um of one register is removed, which leaves that
# register further than 20 um from any group.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match spare_g* [$inst getName]]} {
    set register $inst
    break
  }
}
lassign [flow::box_um [$register getBBox]] x0 y0 x1 y1
set x [expr {($x0 + $x1) / 2}]
set y [expr {($y0 + $y1) / 2}]
set removed 0
foreach net [$block getNets] {
  if {[string match spare_g*_low [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  lassign [flow::box_um [$inst getBBox]] sx0 sy0 sx1 sy1
  if {abs(($sx0 + $sx1) / 2 - $x) + abs(($sy0 + $sy1) / 2 - $y) < 30.0} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spare_far: $removed spares removed around [$register getName] at $x $y"

write_db [flow::env TARGET]
