source flow/eco/setup.tcl

# ROUTING LAYERS
# The flow's signal layers, M2 to M7. With M2 to M4 alone the router stopped
# on the old guides of the nets that gain a pin (DRT-0155, guide on M5), so
# the masks that a change touches are measured afterwards instead.
set_routing_layers -signal M2-M7 -clock M2-M7
