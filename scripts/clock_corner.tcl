source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/extract.tcl

# One corner a session, as at sign-off and in flow/vlt/timing.tcl.
set corner [flow::env REPORT_CORNER]
set database [flow::env REPORT_DATABASE]
set kit [flow::env KIT_DIR build/kit]
flow::require $database $kit/lib/$corner.list
foreach file [split [string trim [read [open $kit/lib/$corner.list]]] "\n"] {
  read_liberty $file
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $kit/lib/$macro.lib
}
read_db $database
set block [ord::get_db_block]

# PARASITICS
# The estimate takes the flow's wire values, with clocks on M5 as in
# flow/vlt/setup.tcl. It follows the SDC, which tells it the clock nets.
# At global route the nets are routed again here with the flow's layers
# and reserves, and the estimate follows the routes.
set sdc [flow::env FUNC_SDC constraints/vlt_func.sdc]
set parasitics [flow::env REPORT_PARASITICS]
if {$parasitics in {placement global_route}} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  flow::require $sdc
  set ::clock_tree_built 1
  source $sdc
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    source flow/vlt/route_layers.tcl
    pin_access
    global_route
    estimate_parasitics -global_routing
  }
} else {
  flow::unique_net_names
  flow::read_parasitics $parasitics $sdc
}
sta::worst_slack_cmd max

# ACTIVE EDGE
# The edge of the clock pin that launches the cell's output: rise or fall,
# "gate" where the output carries a clock on (a clock gate or a divider), or
# empty for a cell without a clock-to-output arc.
proc active_edge {pin} {
  set found ""
  set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$arc to_pin]]} {
      set found gate
      break
    }
    set found [[lindex [$arc timing_arcs] 0] from_edge_name]
  }
  $arcs finish
  return $found
}

# LATENCY
# For each clock that reaches the pin on the given edge, the midpoint of its
# earliest and latest arrival, less the time of the source edge that
# launched it, in ps. The 5% derates then cancel, as at sign-off.
proc latencies {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} continue
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
    }
    $paths finish
  }
  set found [dict create]
  dict for {clock values} $times {
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict set found $clock [sta::time_sta_ui $middle]
  }
  return $found
}

# BRANCHES
# A register's branch is the clock gate nearest above it, or its clock port
# for an ungated register. Buffers and inverters are passed through, and any
# other cell on a clock path stops the report.
set branch_of [dict create]
proc branch {iterm} {
  global block branch_of
  set net [$iterm getNet]
  if {[dict exists $branch_of $net]} {
    return [dict get $branch_of $net]
  }
  set driver NULL
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      utl::error FLW 60 "clock net [$net getName] has no driver"
    }
    set found "port [[lindex $ports 0] getName]"
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {[string match ICG* [$master getName]]} {
      set found "gate [$inst getName]"
    } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      set input ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set input $candidate
        }
      }
      set found [branch $input]
    } else {
      utl::error FLW 61 "clock path through [$inst getName] ([$master getName]), which is neither a buffer nor a clock gate"
    }
  }
  dict set branch_of $net $found
  return $found
}

# REGISTERS
set latencies [dict create]
set branches [dict create]
set sinks {}
set gates 0
set macros 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  set name [get_full_name $pin]
  set edge [active_edge $pin]
  if {$edge eq "gate"} {
    incr gates
    continue
  }
  if {$edge eq ""} {
    utl::error FLW 62 "$name has no clock-to-output arc"
  }
  set found [latencies $pin $edge]
  if {![dict size $found]} {
    utl::error FLW 63 "no clock reaches $name at $corner"
  }
  dict for {clock latency} $found {
    dict set latencies $clock $name $latency
  }
  dict set branches $name [branch [sta::sta_to_db_pin $pin]]
  lappend sinks $pin
}
puts "$corner: [llength $sinks] registers timed, $gates clock gates or dividers and $macros macro pins left out"

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port,
# found from the timed paths, so that pins held by case analysis and the
# reset pins (timed by a maximum delay alone) drop out. Capture pins name
# the data pin and launch pins the clock pin, so both are taken to their
# instance.
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set port_cells {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[$end is_path_delay]} continue
  lappend port_cells [get_full_name [[$end pin] instance]]
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 20 -unique_paths_to_endpoint] {
  if {[$end is_path_delay]} continue
  set start [[[$end path] start_path] pin]
  lappend port_cells [get_full_name [$start instance]]
}
set port_cells [lsort -unique $port_cells]

# MACRO CLOCK PINS
# The fakeram models clock on the rising edge.
set macro_latencies [dict create]
foreach pin [flow::macro_clock_pins] {
  set found [latencies $pin rise]
  if {[dict size $found] != 1} {
    utl::error FLW 64 "[get_full_name $pin] is reached by [dict size $found] clocks at $corner, not one"
  }
  dict set macro_latencies [get_full_name $pin] [lindex $found 1]
  lappend sinks $pin
}

# CLOCK SLEW
# The worst late transition of either edge at the register and macro clock pins.
set worst_slew 0.0
set worst_pin ""
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set slew [sta::time_sta_ui [$vertex slew $edge max]]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$worst_pin eq ""} {
  utl::error FLW 65 "no clock slew found at $corner"
}

# RESULTS
# A Tcl dictionary for scripts/clock_report.tcl.
set data [flow::env REPORT_DATA]
set channel [open $data.partial w]
puts $channel [dict create corner $corner latencies $latencies branches $branches port_cells $port_cells \
  macros $macro_latencies slew [list $worst_pin $worst_slew] left_out [list $gates $macros]]
close $channel
file rename -force $data.partial $data
puts "$corner: wrote $data"
