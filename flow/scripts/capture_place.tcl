# read capture at the pins
# Each SRAM read reaches its capture flop with no logic between, inside the macro's 6.4 ns clock-to-output, so
# every flop that DOUT drives (through repair buffers, if global placement added some) is moved onto the row next
# to its pin. Legalisation then keeps it in the channel that the pins face.
set block [ord::get_db_block]
set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]

proc capture_cells {net} {
    set cells {}
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {$pin eq "D" && [string match sg13g2_sdf* $master]} {
            lappend cells $inst
        } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
            lappend cells $inst {*}[capture_cells [[$inst findITerm X] getNet]]
        }
    }
    return $cells
}

set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    foreach pin [$macro getITerms] {
        if {![string match *_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        lassign [$pin getAvgXY] found x y
        foreach cell [capture_cells [$pin getNet]] {
            set width [[$cell getMaster] getWidth]
            set cell_y [expr {$pins_up ? $y + $row_height : $y - 2 * $row_height}]
            $cell setLocation [expr {$x - $width / 2}] $cell_y
            $cell setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "capture_place: $moved capture flops and buffers moved to their DOUT pins"
