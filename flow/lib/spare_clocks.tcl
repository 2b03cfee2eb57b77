# SPARE FLOP CLOCKS
# The clock stage hangs each spare flop on the core_clk net whose driver is
# nearest, which can be a trunk net whose sinks are leaf buffers, with the
# flop 30 um or more from the driver. flow::reassign_clock_sinks finds no
# sibling leaf for such a pin. A spare flop's data input is tied and its
# output is open, so its clock arrival starts and ends no path, and a spare
# flop whose clock slew at the slow corner is over the limit moves to the
# nearest leaf of the register tree, where that leaf's buffer lies at most
# half as far away as its own driver.
proc flow::move_spare_clocks {limit} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_core_clk_regs [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend leaves [list $net [flow::pin_center $driver]]
    }
  }

  set moved {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match spare_g*_dff_*/CLK $name]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::warn FLW 153 "spare clock pin $name has no driver on its net"
      continue
    }
    set here [flow::pin_center $iterm]
    set own [flow::distance $here [flow::pin_center $driver]]
    set best ""
    set best_distance $own
    foreach leaf $leaves {
      lassign $leaf net place
      set d [flow::distance $here $place]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    if {$best eq "" || $best_distance > $own / 2} {
      utl::warn FLW 154 "spare clock pin $name has [format %.1f $slew] ps of slew and no nearer register leaf"
      continue
    }
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $best
    $inst setDoNotTouch 1
    lappend moved [format "%s (%.1f ps, %.1f um from its driver) to %s, %.1f um" $name $slew \
      [expr {$own / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
  }
  return $moved
}
