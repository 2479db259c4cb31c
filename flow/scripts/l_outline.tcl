# The L's corners in microns, read from the die and core polygons: the notch corner is the one vertex that lies
# on neither edge of the bounding box.
proc l_polygon {polygon} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set points [$polygon getPoints]
    set xs {}
    set ys {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend xs [expr {double([$point getX]) / $units}]
        lappend ys [expr {double([$point getY]) / $units}]
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set notch [list $right $top]
    foreach x $xs y $ys {
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set notch [list $x $y]
        }
    }
    return [list $left $bottom $right $top {*}$notch]
}

proc l_outline {} {
    set block [ord::get_db_block]
    set outline {}
    foreach prefix {die core} polygon [list [$block getDieAreaPolygon] [$block getCoreAreaPolygon]] {
        foreach key {left bottom right top notch_x notch_y} value [l_polygon $polygon] {
            dict set outline ${prefix}_$key $value
        }
    }
    return $outline
}
