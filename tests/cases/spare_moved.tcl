source flow/lib/flow.tcl
read_db [flow::env SOURCE]

# One spare NAND2 of the first group is shifted by one site.
set inst [[ord::get_db_block] findInst spare_g00_nand2_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [flow::dbu 0.054]}] $y
$inst setPlacementStatus LOCKED
puts "spare_moved: [$inst getName] moved to [flow::box_um [$inst getBBox]]"

write_db [flow::env TARGET]
