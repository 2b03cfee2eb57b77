proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The pins from a net on to the next SI or to the chain's scan_out port,
# through the buffers of repair: the first pin on the net, and the SI or the
# port at the end. Empty when the net leads to neither.
proc restitch_path {net chain} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return [list $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        set path [restitch_path $output $chain]
        if {[llength $path]} {
          return [list $iterm [lindex $path 1]]
        }
      }
    }
  }
  return {}
}

# The pin that joins a chain's scan_out port to its last QN: the input of
# the furthest buffer back from the port that serves the port alone. Repair
# may have hung the port's buffer on a buffer that also drives logic, and
# that one must keep its input.
proc restitch_tail {chain} {
  set pin [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set net [$pin getNet]
  while {1} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 1 || [llength [$net getBTerms]] > 0} {
      return $pin
    }
  }
}

# The flops of one chain in order, with the net that feeds the first SI and
# the pin that the last QN drives for the chain's port.
proc restitch_trace {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set head ""
  while {1} {
    set path [restitch_path $net $chain]
    if {![llength $path]} {
      utl::error FLW 90 "chain $chain stops at net [$net getName]"
    }
    lassign $path first last
    if {[string match *dbBTerm* $last]} {
      return [list $head $flops [restitch_tail $chain]]
    }
    if {$head eq ""} {
      set head [$last getNet]
    }
    set flop [$last getInst]
    if {$flop in $flops} {
      utl::error FLW 91 "chain $chain loops at [$flop getName]"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# STITCH BY CLOCK LEAF
# Chains were stitched by location before the tree. Neighbouring flops on
# different leaves then differ in clock arrival by more than the short QN to
# SI path, and each such link needs hold buffers for shift. Within each chain
# the flops are regrouped by the clock buffer that drives them, the groups in
# the order of their first member, so that a chain changes leaf about once a
# group. Every chain keeps its flops, its length and its ends.
set block [ord::get_db_block]
set links_before 0
set links_after 0
set listing {}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [restitch_trace $chain] head flops tail
  set groups [dict create]
  set previous ""
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    set driver [restitch_driver $clock]
    set leaf [expr {$driver eq "NULL" ? [$clock getName] : [$driver getInst]}]
    if {$previous ne "" && $leaf ne $previous} {
      incr links_before
    }
    set previous $leaf
    dict lappend groups $leaf $flop
  }
  if {[flow::env SCAN_BY_LATENCY 0]} {
    # Leaves are taken latest first, so that each link between leaves runs
    # from a later clock to an earlier one and its hold check gains the skew.
    set ranked {}
    dict for {leaf members} $groups {
      set pin [sta::find_pin [[lindex $members 0] getName]/CLK]
      set arrival [flow::arrival $pin ff]
      if {$arrival eq ""} {
        utl::error FLW 92 "no clock reaches [[lindex $members 0] getName] at ff"
      }
      lappend ranked [list $arrival $members]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lappend order {*}[lindex $entry 1]
    }
  } else {
    set order [concat {*}[dict values $groups]]
  }
  incr links_after [expr {[dict size $groups] - 1}]

  set net $head
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }
  set clock [expr {$chain < 15 ? "core_clk" : "csr_clk"}]
  lappend listing [list $chain $clock $order]
}

# Buffers that fed an SI and now drive nothing are removed.
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "restitch: $links_before links between clock leaves before, $links_after after, $removed idle buffers removed"

set file [open [flow::env SCAN_CHAINS] w]
foreach entry $listing {
  lassign $entry chain clock flops
  puts $file "chain $chain $clock [llength $flops]"
  foreach flop $flops {
    puts $file "  [$flop getName]"
  }
}
close $file
