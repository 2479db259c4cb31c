# skew schedule: the groups, their delay cells and the steps toward a group's plan
# Shared by the clock-tree stage, which inserts the cells (skew_schedule.tcl), and the ECO, which tunes their kind
# on the routed, extracted design. The flow sources its hooks inside a procedure, so both tables are global.
set ::schedule {
    ring_capture {RM_IHPSG13_1P_512x64_* A_DOUT 0.30}
    store_capture {RM_IHPSG13_2P_512x32_* B_DOUT 0.30}
}
set ::delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# latency of clock pins at a corner, slow unless named, in ns
proc schedule_latency {pins {corner slow}} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
        if {[dict exists $arrivals clk_core $corner]} {
            lappend times [dict get $arrivals clk_core $corner]
        }
    }
    if {[llength $times] == 0} {
        error "skew_schedule: no clk_core arrival at the $corner corner at any of [llength $pins] pins from [lindex $pins 0]"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}

# One step of an inserted delay cell toward its plan, from the offset measured at the slow corner against the
# nominal latency: a kind slower when early by more than 0.08 ns, a kind faster when late by more, and a leaf that
# is late by its plan even through the smallest buffer gives its loads back to the leaf net. An entry is
# {group planned inst pins}; its inst is "" once the cell is gone. Returns the entry and whether it changed.
proc schedule_step {entry nominal} {
    global delay_cells
    lassign $entry group planned inst pins
    if {$inst eq ""} {
        return [list $entry 0]
    }
    set offset [expr {[schedule_latency $pins] - $nominal}]
    set kind [lsearch $delay_cells [[$inst getMaster] getName]]
    if {$offset < $planned - 0.08 && $kind < [llength $delay_cells] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $delay_cells $kind+1]]
        return [list $entry 1]
    }
    if {$offset > $planned + 0.08 && $kind > 0} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $delay_cells $kind-1]]
        return [list $entry 1]
    }
    if {$offset > $planned + 0.08} {
        set leaf [[$inst findITerm A] getNet]
        set delayed [[$inst findITerm X] getNet]
        foreach load [$delayed getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $leaf
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $delayed
        return [list [list $group $planned "" $pins] 1]
    }
    return [list $entry 0]
}

# The kind of an inserted delay cell that brings its members nearest their plan at both corners, every kind tried in
# turn on the timed design: the plan is the group's offset at the slow corner and half of it at the fast corner, and
# the kind with the smallest larger error of the two is kept. Taking the cell out is one more choice, judged by the
# arrival at the cell's input, where its members would be clocked without it; the members then go back to the leaf
# net. nominal is a dict of the nominal latency by corner. Returns the entry.
proc schedule_fit {entry nominal} {
    global delay_cells
    lassign $entry group planned inst pins
    if {$inst eq ""} {
        return $entry
    }
    set input [get_full_name [sta::find_pin [$inst getName]/A]]
    set best ""
    foreach kind [concat $delay_cells none] {
        if {$kind eq "none"} {
            set probe [list $input]
        } else {
            $inst swapMaster [[ord::get_db] findMaster $kind]
            set probe $pins
        }
        set slow [expr {[schedule_latency $probe slow] - [dict get $nominal slow]}]
        set fast [expr {[schedule_latency $probe fast] - [dict get $nominal fast]}]
        set error [expr {max(abs($slow - $planned), abs($fast - $planned / 2))}]
        if {$best eq "" || $error < $best_error} {
            set best $kind
            set best_error $error
        }
    }
    if {$best ne "none"} {
        $inst swapMaster [[ord::get_db] findMaster $best]
        return $entry
    }
    set leaf [[$inst findITerm A] getNet]
    set delayed [[$inst findITerm X] getNet]
    foreach load [$delayed getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $leaf
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delayed
    return [list $group $planned "" $pins]
}
