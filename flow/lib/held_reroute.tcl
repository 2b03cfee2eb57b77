# ROUTE AGAIN WHERE ROUTED NETS MEET OTHERS
# The nets in REROUTE_NETS_FILE (from flow/lib/held_check.tcl) lose their
# wires and are routed again on their guides, with every other net held,
# in a session of its own. The database is written back in place. Fails
# on any violation that the router reports.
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
set started [clock seconds]
set violations [flow::route_changed_nets $report [file rootname $report].routed]
puts [format "held_reroute: %d nets routed again, %d violations, %d s" [llength $names] $violations [expr {[clock seconds] - $started}]]
if {$violations > 0} {
  utl::error FLW 154 "the route again ends with $violations violations, see $report"
}
flow::write_stage $database
