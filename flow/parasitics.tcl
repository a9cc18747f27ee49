# WIRE PARASITICS
# Capacitance per layer is fitted to the extraction of the first routed design (runs/parasitic_correlation.rst). The
# figures are those of the slow corner, which carry sign-off's scale of 1.12, and are scaled to the typical and fast
# corners. Metal5 extracts at 2.7 times the platform's figure, since it runs beside the grid's straps. Resistance
# stays the platform's, which lumps the vias into the wire.
set wire_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set wire_resistance {8.54576E-03 2.53519E-03 1.54329E-03 6.31424E-04 6.84051E-04}
set wire_capacitance {1.50E-04 1.93E-04 2.05E-04 2.04E-04 2.34E-04}

# Placement sees Steiner trees. Routed nets were 5% longer on the whole and 1.5 to 1.8 times longer over 800 um,
# where they go round the SRAM block, so the signal figure is the extracted 0.204 fF/um with 8% added.
set signal_capacitance 2.20E-04

# Clock nets route on Metal3 to Metal5, across on Metal3 and Metal5 and up on Metal4.
set clock_across_capacitance 1.96E-04
set clock_up_capacitance 1.88E-04

# A session with one corner reads the slow libraries alone.
set corner_scales {slow 1.0 typ 0.893 fast 0.786 default 1.0}
foreach corner [sta::scenes] {
  set scale [dict get $corner_scales $corner]
  foreach layer $wire_layers resistance $wire_resistance capacitance $wire_capacitance {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {$scale * $signal_capacitance}]
  set_wire_rc -corner $corner -clock -h_resistance 1.11e-3 -h_capacitance [expr {$scale * $clock_across_capacitance}] \
    -v_resistance 0.631e-3 -v_capacitance [expr {$scale * $clock_up_capacitance}]
}
