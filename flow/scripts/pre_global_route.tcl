# Metal2 carries most pin access, so it keeps the most room for detailed routing. These figures apply to global
# routing only; placement keeps the floorplan's flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# lockup tie nets
# Each lockup latch's tie cell and its net were given one name, which a Verilog netlist cannot hold, since
# instances and nets share one name space there. The nets take a name of their own.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match scan_lockup_*_tie $name] && [$block findInst $name] ne "NULL"} {
        $net rename ${name}_high
    }
}
