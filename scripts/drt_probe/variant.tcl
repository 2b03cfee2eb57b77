source flow/lib/flow.tcl
source flow/lib/route.tcl
flow::threads

set input [flow::env PROBE_INPUT]
set reports [flow::env PROBE_REPORTS]
set variant [flow::env PROBE_VARIANT base]
flow::require $input
read_db $input
source flow/vlt/setup.tcl
set block [ord::get_db_block]
file mkdir $reports

# GRID SHAPES BY LAYER AND PLACE
# A via is named by its cut layer. A shape belongs to the macro grid when its
# centre lies over a macro, and to the core grid otherwise.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc shape_layer {sbox} {
  if {![$sbox isVia]} {
    return [[$sbox getTechLayer] getName]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$sbox getBlockVia]
  }
  return [string map {M V} [[$via getBottomLayer] getName]]
}

proc over_macro {sbox} {
  global macros
  set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
  set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc remove_grid_shapes {place layers} {
  global block
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[shape_layer $sbox] ni $layers} continue
        if {[over_macro $sbox] != ($place eq "macro")} continue
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  puts "probe: removed $removed $place grid shapes on $layers"
}

# VARIANT
set adjustments {M2 0.65 M3 0.5 M4 0.2 M5-M7 0.1}
switch $variant {
  base {}
  core_stacks {
    remove_grid_shapes core {V5 M6 V6 M7 V7}
  }
  macro_stacks {
    remove_grid_shapes macro {V5 M6 V6 M7 V7}
  }
  macro_grid {
    remove_grid_shapes macro {V4 M5 V5 M6 V6 M7 V7}
  }
  rail_stacks {
    remove_grid_shapes core {V2 M3 V3 M4 V4}
  }
  rails_only {
    foreach place {core macro} {
      remove_grid_shapes $place {V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
    }
  }
  flat_adjustment {
    set adjustments {M2-M7 0.25}
  }
  tie_net {
    # The net of the single TIEHI cell (513 pins in the full block) is
    # removed with its pins left open, which stands for one tie cell beside
    # each macro. Its driver may lie outside the crop, so the net is found as
    # the largest signal net.
    set largest ""
    set largest_count 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      if {[$net getITermCount] > $largest_count} {
        set largest $net
        set largest_count [$net getITermCount]
      }
    }
    if {$largest_count < 100} {
      utl::error FLW 92 "no net with over 100 pins in $input"
    }
    puts "probe: removed net [$largest getName] with $largest_count pins"
    odb::dbNet_destroy $largest
  }
  default {
    utl::error FLW 91 "unknown PROBE_VARIANT $variant"
  }
}

# GLOBAL ROUTE
# The crop is read without constraints, so the router finds no clock nets and
# routes them on M2 to M7 like signals.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer value} $adjustments {
  set_global_routing_layer_adjustment $layer $value
}
set started [clock milliseconds]
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
puts [format "probe: global route %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# FIRST ITERATION
set started [clock milliseconds]
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 0 -verbose 1
puts [format "probe: %s, %d violations after iteration 0, detailed route %.1f s" \
  $variant [drt::detailed_route_num_drvs] [expr {([clock milliseconds] - $started) / 1000.0}]]
