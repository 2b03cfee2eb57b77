source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/extract.tcl
source flow/lib/changed_route.tcl
source flow/lib/spare_clocks.tcl
flow::threads

set build [flow::env BUILD]
set mode [flow::env REPAIR_MODE]
set input [flow::env REPAIR_INPUT]
set output [flow::env REPAIR_OUTPUT]
set stage [file rootname [file tail $output]]
# The nets that this stage routes, for the check that follows it
# (scripts/repair.mk).
set routed_file [file rootname $output].routed
file delete $routed_file
if {$mode ni {func shift}} {
  utl::error FLW 145 "REPAIR_MODE must be func or shift, not $mode"
}
flow::require $input
read_db $input
flow::unique_net_names
source flow/vlt/setup.tcl
flow::read_parasitics [flow::env REPAIR_SPEF] constraints/vlt_$mode.sdc

set reports [file join $build reports]
file mkdir $reports
set report $reports/$stage.rpt
file delete $report
proc append_report {file script} {
  tee -append -file $file [list uplevel #0 $script]
}
set block [ord::get_db_block]
set started [clock seconds]

# Each instance's master, footprint and place, and each net's pins, by
# name. The footprint is the master without its threshold flavour, whose
# variants share one layout.
proc layout_state {} {
  set instances [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
    dict set instances [$inst getName] [list $master $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $instances $nets]
}

append_report $report {
  puts "$mode mode, extracted, before repair"
  flow::slack_table $mode
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}
lassign [layout_state] instances_before nets_before

# REPAIR
# Nets that the repair leaves alone keep their extracted parasitics.
# repair_design estimates the nets it changes from placement, because with
# routed parasitics it builds its trees from global routes, and those read
# back from the database miss some pins (RSZ-0074). repair_timing switches
# to routed parasitics by itself and estimates its changes from the
# incremental global route.
# Setup keeps 30 ps at the slow corner, the margin that the plan holds for
# the kit update's 10% rise in wire capacitance. The slew and capacitance
# margins of 10% are for the same rise. Setup repair removes no buffer, so
# that every port keeps the buffer that sign-off asks for.
set setup_margin 30
set hold_margin 5
global_route -start_incremental
if {$mode eq "func"} {
  # A clock pin far from its leaf buffer moves to a nearer leaf of the same
  # branch (flow/lib/changed_route.tcl).
  set moved_sinks [flow::reassign_clock_sinks 54]
  lappend moved_sinks {*}[flow::move_spare_clocks 54]
  append_report $report {
    puts "clock pins moved to a nearer leaf: [llength $moved_sinks]"
    foreach line $moved_sinks {
      puts "  $line"
    }
  }

  # Nets over a slew or capacitance limit in the extracted parasitics. A
  # net driven by a constant is left out, since it never switches.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set violators [sta::redirect_string_end]
  set overloaded {}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -of_objects [get_ports $name]] : [get_nets -of_objects $pin]}]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne "" && [sta::pin_sim_logic_value $driver] in {0 1}} continue
    lappend overloaded [get_full_name $net]
  }
  set overloaded [lsort -unique $overloaded]

  est::set_parasitics_src placement
  repair_design -slew_margin 10 -cap_margin 10

  # The placement estimate reads these nets at a quarter to a half of
  # their extracted slew (the select lines of a table, with 60 to 80
  # loads, and wires of 40 to 90 um from small drivers), so resizing the
  # driver passes there and fails again once the net is routed. Each
  # overloaded net is split instead into a tree of at most 16 loads and
  # 30 um of wire a buffer, which does not rest on the estimate. The
  # fanout limit is this session's own and stays for the timing repair.
  set_max_fanout 16 [current_design]
  foreach name $overloaded {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      rsz::repair_net_cmd $net [sta::distance_ui_sta 30] 10 10
    }
  }

  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  set hold_buffers [flow::repair_hold $hold_margin $setup_margin]
} else {
  # Shift setup has most of a 10 ns period to spare, so hold repair on
  # the shift SDC needs no setup margin. The functional mode is timed
  # again on the repaired route.
  set overloaded {}
  set hold_buffers [flow::repair_hold $hold_margin 0]
}

append_report $report {
  puts ""
  puts "$mode mode, after repair, changed nets estimated"
  flow::slack_table $mode
  puts "overloaded nets split into trees: [llength $overloaded] $overloaded"
  puts "hold buffers: $hold_buffers"
}

# LEGALIZATION
# Only new cells and cells of a new footprint may move. Every other cell
# is locked while the rows are legalized, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances_before $name]} continue
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  if {[lindex [dict get $instances_before $name] 1] ne $footprint} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# CHANGED NETS
# A net whose pins changed, or whose cells were moved or took another
# footprint, loses its wire, so that the detailed router routes it again
# on the new guides. A change of threshold flavour alone keeps the wires.
lassign [layout_state] instances_after nets_after
set added 0
set moved 0
set flavours 0
set touched [dict create]
dict for {name state} $instances_after {
  if {[dict exists $instances_before $name]} {
    set before [dict get $instances_before $name]
    if {[lrange $before 1 end] eq [lrange $state 1 end]} {
      incr flavours [expr {[lindex $before 0] ne [lindex $state 0]}]
      continue
    }
    incr moved
  } else {
    incr added
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
foreach name [dict keys $instances_before] {
  if {![dict exists $instances_after $name]} {
    incr removed
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set unrouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
set counts "$added cells added, $moved resized or moved, $flavours of another flavour, $removed removed;\
  [dict size $touched] nets changed, $unrouted of them unrouted here"
puts "repair: $counts"

# INCREMENTAL ROUTE
# A round that changed no net leaves the route as it is.
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
set violations 0
if {[dict size $touched] > 0} {
  # REPAIR_ROUTE_ITERATIONS bounds the router for a trial, which then
  # ends on the violations that are left and keeps its database apart.
  set route_options {}
  if {[info exists ::env(REPAIR_ROUTE_ITERATIONS)]} {
    lappend route_options -droute_end_iter $::env(REPAIR_ROUTE_ITERATIONS)
  }
  set violations [flow::route_changed_nets $reports/${stage}_drc.rpt $routed_file {*}$route_options]
}

append_report $report {
  puts ""
  puts "repair: $counts"
  puts "router violations: $violations"
  puts [format "repair and route: %d s" [expr {[clock seconds] - $started}]]
}
# Violations that the router could not clear against held wires are left
# to the rounds that follow the stage (held_fix in scripts/repair.mk), which
# route the nets near them again, and fail if any is left.
if {$violations > 0} {
  utl::warn FLW 146 "the route of the changed nets ends with $violations violations, see $reports/${stage}_drc.rpt; the next rounds take them"
}
flow::write_stage $output
