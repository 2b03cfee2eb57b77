source flow/lib/flow.tcl
source flow/lib/route.tcl
source flow/lib/stream.tcl
source flow/lib/extract.tcl
flow::threads

set build [flow::env BUILD]
set input [flow::env FINISH_INPUT $build/8_1_patch.odb]
flow::require $input
read_db $input
flow::unique_net_names

# DATABASE, NETLIST AND GDS
# The fill of the start database stays in place, since a metal-only change
# moves no cell.
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
flow::write_stage $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $build/6_final.v
flow::stream_gds $build/6_final.def $build/6_final.gds $build/6_final.png
