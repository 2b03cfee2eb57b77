source flow/lib/flow.tcl
set database [flow::env CHECK_DATABASE]
set netlist [flow::env NETLIST]
flow::require $database $netlist
read_db $database

set block [ord::get_db_block]
set db [ord::get_db]
set failures 0

proc verdict {name passed text} {
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

proc area {master} {
  return [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [flow::box_um $die] die_left die_bottom die_right die_top
lassign [flow::box_um $core] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# OUTLINE
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
verdict outline [expr {abs($aspect - 1.6) < 0.008}] [format "die %.3f x %.3f um, aspect %.3f (1.6)" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect]

# The starting utilization counts the synthesized cells, before scan flops,
# taps and repair, with the macros.
set stream [open $netlist]
set synthesized 0.0
set unknown {}
while {[gets $stream line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> name]} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    lappend unknown $name
    continue
  }
  set synthesized [expr {$synthesized + [area $master]}]
}
close $stream
verdict netlist [expr {[llength $unknown] == 0 && $synthesized > 0}] \
  "[file tail $netlist]: [llength $unknown] instances of unknown cells [lrange [lsort -unique $unknown] 0 4]"
set start [expr {100 * $synthesized / $core_area}]
verdict utilization [expr {abs($start - 56.0) <= 1.0}] [format "%.1f%% at the start (56%% +- 1)" $start]

set placed 0.0
foreach inst [$block getInsts] {
  set placed [expr {$placed + [area [$inst getMaster]]}]
}
puts [format "INFO %-24s %.1f%% of the core now, cells, taps and macros" utilization [expr {100 * $placed / $core_area}]]

# MACROS
set roles [flow::macro_roles]
set pairs {X0 X1 X2 X3 M0 M1 C0 C1 C2 C3 C4 C5 C6 C7 B0 B1 B2 B3}
set rows {{X0 X1 X2 X3 M0 M1} {C0 C1 C2 C3 C4 C5 C6 C7 B0 B1 B2 B3}}
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set grid [[$db getTech] getManufacturingGrid]

foreach {west east} $pairs {
  set left [dict get $roles $west]
  set right [dict get $roles $east]
  set channel [flow::um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  set passed [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"
    && [flow::pin_edge $left] eq "east" && [flow::pin_edge $right] eq "west"
    && $channel >= 8.0 && $channel < 8.2}]
  verdict "pair $west $east" $passed [format "%s %s pins %s, %s %s pins %s, channel %.3f um" \
    $west [$left getOrient] [flow::pin_edge $left] $east [$right getOrient] [flow::pin_edge $right] $channel]
}

foreach row $rows {
  foreach role $row {
    set inst [dict get $roles $role]
    set box [$inst getBBox]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
      && ([$box xMin] - [$core xMin]) % [$site getWidth] == 0
      && ([$box yMin] - [$core yMin]) % [$site getHeight] == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict "macro $role" [expr {$on_grid && $fixed}] \
      "[$inst getName] at [flow::box_um $box], [$inst getPlacementStatus], on grid and sites: $on_grid"
  }
}

foreach {west east} {X1 X2 X3 M0 C1 C2 C3 C4 C5 C6 B1 B2} {
  set gap [flow::um [expr {[[[dict get $roles $east] getBBox] xMin] - [[[dict get $roles $west] getBBox] xMax]}]]
  verdict "gap $west $east" [expr {$gap >= 1.0 && $gap < 1.1}] [format "%.3f um between non-pin edges" $gap]
}

set north_gap [expr {$core_top - [flow::um [[[dict get $roles X0] getBBox] yMax]]}]
set south_gap [expr {[flow::um [[[dict get $roles C0] getBBox] yMin]] - $core_bottom}]
set east_gap [expr {$core_right - [flow::um [[[dict get $roles B3] getBBox] xMax]]}]
verdict "macro rows" [expr {$north_gap < 2.2 && $south_gap < 2.2 && $east_gap < 1.0}] \
  [format "north row %.2f um below the core top, south row %.2f um above its bottom, B3 %.2f um from its east edge" \
    $north_gap $south_gap $east_gap]

# KEEP-OUTS
foreach role [lsort -dictionary [dict keys $roles]] {
  set inst [dict get $roles $role]
  set halo [$inst getHalo]
  set width [expr {$halo eq "NULL" ? 0 : [flow::um [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]}]
  set box [$inst getBBox]
  set crossing 0
  foreach row [$block getRows] {
    set extent [$row getBBox]
    if {[$extent xMax] > [$box xMin] - [flow::dbu 1.0] && [$extent xMin] < [$box xMax] + [flow::dbu 1.0]
        && [$extent yMax] > [$box yMin] - [flow::dbu 1.0] && [$extent yMin] < [$box yMax] + [flow::dbu 1.0]} {
      incr crossing
    }
  }
  verdict "halo $role" [expr {$width >= 1.0 && $crossing == 0}] \
    [format "halo %.2f um, %d rows within 1 um of the macro" $width $crossing]
}

foreach {west east} $pairs {
  set left [[dict get $roles $west] getBBox]
  set right [[dict get $roles $east] getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin]
        && [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} {
      set covered 1
    }
  }
  verdict "channel $west $east" $covered "soft placement blockage over the channel"
}

# PINS
set member_left [flow::um [[[dict get $roles B0] getBBox] xMin]]
set counter_right [flow::um [[[dict get $roles C7] getBBox] xMax]]
set north_right [flow::um [[[dict get $roles M1] getBBox] xMax]]
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr count
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  lassign [flow::box_um [[lindex $pins 0] getBBox]] left bottom right top
  set x [expr {($left + $right) / 2}]
  set side [expr {$left <= $die_left ? "west" : $right >= $die_right ? "east" : $bottom <= $die_bottom ? "south" : $top >= $die_top ? "north" : "inside"}]
  switch -glob -- $name {
    in_* { set wanted [expr {$side eq "west"}] }
    out_* { set wanted [expr {$side eq "east"}] }
    axi_* - csr_clk - csr_rst_n { set wanted [expr {$side eq "north" && $x > $north_right && $x > $member_left}] }
    core_clk - core_rst_n - scan_* { set wanted [expr {$side eq "south" && $x > $counter_right && $x < $member_left}] }
    default { set wanted 0 }
  }
  if {!$wanted} {
    lappend misplaced "$name ($side at x [format %.1f $x])"
  }
}
verdict pins [expr {[llength $misplaced] == 0 && $count == 655}] \
  "$count signal pins, [llength $misplaced] off their side: [lrange $misplaced 0 5]"

# SCAN FLOPS
# Only the flops of the two reset synchronizers (u_core_reset, u_csr_reset)
# stay off the chains: four for the core reset and two for the csr reset.
# Spare flops, placed after global placement, are judged by the spare check.
set scan 0
set plain {}
set enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] ne $enable} {
      incr loose
    }
  } elseif {[string match DFF* $master] && ![string match spare_g* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
set others [lsearch -all -inline -not -regexp $plain {^u_(core|csr)_reset\.}]
verdict "scan flops" [expr {$scan > 0 && $loose == 0 && [llength $others] == 0 && [llength $plain] == 6}] \
  "$scan scan flops, $loose with SE off scan_en, [llength $plain] plain flops (6 allowed, synchronizers only): [lrange $plain 0 7]"

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {$stitched} {
  set on_chains 0
  set broken {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set seen {}
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [[[$iterm getInst] findITerm QN] getNet]
          incr length
          break
        }
      }
      if {$next eq ""} {
        foreach iterm [$net getITerms] {
          set cell [[[$iterm getInst] getMaster] getName]
          if {[regexp {^(BUF|INV|HB)} $cell] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            set next [[[$iterm getInst] findITerm Y] getNet]
            break
          }
        }
      }
      if {$next eq "" || $next eq "NULL" || $next in $seen} break
      lappend seen $next
      set net $next
    }
    set ends [expr {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] { $bterm getName }]}]
    if {!$ends} {
      lappend broken $chain
    }
    incr on_chains $length
  }
  verdict chains [expr {[llength $broken] == 0 && $on_chains == $scan}] \
    "16 chains hold $on_chains of $scan scan flops, broken chains: $broken"
} else {
  puts [format "NOTE %-24s %s" chains "not stitched in this database, which precedes the stitching"]
}

# ROUTING LAYERS
set tech [$db getTech]
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set top_clock [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[[$bterm getNet] getSigType] ni {POWER GROUND} && $level > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict "routing layers" [expr {$top_signal eq "M7" && $top_clock eq "M7" && [llength $high_pins] == 0}] \
  "signals up to $top_signal, clocks up to $top_clock, [llength $high_pins] signal pins above M7"

# POWER GRID
# Long supply shapes: rails on M1 and M2, rail columns and macro straps on
# M5, and the top straps on M8 and M9.
set straps [dict create]
set stray {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set length [flow::um [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]]
      if {$length < 20} continue
      dict lappend straps $name/$layer [flow::box_um $box]
      if {$layer ni {M1 M2 M5 M8 M9}} {
        lappend stray "$name $layer"
      }
    }
  }
}
set layers [lsort [lmap key [dict keys $straps] { lindex [split $key /] 1 }]]
verdict "grid layers" [expr {[llength $stray] == 0 && [dict exists $straps VDD/M8] && [dict exists $straps VSS/M8]
  && [dict exists $straps VDD/M9] && [dict exists $straps VSS/M9]}] \
  "rails and straps on [lsort -unique $layers], [llength $stray] long supply shapes elsewhere"

# Every rail segment must be fed by a stack of its net near both of its ends,
# and no point of it may lie more than 3.6 um from a stack.
set feeds [dict create]
set rail_boxes [dict create]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M2"} {
          dict lappend rail_boxes $name [flow::box_um $box]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set layers [lmap shape [$via getBoxes] { [$shape getTechLayer] getName }]
      if {"V2" in $layers} {
        lassign [flow::box_um $box] left bottom right top
        dict lappend feeds $name [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
      }
    }
  }
}
set rails 0
set badly_fed {}
set worst 0.0
foreach name {VDD VSS} {
  foreach rail [expr {[dict exists $rail_boxes $name] ? [dict get $rail_boxes $name] : {}}] {
    lassign $rail left bottom right top
    incr rails
    set points {}
    foreach feed [expr {[dict exists $feeds $name] ? [dict get $feeds $name] : {}}] {
      lassign $feed x y
      if {$y >= $bottom && $y <= $top && $x >= $left && $x <= $right} {
        lappend points $x
      }
    }
    set points [lsort -real $points]
    if {[llength $points] == 0} {
      lappend badly_fed [format "%s (%.1f, %.2f) unfed" $name $left $bottom]
      continue
    }
    set reach [expr {max([lindex $points 0] - $left, $right - [lindex $points end])}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set reach [expr {max($reach, ($b - $a) / 2)}]
    }
    set worst [expr {max($worst, $reach)}]
    if {[lindex $points 0] - $left > 2.5 || $right - [lindex $points end] > 2.5 || $reach > 3.6} {
      lappend badly_fed [format "%s (%.1f..%.1f, %.2f) %.1f um" $name $left $right $bottom $reach]
    }
  }
}
verdict "rail feed" [expr {$rails > 0 && [llength $badly_fed] == 0}] \
  [format "%d rail segments, farthest point %.1f um from a stack of its net, %d badly fed: %s" \
    $rails $worst [llength $badly_fed] [lrange $badly_fed 0 3]]

# CLOCK GATES
# Sign-off takes the macros' clock power from the workload's activity, so no
# macro clock pin may sit behind a clock gate. Each pin is traced back
# through buffers and inverters to its port.
set gated {}
set macro_clocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    incr macro_clocks
    set net [$iterm getNet]
    set source ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set source [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        set source [expr {$driver eq "" ? "no driver" : "[$driver getName] ([[$driver getMaster] getName])"}]
        break
      }
      set net [[lindex [lmap input [$driver getITerms] {
        expr {[$input isInputSignal] ? $input : [continue]}
      }] 0] getNet]
    }
    if {$source ne "core_clk"} {
      lappend gated "[$inst getName]/[[$iterm getMTerm] getName] from $source"
    }
  }
}
verdict "macro clocks" [expr {$macro_clocks == 26 && [llength $gated] == 0}] \
  "$macro_clocks macro clock pins, [llength $gated] not driven from core_clk through buffers alone: [lrange $gated 0 2]"

puts "check_floorplan: $failures failed in [file tail $database]"
if {$failures > 0} {
  exit 1
}
