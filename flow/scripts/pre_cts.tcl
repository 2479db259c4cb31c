set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# sram clock pins
# The tree builder gives macro sinks a tree of their own, which clocks the SRAMs ahead of their registers. Their
# clock pins leave the net here. clk_core's rejoin it as sinks of the flow's own tree, and the others join leaf nets
# of their clock's register tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin ni {A_CLK B_CLK} || $net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"

# root multiplexer at the port
# The tree builder moves an unfixed root driver to the middle of its sinks, which leaves about a millimetre of
# unbuffered wire on the port. The multiplexer stays beside the clk_core pin instead, fixed.
set port [$block findBTerm clk_core]
set root_mux [[lindex [[$port getNet] getITerms] 0] getInst]
set root_net [[$root_mux findITerm X] getNet]
set pin_box [$port getBBox]
set core [$block getCoreArea]
source flow/scripts/l_outline.tcl
set core_notch_x [expr {int([dict get [l_outline] core_notch_x] * $units)}]
set mux_width [[$root_mux getMaster] getWidth]
if {[$pin_box yMax] <= [$core yMin]} {
    set mux_x [expr {max([$core xMin], [$pin_box xCenter] - $mux_width / 2)}]
    set mux_y [$core yMin]
} else {
    set mux_x [expr {$core_notch_x - $mux_width}]
    set mux_y [expr {[$pin_box yCenter] - [[$root_mux getMaster] getHeight] / 2}]
}
$root_mux setLocation $mux_x $mux_y
$root_mux setPlacementStatus PLACED
set fixed [list $root_mux]

# clock gates near their registers
# Each gate is cloned once for every compact group of its registers and placed at the group's centroid, so that
# no gated branch starts far from its sinks. A group is split at its widest gap, or else at the median, along its
# longer side until no side exceeds CTS_GATE_SPAN.
set span [expr {$::env(CTS_GATE_SPAN) * $units}]
proc split_group {group span} {
    set limit $::env(CTS_GATE_SINKS)
    set xs {}
    set ys {}
    foreach sink $group {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {(max($width, $height) <= $span && [llength $group] <= $limit) || [llength $group] < 2} {
        return [list $group]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set cut [expr {[llength $sorted] / 2}]
    set widest 0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set widest_at $index
        }
    }
    if {$widest > $span / 4} {
        set cut $widest_at
    }
    return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $span] \
        [split_group [lrange $sorted $cut end] $span]]
}

set clones 0
set gates {}
foreach load [$root_net getITerms] {
    set gate [$load getInst]
    if {[$load isOutputSignal] || ![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
        continue
    }
    lappend gates $gate
}
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [split_group $sinks $span]]
    set index 0
    foreach group $groups {
        set x 0
        set y 0
        foreach sink $group {
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$index == 0} {
            set copy $gate
        } else {
            set name "[$gate getName]_clone$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
        $copy setPlacementStatus PLACED
        lappend fixed $copy
        incr index
    }
}
puts "pre_cts: [llength $gates] clock gates, $clones clones for sinks more than $::env(CTS_GATE_SPAN) um apart"

# trunk to the centroid
# A chain of clock buffers carries clk_core from the multiplexer to the centroid of its sinks, where the tree
# builder starts. Left to itself, the builder drives that wire from the multiplexer unbuffered.
set sum_x 0
set sum_y 0
set count 0
foreach load [$root_net getITerms] {
    if {[$load isOutputSignal]} {
        continue
    }
    lassign [$load getAvgXY] found x y
    set weight 1
    set output [[$load getInst] findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set weight [expr {[llength [[$output getNet] getITerms]] - 1}]
    }
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    incr count $weight
}
set centroid_x [expr {$sum_x / $count}]
set centroid_y [expr {$sum_y / $count}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set step [expr {$::env(CTS_TRUNK_DISTANCE) * $units}]
set length [expr {abs($centroid_x - $mux_x) + abs($centroid_y - $mux_y)}]
set stages [expr {max(1, int(ceil(double($length) / $step))) + 1}]
set mux_output [$root_mux findITerm X]
$mux_output disconnect
set previous_net [odb::dbNet_create $block trunk_0_[$root_net getName]_net]
$previous_net setSigType CLOCK
$mux_output connect $previous_net
for {set index 1} {$index <= $stages} {incr index} {
    set buffer [odb::dbInst_create $block $trunk_master trunk_${index}_[$root_net getName]]
    set fraction [expr {double($index - 1) / ($stages - 1)}]
    set along [expr {$fraction * $length}]
    set rise [expr {$centroid_y - $mux_y}]
    if {$along <= abs($rise)} {
        set x $mux_x
        set y [expr {$mux_y + ($rise >= 0 ? $along : -$along)}]
    } else {
        set x [expr {$mux_x + ($centroid_x >= $mux_x ? 1 : -1) * ($along - abs($rise))}]
        set y $centroid_y
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    if {$index < $stages} {
        # a net takes no instance's name, since a Verilog netlist keeps both in one name space
        set previous_net [odb::dbNet_create $block trunk_${index}_[$root_net getName]_net]
        $previous_net setSigType CLOCK
    } else {
        set previous_net $root_net
    }
    [$buffer findITerm X] connect $previous_net
    lappend fixed $buffer
}
puts [format "pre_cts: trunk of %d buffers over %.0f um to (%.0f %.0f)" $stages [expr {double($length) / $units}] \
    [expr {double($centroid_x) / $units}] [expr {double($centroid_y) / $units}]]

source flow/scripts/clock_tree.tcl

# legalise and fix
# The tree builder moves and clones any clock driver that is not fixed, so the multiplexer, the gates and the
# trunk are fixed once the placer has made them legal.
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}
