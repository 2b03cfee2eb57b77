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
if {[info exists ::env(REROUTE_BOXES)] && [file exists $::env(REROUTE_BOXES)]} {
  set channel [open $::env(REROUTE_BOXES)]
  set boxes [split [string trim [read $channel]] "\n"]
  close $channel
  set freed [flow::free_nets_near $boxes 0.2]
}
set started [clock seconds]
set violations [flow::route_changed_nets $report [file rootname $report].routed]
puts [format "held_reroute: %d nets routed again, %d more near the markers, %d violations, %d s" \
  [llength $names] [llength $freed] $violations [expr {[clock seconds] - $started}]]
flow::write_stage $database
