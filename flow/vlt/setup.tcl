set platform $::env(FLOW_HOME)/platforms/asap7
set kit [flow::env KIT_DIR build/kit]

# TECHNOLOGY AND CELLS
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
}

# TIMING LIBRARIES
# The fakeram views are typical only. The SDC derates them by 10% instead.
define_corners ss ff
foreach {corner list} {ss SS.list ff FF.list} {
  flow::require $kit/lib/$list
  set files [split [string trim [read [open $kit/lib/$list]]] "\n"]
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    lappend files $kit/lib/$macro.lib
  }
  foreach file $files {
    flow::require $file
    read_liberty -corner $corner $file
  }
}

# NETLIST
if {[ord::get_db_block] eq "NULL"} {
  set netlist [flow::env NETLIST]
  flow::require $netlist
  read_verilog $netlist
  link_design vlt
}

# WIRE PARASITICS
# The platform's clock estimate (51 ohm/um) is an average over M1 to M7. The
# tree is built on M5 and above, so clocks take M5's values.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The kit has no resistance for M8 and M9, and the grid analysis stops without
# one (PSM-0021). They take M7's sheet resistance of 0.401 ohm, the value that
# sign-off uses, as 10.025 ohm/um at their 0.04 um default width.
set_layer_rc -layer M8 -resistance 1.0025E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0025E-02 -capacitance 1.47030E-01

# CELL CHOICE
# DFFHQx4 has no scan twin and the asynchronous flops cannot be scanned, so
# neither may come back through repair. Flops and clock gates stay LVT.
set_dont_use [get_lib_cells {*x1p*_ASAP7_* *xp*_ASAP7_*}]
set_dont_use [get_lib_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}]
foreach flavour {R SL} {
  set_dont_use [get_lib_cells "DFF*_ASAP7_75t_$flavour SDF*_ASAP7_75t_$flavour ICG*_ASAP7_75t_$flavour"]
}

# ROUTING LAYERS
# Signals and clocks use M2 to M7, M1 holds the cell pins, and M8 and M9 carry
# the power grid only. The layers need tracks, so the floorplan sets them
# again once it has made them.
set routing_layers M2-M7
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $routing_layers -clock $routing_layers
}

# PLACEMENT PADDING
# Every detailed placement keeps one site free on each side of a cell, so
# that neighbouring pins on M1 leave the router room for its M2 access
# (see the global placement in place.tcl).
set_placement_padding -global -left 1 -right 1
