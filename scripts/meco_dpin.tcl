# The setup slack at SS and hold slack at FF of the reserved VID's drop bit
# (s5_result[17]_reg/D), functional mode, extracted with the updated rules.
# TIMING_DATABASE and TIMING_SPEF name the database and its SPEF; run from
# the project's root with BUILD and KIT_ECO_DIR set as for flow/eco/timing.tcl.
# Slacks print in the kit's unit (ps).
source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/extract.tcl
flow::threads
read_db [flow::env TIMING_DATABASE]
flow::unique_net_names
source flow/eco/setup.tcl
flow::read_parasitics [flow::env TIMING_SPEF] constraints/vlt_func.sdc
set pin [get_pins {s5_result[17]_reg/D}]
foreach corner {ss ff} side {max min} {
  set p [find_timing_paths -to $pin -path_delay $side -scenes $corner]
  puts "dpin: $corner $side slack [format %.1f [expr {[get_property $p slack] * 1.0}]]"
}
