# ROUTE PROBE
# Runs the detailed router's first iterations only, on a copy of a global-
# routed database, and writes the markers of each. It judges a floorplan or
# placement change by the violations that the router leaves, by layer and by
# place, before a full route is spent on it. Nothing is written back.
#   PROBE_INPUT       global-routed database (5_1_grt.odb)
#   PROBE_REPORTS     folder for the marker files
#   PROBE_ITERATIONS  iterations to run (1 by default)
source flow/lib/flow.tcl
source flow/lib/route.tcl
flow::threads

set input [flow::env PROBE_INPUT]
set reports [flow::env PROBE_REPORTS]
set iterations [flow::env PROBE_ITERATIONS 1]
flow::require $input
read_db $input
source flow/vlt/setup.tcl
if {![grt::have_routes]} {
  utl::error FLW 44 "$input holds no global route"
}
file mkdir $reports
set started [clock seconds]
detailed_route -output_drc $reports/probe_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $iterations -verbose 1
puts [format "probe: %d violations after %d iterations, %d s" \
  [drt::detailed_route_num_drvs] $iterations [expr {[clock seconds] - $started}]]
