source $::env(PLATFORM_DIR)/setRC.tcl

# wire capacitance by corner
# Sign-off scales extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one, so the flow
# estimates and repairs against the same wires.
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer resistance capacitance} {
        Metal2 2.53519E-03 1.69121E-04
        Metal3 1.54329E-03 1.82832E-04
        Metal4 6.31424E-04 1.66454E-04
        Metal5 6.84051E-04 8.57431E-05
    } {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
