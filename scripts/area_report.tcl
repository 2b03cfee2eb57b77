source flow/lib/flow.tcl

set build [flow::env BUILD]
set database [flow::env REPORT_DATABASE $build/6_final.odb]
flow::require $database
read_db $database

set block [ord::get_db_block]
lassign [flow::box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# CELL CLASSES
# Fill and decap cells carry no logic, and taps are there for the rows, so
# each is counted apart from the logic cells. The flavour is the library
# suffix of the cell name.
set classes {macro tap fill logic}
set flavours {L R SL}
set count [dict create]
set area [dict create]
foreach key [concat $classes $flavours] {
  dict set count $key 0
  dict set area $key 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $name]} {
    set class tap
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set class fill
  } else {
    set class logic
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      utl::error FLW 60 "[$inst getName] is a $name, of no known flavour"
    }
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + $size}]
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $size}]
}
if {[dict get $count logic] == 0} {
  utl::error FLW 61 "$database has no logic cells"
}

flow::report area_report.rpt {
  puts "database: $database"
  puts [format "core: %.3f x %.3f um, %.1f um2" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core]
  puts ""
  puts "class   cells   area_um2  share_of_core_pct"
  foreach class $classes {
    puts [format "%-6s %6d %10.1f %18.1f" $class [dict get $count $class] [dict get $area $class] \
      [expr {100.0 * [dict get $area $class] / $core}]]
  }
  set placed [expr {[dict get $area macro] + [dict get $area tap] + [dict get $area logic]}]
  puts [format "utilization of the core by macros, taps and logic: %.1f%%" [expr {100.0 * $placed / $core}]]
  set free [expr {$core - [dict get $area macro]}]
  puts [format "utilization of the core beside the macros by taps and logic: %.1f%%" \
    [expr {100.0 * ([dict get $area tap] + [dict get $area logic]) / $free}]]
  puts ""
  puts "flavour  cells  cell_pct   area_um2  area_pct"
  foreach flavour $flavours {
    puts [format "%-7s %6d %8.1f %10.1f %9.1f" $flavour [dict get $count $flavour] \
      [expr {100.0 * [dict get $count $flavour] / [dict get $count logic]}] [dict get $area $flavour] \
      [expr {100.0 * [dict get $area $flavour] / [dict get $area logic]}]]
  }
}
