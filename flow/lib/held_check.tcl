# CHECK WHERE ROUTED NETS MEET OTHERS
# The router's check on windows around the nets named in CHECK_NETS_FILE
# (one a line) or CHECK_NETS, in a session of its own, so that the router
# reads the database afresh (flow/lib/changed_route.tcl). Every marker that
# names two or more nets, one of them among those nets, is listed, and the
# signal nets of those markers are written to CHECK_OUT/nets.txt. The
# violations in the last route's own report (CHECK_DRC) are added whatever
# nets they name, and their boxes go to CHECK_OUT/boxes.txt, so that the
# nets near them are routed again too. The nets near the check's own
# markers are not: in the release run that freed 28 more nets for 3
# markers and the next check found 11. The last line
# is "held_check: PASS" where there is nothing, and "held_check: FOUND" with
# the counts where there is; the script then exits with 1.
source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/changed_route.tcl
flow::threads
set database [flow::env CHECK_DATABASE]
set out [flow::env CHECK_OUT]
flow::require $database
read_db $database
source [flow::env CHECK_SETUP flow/vlt/setup.tcl]
file mkdir $out
set names {}
if {[info exists ::env(CHECK_NETS)]} {
  set names $::env(CHECK_NETS)
}
if {[info exists ::env(CHECK_NETS_FILE)]} {
  flow::require $::env(CHECK_NETS_FILE)
  set channel [open $::env(CHECK_NETS_FILE)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
}
if {[llength $names] == 0} {
  utl::error FLW 153 "held_check: no nets to check around"
}
set nets {}
foreach name $names {
  lappend nets [flow::find_net $name]
}
file delete $out/nets.txt $out/boxes.txt $out/markers.txt $out/partners.txt $out/meeting.txt
lassign [flow::meeting_markers $nets $out/check] windows markers meeting
puts "held_check: [llength $nets] nets, [llength $windows] windows, [llength $markers] markers, [llength $meeting] where the nets meet others"
# The violations that the last route reported, from its own report
# (CHECK_DRC), count whatever nets they name.
set violations {}
if {[info exists ::env(CHECK_DRC)] && $::env(CHECK_DRC) ne ""} {
  flow::require $::env(CHECK_DRC)
  set violations [flow::read_markers $::env(CHECK_DRC)]
}
puts "held_check: [llength $violations] violations in the route's own report"
set again [dict create]
foreach marker $violations {
  puts "FAIL router: [lindex $marker 0] on [lindex $marker 1] at [lindex $marker 2]: [lindex $marker 3]"
  foreach name [lindex $marker 3] {
    set net [flow::find_net $name]
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set again [$net getName] 1
    }
  }
}
foreach marker $meeting {
  puts "FAIL [lindex $marker 0] on [lindex $marker 1] at [lindex $marker 2]: [lindex $marker 3]"
  foreach name [lindex $marker 3] {
    set net [flow::find_net $name]
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set again [$net getName] 1
    }
  }
}
if {[llength $meeting] || [llength $violations]} {
  set channel [open $out/nets.txt w]
  puts $channel [join [dict keys $again] "\n"]
  close $channel
  set channel [open $out/boxes.txt w]
  foreach marker $violations {
    puts $channel [lindex $marker 2]
  }
  close $channel
  # Each marker's layer and box (um), for a route that may move only some
  # nets (flow/lib/held_reroute.tcl, REROUTE_BLOCK).
  set channel [open $out/markers.txt w]
  foreach marker [concat $violations $meeting] {
    puts $channel "[lindex $marker 1] [lindex $marker 2]"
  }
  close $channel
  # The markers where the nets meet others alone, without the router's
  # violations (the ECO's obstructions, scripts/repair.mk).
  set channel [open $out/meeting.txt w]
  foreach marker $meeting {
    puts $channel "[lindex $marker 1] [lindex $marker 2]"
  }
  close $channel
  # Each marker's routable nets on one line, separated by tabs, so that a
  # later round can route a net again with the nets it met before
  # (scripts/repair.mk, the partners rule).
  set channel [open $out/partners.txt w]
  foreach marker [concat $violations $meeting] {
    set line {}
    foreach name [lindex $marker 3] {
      set net [flow::find_net $name]
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend line [$net getName]
      }
    }
    puts $channel [join $line "\t"]
  }
  close $channel
  puts "held_check: FOUND [llength $meeting] markers and [llength $violations] router violations, [dict size $again] nets to route again"
  exit 1
}
puts "held_check: PASS"
