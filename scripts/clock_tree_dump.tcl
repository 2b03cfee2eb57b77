source flow/lib/flow.tcl

set database [flow::env TREE_DATABASE]
set output [flow::env TREE_OUTPUT]
flow::require $database
read_db $database
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# EDGES
# One line a driver and load pair of every clock net, with the kind of load.
set file [open $output.partial w]
set die [$block getDieArea]
puts $file "die [flow::um [$die xMax]] [flow::um [$die yMax]]"
set edges 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [center [$iterm getInst]]
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [list [flow::um [$box xMin]] [flow::um [$box yMin]]]
    }
  }
  if {$driver eq ""} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match ICG* $name]} {
      set kind gate
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set kind buffer
    } else {
      set kind register
    }
    puts $file "$driver [center [$iterm getInst]] $kind"
    incr edges
  }
}
close $file
file rename -force $output.partial $output
puts "clock_tree_dump: $edges edges in $output"
