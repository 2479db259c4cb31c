set block [ord::get_db_block]
set chain_count $::env(HOMAM_SCAN_CHAINS)

# Follows a clock pin back through clock gates and buffers to the clock mux at the root of its tree.
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_mux2_* { return [$inst getName] }
            sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock tree
set trees {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root $inst]
    set tree none
    foreach name {adc ctl sys core} {
        if {[string match "*u_${name}_clock_mux*" $root]} {
            set tree $name
        }
    }
    lassign [center $inst] x y
    dict lappend trees $tree [list $inst $x $y]
}
dict for {tree flops} $trees {
    puts "scan_stitch: $tree tree [llength $flops] flops"
}
if {[dict exists $trees none]} {
    error "scan_stitch: [llength [dict get $trees none]] scan flops have no clock mux at the root of their clock"
}

# Orders flops in 60 um bands, west to east and back, so that each link is short.
proc serpentine {flops} {
    set band [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set column [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $column $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# one sequence over all trees
# The trees follow one another only where the functional constraints already bound the step between them:
# clk_adc to clk_core, clk_core and clk_ctl both ways, and clk_core to clk_sys.
set core [serpentine [dict get $trees core]]
set half [expr {[llength $core] / 2}]
set sequence {}
foreach part [list \
    [serpentine [dict get $trees adc]] \
    [lrange $core 0 [expr {$half - 1}]] \
    [serpentine [dict get $trees ctl]] \
    [lrange $core $half end] \
    [serpentine [dict get $trees sys]]] {
    lappend sequence {*}$part
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
    return $inst
}

# Inserts a lockup latch after flop, open while its clock is low, and returns the net that the next flop takes.
proc lockup {flop name} {
    set near [center $flop]
    set latch [new_cell sg13g2_dllrq_1 $name $near]
    set tie [new_cell sg13g2_tiehi ${name}_tie $near]
    set tie_net [new_net ${name}_tie]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect [[$flop findITerm Q] getNet]
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    set output [new_net ${name}_q]
    [$latch findITerm Q] connect $output
    return $output
}

# ports
# scan_out is tied low in the RTL, so each bit gets a net of its own and the tie cells are removed.
proc output_net {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    set net [odb::dbNet_create $block scan_chain${chain}_out]
    $port connect $net
    if {[llength [$tied getBTerms]] == 0} {
        foreach pin [$tied getITerms] {
            if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$pin getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    return $net
}

proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# chains
set length [expr {int(ceil(double([llength $sequence]) / $chain_count))}]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A synchroniser's first stage must feed only the next stage, so no chain ends on one and none is the last flop
    # of a clock tree's part of a chain, where a lockup latch would take its output. Such a stage changes places
    # with the nearest flop before it on the same tree that is not a first stage itself (route-7c60ea1 had
    # u_ctl_reset_sync.stage[0] ahead of a latch, and the placement of commit 18e0eb1 put two first stages last).
    set last [llength $flops]
    while {[regexp {sync[^.]*\.stage\\?\[0\\?\]} [[lindex $flops [incr last -1]] getName]]} {}
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    for {set index 1} {$index < [llength $flops] - 1} {incr index} {
        set flop [lindex $flops $index]
        if {![regexp {sync[^.]*\.stage\\?\[0\\?\]} [$flop getName]] ||
            [clock_root $flop] eq [clock_root [lindex $flops $index+1]]} {
            continue
        }
        set other $index
        while {[incr other -1] >= 0 && [clock_root [lindex $flops $other]] eq [clock_root $flop] &&
            [regexp {sync[^.]*\.stage\\?\[0\\?\]} [[lindex $flops $other] getName]]} {}
        if {$other < 0 || [clock_root [lindex $flops $other]] ne [clock_root $flop]} {
            error "scan_stitch: [$flop getName] ends its tree's part of chain $chain and no flop before it on that tree can take its place"
        }
        set before [lindex $flops $other]
        set flops [lreplace [lreplace $flops $index $index $before] $other $other $flop]
        puts "scan_stitch: [$flop getName] changed places with [$before getName] in chain $chain"
    }

    set input_buffer [new_cell sg13g2_buf_4 scan_in_buffer_$chain [port_location "scan_in\[$chain\]"]]
    [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_net [new_net scan_chain${chain}_in]
    [$input_buffer findITerm X] connect $previous_net
    set previous ""
    foreach flop $flops {
        if {$previous ne "" && [clock_root $previous] ne [clock_root $flop]} {
            set previous_net [lockup $previous scan_lockup_${chain}_$lockups]
            incr lockups
        }
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous $flop
        set previous_net [[$flop findITerm Q] getNet]
    }

    set output_buffer [new_cell sg13g2_buf_4 scan_out_buffer_$chain [port_location "scan_out\[$chain\]"]]
    [$output_buffer findITerm A] connect $previous_net
    [$output_buffer findITerm X] connect [output_net $chain]
    puts "scan_stitch: chain $chain [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
puts "scan_stitch: $lockups lockup latches"

global_connect
