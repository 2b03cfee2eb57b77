source flow/lib/flow.tcl
source flow/lib/route.tcl
flow::threads

set build [flow::env BUILD]
set input [flow::env CLOCK_INPUT $build/3_place.odb]
flow::require $input
read_db $input
source flow/vlt/setup.tcl

set func_sdc [flow::env FUNC_SDC constraints/vlt_func.sdc]
flow::require $func_sdc
source $func_sdc

set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

# MACRO CLOCK PINS
# The macros stay off the register tree, so that the tree builder does not
# give them a macro tree of their own. They are clocked ahead of the
# registers once the tree is built.
set macro_pins [dict create]
foreach pin [flow::macro_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend macro_pins [$iterm getInst] $iterm
  $iterm disconnect
}
if {[dict size $macro_pins] != 18} {
  utl::error FLW 30 "expected the clock pins of 18 macros, found [dict size $macro_pins]"
}

# TREES
# One LVT tree for each clock port. The tree builder cannot find the layout
# of its dummy load cell on this kit (CTS-0118), so it goes without one.
set tree_cell BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_cell -buf_list $tree_cell -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load

set ::clock_tree_built 1
source $func_sdc

# SCAN CHAINS BY LEAF
# Each chain's flops are grouped by leaf, and the leaves are taken latest
# first at FF, so that a link between leaves runs from a later clock to an
# earlier one and its hold check gains the difference. On release 1.0's
# placed database this took the hold buffers of this stage from 1,629 to
# 1,236, with the same tree (tree attempt t11 in the run records), but
# its whole run (release-1.2-c1) failed sign-off: the scan wiring grew, two
# corner-spacing markers on scan inputs outlived the held rounds, and a
# macro input missed hold by 2.9 ps. So the default stays the order of
# releases 1.0 and 1.1, the leaves in the order of their first member, and
# SCAN_BY_LATENCY=1 selects the latest-first order.
set ::env(SCAN_BY_LATENCY) [flow::env SCAN_BY_LATENCY 0]
source flow/scan/restitch.tcl
estimate_parasitics -placement

# MACRO CLOCKS
# The macros ask 50 ps of hold on every input. They are clocked about 60 ps
# ahead of the registers' mean at the fast corner, so that their inputs need
# no hold buffers, and the flight stages into them and the counter write
# absorb the setup time that this costs. The upper levels of the register
# tree stand near the die centre and arrive too late, so each macro gets a
# branch of its own from the core_clk port: a head buffer at the port, then
# repeaters at most 50 um apart on the straight line to its clock pins, the
# last one at the pins, and pads after the head until the branch arrives on
# time. One root buffer at the port feeds the heads, so that the branches
# do not load the port ahead of the register tree, and the heads stay next
# to it, so that its own net stays short.
set macro_lead 60.0
set branch_cell BUFx12_ASAP7_75t_L
set pad_cell BUFx4_ASAP7_75t_L
set spacing 50.0
lassign [flow::box_um [[$block findBTerm core_clk] getBBox]] root_x root_y

# A repeater that would land on a macro or its halo moves just past the
# nearest edge.
proc clear_of_macros {x y} {
  global macro_pins
  foreach macro [dict keys $macro_pins] {
    lassign [flow::box_um [$macro getBBox]] x_min y_min x_max y_max
    if {$x < $x_min - 1 || $x > $x_max + 1 || $y < $y_min - 1 || $y > $y_max + 1} continue
    set moves [list [list [expr {$x_min - 1.5}] $y] [list [expr {$x_max + 1.5}] $y] \
      [list $x [expr {$y_min - 1.5}]] [list $x [expr {$y_max + 1.5}]]]
    set best ""
    foreach move $moves {
      set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$move]
      }
    }
    lassign $best distance x y
  }
  return [list $x $y]
}

proc place_buffer {name master x y input output} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  $buffer setLocation [flow::dbu $x] [flow::dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

set root_net [odb::dbNet_create $block macro_clock_root_net]
$root_net setSigType CLOCK
place_buffer macro_clock_root $branch_cell $root_x $root_y [[$block findBTerm core_clk] getNet] $root_net

# The branch ends on a buffer just outside the macro's pin edge, level with
# its clock pins.
set heads [dict create]
set index 0
dict for {macro iterms} $macro_pins {
  lassign [flow::box_um [$macro getBBox]] x_min y_min x_max y_max
  set pin_x 0.0
  set pin_y 0.0
  foreach iterm $iterms {
    lassign [flow::box_um [$iterm getBBox]] left bottom right top
    set pin_x [expr {$pin_x + ($left + $right) / 2 / [llength $iterms]}]
    set pin_y [expr {$pin_y + ($bottom + $top) / 2 / [llength $iterms]}]
  }
  set end_x [expr {$pin_x - $x_min < $x_max - $pin_x ? $x_min - 1.5 : $x_max + 1.5}]
  set length [expr {abs($end_x - $root_x) + abs($pin_y - $root_y)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set input $root_net
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set output [odb::dbNet_create $block macro_clock_${index}_${stage}_net]
    $output setSigType CLOCK
    lassign [clear_of_macros [expr {$root_x + ($end_x - $root_x) * $stage / $stages}] \
      [expr {$root_y + ($pin_y - $root_y) * $stage / $stages}]] x y
    set buffer [place_buffer macro_clock_${index}_$stage $branch_cell $x $y $input $output]
    if {$stage == 0} {
      dict set heads $macro $buffer
    }
    set input $output
  }
  foreach iterm $iterms {
    $iterm connect $output
  }
  incr index
}
detailed_placement
estimate_parasitics -placement

proc macro_arrival {macro corner} {
  global macro_pins
  set times {}
  foreach iterm [dict get $macro_pins $macro] {
    set arrival [flow::arrival [sta::find_pin [$iterm getName]] $corner]
    if {$arrival eq ""} {
      utl::error FLW 33 "no clock reaches [$iterm getName] at $corner"
    }
    lappend times $arrival
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Pads go right after the head of a branch. One pad on every early branch
# measures the step, the rest are then counted from it.
proc pad_branch {macro count} {
  global heads pad_cell
  set head [dict get $heads $macro]
  lassign [$head getLocation] x y
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -net [[[$head findITerm Y] getNet] getName] -buffer_cell $pad_cell \
      -location [list [flow::um $x] [flow::um $y]] -buffer_name [$head getName]_pad
  }
}

set target [expr {[mean_clock_arrival core_clk ff] - $macro_lead}]
set before [dict create]
dict for {macro head} $heads {
  dict set before $macro [macro_arrival $macro ff]
  if {[dict get $before $macro] < $target} {
    pad_branch $macro 1
  }
}
estimate_parasitics -placement
dict for {macro head} $heads {
  set arrival [macro_arrival $macro ff]
  set step [expr {$arrival - [dict get $before $macro]}]
  if {$step > 1.0 && $arrival < $target - $step / 2} {
    pad_branch $macro [expr {round(($target - $arrival) / $step)}]
  }
}
detailed_placement
estimate_parasitics -placement
set worst 0.0
dict for {macro head} $heads {
  set worst [expr {max($worst, abs([macro_arrival $macro ff] - $target))}]
}
puts [format "macro branches: target %.1f ps at ff, worst miss %.1f ps" $target $worst]

# CLOCK BALANCE
# The SDC times the transfers between core_clk and csr_clk as synchronous,
# so both must reach their registers at the same mean time. The clock with
# fewer registers gets the shallower tree, and buffers in series after its
# port delay it to the other's mean at the fast corner, where hold is
# decided. The first buffer also sharpens the port's weak edge, so the step
# is measured on the second.
proc clock_gap {corner} {
  return [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival csr_clk $corner]}]
}

proc delay_clock {port count} {
  global delay_cell
  set location [lrange [flow::box_um [$port getBBox]] 0 1]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell $delay_cell -location $location \
      -buffer_name [$port getName]_delay
  }
  estimate_parasitics -placement
  return [expr {abs([clock_gap ff])}]
}

set delay_cell BUFx4_ASAP7_75t_L
set gap_before [clock_gap ff]
set early [expr {$gap_before > 0 ? "csr_clk" : "core_clk"}]
set port [$block findBTerm $early]
set first [delay_clock $port 1]
set gap [delay_clock $port 1]
set step [expr {$first - $gap}]
if {$step <= 0.0} {
  utl::error FLW 32 "a delay buffer after $early does not delay it"
}
set delay_count 2
while {$gap > $step / 2} {
  set needed [expr {max(1, round($gap / $step))}]
  incr delay_count $needed
  if {$delay_count > 40} {
    utl::error FLW 31 "$early needs more than 40 delay buffers to meet the other clock"
  }
  set previous $gap
  set gap [delay_clock $port $needed]
  if {$gap >= $previous} break
}
puts [format "clock balance: %d delay buffers after %s, %.1f ps apart at ff" $delay_count $early $gap]

# SPARE FLOPS
# Sign-off fails a register that no clock reaches, so each spare flop joins
# the core_clk leaf net whose driver is nearest, once the tree is built. The
# tree builder never sees them, and their tied data inputs start no path.
# Their own and their tie nets' dont_touch is lifted for the change.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_*_leaf_* [$net getName]]} continue
  set driver ""
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {$sink eq ""} {
      set sink $iterm
    }
  }
  if {$driver eq "" || $sink eq ""} continue
  set clocks [get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] clocks]
  if {[lmap clock $clocks { get_name $clock }] ne "core_clk"} continue
  lassign [flow::box_um [$driver getBBox]] x0 y0 x1 y1
  lappend leaves [list $net [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_g*_dff_* [$inst getName]]} continue
  lassign [flow::box_um [$inst getBBox]] x0 y0 x1 y1
  set best 1e9
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set clock_pin [$inst findITerm CLK]
  set tie [$clock_pin getNet]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $nearest
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
  incr spare_flops
}
puts "spare flops: $spare_flops on [llength $leaves] core_clk leaves"

# REPAIR
# The SDC is read once more, so that the port budgets count from the mean
# arrival of the finished trees. Setup is repaired to 30 ps, which the late
# kit release (10% more wire capacitance) will need, and hold to 10 ps.
# Sign-off times the block flat with extracted wires, where hold came out a
# few ps worse than here.
source $func_sdc
estimate_parasitics -placement
set setup_margin 30
set hold_margin 10

set hold_census [dict create]
foreach end [find_timing_paths -path_delay min -scenes ff -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1] {
  set start [[[$end path] start_path] pin]
  set from [expr {[$start is_top_level_port] ? "input port" : "register"}]
  set launch [lindex [[[$end path] start_path] tag] 3]
  set capture [get_name [$end target_clk]]
  if {[$end is_output_delay]} {
    set to "output port"
  } elseif {[[[sta::sta_to_db_inst [[$end pin] instance]] getMaster] isBlock]} {
    set to macro
  } else {
    set to register
  }
  dict incr hold_census "$from ($launch) to $to ($capture)"
}

repair_timing -setup -setup_margin $setup_margin -verbose
set hold_buffers [flow::repair_hold $hold_margin $setup_margin]
set shift_hold_buffers [flow::repair_shift_hold $hold_margin]

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
flow::report 4_cts_timing.rpt {
  flow::timing_summary
  report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1
}

flow::report 4_cts_clock.rpt {
  puts "clock     corner  mean_ps  min_ps  max_ps  registers"
  foreach corner {ss ff} {
    dict for {clock pins} [flow::register_latencies $corner] {
      set times [dict values $pins]
      puts [format "%-8s  %-6s  %7.1f  %6.1f  %6.1f  %9d" $clock $corner [mean_clock_arrival $clock $corner] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
  }
  puts ""
  puts [format "delay buffers after %s: %d of %s" $early $delay_count $delay_cell]
  puts [format "core_clk mean minus csr_clk mean: %.1f ps at ff before them, %.1f ps at ss and %.1f ps at ff after" \
    $gap_before [clock_gap ss] [clock_gap ff]]
  puts ""
  puts "macro                                      lead_ss_ps  lead_ff_ps"
  dict for {macro head} $heads {
    set leads {}
    foreach corner {ss ff} {
      lappend leads [expr {[mean_clock_arrival core_clk $corner] - [macro_arrival $macro $corner]}]
    }
    puts [format "%-42s %10.1f  %10.1f" [$macro getName] {*}$leads]
  }
  puts ""
  puts "clock buffers: [flow::clock_buffers]"
  puts "hold violations at ff before repair (endpoint, launch and capture clock):"
  dict for {kind count} $hold_census {
    puts "  $kind: $count"
  }
  puts "hold buffers: $hold_buffers functional, $shift_hold_buffers on the scan chains"
}

flow::write_stage $build/4_cts.odb
