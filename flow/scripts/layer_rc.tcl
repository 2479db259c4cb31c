source $::env(PLATFORM_DIR)/setRC.tcl

# wires by corner
# Sign-off scales extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one, so the flow
# estimates and repairs against the same wires. The platform's resistances are three to six times what the
# extraction gives: a 1.5 mm clock net of run route-2ab6585 read 2.68 kohm in the flow and 1.36 kohm, vias
# included, in sign-off's parasitics, which hid 0.36 ns of hold shortfall at the ring SRAM write inputs. The
# routing layers take the extraction rules' 0.44 ohm/um at minimum width and each cut the technology's 20 ohm.
# An estimate without layers takes that net's 0.91 ohm/um, vias included. The layers' capacitance is a
# least-squares fit of the extracted capacitance of 1,000 routed signal nets of that run to their lengths on
# each layer. The platform's Metal5 figure was half the fit, so the flow estimated long Metal5 nets' slew at half.
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer capacitance} {
        Metal2 1.47E-04
        Metal3 1.65E-04
        Metal4 1.54E-04
        Metal5 1.72E-04
    } {
        set_layer_rc -corner $corner -layer $layer -resistance 4.4E-04 -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 9.1E-04 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 9.1E-04 -capacitance [expr {1.44812E-04 * $scale}]
}
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-02
}
set_layer_rc -via TopVia1 -resistance 4.0E-03
