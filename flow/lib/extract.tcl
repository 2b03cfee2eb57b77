# EXTRACTION
# The platform's rules and one process corner, as at sign-off, so that one
# SPEF serves the slow and the fast corner alike. The kit's LEF gives the
# cuts no resistance, so each gets the value that sign-off and the grid
# analysis use, in ohms.
# Extraction rewrites the wires of the session it runs in and drops the
# router's patches, so the session that calls this must write no database.
proc flow::extract {spef} {
  set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  set tech [ord::get_db_tech]
  foreach {layer ohms} $cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef.partial
  file rename -force $spef.partial $spef
}

# NET NAMES
# SPEF writes a net's inner nodes as NET:N and a cell's pins as CELL:PIN, so
# a net that shares a cell's name is read back as that cell and left partly
# annotated. Such a net takes the suffix _net, as in the finish stage,
# before it is extracted or its SPEF is read.
proc flow::unique_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} {
      utl::error FLW 142 "cannot rename net $name: ${name}_net exists"
    }
    $net rename ${name}_net
    incr renamed
  }
  puts "renamed $renamed nets that shared a cell's name"
}

# ROUTED TIMING
# The timer keeps parasitics only from read_spef, never from an extraction
# in the same session. The SPEF is read before the SDC, because the port
# delays count from the clock arrivals that the SDC measures, and again
# after it, because a set_load reaches a net that has already been timed
# only once its parasitics are read anew.
proc flow::read_parasitics {spef sdc} {
  flow::require $spef $sdc
  set corners [get_scenes *]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  flow::check_annotation
}

# Every net with a driver and a load must be in the SPEF. The unread
# address inputs drive nothing and have no wire. Nets that are added or
# changed after the read are left to the resizer's estimate.
proc flow::check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated} $text -> count names partial]} {
    utl::error FLW 140 "cannot read the parasitic annotation report"
  }
  set block [ord::get_db_block]
  set missing {}
  foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set object [$block findBTerm $name]
    if {$object eq "NULL"} {
      set object [$block findITerm $name]
    }
    if {$object eq "NULL"} {
      lappend missing $name
      continue
    }
    # An open output, such as a spare gate's, drives no net.
    set net [$object getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0 || $partial > 0} {
    utl::error FLW 141 "the SPEF leaves [llength $missing] loaded drivers without parasitics\
      and $partial with only part of them, among them [lrange $missing 0 4]"
  }
}

# SLACK BY CORNER
# A session with one corner has only the scene "default", which is shown
# under the corner's own name.
proc flow::slack_table {mode {corner ""}} {
  puts "mode   corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps"
  foreach scene [get_scenes *] {
    set values {}
    foreach side {max min} {
      lappend values [sta::worst_slack -scene $scene -$side]
      lappend values [sta::total_negative_slack -scene $scene -$side]
    }
    set name [expr {$scene eq "default" && $corner ne "" ? $corner : $scene}]
    puts [format "%-5s  %-6s  %12.1f  %12.1f  %11.1f  %11.1f" $mode $name {*}$values]
  }
}
