# Layer parasitics and long-life grade

# Vias
# Every cut takes the sign-off extraction's resistance.
set_layer_rc -via Via1 -resistance 0.020
set_layer_rc -via Via2 -resistance 0.020
set_layer_rc -via Via3 -resistance 0.020
set_layer_rc -via Via4 -resistance 0.020
set_layer_rc -via TopVia1 -resistance 0.004
set_layer_rc -via TopVia2 -resistance 0.0022

# Layers and wires, nominal
# The layer capacitance is per um of global route, which runs longer than the
# routed wire, and the wire figures are per um of placement estimate, vias
# included. Metal1 carries no routing and keeps the kit's figures.
set layer_rc {
  Metal1 8.546e-3 1e-10
  Metal2 0.445e-3 1.246e-4
  Metal3 0.445e-3 1.673e-4
  Metal4 0.436e-3 1.458e-4
  Metal5 0.442e-3 1.700e-4
}
set signal_rc {2.413e-3 1.665e-4}
set clock_rc {2.151e-3 1.544e-4}

# Scale the capacitance to each corner as sign-off scales the extraction
set corner_scale {slow 1.12 typ 1.0 fast 0.88}
foreach corner $::env(CORNERS) {
  set scale [dict get $corner_scale $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $scale}]
  set_wire_rc -corner $corner -clock -resistance [lindex $clock_rc 0] -capacitance [expr {[lindex $clock_rc 1] * $scale}]
}

# Long-life grade
# The flow writes its constraints out between stages, which drops the derates
# and transition limits, so each stage applies them again after reading them.
source constraints/long_life.tcl
