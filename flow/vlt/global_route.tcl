source flow/lib/flow.tcl
source flow/lib/route.tcl
flow::threads

set build [flow::env BUILD]
set input [flow::env ROUTE_INPUT $build/4_cts.odb]
flow::require $input
read_db $input
source flow/vlt/setup.tcl

set func_sdc [flow::env FUNC_SDC constraints/vlt_func.sdc]
flow::require $func_sdc
set ::clock_tree_built 1
source $func_sdc

set reports [file join $build reports]
file mkdir $reports

# ROUTING LAYERS
# The layers and reserves of the global route (flow/vlt/route_layers.tcl),
# which the clock report reads too when it judges a tree at global route.
source flow/vlt/route_layers.tcl

# GLOBAL ROUTE
# Overflow stops the run here, with the congestion map written, because a
# detailed route on top of it would not finish clean. The router's table of
# demand and overflow by layer goes to the report.
pin_access
set output ""
set failed [catch {
  tee -variable output {global_route -congestion_report_file $reports/5_congestion.rpt -verbose}
} message]
set overflow_table "no congestion table in the router's output"
regexp {Final congestion report:\n(.*?\nTotal[^\n]*)} $output -> overflow_table
if {$failed} {
  flow::write_stage $build/5_global_failed.odb
  puts $overflow_table
  utl::error FLW 40 "global routing overflows ($message), congestion in $reports/5_congestion.rpt"
}

estimate_parasitics -global_routing
flow::report 5_global_route.rpt {
  puts $overflow_table
  puts ""
  puts "after global route, before repair"
  flow::timing_summary
}

# REPAIR
# Global-route parasitics are closer to the final wires than the placement
# estimate. Each repair is followed by legalisation and an incremental route
# of the nets it touched.
set setup_margin 30
set hold_margin 10

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -verbose
set hold_buffers [flow::repair_hold $hold_margin $setup_margin]
set shift_hold_buffers [flow::repair_shift_hold $hold_margin]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_timing.rpt
check_placement
global_connect
estimate_parasitics -global_routing

# BRANCH BALANCE ON THE GLOBAL ROUTES
# With CLOCK_GRT_BALANCE=1 (tree attempt t8, for the skew-balanced tree),
# the branches are balanced again here, on the global routes after repair,
# with the clock stage's pads and procedure (flow/lib/clock_balance.tcl),
# and setup and hold are repaired again. Off by default.
set grt_pads 0
if {[flow::env CLOCK_GRT_BALANCE 0]} {
  source flow/lib/clock_balance.tcl
  set block [ord::get_db_block]
  set pad_cell [flow::env CTS_PAD_CELL BUFx12_ASAP7_75t_L]
  set pad_step [flow::env CTS_PAD_STEP 30.0]
  set pad_tolerance [flow::env CTS_PAD_TOLERANCE 10.0]
  set pads 0
  set grt_pads [flow::balance_branches ss {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }]
  repair_timing -setup -setup_margin $setup_margin -verbose
  incr hold_buffers [flow::repair_hold $hold_margin $setup_margin]
  incr shift_hold_buffers [flow::repair_shift_hold $hold_margin]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_congestion_balance.rpt
  check_placement
  global_connect
  estimate_parasitics -global_routing
}

flow::report 5_repair.rpt {
  puts "after global route and repair"
  flow::timing_summary
  puts "hold buffers added here: $hold_buffers functional, $shift_hold_buffers on the scan chains"
  puts "clock pads added here: $grt_pads"
}
flow::write_stage $build/5_1_grt.odb
