source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/changed_route.tcl
flow::threads
set start [flow::env MECO_START]
set patch [flow::env MECO_PATCH]
set output [flow::env MECO_OUTPUT]
set report [flow::env MECO_REPORT]
flow::require $start $patch
read_db $start
source flow/meco/setup.tcl
set block [ord::get_db_block]
global_route -start_incremental

# PATCH NETLIST
# The reserved VID term as Yosys mapped it onto the spare cell types: one
# instance a statement, with its master and pins.
set channel [open $patch]
set text [read $channel]
close $channel
set gates {}
foreach {all master name pins} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  lappend gates [list $name $master $connections]
}
if {[llength $gates] == 0} {
  utl::error FLW 120 "no gate in $patch"
}

# PORTS OF THE PATCH
# The stage 4 descriptor bits, by their place in desc_t: otag_valid at 220,
# otag_tci at 203 to 188, itag_valid at 187 and itag_tci at 170 to 155. The
# scan flops have only QN, so the patch reads the inverted bits.
# Register names keep the netlist's escaped brackets.
set register [$block findInst {s5_result\[17\]_reg}]
if {$register eq "NULL"} {
  utl::error FLW 121 "the drop bit's stage 5 register s5_result\[17\]_reg is missing"
}
proc inverted {bit} {
  set inst [[ord::get_db_block] findInst [format {s4_desc\[%d\]_reg} $bit]]
  if {$inst eq "NULL"} {
    utl::error FLW 122 "stage 4 descriptor register s4_desc\[$bit\]_reg is missing"
  }
  return [[$inst findITerm QN] getNet]
}
set bound [dict create]
dict set bound old_drop [[$register findITerm D] getNet]
dict set bound otag_valid_n [inverted 220]
dict set bound itag_valid_n [inverted 187]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set bound "otag_vid_n\[$bit\]" [inverted [expr {188 + $bit}]]
  dict set bound "itag_vid_n\[$bit\]" [inverted [expr {155 + $bit}]]
}
dict set bound new_drop [odb::dbNet_create $block meco_new_drop]
foreach gate $gates {
  foreach net [dict values [lindex $gate 2]] {
    if {![dict exists $bound $net]} {
      dict set bound $net [odb::dbNet_create $block "meco[string trim $net _]"]
    }
  }
}

# SPARES BY TYPE
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_g*_tie [$inst getName]] || ![string match spare_g* [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { set used 1 }
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc centre {inst} {
  lassign [flow::box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# The place of a patch net: its driver's, once that has one.
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return {}
}

# The stage 5 register takes the patch output, and the old drop net feeds
# the patch.
set data [$register findITerm D]
$data disconnect
$data connect [dict get $bound new_drop]
dict set changed meco_new_drop 1

# ASSIGNMENT
# The gates are taken from the output back, so that the gate that drives
# the register takes the spare nearest to it and the old drop path gains
# the least wire. Each gate takes the free spare of its type nearest to the
# mean place of the placed drivers of its inputs and loads of its output.
set reach 40.0
set used {}
set changed [dict create]
set lines {}
foreach gate [lreverse $gates] {
  lassign $gate name master connections
  set points {}
  dict for {pin net} $connections {
    set db_net [dict get $bound $net]
    if {$pin ne "Y"} {
      set place [net_place $db_net]
      if {$place ne ""} { lappend points $place }
      continue
    }
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} { lappend points [centre [$iterm getInst]] }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 123 "patch gate $name has no placed input"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set best 1e9
  set choice ""
  foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best} {
      set best $distance
      set choice $inst
    }
  }
  if {$choice eq "" || $best > $reach} {
    utl::error FLW 124 [format "no free spare %s within %.0f um of (%.1f, %.1f) for patch gate %s" $master $reach $x $y $name]
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $choice]

  # Rewire the spare: its used inputs leave the tie net for the patch nets.
  set tie ""
  foreach iterm [$choice getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_g*_low [$net getName]]} { set tie $net }
  }
  $choice setDoNotTouch 0
  $tie setDoNotTouch 0
  dict for {pin net} $connections {
    set iterm [$choice findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [dict get $bound $net]
    dict set changed [[dict get $bound $net] getName] 1
  }
  $tie setDoNotTouch 1
  $choice setDoNotTouch 1
  dict set changed [$tie getName] 1
  lassign [centre $choice] sx sy
  lappend lines [format "%-24s %-22s %-8s %7.2f %7.2f %6.2f" [$choice getName] $master $name $sx $sy $best]
  lappend used $choice
}

set channel [open $report w]
puts $channel "spare                    cell                   gate         x_um    y_um  from_um"
puts $channel [join $lines "\n"]
close $channel
puts [format "meco patch: %d gates on %d spares, %d nets changed" [llength $gates] [llength $used] [dict size $changed]]
foreach line $lines { puts $line }

# The layers and length of a net's wire, as a list of the length in um and
# the layers with shapes.
proc wire_summary {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {0.0 {}} }
  set length 0
  set layers {}
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          dict set layers $layer 1
        }
        continue
      }
      dict set layers [[$shape getTechLayer] getName] 1
      set length [expr {$length + max([$shape getDX], [$shape getDY])}]
    }
  }
  odb::delete_dbWirePathItr $paths
  return [list [flow::um $length] [lsort [dict keys $layers]]]
}

# ROUTE OF THE CHANGED NETS
# The changed nets lose their wires and are routed again on the flow's
# layers (flow/meco/setup.tcl), with every other net held shape for shape
# (flow/lib/changed_route.tcl).
set before [dict create]
foreach name [dict keys $changed] {
  dict set before $name [wire_summary [$block findNet $name]]
}
set unrouted 0
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "meco patch: $unrouted wires taken off"
global_route -end_incremental
set stage [file rootname [file tail $output]]
set reports [file join [flow::env BUILD] reports]
file mkdir $reports
set violations [flow::route_changed_nets $reports/${stage}_drc.rpt [file rootname $output].routed]
puts "meco patch: router violations $violations"

# Each changed net's wire before and after, for the masks that the change
# touches.
set channel [open [file rootname $report]_nets.rpt w]
puts $channel "net                              before_um  before_layers              after_um  after_layers"
foreach name [lsort [dict keys $changed]] {
  lassign [dict get $before $name] old_length old_layers
  lassign [wire_summary [$block findNet $name]] new_length new_layers
  puts $channel [format "%-32s %9.1f  %-24s %9.1f  %s" $name $old_length [join $old_layers ,] $new_length [join $new_layers ,]]
}
close $channel
if {$violations > 0} {
  utl::warn FLW 125 "the route of the changed nets ends with $violations violations, see $reports/${stage}_drc.rpt; the next rounds take them"
}
flow::write_stage $output
