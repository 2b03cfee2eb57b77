# CHECK WHERE ROUTED NETS MEET OTHERS
# The repair stage's own check (flow::meeting_markers) run alone on a
# database: windows around the nets named in CHECK_NETS are checked with
# the router's check, and every marker that names two or more nets, one of
# them in CHECK_NETS, is listed. The script fails when there is one.
source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/changed_route.tcl
flow::threads
set database [flow::env CHECK_DATABASE]
set out [flow::env CHECK_OUT]
flow::require $database
read_db $database
source flow/vlt/setup.tcl
file mkdir $out
set nets {}
foreach name [flow::env CHECK_NETS] {
  lappend nets [flow::find_net $name]
}
lassign [flow::meeting_markers $nets $out/held_check] windows markers meeting
puts "held_check: [llength $nets] nets, [llength $windows] windows, [llength $markers] markers, [llength $meeting] where the nets meet others"
foreach marker $meeting {
  puts "FAIL [lindex $marker 0] on [lindex $marker 1] at [lindex $marker 2]: [lindex $marker 3]"
}
if {[llength $meeting]} {
  exit 1
}
puts "held_check: PASS"
