# clk_core tree below the trunk
# The tree builder splits its upper levels in two and pads every branch to the deepest with delay buffers, so its
# clk_core paths crossed 14 to 21 cells (run route-003af38). Here every sink sits behind the same stages: a leaf
# buffer for at most eight sinks, a drive buffer for the leaves of at most 64 sinks, the clock gate or a stand-in
# for it, and levels of at most eight and then four loads up to the trunk.
set ::tree_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::tree_cells {}
set ::leaf_count 0

proc halve {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [halve [lrange $sorted 0 $half-1] $limit] [halve [lrange $sorted $half end] $limit]]
}

proc sink_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $iterm [expr {int($x)}] [expr {int($y)}]]
}

# One buffer at the centre of its loads, driving them from a net of its own. Returns the buffer's input pin.
proc tree_buffer {master name points} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach point $points {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend ::tree_cells $buffer
    return [list [$buffer findITerm A] $x $y]
}

# sinks on both sides of an SRAM
# The halving does not see the macros. On run route-a213129 a leaf took the store SRAM's two clock pins below the
# macro and two registers above it, and its wire around the macro gave them 150.3 ps of clock slew at the typical
# corner (limit 150 ps). A leaf whose sinks do not all see its centre without crossing an SRAM is split along the
# side of the first SRAM in the way, and each part is checked again.
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set shrink [$block getDbUnitsPerMicron]
        lappend ::macro_boxes [list [expr {[$box xMin] + $shrink}] [expr {[$box yMin] + $shrink}] \
            [expr {[$box xMax] - $shrink}] [expr {[$box yMax] - $shrink}]]
    }
}

proc blocking_macro {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    set x [expr {double($x) / [llength $points]}]
    set y [expr {double($y) / [llength $points]}]
    foreach box $::macro_boxes {
        lassign $box x_min y_min x_max y_max
        foreach point $points {
            for {set step 0} {$step <= 32} {incr step} {
                set along_x [expr {[lindex $point 1] + ($x - [lindex $point 1]) * $step / 32.0}]
                set along_y [expr {[lindex $point 2] + ($y - [lindex $point 2]) * $step / 32.0}]
                if {$along_x > $x_min && $along_x < $x_max && $along_y > $y_min && $along_y < $y_max} {
                    return $box
                }
            }
        }
    }
    return ""
}

proc side_groups {points kind} {
    set groups {}
    foreach group [halve $points 8] {
        set box [blocking_macro $group]
        if {$box eq "" || [llength $group] == 1} {
            lappend groups $group
            continue
        }
        lassign $box x_min y_min x_max y_max
        set below [lmap point $group {expr {[lindex $point 2] <= $y_min ? $point : [continue]}}]
        set above [lmap point $group {expr {[lindex $point 2] >= $y_max ? $point : [continue]}}]
        if {[llength $below] > 0 && [llength $above] > 0} {
            set middle [expr {($y_min + $y_max) / 2}]
            set axis 2
        } else {
            set middle [expr {($x_min + $x_max) / 2}]
            set axis 1
        }
        set near [lmap point $group {expr {[lindex $point $axis] < $middle ? $point : [continue]}}]
        set far [lmap point $group {expr {[lindex $point $axis] >= $middle ? $point : [continue]}}]
        if {[llength $near] == 0 || [llength $far] == 0} {
            set sorted [lsort -integer -index $axis $group]
            set half [expr {[llength $sorted] / 2}]
            set near [lrange $sorted 0 $half-1]
            set far [lrange $sorted $half end]
        }
        puts "clock_tree: a $kind of [llength $group] loads across an SRAM split into [llength $near] and [llength $far]"
        dict incr ::splits $kind
        lappend groups {*}[side_groups $near $kind] {*}[side_groups $far $kind]
    }
    return $groups
}

# leaves and drive buffers
# Each group of at most 64 registers gets leaf buffers for at most eight registers each and drive buffers for at
# most eight leaves. An ungated group's leaves are split along an SRAM as its sinks are, so a leaf split off across
# an SRAM gets a drive on its own side, behind a stand-in of its own. Driven from its group's drive below the store
# SRAM, the leaf of u_store.write_data[26] and [27] had the wire round the macro at its input, and they were the
# latest sinks at the slow corner (2.581 ns, run route-f50857c before its ECO). One stand-in that drove two drives
# put them 0.1 ns behind the others (placement estimate). A gated group keeps one drive, and keeps its leaves as
# halved where its split leaves would number more than eight, since its gate would drive both. Returns the drive
# buffers' input pins.
set ::splits [dict create leaf 0 drive 0]
set ::kept_leaves 0
proc register_group {name points gated} {
    set splits [dict get $::splits leaf]
    set groups [side_groups $points leaf]
    if {[llength $groups] > 8 && $gated} {
        dict set ::splits leaf $splits
        puts "clock_tree: $name keeps its leaves across an SRAM, since its split leaves would number [llength $groups]"
        incr ::kept_leaves
        set groups [halve $points 8]
    }
    set leaves {}
    foreach group $groups {
        lappend leaves [tree_buffer $::leaf_master ctree_leaf_$::leaf_count $group]
        incr ::leaf_count
    }
    if {$gated} {
        return [list [tree_buffer $::tree_master ${name}_drive $leaves]]
    }
    set parts [side_groups $leaves drive]
    if {[llength $parts] == 1} {
        return [list [tree_buffer $::tree_master ${name}_drive $leaves]]
    }
    set index 0
    return [lmap part $parts {
        tree_buffer $::tree_master ${name}_drive[incr index] $part
    }]
}

# clk_core SRAM clock pins join the ungated registers
set held {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    if {$net_name eq [$root_net getName]} {
        $iterm connect $root_net
    } else {
        lappend held $entry
    }
}
set ::sram_clock_pins $held

# gated registers
set upper {}
set gate_count 0
foreach load [$root_net getITerms] {
    if {[$load isOutputSignal] || ![string match sg13g2_slgcp_* [[[$load getInst] getMaster] getName]]} {
        continue
    }
    set gate [$load getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set points [lmap iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        sink_point $iterm
    }]
    set drives {}
    foreach group [halve $points $::env(CTS_GATE_SINKS)] {
        foreach drive [register_group ctree_gate_$gate_count $group 1] {
            set input [lindex $drive 0]
            $input disconnect
            $input connect $gated_net
            lappend drives $drive
        }
        incr gate_count
    }
    # The gate copy moves from its registers' centroid to its drive buffer, since its one-size cell loses about
    # 7 ps for every 10 um of wire to the drive's input.
    if {[llength $drives] == 1} {
        lassign [lindex $drives 0] input x y
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    }
    lappend upper [sink_point $load]
}

# ungated registers
# They are grouped as a clock gate's registers are, and a stand-in gives them about the delay of a gate.
set points [lmap iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    sink_point $iterm
}]
set stand_in_master [[ord::get_db] findMaster sg13g2_buf_1]
set pad_count 0
set stand_ins 0
foreach group [split_group $points $span] {
    set index 0
    foreach drive [register_group ctree_pad_$pad_count $group 0] {
        lappend upper [tree_buffer $stand_in_master ctree_pad_${pad_count}_first[incr index] [list $drive]]
        incr stand_ins
    }
    incr pad_count
}

# levels above the gates
set level 0
while {[llength $upper] > ($level == 0 ? 8 : 2)} {
    incr level
    set next {}
    set index 0
    foreach group [halve $upper [expr {$level == 1 ? 8 : 4}]] {
        lappend next [tree_buffer $::tree_master ctree_level${level}_$index $group]
        incr index
    }
    set upper $next
}
foreach point $upper {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $root_net
}
puts "clock_tree: $gate_count gate drive buffers, $pad_count ungated groups behind $stand_ins stand-ins, $::leaf_count\
    leaves ([dict get $::splits leaf] leaf and [dict get $::splits drive] drive splits at SRAMs, $::kept_leaves groups\
    kept whole), $level levels above the gates, [llength $upper] loads on [$root_net getName]"

# trunk end
# The trunk is laid to the sinks' centroid, but the top level sits at the centres of the two halves. On run
# route-f50857c's placement the centroid lay south of both the multiplexer and the western top-level buffer, and
# the wire from the first trunk buffer to that buffer ran 1,314 um where 1,054 um would do. The last trunk buffer
# moves to where the longest wire from the stage before it to a top-level buffer is shortest, with the branches as
# equal as a 10 um grid allows and nearest the centroid.
set trunk_end [[$root_net getFirstOutput] getInst]
lassign [[[[$trunk_end findITerm A] getNet] getFirstOutput] getAvgXY] found feed_x feed_y
lassign [$trunk_end getLocation] end_x end_y
set xs [concat $feed_x $end_x [lmap point $upper {lindex $point 1}]]
set ys [concat $feed_y $end_y [lmap point $upper {lindex $point 2}]]
proc longest_wire {x y feed_x feed_y points} {
    set branches [lmap point $points {expr {abs($x - [lindex $point 1]) + abs($y - [lindex $point 2])}}]
    return [list [expr {abs($x - $feed_x) + abs($y - $feed_y) + [tcl::mathfunc::max {*}$branches]}] \
        [expr {[tcl::mathfunc::max {*}$branches] - [tcl::mathfunc::min {*}$branches]}]]
}
set before [lindex [longest_wire $end_x $end_y $feed_x $feed_y $upper] 0]
set step [expr {10 * $units}]
set best ""
for {set x [tcl::mathfunc::min {*}$xs]} {$x <= [tcl::mathfunc::max {*}$xs]} {incr x $step} {
    for {set y [tcl::mathfunc::min {*}$ys]} {$y <= [tcl::mathfunc::max {*}$ys]} {incr y $step} {
        lassign [longest_wire $x $y $feed_x $feed_y $upper] longest spread
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $longest < [lindex $best 0] || ($longest == [lindex $best 0] && ($spread < [lindex $best 1] \
            || ($spread == [lindex $best 1] && $distance < [lindex $best 2])))} {
            set best [list $longest $spread $distance]
            set best_x $x
            set best_y $y
        }
    }
}
set master [$trunk_end getMaster]
$trunk_end setLocation [expr {$best_x - [$master getWidth] / 2}] [expr {$best_y - [$master getHeight] / 2}]
puts [format "clock_tree: %s moved from (%.0f %.0f) to (%.0f %.0f), longest wire to the top level %.0f to %.0f um" \
    [$trunk_end getName] [expr {double($end_x) / $units}] [expr {double($end_y) / $units}] \
    [expr {double($best_x) / $units}] [expr {double($best_y) / $units}] [expr {double($before) / $units}] \
    [expr {double([lindex $best 0]) / $units}]]

# level buffers on the shortest paths
# The halving puts each buffer above the gates at the centre of its loads, which can lie well off the way from
# its driver: on the placement of commit 7b39524 a level-3 buffer 546 um from the trunk end was reached through the
# level-4 buffer at the centre of its half, over 1,656 um, and its sinks were the latest. From the top level down,
# each buffer moves to the point where the longest path from its driver through it to a load is shortest, then to
# where its own wire and its branch of the driver's wire are shortest together, and then to the point nearest its old
# place. Its own wire alone drew it towards its loads and lengthened the net above (1.951 against 2.024 ns nominal,
# flow's wires, tree alone).
set path_moves 0
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}
set level_buffers {}
foreach buffer $::tree_cells {
    if {[regexp {^ctree_level(\d+)_} [$buffer getName] -> buffer_level]} {
        lappend level_buffers [list $buffer $buffer_level]
    }
}
foreach entry [lsort -integer -decreasing -index 1 $level_buffers] {
    set buffer [lindex $entry 0]
    lassign [pin_point [[[$buffer findITerm A] getNet] getFirstOutput]] feed_x feed_y
    set loads [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [pin_point $iterm] : [continue]}
    }]
    set xs [concat $feed_x [lmap point $loads {lindex $point 0}]]
    set ys [concat $feed_y [lmap point $loads {lindex $point 1}]]
    lassign [$buffer getLocation] old_x old_y
    set old_x [expr {$old_x + [[$buffer getMaster] getWidth] / 2}]
    set old_y [expr {$old_y + [[$buffer getMaster] getHeight] / 2}]
    set step [expr {10 * $units}]
    set best ""
    for {set x [tcl::mathfunc::min {*}$xs]} {$x <= [tcl::mathfunc::max {*}$xs]} {incr x $step} {
        for {set y [tcl::mathfunc::min {*}$ys]} {$y <= [tcl::mathfunc::max {*}$ys]} {incr y $step} {
            set feed [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
            set branches [lmap point $loads {expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}}]
            set key [list [expr {$feed + [tcl::mathfunc::max {*}$branches]}] \
                [expr {$feed + [tcl::mathop::+ {*}$branches]}] [expr {abs($x - $old_x) + abs($y - $old_y)}]]
            if {$best eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && \
                ([lindex $key 1] < [lindex $best 1] || ([lindex $key 1] == [lindex $best 1] && \
                [lindex $key 2] < [lindex $best 2])))} {
                set best $key
                set best_x $x
                set best_y $y
            }
        }
    }
    if {[lindex $best 2] > $step} {
        $buffer setLocation [expr {$best_x - [[$buffer getMaster] getWidth] / 2}] \
            [expr {$best_y - [[$buffer getMaster] getHeight] / 2}]
        incr path_moves
    }
}
puts "clock_tree: $path_moves level buffers moved onto the shortest paths from their drivers"

lappend fixed {*}$::tree_cells

# the tree builder makes only the other clocks' trees
set other_roots {}
foreach mux_name {u_ctl_clock_mux.u_mux u_adc_clock_mux.u_mux u_sys_clock_mux.u_mux} {
    lappend other_roots [[[$block findInst $mux_name] findITerm X] getNet]
}
lappend other_roots [[$block findBTerm scan_clk] getNet]
set other_nets {}
foreach net $other_roots {
    lappend other_nets [$net getName]
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match sg13g2_slgcp_* [[[$load getInst] getMaster] getName]]} {
            lappend other_nets [[[[$load getInst] findITerm GCLK] getNet] getName]
        }
    }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $other_nets]]
puts "clock_tree: the tree builder takes [join $other_nets {, }]"
