set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# sram clock pins
# Each SRAM clock pin joins the nearest leaf net of its clock's register tree that still has room under the
# fanout limit of 8, so the macro is clocked with the flops around it. The tree builder roots the register tree
# at a net of its own, named after the clock net with _regs.
foreach entry $::sram_clock_pins {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set root [$block findNet ${root_name}_regs]
    if {$root eq "NULL"} {
        set root [$block findNet $root_name]
    }
    set nets [list $root]
    set best ""
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        set branches 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                    incr branches
                }
            } else {
                incr registers
            }
        }
        if {$registers == 0 || $branches > 0 || [llength [$net getITerms]] > 8} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no leaf of [$root getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "post_cts: %s/%s on %s, driver %.0f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $units}]]
}

# registers on inner tree nets
# The tree builder hangs a few registers on nets of the level above the leaves, which run 350 to 500 um to the
# leaf buffers that they drive; those registers had 174 to 360 ps of clock slew at the typical corner against the
# limit of 150 ps (run route-7e7244e). Each such register moves to the nearest leaf net of the same tree that stays
# within the fanout of 8, when that leaf's buffer is nearer than the register's driver. Trees are told apart by the net above their first clkbuf_ buffer, so a register never
# changes between a gated and an ungated tree. The tree builder's dummy loads (clkload*) count for neither side.
proc tree_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]] || [$inst findITerm A] eq "NULL"} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}
set leaves [dict create]
set inner_registers {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set buffers 0
    set registers {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkload* [$inst getName]]} {
            continue
        } elseif {[string match sg13g2_buf_* $master]} {
            incr buffers
        } elseif {![string match sg13g2_slgcp_* $master] && ![string match RM_IHPSG13_* $master]} {
            lappend registers $load
        }
    }
    set root [tree_root $net]
    if {$buffers == 0} {
        dict lappend leaves $root $net
    } elseif {[llength $registers] > 0} {
        foreach load $registers {
            lappend inner_registers [list $load $root]
        }
    }
}
set moved 0
foreach entry $inner_registers {
    lassign $entry load root
    lassign [$load getAvgXY] found x y
    set best ""
    foreach leaf [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
        if {[llength [$leaf getITerms]] > 8} {
            continue
        }
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign [[[[$load getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
    if {$best eq "" || $best_distance >= abs($driver_x - $x) + abs($driver_y - $y)} {
        puts "post_cts: no nearer leaf with room for [[$load getInst] getName], left on [[$load getNet] getName]"
        continue
    }
    $load disconnect
    $load connect $best
    incr moved
}
puts "post_cts: [llength $inner_registers] registers on inner tree nets, $moved moved to leaf nets"

# wide clock nets
# The tree builder lets the root buffer of a small tree drive its whole first level, up to 32 branches (run
# route-2ab6585), against the Liberty's fanout of 8. Such a buffer is cloned instead of buffered, so the tree keeps
# its levels and latency. The loads are halved along their wider spread until every group has at most 8, and
# each clone is placed at its group's centre and drives that group.
proc load_groups {loads} {
    if {[llength $loads] <= 8} {
        return [list $loads]
    }
    set points [lmap load $loads {concat $load [lrange [$load getAvgXY] 1 2]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [load_groups [lrange $sorted 0 $half-1]] [load_groups [lrange $sorted $half end]]]
}

set wide_nets {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] > 8} {
        lappend wide_nets [list $net $loads]
    }
}
foreach entry $wide_nets {
    lassign $entry net loads
    set driver [[$net getFirstOutput] getInst]
    set input_net [[$driver findITerm A] getNet]
    set groups [load_groups $loads]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name [$driver getName]_split$index
        set clone [odb::dbInst_create $block [$driver getMaster] $name]
        set clone_net [odb::dbNet_create $block ${name}_net]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input_net
        [$clone findITerm X] connect $clone_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign [$load getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $load disconnect
            $load connect $clone_net
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
    }
    puts "post_cts: [$net getName] of [llength $loads] loads split over [llength $groups] copies of [$driver getName]"
}

# constraints on the built tree
set ::clock_tree_built 1
source $::env(HOMAM_SDC)
estimate_parasitics -placement

# Mean latency of a clock's register clock pins at the slow corner, in ns.
proc slow_latency {clock} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrivals $clock slow]} {
            lappend times [dict get $arrivals $clock slow]
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}

proc corner_slack {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "post_cts: %s setup wns %.3f tns %.1f, hold wns %.3f tns %.1f" $corner {*}$figures]
    }
}

source flow/scripts/skew_schedule.tcl

# clk_ctl latency
# The clk_ctl tree is far smaller than the clk_core tree, so buffers of the tree's own kind go in front of its
# root until the mean latencies at the slow corner agree within half a buffer. Buffers, unlike delay cells, keep
# the match at the fast corner.
set mux [$block findInst u_ctl_clock_mux.u_mux]
foreach load [[[$mux findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
        set buffer_cell [[[$load getInst] getMaster] getName]
    }
}
lassign [$mux getLocation] mux_x mux_y
set location [list [expr {double($mux_x) / $units}] [expr {double($mux_y) / $units}]]
set core_latency [slow_latency clk_core]
set ctl_latency [slow_latency clk_ctl]
set step 0.0
set inserted 0
while {$inserted < 40} {
    set gap [expr {$core_latency - $ctl_latency}]
    puts [format "post_cts: clk_core %.3f ns, clk_ctl %.3f ns after %d buffers" $core_latency $ctl_latency $inserted]
    if {$gap < max($step / 2, 0.02)} {
        break
    }
    set count [expr {$step > 0 ? max(1, int(round($gap / $step))) : 1}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net [[[$mux findITerm X] getNet] getName] -buffer_cell $buffer_cell -location $location -buffer_name ctl_match
    }
    estimate_parasitics -placement
    set latency [slow_latency clk_ctl]
    set step [expr {($latency - $ctl_latency) / $count}]
    set ctl_latency $latency
    incr inserted $count
}

# scan clock at the local trees
# In shift mode scan_clk reaches every tree through its root multiplexer. The clk_adc and clk_sys trees are small,
# so their registers, which hold most of the port registers, were clocked 1.6 to 1.8 ns before the clk_core
# registers in sign-off's shift timing at the slow corner (run route-4bca67b): outside the port skew that sign-off
# allows around the mean arrival, and the stream outputs changed before the mean scan_clk edge. Delay cells go on
# each of those two multiplexers' scan_clk inputs, which the functional clocks do not pass, until the mean scan_clk
# arrival at the tree's registers is within half a cell of the clk_core registers' at the slow corner. A fixed
# count of three, taken from the tree builder's clk_core tree, clocked the clk_sys registers 0.37 ns after the
# clk_core register that the port budgets refer to once the own tree had shortened it (fast corner, route-7c60ea1).
proc scan_latency {tree_clock} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock $tree_clock -clock_pins] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrivals scan_clk slow]} {
            lappend times [dict get $arrivals scan_clk slow]
        }
    }
    if {[llength $times] == 0} {
        error "post_cts: no scan_clk arrival at the $tree_clock registers"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}
set core_scan [scan_latency clk_core]
foreach {mux_name tree_clock} {u_adc_clock_mux.u_mux clk_adc u_sys_clock_mux.u_mux clk_sys} {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "post_cts: no clock multiplexer $mux_name"
    }
    lassign [$mux getLocation] mux_x mux_y
    set location [list [expr {double($mux_x) / $units}] [expr {double($mux_y) / $units}]]
    set tree_scan [scan_latency $tree_clock]
    set step 0.0
    set inserted 0
    while {$inserted < 6} {
        set gap [expr {$core_scan - $tree_scan}]
        puts [format "post_cts: scan_clk at clk_core registers %.3f ns, at %s registers %.3f ns after %d delay cells" \
            $core_scan $tree_clock $tree_scan $inserted]
        if {$gap < max($step / 2, 0.02)} {
            break
        }
        insert_buffer -load_pins [get_pins $mux_name/A1] -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
            -buffer_name scan_delay_[lindex [split $mux_name .] 0]
        estimate_parasitics -placement
        set latency [scan_latency $tree_clock]
        set step [expr {$latency - $tree_scan}]
        set tree_scan $latency
        incr inserted
    }
    puts "post_cts: $inserted delay cells on the scan_clk input of $mux_name"
}
estimate_parasitics -placement

# port budgets follow the new latency
source $::env(HOMAM_SDC)
estimate_parasitics -placement
corner_slack

repair_timing_helper

# rebuffer chains
# On the placement of commit 6b9a98e twenty buf_1 in series took s8_samples to s9_energy to -0.30 ns, and removing
# the 56 single-load rebuffer cells gave -0.13 ns before any new repair. They go, and repair runs once more.
source flow/scripts/rebuffer_chains.tcl
set chain [single_load_rebuffers]
puts "post_cts: [llength $chain] single-load rebuffer cells removed"
if {[llength $chain] > 0} {
    remove_buffers {*}$chain
    estimate_parasitics -placement
    corner_slack
    repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
corner_slack
