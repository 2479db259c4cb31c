set design $::env(SCAN_FLUSH_DESIGN)
set work $::env(SCAN_FLUSH_WORK)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# design
if {[string match *.odb $design]} {
    read_db $design
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach lef [lsort [glob $kit/sg13g2_sram/lef/*.lef]] {
        read_lef $lef
    }
    read_verilog $design
    link_design homam_sqr
}
set block [ord::get_db_block]

# netlist
set physical 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr physical
    }
}
puts "scan_flush: $physical fill, decap and antenna cells left out of the simulation"

# Verilog keeps instances and nets in one name space, and the simulator rejects a net that shares its name with
# an instance (the lockup latches' tie cells), so such nets are renamed in the simulated copy only.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name ${name}_net
        while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
            append new_name _
        }
        $net rename $new_name
        puts "scan_flush: net $name renamed $new_name, an instance has its name"
    }
}
write_verilog $work/netlist.v

proc output_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [list [$pin getNet] [expr {[[$pin getMTerm] getName] eq "Q_N"}]]
        }
    }
    return $nets
}

# Searches from a stage's outputs through buffers and inverters for the next scan input, lockup latch or scan port.
# Functional loads on the way are passed over, so a stage must lead to exactly one of them.
proc next_stages {starts} {
    set found {}
    set seen {}
    while {[llength $starts] > 0} {
        set starts [lassign $starts start]
        lassign $start net inverted
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach port [$net getBTerms] {
            if {[string match {scan_out\[*} [$port getName]]} {
                lappend found [list port $port $inverted]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set terminal [[$pin getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $terminal eq "SCD"} {
                lappend found [list flop $inst $inverted]
            } elseif {[string match sg13g2_dll* $master] && $terminal eq "D"} {
                lappend found [list latch $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d)_} $master]} {
                foreach output [output_nets $inst] {
                    lappend starts [list [lindex $output 0] $inverted]
                }
            } elseif {[string match sg13g2_inv_* $master]} {
                foreach output [output_nets $inst] {
                    lappend starts [list [lindex $output 0] [expr {!$inverted}]]
                }
            }
        }
    }
    return $found
}

# chains
set failures 0
set chains {}
set owner {}
for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set starts [list [list [$scan_in getNet] 0]]
    set previous [$scan_in getName]
    set flops 0
    set lockups 0
    set first ""
    set inverted 0
    while 1 {
        set next [next_stages $starts]
        if {[llength $next] == 0} {
            puts "scan_flush: FAIL chain $chain is cut after $previous"
            incr failures
            break
        }
        if {[llength $next] > 1} {
            puts "scan_flush: FAIL chain $chain forks after $previous into [join [lmap stage $next {[lindex $stage 1] getName}] {, }]"
            incr failures
            break
        }
        lassign [lindex $next 0] kind object parity
        set inverted [expr {$inverted ^ $parity}]
        set name [$object getName]
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                puts "scan_flush: FAIL chain $chain ends on $name"
                incr failures
            }
            break
        }
        if {[dict exists $owner $name]} {
            puts "scan_flush: FAIL $name is on chain [dict get $owner $name] and again on chain $chain"
            incr failures
            break
        }
        dict set owner $name $chain
        if {$kind eq "flop"} {
            incr flops
            if {$first eq ""} {
                set first $name
            }
        } else {
            incr lockups
        }
        set starts [output_nets $object]
        set previous $name
    }
    lappend chains [list $chain $flops $inverted $lockups]
    puts "scan_flush: chain $chain traced, $flops flops, $lockups lockup latches, inverted $inverted, from $first to $previous"
}
if {$chain == 0} {
    puts "scan_flush: FAIL no scan_in port"
    incr failures
}

# registers outside the chains
set scan_flops 0
set outside 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(s?df|dl[hl])} $master]} {
        continue
    }
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    }
    if {![dict exists $owner [$inst getName]]} {
        if {$outside < 20} {
            puts "scan_flush: FAIL [$inst getName] ($master) is on no chain"
        }
        incr outside
    }
}
if {$outside > 0} {
    puts "scan_flush: FAIL $outside registers are on no chain"
    incr failures
}
puts "scan_flush: $scan_flops scan flops in the design, [dict size $owner] registers on $chain chains"

if {$failures > 0} {
    exit 1
}
set file [open $work/chains.txt w]
foreach entry $chains {
    puts $file [join $entry " "]
}
close $file
