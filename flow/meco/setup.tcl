source flow/eco/setup.tcl

# ROUTING LAYERS
# The patch's nets stay on M2 to M4, so that the masks above V3 keep every
# shape.
set_routing_layers -signal M2-M4 -clock M2-M7
