# libraries
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}

# rounds
# The ECO runs in up to three sessions. The first repairs the routed database against its extraction and routes the
# changes; each later one extracts the result of the one before, which read every net that it made or moved from
# placement estimates, and repairs again only where the routed wires miss a limit. On run route-003af38 a single
# round saw +0.069 ns of setup slack where sign-off read -0.051 ns, through a buffer of its own on an estimated wire,
# and on route-7a73d0c the second round's routes read -0.264 ns where its estimates read +0.064 ns.
set round $::env(ECO_ROUND)
# Named apart from the loops below, whose variable "output" holds a net or a pin.
set eco_output $::env(ECO_OUTPUT)
source flow/scripts/spef_splits.tcl

# routed database
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# parasitics
# Sign-off's extraction is read where it is given. Otherwise the layout is extracted as sign-off extracts it:
# the layers get the technology LEF's resistance back, because the flow's set_layer_rc wrote its own figures into
# the database, and each corner's copy has its capacitance scaled by sign-off's spread.
# The extraction runs in a session of its own, because extract_parasitics rewrites every wire. It drops the
# router's minimum-area patches and joins port wires by diagonal steps, which detailed_route reads as hundreds of
# errors on untouched nets and as DRT-1010.
set spef_files {}
if {[info exists ::env(ECO_PARASITICS)]} {
    foreach corner $::env(CORNERS) {
        dict set spef_files $corner [lindex [glob $::env(ECO_PARASITICS)/${corner}_*.spef] 0]
    }
} else {
    set ::env(ECO_SPEF) $::env(RESULTS_DIR)/eco_$round.spef
    file delete $::env(ECO_SPEF)
    exec [info nameofexecutable] -no_init -no_splash -exit << {
        read_db $::env(ECO_ODB)
        set tech [ord::get_db_tech]
        set layer ""
        set channel [open $::env(TECH_LEF)]
        foreach line [split [read $channel] \n] {
            regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
            if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
                set layer ""
            }
            if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
                [$tech findLayer $layer] setResistance $ohms
            }
        }
        close $channel
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(ECO_SPEF)
    } >@ stdout 2>@ stderr
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file $::env(RESULTS_DIR)/eco_${round}_$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(ECO_SPEF) > $file
        dict set spef_files $corner $file
    }
}

# nets in parts
# A net whose extraction leaves its pins in more than one resistive network is routed again.
set split_nets [spef_split_nets [dict get $spef_files slow]]
puts "eco: [llength $split_nets] nets extracted in parts: [lrange $split_nets 0 9]"

proc read_parasitics {files} {
    dict for {corner file} $files {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
        read_spef -corner $corner $file
        sta::set_path_divider /
    }
}

# constraints
# The SDC's set_load reaches a net's reduced model only when its parasitics are read after it, so the SPEF is read
# on both sides of it.
read_parasitics $spef_files
set ::clock_tree_built 1
source $::env(HOMAM_SDC)
# Shift sign-off times every functional input on scan_clk as well. With the own clk_core tree the clk_sys tree
# reaches its registers 0.37 ns after the clk_core register that the scan_clk budgets refer to (fast corner, run
# route-7c60ea1), and m_axis_tready missed hold into the stream registers by 0.137 ns there, while the flow's file
# timed the inputs on their functional clocks alone. The data inputs' shift budgets stand beside those here, so
# that hold repair sees them; the clock and reset inputs keep the functional file's timing.
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 -add_delay \
    [get_ports {adc_mag* s_axil_* m_axis_*} -filter "direction == input"]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 -add_delay \
    [get_ports {adc_mag* s_axil_* m_axis_*} -filter "direction == input"]
set_propagated_clock [all_clocks]
read_parasitics $spef_files

# repair settings
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

proc corner_slack {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "eco %s: %s setup wns %.3f tns %.1f, hold wns %.3f tns %.1f" $label $corner {*}$figures]
    }
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach bterm [$net getBTerms] {
        lappend pins [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
    }
    return [lsort $pins]
}

corner_slack before

# layout before repair
remove_fillers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
}
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set routed [$net getName] [net_pins $net]
    }
}

# drivers near their capacitance or slew limit
# repair_design reads changed nets from Steiner estimates, which fall short of long extracted routes: five
# sg13g2_buf_1 and a flop stayed 1 to 3% over their limit of 300 fF through the ECO of run route-1ca4545, as they
# were before it. Each output within 10% of its limit on the extracted wires takes the next drive strength of its
# cell, read from a copy of the slow corner's SPEF with 10% more capacitance.
# Slew the same way: on run route-8faa5d0 an sg13g2_a22oi_1 drove one flop's D pin over 928 um of routed wire (a
# detour around a 295 um gap), and sign-off read 2.637 ns of slew there at the slow corner against 2.507 ns, while
# both ECO rounds left the net alone (its Steiner estimate is a third of the route). The driver of each pin over the
# slow corner's slew limit on the same copy takes the next drive strength too.
set margin_spef $::env(RESULTS_DIR)/eco_slow_margin.spef
exec awk {/^\*C_UNIT/ {$2 = $2 * 1.1} {print}} [dict get $spef_files slow] > $margin_spef
read_parasitics [dict create slow $margin_spef]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set report [sta::redirect_string_end]
sta::redirect_string_begin
report_check_types -max_slew -corner slow -violators -digits 4
set slew_report [sta::redirect_string_end]
read_parasitics $spef_files
set drivers {}
foreach {limit text} [list capacitance $report slew $slew_report] {
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\w+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
            continue
        }
        set db_pin [sta::sta_to_db_pin [sta::find_pin $name/$pin]]
        if {$db_pin eq "NULL" || $db_pin eq ""} {
            error "eco: $name/$pin of the $limit report is no instance pin"
        }
        if {[[[$db_pin getInst] getMaster] isBlock]} {
            # macro pins, which the rule below takes
            continue
        }
        if {[$db_pin isInputSignal]} {
            set driver_pin [[$db_pin getNet] getFirstOutput]
            if {$driver_pin eq "NULL" || $driver_pin eq ""} {
                # driven by a port, whose drive the constraints set
                dict set drivers $name/$pin [list "" $limit]
                continue
            }
        } else {
            set driver_pin $db_pin
        }
        set inst [$driver_pin getInst]
        if {![dict exists $drivers [$inst getName]]} {
            dict set drivers [$inst getName] [list $inst $limit]
        }
    }
}
set upsized 0
set kept {}
dict for {name entry} $drivers {
    lassign $entry inst limit
    if {$inst eq "" || [$inst isDoNotTouch] || [regexp {^(clkbuf|clkload|delaybuf|trunk|ctree|skew)_} [$inst getName]]} {
        lappend kept "$name ($limit)"
        continue
    }
    set master [[$inst getMaster] getName]
    set larger ""
    if {[regexp {^(.*)_(\d+)$} $master -> kind size]} {
        foreach candidate [lsort -integer [lmap cell [get_lib_cells */${kind}_*] {
            regsub {.*_} [get_name $cell] {}
        }]] {
            if {$candidate > $size && "${kind}_$candidate" ni $::env(DONT_USE_CELLS)} {
                set larger ${kind}_$candidate
                break
            }
        }
    }
    if {$larger eq ""} {
        lappend kept "$name ($limit)"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts "eco: $name from $master to $larger ($limit)"
    incr upsized
}
file delete $margin_spef
puts "eco: $upsized drivers within 10% of their capacitance or slew limit sized up, [llength $kept] left:\
    [lrange $kept 0 9]"

# A driver over the slew limit that has no larger size (the kit has sg13g2_a22oi_1 alone, the cell of the pin above)
# gets an sg13g2_buf_4 beside it that drives all of its loads.
set slew_drivers 0
dict for {name entry} $drivers {
    lassign $entry inst limit
    if {$limit ne "slew" || $inst eq "" || "$name ($limit)" ni $kept || [$inst isDoNotTouch]
        || [regexp {^(clkbuf|clkload|delaybuf|trunk|ctree|skew)_} [$inst getName]]} {
        continue
    }
    set output ""
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set output $term
        }
    }
    if {$output eq ""} {
        error "eco: $name has no connected output"
    }
    set loads {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            set load_name [string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]
            set sta_pin [sta::find_pin $load_name]
            if {$sta_pin eq "NULL" || $sta_pin eq ""} {
                error "eco: no timing pin $load_name"
            }
            lappend loads $sta_pin
        }
    }
    if {[llength [[$output getNet] getBTerms]] > 0 || [llength $loads] == 0} {
        error "eco: $name drives a port or nothing, and has no buffer rule"
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name eco_slew_drive -net_name eco_slew_drive_net
    set buffer_input [lindex [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}] 0]
    set buffer [$buffer_input getInst]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: $name ([[$inst getMaster] getName]) drives [llength $loads] loads through [$buffer getName]"
    incr slew_drivers
}
puts "eco: $slew_drivers drivers over the slew limit without a larger size buffered"

# slew at macro inputs
# Design-rule repair estimates each net that it visits again from its Steiner tree, so a short net into an SRAM
# pin keeps an extracted slew over the limit: on route-003af38 two store SRAM data inputs behind the flow's hold
# delay cells (sg13g2_dlygate4sd3_1, 0.631 and 0.596 ns against 0.595 ns slow) and the BIST pins of a ring SRAM on
# one sg13g2_tielo with eight loads (0.462 ns against 0.38 ns fast) stayed over through the ECO, which read them
# as sign-off did. A tie cell over the limit is split, four loads to a tie; any other driver gets a buffer beside
# it that drives the pin.
proc macro_slew_pins {} {
    set pins {}
    foreach corner $::env(CORNERS) {
        # captured without with_output_to_variable, which runs its command in a scope of its own and hides its errors
        sta::redirect_string_begin
        report_check_types -max_slew -corner $corner -violators -digits 4
        set report [sta::redirect_string_end]
        foreach line [split $report \n] {
            if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name port]} {
                set pin [sta::sta_to_db_pin [sta::find_pin $name/$port]]
                if {[[[$pin getInst] getMaster] isBlock] && $pin ni $pins} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}
set slew_pins [macro_slew_pins]
set split_ties {}
set slew_buffers 0
foreach pin $slew_pins {
    set driver [[[$pin getNet] getFirstOutput] getInst]
    set master [$driver getMaster]
    if {[regexp {^sg13g2_tie(lo|hi)$} [$master getName] -> level]} {
        if {$driver ni $split_ties} {
            lappend split_ties $driver
        }
        continue
    }
    set name [string map {\\ ""} [[$pin getInst] getName]]/[[$pin getMTerm] getName]
    # a net takes no instance's name: with both numbered from one counter, a SPEF reader took a net's nodes for pins
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] -buffer_name eco_slew -net_name eco_slew_net
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: $name gets [$buffer getName] behind [$driver getName] ([$master getName])"
    incr slew_buffers
}
set new_ties 0
foreach tie $split_ties {
    set master [$tie getMaster]
    set output [lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set net [$output getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            # a macro's location is its corner, so loads are placed by their pins
            set box [$load getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $load]
        }
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 4} {$first < [llength $loads]} {incr first 4} {
        set group [lrange $loads $first [expr {$first + 3}]]
        set copy [odb::dbInst_create $block $master eco_tie_$new_ties]
        set copy_net [odb::dbNet_create $block eco_tie_net_$new_ties]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        foreach load $group {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $copy_net
        }
        lassign [lindex $group 0] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr new_ties
    }
    puts "eco: [$tie getName] ([$master getName]) had [llength $loads] loads, now at most 4 a tie"
}
puts "eco: [llength $slew_pins] macro pins over their slew limit, $slew_buffers buffers, $new_ties tie cells added"

# scan links and clock leaves, first round only
set ::eco_refixed {}
if {$round == 1} {
    # synchroniser first stages in the chains
    # The stitch keeps a synchroniser's first stage off a chain's end but not off the end of a clock tree's part of
    # a chain. On run route-7c60ea1 the clk_ctl part of chain 4 ended on u_ctl_reset_sync.stage[0], whose output then
    # fed the lockup latch scan_lockup_4_2 beside the second stage, and sign-off's crossing check failed it. Such a
    # stage changes places with the flop before it in the chain, which is on the same tree, so that the latch takes
    # that flop's output and the first stage feeds only the second stage and a scan input.
    set moved_stages 0
    foreach stage [$block getInsts] {
        if {![string match sg13g2_sdfrbp* [[$stage getMaster] getName]] ||
            ![regexp {sync[^.]*\.stage\\?\[0\\?\]} [$stage getName]]} {
            continue
        }
        set output [[$stage findITerm Q] getNet]
        set latches {}
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [string match scan_lockup_* [[$load getInst] getName]]} {
                lappend latches $load
            }
        }
        if {[llength $latches] == 0} {
            continue
        }
        set scan_input [$stage findITerm SCD]
        set before [[[$scan_input getNet] getFirstOutput] getInst]
        if {![string match sg13g2_sdfrbp* [[$before getMaster] getName]] ||
            [[$before findITerm CLK] getNet] eq "NULL" ||
            [regexp {sync[^.]*\.stage\\?\[0\\?\]} [$before getName]]} {
            error "eco: [$stage getName] feeds a lockup latch and follows [$before getName], which cannot take its place"
        }
        set before_scan [$before findITerm SCD]
        set chain_net [$before_scan getNet]
        set before_output [[$before findITerm Q] getNet]
        $before_scan disconnect
        $scan_input disconnect
        $scan_input connect $chain_net
        $before_scan connect $output
        foreach latch $latches {
            $latch disconnect
            $latch connect $before_output
        }
        puts "eco: [$stage getName] moved ahead of [$before getName] in its chain, [llength $latches] lockup latches behind it"
        incr moved_stages
    }
    puts "eco: $moved_stages synchroniser first stages moved off a lockup latch"

    # clock leaves at SRAM clock pins
    # A leaf of the clk_core tree drives up to eight sinks with an sg13g2_buf_8. Where two of them are an SRAM's clock
    # pins, sign-off read 155.1 ps of slew at two registers on that leaf at the typical corner (limit 150 ps, run
    # route-7c60ea1), a corner that this session does not load. Each leaf that drives an SRAM clock pin takes an
    # sg13g2_buf_16. The tree's cells are fixed (FIRM), so a leaf that grows is freed for the legalisation below and
    # fixed again after it; fixed, it overlapped the SRAMs' tie cells beside it (DPL-0033, a first try of this rule).
    set strong_leaves 0
    foreach leaf [$block getInsts] {
        if {![string match ctree_leaf_* [$leaf getName]] || [[$leaf getMaster] getName] ne "sg13g2_buf_8"} {
            continue
        }
        foreach load [[[$leaf findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
                $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
                $leaf setPlacementStatus PLACED
                lappend ::eco_refixed $leaf
                incr strong_leaves
                break
            }
        }
    }
    puts "eco: $strong_leaves clock leaves at SRAM clock pins sized to sg13g2_buf_16"
}

# later rounds
# A later round repairs only what the routed wires of the round before left: a net in parts, a driver within 10% of its
# capacitance or slew limit, a macro pin over its slew limit, or negative setup or hold slack at either corner. Otherwise
# its input is its result.
if {$round > 1} {
    set negative 0
    foreach corner $::env(CORNERS) {
        foreach side {max min} {
            if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
                incr negative
            }
        }
    }
    if {[llength $split_nets] == 0 && $upsized == 0 && $slew_drivers == 0 && [llength $slew_pins] == 0
        && $negative == 0} {
        puts "eco: round $round finds nothing to repair"
        file copy -force $::env(ECO_ODB) $eco_output
        write_sdc -no_timestamp [file rootname $eco_output].sdc
        exit
    }
}

# timing repair
# On a routed database repair_timing buffers along the stored global routes, which no longer reach every pin
# (RSZ-0074). It is shown an unrouted design instead, so that new and changed nets are estimated from Steiner
# trees while the others keep their SPEF. The incremental global route starts only after repair: started before
# it, the router followed every move and stopped with GRT-0703 after 93 passes on this design.
est::set_parasitics_src placement
rename ::design_is_routed ::eco_design_is_routed
proc ::design_is_routed {args} {
    return 0
}
# The balance buffers and the skew schedule are taken up in the first round only.
if {$round == 1} {
    # surplus balance buffers
    # The tree builder balances every branch to the deepest gated ones with chains of delay buffers. On the routed wires
    # of route-1ca4545, 72 small gated branches arrived 2.9 to 3.1 ns at the slow corner behind seven or eight delay
    # buffers, against a nominal 2.77 ns, while with the clock-tree stage's estimates no branch was more than 0.06 ns
    # late. A chain whose registers all arrive later than the mean by more than a buffer (0.10 ns) loses as many of its
    # last delay buffers as fit in that surplus, where the net above keeps within the fanout of 8.
    proc clock_sinks {net sinks} {
        set found {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set name [string map {\\ ""} [$inst getName]]/[[$load getMTerm] getName]
            if {[dict exists $sinks $name]} {
                lappend found $name
                continue
            }
            if {![regexp {^sg13g2_(buf|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[clock_sinks [$output getNet] $sinks]
                }
            }
        }
        return $found
    }
    sta::worst_slack_cmd max
    set sinks [dict create]
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrivals clk_core slow]} {
            dict set sinks [string map {\\ ""} [get_full_name $pin]] [expr {[dict get $arrivals clk_core slow] * 1e9}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
    set chain_ends {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set chained 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [string match delaybuf_* [[$load getInst] getName]]} {
                set chained 1
            }
        }
        set reached [clock_sinks $output $sinks]
        if {!$chained && [llength $reached] > 0} {
            lappend chain_ends [list $inst [tcl::mathfunc::min {*}[lmap pin $reached {dict get $sinks $pin}]]]
        }
    }
    set surplus_buffers 0
    foreach entry $chain_ends {
        lassign $entry inst earliest
        set count [expr {int(($earliest - $mean - 0.02) / 0.10)}]
        while {$count > 0 && [string match delaybuf_* [$inst getName]]} {
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm X] getNet]
            if {[llength [$input getITerms]] - 2 + [llength [$output getITerms]] - 1 > 8} {
                break
            }
            set upstream [[$input getFirstOutput] getInst]
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr surplus_buffers
            incr count -1
            set inst $upstream
        }
    }
    puts [format "eco: mean clk_core latency %.3f ns at the slow corner, %d surplus delay buffers taken out" $mean \
        $surplus_buffers]

    # skew schedule on the routed tree
    # The clock-tree stage chose each scheduled delay cell's kind from placement estimates. On the routed, extracted
    # layout of run route-7e7244e the ring capture group then landed +0.26 to +0.59 ns after the nominal latency at the
    # slow corner, against its plan of +0.30 +/- 0.15 ns. Each cell's kind is chosen again here from every kind tried on
    # the extracted wires; stepping one kind at a time, as the clock-tree stage does, left a cell at +0.148 ns after
    # three rounds on that layout.
    source flow/scripts/skew_plan.tcl
    set skew_entries {}
    set skew_members [dict create]
    foreach inst [$block getInsts] {
        dict for {group entry} $::schedule {
            if {![string match skew_${group}_* [$inst getName]]} {
                continue
            }
            set pins {}
            foreach load [[[$inst findITerm X] getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set pin [get_full_name [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]]
                    lappend pins $pin
                    dict set skew_members $pin $group
                }
            }
            lappend skew_entries [list $group [lindex $entry 2] $inst $pins]
        }
    }
    set skew_free {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $skew_members $name]} {
            lappend skew_free $name
        }
    }
    if {[llength $skew_entries] == 0 || [llength $skew_free] == 0} {
        error "eco: no scheduled delay cell or no clk_core register outside the groups"
    }
    proc skew_report {label entries nominal} {
        set offsets [dict create]
        foreach entry $entries {
            lassign $entry group planned inst pins
            foreach corner {slow fast} {
                dict lappend offsets "$group $corner" [expr {[schedule_latency $pins $corner] - [dict get $nominal $corner]}]
            }
        }
        dict for {key values} $offsets {
            puts [format "eco %s: %s, %d cells, offset %+.3f to %+.3f ns" $label $key [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    set nominal [dict create]
    foreach corner {slow fast} {
        dict set nominal $corner [schedule_latency $skew_free $corner]
    }
    puts [format "eco: nominal clk_core latency %.3f ns slow, %.3f ns fast" [dict get $nominal slow] [dict get $nominal fast]]
    skew_report "skew before" $skew_entries $nominal
    set skew_entries [lmap entry $skew_entries {schedule_fit $entry $nominal}]
    foreach corner {slow fast} {
        dict set nominal $corner [schedule_latency $skew_free $corner]
    }
    skew_report "skew after" $skew_entries $nominal

    # clock-pin slew
    # The fit above holds sign-off's clock-pin slew limit at the typical corner by the estimate of skew_plan.tcl, as
    # the clock-tree stage's fit does on placement estimates. A cell that no kind brings under it is counted here.
    set slew_cells 0
    foreach entry $skew_entries {
        lassign $entry group planned inst pins
        if {$inst ne "" && [pins_slew $pins] > $::clock_slew_limit} {
            puts [format "eco: %s (%s) %s leaves %.0f ps estimated at its %d registers" [$inst getName] $group \
                [[$inst getMaster] getName] [expr {[pins_slew $pins] * 1000}] [llength $pins]]
            incr slew_cells
        }
    }

    # The clock-tree stage splits a leaf whose sinks lie on both sides of an SRAM. A register still over the limit on
    # a leaf moves to a leaf within 100 um of it that has fewer than eight loads, is
    # under the same clock gate and is reached within 0.1 ns of its own leaf. The registers of a leaf that no such
    # leaf takes are split into parts (span_clusters), and each part gets an sg13g2_buf_8 of its own at its centre,
    # driven by their leaf, so that the long wire ends at one buffer; on route-a213129 the leaves beside the two store registers above the store SRAM were all under
    # the slot table's gates, and the nearest ungated one was 326 um away, below the macro again.
    proc clock_domain {net} {
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
                return [$net getName]
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    proc leaf_arrival {leaf} {
        set pin [sta::find_pin [$leaf getName]/A]
        return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow]
    }
    set leaves {}
    foreach leaf [$block getInsts] {
        if {[string match ctree_leaf_* [$leaf getName]]} {
            set loads [llength [lmap load [[[$leaf findITerm X] getNet] getITerms] {
                expr {[$load isInputSignal] ? $load : [continue]}
            }]]
            lassign [$leaf getLocation] x y
            dict set leaves $leaf [list $loads $x $y [clock_domain [[$leaf findITerm A] getNet]] [leaf_arrival $leaf]]
        }
    }
    set over {}
    dict for {leaf record} $leaves {
        foreach load [[[$leaf findITerm X] getNet] getITerms] {
            set name [string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]
            if {[$load isInputSignal] && [dict exists $sinks $name] && [typical_slew $name] > $::clock_slew_limit} {
                dict lappend over $leaf [list $load $name [typical_slew $name]]
            }
        }
    }
    # stranded registers are halved across their longer side until each part spans at most the given half-perimeter
    # On route-76ab31d one buffer took eight slot-table registers spread over 370 x 330 um, and its star of wire left
    # them at 177 ps of clock slew at the typical corner.
    proc span_clusters {registers limit} {
        set xs {}
        set ys {}
        foreach register $registers {
            lassign [[lindex $register 0] getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $registers] < 2 || $width + $height <= $limit} {
            return [list $registers]
        }
        set axis [expr {$width >= $height ? 1 : 2}]
        set keyed [lmap register $registers {
            list [lindex [[lindex $register 0] getAvgXY] $axis] $register
        }]
        set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
        set half [expr {[llength $sorted] / 2}]
        return [concat [span_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [span_clusters [lrange $sorted $half end] $limit]]
    }
    set moved_registers 0
    set clock_buffers 0
    dict for {leaf registers} $over {
        lassign [dict get $leaves $leaf] loads leaf_x leaf_y domain arrival
        set stranded {}
        foreach register $registers {
            lassign $register load name estimate
            lassign [$load getAvgXY] found x y
            set reach 100000
            set target ""
            dict for {other other_record} $leaves {
                lassign $other_record other_loads other_x other_y other_domain other_arrival
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other ne $leaf && $other_loads < 8 && $other_domain eq $domain &&
                    abs($other_arrival - $arrival) <= 0.1e-9 && $distance < $reach} {
                    set target $other
                    set reach $distance
                }
            }
            if {$target eq ""} {
                lappend stranded $register
                continue
            }
            puts [format "eco: %s at %.0f ps estimated moves from %s to %s, %.0f um away" $name \
                [expr {$estimate * 1000}] [$leaf getName] [$target getName] [expr {$reach / 1000.0}]]
            $load disconnect
            $load connect [[$target findITerm X] getNet]
            dict set leaves $target [lreplace [dict get $leaves $target] 0 0 [expr {[lindex [dict get $leaves $target] 0] + 1}]]
            incr moved_registers
        }
        foreach cluster [span_clusters $stranded 200000] {
            set x 0
            set y 0
            foreach register $cluster {
                lassign [[lindex $register 0] getAvgXY] found register_x register_y
                set x [expr {$x + $register_x / [llength $cluster]}]
                set y [expr {$y + $register_y / [llength $cluster]}]
            }
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap register $cluster {lindex $register 1}]] \
                -buffer_name eco_clock -net_name eco_clock_net
            set load [lindex $cluster 0 0]
            set buffer [[[$load getNet] getFirstOutput] getInst]
            [$load getNet] setSigType CLOCK
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            puts [format "eco: %s on %s (%s) get %s at (%.1f, %.1f) um" [join [lmap register $cluster {
                format "%s at %.0f ps estimated" [lindex $register 1] [expr {[lindex $register 2] * 1000}]
            }] ", "] [$leaf getName] [[$leaf getMaster] getName] [$buffer getName] [expr {$x / 1000}] [expr {$y / 1000}]]
            incr clock_buffers
        }
    }
    puts "eco: $slew_cells scheduled delay cells over the clock-pin slew limit left, $moved_registers registers moved and\
        $clock_buffers clock buffers added for it"
}

# Slew and capacitance first: the routed design of run route-4bca67b had 44 pins over the slow-corner slew limit and
# 31 over capacitance, on nets whose routed length the flow's estimates had missed.
# Sign-off read 4 capacitance and 8 slew misses after the ECO of run route-7e7244e (worst place47320/X 325 fF against
# 300 fF, store SRAM A_DIN 0.71 ns against 0.595 ns), on a database that also left new nets without wires; repair
# works with 10% of margin on both, so that small differences between this session's extraction and sign-off's
# leave no pin over.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# rebuffer chains
# Setup repair strings single-load rebuffer cells here too, and their routes lose what the estimates gave: on run
# route-e81f891 the first round read +0.086 ns after legalisation, and its routes read -0.388 ns through ten
# sg13g2_buf_1 in series on the bit assigner's energy sum. They go, and setup repair runs once more.
source flow/scripts/rebuffer_chains.tcl
set chain [single_load_rebuffers]
puts "eco: [llength $chain] single-load rebuffer cells removed"
if {[llength $chain] > 0} {
    remove_buffers {*}$chain
    corner_slack unbuffered
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# size of new buffers
# Repair reads the nets that it makes from placement estimates. On route-003af38 a sg13g2_buf_1 that the ECO
# inserted for fanout drove 251 fF over about 900 um and lost 0.12 ns against its estimate. Each buffer that this
# round added takes the smallest size whose capacitance limit is at least four times its estimated load.
set resized_new 0
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    sta::redirect_string_begin
    report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects [get_pins [$inst getName]/X]]]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
        error "eco: no capacitance in the report of [$net getName]:\n$report"
    }
    set load [expr {$high eq "" ? $low : $high}]
    # capacitance limits of the slow corner's Liberty, in pF
    foreach {candidate limit} {1 0.3 2 0.6 4 1.2 8 2.4 16 4.8} {
        if {$candidate >= $size && 4 * $load <= $limit} {
            break
        }
    }
    if {$candidate > $size} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$candidate]
        puts [format "eco: new %s from sg13g2_buf_%d to sg13g2_buf_%d for %.1f fF" [$inst getName] $size $candidate \
            [expr {$load * 1000}]]
        incr resized_new
    }
}
puts "eco: $resized_new new buffers sized up"
rename ::design_is_routed {}
rename ::eco_design_is_routed ::design_is_routed
corner_slack repaired

# legalise new and resized cells
# Every cell that repair left alone is locked, so that the placer moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] cells locked"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $::eco_refixed {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

# wires of changed nets
# Buffer removal merges two nets and their wires, so a net is routed again whenever its pins differ in any way.
# The incremental global route takes up only nets that are created while it is open: nets that had a wire when it
# started, and nets that repair created before it, stay out of it even when their pins are connected again, and
# keep no or stale guides (run route-7e7244e left 189 new nets without a wire). So each changed net is made anew
# under its own name inside the window, with its pins and ports.
proc recreate_net {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set type [$net getSigType]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach bterm $bterms {
        $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
        $iterm connect $net
    }
    foreach bterm $bterms {
        $bterm connect $net
    }
    return $net
}
global_route -start_incremental
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [net_pins $net] && $name ni $split_nets} {
        continue
    }
    lappend changed $net
}
set rewired {}
foreach net $changed {
    lappend rewired [recreate_net $net]
}
puts "eco: [llength $rewired] routed nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unguided {}
foreach net $rewired {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "eco: [llength $unguided] changed nets have no route guide, among them [lrange $unguided 0 4]"
}
corner_slack placed

# global-routed input
# A database without detailed routes leaves the ECO here, as the global route stage of its variant.
if {[info exists ::env(ECO_DETAILED_ROUTE)] && !$::env(ECO_DETAILED_ROUTE)} {
    write_db $::env(RESULTS_DIR)/5_1_grt.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
    exit
}

# detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
detailed_route {*}$route_args
set iteration 0
while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# opens
# In run route-7e7244e 189 nets of new hold buffers came out of this stage without a wire, and the router
# reported no violation, so the stage stops on any net with a load and no wire.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets have no wire, among them [lrange $unrouted 0 4]"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_output
write_sdc -no_timestamp [file rootname $eco_output].sdc
