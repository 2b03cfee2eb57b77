# SPARE GROUPS
# Groups stand on a staggered lattice, 30 um apart in each row and rows 15 um
# apart with every other row shifted by 15 um, so that any point of the core
# lies within 15 um (Manhattan) of a lattice point. Points on a macro, its
# halo or a channel blockage move to the nearest free row site, and points
# with no register within reach are left out. A register that is still
# further than 15 um from every group gets a group of its own. The 5 um left
# to the specification's 20 um covers legalization and later repair moves.
set block [ord::get_db_block]
set db [ord::get_db]
set pitch 30.0
set reach 15.0

set group_cells {
  inv   INVx2_ASAP7_75t_L    2
  nand2 NAND2x1_ASAP7_75t_L  3
  nor2  NOR2x1_ASAP7_75t_L   3
  nand3 NAND3x1_ASAP7_75t_L  1
  nor3  NOR3x1_ASAP7_75t_L   1
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L   1
  mux2  AO22x1_ASAP7_75t_L   1
  buf   BUFx8_ASAP7_75t_L    1
  dff   DFFHQNx1_ASAP7_75t_L 2
}

# Free area: the rows, less macros with their halos. The channels' soft
# blockages keep only the global placer out, so groups may stand there.
# Rows are indexed by their bottom edge in sites of height.
lassign [flow::box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set row_height 0.27
set rows {}
foreach row [$block getRows] {
  lassign [flow::box_um [$row getBBox]] x0 y0 x1 y1
  dict lappend rows [expr {round(($y0 - $core_y0) / $row_height)}] [list $x0 $x1]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [flow::box_um [$inst getBBox]] x0 y0 x1 y1
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [flow::um [$halo xMin]]}]
    set y0 [expr {$y0 - [flow::um [$halo yMin]]}]
    set x1 [expr {$x1 + [flow::um [$halo xMax]]}]
    set y1 [expr {$y1 + [flow::um [$halo yMax]]}]
  }
  lappend obstacles [list $x0 $y0 $x1 $y1]
}

# A group needs 2.6 um of four rows around its point, which fits the
# narrowest channel between macros.
proc spare_free {x y} {
  set first [expr {int(floor(($y - $::core_y0) / $::row_height)) - 2}]
  for {set index $first} {$index < $first + 4} {incr index} {
    if {![dict exists $::rows $index]} { return 0 }
    set inside 0
    foreach span [dict get $::rows $index] {
      lassign $span x0 x1
      if {$x - 1.3 >= $x0 && $x + 1.3 <= $x1} {
        set inside 1
        break
      }
    }
    if {!$inside} { return 0 }
  }
  set y0 [expr {$::core_y0 + $first * $::row_height}]
  set y1 [expr {$y0 + 4 * $::row_height}]
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x + 1.3 > $bx0 && $x - 1.3 < $bx1 && $y1 > $by0 && $y0 < $by1} { return 0 }
  }
  return 1
}

proc spare_nearest_free {x y} {
  for {set radius 0.0} {$radius <= 40.0} {set radius [expr {$radius + 0.5}]} {
    for {set dx [expr {-$radius}]} {$dx <= $radius} {set dx [expr {$dx + 0.5}]} {
      set rest [expr {$radius - abs($dx)}]
      foreach dy [lsort -unique -real [list $rest [expr {-$rest}]]] {
        if {[spare_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  return {}
}

# Registers
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  lassign [flow::box_um [$inst getBBox]] x0 y0 x1 y1
  lappend registers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc spare_distance {point points} {
  lassign $point x y
  set best 1e9
  foreach other $points {
    lassign $other ox oy
    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

# Lattice
set points {}
set row 0
for {set y [expr {$core_y0 + $reach / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch / 2}]} {
  set shift [expr {($row % 2) * $pitch / 2}]
  for {set x [expr {$core_x0 + $reach / 2 + $shift}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    set point [spare_nearest_free $x $y]
    if {$point eq ""} continue
    if {[spare_distance $point $registers] > $reach} continue
    lappend points $point
  }
  incr row
}
set lattice [llength $points]

# Registers out of reach. A register that global placement left on a
# macro or its halo, with no free site within reach, is skipped, since
# legalization moves it off. The spare check judges its distance once it is
# placed.
proc spare_on_macro {x y} {
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}
set skipped 0
foreach register $registers {
  if {[spare_distance $register $points] <= $reach} continue
  set point [spare_nearest_free {*}$register]
  if {($point eq "" || [spare_distance $register [list $point]] > $reach) && [spare_on_macro {*}$register]} {
    incr skipped
    continue
  }
  if {$point eq "" || [spare_distance $register [list $point]] > $reach} {
    utl::error FLW 110 "no free site for a spare group within $reach um of the register at $register"
  }
  lappend points $point
}
puts "spares: [llength $points] groups, $lattice on the lattice and [expr {[llength $points] - $lattice}] beside registers out of its reach"
puts "spares: $skipped registers out of reach with no free site near, left on a macro by global placement"

# GROUP CELLS
# Each group is laid out in rows of 2.4 um around its point. The tie cell holds
# every input low, and the outputs stay open until a change takes them.
set group 0
set flops {}
foreach point $points {
  lassign $point x y
  set prefix [format "spare_g%02d" $group]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {kind name count} $group_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 111 "spare cell $name is not in the library" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      if {$kind eq "dff"} { lappend flops $inst }
      lappend cells $inst
    }
  }

  set left [expr {$x - 1.2}]
  set bottom [expr {$y - 0.54}]
  set offset 0.0
  set line 0
  foreach inst $cells {
    set width [flow::um [[$inst getMaster] getWidth]]
    if {$offset + $width > 2.4} {
      set offset 0.0
      incr line
    }
    $inst setLocation [flow::dbu [expr {$left + $offset}]] [flow::dbu [expr {$bottom + $line * 0.27}]]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $width}]
  }
  incr group
}
global_connect

# Every spare cell and tie net is dont_touch, so that no repair resizes,
# buffers or removes them.
set_dont_touch [get_cells spare_g*]
set_dont_touch [get_nets spare_g*_low]
puts "spares: [llength [get_cells spare_g*]] cells, [llength $flops] of them flops"
