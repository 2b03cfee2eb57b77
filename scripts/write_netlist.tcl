source flow/lib/flow.tcl

set database [flow::env NETLIST_DATABASE]
flow::require $database
read_db $database

# Taps, fill and decap cells carry no logic and stay out.
set removed {TAPCELL_ASAP7_75t_L}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend removed ${name}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells $removed [flow::env NETLIST_OUTPUT]
