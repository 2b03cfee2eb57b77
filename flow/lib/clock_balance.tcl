# BRANCH BALANCE
# Shared by the skew-balanced tree (flow/vlt/clock_skew.tcl), on the
# placement estimate, and by the global route stage with CLOCK_GRT_BALANCE
# (tree attempt t8), on the global routes. Every register's clock path is
# followed up to its port. Working down from the port, a branch whose
# registers all arrive early gets pads at its input, as many as keep its
# latest register at or before the clock's latest, and the branches below
# are looked at only if some register is still early. The procedures share
# their state in global variables, as they did inside the tree's script.

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc clock_branches {pins} {
  global parent below
  set parent [dict create]
  set below [dict create]
  dict for {pin latency} $pins {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    set child $pin
    while {1} {
      set driver [clock_driver [$iterm getNet]]
      if {$driver eq "NULL"} break
      set node [[$driver getInst] getName]
      dict lappend below $node $pin
      if {![dict exists $parent $child]} {
        dict set parent $child $node
      }
      set child $node
      set iterm [clock_input [$driver getInst]]
    }
  }
}

proc balance_branch {node latencies target} {
  global below block pad_cell pad_step pad_tolerance pads children added
  set times [lmap pin [dict get $below $node] { dict get $latencies $pin }]
  if {[tcl::mathfunc::min {*}$times] >= $target - $pad_tolerance} {
    return $latencies
  }
  set count [expr {int(floor(($target - [tcl::mathfunc::max {*}$times]) / $pad_step))}]
  if {$count > 0} {
    set input [clock_input [$block findInst $node]]
    lassign [flow::box_um [[$input getInst] getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins [$input getName]] -buffer_cell $pad_cell \
        -location [list $x $y] -buffer_name clock_pad
      incr pads
    }
    foreach pin [dict get $below $node] {
      dict set latencies $pin [expr {[dict get $latencies $pin] + $count * $pad_step}]
      dict incr added $pin $count
    }
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      set latencies [balance_branch $child $latencies $target]
    }
  }
  return $latencies
}

# The target of each clock is its latest register before any pad. The
# first pass counts a pad as the slowest it can be, so that branches fall
# short rather than overshoot, and later passes use the step that was seen.
# update refreshes the parasitics after the pads of a pass. Returns the
# number of pads inserted.
proc flow::balance_branches {balance_corner update} {
  global pads pad_step added parent below children
  set targets [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set before $pads
    set added [dict create]
    set previous [flow::register_latencies $balance_corner]
    dict for {clock latencies} $previous {
      clock_branches $latencies
      set children [dict create]
      set roots {}
      dict for {child node} $parent {
        if {[dict exists $below $child]} {
          dict lappend children $node $child
        }
      }
      foreach node [dict keys $below] {
        if {![dict exists $parent $node]} {
          lappend roots $node
        }
      }
      if {![dict exists $targets $clock]} {
        dict set targets $clock [tcl::mathfunc::max {*}[dict values $latencies]]
      }
      foreach root $roots {
        set latencies [balance_branch $root $latencies [dict get $targets $clock]]
      }
    }
    uplevel #0 $update
    if {$pads == $before} break

    set shift 0.0
    set count 0
    dict for {clock latencies} [flow::register_latencies $balance_corner] {
      dict for {pin latency} $latencies {
        if {[dict exists $added $pin]} {
          set shift [expr {$shift + $latency - [dict get $previous $clock $pin]}]
          incr count [dict get $added $pin]
        }
      }
    }
    set pad_step [expr {max(3.0, $shift / $count)}]
    puts [format "branch balance pass %d: %d pads, %.1f ps a pad at %s" $pass [expr {$pads - $before}] $pad_step $balance_corner]
  }
  return $pads
}
