source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/extract.tcl
source flow/lib/stream.tcl
flow::threads

set build [flow::env BUILD]
set input [flow::env FINISH_INPUT $build/7_4_left.odb]
flow::require $input
read_db $input

# FILL
# The same fill as the flow's, of all three flavours. The supply pins on M9
# come with the signed-off database and are left as they are.
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement
global_connect
flow::unique_net_names

# DATABASE, NETLIST AND GDS
flow::write_stage $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $build/6_final.v
flow::stream_gds $build/6_final.def $build/6_final.gds $build/6_final.png
