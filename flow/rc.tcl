# wire parasitics for the flow's estimates
# The values are fitted to the sign-off extraction of route-5's routed base, so that a global route predicts its timing.
# Capacitance is fitted per layer against the global route's own lengths. Global routes count pin access on Metal2
# at about twice the routed length, so the Metal2 value stands below the physical one. Resistance is physical.
# Capacitance is nominal here and takes the sign-off factor of each corner, and cuts get sign-off's 20 ohm.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

foreach corner $::env(CORNERS) {
    set scale [dict get $capacitance_scale $corner]

    # routing layers, kohm/um and pF/um
    set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -corner $corner -layer Metal2 -resistance 4.43E-04 -capacitance [expr {1.004E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal3 -resistance 4.42E-04 -capacitance [expr {1.479E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal4 -resistance 4.35E-04 -capacitance [expr {1.221E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal5 -resistance 4.40E-04 -capacitance [expr {1.688E-04 * $scale}]

    # cuts, kohm
    set_layer_rc -corner $corner -via Via1 -resistance 2.0E-02
    set_layer_rc -corner $corner -via Via2 -resistance 2.0E-02
    set_layer_rc -corner $corner -via Via3 -resistance 2.0E-02
    set_layer_rc -corner $corner -via Via4 -resistance 2.0E-02
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-03
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-03

    # placement estimates, from routed nets over 100 um with their cuts
    set_wire_rc -corner $corner -signal -resistance 1.725E-03 -capacitance [expr {1.561E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 1.981E-03 -capacitance [expr {1.467E-04 * $scale}]
}
