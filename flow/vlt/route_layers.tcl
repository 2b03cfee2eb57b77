# ROUTING LAYERS
# Clocks stay on M4 to M7, whose resistance is near the M5 value that the
# tree was built with. Demand is highest on M2 to M4, where the cell pins'
# vias, the rails and the macro pins take tracks, and M2 held most of the
# detailed router's violations (run grid-g1: 7,335 of 13,375 after its first
# iteration, with 38% of M2 and 29% of M3 used at 0.45 and 0.3). The
# reserve is largest on M2 and M3, so that crossings move up and the
# detailed router finds room for pin access. M5 to M7 keep a small reserve.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
