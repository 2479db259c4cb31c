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

# Metal5 room
# On the current RTL the global router ended with one track too many on Metal5 in three cells of one column at
# x = 554 to 562 um, y = 792 to 842 um, beside the ring strips, after 30 extra passes (the first global route
# after the clock tree of commit f0cb0d5), while Metal5 as a whole was 19% used. Metal5 keeps 10% of its tracks
# for detailed routing instead of the floorplan's 15%, which gives those cells one more track.
set_global_routing_layer_adjustment Metal5 0.10
