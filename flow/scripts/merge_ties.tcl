# tie merge
# The floorplan gives every tied pin its own tie cell, mostly one tiehi for each RESET_B of a flop without a
# reset. Once the loads are placed, neighbouring pins share one tie, up to the library's fanout of 8, and the
# spare ties are removed. A pin joins a group only within the reach below of the group's first pin, so every
# tie net stays short.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_reach [expr {40 * $units}]
set tie_band [expr {round(7.56 * $units)}]

proc pin_center {pin} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set width [[[ord::get_db] findMaster $master] getWidth]
    set height [[[ord::get_db] findMaster $master] getHeight]
    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} {
            continue
        }
        # ties that drive a port stay as they are
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        lappend ties $inst
        foreach pin [$net getITerms] {
            if {[$pin getInst] ne $inst} {
                lassign [pin_center $pin] x y
                set row [expr {$y / $tie_band}]
                lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $pin $inst]
            }
        }
    }
    set ties_before [llength $ties]
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

    # Each group starts at the next free pin along a serpentine and takes the nearest free pins within reach.
    set buckets {}
    foreach load $loads {
        lassign $load row key x y
        dict lappend buckets [list [expr {$x / $tie_reach}] [expr {$y / $tie_reach}]] $load
    }
    set taken {}
    set groups {}
    foreach seed $loads {
        lassign $seed row key seed_x seed_y seed_pin
        if {[dict exists $taken $seed_pin]} {
            continue
        }
        set column [expr {$seed_x / $tie_reach}]
        set line [expr {$seed_y / $tie_reach}]
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set bucket [list [expr {$column + $dx}] [expr {$line + $dy}]]
                if {![dict exists $buckets $bucket]} {
                    continue
                }
                foreach load [dict get $buckets $bucket] {
                    lassign $load row key x y pin
                    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$distance <= $tie_reach && ![dict exists $taken $pin]} {
                        lappend near [list $distance $load]
                    }
                }
            }
        }
        set group {}
        foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_fanout - 1}]] {
            lappend group [lindex $entry 1]
            dict set taken [lindex $entry 1 4] 1
        }
        lappend groups $group
    }

    # one tie a group, moved to the middle of its loads
    set kept {}
    foreach group $groups {
        set tie ""
        foreach load $group {
            if {![dict exists $kept [lindex $load 5]]} {
                set tie [lindex $load 5]
                break
            }
        }
        if {$tie eq ""} {
            error "merge_ties: no spare $master for the group at [lrange [lindex $group 0] 2 3]"
        }
        set net [[$tie findITerm $port] getNet]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load row key x y pin owner
            if {$owner ne $tie} {
                $pin disconnect
                $pin connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        set size [llength $group]
        $tie setLocation [expr {$sum_x / $size - $width / 2}] [expr {$sum_y / $size - $height / 2}]
        $tie setPlacementStatus PLACED
        dict set kept $tie 1
    }

    # spare ties and their nets
    set removed 0
    foreach tie $ties {
        set net [[$tie findITerm $port] getNet]
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed
        } elseif {![dict exists $kept $tie]} {
            error "merge_ties: [$tie getName] still drives [expr {[llength [$net getITerms]] - 1}] pins but leads no group"
        }
    }

    # Every pin that was tied must still be tied to the same value, within the fanout limit.
    foreach load $loads {
        set net [[lindex $load 4] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
            error "merge_ties: [[[lindex $load 4] getInst] getName] is no longer tied by $master"
        }
        if {[llength [$net getITerms]] - 1 > $tie_fanout} {
            error "merge_ties: [$net getName] drives more than $tie_fanout pins"
        }
    }
    set area [expr {double($width) * $height * $removed / $units / $units}]
    puts [format "merge_ties: %s %d cells for %d pins, now %d, %d removed (%.0f um2)" \
        $master $ties_before [llength $loads] [expr {$ties_before - $removed}] $removed $area]
}
