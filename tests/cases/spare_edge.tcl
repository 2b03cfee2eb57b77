source flow/lib/flow.tcl
read_db [flow::env SOURCE]

# One spare group is removed, the one that leaves the furthest register
# closest to 20 um beyond it, so that the check's limit is pinned between
# 20 um and that distance, which must be under 21 um.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
  lassign [flow::box_um [$inst getBBox]] x0 y0 x1 y1
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] gx0 gy0 gx1 gy1
    set x0 [expr {min($x0, $gx0)}]
    set y0 [expr {min($y0, $gy0)}]
    set x1 [expr {max($x1, $gx1)}]
    set y1 [expr {max($y1, $gy1)}]
  }
  dict set groups $group [list $x0 $y0 $x1 $y1]
}
set centres [dict create]
dict for {group box} $groups {
  lassign $box x0 y0 x1 y1
  dict set centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Nearest and second nearest group of every register
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {![$master isSequential] || [string match spare_g* [$inst getName]]} continue
  lassign [flow::box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set first ""
  set first_distance 1e9
  set second_distance 1e9
  dict for {group centre} $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $first_distance} {
      set second_distance $first_distance
      set first $group
      set first_distance $distance
    } elseif {$distance < $second_distance} {
      set second_distance $distance
    }
  }
  lappend registers [list $first $first_distance $second_distance]
}

# The group whose removal leaves the smallest largest distance above 20 um
set chosen ""
set chosen_worst 1e9
foreach group [dict keys $centres] {
  set worst 0.0
  foreach register $registers {
    lassign $register first first_distance second_distance
    set worst [expr {max($worst, $first eq $group ? $second_distance : $first_distance)}]
  }
  if {$worst > 20.0 && $worst < $chosen_worst} {
    set chosen $group
    set chosen_worst $worst
  }
}
if {$chosen eq "" || $chosen_worst > 21.0} {
  utl::error FLW 182 "spare_edge: no single group, removed, leaves the furthest register 20 to 21 um from a group"
}

# Removal
set tie [$block findNet ${chosen}_low]
$tie setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match ${chosen}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
$tie setDoNotTouch 1
puts [format "spare_edge: %s removed, which leaves the furthest register %.2f um from a group" $chosen $chosen_worst]

write_db [flow::env TARGET]
