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
proc flow::route_changed_nets {drc_report args} {
  set block [ord::get_db_block]
  set held {}
  set saved_guides {}
  set saved_pins {}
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
  return $violations
}
