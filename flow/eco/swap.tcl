source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/changed_route.tcl
flow::threads

set build [flow::env BUILD]
set input [flow::env ECO_START]
set output [flow::env SWAP_OUTPUT $build/7_1_swap.odb]
# The nets that this stage routes, for the check that follows it
# (scripts/repair.mk).
set routed_file [file rootname $output].routed
file delete $routed_file
set kit [flow::env KIT_ECO_DIR build/kit-eco]
flow::require $input $kit/banned.txt
read_db $input
set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports
set started [clock seconds]

# BANNED MASTERS
# banned.txt has one master a line, with its flavour and the reason.
set banned [dict create]
set file [open $kit/banned.txt]
foreach line [split [string trim [read $file]] "\n"] {
  dict set banned [lindex $line 0] [lindex $line 2]
}
close $file

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 161 "the kit has no master $name"
  }
  return $found
}

# The fill goes, so that the new cells find room in the rows. The finish
# stage fills them again.
remove_fillers
global_route -start_incremental

# SEQUENTIAL CELLS
# An SLVT flop, latch or clock gate takes its LVT twin, whose pins and outline
# are the same, so its wires stay as they are.
set swapped {}
set split {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned $name]} continue
  set reason [dict get $banned $name]
  if {$reason in {flip-flop latch clock_gate} && [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
    if {[dict exists $banned $twin]} {
      utl::error FLW 162 "the LVT twin $twin of $name is banned too"
    }
    $inst swapMaster [master $twin]
    lappend swapped [list [$inst getName] $name $twin]
  } elseif {[regexp {^(AOI|OAI|AO|OA)333(x\w+)_ASAP7_75t_(L|R|SL)$} $name -> family drive flavour]} {
    lappend split $inst
  } else {
    utl::error FLW 163 "no replacement is known for the banned master $name ($reason)"
  }
}

# WIDE AND-OR GATES
# A 333 gate becomes its 331 twin, which keeps the name, the A and B inputs
# and the output, and a three-input gate that forms the C term: AND3 for the
# AND-OR kinds and OR3 for the OR-AND kinds, both of the gate's own flavour.
# The AO331 names its single input C, the other kinds C1.
set touched [dict create]
set free [dict create]
foreach inst $split {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  regexp {^(AOI|OAI|AO|OA)333(x\w+)_ASAP7_75t_(L|R|SL)$} $old -> family drive flavour
  set term [expr {$family in {AO AOI} ? "AND3x1" : "OR3x1"}]
  set single [expr {$family eq "AO" ? "C" : "C1"}]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict set nets [[$iterm getMTerm] getName] $net
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst

  set gate [odb::dbInst_create $block [master ${family}331${drive}_ASAP7_75t_$flavour] $name]
  set third [odb::dbInst_create $block [master ${term}_ASAP7_75t_$flavour] ${name}_split]
  set joint [odb::dbNet_create $block ${name}_split_net]
  foreach cell [list $gate $third] {
    $cell setLocation {*}$location
    $cell setOrient $orient
    $cell setPlacementStatus PLACED
  }
  foreach pin {A1 A2 A3 B1 B2 B3 Y} {
    if {[dict exists $nets $pin]} {
      [$gate findITerm $pin] connect [dict get $nets $pin]
    }
  }
  foreach pin {C1 C2 C3} input {A B C} {
    if {[dict exists $nets $pin]} {
      [$third findITerm $input] connect [dict get $nets $pin]
    }
  }
  [$third findITerm Y] connect $joint
  [$gate findITerm $single] connect $joint
  dict set touched [$joint getName] 1
  dict set free $name 1
  dict set free [$third getName] 1
  lappend swapped [list $name $old "[[$gate getMaster] getName] [[$third getMaster] getName]"]
}
global_connect

# LEGALIZATION
# Only the split gates and their new cells may move. A flop or clock gate
# that only changed flavour stays on its wires, so it is locked with every
# other cell while the rows are legalized, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[dict size $free]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTE
# The nets of each split gate lose their wires and are routed again. A swap
# of flavour alone leaves every wire in place, and needs no route.
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
global_route -end_incremental -congestion_report_file $reports/7_1_swap_congestion.rpt
set violations 0
if {[dict size $touched]} {
  set route_options {}
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    lappend route_options -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  }
  set violations [flow::route_changed_nets $reports/7_1_swap_drc.rpt $routed_file {*}$route_options]
}

flow::report 7_1_swap.rpt {
  puts "swap: [llength $swapped] banned instances replaced, [llength $split] of them split in two"
  foreach entry [lsort -index 0 $swapped] {
    puts [format "  %-60s %-28s %s" {*}$entry]
  }
  puts "swap: [dict size $touched] nets changed, $unrouted wires taken off"
  puts "router violations: $violations"
  puts [format "swap and route: %d s" [expr {[clock seconds] - $started}]]
}
# Violations that the router could not clear against held wires are left
# to the rounds that follow the stage (held_fix in scripts/repair.mk), which
# route the nets near them again, and fail if any is left.
if {$violations > 0} {
  utl::warn FLW 164 "the route of the changed nets ends with $violations violations, see $reports/7_1_swap_drc.rpt; the next rounds take them"
}
flow::write_stage $output
