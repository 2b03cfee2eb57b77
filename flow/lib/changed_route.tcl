# ROUTE OF CHANGED NETS
# On a routed block the detailed router rips up and reroutes every net in
# its first iterations, which here costs as much as a full route. Every net
# that keeps its wire is therefore held as special wiring, shape for shape,
# while the router runs, so that only the unrouted nets are routed. The held
# nets' guides would name pins the router no longer sees, so they are kept
# aside and written back with the wires. Their instance pins are
# disconnected for the route too, because the router crashes while writing
# the access points of instance pins on special nets (in setAccessPoint).
# Ports stay connected, since a port without a net crashes its reader.
# Returns the router's violations.
proc flow::route_held {drc_report args} {
  set block [ord::get_db_block]
  set held {}
  set saved_guides {}
  set saved_pins {}

  # Pins of dont_touch cells and nets (the spares) cannot be disconnected,
  # so dont_touch is lifted for the route and set again after it.
  set untouched {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend untouched $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend untouched $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    $net setSpecial
    lappend held $net $wire
    lappend saved_guides $guides
    lappend saved_pins $pins
  }
  puts "route_changed_nets: [expr {[llength $held] / 2}] nets held"


  # The router ends after 20 iterations at most: a violation against held
  # wires that it cannot clear is left to the next round, which frees the
  # nets near it (flow/lib/held_reroute.tcl).
  if {[lsearch -exact $args -droute_end_iter] < 0} {
    lappend args -droute_end_iter 20
  }
  detailed_route -output_drc $drc_report -verbose 1 {*}$args
  set violations [drt::detailed_route_num_drvs]

  foreach {net wire} $held guides $saved_guides pins $saved_pins {
    $net destroySWires
    $net clearSpecial
    foreach iterm $pins {
      $iterm connect $net
    }
    $wire attach $net
    foreach entry $guides {
      lassign $entry layer via_layer x_min y_min x_max y_max congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  return $violations
}

# CHECK WHERE NEW ROUTES MEET HELD WIRES
# The router checks its new routes against held wires incompletely: in run
# full-p1 it reported none of 7 markers (M3 corner spacing, M4 end of line)
# that sign-off found where the repair's routes met held wires. Its own
# check (check_drc) on the restored database, read afresh, names all 7. The
# router keeps the design that it read first for the rest of a session, so
# neither its check nor a second route can run in the session of a held
# route: flow/lib/held_check.tcl and flow/lib/held_reroute.tcl run each in
# a session of its own (scripts/repair.mk). Every marker that names two or
# more nets, one of them routed in the stage, has all its signal nets
# routed again, the rest held as before. The check also names markers of
# one net, which sign-off does not find (453 of 460 over the whole die in
# run full-p1); those are left alone.

# Windows around the given nets, from their pins' cells, ports and wires,
# grown by margin (dbu) and merged where they overlap.
proc flow::net_windows {nets margin} {
  set boxes {}
  foreach net $nets {
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    set rects {}
    foreach iterm [$net getITerms] {
      lappend rects [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend rects [$bterm getBBox]
    }
    foreach rect $rects {
      lappend x0 [$rect xMin]; lappend y0 [$rect yMin]
      lappend x1 [$rect xMax]; lappend y1 [$rect yMax]
    }
    # The wire itself: a route can leave its pins' box. In run
    # release-1.2-s1, net2619 ran 11 um below its pins' box and met a held
    # net there, which no window covered and sign-off found.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::new_dbWirePathItr]
      $paths begin $wire
      set path [odb::new_dbWirePath]
      set path_shape [odb::new_dbWirePathShape]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          lappend x0 [$shape xMin]; lappend y0 [$shape yMin]
          lappend x1 [$shape xMax]; lappend y1 [$shape yMax]
        }
      }
      odb::delete_dbWirePathItr $paths
    }
    if {[llength $x0] == 0} continue
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$x0] - $margin}] [expr {[tcl::mathfunc::min {*}$y0] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$x1] + $margin}] [expr {[tcl::mathfunc::max {*}$y1] + $margin}]]
  }
  set die [[ord::get_db_block] getDieArea]
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] a0 b0 a1 b1
        lassign $box c0 d0 c1 d1
        if {$c0 <= $a1 && $a0 <= $c1 && $d0 <= $b1 && $b0 <= $d1} {
          lset out $i [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $box
      }
    }
    set boxes $out
  }
  set clipped {}
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    lappend clipped [list [expr {max($a0, [$die xMin])}] [expr {max($b0, [$die yMin])}] \
      [expr {min($a1, [$die xMax])}] [expr {min($b1, [$die yMax])}]]
  }
  return $clipped
}

# The markers of a router check report, as lists of type, layer, box and
# net names. A line that is not understood stops the stage.
proc flow::read_markers {file} {
  set markers {}
  set channel [open $file]
  set type ""
  set nets {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      set nets {}
      # Split on blanks: read as a Tcl list, the names would lose the
      # backslashes of their brackets.
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer [list $x0 $y0 $x1 $y1] [lsort -unique $nets]]
    } elseif {[string trim $line] ne ""} {
      close $channel
      utl::error FLW 147 "cannot read line of the router check $file: $line"
    }
  }
  close $channel
  return $markers
}

proc flow::find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 148 "the router check names net $name, which the database lacks"
  }
  return $net
}

# Checks windows around the given nets with the router's check, each into
# a report named by prefix, and returns the windows, every marker found and
# the markers that name two or more nets, one of them among the given nets.
proc flow::meeting_markers {nets prefix} {
  # Names are compared without backslashes, which the router's report and
  # the database may write differently.
  set names [dict create]
  foreach net $nets {
    dict set names [string map {\\ ""} [$net getName]] 1
  }
  set windows [flow::net_windows $nets 2000]
  set markers {}
  set index 0
  foreach window $windows {
    set file ${prefix}_$index.rpt
    file delete $file
    drt::check_drc_cmd $file {*}$window ""
    if {![file exists $file]} {
      utl::error FLW 149 "the router check wrote no report $file"
    }
    lappend markers {*}[flow::read_markers $file]
    incr index
  }
  set markers [lsort -unique $markers]
  set meeting {}
  foreach marker $markers {
    set found [lindex $marker 3]
    if {[llength $found] < 2} continue
    foreach name $found {
      if {[dict exists $names [string map {\\ ""} $name]]} {
        lappend meeting $marker
        break
      }
    }
  }
  return [list $windows $markers $meeting]
}

# Routes the nets without wire, with every other net held, and writes
# their names, one a line, to routed_file for the check. Returns the
# router's violations.
proc flow::route_changed_nets {drc_report routed_file args} {
  set block [ord::get_db_block]
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend routed [$net getName]
    }
  }
  set channel [open $routed_file w]
  puts $channel [join $routed "\n"]
  close $channel
  puts "route_changed_nets: [llength $routed] nets to route"
  return [flow::route_held $drc_report {*}$args]
}

# CLOCK SINKS
# The tree builder's leaf clusters can leave a sink far from its leaf
# buffer. In run full-p1, s3_desc[137]_reg sat 32 um from the buffer of its
# leaf of u_ingress.g_gate[3] and 4 um from the buffer of a sibling leaf. Its
# clock slew was 65.0 ps at TT against the specification's 60 ps, and 72.6
# ps at SS, where the next clock pin had 49 ps. A clock pin whose slew at the
# slow corner is over the limit given here moves to the nearest buffer of
# the same type that its leaf buffer's input net drives, where that buffer
# lies at most half as far away as its own. Its clock arrival changes by
# the difference between two leaves of one branch, which the timing repair
# that follows sees. With the measure "distance", the limit is in um from the
# leaf buffer instead, so that the clock stage can move far sinks before any
# route (flow/vlt/clock_skew.tcl).
proc flow::pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc flow::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc flow::reassign_clock_sinks {limit {measure slew}} {
  set moved {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$measure eq "slew" && $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$measure eq "distance" && [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set name [get_full_name $pin]
    if {$driver eq "NULL"} {
      utl::warn FLW 151 "clock pin $name has [format %.1f $slew] ps of slew and no driver on its net"
      continue
    }
    set buffer [$driver getInst]
    set inputs {}
    foreach it [$buffer getITerms] {
      if {[$it isInputSignal]} {
        lappend inputs $it
      }
    }
    set here [flow::pin_center $iterm]
    set own [flow::distance $here [flow::pin_center $driver]]
    if {$measure eq "distance" && $own <= $limit * $dbu} continue
    set best ""
    set best_distance $own
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      foreach it [[[lindex $inputs 0] getNet] getITerms] {
        set sibling [$it getInst]
        if {$sibling eq $buffer || ![$it isInputSignal]} continue
        if {[$sibling getMaster] ne [$buffer getMaster]} continue
        set output [[$sibling getFirstOutput] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set d [flow::distance $here [flow::pin_center [$sibling getFirstOutput]]]
        if {$d < $best_distance} {
          set best $output
          set best_distance $d
        }
      }
    }
    if {$best eq "" || $best_distance > $own / 2} {
      utl::warn FLW 152 "clock pin $name has [format %.1f $slew] ps of slew and no nearer leaf buffer to move to"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend moved [format "%s (%.1f ps, %.1f um from its leaf buffer) to %s, %.1f um" $name $slew \
      [expr {$own / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
  }
  return $moved
}

# Destroys the wires of the signal nets whose wire comes within margin
# (um) of one of the boxes (x0 y0 x1 y1, um), so that the router may route
# them again next to a violation that it could not clear against them held.
# A net's guides, which hold its wire, are looked at first. Returns the
# nets' names.
proc flow::free_nets_near {boxes margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend grown [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
      [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
  }
  set freed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set candidate 0
    foreach guide [$net getGuides] {
      if {[flow::touches [$guide getBox] $grown]} {
        set candidate 1
        break
      }
    }
    if {!$candidate} continue
    set near 0
    set paths [odb::new_dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    while {!$near && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        if {[flow::touches [odb::dbWirePathShape_shape_get $path_shape] $grown]} {
          set near 1
          break
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    if {$near} {
      odb::dbWire_destroy [$net getWire]
      lappend freed [$net getName]
    }
  }
  return $freed
}

# Whether a rectangle or wire shape overlaps one of the boxes (dbu).
proc flow::touches {rect boxes} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {[$rect xMin] <= $a1 && $a0 <= [$rect xMax] && [$rect yMin] <= $b1 && $b0 <= [$rect yMax]} {
      return 1
    }
  }
  return 0
}
