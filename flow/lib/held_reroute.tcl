# ROUTE AGAIN WHERE ROUTED NETS MEET OTHERS
# The nets in REROUTE_NETS_FILE (from flow/lib/held_check.tcl) lose their
# wires and are routed again on their guides, with every other net held,
# in a session of its own, with the nets near each marker. The database is
# written back in place. Violations that the router leaves are in its
# report, which the next check reads (scripts/repair.mk).
source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/changed_route.tcl
flow::threads
set database [flow::env REROUTE_DATABASE]
set nets_file [flow::env REROUTE_NETS_FILE]
set report [flow::env REROUTE_REPORT]
flow::require $database $nets_file
read_db $database
source [flow::env REROUTE_SETUP flow/vlt/setup.tcl]
set block [ord::get_db_block]
set channel [open $nets_file]
set names [split [string trim [read $channel]] "\n"]
close $channel
# A route that may move only some nets (REROUTE_ONLY, one name a line: the
# metal-only ECO's changed nets) routes again only those of the marked nets,
# and instead of freeing the other net at a marker it keeps the moved net's
# new wire off the marker: an obstruction on the marker's layer over its box,
# grown by REROUTE_BLOCK_MARGIN (um, 0.05 by default, against the kit's
# corner spacing of 0.02 um), for each box in REROUTE_BLOCK (layer and box in
# um, one a line). The obstructions go before the database is written.
# REROUTE_BLOCK alone (without REROUTE_ONLY) puts the same obstructions in
# a route that frees every marked net (the ECO's partners rule,
# scripts/repair.mk).
set only {}
if {[info exists ::env(REROUTE_ONLY)] && $::env(REROUTE_ONLY) ne ""} {
  flow::require $::env(REROUTE_ONLY)
  set channel [open $::env(REROUTE_ONLY)]
  set allowed [dict create]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict set allowed [string map {\\ ""} $name] 1
  }
  close $channel
  foreach name $names {
    if {[dict exists $allowed [string map {\\ ""} $name]]} {
      lappend only $name
    } else {
      puts "held_reroute: $name is held, since it is not among the nets that may move"
    }
  }
  if {[llength $only] == 0} {
    utl::error FLW 175 "held_reroute: none of the marked nets may move"
  }
  set names $only
}
set obstructions {}
if {[info exists ::env(REROUTE_BLOCK)] && $::env(REROUTE_BLOCK) ne ""} {
  flow::require $::env(REROUTE_BLOCK)
  set margin 0.05
  if {[info exists ::env(REROUTE_BLOCK_MARGIN)]} {
    set margin $::env(REROUTE_BLOCK_MARGIN)
  }
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  # In a route that frees every marked net, no obstruction goes over a pin
  # of a net routed again (its box on any layer, grown by the margin): in
  # release 1.2's third release run, 26 obstructions left 8 router
  # violations, shorts between an obstruction and a net that had to reach
  # its pin there among them.
  # A pin counts on its own layers and the routing layer above them,
  # where the router lands its access via: a marker on a higher layer
  # over a pin is obstructed, since the net can reach the pin through a
  # via beside it. In the test of candidate 40963d8 from the ECO's stage
  # start, 19 of round 3's 26 markers were left out over pins, most of
  # them on M3 and M4 over cells' M1 pins, and the same markers came back
  # (runs/release-1.2.rst).
  set pins {}
  if {[llength $only] == 0} {
    foreach name $names {
      foreach iterm [[flow::find_net $name] getITerms] {
        # The pin's box (all its shapes) and its highest routing layer.
        set pin_level 0
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            set pin_layer [$geometry getTechLayer]
            if {$pin_layer ne "NULL" && [$pin_layer getType] eq "ROUTING"} {
              set pin_level [expr {max($pin_level, [$pin_layer getRoutingLevel])}]
            }
          }
        }
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_level]
      }
    }
  }
  set skipped 0
  set channel [open $::env(REROUTE_BLOCK)]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> name x0 y0 x1 y1]} {
      utl::error FLW 176 "held_reroute: cannot read marker line: $line"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 177 "held_reroute: marker on $name, which the technology lacks"
    }
    set bx0 [expr {round(($x0 - $margin) * $dbu)}]
    set by0 [expr {round(($y0 - $margin) * $dbu)}]
    set bx1 [expr {round(($x1 + $margin) * $dbu)}]
    set by1 [expr {round(($y1 + $margin) * $dbu)}]
    set on_pin 0
    set level [$layer getRoutingLevel]
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1 pin_level
      if {$level <= $pin_level + 1 && $bx0 < $px1 && $px0 < $bx1 && $by0 < $py1 && $py0 < $by1} {
        set on_pin 1
        break
      }
    }
    if {$on_pin} {
      incr skipped
      continue
    }
    lappend obstructions [odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1]
  }
  close $channel
  puts "held_reroute: [llength $obstructions] obstructions over the markers, $skipped left out over pins of the nets routed again"
}
foreach name $names {
  set net [flow::find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The nets near each marker (REROUTE_BOXES, one box a line in um) are
# routed again too, so that the router may move what blocked it.
set freed {}
if {[llength $only] == 0 && [info exists ::env(REROUTE_BOXES)] && [file exists $::env(REROUTE_BOXES)]} {
  set channel [open $::env(REROUTE_BOXES)]
  set boxes [split [string trim [read $channel]] "\n"]
  close $channel
  set freed [flow::free_nets_near $boxes 0.2]
}
set started [clock seconds]
set violations [flow::route_changed_nets $report [file rootname $report].routed]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts [format "held_reroute: %d nets routed again, %d more near the markers, %d violations, %d s" \
  [llength $names] [llength $freed] $violations [expr {[clock seconds] - $started}]]
flow::write_stage $database
