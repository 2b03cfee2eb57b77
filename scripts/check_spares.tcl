source flow/lib/flow.tcl
set database [flow::env CHECK_DATABASE]
set reference [flow::env SPARE_LIST]
flow::require $database $reference
read_db $database

set block [ord::get_db_block]
set failures 0

proc verdict {name passed text} {
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

proc area {master} {
  return [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
}

# SPARES AND THE OTHER CELLS
set spares {}
set registers {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match spare_g* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  } elseif {[$master isSequential]} {
    lassign [flow::box_um [$inst getBBox]] x0 y0 x1 y1
    lappend registers [list [$inst getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}

# PLACEMENT AS LISTED
# The list written at placement gives each spare's cell, place and
# orientation. None may be missing, added, swapped, moved or unlocked.
set listed {}
set changed {}
set file [open $reference]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name master x y orient
  dict set listed $name 1
  if {![dict exists $spares $name]} {
    lappend changed "$name removed"
    continue
  }
  set inst [dict get $spares $name]
  set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  if {$now ne "$master $x $y $orient LOCKED"} {
    lappend changed "$name is $now, listed $master $x $y $orient LOCKED"
  }
}
close $file
foreach name [dict keys $spares] {
  if {![dict exists $listed $name]} {
    lappend changed "$name added"
  }
}
verdict placement [expr {[dict size $listed] > 0 && [llength $changed] == 0}] \
  "[dict size $spares] spares, [dict size $listed] listed, [llength $changed] changed: [lrange $changed 0 2]"

# SPARES IN USE
# A metal-only change names the spares it took in its report, one a line
# with the spare first. Those keep their place but not their ties.
set in_use {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  flow::require $::env(SPARE_USED)
  set file [open $::env(SPARE_USED)]
  foreach line [split [read $file] "\n"] {
    set first [lindex $line 0]
    if {[dict exists $spares $first]} { dict set in_use $first 1 }
  }
  close $file
  puts "check_spares: [dict size $in_use] spares in use"
}

# TIES AND OPEN OUTPUTS
# Every input of a group hangs on its own tie cell's net, which nothing else
# loads, but a flop's clock, which joins a clock leaf once the tree is
# built. Every output but the tie cell's is open.
set wrong {}
set untouched {}
dict for {name inst} $spares {
  regexp {^(spare_g[0-9]+)_} $name -> group
  set master [[$inst getMaster] getName]
  if {![$inst isDoNotTouch]} {
    lappend untouched $name
  }
  if {[dict exists $in_use $name]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    set pin "$name/[$mterm getName]"
    if {[string match TIELO* $master]} {
      if {$net eq "NULL" || [$net getName] ne "${group}_low"} { lappend wrong "$pin not on ${group}_low" }
    } elseif {[string match DFF* $master] && [$mterm getName] eq "CLK"} {
      if {$net eq "NULL" || ([$net getName] ne "${group}_low" && ![string match clknet_*leaf_* [$net getName]])} {
        lappend wrong "$pin neither tied nor on a clock leaf"
      }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne "${group}_low"} { lappend wrong "$pin not tied" }
    } elseif {$net ne "NULL"} {
      lappend wrong "$pin drives [$net getName]"
    }
  }
}
foreach net [$block getNets] {
  if {![string match spare_g*_low [$net getName]]} continue
  if {![$net isDoNotTouch]} { lappend untouched [$net getName] }
  foreach iterm [$net getITerms] {
    if {![string match spare_g* [[$iterm getInst] getName]]} {
      lappend wrong "[$net getName] reaches [[$iterm getInst] getName]"
    }
  }
}
verdict ties [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their tie or driving a net: [lrange $wrong 0 2]"
verdict dont_touch [expr {[llength $untouched] == 0}] \
  "[llength $untouched] spare gates or tie nets without dont_touch: [lrange $untouched 0 2]"

# CELL TYPES
# The kit update bans SLVT sequential cells and the AO333, OA333, AOI333 and
# OAI333 families.
set banned {}
set counts {}
dict for {name inst} $spares {
  set master [[$inst getMaster] getName]
  dict incr counts $master
  if {[regexp {^(AO333|OA333|AOI333|OAI333)} $master] ||
      ([[$inst getMaster] isSequential] && [string match *_ASAP7_75t_SL $master])} {
    lappend banned $name
  }
}
verdict types [expr {[llength $banned] == 0}] "[dict size $counts] cell types, [llength $banned] banned by the kit update"

# AREA
set spare_area 0.0
dict for {name inst} $spares {
  set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
}
set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
verdict area [expr {$share >= 1.0 && $share <= 3.0}] \
  [format "%.1f um2 of %.1f um2 of standard cells, %.2f%% (1 to 3%%)" $spare_area $cell_area $share]

# DISTANCE
# Each group stands at the centre of its cells' bounding box, and every
# register must lie within 20 um (Manhattan) of one.
set groups {}
dict for {name inst} $spares {
  regexp {^(spare_g[0-9]+)_} $name -> group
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
set centres [lmap {group box} $groups {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}]
set worst 0.0
set worst_name ""
set far 0
foreach register $registers {
  lassign $register name x y
  set best 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$best > $worst} {
    set worst $best
    set worst_name $name
  }
  if {$best > 20.0} { incr far }
}
verdict distance [expr {[llength $registers] > 0 && [llength $centres] > 0 && $far == 0}] \
  [format "%d groups, %d registers, %d further than 20 um, largest %.2f um (%s)" \
    [llength $centres] [llength $registers] $far $worst $worst_name]

foreach master [lsort [dict keys $counts]] {
  puts [format "     %-22s %4d" $master [dict get $counts $master]]
}
puts "check_spares: $failures failed in [file tail $database]"
if {$failures > 0} {
  exit 1
}
