# THREADS
proc flow::threads {} {
  set count [flow::env NUM_THREADS 4]
  if {![string is integer -strict $count] || $count < 1} {
    utl::error FLW 20 "NUM_THREADS must be a positive number, not $count"
  }
  set_thread_count $count
}

# CLOCK ARRIVALS
# The latency of a clock pin at one corner, in ps, midway between its early
# and late rising arrival, with the name of its clock. Empty where no clock
# reaches the pin. Asking for the worst slack first brings the timing up to
# date after an edit, and costs nothing when it already is.
proc flow::latency {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set clock ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [string match *(clock* $tag]} {
        lappend times [$path arrival]
        set clock [lindex $tag 3]
      }
    }
    $paths finish
  }
  if {[llength $times] < 2} {
    return {}
  }
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  return [list $clock [sta::time_sta_ui $middle]]
}

proc flow::arrival {pin corner} {
  return [lindex [flow::latency $pin $corner] 1]
}

# Latencies of the registers' clock pins, as a dictionary of clock, pin name
# and ps. Macros and clock gates (whose outputs carry the clock on) are left
# out.
proc flow::register_latencies {corner} {
  set found [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} continue
    set latency [flow::latency $pin $corner]
    if {[llength $latency]} {
      dict set found [lindex $latency 0] [get_full_name $pin] [lindex $latency 1]
    }
  }
  return $found
}

# Clock pins of the macros, found from the clock network as the SDC defines it.
proc flow::macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# HOLD REPAIR
# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
# setup keeps from synthesis and setup repair with every other xp cell. At
# the fast corner one HB4xp67 delays a path about as much as three BUFx2.
# Returns the number of cells inserted.
proc flow::repair_hold {hold_margin setup_margin} {
  set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  set_dont_use $delay_cells
  return [rsz::hold_buffer_count]
}

# TIMING SUMMARY
proc flow::timing_summary {} {
  puts "corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps"
  foreach corner {ss ff} {
    set values {}
    foreach side {max min} {
      lappend values [sta::worst_slack -scene $corner -$side]
      lappend values [sta::total_negative_slack -scene $corner -$side]
    }
    puts [format "%-6s  %12.1f  %12.1f  %11.1f  %11.1f" $corner {*}$values]
  }
}

# Buffers whose output carries a clock: the trees, their delay chains and
# the macro taps.
proc flow::clock_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
        incr count
      }
    }
  }
  return $count
}

# SHIFT HOLD
# The functional SDC holds scan_en at 0, so the chains' paths from one
# flop's QN to the next one's SI are untimed there. For this pass scan_en is
# held at 1, which blocks the functional data inputs and times the scan
# inputs at the functional clocks, and hold is repaired on them. Setup on
# those paths has most of a cycle to spare, so it needs no margin here.
# scan_en goes back to 0 afterwards. Returns the buffers added.
proc flow::repair_shift_hold {hold_margin} {
  set_case_analysis 1 [get_ports scan_en]
  set added [flow::repair_hold $hold_margin 0]
  set_case_analysis 0 [get_ports scan_en]
  return $added
}
