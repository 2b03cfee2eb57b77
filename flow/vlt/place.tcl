source flow/lib/flow.tcl
set build [flow::env BUILD]
set step [flow::env PLACE_STEP]

if {$step eq "global"} {
  flow::require $build/2_floorplan.odb
  read_db $build/2_floorplan.odb
} else {
  flow::require $build/3_1_gpl.odb
  read_db $build/3_1_gpl.odb
}
source flow/vlt/setup.tcl
read_sdc [flow::env SDC constraints/vlt_func.sdc]

# GLOBAL PLACEMENT
# The standard cells fill only about a third of the area left beside the
# macros, so the target density sets how tightly they gather. At 0.6 the
# central band packed to its target, and the detailed router's first
# iteration left 12,572 violations, 46% of them end-of-line and recheck
# markers on M2 at the cells' pins (run grid-g2). The placer now counts a
# site of padding on each side of every cell, as the detailed placer keeps
# it (setup.tcl), at a target of 0.55.
if {$step eq "global"} {
  global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

  # Timing-driven placement keeps the buffers its virtual repair added, and
  # they come without supply connections.
  global_connect
  flow::check_supplies 0
  flow::write_stage $build/3_1_gpl.odb
  exit
}

# SCAN CHAINS
# The scan flops are stitched by location once they have their global
# positions, before repair buffers the chains' nets and legalization fixes
# the rows. The chain file lists every chain for the shift simulation.
set ::env(SCAN_CHAINS) $build/scan_chains.txt
source flow/scan/stitch.tcl

# REPAIR AND LEGALIZATION
# The functional SDC holds scan_en at 0, which keeps repair_design off its net
# of some 6,400 scan flops. The hold is lifted for the repair, so that the net
# gets its buffer tree for shift, and put back for the reports.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# PORT BUFFERS
# Each port that switches meets a buffer of its own. buffer_ports passes over
# inputs that the SDC holds constant (scan_in, scan_mode), so those get one
# from insert_buffer. Clock ports are left to the tree, and ports that no
# logic reads to themselves.
buffer_ports -inputs -outputs
set buffered 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {core_clk csr_clk}} continue
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lassign [flow::box_um [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]] x y
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name input_buffer_$buffered
  incr buffered
}
puts "place: $buffered held inputs buffered by insert_buffer"

# The table read multiplexers share select lines of 60 to 80 loads, whose
# slew the placement and global-route estimates read far below the routed
# value. A fanout limit of the flow's own makes them trees here.
set_max_fanout 24 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SPARE CELLS
# The groups are legalized with the logic and then locked, so that no later
# legalization moves them. Their list is the reference of the spare check.
source flow/vlt/spares.tcl
detailed_placement
check_placement -verbose
set spare_list [open $build/spares.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  puts $spare_list "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
close $spare_list
global_connect
flow::check_supplies
flow::write_stage $build/3_place.odb

# REPORTS
estimate_parasitics -placement
flow::report 3_place_area.rpt {
  report_design_area
}
flow::report 3_place_timing.rpt {
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
flow::report 3_place_design.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# PICTURE
# The picture is drawn from the DEF by klayout after this session.
write_def $build/3_place.def

# CONGESTION
# A global route gives the overflow figure for the report only. Its guides
# are not kept in the stage database.
flow::report 3_place_route.rpt {
  global_route -verbose -allow_congestion -congestion_report_file $build/reports/3_place_congestion.rpt
}
