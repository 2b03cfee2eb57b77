source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/changed_route.tcl
source flow/lib/spare_clocks.tcl
source flow/lib/extract.tcl
flow::threads

set build [flow::env BUILD]
set mode [flow::env ECO_MODE]
set input [flow::env REPAIR_INPUT]
set output [flow::env REPAIR_OUTPUT]
# The nets that this stage routes, for the check that follows it
# (scripts/repair.mk).
set routed_file [file rootname $output].routed
file delete $routed_file
set stage [file rootname [file tail $output]]
if {$mode ni {func shift}} {
  utl::error FLW 165 "ECO_MODE must be func or shift, not $mode"
}
flow::require $input
read_db $input
flow::unique_net_names
source flow/eco/setup.tcl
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

# Each instance's master and place, and each net's pins, by name, so that
# the cells and nets that the repair changes can be found afterwards.
proc layout_state {} {
  set instances [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
  puts "$mode mode, extracted with the updated rules, before repair"
  flow::slack_table $mode
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}
lassign [layout_state] instances_before nets_before

# REPAIR
# Nets that the repair leaves alone keep their extracted parasitics, and
# repair_design estimates the nets that it changes from placement. The
# margins cover that estimate only, since the extraction already has the
# wider capacitance. Setup repair removes no buffer, so that every port
# keeps the buffer that sign-off asks for.
# The setup margin is the flow's own 30 ps: with 10 ps, the development ECO
# on run full-p1's route estimated +11.3 ps after the functional round and
# read -7.0 ps once routed and extracted, on the same path from
# command_index[2]_reg to result[7]_reg, where an inverter sized up on a
# long net read better in the estimate than on its wire.
set setup_margin 30
set hold_margin 5
global_route -start_incremental

# A clock pin far from its leaf buffer, whose slew the wider capacitance
# raises over the limit, moves to a nearer leaf of the same branch, as in
# the flow's own repair (flow/lib/changed_route.tcl).
set moved_sinks {}
if {$mode eq "func"} {
  set moved_sinks [flow::reassign_clock_sinks 54]
  lappend moved_sinks {*}[flow::move_spare_clocks 54]
}

# Nets over a slew or capacitance limit in the extracted parasitics. Unlike
# the flow's own repair, nets held constant by a mode are not left out:
# the buffer of the scan_mode port drives a net that is constant in both
# modes, and whose slew the wider capacitance took to 334.8 ps against
# 320 ps in the development ECO, where timing still reports it.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 1
set violators [sta::redirect_string_end]
set overloaded {}
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -of_objects [get_ports $name]] : [get_nets -of_objects $pin]}]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  lappend overloaded [get_full_name $net]
}
set overloaded [lsort -unique $overloaded]

est::set_parasitics_src placement
repair_design -slew_margin 5 -cap_margin 5

# The placement estimate reads a long or wide net well under its extracted
# slew, so resizing its driver passes here and fails again once routed.
# Each overloaded net is split instead into a tree of at most 16 loads and
# 30 um of wire a buffer, as the flow's own repair does.
set_max_fanout 16 [current_design]
foreach name $overloaded {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    rsz::repair_net_cmd $net [sta::distance_ui_sta 30] 5 5
  }
}

# The functional pass also repairs hold on the scan paths, as the flow
# does, so that the shift pass seldom has anything left to route. Shift
# setup has most of a 10 ns period to spare, so the shift pass keeps no
# setup margin.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  set hold_buffers [flow::repair_hold $hold_margin $setup_margin]
  set scan_hold_buffers [flow::repair_shift_hold $hold_margin]
} else {
  set hold_buffers [flow::repair_hold $hold_margin 0]
  set scan_hold_buffers 0
}

append_report $report {
  puts ""
  puts "$mode mode, after repair, changed nets estimated"
  flow::slack_table $mode
  report_check_types -max_slew -max_capacitance -violators -digits 1
  puts "clock pins moved to a nearer leaf: [llength $moved_sinks] $moved_sinks"
  puts "overloaded nets split into trees: [llength $overloaded] $overloaded"
  puts "hold buffers: $hold_buffers in this mode, $scan_hold_buffers more on the scan paths"
}

# LEGALIZATION
# Only new and resized cells may move. Every other cell is locked while
# the rows are legalized, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances_before $name]} continue
  if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} continue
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
# A net whose pins changed, or whose cells were resized or moved, loses
# its wire, so that the detailed router routes it again on the new guides.
# A cell that only took another flavour in place has the same pins, and
# keeps its wires.
lassign [layout_state] instances_after nets_after
set added 0
set changed 0
set touched [dict create]
dict for {name state} $instances_after {
  if {[dict exists $instances_before $name]} {
    set old [dict get $instances_before $name]
    if {$old eq $state} continue
    incr changed
    if {[lrange $old 1 end] eq [lrange $state 1 end]
        && [regsub {_ASAP7_75t_\w+$} [lindex $old 0] {}] eq [regsub {_ASAP7_75t_\w+$} [lindex $state 0] {}]} continue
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
set counts "$added cells added, $changed resized or moved, $removed removed; [dict size $touched] nets changed, $unrouted wires taken off"
puts "repair: $counts"

# INCREMENTAL ROUTE
# The detailed router routes the nets without wire, with every other net
# held as it is (flow/lib/changed_route.tcl). With nothing changed it does
# not run.
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
set violations 0
if {[dict size $touched]} {
  set route_options {}
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    lappend route_options -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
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
  utl::warn FLW 166 "the route of the changed nets ends with $violations violations, see $reports/${stage}_drc.rpt; the next rounds take them"
}
flow::write_stage $output
