# ROUTE ONE NET OF EACH MARKER LEFT, ALONE
# The ECO's last stage (scripts/eco.mk, LEFT MARKERS) runs this on the
# markers that its check finds where the ECO's routed nets meet others
# (LEFT_PARTNERS, from flow/lib/held_check.tcl: each marker's routable nets
# on one line, separated by tabs). Of each marker, the net with the fewest
# pins that no earlier round of the stage routed again (LEFT_TRIED, one
# name a line, appended to here) loses its wire, and is routed again with
# every other net held (flow/lib/changed_route.tcl). A short net routed
# alone meets the fewest held wires.
# The router does not keep spacing against the patches of held wires: in
# release 1.4's first run, the held rounds' last route left net5743's via
# on pin B1 of _58504_ at a corner of the patch that _30839_'s via on pin B2
# had to its left. Routed again alone, _30839_ took the same wire with its
# patch on the right, and sign-off's routing check passed (runs/release-1.4.rst).
# The database is written back in place; the nets routed are written to
# LEFT_ROUTED and the router's report to LEFT_REPORT. A marker with every
# net tried already is an error.
source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/changed_route.tcl
flow::threads
set database [flow::env LEFT_DATABASE]
set partners [flow::env LEFT_PARTNERS]
set tried_file [flow::env LEFT_TRIED]
set report [flow::env LEFT_REPORT]
set routed_file [flow::env LEFT_ROUTED]
flow::require $database $partners
read_db $database
source [flow::env LEFT_SETUP flow/eco/setup.tcl]

# Names are compared without backslashes, which the router's report and
# the database may write differently.
set tried [dict create]
if {[file exists $tried_file]} {
  set channel [open $tried_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} {
      dict set tried [string map {\\ ""} $name] 1
    }
  }
  close $channel
}

set chosen {}
set channel [open $partners]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set this_round [dict create]
foreach line $lines {
  if {[string trim $line] eq ""} continue
  # A marker with a net that this round routes again already waits for
  # the next check.
  set waiting 0
  foreach name [split $line "\t"] {
    if {[dict exists $this_round [string map {\\ ""} $name]]} {
      set waiting 1
    }
  }
  if {$waiting} continue
  set best ""
  set best_pins 0
  foreach name [split $line "\t"] {
    set key [string map {\\ ""} $name]
    if {[dict exists $tried $key]} continue
    set net [flow::find_net $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$best eq "" || $pins < $best_pins || ($pins == $best_pins && [string compare $key [string map {\\ ""} [$best getName]]] < 0)} {
      set best $net
      set best_pins $pins
    }
  }
  if {$best eq ""} {
    utl::error FLW 178 "left_route: every net of the marker of [join [split $line "\t"] { and }] was routed again before"
  }
  set key [string map {\\ ""} [$best getName]]
  dict set tried $key 1
  dict set this_round $key 1
  lappend chosen $best
  puts "left_route: [$best getName] ($best_pins pins) of the marker of [join [split $line "\t"] { and }]"
}

set channel [open $tried_file a]
foreach net $chosen {
  puts $channel [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $channel

set started [clock seconds]
set violations [flow::route_changed_nets $report $routed_file]
puts [format "left_route: %d nets routed again, %d violations, %d s" \
  [llength $chosen] $violations [expr {[clock seconds] - $started}]]
flow::write_stage $database
